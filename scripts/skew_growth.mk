# CLOCK SKEW GROWTH
# The arrivals of clk at every register and SRAM clock pin at four points: the tree as the builder leaves
# it, rebuilt in a scratch session on the placed database with the flow's own call; the tree step's
# database; global routing; and the final DEF with sign-off's slow parasitics. Only the place-and-route
# tool reads the stage databases, and the routed layout is timed in openroad, as sign-off times it.
SKEW_DIR ?= build/measure/skew
SKEW_STAGES ?= $(PNR_RESULTS)
SKEW_DEF ?= build/flow/sla.def
SKEW_SIGNOFF ?= build/signoff/$(SIGNOFF_RUN)
SKEW_SPEF ?= $(SKEW_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SKEW_SIGNOFF_REPORT ?= $(SKEW_SIGNOFF)/report.json
SKEW_CTS_ARGS ?= $(PNR_CTS_ARGS)
SKEW_STA ?= openroad
SKEW_PYTHON ?= python3
# Two sessions side by side with two threads each
SKEW_JOBS ?= 2
SKEW_THREADS ?= 2
SKEW_FAULT_DIR ?= build/measure/skew_fault

SKEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SKEW_MACRO = RM_IHPSG13_1P_512x64_c2_bm_bist
SKEW_LEFS = $(SKEW_PLATFORM)/lef/sg13g2_tech.lef $(SKEW_PLATFORM)/lef/sg13g2_stdcell.lef $(SKEW_PLATFORM)/lef/$(SKEW_MACRO).lef
SKEW_LIBS = $(SKEW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SKEW_PLATFORM)/lib/$(SKEW_MACRO)_slow_1p08V_125C.lib
SKEW_SESSION_DIR = $(SKEW_DIR)/sessions

# FLOW SETTINGS
# The flow's own make reports the libraries of both corners, the cell list, the constraints and the tree
# settings, with the same constraint files that the layout targets give it.
SKEW_FLOW_NAMES = CORNERS LAYER_PARASITICS_FILE SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR DONT_USE_CELLS CONSTRAINTS_SDC SHIFT_SDC \
  FLOW_CLOCK_SLEW_LIMIT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CLOCK_SLEW_TARGET SRAM SRAM_HOLD_EXTRA
SKEW_FLOW_SETTINGS = $(SKEW_DIR)/flow_settings.txt

# SESSIONS
skew_a_tree = SKEW_STAGE=tree SKEW_DB=$(SKEW_STAGES)/3_place.odb SKEW_SDC=$(SKEW_STAGES)/3_place.sdc \
  SKEW_CTS_ARGS='$(SKEW_CTS_ARGS)' $(PNR_TOOL) -threads $(SKEW_THREADS)
skew_b_cts = SKEW_STAGE=cts SKEW_DB=$(SKEW_STAGES)/4_cts.odb SKEW_SDC=$(SKEW_STAGES)/4_cts.sdc \
  $(PNR_TOOL) -threads $(SKEW_THREADS)
skew_c_grt = SKEW_STAGE=grt SKEW_DB=$(SKEW_STAGES)/5_1_grt.odb SKEW_SDC=$(SKEW_STAGES)/5_1_grt.sdc \
  $(PNR_TOOL) -threads $(SKEW_THREADS)
skew_d_routed = SKEW_STAGE=routed SKEW_DEF=$(SKEW_DEF) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=constraints/sla_func.sdc \
  SKEW_LEFS="$(SKEW_LEFS)" SKEW_LIBS="$(SKEW_LIBS)" $(SKEW_STA) -no_init -threads $(SKEW_THREADS)
# $(1) session, $(2) output folder
skew_session = SKEW_SESSION=$(1) SKEW_OUT=$(2) SKEW_FLOW_SETTINGS=$(SKEW_FLOW_SETTINGS) SKEW_MODES=flow/modes.tcl \
  $(skew_$(1)) -no_splash -exit scripts/skew_growth.tcl

SKEW_SESSIONS = a_tree b_cts c_grt d_routed
SKEW_SESSION_TARGETS = $(addprefix skew-session-,$(SKEW_SESSIONS))

# $(1) sessions folder, $(2) output folder
skew_report = $(SKEW_PYTHON) scripts/skew_growth.py --sessions $(1) --def $(SKEW_DEF) \
  --lef $(SKEW_PLATFORM)/lef/$(SKEW_MACRO).lef --macro $(SKEW_MACRO) --spef $(SKEW_SPEF) --stages $(SKEW_STAGES) \
  --signoff-report $(SKEW_SIGNOFF_REPORT) --out $(2)

.PHONY: measure-skew measure-skew-fault skew-settings skew-report $(SKEW_SESSION_TARGETS)

measure-skew:
	@mkdir -p $(SKEW_SESSION_DIR)
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory skew-settings && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(SKEW_JOBS) $(SKEW_SESSION_TARGETS) && \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory skew-report; status=$$?; \
	echo "measure-skew: exit $$status after $$(( $$(date +%s) - start )) s, report $(SKEW_DIR)/skew_growth.rst"; \
	exit $$status

skew-settings:
	@mkdir -p $(SKEW_DIR)
	@rm -f $(SKEW_FLOW_SETTINGS)
	$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  SDC_FILE=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) $(addprefix print-,$(SKEW_FLOW_NAMES)) > $(SKEW_FLOW_SETTINGS).part
	@mv $(SKEW_FLOW_SETTINGS).part $(SKEW_FLOW_SETTINGS)

