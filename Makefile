# ============================================================================
#  Makefile    Build of sunchales_xip from RTL through placement
# ============================================================================

export TOP   := sunchales_xip
export BUILD := build
PYTHON       := python3
STAMPS       := $(BUILD)/stamps

include flow/settings.mk

.DELETE_ON_ERROR:

design       = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))' 2>/dev/null)
RTL_FILES   := $(call design,d["files"])
CLOCK_PORTS := $(call design,c["port"] for c in d["clocks"])

export SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
export FLOORPLAN_DB  := $(BUILD)/floorplan/$(TOP).odb
export SCAN_DB       := $(BUILD)/scan/$(TOP).odb
export PLACE_DB      := $(BUILD)/place/$(TOP).odb
export PLACE_DEF     := $(BUILD)/place/$(TOP).def
KIT_VIEWS            := $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

include tools/tools.mk
include flow/scan.mk
include model/model.mk
include flow/cts.mk
include flow/route.mk

# ----------------------------------------------------------------------------
#  Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes.
SYNTH_INPUTS     := $(SYNTH_SCRIPT) $(RTL_FILES) design.json constraints/func.sdc flow/settings.mk
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(KIT_VIEWS) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl \
                    constraints/func.sdc flow/settings.mk
SCAN_INPUTS      := $(FLOORPLAN_DB) flow/scan_swap.tcl flow/settings.mk
PLACE_INPUTS     := $(SCAN_DB) $(KIT_VIEWS) flow/place.tcl constraints/func.sdc flow/settings.mk
PICTURE_INPUTS   := $(PLACE_DB) flow/picture.py

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan scan place picture early check equiv ci clean FORCE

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
	rm -rf $(BUILD)/synth $(BUILD)/kit $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/place \
	       $(BUILD)/early $(BUILD)/equiv $(BUILD)/ci $(STAMPS)

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

CI_TIMES := $(BUILD)/ci/times.log
timed     = /usr/bin/time -a -o $(CI_TIMES) -f '%e s  %C'

# The sign-off bench runs first, because it finds a fault of the RTL in
# seconds, ahead of the layout.
ci:
	rm -rf $(BUILD)/ci
	mkdir -p $(BUILD)/ci
	$(timed) signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/ci/bench
	$(timed) $(PYTHON) -m pytest -q tests
	$(timed) $(MAKE) place
	$(timed) $(MAKE) check
	$(timed) $(MAKE) early
	$(timed) $(MAKE) equiv
	cat $(CI_TIMES)

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

$(STAMPS)/synth:     $(SYNTH_INPUTS) FORCE
$(STAMPS)/floorplan: $(FLOORPLAN_INPUTS) FORCE
$(STAMPS)/scan:      $(SCAN_INPUTS) FORCE
$(STAMPS)/place:     $(PLACE_INPUTS) FORCE
$(STAMPS)/picture:   $(PICTURE_INPUTS) FORCE

$(STAMPS)/%:
	@$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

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

$(BUILD)/place/placed.png: $(STAMPS)/picture
	$(PYTHON) flow/picture.py > $(BUILD)/place/picture.log 2>&1
