# WORST PATHS BY CLASS
# One sta session per mode and check, each with one corner loaded: setup at the slow corner and hold at
# the fast one, on the hand-off netlist and the SPEF extracted beside it. The four sessions run side by
# side, about 1.6 GB each.
WORST_PATHS_DIR ?= build/checks/worst_paths
WORST_PATHS_NETLIST ?= build/views/sla.v
WORST_PATHS_SPEF_DIR ?= build/views
WORST_PATHS_COUNT ?= 5
WORST_PATHS_RUNS ?= func_setup func_hold shift_setup shift_hold
WORST_PATHS_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib
WORST_PATHS_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(1).lib

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
WORST_PATHS_CORNER_setup := slow_1p08V_125C
WORST_PATHS_CORNER_hold := fast_1p32V_m40C
WORST_PATHS_SRAM_slow_1p08V_125C := slow_1p08V_125C
WORST_PATHS_SRAM_fast_1p32V_m40C := fast_1p32V_m55C

# SESSION
# $(1) run (mode_check), $(2) SPEF folder, $(3) output folder
worst_paths_mode = $(word 1,$(subst _, ,$(1)))
worst_paths_check = $(word 2,$(subst _, ,$(1)))
worst_paths_corner = $(WORST_PATHS_CORNER_$(call worst_paths_check,$(1)))
worst_paths_command = WORST_LIBS="$(call WORST_PATHS_CELL_LIB,$(call worst_paths_corner,$(1))) \
  $(call WORST_PATHS_SRAM_LIB,$(WORST_PATHS_SRAM_$(call worst_paths_corner,$(1))))" \
  WORST_NETLIST=$(WORST_PATHS_NETLIST) WORST_SPEF=$(2)/sla_$(call worst_paths_corner,$(1)).spef \
  WORST_SDC=constraints/sla_$(call worst_paths_mode,$(1)).sdc WORST_CORNER=$(call worst_paths_corner,$(1)) \
  WORST_MODE=$(call worst_paths_mode,$(1)) WORST_CHECK=$(call worst_paths_check,$(1)) WORST_COUNT=$(WORST_PATHS_COUNT) \
  WORST_RST=$(3)/$(1).rst sta -no_init -no_splash -exit scripts/worst_paths.tcl > $(3)/$(1).log 2>&1

.PHONY: worst-paths worst-paths-fault $(addprefix worst-paths-,$(WORST_PATHS_RUNS))

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@failed=""; \
	$(foreach run,$(WORST_PATHS_RUNS),$(call worst_paths_command,$(run),$(WORST_PATHS_SPEF_DIR),$(WORST_PATHS_DIR)) & \
	  pid_$(run)=$$!; ) \
	$(foreach run,$(WORST_PATHS_RUNS),wait $$pid_$(run) || failed="$$failed $(run)"; ) \
	for run in $(WORST_PATHS_RUNS); do grep -h '^WORST PATHS \(DONE\|FAIL\)' $(WORST_PATHS_DIR)/$$run.log || \
	  { echo "$$run ended without a verdict:"; tail -3 $(WORST_PATHS_DIR)/$$run.log; }; done; \
	test -z "$$failed" || { echo "worst-paths: failed:$$failed"; exit 1; }
	@echo "table rows in $(WORST_PATHS_DIR)/*.rst"

$(addprefix worst-paths-,$(WORST_PATHS_RUNS)): worst-paths-%:
	@mkdir -p $(WORST_PATHS_DIR)
	$(call worst_paths_command,$*,$(WORST_PATHS_SPEF_DIR),$(WORST_PATHS_DIR)) || \
	  { tail -5 $(WORST_PATHS_DIR)/$*.log; exit 1; }
	@grep -h '^WORST PATHS DONE' $(WORST_PATHS_DIR)/$*.log

# BAD INPUT
# The slow SPEF without the parasitics of its first net must fail the coverage check.
WORST_PATHS_FAULT_DIR = $(WORST_PATHS_DIR)/fault
WORST_PATHS_FAULT_SPEF = sla_$(WORST_PATHS_CORNER_setup).spef
worst-paths-fault:
	@mkdir -p $(WORST_PATHS_FAULT_DIR)
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(WORST_PATHS_SPEF_DIR)/$(WORST_PATHS_FAULT_SPEF) > $(WORST_PATHS_FAULT_DIR)/$(WORST_PATHS_FAULT_SPEF)
	@! cmp -s $(WORST_PATHS_SPEF_DIR)/$(WORST_PATHS_FAULT_SPEF) $(WORST_PATHS_FAULT_DIR)/$(WORST_PATHS_FAULT_SPEF) || \
	  { echo "$@: the SPEF was not changed"; exit 1; }
	@if $(call worst_paths_command,func_setup,$(WORST_PATHS_FAULT_DIR),$(WORST_PATHS_FAULT_DIR)); then \
	  echo "$@: the script passed a SPEF with a net missing"; exit 1; fi
	@grep -h '^\(without parasitics\|WORST PATHS FAIL\)' $(WORST_PATHS_FAULT_DIR)/func_setup.log
	@grep -q 'WORST PATHS FAIL: [1-9][0-9]* driver pins with loads have no parasitics' \
	  $(WORST_PATHS_FAULT_DIR)/func_setup.log || { echo "$@: the script failed, but not on the missing net"; exit 1; }
	@echo "$@: the script failed on the bad input, as it must"
