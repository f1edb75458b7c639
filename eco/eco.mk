# ============================================================================
#  eco.mk    ECO 1 on the routed release 1.1 database
# ============================================================================

# ECO 1 lets no fill that was running at a CTRL.CACHE_INV set its line
# valid. The RTL and the bench of release 1.1 stay as they are. The patches
# below are applied to a copy of the project, which is synthesized and
# simulated as a project of its own, and the layout of release 1.1 is then
# edited to match that netlist.

ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_BUILD   := $(abspath $(ECO1))/build
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_COPIED  := rtl tb tools flow constraints model tests eco design.json Makefile
ECO1_SYNTH   := $(ECO1_BUILD)/synth/$(TOP).v

# A new gate moves in the second placement pass when its nets centre this
# far from its first site.
export ECO1_MOVE_UM := 20

# A new cell takes size 2 when the nets it drives span more than
# ECO1_SIZE2_UM of half perimeter, and size 4 beyond ECO1_SIZE4_UM.
export ECO1_SIZE2_UM := 60
export ECO1_SIZE4_UM := 150

# A new gate's input that lies farther than ECO1_TAP_UM from the driver of
# its net is fed through a new ECO1_TAP_BUFFER beside that driver.
export ECO1_TAP_UM     := 40
export ECO1_TAP_BUFFER := sky130_fd_sc_hd__buf_2

# ----------------------------------------------------------------------------
#  Patched copy
# ----------------------------------------------------------------------------

ECO1_COPY_INPUTS := $(ECO1_PATCHES) $(sort $(shell find $(ECO1_COPIED) -type f 2>/dev/null))

$(STAMPS)/eco1_copy: $(ECO1_COPY_INPUTS) FORCE

$(ECO1_SRC)/design.json: $(STAMPS)/eco1_copy
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# ----------------------------------------------------------------------------
#  Synthesis of the copy
# ----------------------------------------------------------------------------

.PHONY: eco1-copy eco1-synth

eco1-copy: $(ECO1_SRC)/design.json $(ECO1)/design.json

eco1-synth: $(ECO1_SRC)/design.json
	$(MAKE) -C $(ECO1_SRC) synth BUILD=$(ECO1_BUILD)

# ----------------------------------------------------------------------------
#  Edit list
# ----------------------------------------------------------------------------

# The edit list compares the patched copy's netlist with the netlist of
# release 1.1's final layout, which the hand-off views hold.
ECO1_OLD_NETLIST := $(VIEWS)/$(TOP).v
ECO1_LIBERTY     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO1_EDITS       := $(ECO1)/derive/edits.tcl

$(ECO1_OLD_NETLIST): $(VIEWS)/$(TOP).lef ;

$(ECO1_SYNTH): $(ECO1_SRC)/design.json FORCE
	$(MAKE) -C $(ECO1_SRC) synth BUILD=$(ECO1_BUILD)

$(STAMPS)/eco1_derive: $(ECO1_SYNTH) $(ECO1_OLD_NETLIST) eco/derive.py FORCE

$(ECO1_EDITS): $(STAMPS)/eco1_derive
	rm -rf $(ECO1)/derive
	mkdir -p $(ECO1)/derive
	$(PYTHON) eco/derive.py $(ECO1_OLD_NETLIST) $(ECO1_SYNTH) $(ECO1_LIBERTY) $(ECO1)/derive \
	  > $(ECO1)/derive/derive.log 2>&1 || { tail -20 $(ECO1)/derive/derive.log; exit 1; }
	cat $(ECO1)/derive/derive.log

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

ECO1_LAYOUT_DB  := $(ECO1)/layout/$(TOP).odb
ECO1_ANTENNA_DB := $(ECO1)/eco_antenna/$(TOP).odb
ECO1_HOLES_DB   := $(ECO1)/eco_holes/$(TOP).odb
ECO1_FINAL_DB   := $(ECO1)/final/$(TOP).odb
ECO1_FINAL_DEF  := $(ECO1)/final/$(TOP).def
ECO1_FINAL_GDS  := $(ECO1)/final/$(TOP).gds
ECO1_CHAINS     := $(ECO1)/layout/scan_chains.tsv
ECO1_VIEWS      := $(ECO1)/views