# A session's earlier files go first, so that a failed session leaves nothing for the report to read.
$(SKEW_SESSION_TARGETS): skew-session-%:
	@mkdir -p $(SKEW_SESSION_DIR)
	@rm -f $(SKEW_SESSION_DIR)/$*.*
	@$(call skew_session,$*,$(SKEW_SESSION_DIR)) > $(SKEW_SESSION_DIR)/$*.log 2>&1 || \
	  { tail -3 $(SKEW_SESSION_DIR)/$*.log; exit 1; }
	@grep -h '^SKEW DONE' $(SKEW_SESSION_DIR)/$*.log || { tail -3 $(SKEW_SESSION_DIR)/$*.log; exit 1; }

skew-report:
	$(call skew_report,$(SKEW_SESSION_DIR),$(SKEW_DIR))

# BAD INPUTS
# On the sessions of a finished measure-skew: a tool session on a stage folder without its database, and
# the report on sessions with a stage's files missing, with a line it can't parse, and with an empty
# table. Each must fail, and on its own fault.
SKEW_FAULT_CASES = stage_database stage_files unparsed_line empty_table
SKEW_FAULT_SEEN_stage_database = SKEW FAIL: b_cts: cannot read .*/missing/4_cts.odb
SKEW_FAULT_SEEN_stage_files = skew growth: FAIL: cannot read .*c_grt.pins.tsv
SKEW_FAULT_SEEN_unparsed_line = skew growth: FAIL: .*b_cts.pins.tsv:[0-9]+: unparsed line
SKEW_FAULT_SEEN_empty_table = skew growth: FAIL: .*d_routed.pins.tsv: empty table
SKEW_FAULT_RUN_stage_database = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory \
  SKEW_STAGES=$(SKEW_FAULT_DIR)/missing SKEW_SESSION_DIR=$(SKEW_FAULT_DIR)/stage_database skew-session-b_cts
SKEW_FAULT_RUN_stage_files = $(call skew_report,$(SKEW_FAULT_DIR)/stage_files,$(SKEW_FAULT_DIR)/stage_files)
SKEW_FAULT_RUN_unparsed_line = $(call skew_report,$(SKEW_FAULT_DIR)/unparsed_line,$(SKEW_FAULT_DIR)/unparsed_line)
SKEW_FAULT_RUN_empty_table = $(call skew_report,$(SKEW_FAULT_DIR)/empty_table,$(SKEW_FAULT_DIR)/empty_table)

measure-skew-fault:
	@test -s $(SKEW_SESSION_DIR)/d_routed.pins.tsv || { echo "$@: no sessions of measure-skew in $(SKEW_SESSION_DIR)"; exit 1; }
	@rm -rf $(SKEW_FAULT_DIR)
	@mkdir -p $(SKEW_FAULT_DIR)/missing
	@for case in stage_files unparsed_line empty_table; do \
	  mkdir -p $(SKEW_FAULT_DIR)/$$case; \
	  for file in $(abspath $(SKEW_SESSION_DIR))/*; do ln -s $$file $(SKEW_FAULT_DIR)/$$case/; done; \
	done
	@rm $(SKEW_FAULT_DIR)/stage_files/c_grt.pins.tsv
	@rm $(SKEW_FAULT_DIR)/unparsed_line/b_cts.pins.tsv
	@{ cat $(SKEW_SESSION_DIR)/b_cts.pins.tsv; echo "u_sched.head_pointer[20]/CLK flop 3.2"; } > $(SKEW_FAULT_DIR)/unparsed_line/b_cts.pins.tsv
	@rm $(SKEW_FAULT_DIR)/empty_table/d_routed.pins.tsv
	@head -1 $(SKEW_SESSION_DIR)/d_routed.pins.tsv > $(SKEW_FAULT_DIR)/empty_table/d_routed.pins.tsv
	@failed=0; \
	$(foreach case,$(SKEW_FAULT_CASES),\
	  if $(SKEW_FAULT_RUN_$(case)) > $(SKEW_FAULT_DIR)/$(case).log 2>&1; then \
	    echo "$@: $(case): the measurement passed a bad input"; failed=1; \
	  elif grep -q -E '$(SKEW_FAULT_SEEN_$(case))' $(SKEW_FAULT_DIR)/$(case).log $(SKEW_FAULT_DIR)/$(case)/*.log 2>/dev/null; then \
	    grep -h -E '$(SKEW_FAULT_SEEN_$(case))' $(SKEW_FAULT_DIR)/$(case).log $(SKEW_FAULT_DIR)/$(case)/*.log 2>/dev/null | head -1; \
	  else \
	    echo "$@: $(case): the measurement failed, but not on the fault"; tail -3 $(SKEW_FAULT_DIR)/$(case).log; failed=1; \
	  fi; ) \
	test $$failed = 0 && echo "$@: the measurement failed on every bad input, as it must"
