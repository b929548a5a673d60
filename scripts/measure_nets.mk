# REPAIR BUFFERS BY NET CLASS
# The buffers of the layout measurement, for its three largest causes: fanout buffers by the class of the
# net they split, slew buffers by where the repaired net runs between the unit regions, and hold cells by
# the kind of path they pad at the fast corner in each mode.
NETS_DIR ?= build/measure/nets
NETS_STAGES ?= $(PNR_RESULTS)
NETS_LOGS ?= $(PNR_WORK)/logs/ihp-sg13g2/sla/base
NETS_DEF ?= $(NETS_STAGES)/6_final.def
NETS_NETLIST ?= build/views/sla.v
NETS_SPEF ?= build/views/sla_fast_1p32V_m40C.spef
NETS_SDC_DIR ?= constraints
NETS_BUFFER_DIR ?= $(NETS_DIR)/buffers
# The checkout's region rules, or those of NETS_RULES_COMMIT for a layout of another release
NETS_RULES_COMMIT ?=
NETS_RULES ?= $(if $(NETS_RULES_COMMIT),$(NETS_DIR)/region_rules.tcl,flow/region_rules.tcl)
NETS_HALO ?= 40
NETS_MARGIN ?= 100
NETS_MODES ?= func shift flow
NETS_PYTHON ?= python3

