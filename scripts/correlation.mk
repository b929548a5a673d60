# TIMING CORRELATION WITH SIGN-OFF
# Setup slack at the slow corner and its parts on sign-off's worst endpoints, read five ways on one layout:
#   flow  the place-and-route tool on the final database, loaded as the repair on the routed layout has it
#   v1    sta with the flow's parasitics and constraints
#   v2    sta with sign-off's typical parasitics (nominal capacitance) and the flow's constraints
#   v3    sta with sign-off's slow parasitics and the flow's constraints
#   v4    sta with sign-off's slow parasitics and constraints, which is timing sign-off itself
# v4 picks the endpoints and must reproduce the worst setup slack of the sign-off run. Each sta session has
# one corner and one mode loaded, as sign-off has; three sessions run side by side, and the flow's session
# takes two threads, so that no more than four are busy.
CORRELATION_ODB ?= $(PNR_RESULTS)/6_final.odb
CORRELATION_DEF ?= build/flow/sla.def
CORRELATION_NETLIST ?= build/flow/sla.v
CORRELATION_SIGNOFF ?= build/signoff/$(SIGNOFF_RUN)
CORRELATION_DIR ?= build/measure/correlation
CORRELATION_FAULT_DIR ?= build/measure/correlation_fault
CORRELATION_JOBS ?= 3
CORRELATION_FLOW_THREADS ?= 2
CORRELATION_PYTHON ?= python3
CORRELATION_COUNTS = func=100 shift=20
CORRELATION_CORNER = slow_1p08V_125C
CORRELATION_TOP = sla

CORRELATION_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CORRELATION_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
# The extraction of the repair on the routed layout (tools/pnr_route_repair.tcl)
CORRELATION_EXTRACT_ARGS ?= $(PNR_EXTRACT_ARGS)
# The wire values that the flow's stages load with the database (LAYER_PARASITICS_FILE of flow/config.mk)
CORRELATION_SET_RC ?= flow/layer_rc.tcl

