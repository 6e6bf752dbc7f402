# pot_trigger: synthesis and layout through placement

ifndef PDK_ROOT
$(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif
ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow scripts' flow folder)
endif

design := pot_trigger
out := build/$(design)
THREADS := 4
rtl := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sdc := constraints/pot_trigger.sdc
lanes := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\);.*/\1/p' rtl/pot_pkg.sv)
settings := flow/settings.tcl flow/libraries.tcl

.PHONY: synth floorplan scan pdn place cts route eco gds views signoff picture check-floorplan check-slack check-clock check-nets drc-extra ci FORCE

synth: $(out)/synth.v
floorplan: $(out)/floorplan.odb
scan: $(out)/scan.odb
pdn: $(out)/pdn.odb
place: $(out)/place.odb
cts: $(out)/cts.odb
route: $(out)/route.odb
eco: $(out)/eco.odb
gds: $(out)/eco.gds
picture: $(out)/place.png $(out)/layout.png

# Content stamps
# A stage's stamp holds the sums of its inputs and is written only when
# they change, so a stage reruns after an edit of an input, not a touch.
$(out)/%.stamp: FORCE
	@mkdir -p $(out)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(out)/synth.stamp: $(rtl) $(sdc) tools/synth.tcl tools/tools.mk
$(out)/floorplan.stamp: $(out)/synth.v $(sdc) $(settings) flow/floorplan.tcl flow/floorplan_pins.tcl lp/base_pins.txt
$(out)/scan.stamp: $(out)/floorplan.odb $(settings) flow/scan.tcl
$(out)/pdn.stamp: $(out)/scan.odb $(settings) flow/pdn.tcl
$(out)/place.stamp: $(out)/pdn.odb $(sdc) $(settings) flow/place.tcl flow/scan_chains.tcl
$(out)/cts.stamp: $(out)/place.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl flow/cts.tcl
$(out)/route.stamp: $(out)/cts.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl flow/route.tcl
$(out)/eco.stamp: $(out)/route.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl flow/eco.tcl

# Synthesis
$(out)/synth.v: $(out)/synth.stamp
	$(SYNTHESIS) $(out) $(THREADS) $(rtl) > $(out)/synth.log 2>&1

# Layout stages
# The base revision's floorplan puts the pins back where the released layout
# has them, and its ECO stage also repairs setup under a margin that covers
# sign-off's extraction; the derivative's closing stage has its own.
base_setup_margin := 0.4
$(out)/floorplan.odb $(out)/scan.odb $(out)/pdn.odb $(out)/place.odb $(out)/cts.odb $(out)/route.odb $(out)/eco.odb: $(out)/%.odb: $(out)/%.stamp
	$(if $(filter eco,$*),ECO_SETUP_MARGIN=$(base_setup_margin)) $(LAYOUT) flow/$(if $(filter floorplan,$*),floorplan_pins,$*).tcl \
	  > $(out)/$*.log 2>&1

signoff_config := signoff/pot_trigger.toml
stepping_config := signoff/pot_trigger_eco.toml

# GDS
$(out)/eco.gds: $(out)/eco.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(out)/eco.def -rd target=$@ -rd design=$(design) \
	  -r flow/gds.py > $(out)/gds.log 2>&1

# Hand-off views
# The abstract, netlist, parasitics and constraints, the GDS, and a timing
# model at each corner, for each revision. The abstract carries the clock
# insertion delays that make check-clock measured on the same layout.
view_corners := slow typ fast
define view_rules
$(1)_views := $$(addprefix $(2)/views/$(design),.lef .v .spef .sdc .gds $$(foreach corner,$(view_corners),_$$(corner).lib))
$(2)/views/$(design).lef: $(2)/$(3).odb $(2)/clock_insertion.log $(sdc) $(settings) flow/views.tcl flow/abstract_clock.py
	VIEW_RESULTS=$(2) VIEW_STAGE=$(3) $$(LAYOUT) flow/views.tcl > $(2)/views.log 2>&1
	python3 flow/abstract_clock.py $(2)/clock_insertion.log $$@
$(2)/views/$(design).v $(2)/views/$(design).spef $(2)/views/$(design).sdc: $(2)/views/$(design).lef
$(2)/views/$(design)_%.lib: $(2)/$(3).odb $(sdc) $(settings) flow/views.tcl
	VIEW_RESULTS=$(2) VIEW_STAGE=$(3) VIEW_CORNER=$$* $$(LAYOUT) flow/views.tcl > $(2)/views_$$*.log 2>&1
$(2)/views/$(design).gds: $(2)/$(3).gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(2)/clock_insertion.log: $(2)/$(3).odb checks/clock_insertion.tcl
	CLOCK_LAYOUT=$(2)/$(3).odb $$(LAYOUT) checks/clock_insertion.tcl > $$@.new 2>&1; \
	  status=$$$$?; mv $$@.new $$@; exit $$$$status
endef
$(eval $(call view_rules,base,$(out),eco))
$(eval $(call view_rules,stepping,build/pot_trigger_eco,eco))
$(eval $(call view_rules,lp,build/pot_trigger_lp,final))
LP_ECO_LAYOUT ?= build/pot_trigger_lp_eco
$(eval $(call view_rules,lp_eco,$(LP_ECO_LAYOUT),final))
views: $(base_views) $(stepping_views) $(lp_views) $(lp_eco_views)
.PHONY: lp-eco-views
lp-eco-views: $(lp_eco_views)

# Pictures
$(out)/place.png: $(out)/place.odb
$(out)/layout.png: $(out)/eco.odb
$(out)/place.png $(out)/layout.png: flow/picture.tcl
	LAYOUT_DEF=$(basename $(filter %.odb,$^)).def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(basename $@)_picture.log 2>&1

build/pot_trigger_lp/layout.png: build/pot_trigger_lp/final.odb flow/picture.tcl
	LAYOUT_DEF=build/pot_trigger_lp/final.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > build/pot_trigger_lp/layout_picture.log 2>&1

build/pot_trigger_lp_eco/fence.png: build/pot_trigger_lp_eco/final.odb flow/picture_fence.tcl
	LAYOUT_DEF=build/pot_trigger_lp_eco/final.def LAYOUT_PNG=$@ FENCE_NETS=build/pot_trigger_lp_eco/touched_nets.txt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture_fence.tcl < /dev/null \
	  > build/pot_trigger_lp_eco/fence_picture.log 2>&1
	grep -q '^highlighted [1-9]' build/pot_trigger_lp_eco/fence_picture.log

# Pictures for the documents
doc/place.png doc/layout.png: doc/%.png: $(out)/%.png flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$< -rd target=$@ -rd width=800 \
	  -r flow/shrink_picture.py
doc/layout_lp.png: build/pot_trigger_lp/layout.png flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$< -rd target=$@ -rd width=800 \
	  -r flow/shrink_picture.py
doc/fence_lp_eco.png: build/pot_trigger_lp_eco/fence.png flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$< -rd target=$@ -rd width=800 \
	  -r flow/shrink_picture.py

