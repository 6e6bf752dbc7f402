# Tool commands of the flow
# Synthesis runs gatesyn on tools/synth.tcl, and the layout stages run
# laypnr, which takes OpenROAD's Tcl. The second stepping's synthesis first
# repeats the base revision's with gatesyn's records of how it built its
# operators (tools/synth_record.tcl), then builds the patched copy like it
# (tools/synth_like.tcl).
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_RECORD = gatesyn tools/synth_record.tcl
SYNTHESIS_LIKE = gatesyn tools/synth_like.tcl
LAYOUT = laypnr -no_splash -exit -threads $(THREADS)

# Equivalence
# eqcheck proves the routed netlist equal to the RTL in two jobs. The first
# compares the RTL's reference with the synthesized netlist, guided by the
# stages that synthesis wrote, and the second compares that netlist with the
# routed one, register by register. Placement rebuilds some of the lanes'
# arithmetic, and one job from the RTL straight to the placed netlist gave
# no answer in nine minutes.
#
# Both jobs hold scan_en and test_mode low. The scan outputs, which the RTL
# ties low, are taken off the reference and off copies of the netlists.
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the build folder's real path and reads its inputs
# from the folder below.
macros := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
equivalence_liberty := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(macros),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
comma := ,
equivalence_liberty_list := [$(subst ' ','$(comma) ',$(foreach file,$(equivalence_liberty),'$(file)'))]
equivalence_budget := 1200
drop_scan_outputs := sed -e '/^ *scan_out,$$/d' -e 's/, scan_out);/);/' \
  -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/'

# One set of jobs for each revision: the build folder, the RTL, the target,
# the stage folders that guide the first job, and the last layout stage. The second stepping's
# reference netlist joins units of the base synthesis and of the patched
# copy's synthesis, so its first job reads the stages of both runs.
define equivalence_jobs
$(1)/equivalence/reference.v: $(2) design.json
	@mkdir -p $$(@D)
	gatesyn ref --top $(design) $(addprefix --lib ,$(equivalence_liberty)) --remove-port scan_out \
	  --findings $$(@D)/reference.findings -o $$@ $(2) > $$(@D)/reference.log 2>&1

$(1)/equivalence/synth.v: $(1)/synth.v
	@mkdir -p $$(@D)
	$$(drop_scan_outputs) $$< > $$@
	! grep -q 'output .*scan_out' $$@

$(1)/equivalence/route.v: $(1)/$(5).odb
	@mkdir -p $$(@D)
	$$(drop_scan_outputs) $(1)/$(5).v > $$@
	! grep -q 'output .*scan_out' $$@

$(1)/equivalence/synth.yaml: $(1)/equivalence/reference.v $(1)/equivalence/synth.v tools/tools.mk
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['equivalence/reference.v', 'equivalence/reference.v.boxes']" \
	  "  - ['equivalence/synth.v', 'equivalence/reference.v.boxes']" \
	  "verilog_design1_top: '$(design)'" \
	  "verilog_design2_top: '$(design)'" \
	  "liberty_files: $(equivalence_liberty_list)" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'axi_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: [$(4)]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(equivalence_budget)" \
	  "report_json: 'equivalence/synth.json'" \
	  "log_file: 'equivalence/synth.log'" > $$@

