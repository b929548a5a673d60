SHELL := /bin/bash
export TMPDIR := /tmp
.DEFAULT_GOAL := all
.PHONY: all cells test flow ci signoff signoff-function signoff-function-eco signoff-early own-checks FORCE

all: synth flow

include tools/tools.mk
include flow/layout.mk
include scripts/checks.mk
include scripts/pictures.mk
include scripts/clock_tree.mk
include scripts/views.mk
include scripts/worst_paths.mk
include eco/eco.mk
-include model/model.mk

SIGNOFF = signoff run signoff/sla.toml
SIGNOFF_ECO = signoff run signoff/sla_eco.toml

# APPROVED CELL LIST
build/cells/approved.txt build/cells/dont_use.txt &: scripts/cell_list.py FORCE
	python3 scripts/cell_list.py --out build/cells

cells: build/cells/approved.txt

# OFF-LIST AUDIT AND ITS BAD INPUT
.PHONY: check-audit check-audit-fault
check-audit-fault: build/cells/approved.txt
	@mkdir -p build/cells
	python3 scripts/audit_cells.py --approved build/cells/approved.txt \
	  --netlist tests/cases/audit_offlist.v > build/cells/audit_offlist.log; test $$? -eq 1
	grep -q 'OFF-LIST sg13g2_dfrbp_1' build/cells/audit_offlist.log
	grep -q 'OFF-LIST sg13g2_nand4_1' build/cells/audit_offlist.log
	python3 scripts/audit_cells.py --approved build/cells/approved.txt \
	  --macro RM_IHPSG13_1P_512x64_c2_bm_bist --netlist tests/cases/audit_clean.v

AUDIT_NETLIST ?= build/flow/sla.v
AUDIT_GDS ?= build/flow/sla.gds
AUDIT_VIEWS ?= build/views

check-audit: build/cells/approved.txt
	python3 scripts/audit_cells.py --approved build/cells/approved.txt --macro RM_IHPSG13_1P_512x64_c2_bm_bist \
	  --top sla --netlist $(AUDIT_NETLIST) --gds $(AUDIT_GDS)

# The hand-off netlist and GDS
.PHONY: check-audit-views
check-audit-views: build/cells/approved.txt
	python3 scripts/audit_cells.py --approved build/cells/approved.txt --macro RM_IHPSG13_1P_512x64_c2_bm_bist \
	  --top sla --netlist $(AUDIT_VIEWS)/sla.v --gds $(AUDIT_VIEWS)/sla.gds

# TESTBENCH
test: sim

# LAYOUT
# The full flow to GDS, then the final netlist proved against the RTL.
flow: synth pnr-final
	$(MAKE) equivalence EQ_NETLIST=build/flow/sla.v EQ_NAME=final EQ_SCAN_STITCHED=1

# CONTINUOUS INTEGRATION
# Function checks of release 1.1's configuration on the patched RTL; release 1.0's synthesis, flow at full
# size to GDS, flow check, early sign-off, floorplan check, cell audit and equivalence, since its routed
# database is the ECO's start; then the ECO itself, its flow check, audit and equivalence.
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-function-eco: eco-src
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff/function

signoff-early: build/flow/placed.def
	$(SIGNOFF) --early build/flow/placed.def --out build/signoff/early

ci: cells
	$(MAKE) signoff-function-eco
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) pnr-final
	$(MAKE) flow-check
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-fails
	$(MAKE) check-audit-fault
	$(MAKE) check-audit
	$(MAKE) equivalence EQ_NETLIST=build/flow/sla.v EQ_NAME=final EQ_SCAN_STITCHED=1
	$(MAKE) eco-flow
	$(MAKE) flow-check check-audit $(ECO_CHECKS)

# SIGN-OFF
# Rebuilds everything from the checkout, writes the hand-off views and pictures, and then runs the project's
# own checks beside the whole sign-off. The own checks write their output to build/checks/own_checks.log.
own-checks: check-audit check-audit-views check-audit-fault flow-check flow-check-fault check-floorplan \
  check-floorplan-fails checks checks-fault check-clock-tree check-clock-tree-fault check-views check-views-fault