# FLOW SESSION
# Libraries of both corners as the flow reads them, with its own SRAM views (flow/config.mk), and the
# flow's clock slew setting, which flow/modes.tcl reads.
CORRELATION_FLOW_SLOW_LIBS = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CURDIR)/build/flow/lib/$(CORRELATION_SRAM)_slow_1p08V_125C.lib \
  $(CORRELATION_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CORRELATION_FLOW_FAST_LIBS = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(CURDIR)/build/flow/lib/$(CORRELATION_SRAM)_fast_1p32V_m55C.lib \
  $(CORRELATION_PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
CORRELATION_CLOCK_SLEW_LIMIT = $(shell sed -n 's/^export FLOW_CLOCK_SLEW_LIMIT *= *//p' flow/config.mk)
CORRELATION_SRAM_HOLD_EXTRA = $(shell sed -n 's/^export SRAM_HOLD_EXTRA *= *//p' flow/config.mk)

correlation_flow = CORRELATION_READING=flow CORRELATION_MODES="func shift" CORRELATION_OUT=$(CORRELATION_DIR) \
  CORRELATION_ENDPOINTS=$(CORRELATION_DIR) CORRELATION_ODB=$(CORRELATION_ODB) CORRELATION_SPEF=$(CORRELATION_DIR)/flow.spef \
  CORRELATION_TECH_LEF=$(CORRELATION_PLATFORM)/lef/sg13g2_tech.lef CORRELATION_SET_RC=$(CORRELATION_SET_RC) \
  CORRELATION_MODES_TCL=flow/modes.tcl CORRELATION_EXTRACT_ARGS="$(CORRELATION_EXTRACT_ARGS)" \
  SLOW_LIB_FILES="$(CORRELATION_FLOW_SLOW_LIBS)" FAST_LIB_FILES="$(CORRELATION_FLOW_FAST_LIBS)" \
  CONSTRAINTS_SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) FLOW_CLOCK_SLEW_LIMIT=$(CORRELATION_CLOCK_SLEW_LIMIT) \
  SRAM=$(CORRELATION_SRAM) SRAM_HOLD_EXTRA=$(CORRELATION_SRAM_HOLD_EXTRA) \
  $(PNR_TOOL) -threads $(CORRELATION_FLOW_THREADS) -exit scripts/correlation.tcl

# STA SESSIONS
# Sign-off's libraries at the slow corner: the kit's SRAM view, not the flow's copy.
CORRELATION_LIBS = $(CORRELATION_PLATFORM)/lib/sg13g2_stdcell_$(CORRELATION_CORNER).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(CORRELATION_SRAM)_$(CORRELATION_CORNER).lib
CORRELATION_SPEF_v1 = $(CORRELATION_DIR)/flow.spef
CORRELATION_SPEF_v2 = $(CORRELATION_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CORRELATION_SPEF_v3 = $(CORRELATION_SIGNOFF)/parasitics/$(CORRELATION_CORNER).spef
CORRELATION_SPEF_v4 = $(CORRELATION_SIGNOFF)/parasitics/$(CORRELATION_CORNER).spef
CORRELATION_SDC_func = $(PNR_SDC)
CORRELATION_SDC_shift = $(PNR_SHIFT_SDC)
CORRELATION_SDC_v4_func = constraints/sla_func.sdc
CORRELATION_SDC_v4_shift = constraints/sla_shift.sdc
CORRELATION_SELECT_v4 = CORRELATION_SELECT="$(subst =, ,$(CORRELATION_COUNTS))" \
  CORRELATION_SIGNOFF_REPORT=$(CORRELATION_SIGNOFF)/report.json CORRELATION_CORNER=$(CORRELATION_CORNER)

# $(1) reading, $(2) mode
correlation_sta = CORRELATION_READING=$(1) CORRELATION_MODES=$(2) CORRELATION_OUT=$(CORRELATION_DIR) \
  CORRELATION_ENDPOINTS=$(CORRELATION_DIR) CORRELATION_LIBS="$(CORRELATION_LIBS)" CORRELATION_NETLIST=$(CORRELATION_NETLIST) \
  CORRELATION_TOP=$(CORRELATION_TOP) CORRELATION_SPEF=$(CORRELATION_SPEF_$(1)) \
  CORRELATION_SDC=$(or $(CORRELATION_SDC_$(1)_$(2)),$(CORRELATION_SDC_$(2))) $(CORRELATION_SELECT_$(1)) \
  sta -threads 1 -no_init -no_splash -exit scripts/correlation.tcl

# $(1) session name, $(2) command
define correlation_run
	@$(2) > $(CORRELATION_DIR)/logs/$(1).log 2>&1 || { tail -3 $(CORRELATION_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^CORRELATION DONE' $(CORRELATION_DIR)/logs/$(1).log
endef

CORRELATION_MODES = func shift
CORRELATION_V4 = $(addprefix correlation-v4-,$(CORRELATION_MODES))
CORRELATION_V3 = $(addprefix correlation-v3-,$(CORRELATION_MODES))
CORRELATION_V2 = $(addprefix correlation-v2-,$(CORRELATION_MODES))
CORRELATION_V1 = $(addprefix correlation-v1-,$(CORRELATION_MODES))

.PHONY: measure-correlation measure-correlation-fault correlation-inputs correlation-report correlation-flow \
  $(CORRELATION_V4) $(CORRELATION_V3) $(CORRELATION_V2) $(CORRELATION_V1)

measure-correlation:
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory correlation-inputs && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(CORRELATION_JOBS) $(CORRELATION_V1) $(CORRELATION_V2) \
	  $(CORRELATION_V3) && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory correlation-report; status=$$?; \
	echo "measure-correlation: exit $$status after $$(( $$(date +%s) - start )) s, report $(CORRELATION_DIR)/correlation.rst"; \
	exit $$status

# The layout database, the DEF and the sign-off run must be of one layout.
correlation-inputs:
	@mkdir -p $(CORRELATION_DIR)/logs
	@rm -f $(CORRELATION_DIR)/*.tsv $(CORRELATION_DIR)/endpoints_*.txt $(CORRELATION_DIR)/*.spef $(CORRELATION_DIR)/correlation.*
	@test -r $(CORRELATION_SIGNOFF)/report.json || { echo "correlation: cannot read $(CORRELATION_SIGNOFF)/report.json"; exit 1; }
	@cmp -s $(basename $(CORRELATION_ODB)).def $(CORRELATION_DEF) || \
	  { echo "correlation: $(CORRELATION_ODB) is not the layout of $(CORRELATION_DEF)"; exit 1; }
	@hash=$$(sha256sum < $(CORRELATION_DEF) | cut -c1-64); grep -q "\"$$hash\"" $(CORRELATION_SIGNOFF)/report.json || \
	  { echo "correlation: $(CORRELATION_SIGNOFF) did not sign off $(CORRELATION_DEF)"; exit 1; }

$(CORRELATION_V4): correlation-v4-%:
	$(call correlation_run,v4_$*,$(call correlation_sta,v4,$*))

$(CORRELATION_V3): correlation-v3-%: correlation-v4-%
	$(call correlation_run,v3_$*,$(call correlation_sta,v3,$*))

$(CORRELATION_V2): correlation-v2-%: correlation-v4-%
	$(call correlation_run,v2_$*,$(call correlation_sta,v2,$*))

correlation-flow: $(CORRELATION_V4)
	$(call correlation_run,flow,$(correlation_flow))

$(CORRELATION_V1): correlation-v1-%: correlation-flow
	$(call correlation_run,v1_$*,$(call correlation_sta,v1,$*))

correlation-report:
	$(CORRELATION_PYTHON) scripts/correlation_report.py --dir $(CORRELATION_DIR) --counts "$(CORRELATION_COUNTS)" \
	  --signoff $(CORRELATION_SIGNOFF) --corner $(CORRELATION_CORNER) --rst $(CORRELATION_DIR)/correlation.rst \
	  --csv $(CORRELATION_DIR)/correlation.csv

# BAD INPUTS
# The report must fail on a table cut short, on a table that lacks one endpoint and on a sign-off reading
# whose worst slack is not that of the sign-off run, each a copy of the measured tables with one fault.
CORRELATION_FAULTS = truncated missing worst
CORRELATION_FAULT_FILE_truncated = flow_func.tsv
CORRELATION_FAULT_FILE_missing = v2_func.tsv
CORRELATION_FAULT_FILE_worst = v4_func.tsv
CORRELATION_FAULT_EDIT_truncated = head -n $$(( $$(wc -l < $(1)) / 2 )) $(1)
CORRELATION_FAULT_EDIT_missing = awk -F '\t' -v endpoint="$$(sed -n 1p $(CORRELATION_DIR)/endpoints_func.txt)" \
  '!(($$1 == "path" || $$1 == "net") && $$3 == endpoint)' $(1)
CORRELATION_FAULT_EDIT_worst = awk -F '\t' -v OFS='\t' '$$1 == "worst" { $$3 = sprintf("%.6f", $$3 + 0.01) } { print }' $(1)
CORRELATION_FAULT_SEEN_truncated = FAIL: .*/flow_func.tsv: no done record at its end, the table is cut short
CORRELATION_FAULT_SEEN_missing = FAIL: .*/v2_func.tsv: endpoint .* not found
CORRELATION_FAULT_SEEN_worst = FAIL: .*/v4_func.tsv: worst setup slack .* ns is not the .* ns of

measure-correlation-fault:
	@test -r $(CORRELATION_DIR)/flow_func.tsv || { echo "$@: no tables in $(CORRELATION_DIR); run measure-correlation"; exit 1; }
	@rm -rf $(CORRELATION_FAULT_DIR)
	@failed=0; \
	$(foreach fault,$(CORRELATION_FAULTS),\
	  mkdir -p $(CORRELATION_FAULT_DIR)/$(fault) && \
	  cp $(CORRELATION_DIR)/*.tsv $(CORRELATION_DIR)/endpoints_*.txt $(CORRELATION_FAULT_DIR)/$(fault)/ && \
	  $(call CORRELATION_FAULT_EDIT_$(fault),$(CORRELATION_DIR)/$(CORRELATION_FAULT_FILE_$(fault))) \
	    > $(CORRELATION_FAULT_DIR)/$(fault)/$(CORRELATION_FAULT_FILE_$(fault)) || exit 1; \
	  if cmp -s $(CORRELATION_DIR)/$(CORRELATION_FAULT_FILE_$(fault)) $(CORRELATION_FAULT_DIR)/$(fault)/$(CORRELATION_FAULT_FILE_$(fault)); then \
	    echo "$@: $(fault): the table was not changed"; failed=1; \
	  elif $(CORRELATION_PYTHON) scripts/correlation_report.py --dir $(CORRELATION_FAULT_DIR)/$(fault) \
	    --counts "$(CORRELATION_COUNTS)" --signoff $(CORRELATION_SIGNOFF) --corner $(CORRELATION_CORNER) \
	    --rst $(CORRELATION_FAULT_DIR)/$(fault)/correlation.rst --csv $(CORRELATION_FAULT_DIR)/$(fault)/correlation.csv \
	    > $(CORRELATION_FAULT_DIR)/$(fault).log 2>&1; then \
	    echo "$@: $(fault): the report passed a bad table"; failed=1; \
	  elif grep -q -E '$(CORRELATION_FAULT_SEEN_$(fault))' $(CORRELATION_FAULT_DIR)/$(fault).log; then \
	    grep -h -E '$(CORRELATION_FAULT_SEEN_$(fault))' $(CORRELATION_FAULT_DIR)/$(fault).log; \
	  else \
	    echo "$@: $(fault): the report failed, but not on the fault"; tail -3 $(CORRELATION_FAULT_DIR)/$(fault).log; failed=1; \
	  fi; ) \
	test $$failed = 0 && echo "$@: the report failed on every bad table, as it must"
