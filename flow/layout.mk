# LAYOUT CHECK
# Reads DEF in openroad and holds the placed design to the floorplan and scan targets.
LAYOUT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

.PHONY: check-floorplan
FLOORPLAN_DEF ?= build/flow/placed.def

check-floorplan: build/flow/floorplan.def $(FLOORPLAN_DEF)
	CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=$(FLOORPLAN_DEF) CHECK_START_DEF=build/flow/floorplan.def \
	  CHECK_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on a placed design and settings spoiled by tests/cases/floorplan_bad_*.sed must fail.
.PHONY: check-floorplan-fails
check-floorplan-fails: build/flow/floorplan.def build/flow/placed.def
	sed -f tests/cases/floorplan_bad_def.sed build/flow/placed.def > build/flow/placed_bad.def
	sed -f tests/cases/floorplan_bad_config.sed flow/config.mk > build/flow/config_bad.mk
	! CHECK_LEFS="$(LAYOUT_LEFS)" CHECK_DEF=build/flow/placed_bad.def CHECK_START_DEF=build/flow/floorplan.def \
	  CHECK_CONFIG=build/flow/config_bad.mk openroad -no_init -exit scripts/check_floorplan.tcl