NETS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
NETS_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
NETS_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(NETS_SRAM)
NETS_LEFS = $(NETS_PLATFORM)/lef/sg13g2_tech.lef $(NETS_PLATFORM)/lef/sg13g2_stdcell.lef $(NETS_PLATFORM)/lef/$(NETS_SRAM).lef
# The kit has no SRAM view at -40 C, so the -55 C one stands in, as in sign-off timing.
NETS_FAST_LIBS = $(NETS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(NETS_SRAM_LIBS)_fast_1p32V_m55C.lib

# SESSIONS
# $(1) hold cell list, $(2) mode, $(3) SPEF, $(4) timing record
nets_hold = NETS_LIBS="$(NETS_FAST_LIBS)" NETS_NETLIST=$(NETS_NETLIST) NETS_SPEF=$(3) NETS_SDC=$(NETS_SDC_DIR)/sla_$(2).sdc \
  NETS_HOLD_CELLS=$(1) NETS_OUT=$(4) $(PNR_TOOL) -no_init -no_splash -threads 1 -exit scripts/hold_chains.tcl
# $(1) netlist, $(2) buffer folder, $(3) region boxes, $(4) folder of the timing records, $(5) output folder
nets_classes = $(NETS_PYTHON) scripts/net_classes.py --netlist $(1) --def $(NETS_DEF) \
  --lef $(NETS_PLATFORM)/lef/sg13g2_stdcell.lef --lef $(NETS_PLATFORM)/lef/$(NETS_SRAM).lef \
  --buffers $(2)/buffers.tsv --regions $(3) --liberty $(NETS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --macro-liberty $(NETS_SRAM_LIBS)_slow_1p08V_125C.lib $(foreach mode,$(NETS_MODES),--hold $(mode)=$(4)/hold_$(mode).tsv) \
  --out $(5)

NETS_HOLD_TARGETS = $(addprefix nets-hold-,$(NETS_MODES))

.PHONY: measure-nets measure-nets-fault nets-buffers nets-regions nets-classes $(NETS_HOLD_TARGETS)

measure-nets:
	@mkdir -p $(NETS_DIR)
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory nets-buffers nets-regions && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j 3 $(NETS_HOLD_TARGETS) && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory nets-classes; status=$$?; \
	echo "measure-nets: exit $$status after $$(( $$(date +%s) - start )) s, tables $(NETS_DIR)/tables.md"; \
	exit $$status

# BUFFERS BY STEP AND CAUSE
# The layout measurement's own step, into a folder of this one
nets-buffers:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory measure-buffers MEASURE_DIR=$(NETS_BUFFER_DIR) \
	  MEASURE_NETLIST=$(NETS_NETLIST) MEASURE_STAGES=$(NETS_STAGES) MEASURE_LOGS=$(NETS_LOGS)

# UNIT REGIONS
nets-regions:
	@mkdir -p $(NETS_DIR)
	@if [ -n "$(NETS_RULES_COMMIT)" ]; then \
	  test "$(abspath $(NETS_RULES))" != "$(abspath flow/region_rules.tcl)" || \
	    { echo "nets: NETS_RULES must not be the checkout's rule file"; exit 1; }; \
	  git show $(NETS_RULES_COMMIT):flow/region_rules.tcl > $(NETS_RULES) || exit 1; \
	  echo "nets: region rules of $(NETS_RULES_COMMIT)"; fi
	@rm -f $(NETS_DIR)/regions.tsv
	@NETS_LEFS="$(NETS_LEFS)" NETS_DEF=$(NETS_DEF) NETS_RULES=$(NETS_RULES) NETS_HALO=$(NETS_HALO) NETS_MARGIN=$(NETS_MARGIN) \
	  NETS_OUT=$(NETS_DIR)/regions.tsv $(PNR_TOOL) -no_init -no_splash -exit scripts/unit_regions.tcl \
	  > $(NETS_DIR)/regions.log 2>&1 || { tail -3 $(NETS_DIR)/regions.log; exit 1; }
	@grep -h '^NETS DONE' $(NETS_DIR)/regions.log || { tail -3 $(NETS_DIR)/regions.log; exit 1; }

# HOLD PATHS THROUGH EACH CHAIN
# One session per mode, one thread each
$(NETS_HOLD_TARGETS): nets-hold-%:
	@mkdir -p $(NETS_DIR)
	@rm -f $(NETS_DIR)/hold_$*.tsv
	@$(call nets_hold,$(NETS_BUFFER_DIR)/hold_cells.txt,$*,$(NETS_SPEF),$(NETS_DIR)/hold_$*.tsv) \
	  > $(NETS_DIR)/hold_$*.log 2>&1 || { tail -3 $(NETS_DIR)/hold_$*.log; exit 1; }
	@echo "$*: $$(grep -h '^NETS DONE' $(NETS_DIR)/hold_$*.log)" | grep 'NETS DONE' || { tail -3 $(NETS_DIR)/hold_$*.log; exit 1; }

# CLASSES AND TABLES
nets-classes:
	@$(call nets_classes,$(NETS_NETLIST),$(NETS_BUFFER_DIR),$(NETS_DIR)/regions.tsv,$(NETS_DIR),$(NETS_DIR)) \
	  > $(NETS_DIR)/classes.log 2>&1; status=$$?; cat $(NETS_DIR)/classes.log; exit $$status

# BAD INPUTS
# On the files of a finished measure-nets: the func hold session on the fast SPEF without its first net,
# and the classes on a netlist with one fanout buffer renamed, on a missing shift record, on a func record
# with a line that it can't parse, and on region boxes with no unit region. Each must fail on its own
# fault. The session runs beside the four others, which run one after the other.
NETS_FAULT_DIR = $(NETS_DIR)/fault
NETS_FAULT_SPEF = $(NETS_FAULT_DIR)/$(notdir $(NETS_SPEF))
NETS_FAULT_CELL = fanout101817
NETS_FAULT_CLASS_RUNS = renamed_cell missing_record unparsed_line empty_regions
NETS_FAULT_RUNS = spef $(NETS_FAULT_CLASS_RUNS)
NETS_FAULT_spef = $(call nets_hold,$(NETS_BUFFER_DIR)/hold_cells.txt,func,$(NETS_FAULT_SPEF),$(NETS_FAULT_DIR)/spef_hold_func.tsv)
NETS_FAULT_renamed_cell = $(call nets_classes,$(NETS_FAULT_DIR)/renamed.v,$(NETS_BUFFER_DIR),$(NETS_DIR)/regions.tsv,$(NETS_DIR),$(NETS_FAULT_DIR)/renamed_cell)
NETS_FAULT_missing_record = $(call nets_classes,$(NETS_NETLIST),$(NETS_BUFFER_DIR),$(NETS_DIR)/regions.tsv,$(NETS_FAULT_DIR)/missing_record,$(NETS_FAULT_DIR)/missing_record)
NETS_FAULT_unparsed_line = $(call nets_classes,$(NETS_NETLIST),$(NETS_BUFFER_DIR),$(NETS_DIR)/regions.tsv,$(NETS_FAULT_DIR)/unparsed_line,$(NETS_FAULT_DIR)/unparsed_line)
NETS_FAULT_empty_regions = $(call nets_classes,$(NETS_NETLIST),$(NETS_BUFFER_DIR),$(NETS_FAULT_DIR)/empty_regions.tsv,$(NETS_DIR),$(NETS_FAULT_DIR)/empty_regions)
NETS_FAULT_SEEN_spef = NETS FAIL: [1-9][0-9]* driver pins with loads have no parasitics
NETS_FAULT_SEEN_renamed_cell = net classes: FAIL: 1 cells of .*buffers.tsv are not in .*renamed.v, $(NETS_FAULT_CELL) first
NETS_FAULT_SEEN_missing_record = net classes: FAIL: cannot read .*missing_record/hold_shift.tsv
NETS_FAULT_SEEN_unparsed_line = net classes: FAIL: .*unparsed_line/hold_func.tsv:[0-9]+: unparsed line
NETS_FAULT_SEEN_empty_regions = net classes: FAIL: no region boxes in .*empty_regions.tsv

measure-nets-fault:
	@for mode in $(NETS_MODES); do test -s $(NETS_DIR)/hold_$$mode.tsv || \
	  { echo "$@: no timing records of measure-nets in $(NETS_DIR)"; exit 1; }; done
	@rm -rf $(NETS_FAULT_DIR)
	@mkdir -p $(NETS_FAULT_DIR)/missing_record $(NETS_FAULT_DIR)/unparsed_line
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(NETS_SPEF) > $(NETS_FAULT_SPEF)
	@! cmp -s $(NETS_SPEF) $(NETS_FAULT_SPEF) || { echo "$@: the SPEF was not changed"; exit 1; }
	@sed 's/\b$(NETS_FAULT_CELL)\b/spare_$(NETS_FAULT_CELL)/' $(NETS_NETLIST) > $(NETS_FAULT_DIR)/renamed.v
	@grep -q '\bspare_$(NETS_FAULT_CELL)\b' $(NETS_FAULT_DIR)/renamed.v || { echo "$@: the netlist has no $(NETS_FAULT_CELL)"; exit 1; }
	@cp $(NETS_DIR)/hold_func.tsv $(NETS_DIR)/hold_flow.tsv $(NETS_FAULT_DIR)/missing_record/
	@cp $(NETS_DIR)/hold_shift.tsv $(NETS_DIR)/hold_flow.tsv $(NETS_FAULT_DIR)/unparsed_line/
	@{ head -1 $(NETS_DIR)/hold_func.tsv; echo "path hold155280 0.6402"; tail -n +2 $(NETS_DIR)/hold_func.tsv; } \
	  > $(NETS_FAULT_DIR)/unparsed_line/hold_func.tsv
	@awk -F '\t' '$$1 == "core"' $(NETS_DIR)/regions.tsv > $(NETS_FAULT_DIR)/empty_regions.tsv
	@test "$$(wc -l < $(NETS_FAULT_DIR)/empty_regions.tsv)" = 1 || { echo "$@: the region boxes have no core line"; exit 1; }
	@{ $(NETS_FAULT_spef) > $(NETS_FAULT_DIR)/spef.log 2>&1; echo $$? > $(NETS_FAULT_DIR)/spef.status; } & \
	$(foreach run,$(NETS_FAULT_CLASS_RUNS),$(NETS_FAULT_$(run)) > $(NETS_FAULT_DIR)/$(run).log 2>&1; \
	  echo $$? > $(NETS_FAULT_DIR)/$(run).status; ) wait
	@failed=0; \
	$(foreach run,$(NETS_FAULT_RUNS),\
	  if [ "$$(cat $(NETS_FAULT_DIR)/$(run).status)" = 0 ]; then \
	    echo "$@: $(run): the measurement passed a bad input"; failed=1; \
	  elif grep -q -E '$(NETS_FAULT_SEEN_$(run))' $(NETS_FAULT_DIR)/$(run).log; then \
	    grep -h -E '$(NETS_FAULT_SEEN_$(run))' $(NETS_FAULT_DIR)/$(run).log | head -1; \
	  else \
	    echo "$@: $(run): the measurement failed, but not on the fault"; tail -3 $(NETS_FAULT_DIR)/$(run).log; failed=1; \
	  fi; ) \
	test $$failed = 0 && echo "$@: the measurement failed on every bad input, as it must"
