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
$(out)/floorplan.stamp: $(out)/synth.v $(sdc) $(settings) flow/floorplan.tcl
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
$(out)/floorplan.odb $(out)/scan.odb $(out)/pdn.odb $(out)/place.odb $(out)/cts.odb $(out)/route.odb $(out)/eco.odb: $(out)/%.odb: $(out)/%.stamp
	$(LAYOUT) flow/$*.tcl > $(out)/$*.log 2>&1

signoff_config := signoff/pot_trigger.toml

# GDS
$(out)/eco.gds: $(out)/eco.odb flow/gds.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(out)/eco.def -rd target=$@ -rd design=$(design) \
	  -r flow/gds.py > $(out)/gds.log 2>&1

# Hand-off views
# The abstract, netlist, parasitics and constraints, the GDS, and a timing
# model at each corner.
view_corners := slow typ fast
views := $(addprefix $(out)/views/$(design),.lef .v .spef .sdc .gds $(foreach corner,$(view_corners),_$(corner).lib))
views: $(views)
$(out)/views/$(design).lef: $(out)/eco.odb $(sdc) $(settings) flow/views.tcl
	$(LAYOUT) flow/views.tcl > $(out)/views.log 2>&1
$(out)/views/$(design).v $(out)/views/$(design).spef $(out)/views/$(design).sdc: $(out)/views/$(design).lef
$(out)/views/$(design)_%.lib: $(out)/eco.odb $(sdc) $(settings) flow/views.tcl
	VIEW_CORNER=$* $(LAYOUT) flow/views.tcl > $(out)/views_$*.log 2>&1
$(out)/views/$(design).gds: $(out)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

# Pictures
$(out)/place.png: $(out)/place.odb
$(out)/layout.png: $(out)/eco.odb
$(out)/place.png $(out)/layout.png: flow/picture.tcl
	LAYOUT_DEF=$(basename $(filter %.odb,$^)).def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(basename $@)_picture.log 2>&1

# Pictures for the documents
doc/place.png doc/layout.png: doc/%.png: $(out)/%.png flow/shrink_picture.py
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
check-nets: $(out)/eco.odb
	@missing=0; \
	for lane in $$(seq 0 $$(($(lanes) - 1))); do \
	  for net in top_vec grant_vec; do \
	    grep -qF "u_arbiter.$$net[$$lane]" $(out)/eco.v || { echo "FAIL  u_arbiter.$$net[$$lane] missing"; missing=1; }; \
	  done; \
	done; \
	[ $$missing = 0 ] && echo "ok    u_arbiter.top_vec and grant_vec, $(lanes) bits each"; exit $$missing

# Clock insertion and skew
check-clock: $(out)/eco.odb
	CLOCK_LAYOUT=$(out)/eco.odb $(LAYOUT) checks/clock_insertion.tcl > $(out)/clock_insertion.log 2>&1; \
	  status=$$?; grep -E '^(clk|axi_clk|FAIL|clock)' $(out)/clock_insertion.log; exit $$status

# Sign-off
# The whole run, outside CI, and the project's own checks of the layout and
# its netlist; its verdict and open items are the next work.
signoff: $(out)/eco.gds
	signoff run $(signoff_config) -j 8
	$(MAKE) check-floorplan check-slack check-clock check-nets check-unknown check-scan

# DRC with the deck's extra rules
# The release configuration leaves them out at this size, so they run once
# on the final GDS, alone, from a copy of the configuration that turns them on.
drc_extra_out := build/signoff/drc_extra_$(design)
drc-extra: $(out)/eco.gds
	@mkdir -p $(drc_extra_out)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(signoff_config) > $(drc_extra_out).toml
	grep -q '^extra_rules = true$$' $(drc_extra_out).toml
	signoff run $(drc_extra_out).toml --only drc --out $(drc_extra_out) -j 4 > $(drc_extra_out).log 2>&1; \
	  status=$$?; tail -5 $(drc_extra_out).log; exit $$status

# Continuous integration
# The bench, its coverage and mutants and the locked limits, then the flow
# through the hold ECO on the routed database, the own checks, the early
# sign-off of the placed design and the equivalence of the last netlist with
# the RTL.
ci:
	signoff run $(signoff_config) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) eco
	$(MAKE) check-floorplan check-slack check-clock check-nets check-unknown check-scan
	signoff run $(signoff_config) --early $(out)/place.def --out build/signoff/early
	$(MAKE) equivalence

FORCE:

# Tool commands, the equivalence check and the netlist simulations
include tools/tools.mk
include tools/checks.mk
check-unknown check-scan: $(if $(filter $(out)/eco.v,$(NETLIST)),$(out)/eco.odb)