# Floorplan and scan targets
check-floorplan: $(out)/place.odb
	python3 checks/floorplan_check.py $(out)/scan.def $(out)/place.def

# Slack of the last stage
slack_stage := eco
check-slack: $(out)/$(slack_stage).odb
	python3 checks/slack_check.py $(slack_stage) $(out)/$(slack_stage).log signoff/pending

# Nets for the second stepping
# The round-robin tie rule is patched in between the arbiter's top and
# grant vectors, so every bit of both must survive to the routed netlist.
checked := $(out)
checked_stage := eco
check-nets: $(checked)/$(checked_stage).odb
	@missing=0; \
	for lane in $$(seq 0 $$(($(lanes) - 1))); do \
	  for net in top_vec grant_vec; do \
	    grep -qF "u_arbiter.$$net[$$lane]" $(checked)/$(checked_stage).v || { echo "FAIL  u_arbiter.$$net[$$lane] missing"; missing=1; }; \
	  done; \
	done; \
	[ $$missing = 0 ] && echo "ok    u_arbiter.top_vec and grant_vec, $(lanes) bits each in $(checked)/$(checked_stage).v"; exit $$missing

# Clock insertion and skew
check-clock: $(checked)/clock_insertion.log
	@grep -E '^(clk|axi_clk|FAIL|clock)' $<; grep -q '^clock insertion: PASS' $<

# Sign-off
# The whole run of each revision and of the derivative, outside CI, and the project's own checks
# of each layout and its netlist; the verdicts and open items are the next
# work. SIGNOFF_FLAGS=--record renews runs/signoff.csv, and
# STEPPING_SIGNOFF_FLAGS sets the second stepping's run apart.
STEPPING_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff: $(out)/eco.gds build/pot_trigger_eco/eco.gds build/pot_trigger_lp/final.gds build/pot_trigger_lp/design.json \
  build/pot_trigger_lp_eco/final.gds build/pot_trigger_lp_eco/design.json
	@failed=""; \
	signoff run $(signoff_config) -j 8 $(SIGNOFF_FLAGS) || failed="$$failed base-signoff"; \
	$(MAKE) -k check-floorplan check-slack check-clock check-nets check-unknown check-scan \
	  check-unknown-fault grant-traces grant-traces-mismatch || failed="$$failed base-checks"; \
	signoff run $(stepping_config) -j 8 $(STEPPING_SIGNOFF_FLAGS) || failed="$$failed stepping-signoff"; \
	$(MAKE) -k check-stepping || failed="$$failed stepping-checks"; \
	signoff run signoff/pot_trigger_lp.toml -j 8 $(LP_SIGNOFF_FLAGS) || failed="$$failed lp-signoff"; \
	$(MAKE) -k lp-checks lp-clock || failed="$$failed lp-checks"; \
	signoff run $(lp_eco_config) -j 8 $(LP_ECO_SIGNOFF_FLAGS) || failed="$$failed lp-eco-signoff"; \
	$(MAKE) -k lp-eco-checks lp-eco-clock lp-eco-held lp-eco-layers lp-eco-power lp-eco-route-faults \
	  lp-eco-spare-faults || failed="$$failed lp-eco-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the four sign-off runs ended and every own check passed"

# Worst paths by class
# Read from a whole sign-off run's own layout, parasitics and constraints.
SIGNOFF_OUT ?= build/signoff/pot_trigger
.PHONY: path-classes
path-classes:
	@for corner in slow fast; do \
	  SIGNOFF_OUT=$(SIGNOFF_OUT) PATH_CORNER=$$corner openroad -no_splash -exit checks/path_classes.tcl \
	    > $(SIGNOFF_OUT)/path_classes_$$corner.log 2>&1 || { echo "FAIL  path classes at $$corner"; exit 1; }; \
	  sed -n '/^corner /,$$p' $(SIGNOFF_OUT)/path_classes_$$corner.log; \
	done

# Clock tree by branch
# Levels and arrivals of free, gated and SRAM sinks at the slow corner, and
# each SRAM clock pin against its capture registers, of any saved layout.
CLOCK_LAYOUT ?= $(out)/eco.odb
.PHONY: clock-tree power-breakdown
clock-tree:
	CLOCK_LAYOUT=$(CLOCK_LAYOUT) $(LAYOUT) checks/clock_tree_report.tcl \
	  > $(basename $(CLOCK_LAYOUT))_tree.log 2>&1 || { echo "FAIL  clock tree of $(CLOCK_LAYOUT)"; exit 1; }
	@sed -n '/^free/,$$p' $(basename $(CLOCK_LAYOUT))_tree.log

# Power by unit, group and clock branch
# Read from a sign-off run's power folder and the layout it measured.
POWER_RUN ?= build/signoff/pot_trigger
POWER_DEF ?= $(out)/eco.def
power-breakdown:
	python3 -B checks/power_breakdown.py $(POWER_RUN) $(POWER_DEF)

# Second stepping
# The round-robin tie rule is a patch on a copy of the RTL and testbench. The
# copy is resynthesized, and the changed cone goes into the base revision's
# routed and hold-repaired database as an ECO: the edit and its routing, then
# repair on extracted wires, then the GDS.
eco_out := build/pot_trigger_eco
eco_src := $(eco_out)/src
eco_rtl := $(patsubst rtl/%,$(eco_src)/rtl/%,$(rtl))
eco_patch := eco/round_robin.patch
cone_liberty := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)

.PHONY: stepping stepping-source stepping-synth stepping-gds
stepping: $(eco_out)/eco.odb
stepping-source: $(eco_out)/design.json
stepping-synth: $(eco_out)/synth.v
stepping-gds: $(eco_out)/eco.gds

$(eco_out)/%.stamp: FORCE
	@mkdir -p $(eco_out)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_out)/source.stamp: $(rtl) tb/pot_trigger_tb.sv design.json $(eco_patch) eco/design.py
$(eco_out)/record.stamp: $(rtl) $(sdc) tools/synth.tcl tools/synth_record.tcl tools/tools.mk
$(eco_out)/like.stamp: $(eco_rtl) $(sdc) $(eco_out)/base/choices.txt tools/synth.tcl tools/synth_like.tcl tools/tools.mk
$(eco_out)/synth.stamp: $(eco_out)/like/synth_units.v $(eco_out)/base/synth_units.v $(out)/synth.v eco/reference.py
$(eco_out)/cone.stamp: $(eco_out)/synth.v $(out)/synth.v eco/cone.py
$(eco_out)/id_select.stamp: $(out)/eco.odb $(eco_out)/synth.v eco/id_select.py eco/cone.py lp_eco/netlist.py lp_eco/simulate.py
$(eco_out)/route.stamp: $(out)/eco.odb $(eco_out)/cone.tcl $(eco_out)/id_select.tcl $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl eco/round_robin.tcl
$(eco_out)/eco.stamp: $(eco_out)/route.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl eco/repair.tcl

$(eco_out)/design.json: $(eco_out)/source.stamp
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r rtl tb $(eco_src)/
	patch -s -d $(eco_src) -p1 < $(eco_patch)
	python3 eco/design.py design.json $(eco_src) > $@
