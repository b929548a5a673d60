export DESIGN_NAME     = sla
export DESIGN_NICKNAME = sla
export PLATFORM        = ihp-sg13g2

export FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SCRIPTS)))

# INPUTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/sla.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/sla_flow.sdc
export SHIFT_SDC           ?= $(PROJECT_ROOT)/constraints/sla_shift.sdc

# The flow drops SDC_FILE after synthesis, so the tree step finds the constraints under this name.
export CONSTRAINTS_SDC = $(SDC_FILE)

# TAG SRAM VIEWS
# The kit's SRAM Liberty gives the A_DOUT capacitance limit in farads under a unit of pF (6.4e-14), a limit
# that no load meets. The flow reads copies with 0.064 pF; timing sign-off keeps the kit's view.
export SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_KIT = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_LIB = $(PROJECT_ROOT)/build/flow/lib
SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
$(shell mkdir -p $(SRAM_LIB); for corner in $(SRAM_CORNERS); do \
  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $(SRAM_KIT)/lib/$(SRAM)_$$corner.lib > $(SRAM_LIB)/$$corner.tmp; \
  cmp -s $(SRAM_LIB)/$$corner.tmp $(SRAM_LIB)/$(SRAM)_$$corner.lib || mv $(SRAM_LIB)/$$corner.tmp $(SRAM_LIB)/$(SRAM)_$$corner.lib; \
  rm -f $(SRAM_LIB)/$$corner.tmp; done)
export ADDITIONAL_LEFS      = $(SRAM_KIT)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_KIT)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_LIB)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# WIRE PARASITICS
# The estimates take each layer's resistance and capacitance per routed micron as sign-off extracts them,
# per corner (flow/layer_rc.tcl, fitted by scripts/fit_layer_rc.py). The kit's own values have 1.4 to 5.8
# times the extracted resistance, 10% to 50% less capacitance and a tenth of the via resistance. The
# detailed placement step sources the kit's values again, and every later stage loads these after it.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# The routed repair extracts once for both corners. Sign-off times the slow corner at 1.12 times the
# extracted capacitance, so the flow extracts with a run-time copy of the kit's rules whose capacitance
# tables are scaled by as much; the resistance tables stay.
RCX_KIT_RULES = $(FLOW_HOME)/platforms/$(PLATFORM)/IHP_rcx_patterns.rules
export RCX_SLOW_RULES = $(SRAM_LIB)/rcx_slow.rules
export RCX_SLOW_SCALE = 1.12
$(shell awk -v scale=$(RCX_SLOW_SCALE) '/^Metal [0-9]+ [A-Z]+/ {table = $$3} \
  NF == 4 && $$1 ~ /^[0-9.]+$$/ && table != "RESOVER" {$$2 = $$2 * scale; $$3 = $$3 * scale} {print}' \
  $(RCX_KIT_RULES) > $(RCX_SLOW_RULES).tmp; cmp -s $(RCX_SLOW_RULES).tmp $(RCX_SLOW_RULES) || \
  mv $(RCX_SLOW_RULES).tmp $(RCX_SLOW_RULES); rm -f $(RCX_SLOW_RULES).tmp)

# APPROVED CELL LIST
CELL_LIST ?= $(PROJECT_ROOT)/build/cells/dont_use.txt
ifeq ($(wildcard $(CELL_LIST)),)
  $(error approved cell list $(CELL_LIST) is missing)
endif
export DONT_USE_CELLS += $(shell cat $(CELL_LIST))
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# Ties are shared by place during repair, up to the fanout limit, rather than one per pin.
export SKIP_REPAIR_TIE_FANOUT = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/route.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl

