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
settings := flow/settings.tcl flow/libraries.tcl

.PHONY: synth floorplan scan pdn place picture check-floorplan check-slack ci FORCE

synth: $(out)/synth.v
floorplan: $(out)/floorplan.odb
scan: $(out)/scan.odb
pdn: $(out)/pdn.odb
place: $(out)/place.odb
picture: $(out)/place.png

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

# Synthesis
$(out)/synth.v: $(out)/synth.stamp
	$(SYNTHESIS) $(out) $(THREADS) $(rtl) > $(out)/synth.log 2>&1

# Layout stages
$(out)/floorplan.odb $(out)/scan.odb $(out)/pdn.odb $(out)/place.odb: $(out)/%.odb: $(out)/%.stamp
	$(LAYOUT) flow/$*.tcl > $(out)/$*.log 2>&1

# Picture
$(out)/place.png: $(out)/place.odb flow/picture.tcl
	LAYOUT_DEF=$(out)/place.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(out)/picture.log 2>&1

# Picture for the documents
doc/place.png: $(out)/place.png flow/shrink_picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$< -rd target=$@ -rd width=800 \
	  -r flow/shrink_picture.py

# Floorplan and scan targets
check-floorplan: $(out)/place.odb
	python3 checks/floorplan_check.py $(out)/scan.def $(out)/place.def

# Placed setup slack
# The stage prints its worst setup slack at the slow corner as
# 'worst slack max N'; a missing line counts as a failure.
check-slack: $(out)/place.odb
	awk '/^worst slack max/ { slack = $$4 } \
	  END { if (slack == "") { print "no setup slack in the log"; exit 1 } \
	        print "placed setup WNS " slack " ns"; exit (slack + 0 < 0) }' $(out)/place.log

# Continuous integration
# The bench, its mutants and the locked limits, then the flow as far as it
# goes, the early sign-off of the placed design, the own checks and the
# equivalence of the last netlist with the RTL.
signoff_config := signoff/pot_trigger.toml
ci:
	signoff run $(signoff_config) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) place
	$(MAKE) check-floorplan check-slack
	signoff run $(signoff_config) --early $(out)/place.def --out build/signoff/early
	$(MAKE) equivalence

FORCE:

# Tool commands and the equivalence check
include tools/tools.mk
