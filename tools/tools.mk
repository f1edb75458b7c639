# ============================================================================
#  tools.mk    Tool commands and the rules that run them
# ============================================================================

# ----------------------------------------------------------------------------
#  Commands
# ----------------------------------------------------------------------------

SYNTH_CMD  := gatesyn
SYNTH_OPTS := --run-record $(BUILD)/synth/run_record.json

PNR_CMD    := laypnr
PNR_OPTS   := -no_splash -exit -threads $(PLACE_THREADS)

SIM_CMD    := poppy sim
SIM_OPTS   := --seed 1

EQUIV_CMD  := eqcheck
EQUIV_OPTS :=

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES)
	mkdir -p $(BUILD)/synth
	/usr/bin/time -v -o $(BUILD)/synth/time.log \
	  $(SYNTH_CMD) $(SYNTH_OPTS) tools/synth.tcl $(RTL_FILES) \
	  > $(BUILD)/synth/synth.log 2>&1

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(KIT_VIEWS) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl constraints/func.sdc flow/settings.mk
	mkdir -p $(BUILD)/floorplan
	$(PYTHON) flow/floorplan.py > $(BUILD)/floorplan/plan.log
	/usr/bin/time -v -o $(BUILD)/floorplan/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(SCAN_DB): $(FLOORPLAN_DB) flow/scan_swap.tcl
	mkdir -p $(BUILD)/scan
	/usr/bin/time -v -o $(BUILD)/scan/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/scan/scan.log flow/scan_swap.tcl

$(PLACE_DB): $(SCAN_DB) flow/place.tcl constraints/func.sdc
	mkdir -p $(BUILD)/place
	/usr/bin/time -v -o $(BUILD)/place/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/place/place.log flow/place.tcl
