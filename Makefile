SHELL := /bin/bash
export TMPDIR := /tmp
.DEFAULT_GOAL := all
.PHONY: all cells test ci flow signoff FORCE

all: synth flow

include tools/tools.mk
include scripts/checks.mk
-include model/model.mk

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

check-audit: build/cells/approved.txt
	python3 scripts/audit_cells.py --approved build/cells/approved.txt --macro RM_IHPSG13_1P_512x64_c2_bm_bist \
	  --top sla --netlist build/flow/sla.v --gds build/flow/sla.gds

# TESTBENCH
test: sim
