# ============================================================================
#  route.mk    Routing, finishing, hand-off views and ECO
# ============================================================================

KLAYOUT ?= klayout

export ROUTE_DB   := $(BUILD)/route/$(TOP).odb
export ECO_DB     := $(BUILD)/eco/$(TOP).odb
export TRIM_DB    := $(BUILD)/eco_trim/$(TOP).odb
export SHIFT_DB   := $(BUILD)/eco_shift/$(TOP).odb
export FINAL_DB   := $(BUILD)/final/$(TOP).odb
export FINAL_DEF  := $(BUILD)/final/$(TOP).def
export FINAL_GDS  := $(BUILD)/final/$(TOP).gds
export VIEWS      := $(BUILD)/views

# The final layout always comes from the ECO stages, shift first, then func
# and then the clk_mem trim, each of which passes its database through when
# it has nothing to repair. Shift only adds delay on scan_clk's own mux
# inputs and, where it misses, hold buffers; func then repairs what those
# touched, and the trim takes the latest clk_mem sinks that the func ECO's
# balance left past ECO_TRIM_LATEST (the 4.0 ns insertion limit at ss with
# the 5% late derate, as the balance's arrivals count it) back to it where
# it can, trying at most ECO_TRIM_ROUNDS rounds and taking a step of
# ECO_TRIM_STEP or more where the limit is out of reach.
export ANTENNA_DB      := $(BUILD)/eco_antenna/$(TOP).odb
export HOLES_DB        := $(BUILD)/eco_holes/$(TOP).odb
export FINAL_SOURCE_DB := $(HOLES_DB)
export ECO_TRIM_LATEST := 4.0
export ECO_TRIM_STEP   := 0.01
export ECO_TRIM_ROUNDS := 3

# ----------------------------------------------------------------------------
#  Stage inputs
# ----------------------------------------------------------------------------

ROUTE_INPUTS := $(CTS_DB) $(KIT_VIEWS) flow/route.tcl flow/corners.tcl constraints/func.sdc flow/settings.mk
SHIFT_INPUTS := $(ROUTE_DB) $(KIT_VIEWS) flow/eco.tcl flow/corners.tcl flow/eco_clock_slew.tcl $(ECO_SHIFT_EDITS) \
                constraints/shift.sdc flow/settings.mk
ECO_INPUTS   := $(SHIFT_DB) $(KIT_VIEWS) flow/eco.tcl flow/slack_check.tcl flow/corners.tcl flow/eco_clock_slew.tcl \
                constraints/func.sdc constraints/shift.sdc flow/settings.mk \
                $(ECO_EDITS) $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef))
TRIM_INPUTS  := $(ECO_DB) $(KIT_VIEWS) flow/eco_trim.tcl flow/eco_clock_trim.tcl flow/corners.tcl \
                flow/slack_check.tcl constraints/func.sdc constraints/shift.sdc flow/settings.mk flow/route.mk
ANTENNA_INPUTS := $(TRIM_DB) $(KIT_VIEWS) flow/antenna_check.tcl flow/eco_antenna.tcl flow/settings.mk
HOLES_INPUTS := $(ANTENNA_DB) $(KIT_VIEWS) flow/holes.py flow/eco_holes.tcl flow/settings.mk
FINAL_INPUTS := $(FINAL_SOURCE_DB) flow/final.tcl flow/settings.mk
GDS_INPUTS   := $(FINAL_DB) $(KIT_VIEWS) flow/gds.py flow/settings.mk
VIEWS_INPUTS := $(FINAL_DB) $(KIT_VIEWS) flow/views.tcl flow/view_sdc.tcl constraints/func.sdc \
                constraints/shift.sdc flow/settings.mk

