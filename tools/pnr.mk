# PLACE AND ROUTE WITH LAYPNR
# laypnr runs the OpenROAD-flow-scripts stages with the settings and hooks in flow/. It reads and writes
# .odb files that openroad can't read, so every layout leaves this file as DEF.
LAYPNR      ?= $(shell command -v laypnr)
# The place-and-route tool, as scripts outside this folder call it
PNR_TOOL     = $(LAYPNR)
PNR_THREADS ?= 5
# The price of speed in cell area (tools/pnr_settings.tcl)
PNR_AREA_PER_PERIOD ?= 30
PNR_RUN     ?= main
# Extraction rules of the routed repair and the final report, written by flow/config.mk with the slow
# corner's capacitance scale, and the options of that extraction, as other scripts repeat it
PNR_RCX_RULES = $(CURDIR)/build/flow/lib/rcx_slow.rules
PNR_EXTRACT_ARGS = -ext_model_file $(PNR_RCX_RULES)
PNR_WORK     = $(CURDIR)/build/flow/$(PNR_RUN)
PNR_RESULTS  = $(PNR_WORK)/results/ihp-sg13g2/sla/base
PNR_NETLIST ?= $(CURDIR)/build/synth/sla.v
PNR_SDC     ?= $(CURDIR)/constraints/sla_flow.sdc
PNR_SHIFT_SDC ?= $(CURDIR)/constraints/sla_shift.sdc
CELL_LIST   ?= $(CURDIR)/build/cells/dont_use.txt

# The tree builder spends skew on timing unless it is bounded, and builds the SRAM clock pins' lead
# (set_clock_latency in flow/cts.tcl) only with -latency_as_skew. It spaces the trunk's buffers itself: a
# fixed -distance_between_buffers of 150 um gave a 4 ns tree. It aims at the flow's clock slew target
# itself (-max_slew), so that the slew repair after it resizes and splits few of its cells and the balance
# stands: 72 changes against 1,163 and 0.25 ns less insertion at the tree (run 014, attempt 20).
PNR_CLOCK_SKEW ?= 0.15
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $$(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) \
  -max_skew $(PNR_CLOCK_SKEW) -latency_as_skew -max_slew $$(CLOCK_SLEW_TARGET)

# The flow copies the netlist in place of synthesis; -o keeps make from redoing that copy on every call.
PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(PNR_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) CTS_ARGS='$(PNR_CTS_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/pnr_route_repair.tcl POST_FLOORPLAN_TCL=$(CURDIR)/tools/pnr_settings.tcl \
  RCX_RULES=$(PNR_RCX_RULES) \
  PNR_AREA_PER_PERIOD=$(PNR_AREA_PER_PERIOD) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

# STAGE INPUTS BY CONTENT
# Each stage's database is removed when the content of its inputs changed since it was built, so the flow,
# which goes by file dates, redoes that stage and all after it.
PNR_STAGES = \
  1_synth:$(PNR_NETLIST),$(PNR_SDC),$(CELL_LIST),flow/config.mk,flow/layer_rc.tcl,tools/pnr.mk,tools/pnr_settings.tcl \
  2_1_floorplan:flow/floorplan.tcl,flow/tracks.tcl,flow/route.tcl,flow/pins.tcl,flow/sla_pins_1_1.def \
  2_2_floorplan_macro:flow/macros.tcl,flow/regions.tcl,flow/region_rules.tcl \
  2_3_floorplan_tapcell:flow/rows.tcl \
  2_4_floorplan_pdn:flow/pdn.tcl \
  3_3_place_gp:flow/regions_end.tcl,flow/lanes.tcl,flow/scan.tcl,flow/port_registers.tcl,flow/scan_enable.tcl \
  4_1_cts:flow/post_cts.tcl,flow/modes.tcl,flow/repeater_pairs.tcl,$(PNR_SHIFT_SDC) \
  5_1_grt:flow/modes.tcl,flow/pre_global_route.tcl,flow/clock_routing.tcl \
  5_2_route:flow/fill.tcl,tools/pnr_route_repair.tcl

