# Clock gate activity in the workload run
# checks/gate_activity.py writes a probe top that wraps the bench and counts
# the enable of every clock_gate instance of DESIGN, and poppy runs the
# workload on that design's RTL with it. A run passes only if it exits with
# 0, the bench printed BENCH PASS and the probe's last verdict is PASS, so
# that a bench that fails, stops early or times out fails here too.
DESIGN ?= design.json
THREADS ?= 4
ACTIVITY_ROOT ?= build/lp_power/gate_activity
activity_name = $(if $(filter design.json,$(DESIGN)),pot_trigger,$(notdir $(patsubst %/,%,$(dir $(DESIGN)))))
activity_out = $(ACTIVITY_ROOT)/$(activity_name)
activity_timeout := 1200
activity_seed := 1
ACTIVITY_SIMULATE = timeout $(activity_timeout) poppy sim -DFUNCTIONAL -nospecify --seed $(activity_seed) \
  --threads $(THREADS) --build-threads $(THREADS)

# The kit's models go first, as in the netlist simulations, then the
# design's RTL and bench in the order of its JSON, then the probe.
activity_stdcells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
activity_srams := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
activity_files = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(design["files"] + design["bench"]["files"]))' $(DESIGN)
activity_models = python3 -c 'import json, sys; \
  print("\n".join(sys.argv[2] + "/" + macro + ".v" for macro in json.load(open(sys.argv[1]))["macros"]))' \
  $(DESIGN) $(activity_srams)

.PHONY: gate-activity

gate-activity:
	@test -f $(DESIGN) || { echo "FAIL  $(DESIGN) is missing"; exit 1; }
	@mkdir -p $(activity_out)
	@rm -f $(activity_out)/probe.sv $(activity_out)/files.f $(activity_out)/simulation.log
	@python3 -B checks/gate_activity.py $(DESIGN) $(activity_out)/probe.sv
	@{ printf '%s\n' $(activity_stdcells)/sg13g2_udp.v $(activity_stdcells)/sg13g2_stdcell.v \
	    $(activity_srams)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    $(activity_srams)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  $(activity_models) && $(activity_files) && echo $(activity_out)/probe.sv; } > $(activity_out)/files.f \
	  || { echo "FAIL  cannot list the files of $(DESIGN)"; exit 1; }
	@for file in $$(cat $(activity_out)/files.f); do \
	  test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; \
	done
	@start=$$(date +%s); \
	$(ACTIVITY_SIMULATE) --top gate_activity -f $(activity_out)/files.f +test=workload \
	  > $(activity_out)/simulation.log 2>&1; \
	status=$$?; \
	echo "      $(DESIGN) workload: exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -E '^(gate |PASS|FAIL|BENCH|ERROR|test )' $(activity_out)/simulation.log; \
	verdict=$$(grep -E '^(PASS|FAIL)  ' $(activity_out)/simulation.log | tail -1); \
	if [ $$status != 0 ] || ! grep -q '^BENCH PASS' $(activity_out)/simulation.log || \
	  [ "$${verdict%% *}" != PASS ] || grep -q '^FAIL' $(activity_out)/simulation.log; then \
	  echo "FAIL  gate-activity on $(DESIGN) (exit $$status), see $(activity_out)/simulation.log"; \
	  exit 1; \
	fi