$(eco_rtl): $(eco_out)/design.json

# The base revision's synthesis is repeated with the records of how it built
# each operator, and must give the frozen netlist again. The patched copy is
# then built like it. The reference netlist takes the units that the patch
# changes from that synthesis and every other unit from the base revision's,
# so that only the changed logic differs from the layout's netlist.
changed_units := track_arbiter config_regs
$(eco_out)/base/choices.txt: $(eco_out)/record.stamp $(out)/synth.v
	@mkdir -p $(@D)
	$(SYNTHESIS_RECORD) $(eco_out)/base $(THREADS) $(rtl) > $(eco_out)/base/synth.log 2>&1
	cmp $(eco_out)/base/synth.v $(out)/synth.v
$(eco_out)/base/synth_units.v: $(eco_out)/base/choices.txt

$(eco_out)/like/synth_units.v: $(eco_out)/like.stamp
	@mkdir -p $(@D)
	$(SYNTHESIS_LIKE) $(eco_out)/base $(eco_out)/like $(THREADS) $(eco_rtl) > $(eco_out)/like/synth.log 2>&1

$(eco_out)/synth.v: $(eco_out)/synth.stamp
	python3 eco/reference.py $(eco_out)/base/synth_units.v $(eco_out)/like/synth_units.v $(out)/synth.v \
	  $(addprefix --module ,$(changed_units)) --liberty $(cone_liberty) --out $@ > $(eco_out)/reference.log 2>&1 \
	  || { cat $(eco_out)/reference.log; exit 1; }
	cat $(eco_out)/reference.log

$(eco_out)/cone.tcl: $(eco_out)/cone.stamp
	python3 eco/cone.py $(eco_out)/synth.v $(out)/synth.v --liberty $(cone_liberty) \
	  --anchor u_arbiter.top_vec --anchor u_arbiter.grant_vec --target u_arbiter.grant_vec \
	  --unit u_arbiter:eco_rr_ --out $@ > $(eco_out)/cone.log 2>&1 || { cat $(eco_out)/cone.log; exit 1; }
	head -1 $(eco_out)/cone.log

$(eco_out)/id_select.tcl: $(eco_out)/id_select.stamp
	python3 -B eco/id_select.py $(out)/eco.v $(eco_out)/synth.v --liberty $(equivalence_liberty) --out $@

$(eco_out)/route.odb: $(eco_out)/route.stamp
	ECO_RESULTS=$(eco_out) $(LAYOUT) eco/round_robin.tcl > $(eco_out)/round_robin.log 2>&1
$(eco_out)/eco.odb: $(eco_out)/eco.stamp
	ECO_RESULTS=$(eco_out) $(LAYOUT) eco/repair.tcl > $(eco_out)/repair.log 2>&1

$(eco_out)/eco.gds: $(eco_out)/eco.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(eco_out)/eco.def -rd target=$@ -rd design=$(design) \
	  -r flow/gds.py > $(eco_out)/gds.log 2>&1

# Own checks on the second stepping's layout and netlist
.PHONY: check-stepping
check-stepping: $(eco_out)/eco.odb
	python3 checks/floorplan_check.py $(out)/scan.def $(eco_out)/eco.def
	python3 checks/slack_check.py stepping $(eco_out)/repair.log signoff/pending
	$(MAKE) check-clock check-nets checked=$(eco_out)
	$(MAKE) check-unknown check-scan NETLIST=$(eco_out)/eco.v
	$(MAKE) grant-traces REVISION=eco

# DRC with the deck's extra rules
# The release configuration leaves them out at this size, so they run once
# on each revision's final GDS, alone, from a copy of its configuration that
# turns them on. The configuration reads the revision's design file too.
DRC_JOBS ?= 4
define drc_extra_rules
$(1): $(3) $(4)
	@mkdir -p build/signoff/drc_extra_$(2)
	sed 's/^extra_rules = false$$$$/extra_rules = true/' signoff/$(2).toml > build/signoff/drc_extra_$(2).toml
	grep -q '^extra_rules = true$$$$' build/signoff/drc_extra_$(2).toml
	signoff run build/signoff/drc_extra_$(2).toml --only drc --out build/signoff/drc_extra_$(2) -j $(DRC_JOBS) \
	  > build/signoff/drc_extra_$(2).log 2>&1; \
	  status=$$$$?; tail -5 build/signoff/drc_extra_$(2).log; exit $$$$status
endef
.PHONY: drc-extra drc-extra-stepping drc-extra-lp drc-extra-lp-eco
$(eval $(call drc_extra_rules,drc-extra,pot_trigger,$(out)/eco.gds,design.json))
$(eval $(call drc_extra_rules,drc-extra-stepping,pot_trigger_eco,build/pot_trigger_eco/eco.gds,build/pot_trigger_eco/design.json))
$(eval $(call drc_extra_rules,drc-extra-lp,pot_trigger_lp,build/pot_trigger_lp/final.gds,build/pot_trigger_lp/design.json))
$(eval $(call drc_extra_rules,drc-extra-lp-eco,pot_trigger_lp_eco,build/pot_trigger_lp_eco/final.gds,build/pot_trigger_lp_eco/design.json))

# The second stepping's bench on the patched copy
.PHONY: stepping-bench
stepping-bench: $(eco_out)/design.json
	signoff run $(stepping_config) --only lock,design,bench -j 3 --out build/signoff/ci_stepping

# Low-power derivative
# The derivative's changed modules are their own files in lp/rtl, and every
# other file is the base revision's. Its layout runs the base stages in a
# folder of its own, with spare cell islands after placement, its own clock
# tree stage and a power recovery stage on the routed, hold-repaired
# database.
lp_out := build/pot_trigger_lp
lp_rtl := $(foreach file,$(rtl),$(if $(wildcard lp/$(file)),lp/$(file),$(file)))
lp_config := signoff/pot_trigger_lp.toml
lp_stage_scripts := floorplan:lp/floorplan.tcl scan:flow/scan.tcl pdn:flow/pdn.tcl place:lp/place.tcl \
  spares:lp/spares.tcl cts:lp/cts.tcl route:flow/route.tcl eco:flow/eco.tcl final:lp/recover.tcl
lp_script = $(patsubst $(1):%,%,$(filter $(1):%,$(lp_stage_scripts)))

.PHONY: lp lp-synth lp-place lp-spares lp-cts lp-route lp-gds lp-bench
lp: $(lp_out)/final.odb
lp-synth: $(lp_out)/synth.v
lp-place: $(lp_out)/place.odb
lp-spares: $(lp_out)/spares.odb
lp-cts: $(lp_out)/cts.odb
lp-route: $(lp_out)/route.odb
lp-gds: $(lp_out)/final.gds

$(lp_out)/%.stamp: FORCE
	@mkdir -p $(lp_out)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(lp_out)/design.stamp: design.json eco/design.py $(lp_rtl)
