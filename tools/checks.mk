# Netlist simulations
# The SRAM models give their behavioural view only with FUNCTIONAL defined.
# A run passes only if it exits with 0 and printed its PASS line, so that a
# testbench that stops early, a crash or a time-out fails.
NETLIST ?= $(out)/eco.v
netlist_checks = $(out)/checks/$(basename $(notdir $(NETLIST)))
simulation_timeout := 300
simulation_seed := 1
SIMULATE = timeout $(simulation_timeout) poppy sim -DFUNCTIONAL -nospecify --seed $(simulation_seed) \
  --threads $(THREADS) --build-threads $(THREADS)

stdcell_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
simulation_macros := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
macro_models := $(foreach macro,$(simulation_macros),$(sram_models)/$(macro).v)
cell_models := $(stdcell_models)/sg13g2_udp.v $(stdcell_models)/sg13g2_stdcell.v \
  $(sram_models)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(sram_models)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(macro_models)

.PHONY: check-unknown check-scan netlist-inputs

netlist-inputs:
	@for file in $(NETLIST) $(cell_models); do \
	  test -f $$file || { echo "FAIL  $$file is missing"; exit 1; }; \
	done

# No unknown control output after reset
check-unknown: netlist-inputs
	@mkdir -p $(netlist_checks)/unknown
	@printf '%s\n' $(cell_models) $(NETLIST) checks/unknown_outputs_tb.sv > $(netlist_checks)/unknown/files.f
	@$(SIMULATE) --top unknown_outputs_tb -f $(netlist_checks)/unknown/files.f \
	  > $(netlist_checks)/unknown/simulation.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|data bits)' $(netlist_checks)/unknown/simulation.log | head -40; \
	  if [ $$status != 0 ] || ! grep -q '^PASS' $(netlist_checks)/unknown/simulation.log; then \
	    echo "FAIL  check-unknown on $(NETLIST) (exit $$status), see $(netlist_checks)/unknown/simulation.log"; \
	    exit 1; \
	  fi

# Scan shift through every chain
# The testbench is written from the chains traced in the netlist. A chain
# that can't be traced is reported, and the others are still shifted.
check-scan: netlist-inputs
	@mkdir -p $(netlist_checks)/scan
	@rm -f $(netlist_checks)/scan/scan_shift_tb.sv
	@python3 checks/scan_shift.py $(NETLIST) --models $(stdcell_models)/sg13g2_stdcell.v $(macro_models) \
	  --testbench $(netlist_checks)/scan/scan_shift_tb.sv > $(netlist_checks)/scan/trace.log 2>&1; \
	  trace=$$?; \
	  grep -Ev '^ok' $(netlist_checks)/scan/trace.log; \
	  if [ ! -f $(netlist_checks)/scan/scan_shift_tb.sv ]; then \
	    echo "FAIL  check-scan on $(NETLIST): no testbench written (exit $$trace)"; \
	    exit 1; \
	  fi; \
	  printf '%s\n' $(cell_models) $(NETLIST) $(netlist_checks)/scan/scan_shift_tb.sv > $(netlist_checks)/scan/files.f; \
	  $(SIMULATE) --top scan_shift_tb -f $(netlist_checks)/scan/files.f > $(netlist_checks)/scan/simulation.log 2>&1; \
	  status=$$?; \
	  grep -E '^(ok|PASS|FAIL|ERROR)' $(netlist_checks)/scan/simulation.log | head -60; \
	  if [ $$trace != 0 ] || [ $$status != 0 ] || ! grep -q '^PASS' $(netlist_checks)/scan/simulation.log; then \
	    echo "FAIL  check-scan on $(NETLIST) (trace exit $$trace, simulation exit $$status), see $(netlist_checks)/scan"; \
	    exit 1; \
	  fi