# The outline is frozen with the RTL. The die and core of the run that sized the block at 61% starting
# utilization are fixed here, so that a netlist change moves utilization and not the outline. The margin
# of 22.08 x 22.68 um holds the power ring and keeps rows and tracks in step.
export DIE_AREA  = 0 0 3371.52 2124.36
export CORE_AREA = 22.08 22.68 3349.44 2101.68
export SRAM_HALO        = 40
# Units are placed without regions: with them, routed wire was 1.93 m longer for the same count of repair
# cells, mostly in the logic that joins both tag pipelines to the merge buffer, which the regions held
# to one side (run 017, attempts f and g). The boxes stay defined for the measurements.
export UNIT_REGIONS     = 0
export REGION_PIN_MARGIN = 100
# Legalisation moves a unit's cells out of its region: under 40 um as a rule, and 7 merge-buffer gates up
# to 245 um where the lanes, placed together, crowd the rows (run 014)
export REGION_TOLERANCE  = 250
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export TAG_CHANNEL      = 240
export BANK0_SRAMS     ?= bank[^0-9]*0[^0-9]
export BANK1_SRAMS     ?= bank[^0-9]*1[^0-9]

# PINS
# The outline, pins and pin order are release 1.1's. Its pins are drawn at the floorplan from a DEF that
# scripts/pins_def.py wrote from release 1.1's final DEF, so the pin placer has nothing left to place.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PINS_DEF      = $(FLOW_SCRIPTS)/sla_pins_1_1.def

# PLACEMENT
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/regions_end.tcl
export PORT_REGISTER_DEPTH = 50
export SCAN_CHAINS = 8
# Global placement is not timing-driven: its buffers would belong to no region, and the placer closes the
# regions to them, so they went to the few rows outside the regions, far from their logic. Design repair
# buffers once the regions are gone.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
# The SRAM read path sets the worst setup slack, and routing took up to 0.2 ns of the lead that the tree
# step left (run 017), while the SRAM input paths keep over 1 ns. The lead aims at 0.7 ns.
export SRAM_CLOCK_LEAD      = 0.7
export CLOCK_SLEW_TARGET    = 0.100
# Clock leaves outside this window about the median register arrival at the tree step are resized or
# delayed (flow/post_cts.tcl). The estimate there reads the gated leaves up to 0.05 ns later than sign-off.
export LEAF_EARLY           = 0.09
export LEAF_LATE            = 0.05
# The tree step's own slew repair mends only what the builder left over this (flow/post_cts.tcl)
export CLOCK_SLEW_REPAIR_LIMIT = 0.140
# The clock paths' slew limit of 0.150 ns less a guard of 5 ps; the wire values already carry the slow
# corner's capacitance (flow/modes.tcl)
export FLOW_CLOCK_SLEW_LIMIT = 0.145
# Hold repair keeps 0.05 ns over the constraints on every path and 0.1 ns at the SRAM inputs
# (flow/modes.tcl). With 0.1 ns everywhere, 97% of release 1.2's 1,398 padded chains met hold at sign-off
# without their cells (run 017).
export HOLD_SLACK_MARGIN    = 0.05
export SRAM_HOLD_EXTRA      = 0.05
# Repair on the routed layout aims at the release's setup target of 0.39 ns and a guard of 0.03 ns, which
# the flow's reading keeps from sign-off's once both take the same parasitics (make measure-correlation).
# Repair before routing aims at the target alone: in run 014 it made the 12,960 gates that rebuilt logic
# left outside the regions.
export SETUP_SLACK_MARGIN   = 0.39
export ROUTED_SETUP_MARGIN  = 0.42
export ROUTED_HOLD_MARGIN   = 0.05
# Design repair keeps 10% from the capacitance and slew limits. Run 009 took 20%, after a port cell moved to
# its pin left 695 fF on an sg13g2_buf_8 and 2.5 ns of slew that the kit's estimate values had passed;
# port cells now stand at their pins, the estimates carry sign-off's wire values, and the routed repair
# mends what routing still breaks.
export CAP_MARGIN           = 10
export SLEW_MARGIN          = 10
export TNS_END_PERCENT      = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
export CLOCK_NDR_LENGTH = 200
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