$(lp_out)/synth.stamp: $(lp_rtl) $(sdc) tools/synth.tcl tools/tools.mk
$(lp_out)/floorplan.stamp: $(lp_out)/synth.v $(sdc) $(settings) flow/floorplan.tcl lp/floorplan.tcl lp/base_pins.txt
$(lp_out)/scan.stamp: $(lp_out)/floorplan.odb $(settings) flow/scan.tcl
$(lp_out)/pdn.stamp: $(lp_out)/scan.odb $(settings) flow/pdn.tcl
$(lp_out)/place.stamp: $(lp_out)/pdn.odb $(sdc) $(settings) flow/place.tcl lp/place.tcl flow/scan_chains.tcl
$(lp_out)/spares.stamp: $(lp_out)/place.odb $(settings) lp/spares.tcl lp/spare_keepout.tcl
$(lp_out)/cts.stamp: $(lp_out)/spares.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl lp/cts.tcl
$(lp_out)/route.stamp: $(lp_out)/cts.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl flow/route.tcl
$(lp_out)/eco.stamp: $(lp_out)/route.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl flow/eco.tcl
$(lp_out)/final.stamp: $(lp_out)/eco.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl lp/recover.tcl lp/base_clock.txt

$(lp_out)/design.json: $(lp_out)/design.stamp
	python3 eco/design.py design.json lp > $@

$(lp_out)/synth.v: $(lp_out)/synth.stamp
	$(SYNTHESIS) $(lp_out) $(THREADS) $(lp_rtl) > $(lp_out)/synth.log 2>&1

$(addprefix $(lp_out)/,floorplan.odb scan.odb pdn.odb place.odb spares.odb cts.odb route.odb eco.odb final.odb): $(lp_out)/%.odb: $(lp_out)/%.stamp
	FLOW_RESULTS=$(lp_out) $(LAYOUT) $(call lp_script,$*) > $(lp_out)/$*.log 2>&1

# The base revision's clock figures, which the closing stage trims the
# derivative's tree towards, are kept in lp/base_clock.txt like the pin
# table, so that the derivative's layout does not wait for the base layout.
.PHONY: lp-base-clock
lp-base-clock: $(out)/clock_insertion.log
	{ echo '# Generated by make lp-base-clock from the base revision'"'"'s clock check on its routed layout; do not edit.'; \
	  grep -E '^(clk|axi_clk) +(slow|typ|fast) +[0-9]+ sinks' $<; } > lp/base_clock.txt

$(lp_out)/final.gds: $(lp_out)/final.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(lp_out)/final.def -rd target=$@ -rd design=$(design) \
	  -r flow/gds.py > $(lp_out)/gds.log 2>&1

lp-bench: $(lp_out)/design.json
	signoff run $(lp_config) --only lock,design,bench -j 3 --out build/signoff/ci_lp

# Own checks of the derivative
# The base revision's checks on the layout after power recovery, with the
# placement checked once the spare islands are in, and its clock insertion
# held to the base revision's at every corner. Its clock insertion log
# comes with its views above.
.PHONY: lp-checks lp-clock
lp-checks: $(lp_out)/final.odb
	python3 checks/floorplan_check.py $(lp_out)/scan.def $(lp_out)/spares.def
	python3 checks/slack_check.py final $(lp_out)/final.log signoff/pending --spares $(lp_out)/final.v
	$(MAKE) check-nets checked=$(lp_out) checked_stage=final
	$(MAKE) check-unknown check-scan NETLIST=$(lp_out)/final.v
	$(MAKE) grant-traces REVISION=lp

# Derivative's metal-only stepping
# The round-robin patch of the second stepping goes onto a copy of the
# derivative's RTL and testbench. Its logic is mapped onto the spare cells of
# the derivative's routed database, with the base layers as taped out, and
# only the touched nets are routed.
lp_eco_out := build/pot_trigger_lp_eco
lp_eco_src := $(lp_eco_out)/src
lp_eco_rtl := $(patsubst rtl/%,$(lp_eco_src)/rtl/%,$(rtl))
lp_eco_config := signoff/pot_trigger_lp_eco.toml

.PHONY: lp-eco-source
lp-eco-source: $(lp_eco_out)/design.json

$(lp_eco_out)/%.stamp: FORCE
	@mkdir -p $(lp_eco_out)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(lp_eco_out)/source.stamp: $(lp_rtl) tb/pot_trigger_tb.sv design.json $(eco_patch) eco/design.py

$(lp_eco_out)/design.json: $(lp_eco_out)/source.stamp
	rm -rf $(lp_eco_src)
	mkdir -p $(lp_eco_src)/rtl
	cp $(lp_rtl) $(lp_eco_src)/rtl/
	cp -r tb $(lp_eco_src)/
	patch -s -d $(lp_eco_src) -p1 < $(eco_patch)
	python3 eco/design.py design.json $(lp_eco_src) > $@
$(lp_eco_rtl): $(lp_eco_out)/design.json

# Mapping onto the spares and the edit
# The reference netlist is made as for the second stepping: the
# derivative's synthesis again with its records, which must give the derivative's
# synthesized netlist byte for byte, the patched copy built like it, and the
# changed units of that run joined to every other unit of the derivative's.
$(lp_eco_out)/record.stamp: $(lp_rtl) $(sdc) tools/synth.tcl tools/synth_record.tcl tools/tools.mk
$(lp_eco_out)/like.stamp: $(lp_eco_rtl) $(sdc) $(lp_eco_out)/base/choices.txt tools/synth.tcl tools/synth_like.tcl \
  tools/tools.mk
$(lp_eco_out)/synth.stamp: $(lp_eco_out)/like/synth_units.v $(lp_eco_out)/base/synth_units.v $(lp_out)/synth.v \
  eco/reference.py

.PHONY: lp-eco-synth
lp-eco-synth: $(lp_eco_out)/synth.v

$(lp_eco_out)/base/choices.txt: $(lp_eco_out)/record.stamp $(lp_out)/synth.v
	@mkdir -p $(@D)
	$(SYNTHESIS_RECORD) $(lp_eco_out)/base $(THREADS) $(lp_rtl) > $(lp_eco_out)/base/synth.log 2>&1
	cmp $(lp_eco_out)/base/synth.v $(lp_out)/synth.v
$(lp_eco_out)/base/synth_units.v: $(lp_eco_out)/base/choices.txt

$(lp_eco_out)/like/synth_units.v: $(lp_eco_out)/like.stamp
	@mkdir -p $(@D)
	$(SYNTHESIS_LIKE) $(lp_eco_out)/base $(lp_eco_out)/like $(THREADS) $(lp_eco_rtl) > $(lp_eco_out)/like/synth.log 2>&1

$(lp_eco_out)/synth.v: $(lp_eco_out)/synth.stamp
	python3 eco/reference.py $(lp_eco_out)/base/synth_units.v $(lp_eco_out)/like/synth_units.v $(lp_out)/synth.v \
	  $(addprefix --module ,$(changed_units)) --liberty $(cone_liberty) --out $@ > $(lp_eco_out)/reference.log 2>&1 \
	  || { cat $(lp_eco_out)/reference.log; exit 1; }
	cat $(lp_eco_out)/reference.log

