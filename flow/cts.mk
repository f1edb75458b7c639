# ============================================================================
#  cts.mk    Clock tree stage and clock tree report
# ============================================================================

export CTS_DB  := $(BUILD)/cts/$(TOP).odb
export CTS_DEF := $(BUILD)/cts/$(TOP).def

CTS_INPUTS := $(PLACE_DB) $(KIT_VIEWS) flow/cts.tcl flow/trunk.py constraints/func.sdc flow/settings.mk

.PHONY: cts clock_report

cts: $(CTS_DB)

$(STAMPS)/cts: $(CTS_INPUTS) FORCE

$(CTS_DB): $(STAMPS)/cts
	mkdir -p $(BUILD)/cts
	/usr/bin/time -v -o $(BUILD)/cts/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/cts/cts.log flow/cts.tcl

# ----------------------------------------------------------------------------
#  Clock tree report
# ----------------------------------------------------------------------------

# Until the routed database exists the report runs on the tree stage with
# wires estimated from the placement. For a routed database give
# CLOCK_DB and one SPEF for each corner (CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST).
export CLOCK_DB         ?= $(CTS_DB)
export CLOCK_SPEF_SLOW  ?=
export CLOCK_SPEF_FAST  ?=
export CLOCK_OUT        ?= $(BUILD)/cts/clocks
CLOCK_LIMITS            ?=

clock_report: $(CLOCK_DB)
	rm -rf $(CLOCK_OUT)
	mkdir -p $(CLOCK_OUT)
	CLOCK_CORNER=slow $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/slow.log flow/clock_report.tcl
	CLOCK_CORNER=fast $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/fast.log flow/clock_report.tcl
	$(PYTHON) flow/clock_report.py $(CLOCK_OUT) $(CLOCK_LIMITS)
