# CHECKS OF THE HAND-OFF VIEWS
# Uses expect_failure from scripts/checks.mk, which must be included ahead of this file.
VIEW_CHECK_DIR ?= build/view_checks
VIEW_CHECK_VIEWS ?= build/views
VIEW_CHECK_SDC ?= constraints/sla_func.sdc
VIEW_CHECK_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_CHECK_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEW_CHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist
VIEW_CHECK_STA = sta -no_init -exit scripts/check_liberty_views.tcl

# The SRAM's fast view is at -55 C, not -40 C.
view_sram_corner = $(subst fast_1p32V_m40C,fast_1p32V_m55C,$(1))
view_cell_lib = $(VIEW_CHECK_PLATFORM)/lib/sg13g2_stdcell_$(1).lib
view_libs = $(call view_cell_lib,$(1)) $(VIEW_CHECK_SRAM)_$(call view_sram_corner,$(1)).lib

# Largest difference in ps allowed between the model's slack at a port and the flat block's. The model's
# tables are read between index points that lie up to 0.12 pF and 0.08 ns apart where the ports work,
# which was seen to cost up to 8 ps on the longest clock-to-output arc (bus_req_ready, 5.4 ns at the slow
# corner). The clock pin's driver sees a lumped load on the model and the extracted network in the
# block, under 1 ps. The derates cost nothing, because the model's delay tables are written underated and
# the top derates each arc as the block derates each cell and wire of it.
VIEW_CHECK_BOUND_PS ?= 10

.PHONY: check-views check-views-fault check-liberty-views check-liberty-views-fault check-lef-pins check-lef-pins-fault

check-views: check-liberty-views check-lef-pins
check-views-fault: check-liberty-views-fault check-lef-pins-fault

# LIBERTY VIEWS AGAINST THE FLAT BLOCK
# Each corner is timed flat and then as the model in a top of its own, every session by itself.
# With make -j the three corners run side by side.
$(VIEW_CHECK_DIR)/liberty/%/flat.txt: scripts/check_liberty_views.tcl $(VIEW_CHECK_VIEWS)/sla.v \
  $(VIEW_CHECK_VIEWS)/sla_%.spef $(VIEW_CHECK_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	VIEW_CHECK_STEP=flat VIEW_CHECK_CORNER=$* VIEW_CHECK_LIBS="$(call view_libs,$*)" \
	  VIEW_CHECK_NETLIST=$(VIEW_CHECK_VIEWS)/sla.v VIEW_CHECK_SPEF=$(VIEW_CHECK_VIEWS)/sla_$*.spef \
	  VIEW_CHECK_SDC=$(VIEW_CHECK_SDC) VIEW_CHECK_OUT=$@ $(VIEW_CHECK_STA) > $(@D)/flat.log 2>&1 || \
	  { tail -5 $(@D)/flat.log; exit 1; }

# view_model: corner, model Liberty, flat results, output folder
view_model = VIEW_CHECK_STEP=model VIEW_CHECK_CORNER=$(1) VIEW_CHECK_LIBS="$(call view_cell_lib,$(1))" \
  VIEW_CHECK_MODEL=$(2) VIEW_CHECK_FLAT=$(3) VIEW_CHECK_SDC=$(VIEW_CHECK_SDC) VIEW_CHECK_OUT=$(4) \
  VIEW_CHECK_BOUND_PS=$(VIEW_CHECK_BOUND_PS) $(VIEW_CHECK_STA)

$(VIEW_CHECK_DIR)/liberty/%/compare.txt: $(VIEW_CHECK_DIR)/liberty/%/flat.txt $(VIEW_CHECK_VIEWS)/sla_%.lib scripts/views.mk
	@rm -f $@
	$(call view_model,$*,$(VIEW_CHECK_VIEWS)/sla_$*.lib,$<,$(@D)) > $(@D)/model.log 2>&1 || \
	  { tail -5 $(@D)/model.log; exit 1; }

VIEW_CHECK_RESULTS = $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/liberty/$(corner)/compare.txt)
.SECONDARY: $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_DIR)/liberty/$(corner)/flat.txt)

check-liberty-views: $(VIEW_CHECK_RESULTS)
	VIEW_CHECK_STEP=verdict VIEW_CHECK_RESULTS="$^" $(VIEW_CHECK_STA)