# The new logic is mapped onto the arbiter's spare islands and the old
# cone's cells, checked against the patch and the reference netlist, and
# assigned to spares for the shortest loop wire. The edit then changes pins,
# nets and the taken flops' names on the derivative's routed database, and the loop is
# timed with estimated wires for the touched nets before any routing.
lp_eco_map_scripts := lp_eco/map.py lp_eco/netlist.py lp_eco/simulate.py lp_eco/layout.py lp_eco/wiring.py
lp_eco_lef := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
$(lp_eco_out)/map.stamp: $(lp_out)/final.odb $(lp_eco_out)/synth.v $(lp_eco_map_scripts)
$(lp_eco_out)/edit.stamp: $(lp_out)/final.odb $(lp_eco_out)/map.tcl $(sdc) $(settings) flow/settings_route.tcl \
  flow/timing.tcl lp_eco/edit.tcl
$(lp_eco_out)/estimate.stamp: $(lp_eco_out)/edit.odb $(sdc) $(settings) flow/settings_route.tcl flow/timing.tcl \
  lp_eco/estimate.tcl

.PHONY: lp-eco-map lp-eco-edit lp-eco-estimate
lp-eco-map: $(lp_eco_out)/map.tcl
lp-eco-edit: $(lp_eco_out)/edit.odb
lp-eco-estimate: $(lp_eco_out)/estimate.log

$(lp_eco_out)/map.tcl: $(lp_eco_out)/map.stamp
	python3 -B lp_eco/map.py $(lp_out)/final.v $(lp_out)/final.def $(lp_eco_out)/synth.v --liberty $(cone_liberty) \
	  --lef $(lp_eco_lef) --out $@ > $(lp_eco_out)/map.log 2>&1 || { tail -5 $(lp_eco_out)/map.log; exit 1; }
	grep -E '^(spare outputs|  shut in|reserve|exhaustive|random|assignment|ID register)' $(lp_eco_out)/map.log

$(lp_eco_out)/edit.odb: $(lp_eco_out)/edit.stamp
	FLOW_RESULTS=$(lp_out) ECO_RESULTS=$(lp_eco_out) $(LAYOUT) lp_eco/edit.tcl > $(lp_eco_out)/edit.log 2>&1
	grep -E '^(edit|pointer)' $(lp_eco_out)/edit.log
$(lp_eco_out)/edit.def $(lp_eco_out)/edit.v $(lp_eco_out)/touched_nets.txt: $(lp_eco_out)/edit.odb

$(lp_eco_out)/estimate.log: $(lp_eco_out)/estimate.stamp
	FLOW_RESULTS=$(lp_out) ECO_RESULTS=$(lp_eco_out) $(LAYOUT) lp_eco/estimate.tcl > $@.new 2>&1; \
	  status=$$?; grep -A7 '^==' $@.new | grep -v WARNING; grep '^estimate' $@.new; \
	  if [ $$status = 0 ]; then mv $@.new $@; fi; exit $$status

# Routing of the touched nets, GDS and the layer comparison
# The edit's DEF (spare pins reconnected, old wires of the touched nets
# removed) goes into a session of its own in which every other net is held
# as special wiring, and the touched nets are routed there alone on Metal2
# and Metal3. Their wiring is then spliced into the edit's DEF, which is read
# into the final database. Each step's time and memory go to times.txt.
lp_eco_edit := $(lp_eco_out)/edit.def $(lp_eco_out)/touched_nets.txt
lp_eco_held_layers := Via3,Metal4,Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2
lp_eco_timed = /usr/bin/time -a -o $(lp_eco_out)/times.txt -f '$(1): %e s, %M kB'

.PHONY: lp-eco-route lp-eco-held lp-eco-timing lp-eco-gds lp-eco-layers
lp-eco-route: $(lp_eco_out)/final.odb
lp-eco-timing: $(lp_eco_out)/route_timing.txt
lp-eco-gds: $(lp_eco_out)/final.gds

# Touched nets that keep every pin that they had in the derivative keep its wiring, and
# only their new pins are routed, as branches. The derivative's DEF is read as it stands
# and is never a prerequisite, as for the layer comparison below.
$(lp_eco_out)/kept.def: $(lp_eco_edit) lp_eco/keep.py lp_eco/wiring.py lp_eco/splice.py lp_eco/splice_check.py
	@test -f $(lp_out)/final.def || { echo "FAIL  the derivative's DEF $(lp_out)/final.def is not there"; exit 1; }
	python3 lp_eco/keep.py $(lp_out)/final.def $(lp_eco_out)/edit.def $(lp_eco_out)/touched_nets.txt --out $@ \
	  --kept $(lp_eco_out)/kept_nets.txt --classes $(lp_eco_out)/net_classes.txt \
	  --trimmed $(lp_eco_out)/trimmed_nets.txt --lef $(lp_eco_lef)
$(lp_eco_out)/kept_nets.txt $(lp_eco_out)/net_classes.txt $(lp_eco_out)/trimmed_nets.txt: $(lp_eco_out)/kept.def

$(lp_eco_out)/held.def: $(lp_eco_out)/kept.def $(lp_eco_out)/kept_nets.txt flow/settings.tcl lp_eco/route_held.tcl \
  lp_eco/route_checks.tcl
	ECO_RESULTS=$(lp_eco_out) $(call lp_eco_timed,held wiring) $(LAYOUT) lp_eco/route_held.tcl \
	  > $(lp_eco_out)/route_held.log 2>&1 || { grep -E '^(Error|shut in)' $(lp_eco_out)/route_held.log; exit 1; }
	@grep -E '^(touched nets|held nets|shut in|nets routed anew)' $(lp_eco_out)/route_held.log
$(lp_eco_out)/held_sums.txt $(lp_eco_out)/held_kept.txt $(lp_eco_out)/access_nets.txt: $(lp_eco_out)/held.def

$(lp_eco_out)/routed.def: $(lp_eco_out)/held.def $(lp_eco_out)/held_sums.txt $(lp_eco_out)/held_kept.txt $(sdc) $(settings) \
  flow/settings_route.tcl flow/timing.tcl lp_eco/route.tcl lp_eco/route_checks.tcl
	ECO_RESULTS=$(lp_eco_out) ECO_DETAILED_ROUTE_OPTIONS="$(HELD_ROUTE_OPTIONS)" \
	  $(call lp_eco_timed,held routing) $(LAYOUT) lp_eco/route.tcl > $(lp_eco_out)/route.log 2>&1 \
	  || { grep -E '^(Error|router markers|antenna|touched nets|global route)' $(lp_eco_out)/route.log; exit 1; }
	@grep -E '^(held wiring|branches of|global route:|detailed route:|router markers|antenna violations|touched nets|routed nets)' \
	  $(lp_eco_out)/route.log
$(lp_eco_out)/branches.txt: $(lp_eco_out)/routed.def