# Feed points of the static-drop analysis, regenerated from the final DEF (committed with the generator).
signoff/sla.sources.toml: build/flow/sla.def scripts/power_sources.py
	python3 scripts/power_sources.py --def build/flow/sla.def --out $@

.PHONY: own-checks-log signoff-whole
own-checks-log:
	@mkdir -p build/checks
	@$(MAKE) -k --no-print-directory own-checks worst-paths > build/checks/own_checks.log 2>&1; status=$$?; \
	  grep -h -E 'PASS|FAIL|MISS|: pass|: fail|as it must|WORST PATHS|FLOOR|AUDIT' build/checks/own_checks.log; \
	  echo "own checks: exit $$status, log build/checks/own_checks.log"; exit $$status

signoff-whole:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_RUN)

# RELEASE 1.1
# The own checks run on the ECO layout with these settings; the scan chains are release 1.0's, since the
# ECO adds no register.
ECO_CHECKS = CHECKS_DIR=$(ECO_DIR)/checks CHECK_NETLIST=$(ECO_DIR)/flow/sla.v CHECK_GDS=$(ECO_DIR)/flow/sla.gds \
  DESIGN_JSON=eco/design.json AUDIT_NETLIST=$(ECO_DIR)/flow/sla.v AUDIT_GDS=$(ECO_DIR)/flow/sla.gds \
  AUDIT_VIEWS=$(ECO_DIR)/views VIEW_CHECK_DIR=$(ECO_DIR)/view_checks VIEW_CHECK_VIEWS=$(ECO_DIR)/views \
  CLOCK_TREE_DIR=$(ECO_DIR)/checks/clock_tree CLOCK_TREE_NETLIST=$(ECO_DIR)/views/sla.v \
  CLOCK_TREE_SPEF_DIR=$(ECO_DIR)/views FLOW_CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
  FLOW_CHECK_DRC=$(ECO_RESULTS)/eco_route_drc.rpt FLOW_CHECK_OUT=$(ECO_DIR)/flow/check \
  FLOW_CHECK_REPORT=$(PNR_WORK)/reports/ihp-sg13g2/sla/$(ECO_VARIANT)/6_finish.rpt FLOORPLAN_DEF=$(ECO_DIR)/flow/sla.def

.PHONY: own-checks-log-eco signoff-whole-eco signoff-1.0 views views-1.0
own-checks-log-eco:
	@mkdir -p $(ECO_DIR)/checks
	@$(MAKE) -k --no-print-directory own-checks $(ECO_CHECKS) > $(ECO_DIR)/checks/own_checks.log 2>&1; status=$$?; \
	  grep -h -E 'PASS|FAIL|MISS|: pass|: fail|as it must|FLOOR|AUDIT' $(ECO_DIR)/checks/own_checks.log; \
	  echo "own checks on the ECO layout: exit $$status, log $(ECO_DIR)/checks/own_checks.log"; exit $$status

signoff-whole-eco:
	$(SIGNOFF_ECO) $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff/$(SIGNOFF_RUN)

# Release 1.1's views, from the ECO database, and release 1.0's.
views: eco-flow
	$(MAKE) layout-views VIEW_DIR=$(CURDIR)/$(ECO_DIR)/views VIEW_ODB=$(ECO_RESULTS)/6_final.odb
views-1.0:
	$(MAKE) layout-views

# make signoff rebuilds release 1.0, then the ECO, and signs off release 1.1; make signoff-1.0 signs off
# release 1.0 alone.
SIGNOFF_RUN ?= sla
signoff: cells
	$(MAKE) flow
	$(MAKE) signoff/sla.sources.toml views pictures eco-picture
	$(MAKE) -j2 own-checks-log-eco signoff-whole-eco

signoff-1.0: cells
	$(MAKE) flow
	$(MAKE) signoff/sla.sources.toml views-1.0 pictures
	$(MAKE) -j2 own-checks-log signoff-whole
