# FOUR-STATE RUNS IN POPPY
# These rules only simulate and keep the log. scripts/checks.mk judges the logs, so the simulator's
# exit status goes into the log as its last line.
CHECKS_DIR ?= build/checks
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
CHECK_NETLIST ?= build/flow/sla.v
FOUR_STATE_THREADS ?= 4

FOUR_STATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_SRAM := $(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(FOUR_STATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FOUR_STATE_CELLS := $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(FOUR_STATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FOUR_STATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The RTL instantiates the kit's clock gate, so the RTL run reads the cell models too. A netlist runs
# from X with the kit's models and without their specify blocks.
define four_state_run
	@mkdir -p $(@D)
	@for source in $(1); do test -f $$source || { echo "missing $$source"; exit 1; }; done
	poppy sim --threads 1 --build-threads $(FOUR_STATE_THREADS) --cache $(basename $@).cache +define+FUNCTIONAL \
	  $(2) $(1) > $@ 2>&1; echo "SIMULATOR EXIT $$?" >> $@
endef

.PHONY: $(FOUR_STATE_DIR)/rtl.log $(FOUR_STATE_DIR)/netlist.log $(FOUR_STATE_DIR)/fault.log

# RESET RUNS
$(FOUR_STATE_DIR)/rtl.log:
	$(call four_state_run,$(FOUR_STATE_SRAM) $(FOUR_STATE_CELLS) $(FOUR_STATE_RTL) tb/sla_four_state_tb.sv,--top sla_four_state_tb)

$(FOUR_STATE_DIR)/netlist.log:
	$(call four_state_run,$(FOUR_STATE_SRAM) $(FOUR_STATE_CELLS) $(CHECK_NETLIST) tb/sla_four_state_tb.sv,-nospecify --top sla_four_state_tb)

$(FOUR_STATE_DIR)/fault.log: $(CHECKS_DIR)/faults/four_state_output_cut.v
	$(call four_state_run,$(FOUR_STATE_SRAM) $(FOUR_STATE_CELLS) $< tb/sla_four_state_tb.sv,-nospecify --top sla_four_state_tb)

# SCAN SHIFT IN FOUR STATES
# shift.args, written by the chain trace, names the netlist and gives the chain lengths.
$(CHECKS_DIR)/%/four_state.log: $(CHECKS_DIR)/%/shift.args
	$(call four_state_run,$(FOUR_STATE_SRAM) $(FOUR_STATE_CELLS) scripts/scan_shift_tb.sv,-nospecify -f $< --top scan_shift_tb)