$(lp_eco_out)/final.def: $(lp_eco_out)/routed.def $(lp_eco_out)/branches.txt $(lp_eco_out)/kept.def lp_eco/splice.py \
  lp_eco/wiring.py
	$(call lp_eco_timed,splice) python3 lp_eco/splice.py $(lp_eco_out)/kept.def $(lp_eco_out)/routed.def \
	  $(lp_eco_out)/touched_nets.txt --kept $(lp_eco_out)/held_kept.txt --branches $(lp_eco_out)/branches.txt \
	  --access $(lp_eco_out)/access_nets.txt --lef $(lp_eco_lef) --out $@

$(lp_eco_out)/final.odb: $(lp_eco_out)/final.def flow/settings.tcl lp_eco/route_final.tcl lp_eco/route_checks.tcl
	ECO_RESULTS=$(lp_eco_out) $(call lp_eco_timed,final database) $(LAYOUT) lp_eco/route_final.tcl \
	  > $(lp_eco_out)/final.log 2>&1 || { grep -E '^(FAIL|Error)' $(lp_eco_out)/final.log; exit 1; }
	@grep -E '^(touched nets|unrouted nets|antenna violations)' $(lp_eco_out)/final.log
$(lp_eco_out)/final.v: $(lp_eco_out)/final.odb

# Every net that the change leaves alone must keep the derivative's wiring and pins.
# A kept net must begin with the derivative's wiring, and a net that shut a pin in is
# listed by name.
lp-eco-held: $(lp_eco_out)/final.def $(lp_out)/final.def lp_eco/splice_check.py
	python3 lp_eco/splice_check.py $(lp_out)/final.def $(lp_eco_out)/final.def $(lp_eco_out)/touched_nets.txt \
	  --kept $(lp_eco_out)/held_kept.txt --access $(lp_eco_out)/access_nets.txt --trimmed $(lp_eco_out)/trimmed_nets.txt

$(lp_eco_out)/route_timing.txt: $(lp_eco_out)/final.odb $(sdc) $(settings) flow/settings_route.tcl \
  flow/timing.tcl lp_eco/route_timing.tcl lp_eco/route_checks.tcl
	ECO_RESULTS=$(lp_eco_out) $(call lp_eco_timed,timing) $(LAYOUT) lp_eco/route_timing.tcl \
	  > $(lp_eco_out)/route_timing.log 2>&1; status=$$?; cat $@; \
	  [ $$status = 0 ] || { mv $@ $@.failed; exit $$status; }

# The same merge as the derivative's, from the change's build folder beside it.
$(lp_eco_out)/final.gds: $(lp_eco_out)/final.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen $(call lp_eco_timed,GDS) klayout -zz -rd source=$(lp_eco_out)/final.def \
	  -rd target=$@ -rd design=$(design) -r flow/gds.py > $(lp_eco_out)/gds.log 2>&1

# Layers that differ from the derivative's GDS
# No base layer and no held layer may differ. The derivative's GDS is read as it was
# taped out and is never a prerequisite, because an edit of a shared script
# must not set its layout rebuilding from here.
lp_eco_base_gds := $(lp_out)/final.gds
lp-eco-layers: $(lp_eco_out)/final.gds checks/gds_layers.py
	@test -f $(lp_eco_base_gds) || { echo "FAIL  the derivative's GDS $(lp_eco_base_gds) is not there"; exit 1; }
	$(call lp_eco_timed,layer comparison) $(PYTHON_EXE) checks/gds_layers.py $(lp_eco_base_gds) \
	  $(lp_eco_out)/final.gds --top $(design) --held $(lp_eco_held_layers) --threads $(THREADS) \
	  > $(lp_eco_out)/layers.txt; status=$$?; cat $(lp_eco_out)/layers.txt; exit $$status

# Checks of this section on bad inputs
# The layer comparison on a copy of the derivative's GDS with one inverter moved by a
# site, on a file that is not there and on a cut-off GDS; the held wiring
# check on a copy of the final DEF with one untouched net's wire moved by a
# track; the final database on a copy with one via of a touched net taken
# out. Each must fail, for that reason.
lp_eco_fault_out := $(lp_eco_out)/faults
.PHONY: lp-eco-layers-fault lp-eco-held-fault lp-eco-open-fault lp-eco-route-faults
lp-eco-route-faults: lp-eco-layers-fault lp-eco-held-fault lp-eco-open-fault

lp-eco-layers-fault: checks/gds_layers.py checks/gds_moved_cell.py
	@test -f $(lp_eco_base_gds) || { echo "FAIL  the derivative's GDS $(lp_eco_base_gds) is not there"; exit 1; }
	@mkdir -p $(lp_eco_fault_out)
	$(PYTHON_EXE) checks/gds_moved_cell.py $(lp_eco_base_gds) $(lp_eco_fault_out)/moved_cell.gds --top $(design)
	head -c 1000000 $(lp_eco_base_gds) > $(lp_eco_fault_out)/cut_off.gds
	@failed=0; \
	for case in moved_cell:'FAIL  Activ.drawing (1/0), a base layer, differs' \
	  missing:'FAIL  $(lp_eco_fault_out)/missing.gds: no such file' cut_off:'FAIL  .*cut_off.gds'; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  $(PYTHON_EXE) checks/gds_layers.py $(lp_eco_base_gds) $(lp_eco_fault_out)/$$name.gds --top $(design) \
	    --held $(lp_eco_held_layers) --threads $(THREADS) > $(lp_eco_fault_out)/$$name.txt 2>&1; status=$$?; \
	  line=$$(grep -m 1 -e "$$reason" $(lp_eco_fault_out)/$$name.txt); \
	  if [ $$status = 1 ] && [ -n "$$line" ]; then echo "ok    layer comparison fails on $$name: $$line"; \
	  else echo "FAIL  layer comparison on $$name: exit $$status, see $(lp_eco_fault_out)/$$name.txt"; failed=1; fi; \
	done; exit $$failed

lp-eco-held-fault: $(lp_eco_out)/final.def $(lp_out)/final.def lp_eco/splice_check.py
	@mkdir -p $(lp_eco_fault_out)
	awk '!done && /^NETS /{nets=1} nets && !done && /^      \+ ROUTED Metal2 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ \
	  {$$5 = $$5 + 480; print "      " $$0; done=1; next} {print}' $(lp_eco_out)/final.def > $(lp_eco_fault_out)/held.def
	@python3 lp_eco/splice_check.py $(lp_out)/final.def $(lp_eco_fault_out)/held.def \
	  $(lp_eco_out)/touched_nets.txt --kept $(lp_eco_out)/held_kept.txt --access $(lp_eco_out)/access_nets.txt \
	  --trimmed $(lp_eco_out)/trimmed_nets.txt \
	  > $(lp_eco_fault_out)/held.txt 2>&1; status=$$?; \
	line=$$(grep -m 1 'FAIL  .*: wiring differs' $(lp_eco_fault_out)/held.txt); \
	if [ $$status = 1 ] && [ -n "$$line" ]; then echo "ok    held wiring check fails on a moved wire: $$line"; \
	else echo "FAIL  held wiring check on a moved wire: exit $$status, see $(lp_eco_fault_out)/held.txt"; exit 1; fi

