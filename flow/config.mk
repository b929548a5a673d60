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
SRAM     = RM_IHPSG13_1P_512x64_c2_bm_bist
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
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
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
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export TAG_CHANNEL      = 240
export BANK0_SRAMS     ?= bank[^0-9]*0[^0-9]
export BANK1_SRAMS     ?= bank[^0-9]*1[^0-9]

# PLACEMENT
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export SRAM_CLOCK_LEAD      = 0.5
export CLOCK_SLEW_TARGET    = 0.100
export HOLD_SLACK_MARGIN    = 0.1
# Repair keeps a setup margin, because the flow's placement and routing estimates read about 0.35 ns more
# slack at the slow corner than the extracted layout with the maximum RC of timing sign-off.
export SETUP_SLACK_MARGIN   = 0.25
# Design repair keeps 20% from the capacitance and slew limits for the same reason: a port cell moved to
# its pin left 695 fF on an sg13g2_buf_8 and 2.5 ns of slew after routing that the estimates had passed.
export CAP_MARGIN           = 20
export SLEW_MARGIN          = 20
export TNS_END_PERCENT      = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/modes.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/fill.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export USE_FILL   = 0