.PHONY: pnr-inputs
pnr-inputs:
	@mkdir -p $(PNR_RESULTS)
	@for stage in $(PNR_STAGES); do \
	  name=$${stage%%:*}; files=$$(echo $${stage#*:} | tr , ' '); \
	  cat $$files > /dev/null || exit 1; \
	  hash=$$(cat $$files | sha256sum | cut -c1-64); \
	  if [ "$$hash" != "$$(cat $(PNR_RESULTS)/$$name.inputs 2>/dev/null)" ]; then \
	    echo "pnr: inputs of $$name changed"; rm -f $(PNR_RESULTS)/$$name.odb; \
	    echo $$hash > $(PNR_RESULTS)/$$name.inputs; fi; \
	done
	@test -e $(PNR_RESULTS)/1_synth.odb || { cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v; cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc; }

# STAGES
.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-final
pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route: pnr-%: pnr-inputs
	$(PNR_FLOW) $*
pnr-final: pnr-inputs
	$(PNR_FLOW) finish
	cp $(PNR_RESULTS)/6_final.v $(CURDIR)/build/flow/sla.v
	cp $(PNR_RESULTS)/6_final.def $(CURDIR)/build/flow/sla.def
	cp $(PNR_RESULTS)/6_final.gds $(CURDIR)/build/flow/sla.gds

# DEF FOR SIGN-OFF, CHECKS AND PICTURES
# The floorplan DEF gives the floorplan check its starting utilization, the placed one feeds
# 'signoff run --early' and that check, and the routed one the picture until the final DEF exists.
define pnr_write_def
	echo 'read_db $<; write_def $@' > $(PNR_WORK)/write_def.tcl
	$(LAYPNR) -exit $(PNR_WORK)/write_def.tcl
endef
build/flow/floorplan.def: $(PNR_RESULTS)/2_floorplan.odb
	$(pnr_write_def)
build/flow/placed.def: $(PNR_RESULTS)/3_place.odb
	$(pnr_write_def)
build/flow/routed.def: $(PNR_RESULTS)/5_route.odb
	$(pnr_write_def)

# FLOW CHECK
# Runs scripts/flow_check.tcl on the final database of PNR_RUN in each sign-off mode.
FLOW_CHECK_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CURDIR)/build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FLOW_CHECK_ODB ?= $(PNR_RESULTS)/6_final.odb
FLOW_CHECK_DRC ?= $(PNR_WORK)/reports/ihp-sg13g2/sla/base/5_route_drc.rpt
FLOW_CHECK_REPORT ?= $(PNR_WORK)/reports/ihp-sg13g2/sla/base/6_finish.rpt

FLOW_CHECK_OUT ?= $(PNR_WORK)/check

.PHONY: flow-check flow-check-fault
flow-check:
	@mkdir -p $(FLOW_CHECK_OUT)
	for mode in func shift; do \
	  CHECK_LIBS="$(FLOW_CHECK_LIBS)" CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_SDC=constraints/sla_$$mode.sdc \
	  CHECK_OUT=$(FLOW_CHECK_OUT) CHECK_DRC=$(FLOW_CHECK_DRC) CHECK_REPORT=$(FLOW_CHECK_REPORT) \
	  $(LAYPNR) -exit scripts/flow_check.tcl > $(FLOW_CHECK_OUT)/$$mode.log 2>&1; status=$$?; \
	  grep -E '^(FLOW CHECK|flow check|unrouted)' $(FLOW_CHECK_OUT)/$$mode.log; test $$status -eq 0 || exit 1; \
	done

# The same check must fail on a bad DRC report and a constraint that names no object.
flow-check-fault:
	@mkdir -p $(FLOW_CHECK_OUT)_fault
	cp tests/cases/flow_check_drc.rpt $(FLOW_CHECK_OUT)_fault/drc.rpt
	{ cat constraints/sla_func.sdc; cat tests/cases/flow_check_unmatched.sdc; } > $(FLOW_CHECK_OUT)_fault/bad.sdc
	! CHECK_LIBS="$(FLOW_CHECK_LIBS)" CHECK_ODB=$(FLOW_CHECK_ODB) CHECK_SDC=$(FLOW_CHECK_OUT)_fault/bad.sdc \
	  CHECK_OUT=$(FLOW_CHECK_OUT)_fault CHECK_DRC=$(FLOW_CHECK_OUT)_fault/drc.rpt CHECK_REPORT=$(FLOW_CHECK_REPORT) \
	  $(LAYPNR) -exit scripts/flow_check.tcl > $(FLOW_CHECK_OUT)_fault/check.log 2>&1
	grep -q 'router DRC markers' $(FLOW_CHECK_OUT)_fault/check.log
	grep -q 'constraint matches nothing' $(FLOW_CHECK_OUT)_fault/check.log
	@echo "flow-check-fault: the check failed on both bad inputs, as it must"

# HAND-OFF VIEWS
# One session per corner (flow/views.tcl); LEF, netlist and DEF come from the slow session. The tool's
# version line at the head of the LEF and Liberty files is replaced by a neutral one, since both are committed.
VIEW_DIR ?= $(CURDIR)/build/views
VIEW_ODB ?= $(PNR_RESULTS)/6_final.odb
VIEW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_SRAM = $(CURDIR)/build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_CORNERS = slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C

.PHONY: layout-views
layout-views: $(VIEW_ODB)
	@mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' constraints/sla_func.sdc > $(VIEW_DIR)/view.sdc
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; sram=$${pair#*:}; lef=0; [ $$corner = slow_1p08V_125C ] && lef=1; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$< VIEW_SDC=$(VIEW_DIR)/view.sdc VIEW_LEF=$$lef \
	  VIEW_RCX=$(VIEW_PLATFORM)/IHP_rcx_patterns.rules \
	  VIEW_LIBS="$(VIEW_PLATFORM)/lib/sg13g2_stdcell_$$corner.lib $(VIEW_SRAM)_$$sram.lib" \
	  $(LAYPNR) -exit flow/views.tcl > $(VIEW_DIR)/$$corner.log 2>&1 || { tail -20 $(VIEW_DIR)/$$corner.log; exit 1; }; \
	done
	sed -i '1s|^# generated-by: .*|# Hand-off view written by make views from the final layout. Do not edit.|' $(VIEW_DIR)/sla.lef
	for lib in $(VIEW_DIR)/sla_*.lib; do \
	  sed -i '1s|^/\* generated-by: .* \*/|/* Hand-off view written by make views from the final layout. Do not edit. */|' $$lib; done
	! grep -l 'generated-by' $(VIEW_DIR)/sla.lef $(VIEW_DIR)/sla_*.lib
	cp $(dir $(VIEW_ODB))6_final.gds $(VIEW_DIR)/sla.gds
	cp constraints/sla_func.sdc constraints/sla_shift.sdc $(VIEW_DIR)/
	python3 scripts/pin_order.py --def $(VIEW_DIR)/sla.def --out $(VIEW_DIR)/sla_pins.txt
	ls -l $(VIEW_DIR)