lp-eco-open-fault: $(lp_eco_out)/final.def lp_eco/route_final.tcl lp_eco/route_checks.tcl
	@mkdir -p $(lp_eco_fault_out)/open
	cp $(lp_eco_out)/touched_nets.txt $(lp_eco_out)/access_nets.txt $(lp_eco_fault_out)/open/
	python3 lp_eco/splice_fault.py $(lp_eco_out)/final.def $(lp_eco_out)/touched_nets.txt --out $(lp_eco_fault_out)/open/open.def
	@ECO_RESULTS=$(lp_eco_fault_out)/open ECO_LAYOUT=$(lp_eco_fault_out)/open/open.def $(LAYOUT) lp_eco/route_final.tcl \
	  > $(lp_eco_fault_out)/open/final.log 2>&1; status=$$?; \
	line=$$(grep -m 1 '^FAIL  .*: not joined at' $(lp_eco_fault_out)/open/final.log); \
	if [ $$status != 0 ] && [ -n "$$line" ] && [ ! -e $(lp_eco_fault_out)/open/final.odb ]; then \
	  echo "ok    final database refused with a via taken out: $$line"; \
	else echo "FAIL  final database with a via taken out: exit $$status, see $(lp_eco_fault_out)/open/final.log"; exit 1; fi


# Own checks of the metal-only stepping
# The derivative's checks on the final layout in LP_ECO_LAYOUT, which they
# write beside. The lane pointer's six registers are the flops taken from
# the spares (the sign-off configuration's frozen exceptions), and the clock leaves that took them must keep within
# the fanout limit, with their clock within 0.05 ns of the arbiter's loop
# registers. The power breakdown reads a whole sign-off run.
lp_eco_taken := $(foreach lane,0 1 2 3 4 5,u_arbiter.after_last[$(lane)])
lp_eco_fanout_limit := 8
LP_ECO_POWER_RUN ?= build/signoff/pot_trigger_lp_eco

.PHONY: lp-eco-bench lp-eco-checks lp-eco-clock lp-eco-power lp-eco-spare-faults
lp-eco-bench: $(lp_eco_out)/design.json
	signoff run $(lp_eco_config) --only lock,design,bench -j 3 --out build/signoff/ci_lp_eco

$(LP_ECO_LAYOUT)/slack.log: $(LP_ECO_LAYOUT)/final.odb checks/layout_slack.tcl
	SLACK_LAYOUT=$< $(LAYOUT) checks/layout_slack.tcl > $@.new 2>&1; \
	  status=$$?; mv $@.new $@; exit $$status

lp-eco-checks: $(LP_ECO_LAYOUT)/final.def $(LP_ECO_LAYOUT)/final.v $(LP_ECO_LAYOUT)/slack.log
	python3 checks/floorplan_check.py $(lp_out)/scan.def $(LP_ECO_LAYOUT)/final.def
	python3 checks/slack_check.py lp_eco $(LP_ECO_LAYOUT)/slack.log signoff/pending --spares $(LP_ECO_LAYOUT)/final.v
	$(MAKE) check-nets checked=$(LP_ECO_LAYOUT) checked_stage=final
	$(MAKE) check-unknown check-scan NETLIST=$(LP_ECO_LAYOUT)/final.v netlist_checks=$(LP_ECO_LAYOUT)/checks
	$(MAKE) grant-traces REVISION=lp_eco NETLIST=$(LP_ECO_LAYOUT)/final.v

$(LP_ECO_LAYOUT)/taken_clock.log: $(LP_ECO_LAYOUT)/final.odb checks/taken_clock.tcl $(lp_eco_config)
	CLOCK_LAYOUT=$< TAKEN_REGISTERS='$(lp_eco_taken)' $(LAYOUT) checks/taken_clock.tcl > $@.new 2>&1; \
	  status=$$?; mv $@.new $@; exit $$status

lp-eco-clock: $(LP_ECO_LAYOUT)/clock_insertion.log $(out)/clock_insertion.log $(LP_ECO_LAYOUT)/final.v \
  $(LP_ECO_LAYOUT)/taken_clock.log
	@grep -E '^(clk|axi_clk|FAIL|clock|SRAM)|^sram late' $<; grep -q '^clock insertion: PASS' $<
	@grep -q '^SRAM clock order: PASS' $<
	python3 -B checks/clock_match.py $(out)/clock_insertion.log $< --aim 0.05
	@grep -E '^(loop|ok|FAIL|taken)' $(LP_ECO_LAYOUT)/taken_clock.log; grep -q '^taken clock: PASS' $(LP_ECO_LAYOUT)/taken_clock.log
	python3 -B checks/clock_leaves.py $(lp_out)/final.v $(LP_ECO_LAYOUT)/final.v \
	  --models $(stdcell_models)/sg13g2_stdcell.v $(macro_models) --limit $(lp_eco_fanout_limit) \
	  --taken $(foreach name,$(lp_eco_taken),'$(name)')

lp-eco-power: $(LP_ECO_LAYOUT)/final.def $(lp_eco_out)/design.json
	python3 -B checks/power_breakdown.py $(LP_ECO_POWER_RUN) $(LP_ECO_LAYOUT)/final.def --design $(lp_eco_out)/design.json

lp-eco-spare-faults: $(LP_ECO_LAYOUT)/final.odb
	$(MAKE) lp-spare-faults SPARE_FAULT_LAYOUT=$(LP_ECO_LAYOUT)/final.odb

# Spare islands
# The keep-out comes from the congestion of a routed layout's first global
# route and is committed, since the islands go into that layout. It is
# written anew by hand once a new layout has routed, as is the table of the
# islands in the integration notes.
SPARE_LAYOUT ?= $(error SPARE_LAYOUT must name the run of $(lp_out), such as D6)
.PHONY: lp-spare-keepout lp-spare-table
lp-spare-keepout:
	python3 lp/spare_keepout.py $(lp_out)/route.log $(lp_out)/route_congestion.rpt $(SPARE_LAYOUT) > lp/spare_keepout.tcl.new
	mv lp/spare_keepout.tcl.new lp/spare_keepout.tcl
lp-spare-table: $(lp_out)/final.odb
	python3 lp/spare_table.py $(lp_out)/final.def doc/integration.rst $(SPARE_LAYOUT)

# Spare checks on bad inputs
# Two copies of a final layout of the derivative, its present one unless
# SPARE_FAULT_LAYOUT names another, one with a spare flop renamed out of
# spare_* and one with a design flop renamed into it. The floorplan, slack,
# clock and scan checks must each fail on both, for the flop by its new name.
spare_faults := spare_renamed design_renamed
SPARE_FAULT_LAYOUT ?= $(lp_out)/final.odb
spare_fault_out = $(dir $(SPARE_FAULT_LAYOUT))spare_faults
spare_reason_floorplan_spare_renamed := scan flops on the chains
spare_reason_floorplan_design_renamed := RENAMED: its clock comes from clk
spare_reason_slack_spare_renamed := unclocked registers that are not spares: 1, first RENAMED
spare_reason_slack_design_renamed := registers named as spares that have a clock: 1, first RENAMED
spare_reason_clock_spare_renamed := RENAMED/CLK has no clock and is not named as a spare
spare_reason_clock_design_renamed := RENAMED/CLK is named as a spare but has the clock clk
spare_reason_scan_spare_renamed := scan registers on no chain.*RENAMED
spare_reason_scan_design_renamed := RENAMED is named as a spare.*its clock comes from clk