$(STAMPS)/eco1_layout: $(ECO1_EDITS) $(FINAL_DB) $(SCAN_CHAINS) $(KIT_VIEWS) eco/layout.tcl \
                       flow/corners.tcl flow/slack_check.tcl constraints/func.sdc constraints/shift.sdc \
                       flow/settings.mk FORCE
$(STAMPS)/eco1_antenna: $(ECO1_LAYOUT_DB) $(KIT_VIEWS) flow/antenna_check.tcl flow/eco_antenna.tcl \
                        flow/settings.mk FORCE
$(STAMPS)/eco1_holes: $(ECO1_ANTENNA_DB) $(KIT_VIEWS) flow/holes.py flow/eco_holes.tcl flow/settings.mk FORCE
$(STAMPS)/eco1_final: $(ECO1_HOLES_DB) flow/final.tcl flow/settings.mk FORCE
$(STAMPS)/eco1_gds: $(ECO1_FINAL_DB) $(KIT_VIEWS) flow/gds.py flow/settings.mk FORCE

# Edits, placement in fill sites and routing of the touched nets, then the
# shift slack of the result
$(ECO1_LAYOUT_DB): $(STAMPS)/eco1_layout
	rm -rf $(ECO1)/layout
	mkdir -p $(ECO1)/layout
	/usr/bin/time -v -o $(ECO1)/layout/time.log \
	  env ECO1_SOURCE_DB=$(FINAL_DB) ECO1_EDITS=$(ECO1_EDITS) ECO1_FOLDER=$(ECO1)/layout \
	  ECO1_CHAINS_IN=$(SCAN_CHAINS) \
	  $(PNR_CMD) $(PNR_OPTS) -log $(ECO1)/layout/layout.log eco/layout.tcl
	env CHECK_MODE=shift CHECK_DB=$@ CHECK_FOLDER=$(ECO1)/layout/shift \
	  $(PNR_CMD) $(PNR_OPTS) -log $(ECO1)/layout/shift_check.log flow/slack_check.tcl || \
	  { rm -f $@; exit 1; }

# The antenna, hole and finishing stages of the base flow, on the ECO layout
$(ECO1_ANTENNA_DB): $(STAMPS)/eco1_antenna
	mkdir -p $(ECO1)/eco_antenna
	env ANTENNA_DEF=$(ECO1)/layout/$(TOP).def ANTENNA_FOLDER=$(ECO1)/eco_antenna \
	  openroad -no_splash -exit flow/antenna_check.tcl > $(ECO1)/eco_antenna/check.log 2>&1
	/usr/bin/time -v -o $(ECO1)/eco_antenna/time.log \
	  env BUILD=$(ECO1) ECO_DB=$(ECO1_LAYOUT_DB) \
	  $(PNR_CMD) $(PNR_OPTS) -log $(ECO1)/eco_antenna/eco.log flow/eco_antenna.tcl

$(ECO1_HOLES_DB): $(STAMPS)/eco1_holes
	mkdir -p $(ECO1)/eco_holes
	env HOLES_DEF_IN=$(ECO1)/eco_antenna/$(TOP).def HOLES_OUT=$(ECO1)/eco_holes/holes.txt \
	  $(KLAYOUT) -zz -r flow/holes.py > $(ECO1)/eco_holes/holes.log 2>&1 || \
	  { cat $(ECO1)/eco_holes/holes.log; exit 1; }
	env BUILD=$(ECO1) ANTENNA_DB=$(ECO1_ANTENNA_DB) \
	  $(PNR_CMD) $(PNR_OPTS) -log $(ECO1)/eco_holes/eco.log flow/eco_holes.tcl
	env HOLES_DEF_IN=$(ECO1)/eco_holes/$(TOP).def HOLES_OUT=$(ECO1)/eco_holes/after.txt HOLES_EXPECT_NONE=1 \
	  $(KLAYOUT) -zz -r flow/holes.py > $(ECO1)/eco_holes/after.log 2>&1 || \
	  { cat $(ECO1)/eco_holes/after.log; rm -f $@; exit 1; }
	cat $(ECO1)/eco_holes/holes.log $(ECO1)/eco_holes/after.log

