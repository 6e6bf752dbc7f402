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

# Control outputs through reset
# The testbench runs twice from an unknown start, once with unknown inputs
# while the resets are held and once with random ones from the seed above.
# The copy for the fault run has the reset pin of the register behind
# trig_valid tied high, and that run passes only if both variants fail on
# trig_valid.
unknown_input_variants := unknown random
fault_netlist := $(out)/checks/fault/$(basename $(notdir $(NETLIST)))_trig_valid_unreset.v
fault_checks := $(out)/checks/$(basename $(notdir $(fault_netlist)))/unknown

.PHONY: check-unknown-fault

check-unknown: netlist-inputs
	@mkdir -p $(netlist_checks)/unknown
	@printf '%s\n' $(cell_models) $(NETLIST) checks/unknown_outputs_tb.sv > $(netlist_checks)/unknown/files.f
	@failed=0; \
	for inputs in $(unknown_input_variants); do \
	  log=$(netlist_checks)/unknown/$$inputs.log; \
	  echo "      inputs $$inputs in reset, seed $(simulation_seed), $(NETLIST)"; \
	  $(SIMULATE) --top unknown_outputs_tb -f $(netlist_checks)/unknown/files.f +inputs=$$inputs > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|      )' $$log | head -40; \
	  if [ $$status != 0 ] || ! grep -q '^PASS' $$log; then \
	    echo "FAIL  check-unknown with $$inputs inputs on $(NETLIST) (exit $$status), see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

check-unknown-fault: netlist-inputs
	@mkdir -p $(dir $(fault_netlist))
	@python3 -B checks/drop_reset.py $(NETLIST) --port trig_valid \
	  --models $(stdcell_models)/sg13g2_stdcell.v $(macro_models) --output $(fault_netlist)
	@rm -f $(addprefix $(fault_checks)/,$(addsuffix .log,$(unknown_input_variants)))
	@if $(MAKE) --no-print-directory check-unknown NETLIST=$(fault_netlist); then \
	  echo "FAIL  check-unknown-fault: check-unknown passed on $(fault_netlist)"; \
	  exit 1; \
	fi
	@for inputs in $(unknown_input_variants); do \
	  if ! grep -q '^FAIL  trig_valid ' $(fault_checks)/$$inputs.log; then \
	    echo "FAIL  check-unknown-fault: the run with $$inputs inputs did not fail on trig_valid, see $(fault_checks)/$$inputs.log"; \
	    exit 1; \
	  fi; \
	done
	@echo "PASS  check-unknown fails on trig_valid with both input variants when its register has no reset"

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

# Grant traces
# The tie-heavy and workload runs write the arbiter's grants and the model's,
# on the RTL and on a netlist of one revision, and the two traces must be
# equal line for line. The second stepping's RTL and testbench are patched
# into a copy, and the derivative's metal-only stepping takes the patched
# copy of the derivative that make lp-eco-source writes. The base revision's
# netlist is the routed one, the second stepping's the one its ECO writes,
# and the metal-only stepping's the one of its final layout.
REVISION ?= base
TRACE_SOURCES ?= rtl netlist
TRACE_RUNS ?= ties workload
TRACE_ROOT ?= build/grant_traces
trace_out = $(TRACE_ROOT)/$(REVISION)
trace_source = $(if $(filter eco,$(REVISION)),$(trace_out)/src,$(if $(filter lp_eco,$(REVISION)),$(lp_eco_src),.))
trace_default_netlist = $(if $(filter eco,$(REVISION)),build/$(design)_eco/eco.v,$(if $(filter lp,$(REVISION)),$(lp_out)/final.v,$(if $(filter lp_eco,$(REVISION)),$(lp_eco_out)/final.v,$(out)/eco.v)))
trace_rtl = $(if $(filter lp,$(REVISION)),$(lp_rtl),$(if $(filter lp_eco,$(REVISION)),$(lp_eco_rtl),$(addprefix $(trace_source)/,$(rtl))))
trace_netlist = $(if $(filter file,$(origin NETLIST)),$(trace_default_netlist),$(NETLIST))
trace_bench = model/pot_model.sv $(trace_source)/tb/pot_trigger_tb.sv checks/grant_trace.sv