.PHONY: lp-spare-faults
lp-spare-faults: $(SPARE_FAULT_LAYOUT)
	@rm -rf $(spare_fault_out)
	@mkdir -p $(spare_fault_out)
	@for fault in $(spare_faults); do \
	  folder=$(spare_fault_out)/$$fault; mkdir -p $$folder; \
	  FAULT_LAYOUT=$(SPARE_FAULT_LAYOUT) FAULT_RESULTS=$(spare_fault_out) SPARE_FAULT=$$fault \
	    $(LAYOUT) checks/spare_faults.tcl > $(spare_fault_out)/$$fault.log 2>&1 \
	    || { echo "FAIL  the copy $$fault was not written, see $(spare_fault_out)/$$fault.log"; exit 1; }; \
	  echo "      $$fault: $$(grep '^renamed' $(spare_fault_out)/$$fault.log)"; \
	  sed -n 's/^renamed [^ ]* to \([^ ]*\)$$/\1/p' $(spare_fault_out)/$$fault.log > $$folder/renamed; \
	  python3 checks/floorplan_check.py $(lp_out)/scan.def $(spare_fault_out)/$$fault.def > $$folder/floorplan.log 2>&1; \
	  echo $$? > $$folder/floorplan.status; \
	  python3 checks/slack_check.py final $(spare_fault_out)/$$fault.log signoff/pending \
	    --spares $(spare_fault_out)/$$fault.v > $$folder/slack.log 2>&1; \
	  echo $$? > $$folder/slack.status; \
	  CLOCK_LAYOUT=$(spare_fault_out)/$$fault.odb $(LAYOUT) checks/clock_insertion.tcl > $$folder/clock.log 2>&1; \
	  echo $$? > $$folder/clock.status; \
	  $(MAKE) --no-print-directory check-scan NETLIST=$(spare_fault_out)/$$fault.v \
	    netlist_checks=$(spare_fault_out)/checks/$$fault > $$folder/scan.log 2>&1; \
	  echo $$? > $$folder/scan.status; \
	done
	@failed=0; \
	$(foreach fault,$(spare_faults),$(foreach check,floorplan slack clock scan, \
	  folder=$(spare_fault_out)/$(fault); \
	  renamed=$$(cat $$folder/renamed); \
	  reason=$$(echo '$(spare_reason_$(check)_$(fault))' | sed "s/RENAMED/$$renamed/"); \
	  line=$$(grep -E -m 1 "FAIL.*$$reason" $$folder/$(check).log); \
	  if [ -n "$$renamed" ] && [ "$$(cat $$folder/$(check).status)" != 0 ] && [ -n "$$line" ]; then \
	    echo "ok    $(check) check fails on $(fault): $$line"; \
	  else \
	    echo "FAIL  $(check) check on $(fault): exit $$(cat $$folder/$(check).status), see $$folder/$(check).log"; \
	    failed=1; \
	  fi;)) \
	[ $$failed = 0 ] && echo "PASS  every spare check fails on both bad inputs"; exit $$failed

lp-clock: $(lp_out)/clock_insertion.log $(out)/clock_insertion.log
	@grep -E '^(clk|axi_clk|FAIL|clock|SRAM)|^sram late' $<; grep -q '^clock insertion: PASS' $<
	@grep -q '^SRAM clock order: PASS' $<
	python3 -B checks/clock_match.py $(out)/clock_insertion.log $< --aim 0.05

# Continuous integration
# Two streams side by side. The base revision's: its bench with coverage and
# mutants and the locked limits beside the flow through the hold ECO on the
# routed database with the second stepping's synthesis and bench, then
# the own checks, the early sign-off of the placed design and the
# equivalence of the last netlist with the RTL, and the same for the second
# stepping's ECO. The derivative's: its bench and the metal-only stepping's
# patched RTL bench beside its flow through power recovery, its own checks,
# its equivalence and that of its RTL with the base RTL, then the metal-only
# stepping on the derivative's layout with its own checks and both of its
# equivalence jobs. The clock insertion of both layouts is then held to the
# base revision's.
CI_JOBS ?= 8
ci_checks := lock,design,bench,coverage,mutants
timed = start=$$(date +%s); $(2); status=$$?; echo "ci time: $(1) $$(($$(date +%s) - start)) s"; exit $$status
ci:
	@$(call timed,both streams,$(MAKE) -j 2 --output-sync=recurse ci-base ci-lp)
	@$(call timed,derivative clock match,$(MAKE) lp-clock)
	@$(call timed,metal-only clock match and leaves,$(MAKE) lp-eco-clock)

.PHONY: ci-base ci-lp
ci-base:
	@$(MAKE) -j 2 ci-base-bench ci-base-flow
	@$(call timed,base own checks,$(MAKE) check-floorplan check-slack check-clock check-nets check-unknown check-scan)
	@$(call timed,base fault checks and grant traces,$(MAKE) check-unknown-fault grant-traces grant-traces-mismatch)
	@$(call timed,base early sign-off,signoff run $(signoff_config) --early $(out)/place.def --out build/signoff/early)
	@$(call timed,base equivalence,$(MAKE) equivalence)
	@$(call timed,stepping ECO,$(MAKE) stepping)
	@$(call timed,stepping checks,$(MAKE) check-stepping)
	@$(call timed,stepping equivalence to the reference,$(MAKE) equivalence-stepping-layout)

.PHONY: ci-base-bench ci-base-flow
ci-base-bench:
	@$(call timed,base bench coverage and mutants,signoff run $(signoff_config) --only $(ci_checks) -j $(CI_JOBS) --out build/signoff/ci)

ci-base-flow:
	@$(call timed,base flow and stepping bench,$(MAKE) -j 3 eco stepping-synth stepping-bench)

ci-lp:
	@$(call timed,derivative and metal-only benches and flow,$(MAKE) -j 3 lp-bench lp-eco-bench lp)
	@$(call timed,derivative own checks,$(MAKE) lp-checks)
	@$(call timed,derivative equivalence,$(MAKE) equivalence-lp)
	@$(call timed,derivative RTL against the base RTL,$(MAKE) equivalence-lp-rtl)
	@$(call timed,metal-only stepping,$(MAKE) $(lp_eco_out)/final.odb)
	@$(call timed,metal-only own checks,$(MAKE) lp-eco-checks $(lp_eco_out)/clock_insertion.log $(lp_eco_out)/taken_clock.log)
	@$(call timed,metal-only equivalence,$(MAKE) equivalence-lp-eco)

FORCE:

# Tool commands, the equivalence check and the netlist simulations
include tools/tools.mk
include tools/lp_eco.mk
include tools/checks.mk
include tools/power.mk
check-unknown check-scan: $(if $(filter $(out)/eco.v,$(NETLIST)),$(out)/eco.odb)