$(STAMPS)/route: $(ROUTE_INPUTS) FORCE
$(STAMPS)/eco:   $(ECO_INPUTS) FORCE
$(STAMPS)/eco_shift: $(SHIFT_INPUTS) FORCE
$(STAMPS)/eco_trim: $(TRIM_INPUTS) FORCE
$(STAMPS)/eco_antenna: $(ANTENNA_INPUTS) FORCE
$(STAMPS)/eco_holes: $(HOLES_INPUTS) FORCE
$(STAMPS)/final: $(FINAL_INPUTS) FORCE
$(STAMPS)/gds:   $(GDS_INPUTS) FORCE
$(STAMPS)/views: $(VIEWS_INPUTS) FORCE

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------

.PHONY: route eco eco-shift eco-trim final views

route: $(ROUTE_DB)

eco: $(ECO_DB)

eco-shift: $(SHIFT_DB)

eco-trim: $(TRIM_DB)

final: $(FINAL_GDS) $(BUILD)/final/layout.png

VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))

views: $(VIEW_FILES)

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

# clk_mem trim on the func ECO's result, then shift slack again
$(TRIM_DB): $(STAMPS)/eco_trim
	mkdir -p $(BUILD)/eco_trim
	/usr/bin/time -v -o $(BUILD)/eco_trim/time.log \
	  env TRIM_SOURCE_DB=$(ECO_DB) TRIM_FOLDER=$(BUILD)/eco_trim \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco_trim/eco.log flow/eco_trim.tcl
	env CHECK_MODE=shift CHECK_DB=$(TRIM_DB) CHECK_FOLDER=$(BUILD)/eco_trim/shift \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco_trim/shift_check.log flow/slack_check.tcl || \
	  { rm -f $(TRIM_DB); exit 1; }

# Diodes at the pins that sign-off's antenna check finds on the trim result,
# then a buffer at each pin that the check still finds, and the check once
# more, which must find none
antenna_check = env ANTENNA_DEF=$(1) ANTENNA_FOLDER=$(2) \
                openroad -no_splash -exit flow/antenna_check.tcl > $(2)/check.log 2>&1

$(ANTENNA_DB): $(STAMPS)/eco_antenna
	rm -rf $(BUILD)/eco_antenna
	mkdir -p $(BUILD)/eco_antenna/again $(BUILD)/eco_antenna/last
	$(call antenna_check,$(BUILD)/eco_trim/$(TOP).def,$(BUILD)/eco_antenna)
	/usr/bin/time -v -o $(BUILD)/eco_antenna/time.log \
	  env ANTENNA_FIX=diodes ANTENNA_IN_DB=$(TRIM_DB) ANTENNA_PINS=$(BUILD)/eco_antenna/pins.txt \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco_antenna/eco.log flow/eco_antenna.tcl
	$(call antenna_check,$(BUILD)/eco_antenna/$(TOP).def,$(BUILD)/eco_antenna/again)
	env ANTENNA_FIX=buffers ANTENNA_IN_DB=$(ANTENNA_DB) ANTENNA_PINS=$(BUILD)/eco_antenna/again/pins.txt \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco_antenna/buffers.log flow/eco_antenna.tcl
	$(call antenna_check,$(BUILD)/eco_antenna/$(TOP).def,$(BUILD)/eco_antenna/last)
	grep -h "antenna nets" $(BUILD)/eco_antenna/check.log $(BUILD)/eco_antenna/again/check.log \
	  $(BUILD)/eco_antenna/last/check.log
	test ! -s $(BUILD)/eco_antenna/last/pins.txt || { rm -f $@; exit 1; }

