# SYNTHESIS WITH GATESYN
SYNTH_DIR := build/synth
# The synthesis tool, as scripts outside this folder call it
SYNTH_TOOL = gatesyn
SYNTH_THREADS ?= 4
SYNTH_TOP := sla
SYNTH_SDC := constraints/sla_func.sdc

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIB_SLOW := $(KIT_REF)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
SYNTH_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT_REF)/sg13g2_sram/lef/$(SRAM_MACRO).lef

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')

.PHONY: synth FORCE

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v $(SYNTH_DIR)/cell_counts.txt $(SYNTH_DIR)/audit.txt

# Content hash of everything synthesis reads: the netlist is rebuilt only when this changes.
SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl scripts/scan_flops.py \
                build/cells/approved.txt build/cells/dont_use.txt $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW) $(SYNTH_LEFS)

$(SYNTH_DIR)/inputs.sha256: FORCE build/cells/approved.txt
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); gatesyn --version; echo threads $(SYNTH_THREADS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SCAN FLOP VIEW
$(SYNTH_DIR)/lib/stdcell_slow_view.lib: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	python3 scripts/scan_flops.py view --liberty $(CELL_LIB_SLOW) --approved build/cells/approved.txt \
	  --out $@ --pins $(SYNTH_DIR)/lib/scan_pins.txt

# MAPPING
$(SYNTH_DIR)/$(SYNTH_TOP).mapped.v: $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/lib/stdcell_slow_view.lib
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/sources.txt
	rm -rf $@ $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl top $(SYNTH_TOP) sources $(SYNTH_DIR)/sources.txt include "$(RTL_INCLUDES)" \
	  sdc $(SYNTH_SDC) sdc_dir /opt/signoff dont_use build/cells/dont_use.txt \
	  libs "$(SYNTH_DIR)/lib/stdcell_slow_view.lib $(SRAM_LIB_SLOW)" lefs "$(SYNTH_LEFS)" \
	  out $(SYNTH_DIR) threads $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' $(SYNTH_DIR)/synth.log

# SCAN PINS AND SHARED TIES
$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DIR)/$(SYNTH_TOP).mapped.v
	python3 scripts/scan_flops.py tie --netlist $< --pins $(SYNTH_DIR)/lib/scan_pins.txt --fanout 8 --out $@

# COUNTS AND AUDIT
$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_DIR)/$(SYNTH_TOP).v scripts/cell_counts.py
	python3 scripts/cell_counts.py --netlist $(SYNTH_DIR)/$(SYNTH_TOP).hier.v --top $(SYNTH_TOP) \
	  --lib $(CELL_LIB_SLOW) --macro $(SRAM_MACRO) --out $@
	python3 scripts/cell_counts.py --netlist $(SYNTH_DIR)/$(SYNTH_TOP).v --top $(SYNTH_TOP) \
	  --lib $(CELL_LIB_SLOW) --macro $(SRAM_MACRO) | tail -1 | sed 's/^/final netlist, scan pins tied: /' >> $@

$(SYNTH_DIR)/audit.txt: $(SYNTH_DIR)/$(SYNTH_TOP).v scripts/audit_cells.py build/cells/approved.txt
	python3 scripts/audit_cells.py --approved build/cells/approved.txt --macro $(SRAM_MACRO) \
	  --netlist $< --top $(SYNTH_TOP) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# EQUIVALENCE WITH EQCHECK
# A netlist of the flow is checked with EQ_NETLIST and EQ_NAME set. Once the chains are stitched,
# EQ_SCAN_STITCHED=1 takes scan_out off both designs, since only the netlist drives it then.
# With EQ_GOLDEN set to a netlist, that netlist is the golden in place of the RTL and the synthesis hints
# are left out: the routed netlist is proved equal to synthesis's, which the synth run proves equal to the
# RTL. Proved against the RTL in one step, the routed netlist of the function fixes ended without an
# answer after 900 s, with and without both resets named, where each of the two steps takes about a
# minute (run 018).
# eqcheck refuses paths through links, and build/ is one, so it runs in the real folder.
EQ_NETLIST ?= $(SYNTH_DIR)/$(SYNTH_TOP).v
EQ_NAME ?= synth
EQ_SCAN_STITCHED ?= 0
EQ_WALL_S ?= 900
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_GOLDEN ?=
EQ_DIR = $(SYNTH_DIR)/equivalence/$(EQ_NAME)

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/$(SYNTH_TOP).mapped.v tools/eqcheck/sla.yaml.in $(EQ_GOLDEN)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
ifeq ($(EQ_GOLDEN),)
	gatesyn ref --top $(SYNTH_TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) $(addprefix -I ,$(RTL_INCLUDES)) \
	  $(if $(filter 1,$(EQ_SCAN_STITCHED)),--remove-port scan_out) --findings $(EQ_DIR)/in/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	grep -v '^wire ' $(EQ_DIR)/in/ref.findings | cut -d' ' -f1 | sort | uniq -c
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	sed -e 's#@TOP@#$(SYNTH_TOP)#' -e 's#@CELL_LIB@#$(CELL_LIB_SLOW)#' -e 's#@SRAM_LIB@#$(SRAM_LIB_SLOW)#' \
	  -e 's#@THREADS@#$(SYNTH_THREADS)#' -e 's#@WALL_S@#$(EQ_WALL_S)#' tools/eqcheck/sla.yaml.in > $(EQ_DIR)/job.yaml
else
ifeq ($(EQ_SCAN_STITCHED),1)
	python3 tools/eqcheck/remove_ports.py --netlist $(EQ_GOLDEN) --top $(SYNTH_TOP) --port scan_out --out $(EQ_DIR)/in/ref.v
else
	cp $(EQ_GOLDEN) $(EQ_DIR)/in/ref.v
endif
	: > $(EQ_DIR)/in/ref.v.boxes
	sed -e 's#@TOP@#$(SYNTH_TOP)#' -e 's#@CELL_LIB@#$(CELL_LIB_SLOW)#' -e 's#@SRAM_LIB@#$(SRAM_LIB_SLOW)#' \
	  -e 's#@THREADS@#$(SYNTH_THREADS)#' -e 's#@WALL_S@#$(EQ_WALL_S)#' -e '/^hints:/d' tools/eqcheck/sla.yaml.in \
	  > $(EQ_DIR)/job.yaml
endif
ifeq ($(EQ_SCAN_STITCHED),1)
	python3 tools/eqcheck/remove_ports.py --netlist $(EQ_NETLIST) --top $(SYNTH_TOP) --port scan_out --out $(EQ_DIR)/in/net.v
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
endif
	(cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	  grep -h 'Verdict' $(EQ_DIR)/eqcheck.log || tail -5 $(EQ_DIR)/eqcheck.out; exit $$status