$(ECO1_FINAL_DB): $(STAMPS)/eco1_final
	mkdir -p $(ECO1)/final
	env BUILD=$(ECO1) FINAL_SOURCE_DB=$(ECO1_HOLES_DB) \
	  $(PNR_CMD) $(PNR_OPTS) -log $(ECO1)/final/final.log flow/final.tcl

$(ECO1_FINAL_GDS) $(ECO1)/final/layout.png &: $(STAMPS)/eco1_gds
	env FINAL_DEF_IN=$(ECO1_FINAL_DEF) FINAL_GDS=$(ECO1_FINAL_GDS) FINAL_PICTURE=$(ECO1)/final/layout.png \
	  $(KLAYOUT) -zz -r flow/gds.py > $(ECO1)/final/gds.log 2>&1

# ----------------------------------------------------------------------------
#  Hand-off views of the ECO layout
# ----------------------------------------------------------------------------

# As for release 1.1: one session for the abstract, netlist and SPEF, then
# one for each corner's Liberty and for each mode's SDC at each corner.
ECO1_VIEW_FILES := $(ECO1_VIEWS)/$(TOP).gds $(ECO1_VIEWS)/$(TOP).lef \
                   $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(TOP)_$(corner).lib) \
                   $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
eco1_views_env = env VIEWS=$(ECO1_VIEWS) FINAL_DB=$(ECO1_FINAL_DB)

$(STAMPS)/eco1_views: $(ECO1_FINAL_DB) $(KIT_VIEWS) flow/views.tcl flow/view_sdc.tcl constraints/func.sdc \
                      constraints/shift.sdc flow/settings.mk FORCE

$(ECO1_VIEWS)/$(TOP).lef: $(STAMPS)/eco1_views
	rm -rf $(ECO1_VIEWS)
	mkdir -p $(ECO1_VIEWS)
	sed -e '/set_driving_cell/d' constraints/func.sdc > $(ECO1_VIEWS)/func_model.sdc
	$(eco1_views_env) VIEW_CORNER=layout $(PNR_CMD) $(PNR_OPTS) -log $(ECO1_VIEWS)/layout.log flow/views.tcl

$(ECO1_VIEWS)/$(TOP).v: $(ECO1_VIEWS)/$(TOP).lef ;

$(ECO1_VIEWS)/$(TOP).gds: $(ECO1_VIEWS)/$(TOP).lef $(ECO1_FINAL_GDS)
	cp $(ECO1_FINAL_GDS) $@

$(ECO1_VIEWS)/$(TOP)_%.lib: $(ECO1_VIEWS)/$(TOP).lef
	$(eco1_views_env) VIEW_CORNER=$* $(PNR_CMD) $(PNR_OPTS) -log $(ECO1_VIEWS)/liberty_$*.log flow/views.tcl

$(ECO1_VIEWS)/$(TOP)_%.sdc: $(ECO1_VIEWS)/$(TOP).lef
	$(eco1_views_env) VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	  $(PNR_CMD) $(PNR_OPTS) -log $(ECO1_VIEWS)/sdc_$*.log flow/view_sdc.tcl

.PHONY: eco1-derive eco1-layout eco1-final eco1-views

eco1-derive: $(ECO1_EDITS)

eco1-layout: $(ECO1_LAYOUT_DB)

eco1-final: $(ECO1_FINAL_GDS) $(ECO1)/final/layout.png

eco1-views: $(ECO1_VIEW_FILES)

# ----------------------------------------------------------------------------
#  Sign-off of the ECO
# ----------------------------------------------------------------------------

$(ECO1)/design.json: $(ECO1_SRC)/design.json eco/design_json.py
	$(PYTHON) eco/design_json.py $< $(ECO1_SRC) $@

# The checks of make signoff, on the ECO: the sign-off command, the scan
# shift through the chains with the new registers, the four-state reset
# check of the patched RTL, the clock report on the ECO views' SPEF, the
# floorplan and scan targets, and the proof of the final netlist against
# the patched RTL. Every step runs, and the target fails at the end if any
# of them failed.
.PHONY: eco1-signoff eco1-equiv eco1-scan-shift