$(1)/equivalence/route.yaml: $(1)/equivalence/synth.v $(1)/equivalence/route.v tools/tools.mk
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['equivalence/synth.v']" \
	  "  - ['equivalence/route.v']" \
	  "verilog_design1_top: '$(design)'" \
	  "verilog_design2_top: '$(design)'" \
	  "liberty_files: $(equivalence_liberty_list)" \
	  "mode: strict" \
$(if $(6),	  "$(6)" \
)$(if $(7),	  "$(7)" \
)	  "clock: ['clk', 'axi_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(equivalence_budget)" \
	  "report_json: 'equivalence/route.json'" \
	  "log_file: 'equivalence/route.log'" > $$@

$(3): $(1)/equivalence/synth.yaml $(1)/equivalence/route.yaml
	cd "$$$$(realpath $(1))" && eqcheck --config equivalence/synth.yaml > equivalence/synth.out 2>&1; \
	  status=$$$$?; grep -h Verdict equivalence/synth.out; exit $$$$status
	cd "$$$$(realpath $(1))" && eqcheck --config equivalence/route.yaml > equivalence/route.out 2>&1; \
	  status=$$$$?; grep -h Verdict equivalence/route.out; exit $$$$status
endef

.PHONY: equivalence equivalence-stepping equivalence-lp equivalence-lp-eco
$(eval $(call equivalence_jobs,$(out),$(rtl),equivalence,'stages',eco))
$(eval $(call equivalence_jobs,$(eco_out),$(eco_rtl),equivalence-stepping,'like/stages'$(comma) 'base/stages',eco))
$(eval $(call equivalence_jobs,$(lp_out),$(lp_rtl),equivalence-lp,'stages',final,cloned_gates: allow))

# The derivative's metal-only stepping, like the second stepping: the
# patched RTL against the reference netlist, then the reference against the
# final netlist on the derivative's database. Without clock_gates:
# as_enables the second job ends INCONCLUSIVE on unpaired registers. The
# final netlist keeps the derivative's gate copies.
$(eval $(call equivalence_jobs,$(lp_eco_out),$(lp_eco_rtl),equivalence-lp-eco,'like/stages'$(comma) 'base/stages',final,cloned_gates: allow,clock_gates: as_enables))

# Each job of the second stepping on its own. CI runs the second, since the
# first, the patched RTL against the reference netlist, ends INCONCLUSIVE
# since the reset at the AXI port changed (signoff/pending).
.PHONY: equivalence-stepping-rtl equivalence-stepping-layout
equivalence-stepping-rtl: $(eco_out)/equivalence/synth.yaml
	cd "$$(realpath $(eco_out))" && eqcheck --config equivalence/synth.yaml > equivalence/synth.out 2>&1; \
	  status=$$?; grep -h Verdict equivalence/synth.out; exit $$status
equivalence-stepping-layout: $(eco_out)/equivalence/route.yaml
	cd "$$(realpath $(eco_out))" && eqcheck --config equivalence/route.yaml > equivalence/route.out 2>&1; \
	  status=$$?; grep -h Verdict equivalence/route.out; exit $$status

# Each job of the metal-only stepping on its own.
.PHONY: equivalence-lp-eco-rtl equivalence-lp-eco-layout
equivalence-lp-eco-rtl: $(lp_eco_out)/equivalence/synth.yaml
	cd "$$(realpath $(lp_eco_out))" && eqcheck --config equivalence/synth.yaml > equivalence/synth.out 2>&1; \
	  status=$$?; grep -h Verdict equivalence/synth.out; exit $$status
equivalence-lp-eco-layout: $(lp_eco_out)/equivalence/route.yaml
	cd "$$(realpath $(lp_eco_out))" && eqcheck --config equivalence/route.yaml > equivalence/route.out 2>&1; \
	  status=$$?; grep -h Verdict equivalence/route.out; exit $$status

# The derivative against the base revision's RTL
# One job from the base reference to the derivative's whole netlist found
# no relation between the registers within its budget, even with the
# per-entry registers under the base names, so the comparison goes unit by
# unit (tools/lp_unit_equivalence.sh). Each unit that the derivative changed
# is synthesized alone, and its netlist is compared with the base unit's
# reference after tools/base_names.py has named its per-entry registers as
# the base registers that hold the same entries, and with the derivative
# unit's own reference. The top is compared in the same way with those units
# as black boxes. The plane slice runs once for each plane.
lp_changed_units := plane_slice event_control seed_unit cluster_broadcast line_fitter shower_unit \
  trigger_output config_regs
lp_unit_jobs := top:pot_trigger:- $(foreach plane,0 1 2 3 4 5,plane_slice_$(plane):plane_slice:PLANE=$(plane)) \
  $(foreach unit,$(filter-out plane_slice,$(lp_changed_units)),$(unit):$(unit):-)
lp_unit_budget := 600

.PHONY: equivalence-lp-rtl
equivalence-lp-rtl: $(lp_rtl) $(rtl) tools/lp_unit_equivalence.sh tools/base_names.py
	@failed=0; \
	for job in $(lp_unit_jobs); do \
	  folder=$${job%%:*}; rest=$${job#*:}; unit=$${rest%%:*}; parameter=$${rest#*:}; \
	  BASE_RTL="$(rtl)" DERIVATIVE_RTL="$(lp_rtl)" LIBERTY="$(equivalence_liberty)" \
	    TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef UNITS="$(lp_changed_units)" \
	    bash tools/lp_unit_equivalence.sh $(lp_out)/equivalence/units/$$folder $$unit $$parameter \
	    $(THREADS) $(lp_unit_budget) || failed=1; \
	done; \
	exit $$failed
