# SIMULATION OF THE TESTBENCH IN VERILATOR AND POPPY
SIM_DIR := build/sim
SIM_TOP := sla_tb
SIM_PERIOD := 7.8125
SIM_BUILD_JOBS ?= 4
SIM_RANDOM_STARTS ?= 11 22 33
SIM_RUNS ?= workload idle_latency lock_race unlock_drain retry_order budgets ecc registers reset_core reset_reg \
            reset_both review_cases

# The kit's SRAM and cell models are simulation inputs only and never part of the bench's file list.
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_KIT_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SIM_RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null), \
           rtl/sla_pkg.sv $(filter-out rtl/sla_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
# The edge checks and the read bound of the scheduler bind into the block's modules, which the sign-off bench
# may not do and a netlist does not keep, so only these runs on the RTL add them.
SIM_INTERNAL := tb/sla_reset_edges.sv tb/sla_sched_bound.sv
SIM_SOURCES := $(SIM_KIT_MODELS) $(SIM_RTL) $(SIM_BENCH) $(SIM_INTERNAL)

# A run passes when its last line, apart from the simulator's own closing lines, is BENCH PASS and nothing failed.
define SIM_VERDICT
if [ $$status -eq 0 ] && [ "$$(grep -v -E '^(- |poppy: )' $$log | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$$error|Error:' $$log; then verdict=pass; else verdict=FAIL; fail=1; fi
endef

define SIM_SUMMARY_LINE
printf '%-14s %-4s %7.2f s  %s\n' $$run $$verdict $$(echo "$$ms / 1000" | bc -l) "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"
endef

.PHONY: sim sim-poppy sim-random sim-all FORCE

sim-all: sim sim-poppy sim-random

# Content hash of the simulation inputs: the binary is rebuilt only when this changes.
$(SIM_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SIM_SOURCES) tools/sim.mk; verilator --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# VERILATOR, ONE THREAD PER RUN
$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DIR)/inputs.sha256
	rm -rf $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 +define+FUNCTIONAL $(SIM_SOURCES) \
	  --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/verilator -j $(SIM_BUILD_JOBS) -o $(SIM_TOP) \
	  > $(SIM_DIR)/verilator.log 2>&1 || { tail -30 $(SIM_DIR)/verilator.log; exit 1; }

sim: $(SIM_DIR)/verilator/$(SIM_TOP)
	@mkdir -p $(SIM_DIR)/logs
	@fail=0; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/logs/$$run.log; start=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/$(SIM_TOP) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  $(SIM_VERDICT); $(SIM_SUMMARY_LINE); \
	done; \
	printf 'verilator total %.2f s\n' $$(echo "$$total / 1000" | bc -l); exit $$fail

# POPPY, FOUR STATES, ONE THREAD PER RUN
SIM_POPPY := poppy sim --threads 1 --build-threads $(SIM_BUILD_JOBS) --cache $(SIM_DIR)/poppy/cache +define+FUNCTIONAL \
             $(SIM_SOURCES) --top $(SIM_TOP)

sim-poppy: $(SIM_DIR)/inputs.sha256
	@mkdir -p $(SIM_DIR)/poppy/logs
	@fail=0; total=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/logs/$$run.log; start=$$(date +%s%N); \
	  $(SIM_POPPY) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
	  $(SIM_VERDICT); $(SIM_SUMMARY_LINE); \
	done; \
	printf 'poppy total %.2f s\n' $$(echo "$$total / 1000" | bc -l); exit $$fail

# Both resets from a random start state of the block, one run per seed.
sim-random: $(SIM_DIR)/inputs.sha256
	@mkdir -p $(SIM_DIR)/poppy/logs
	@fail=0; \
	for seed in $(SIM_RANDOM_STARTS); do \
	  run=random_start_$$seed; log=$(SIM_DIR)/poppy/logs/$$run.log; start=$$(date +%s%N); \
	  $(SIM_POPPY) --two-state=random:$$seed --two-state-module sla +test=reset_both +period_ns=$(SIM_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(SIM_VERDICT); $(SIM_SUMMARY_LINE); \
	done; exit $$fail
