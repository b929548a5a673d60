# SIMULATION OF THE TESTBENCH IN VERILATOR AND POPPY
SIM_DIR := build/sim
SIM_TOP := sla_tb
SIM_PERIOD := 7.8125
SIM_BUILD_JOBS ?= 4
SIM_RANDOM_STARTS ?= 11 22 33
SIM_RUNS ?= workload idle_latency lock_race unlock_drain retry_order retry_rate rate_four_cores budgets ecc registers \
            reset_core reset_reg reset_both review_cases

# A second build at the smallest legal merge buffer runs the runs whose figures depend on its size. Sign-off
# allows its bench no parameter override, so that build takes a copy of the bench's top, written below,
# that hands the reference model's size to the block.
SIM_SMALL_ENTRIES := 10
SIM_SMALL_RUNS ?= retry_rate rate_four_cores
SIM_SMALL_DEFINE := +define+SLA_MERGE_ENTRIES=$(SIM_SMALL_ENTRIES)
SIM_SMALL_TOP := $(SIM_DIR)/small/sla_tb.sv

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
SIM_SMALL_SOURCES := $(subst tb/sla_tb.sv,$(SIM_SMALL_TOP),$(SIM_SOURCES))

# A run passes when its last line, apart from the simulator's own closing lines, is BENCH PASS and nothing failed.
define SIM_VERDICT
if [ $$status -eq 0 ] && [ "$$(grep -v -E '^(- |poppy: )' $$log | tail -n 1)" = "BENCH PASS" ] && \
   ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|\$$error|Error:' $$log; then verdict=pass; else verdict=FAIL; fail=1; fi
endef

define SIM_SUMMARY_LINE
printf '%-14s %-4s %7.2f s  %s\n' $$name $$verdict $$(echo "$$ms / 1000" | bc -l) "$$(grep '^FIGURE' $$log | cut -d' ' -f2- | tr '\n' ' ')"
endef

# Runs $(2) with the command $(1), logs into folder $(3), and appends $(4) to each run's name.
define SIM_LOOP
for run in $(2); do \
  name=$${run}$(4); log=$(3)/$$name.log; start=$$(date +%s%N); \
  $(1) +test=$$run +period_ns=$(SIM_PERIOD) > $$log 2>&1; status=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total=$$((total + ms)); \
  $(SIM_VERDICT); $(SIM_SUMMARY_LINE); \
done
endef

.PHONY: sim sim-small sim-poppy sim-random sim-all FORCE

sim-all: sim sim-poppy sim-random

# Content hash of the simulation inputs: the binary is rebuilt only when this changes.
$(SIM_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SIM_SOURCES) tools/sim.mk; verilator --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# VERILATOR, ONE THREAD PER RUN
# $(1) is the build folder, $(2) the defines of the build and $(3) its sources.
define SIM_VERILATE
	rm -rf $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 +define+FUNCTIONAL $(2) $(3) \
	  --top-module $(SIM_TOP) --Mdir $(1) -j $(SIM_BUILD_JOBS) -o $(SIM_TOP) \
	  > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }
endef

$(SIM_DIR)/verilator/$(SIM_TOP): $(SIM_DIR)/inputs.sha256
	$(call SIM_VERILATE,$(SIM_DIR)/verilator,,$(SIM_SOURCES))

# The bench's top with the block at the reference model's size; the instance line must be found.
$(SIM_SMALL_TOP): $(SIM_DIR)/inputs.sha256
	@mkdir -p $(@D)
	grep -q '^  sla dut ($$' tb/sla_tb.sv
	sed 's/^  sla dut ($$/  sla #(.MERGE_ENTRIES(MERGE_ENTRIES)) dut (/' tb/sla_tb.sv > $@

$(SIM_DIR)/verilator_$(SIM_SMALL_ENTRIES)/$(SIM_TOP): $(SIM_DIR)/inputs.sha256 $(SIM_SMALL_TOP)
	$(call SIM_VERILATE,$(SIM_DIR)/verilator_$(SIM_SMALL_ENTRIES),$(SIM_SMALL_DEFINE),$(SIM_SMALL_SOURCES))

sim: $(SIM_DIR)/verilator/$(SIM_TOP) $(SIM_DIR)/verilator_$(SIM_SMALL_ENTRIES)/$(SIM_TOP)
	@mkdir -p $(SIM_DIR)/logs
	@fail=0; total=0; \
	$(call SIM_LOOP,$(SIM_DIR)/verilator/$(SIM_TOP),$(SIM_RUNS),$(SIM_DIR)/logs,); \
	$(call SIM_LOOP,$(SIM_DIR)/verilator_$(SIM_SMALL_ENTRIES)/$(SIM_TOP),$(SIM_SMALL_RUNS),$(SIM_DIR)/logs,_$(SIM_SMALL_ENTRIES)); \
	printf 'verilator total %.2f s\n' $$(echo "$$total / 1000" | bc -l); exit $$fail

# The small build alone, which the sign-off's bench does not run.
sim-small: $(SIM_DIR)/verilator_$(SIM_SMALL_ENTRIES)/$(SIM_TOP)
	@mkdir -p $(SIM_DIR)/logs
	@fail=0; total=0; \
	$(call SIM_LOOP,$(SIM_DIR)/verilator_$(SIM_SMALL_ENTRIES)/$(SIM_TOP),$(SIM_SMALL_RUNS),$(SIM_DIR)/logs,_$(SIM_SMALL_ENTRIES)); \
	exit $$fail

# POPPY, FOUR STATES, ONE THREAD PER RUN
# The small build keeps a cache of its own.
SIM_POPPY_CALL = poppy sim --threads 1 --build-threads $(SIM_BUILD_JOBS) --cache $(SIM_DIR)/poppy/$(1) +define+FUNCTIONAL $(2) \
                 $(3) --top $(SIM_TOP)
SIM_POPPY := $(call SIM_POPPY_CALL,cache,,$(SIM_SOURCES))

sim-poppy: $(SIM_DIR)/inputs.sha256 $(SIM_SMALL_TOP)
	@mkdir -p $(SIM_DIR)/poppy/logs
	@fail=0; total=0; \
	$(call SIM_LOOP,$(SIM_POPPY),$(SIM_RUNS),$(SIM_DIR)/poppy/logs,); \
	$(call SIM_LOOP,$(call SIM_POPPY_CALL,cache_$(SIM_SMALL_ENTRIES),$(SIM_SMALL_DEFINE),$(SIM_SMALL_SOURCES)),$(SIM_SMALL_RUNS),$(SIM_DIR)/poppy/logs,_$(SIM_SMALL_ENTRIES)); \
	printf 'poppy total %.2f s\n' $$(echo "$$total / 1000" | bc -l); exit $$fail

# Both resets from a random start state of the block, one run per seed.
sim-random: $(SIM_DIR)/inputs.sha256
	@mkdir -p $(SIM_DIR)/poppy/logs
	@fail=0; \
	for seed in $(SIM_RANDOM_STARTS); do \
	  name=random_start_$$seed; log=$(SIM_DIR)/poppy/logs/$$name.log; start=$$(date +%s%N); \
	  $(SIM_POPPY) --two-state=random:$$seed --two-state-module sla +test=reset_both +period_ns=$(SIM_PERIOD) \
	    > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  $(SIM_VERDICT); $(SIM_SUMMARY_LINE); \
	done; exit $$fail
