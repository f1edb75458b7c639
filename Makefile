# ============================================================================
#  Makefile    Build of sunchales_xip from RTL through placement
# ============================================================================

export TOP   := sunchales_xip
export BUILD := build
PYTHON       := python3

include flow/settings.mk

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
export FLOORPLAN_DB  := $(BUILD)/floorplan/$(TOP).odb
export SCAN_DB       := $(BUILD)/scan/$(TOP).odb
export PLACE_DB      := $(BUILD)/place/$(TOP).odb
export PLACE_DEF     := $(BUILD)/place/$(TOP).def
KIT_VIEWS            := $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

include tools/tools.mk

.PHONY: synth floorplan scan place picture early check clean

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

scan: $(SCAN_DB)

place: $(PLACE_DB) $(BUILD)/place/placed.png

picture: $(BUILD)/place/placed.png

early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --out $(BUILD)/early --early $(PLACE_DEF)

check: $(PLACE_DB)
	$(PYTHON) flow/check_floorplan.py $(PLACE_DEF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/kit $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/place $(BUILD)/early

# ----------------------------------------------------------------------------
#  Run-time SRAM views
# ----------------------------------------------------------------------------

$(KIT_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(KIT_DIR)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(KIT_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(KIT_DIR)
	sed -e '/DIRECTION INPUT/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

$(BUILD)/place/placed.png: $(PLACE_DB) flow/picture.py
	$(PYTHON) flow/picture.py > $(BUILD)/place/picture.log 2>&1
