# CHECKS OUTSIDE THE SIGN-OFF COMMAND
# The four-state runs come from tools/four_state.mk, which must be included beside this file.
CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= build/flow/sla.v
CHECK_GDS ?= build/flow/sla.gds
CHECK_CHAIN_REPORT ?= $(wildcard build/flow/main/results/ihp-sg13g2/sla/base/scan_chains.txt)
CHECK_THREADS ?= 4
CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIB := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_LIB := $(CHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SCAN_SHIFT = python3 scripts/scan_shift.py --liberty $(CHECK_CELL_LIB) --macro-liberty $(CHECK_SRAM_LIB) \
  --threads $(CHECK_THREADS)

.PHONY: checks checks-fault check-scan check-scan-fault check-four-state check-four-state-fault check-layers \
  check-layers-fault $(CHECKS_DIR)/scan/shift.args

checks: check-scan check-four-state check-layers
checks-fault: check-scan-fault check-four-state-fault check-layers-fault

# A fault run passes only when the check fails on the fault that was put in, named by its message.
define expect_failure
	@mkdir -p $(dir $(strip $(2)))
	@if $(1) > $(strip $(2)) 2>&1; then tail -5 $(strip $(2)); echo "$@: the check passed a bad input"; exit 1; fi
	@grep -E '$(strip $(3))' $(strip $(2)) | head -5
	@grep -q -E '$(strip $(3))' $(strip $(2)) || \
	  { tail -5 $(strip $(2)); echo "$@: the check failed, but not on the fault"; exit 1; }
	@echo "$@: the check failed on the bad input, as it must"
endef

# BAD INPUTS
# Each is made afresh from the final netlist by a sed script in tests/cases, and must differ from it.
CHECK_FAULTS := $(CHECKS_DIR)/faults/scan_shift_enable_low.v $(CHECKS_DIR)/faults/scan_shift_reset_open.v \
  $(CHECKS_DIR)/faults/four_state_output_cut.v
.PHONY: $(CHECK_FAULTS)

$(CHECK_FAULTS): $(CHECKS_DIR)/faults/%.v: tests/cases/%.sed
	@mkdir -p $(@D)
	sed -f $< $(CHECK_NETLIST) > $@
	@! cmp -s $(CHECK_NETLIST) $@ || { echo "$<: changed nothing in $(CHECK_NETLIST)"; rm $@; exit 1; }

# SCAN SHIFT
# The chains are traced in the netlist, and the flow's chain report, where there is one, must agree.
$(CHECKS_DIR)/scan/shift.args:
	$(SCAN_SHIFT) --trace-only --netlist $(CHECK_NETLIST) --out $(@D) $(if $(CHECK_CHAIN_REPORT),--chains $(CHECK_CHAIN_REPORT))

check-scan: $(CHECKS_DIR)/scan/four_state.log
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan --four-state-log $< \
	  $(if $(CHECK_CHAIN_REPORT),--chains $(CHECK_CHAIN_REPORT))

# Two bad netlists, each changing the first scan flop in the file: its scan enable tied low, so it
# loads functional data (enable_low), or its reset pin left open, so it holds an unknown (reset_open).
# The open reset passes the two-state runs, so only the four-state run is required to see it.
SCAN_FAULTS := enable_low reset_open
SCAN_FAULT_SEEN_enable_low := seed 1: chain [0-7] .* mismatches [1-9]
SCAN_FAULT_SEEN_reset_open := four-state run: chain [0-7] .* unknown [1-9]
.SECONDARY: $(foreach fault,$(SCAN_FAULTS),$(CHECKS_DIR)/scan_$(fault)/shift.args $(CHECKS_DIR)/scan_$(fault)/four_state.log)

$(CHECKS_DIR)/scan_%/shift.args: $(CHECKS_DIR)/faults/scan_shift_%.v
	$(SCAN_SHIFT) --trace-only --netlist $< --out $(@D)

check-scan-fault: $(addprefix check-scan-fault-,$(SCAN_FAULTS))

check-scan-fault-%: $(CHECKS_DIR)/scan_%/four_state.log
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(CHECKS_DIR)/faults/scan_shift_$*.v --out $(CHECKS_DIR)/scan_$* \
	  --four-state-log $<,$(CHECKS_DIR)/scan_$*.log,$(SCAN_FAULT_SEEN_$*))
	@grep -q 'four-state run .*, FAIL' $(CHECKS_DIR)/scan_$*.log || { echo "$@: the four-state run passed"; exit 1; }

# FOUR-STATE RESET RUN
check-four-state: $(CHECKS_DIR)/four_state/rtl.log $(CHECKS_DIR)/four_state/netlist.log
	python3 scripts/four_state.py $^

# The reg_ack output loses its driver.
check-four-state-fault: $(CHECKS_DIR)/four_state/fault.log
	$(call expect_failure,python3 scripts/four_state.py $<,$(CHECKS_DIR)/four_state_fault.log,reg_ack unknown)

# TOPMETAL2
check-layers:
	$(CHECK_PYTHON) scripts/check_gds_layers.py $(CHECK_GDS)

# Two TopMetal2 lines 6 um wide and 3 um apart over 60 um, and a TopMetal2 pin, beside a TopMetal1 strap
check-layers-fault:
	$(call expect_failure,$(CHECK_PYTHON) scripts/check_gds_layers.py tests/cases/gds_layers_topmetal2.txt,\
	  $(CHECKS_DIR)/layers_fault.log,3 shapes on TopMetal2)
	@grep -q '1 TM2.bR spacings' $(CHECKS_DIR)/layers_fault.log || { echo "$@: TM2.bR not measured"; exit 1; }

# RESET CROSSINGS
# Registers and outputs that take data from a register cleared asynchronously by the other domain's reset,
# found in the RTL in functional mode. Only the first stages of the two-flop synchronizers may do so.
RESET_CROSSINGS = python3 scripts/reset_crossings.py --reset rst_n=clk --reset reg_rst_n=reg_clk --low test_mode
RESET_CROSSINGS_LIBERTY := --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB)
RESET_CROSSINGS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RESET_CROSSINGS_ALLOWED := u_regs.u_req_sync.sync_stage1 u_reg_if.u_ack_sync.sync_stage1 u_reg_reset_core.sync_stage1 \
  u_core_reset_reg.sync_stage1

.PHONY: reset-crossings reset-crossings-fault
reset-crossings:
	$(RESET_CROSSINGS) --top sla --low scan_en --define FUNCTIONAL $(RESET_CROSSINGS_LIBERTY) --files $(RESET_CROSSINGS_RTL) \
	  $(addprefix --allow ,$(RESET_CROSSINGS_ALLOWED)) --out $(CHECKS_DIR)/reset_crossings

# A slot-table register loaded by a strobe that the register-port reset clears inside a core clock cycle
reset-crossings-fault:
	$(call expect_failure,$(RESET_CROSSINGS) --top reset_crossing_write --files tests/cases/reset_crossing_write.sv \
	  --allow req_stage1 --out $(CHECKS_DIR)/reset_crossings_fault,$(CHECKS_DIR)/reset_crossings_fault.log,\
	  ^RESET CROSSING budget +<- captured +cleared by reg_rst_n +FAIL)
