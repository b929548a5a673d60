# SYNTHESIS TO LAYOUT GAP BY PATH CLASS
# Setup in func at the slow corner, per class of the worst-path table, in four views: the synthesis
# estimate (rerun, and checked equal to the project's netlist), global placement before and after design
# repair, each timed again on the same pins without wires, and the final layout with its slow SPEF. The
# repair cells of the final layout are then booked to the class of the worst path through them.
GAP_DIR ?= build/measure/gap
GAP_STAGES ?= $(PNR_RESULTS)
GAP_PLACED_ODB ?= $(GAP_STAGES)/3_3_place_gp.odb
GAP_RESIZED_ODB ?= $(GAP_STAGES)/3_4_place_resized.odb
GAP_SYNTH_NETLIST ?= $(GAP_STAGES)/1_2_yosys.v
GAP_NETLIST ?= build/views/sla.v
GAP_SPEF ?= build/views/sla_slow_1p08V_125C.spef
GAP_SYNTH_DIR ?= build/synth
GAP_SDC ?= constraints/sla_func.sdc
GAP_LAYER_RC ?= flow/layer_rc.tcl
GAP_COUNT ?= 20
GAP_THREADS ?= 4
GAP_PYTHON ?= python3

GAP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GAP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
GAP_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(GAP_SRAM)
GAP_SLOW_LIBS = $(GAP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(GAP_SRAM_LIBS)_slow_1p08V_125C.lib
GAP_FAST_LIBS = $(GAP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(GAP_SRAM_LIBS)_fast_1p32V_m55C.lib
GAP_LEFS = $(GAP_PLATFORM)/lef/sg13g2_stdcell.lef $(GAP_PLATFORM)/lef/$(GAP_SRAM).lef

# SESSIONS
# $(1) synthesis folder, $(2) output folder
gap_synthesis = $(SYNTH_TOOL) tools/synth_class_gap.tcl top sla sources $(1)/sources.txt include "$(RTL_INCLUDES)" \
  sdc $(GAP_SDC) sdc_dir /opt/signoff dont_use build/cells/dont_use.txt \
  libs "$(1)/lib/stdcell_slow_view.lib $(GAP_SRAM_LIBS)_slow_1p08V_125C.lib" lefs "$(SYNTH_LEFS)" \
  classes scripts/path_classes.tcl count $(GAP_COUNT) out $(2) threads $(GAP_THREADS)
# $(1) view (placed, final or netlist), $(2) output folder, $(3) further settings
gap_layout = GAP_MODE=$(1) GAP_OUT=$(2) GAP_SLOW_LIBS="$(GAP_SLOW_LIBS)" GAP_FAST_LIBS="$(GAP_FAST_LIBS)" \
  GAP_SDC=$(GAP_SDC) GAP_LAYER_RC=$(GAP_LAYER_RC) GAP_NETLIST=$(GAP_NETLIST) GAP_SPEF=$(GAP_SPEF) \
  GAP_COUNT=$(GAP_COUNT) GAP_THREADS=$(GAP_THREADS) $(3) $(PNR_TOOL) -no_init -no_splash -exit scripts/class_gap.tcl
# $(1) session folder under GAP_DIR, $(2) view, $(3) further settings
define gap_layout_session
	@rm -rf $(GAP_DIR)/$(1)
	@mkdir -p $(GAP_DIR)/$(1)
	@$(call gap_layout,$(2),$(GAP_DIR)/$(1),$(3)) > $(GAP_DIR)/$(1)/session.log 2>&1 || \
	  { tail -3 $(GAP_DIR)/$(1)/session.log; exit 1; }
	@grep -h '^CLASS GAP DONE' $(GAP_DIR)/$(1)/session.log || { tail -3 $(GAP_DIR)/$(1)/session.log; exit 1; }
endef
# $(1) final netlist, $(2) output file
gap_cells = $(GAP_PYTHON) scripts/class_gap.py cells --netlist $(1) --synthesis $(GAP_SYNTH_NETLIST) \
  $(addprefix --lef ,$(GAP_LEFS)) --out $(2)

.PHONY: measure-gap measure-gap-fault gap-synthesis gap-placed gap-cells gap-final gap-timer gap-report

measure-gap:
	@mkdir -p $(GAP_DIR)
	@start=$$(date +%s); \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gap-synthesis gap-placed gap-cells gap-final gap-timer \
	  gap-report; status=$$?; \
	echo "measure-gap: exit $$status after $$(( $$(date +%s) - start )) s, tables $(GAP_DIR)/tables.md"; \
	exit $$status

# SYNTHESIS ESTIMATE
gap-synthesis:
	@rm -rf $(GAP_DIR)/synthesis
	@mkdir -p $(GAP_DIR)/synthesis
	@$(call gap_synthesis,$(GAP_SYNTH_DIR),$(GAP_DIR)/synthesis) > $(GAP_DIR)/synthesis/session.log 2>&1 || \
	  { tail -5 $(GAP_DIR)/synthesis/session.log; exit 1; }
	@grep -h '^SYNTHESIS CLASSES DONE' $(GAP_DIR)/synthesis/session.log || { tail -3 $(GAP_DIR)/synthesis/session.log; exit 1; }
	@cmp -s $(GAP_DIR)/synthesis/sla.mapped.v $(GAP_SYNTH_DIR)/sla.mapped.v || \
	  { echo "gap: FAIL: the synthesis rerun differs from $(GAP_SYNTH_DIR)/sla.mapped.v"; exit 1; }
	@echo "gap: the synthesis rerun is equal to $(GAP_SYNTH_DIR)/sla.mapped.v"

# PLACED LAYOUT
# Global placement before design repair, and after it before any setup repair, each timed again without
# wires on the paths that the timed session wrote.
gap-placed:
	$(call gap_layout_session,placed,placed,GAP_ODB=$(GAP_PLACED_ODB))
	$(call gap_layout_session,placed_nowire,placed,GAP_ODB=$(GAP_PLACED_ODB) GAP_WIRES=0 GAP_PATHS=$(GAP_DIR)/placed/paths.tsv)
	$(call gap_layout_session,resized,placed,GAP_ODB=$(GAP_RESIZED_ODB))
	$(call gap_layout_session,resized_nowire,placed,GAP_ODB=$(GAP_RESIZED_ODB) GAP_WIRES=0 GAP_PATHS=$(GAP_DIR)/resized/paths.tsv)

# FINAL LAYOUT AND ITS REPAIR CELLS
gap-cells:
	@mkdir -p $(GAP_DIR)/repair
	@$(call gap_cells,$(GAP_NETLIST),$(GAP_DIR)/repair/cells.txt) > $(GAP_DIR)/repair/cells.log 2>&1; status=$$?; \
	  cat $(GAP_DIR)/repair/cells.log; exit $$status

gap-final:
	$(call gap_layout_session,final,final,GAP_CELLS=$(GAP_DIR)/repair/cells.txt)

# TIMER OFFSET
# The synthesis paths timed again without wires on the synthesized netlist by the place-and-route tool
gap-timer:
	$(call gap_layout_session,timer,netlist,GAP_NETLIST=$(GAP_SYNTH_DIR)/sla.v GAP_PATHS=$(GAP_DIR)/synthesis/paths.tsv)

gap-report:
	$(GAP_PYTHON) scripts/class_gap.py report --dir $(GAP_DIR) --count 3 --out $(GAP_DIR)/tables.md

# BAD INPUTS
# The final session must fail on the slow SPEF without its first net, and the repair cell list on a final
# netlist in which one rebuilt gate has a name that no flow step gives. The two run side by side.
GAP_FAULT_DIR = $(GAP_DIR)/fault
GAP_FAULT_SPEF = $(GAP_FAULT_DIR)/$(notdir $(GAP_SPEF))
GAP_FAULT_NETLIST = $(GAP_FAULT_DIR)/renamed.v
GAP_FAULT_CELL = remap152786
GAP_FAULT_RUNS = spef renamed_cell
GAP_FAULT_spef = $(call gap_layout,final,$(GAP_FAULT_DIR)/spef,GAP_SPEF=$(GAP_FAULT_SPEF) GAP_CELLS=$(GAP_DIR)/repair/cells.txt)
GAP_FAULT_renamed_cell = $(call gap_cells,$(GAP_FAULT_NETLIST),$(GAP_FAULT_DIR)/cells.txt)
GAP_FAULT_SEEN_spef = CLASS GAP FAIL: [1-9][0-9]* driver pins with loads have no parasitics
GAP_FAULT_SEEN_renamed_cell = class gap: FAIL: 1 logic cells of .* are neither synthesized nor named by a flow step, spare152786 first

measure-gap-fault:
	@test -s $(GAP_DIR)/repair/cells.txt || { echo "$@: no repair cell list of measure-gap in $(GAP_DIR)/repair"; exit 1; }
	@rm -rf $(GAP_FAULT_DIR)
	@mkdir -p $(GAP_FAULT_DIR)
	@awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(GAP_SPEF) > $(GAP_FAULT_SPEF)
	@! cmp -s $(GAP_SPEF) $(GAP_FAULT_SPEF) || { echo "$@: the SPEF was not changed"; exit 1; }
	@sed 's/\b$(GAP_FAULT_CELL)\b/spare152786/' $(GAP_NETLIST) > $(GAP_FAULT_NETLIST)
	@grep -q '\bspare152786\b' $(GAP_FAULT_NETLIST) || { echo "$@: the netlist has no $(GAP_FAULT_CELL)"; exit 1; }
	@$(foreach run,$(GAP_FAULT_RUNS),{ $(GAP_FAULT_$(run)) > $(GAP_FAULT_DIR)/$(run).log 2>&1; \
	  echo $$? > $(GAP_FAULT_DIR)/$(run).status; } & ) wait
	@failed=0; \
	$(foreach run,$(GAP_FAULT_RUNS),\
	  if [ "$$(cat $(GAP_FAULT_DIR)/$(run).status)" = 0 ]; then \
	    echo "$@: $(run): the measurement passed a bad input"; failed=1; \
	  elif grep -q -E '$(GAP_FAULT_SEEN_$(run))' $(GAP_FAULT_DIR)/$(run).log; then \
	    grep -h -E '$(GAP_FAULT_SEEN_$(run))' $(GAP_FAULT_DIR)/$(run).log | head -1; \
	  else \
	    echo "$@: $(run): the measurement failed, but not on the fault"; tail -3 $(GAP_FAULT_DIR)/$(run).log; failed=1; \
	  fi; ) \
	test $$failed = 0 && echo "$@: the measurement failed on every bad input, as it must"
