# CLOCK TREE SLEW
# One timing session per corner and mode, at most CLOCK_TREE_JOBS at a time. The netlist is the one that
# make views writes with the SPEF files, because the flow's own netlist lacks the antenna diodes that they
# connect.
CLOCK_TREE_DIR ?= build/checks/clock_tree
CLOCK_TREE_NETLIST ?= build/views/sla.v
CLOCK_TREE_SPEF_DIR ?= build/views
CLOCK_TREE_JOBS ?= 4

CLOCK_TREE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_TREE_SESSIONS := $(foreach corner,$(CLOCK_TREE_CORNERS),$(corner).func $(corner).shift)
CLOCK_TREE_LOGS := $(foreach session,$(CLOCK_TREE_SESSIONS),$(CLOCK_TREE_DIR)/$(subst .,_,$(session)).log)
CLOCK_TREE_RUN = CLOCK_TREE_NETLIST=$(CLOCK_TREE_NETLIST) CLOCK_TREE_SPEF_DIR=$(CLOCK_TREE_SPEF_DIR) \
  sta -no_init -no_splash -exit scripts/clock_tree.tcl

CLOCK_TREE_TARGETS := $(addprefix clock-tree-session-,$(CLOCK_TREE_SESSIONS))

.PHONY: check-clock-tree check-clock-tree-fault $(CLOCK_TREE_TARGETS)

# Every session must end on its own passing summary line, whatever its exit status.
check-clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@rm -f $(CLOCK_TREE_LOGS)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(CLOCK_TREE_JOBS) \
	  $(CLOCK_TREE_TARGETS); \
	  status=$$?; \
	  grep -h -E '^clock (pins|latency|sram lead|junction [^ ]+ [^ ]+ chain)' $(CLOCK_TREE_LOGS); \
	  grep -h -E '^clock (slew [^ ]+ [^ ]+:|slew over|tree )' $(CLOCK_TREE_LOGS); \
	  for session in $(CLOCK_TREE_SESSIONS); do \
	    corner=$${session%.*}; mode=$${session#*.}; \
	    grep -q -E "^clock slew $$corner $$mode: [1-9][0-9]* pins, .*: pass$$" \
	      $(CLOCK_TREE_DIR)/$${corner}_$$mode.log || \
	      { echo "check-clock-tree: $$corner $$mode did not pass"; status=1; }; \
	  done; \
	  exit $$status

$(CLOCK_TREE_TARGETS): clock-tree-session-%:
	@CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) CLOCK_TREE_CORNER=$(basename $*) CLOCK_TREE_MODE=$(subst .,,$(suffix $*)) \
	  $(CLOCK_TREE_RUN) > $(CLOCK_TREE_DIR)/$(subst .,_,$*).log 2>&1 || \
	  { tail -3 $(CLOCK_TREE_DIR)/$(subst .,_,$*).log; exit 1; }

# The slow functional session against a 0.050 ns limit, which the tree can't meet, must fail on that limit.
CLOCK_TREE_FAULT_SEEN := ^clock slew slow_1p08V_125C func: .*limit 0.050 ns.*: fail .[1-9][0-9]* pins over the limit

check-clock-tree-fault:
	$(call expect_failure,CLOCK_TREE_DIR=$(CLOCK_TREE_DIR)/fault CLOCK_TREE_CORNER=slow_1p08V_125C \
	  CLOCK_TREE_MODE=func CLOCK_TREE_LIMIT=0.050 $(CLOCK_TREE_RUN),$(CLOCK_TREE_DIR)/fault.log,$(CLOCK_TREE_FAULT_SEEN))