.PHONY: grant-traces grant-traces-mismatch

grant-traces:
	@case "$(REVISION)" in base|eco|lp|lp_eco) ;; *) echo "FAIL  REVISION is base, eco, lp or lp_eco, not $(REVISION)"; exit 1;; esac
	@mkdir -p $(trace_out)
	@if [ $(REVISION) = eco ]; then \
	  rm -rf $(trace_out)/src && mkdir -p $(trace_out)/src && cp -r rtl tb $(trace_out)/src/ && \
	  patch -s -d $(trace_out)/src -p1 < eco/round_robin.patch || { echo "FAIL  eco/round_robin.patch does not apply"; exit 1; }; \
	fi
	@if [ $(REVISION) = lp_eco ]; then \
	  $(MAKE) --no-print-directory lp-eco-source > /dev/null || { echo "FAIL  the patched copy of the derivative was not written"; exit 1; }; \
	fi
	@if [ "$(filter netlist,$(TRACE_SOURCES))" ] && [ ! -f $(trace_netlist) ]; then \
	  echo "FAIL  $(trace_netlist) is missing"; exit 1; \
	fi
	@runs=""; failed=0; \
	for source in $(TRACE_SOURCES); do \
	  files=$(trace_out)/$$source.f; \
	  case $$source in \
	    rtl) defines=""; \
	      printf '%s\n' $(cell_models) $(trace_rtl) $(trace_bench) > $$files ;; \
	    netlist) defines=-DNETLIST; \
	      printf '%s\n' $(cell_models) $(trace_source)/rtl/pot_pkg.sv $(trace_netlist) $(trace_bench) > $$files ;; \
	    *) echo "FAIL  TRACE_SOURCES holds rtl and netlist, not $$source"; exit 1 ;; \
	  esac; \
	  for run in $(TRACE_RUNS); do \
	    folder=$(trace_out)/$$source/$$run; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    start=$$(date +%s); \
	    $(SIMULATE) $$defines --top pot_trigger_tb --top grant_trace -f $$files +test=$$run \
	      +grant_trace=$$folder/dut.trace +model_trace=$$folder/model.trace > $$folder/simulation.log 2>&1; \
	    status=$$?; \
	    echo "      $(REVISION) $$source $$run: exit $$status in $$(( $$(date +%s) - start )) s"; \
	    [ $$status = 0 ] || failed=1; \
	    runs="$$runs --run $(REVISION)/$$source/$$run $$folder/dut.trace $$folder/simulation.log $$folder/model.trace $$folder/simulation.log"; \
	  done; \
	done; \
	[ $(filter netlist,$(TRACE_SOURCES)) ] && echo "      netlist $(trace_netlist), $$(date -r $(trace_netlist) '+%Y-%m-%d %H:%M')"; \
	python3 -B checks/grant_traces.py $$runs || exit 1; \
	if [ $$failed != 0 ]; then echo "FAIL  a simulation exited with an error, see $(trace_out)"; exit 1; fi

# The base revision's arbiter against the round-robin model on the tie-heavy
# run, which must differ first in the lane granted at a tie.
grant-traces-mismatch:
	@$(MAKE) --no-print-directory grant-traces REVISION=base TRACE_SOURCES=rtl TRACE_RUNS=ties
	@$(MAKE) --no-print-directory grant-traces REVISION=eco TRACE_SOURCES=rtl TRACE_RUNS=ties
	@python3 -B checks/grant_traces.py --expect-difference --run base-arbiter/eco-model/ties \
	  $(TRACE_ROOT)/base/rtl/ties/dut.trace $(TRACE_ROOT)/base/rtl/ties/simulation.log \
	  $(TRACE_ROOT)/eco/rtl/ties/model.trace $(TRACE_ROOT)/eco/rtl/ties/simulation.log
