# ============================================================================
#  route.mk    Routing, finishing, hand-off views and ECO
# ============================================================================

KLAYOUT ?= klayout

export ROUTE_DB   := $(BUILD)/route/$(TOP).odb
export ECO_DB     := $(BUILD)/eco/$(TOP).odb
export SHIFT_DB   := $(BUILD)/eco_shift/$(TOP).odb
export FINAL_DB   := $(BUILD)/final/$(TOP).odb
export FINAL_DEF  := $(BUILD)/final/$(TOP).def
export FINAL_GDS  := $(BUILD)/final/$(TOP).gds
VIEWS             := $(BUILD)/views

# The final layout always comes from the ECO stages, shift first and then
# func, each of which passes its database through when it has nothing to
# repair. Shift only adds delay on scan_clk's own mux inputs and, where it
# misses, hold buffers; func then repairs what those touched.
export FINAL_SOURCE_DB := $(ECO_DB)

# ----------------------------------------------------------------------------
#  Stage inputs
# ----------------------------------------------------------------------------

ROUTE_INPUTS := $(CTS_DB) $(KIT_VIEWS) flow/route.tcl flow/corners.tcl constraints/func.sdc flow/settings.mk
SHIFT_INPUTS := $(ROUTE_DB) $(KIT_VIEWS) flow/eco.tcl flow/corners.tcl $(ECO_SHIFT_EDITS) \
                constraints/shift.sdc flow/settings.mk
ECO_INPUTS   := $(SHIFT_DB) $(KIT_VIEWS) flow/eco.tcl flow/slack_check.tcl flow/corners.tcl \
                constraints/func.sdc constraints/shift.sdc flow/settings.mk \
                $(ECO_EDITS) $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef))
FINAL_INPUTS := $(FINAL_SOURCE_DB) flow/final.tcl flow/settings.mk
GDS_INPUTS   := $(FINAL_DB) $(KIT_VIEWS) flow/gds.py flow/settings.mk
VIEWS_INPUTS := $(FINAL_DB) $(KIT_VIEWS) flow/views.tcl constraints/func.sdc constraints/shift.sdc \
                flow/settings.mk

$(STAMPS)/route: $(ROUTE_INPUTS) FORCE
$(STAMPS)/eco:   $(ECO_INPUTS) FORCE
$(STAMPS)/eco_shift: $(SHIFT_INPUTS) FORCE
$(STAMPS)/final: $(FINAL_INPUTS) FORCE
$(STAMPS)/gds:   $(GDS_INPUTS) FORCE
$(STAMPS)/views: $(VIEWS_INPUTS) FORCE

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------

.PHONY: route eco eco-shift final views

route: $(ROUTE_DB)

eco: $(ECO_DB)

eco-shift: $(SHIFT_DB)

final: $(FINAL_GDS) $(BUILD)/final/layout.png

views: $(VIEWS)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

$(ROUTE_DB): $(STAMPS)/route
	mkdir -p $(BUILD)/route
	/usr/bin/time -v -o $(BUILD)/route/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/route/route.log flow/route.tcl

# Shift balance and hold on the routed database
$(SHIFT_DB): $(STAMPS)/eco_shift
	mkdir -p $(BUILD)/eco_shift
	/usr/bin/time -v -o $(BUILD)/eco_shift/time.log \
	  env ECO_MODE=shift ECO_SOURCE_DB=$(ROUTE_DB) ECO_FOLDER=$(BUILD)/eco_shift \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco_shift/eco.log flow/eco.tcl

# Slew, setup and hold in func, then shift slack again on the result
$(ECO_DB): $(STAMPS)/eco
	mkdir -p $(BUILD)/eco
	/usr/bin/time -v -o $(BUILD)/eco/time.log \
	  env ECO_MODE=func ECO_SOURCE_DB=$(SHIFT_DB) ECO_FOLDER=$(BUILD)/eco \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco/eco.log flow/eco.tcl
	env CHECK_MODE=shift CHECK_DB=$(ECO_DB) CHECK_FOLDER=$(BUILD)/eco/shift \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco/shift_check.log flow/slack_check.tcl || \
	  { rm -f $(ECO_DB); exit 1; }

$(FINAL_DB): $(STAMPS)/final
	mkdir -p $(BUILD)/final
	/usr/bin/time -v -o $(BUILD)/final/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/final/final.log flow/final.tcl

# ----------------------------------------------------------------------------
#  GDS and picture
# ----------------------------------------------------------------------------

$(FINAL_GDS) $(BUILD)/final/layout.png &: $(STAMPS)/gds
	/usr/bin/time -v -o $(BUILD)/final/gds_time.log \
	  env FINAL_DEF_IN=$(FINAL_DEF) FINAL_PICTURE=$(BUILD)/final/layout.png \
	  $(KLAYOUT) -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------

# Abstract, netlist and every corner's SPEF come from one session, then each
# corner's Liberty from a session of its own.
$(VIEWS)/$(TOP).lef: $(STAMPS)/views
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	sed -e '/set_driving_cell/d' constraints/func.sdc > $(VIEWS)/func_model.sdc
	env VIEW_CORNER=layout /usr/bin/time -v -o $(VIEWS)/time_layout.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(VIEWS)/layout.log flow/views.tcl

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).lef
	env VIEW_CORNER=$* /usr/bin/time -v -o $(VIEWS)/time_$*.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(VIEWS)/liberty_$*.log flow/views.tcl