eco1-signoff: eco1-final eco1-views $(ECO1)/design.json
	@failed=""; \
	signoff run signoff/sunchales_xip_eco1.toml --out $(ECO1)/signoff $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) eco1-scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) -C $(ECO1_SRC) reset-x BUILD=$(ECO1_BUILD) || failed="$$failed reset-x"; \
	$(MAKE) clock_report CLOCK_DB=$(ECO1_FINAL_DB) CLOCK_OUT=$(ECO1)/signoff_clocks \
	  CLOCK_SPEF_SLOW=$(ECO1_VIEWS)/$(TOP)_ss_100C_1v60.spef \
	  CLOCK_SPEF_FAST=$(ECO1_VIEWS)/$(TOP)_ff_n40C_1v95.spef || failed="$$failed clock_report"; \
	$(PYTHON) flow/check_floorplan.py $(ECO1_FINAL_DEF) $(SCAN_DEF) || failed="$$failed floorplan"; \
	$(MAKE) eco1-equiv || failed="$$failed equiv"; \
	if [ -n "$$failed" ]; then echo "make eco1-signoff: failed:$$failed"; exit 1; fi; \
	echo "make eco1-signoff: every step passed"

eco1-scan-shift: $(ECO1_FINAL_DB)
	$(PYTHON) flow/scan_shift.py --db $(ECO1_FINAL_DB) --chains $(ECO1_CHAINS) \
	  --case $(SCAN_SHIFT_CASE) --out $(ECO1)/scan_shift/$(basename $(notdir $(SCAN_SHIFT_CASE))) \
	  --layout-tool "$(PNR_CMD) $(PNR_OPTS)" --simulator "$(SIM_CMD) $(SIM_OPTS)"

# The copy's own proof of its routed netlist, pointed at the ECO layout. The
# layout is given as built, so that the copy's make does not try to route.
eco1-equiv: $(ECO1_FINAL_DB) $(ECO1_SYNTH)
	$(MAKE) -C $(ECO1_SRC) equiv-routed BUILD=$(ECO1_BUILD) FINAL_DB=$(abspath $(ECO1_FINAL_DB)) \
	  -o $(abspath $(ECO1_FINAL_DB))

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

.PHONY: eco1-ci

eco1-ci: $(ECO1)/design.json
	$(timed) signoff run signoff/sunchales_xip_eco1.toml --only lock,design,bench --out $(BUILD)/ci/eco1_bench
	$(timed) env -C $(ECO1_SRC) BUILD=$(ECO1_BUILD) tb/run.sh verilator gates_ordering gates_resets_mem
	$(timed) $(MAKE) eco1-final
	$(timed) $(PYTHON) flow/check_floorplan.py $(ECO1_FINAL_DEF) $(SCAN_DEF)
	$(timed) $(MAKE) eco1-equiv

# ----------------------------------------------------------------------------
#  Clock table of the ECO layout
# ----------------------------------------------------------------------------

# From release 1.2 on, the hand-off's clock table is that of the ECO layout.
.PHONY: eco1-clock-table

eco1-clock-table: CLOCK_DB        := $(ECO1_FINAL_DB)
eco1-clock-table: CLOCK_OUT       := $(ECO1)/clock_table
eco1-clock-table: CLOCK_SPEF_SLOW := $(ECO1_VIEWS)/$(TOP)_ss_100C_1v60.spef
eco1-clock-table: CLOCK_SPEF_FAST := $(ECO1_VIEWS)/$(TOP)_ff_n40C_1v95.spef

eco1-clock-table: $(ECO1_FINAL_DB) $(ECO1_VIEWS)/$(TOP).lef
	$(clock_sessions)
	-$(PYTHON) flow/clock_report.py $(CLOCK_OUT) --database $(CLOCK_DB) --run "$(CLOCK_RUN)" \
	  --target "make eco1-clock-table" $(CLOCK_LIMITS)
	cp $(CLOCK_OUT)/clock_table.rst $(CLOCK_TABLE)
