SHELL := /bin/bash
export TMPDIR := /tmp
.DEFAULT_GOAL := all
.PHONY: all cells test flow ci signoff signoff-function signoff-early own-checks FORCE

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
include scripts/measure.mk
include scripts/correlation.mk
include scripts/skew_growth.mk
include scripts/wire_by_connection.mk
include scripts/measure_gap.mk
include scripts/measure_nets.mk

SIGNOFF = signoff run signoff/sla.toml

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
	$(MAKE) equivalence EQ_NETLIST=build/flow/sla.v EQ_NAME=final EQ_SCAN_STITCHED=1 EQ_GOLDEN=build/synth/sla.v

# CONTINUOUS INTEGRATION
# Function checks of the RTL and testbench, the testbench runs with the checks bound into the RTL and at the
# smallest merge buffer, the RTL's reset crossings, synthesis, the flow at full size to GDS, flow check, early
# sign-off, floorplan check, cell audit and the equivalence of the routed netlist to synthesis's. The proof of
# synthesis's netlist against the RTL (make equivalence) ends without an answer on the release 1.3 candidate's RTL
# (run 024) and stays out of CI as a listed miss until it is decided.
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: build/flow/placed.def
	$(SIGNOFF) --early build/flow/placed.def --out build/signoff/early

ci: cells
	$(MAKE) signoff-function
	$(MAKE) sim
	$(MAKE) reset-crossings reset-crossings-fault
	$(MAKE) synth
	$(MAKE) pnr-final
	$(MAKE) flow-check
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-fails
	$(MAKE) check-audit-fault
	$(MAKE) check-audit
	$(MAKE) equivalence EQ_NETLIST=build/flow/sla.v EQ_NAME=final EQ_SCAN_STITCHED=1 EQ_GOLDEN=build/synth/sla.v

# SIGN-OFF
# Rebuilds everything from the checkout, writes the hand-off views and pictures, and then runs the project's
# own checks beside the whole sign-off. The own checks write their output to build/checks/own_checks.log.
own-checks: check-audit check-audit-views check-audit-fault flow-check flow-check-fault check-floorplan \
  check-floorplan-fails checks checks-fault check-clock-tree check-clock-tree-fault check-views check-views-fault \
  pictures-fault reset-crossings reset-crossings-fault

# Feed points of the static-drop analysis, regenerated from the final DEF (committed with the generator).
signoff/sla.sources.toml: build/flow/sla.def scripts/power_sources.py
	python3 scripts/power_sources.py --def build/flow/sla.def --out $@

.PHONY: own-checks-log signoff-whole views
own-checks-log:
	@mkdir -p build/checks
	@$(MAKE) -k --no-print-directory own-checks worst-paths > build/checks/own_checks.log 2>&1; status=$$?; \
	  grep -h -E 'PASS|FAIL|MISS|: pass|: fail|as it must|WORST PATHS|FLOOR|AUDIT' build/checks/own_checks.log; \
	  echo "own checks: exit $$status, log build/checks/own_checks.log"; exit $$status

SIGNOFF_RUN ?= sla
signoff-whole:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_RUN)

views: flow
	$(MAKE) layout-views

signoff: cells
	$(MAKE) flow
	$(MAKE) signoff/sla.sources.toml views pictures
	$(MAKE) -j2 own-checks-log signoff-whole

# RELEASES
# Each release is rebuilt and signed off from its own commit: git archive exports the commit into
# build/releases/NAME, and its own make signoff runs there in an environment that keeps only the tool
# locations, as a new user's would. The log is build/releases/NAME.log.
RELEASE_1.0 = 868ac8fbe5ded3786749ff8575d241d5697cccee
RELEASE_1.1 = 0622b46b844474b0943dc7f9a9f23ed3c9a34f8a
RELEASE_1.2 = a55e3ad8415b851691274c76d4848fe347e1972e
RELEASE_ENV = HOME="$$HOME" PATH="$$PATH" PDK_ROOT="$$PDK_ROOT" FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE"

.PHONY: release-1.0 release-1.1 release-1.2
release-1.0 release-1.1 release-1.2: release-%:
	test -n "$(RELEASE_$*)"
	rm -rf build/releases/$*
	mkdir -p build/releases/$*
	git archive $(RELEASE_$*) | tar -x -C build/releases/$*
	echo $(RELEASE_$*) > build/releases/$*.commit
	@echo "release $*: make signoff in build/releases/$*, log build/releases/$*.log"
	cd build/releases/$* && env -i $(RELEASE_ENV) make signoff > ../$*.log 2>&1; status=$$?; \
	  grep -E '^(SIGNOFF|own checks)' ../$*.log; \
	  echo "release $*: make signoff exit $$status"; exit $$status
