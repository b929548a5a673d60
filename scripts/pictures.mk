# LAYOUT PICTURES
# Placement by unit, signal routing and routing congestion of the final layout, drawn from its DEF.
PICTURES_DIR ?= build/pictures
PICTURES_DEF ?= build/flow/sla.def
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
PICTURES := $(addprefix $(PICTURES_DIR)/,layout.png layout_routed.png congestion.png)

.PHONY: pictures
pictures: $(PICTURES)

$(PICTURES) &: scripts/pictures.py $(PICTURES_DEF)
	$(PICTURES_PYTHON) scripts/pictures.py --def $(PICTURES_DEF) $(addprefix --lef ,$(PICTURES_LEFS)) \
	  --routed-width 900 --out $(PICTURES_DIR)