# Holes below the minimum hole area, which the router does not check, are
# listed from the antenna stage's DEF and closed with a patch of their net;
# the result is read again and must have none.
$(HOLES_DB): $(STAMPS)/eco_holes
	mkdir -p $(BUILD)/eco_holes
	env HOLES_DEF_IN=$(BUILD)/eco_antenna/$(TOP).def HOLES_OUT=$(BUILD)/eco_holes/holes.txt \
	  $(KLAYOUT) -zz -r flow/holes.py > $(BUILD)/eco_holes/holes.log 2>&1 || \
	  { cat $(BUILD)/eco_holes/holes.log; exit 1; }
	/usr/bin/time -v -o $(BUILD)/eco_holes/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/eco_holes/eco.log flow/eco_holes.tcl
	env HOLES_DEF_IN=$(BUILD)/eco_holes/$(TOP).def HOLES_OUT=$(BUILD)/eco_holes/after.txt HOLES_EXPECT_NONE=1 \
	  $(KLAYOUT) -zz -r flow/holes.py > $(BUILD)/eco_holes/after.log 2>&1 || \
	  { cat $(BUILD)/eco_holes/after.log; rm -f $@; exit 1; }
	cat $(BUILD)/eco_holes/holes.log $(BUILD)/eco_holes/after.log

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
# corner's Liberty and each mode's SDC at each corner from a session of its
# own. The Liberty is timed without the SDC's driving cells, which would
# otherwise count into every arc of the model.
$(VIEWS)/$(TOP).lef: $(STAMPS)/views
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	sed -e '/set_driving_cell/d' constraints/func.sdc > $(VIEWS)/func_model.sdc
	env VIEW_CORNER=layout /usr/bin/time -v -o $(VIEWS)/time_layout.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(VIEWS)/layout.log flow/views.tcl

$(VIEWS)/$(TOP).gds: $(VIEWS)/$(TOP).lef $(FINAL_GDS)
	cp $(FINAL_GDS) $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).lef
	env VIEW_CORNER=$* /usr/bin/time -v -o $(VIEWS)/time_$*.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(VIEWS)/liberty_$*.log flow/views.tcl

view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(patsubst $(call view_mode,$(1))_%,%,$(1))

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP).lef
	env VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  $(PNR_CMD) $(PNR_OPTS) -log $(VIEWS)/sdc_$*.log flow/view_sdc.tcl

# ----------------------------------------------------------------------------
#  View check
# ----------------------------------------------------------------------------

# The views are read back in the timer: the block's own SDC once for each
# mode, the netlist with each view SDC and SPEF, and each corner's model in
# a top of its own.
STA        ?= sta
VIEW_CHECK := $(BUILD)/views_check
view_check  = env CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_OUT=$(VIEW_CHECK) \
              $(STA) -no_splash -exit flow/views_check.tcl > $(VIEW_CHECK)/$(1)_$(2)_$(3).log 2>&1

define newline


endef

.PHONY: views-check

views-check: $(VIEW_FILES)
	rm -rf $(VIEW_CHECK)
	mkdir -p $(VIEW_CHECK)
	$(foreach mode,$(VIEW_MODES),$(call view_check,block,$(mode),$(firstword $(VIEW_CORNERS)))$(newline))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_check,flat,$(mode),$(corner))$(newline)))
	$(foreach corner,$(VIEW_CORNERS),$(call view_check,model,func,$(corner))$(newline))
	$(PYTHON) flow/views_check.py $(VIEW_CHECK) --views $(VIEWS) --top $(TOP) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS)

# ----------------------------------------------------------------------------
#  Clock table
# ----------------------------------------------------------------------------

# The hand-off's clock table is measured on the final layout with the views'
# SPEF. A missed limit stands in the table and fails only make signoff.
CLOCK_TABLE := doc/clock_table.rst

.PHONY: clock_table

clock_table: CLOCK_DB        := $(FINAL_DB)
clock_table: CLOCK_OUT       := $(BUILD)/clock_table
clock_table: CLOCK_SPEF_SLOW := $(VIEWS)/$(TOP)_ss_100C_1v60.spef
clock_table: CLOCK_SPEF_FAST := $(VIEWS)/$(TOP)_ff_n40C_1v95.spef

clock_table: $(FINAL_DB) $(VIEWS)/$(TOP).lef
	$(clock_sessions)
	-$(PYTHON) flow/clock_report.py $(CLOCK_OUT) --database $(CLOCK_DB) --run "$(CLOCK_RUN)" $(CLOCK_LIMITS)
	cp $(CLOCK_OUT)/clock_table.rst $(CLOCK_TABLE)