# The bad view is the fast corner's model written from one session that holds the slow corner as well,
# so its clock-to-output arcs are the slow corner's.
VIEW_FAULT_DIR = $(VIEW_CHECK_DIR)/liberty_fault
$(VIEW_FAULT_DIR)/sla_fast_1p32V_m40C.lib: tests/cases/liberty_view_two_corners.tcl $(VIEW_CHECK_VIEWS)/sla.v \
  $(VIEW_CHECK_VIEWS)/sla_slow_1p08V_125C.spef $(VIEW_CHECK_VIEWS)/sla_fast_1p32V_m40C.spef $(VIEW_CHECK_VIEWS)/view.sdc
	@mkdir -p $(@D)
	FAULT_LEFS="$(VIEW_CHECK_PLATFORM)/lef/sg13g2_tech.lef $(VIEW_CHECK_PLATFORM)/lef/sg13g2_stdcell.lef \
	  $(VIEW_CHECK_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  FAULT_SLOW_LIBS="$(call view_libs,slow_1p08V_125C)" FAULT_FAST_LIBS="$(call view_libs,fast_1p32V_m40C)" \
	  FAULT_NETLIST=$(VIEW_CHECK_VIEWS)/sla.v FAULT_SDC=$(VIEW_CHECK_VIEWS)/view.sdc \
	  FAULT_SLOW_SPEF=$(VIEW_CHECK_VIEWS)/sla_slow_1p08V_125C.spef FAULT_FAST_SPEF=$(VIEW_CHECK_VIEWS)/sla_fast_1p32V_m40C.spef \
	  FAULT_OUT=$@ openroad -no_init -no_splash -exit $< > $(@D)/write.log 2>&1 || { tail -5 $(@D)/write.log; exit 1; }

# Clock-to-output at the slow corner costs a core*_lk_ready output over 1 ns of setup slack. A model of
# the fast corner alone from the same tool stays within 0.13 ns on setup at every port.
VIEW_FAULT_SEEN := lk_ready setup: .* -[1-9][0-9]{3}\.[0-9] ps
VIEW_FAST_FLAT = $(VIEW_CHECK_DIR)/liberty/fast_1p32V_m40C/flat.txt
VIEW_FAULT_RUN = $(call view_model,fast_1p32V_m40C,$(VIEW_FAULT_DIR)/sla_fast_1p32V_m40C.lib,$(VIEW_FAST_FLAT),$(VIEW_FAULT_DIR)/fast_1p32V_m40C) && \
  VIEW_CHECK_STEP=verdict VIEW_CHECK_RESULTS=$(VIEW_FAULT_DIR)/fast_1p32V_m40C/compare.txt $(VIEW_CHECK_STA)

check-liberty-views-fault: $(VIEW_FAULT_DIR)/sla_fast_1p32V_m40C.lib $(VIEW_FAST_FLAT)
	$(call expect_failure,( $(VIEW_FAULT_RUN) ),$(VIEW_FAULT_DIR)/check.log,$(VIEW_FAULT_SEEN))
	@grep -q 'liberty view fast_1p32V_m40C: .*: FAIL' $(VIEW_FAULT_DIR)/check.log || { echo "$@: no failing summary"; exit 1; }

# LEF PINS AGAINST THE PIN ORDER AND THE DEF
VIEW_LEF_CHECK = python3 scripts/check_lef_pins.py --def $(VIEW_CHECK_VIEWS)/sla.def --pins $(VIEW_CHECK_VIEWS)/sla_pins.txt

# The LEF checked; VIEW_CHECK_LEF=views/1.1/sla.lef holds release 1.1's LEF to this layout's pins.
VIEW_CHECK_LEF ?= $(VIEW_CHECK_VIEWS)/sla.lef
check-lef-pins:
	$(VIEW_LEF_CHECK) --lef $(VIEW_CHECK_LEF)

# Two west pins swap places, and reg_req moves from Metal2 to Metal4.
VIEW_LEF_FAULT_SEEN := west edge, position [0-9]+: bus_(req_ready|rsp_valid) in the LEF
check-lef-pins-fault:
	@mkdir -p $(VIEW_CHECK_DIR)/lef_fault
	sed -f tests/cases/lef_pins_swap_layer.sed $(VIEW_CHECK_VIEWS)/sla.lef > $(VIEW_CHECK_DIR)/lef_fault/sla.lef
	@! cmp -s $(VIEW_CHECK_VIEWS)/sla.lef $(VIEW_CHECK_DIR)/lef_fault/sla.lef || { echo "$@: the sed script changed nothing"; exit 1; }
	$(call expect_failure,$(VIEW_LEF_CHECK) --lef $(VIEW_CHECK_DIR)/lef_fault/sla.lef,$(VIEW_CHECK_DIR)/lef_fault/check.log,\
	  $(VIEW_LEF_FAULT_SEEN))
	@grep -q 'reg_req: Metal4 in the LEF, Metal2 in the pin order' $(VIEW_CHECK_DIR)/lef_fault/check.log || \
	  { echo "$@: the layer move was not seen"; exit 1; }
