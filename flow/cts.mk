# ============================================================================
#  cts.mk    Clock tree stage and clock tree report
# ============================================================================

export CTS_DB  := $(BUILD)/cts/$(TOP).odb
export CTS_DEF := $(BUILD)/cts/$(TOP).def

CTS_INPUTS := $(PLACE_DB) $(KIT_VIEWS) flow/cts.tcl flow/trunk.py flow/tree.py flow/wire_model.tcl \
              constraints/func.sdc flow/settings.mk

.PHONY: cts clock_report clock_path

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
CLOCK_RUN               ?=

# Each mode and corner is timed in a session of its own.
define clock_sessions
	rm -rf $(CLOCK_OUT)
	mkdir -p $(CLOCK_OUT)
	CLOCK_MODE=func  CLOCK_CORNER=slow $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/func_slow.log flow/clock_report.tcl
	CLOCK_MODE=func  CLOCK_CORNER=fast $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/func_fast.log flow/clock_report.tcl
	CLOCK_MODE=shift CLOCK_CORNER=slow $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/shift_slow.log flow/clock_report.tcl
	CLOCK_MODE=shift CLOCK_CORNER=fast $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/shift_fast.log flow/clock_report.tcl
endef

clock_report: $(CLOCK_DB)
	$(clock_sessions)
	$(PYTHON) flow/clock_report.py $(CLOCK_OUT) --database $(CLOCK_DB) --run "$(CLOCK_RUN)" $(CLOCK_LIMITS)

# Stages of the path to each region's latest clk_mem sink at the slow
# corner, on the wires that CLOCK_SPEF_SLOW gives or else estimated
clock_path: $(CLOCK_DB)
	mkdir -p $(CLOCK_OUT)
	CLOCK_CORNER=slow CLOCK_SPEF=$(CLOCK_SPEF_SLOW) CLOCK_STAGES=$(CLOCK_OUT)/stages_slow.csv \
	  $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/stages_slow.log flow/clock_path.tcl

# The timer's own arrival reports at the worst clk_mem pair of the clock
# report in CLOCK_OUT, at both corners, with the figure that they give
.PHONY: clock-pair

clock-pair:
	CLOCK_CORNER=slow PAIR_REPORT=$(CLOCK_OUT)/clock_report.txt \
	  $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/pair_slow.log flow/clock_pair.tcl
	CLOCK_CORNER=fast PAIR_REPORT=$(CLOCK_OUT)/clock_report.txt \
	  $(PNR_CMD) $(PNR_OPTS) -log $(CLOCK_OUT)/pair_fast.log flow/clock_pair.tcl
	grep -h 'CLOCK-PAIR' $(CLOCK_OUT)/pair_slow.log $(CLOCK_OUT)/pair_fast.log
	test $$(cat $(CLOCK_OUT)/pair_slow.log $(CLOCK_OUT)/pair_fast.log | grep -c 'agrees') -eq 2

# Worst slack at each SRAM's pin groups and at each port gate's enable, with
# the clock arrival at the SRAM pins, on a routed database at both corners
SRAM_TIMING_OUT ?= $(BUILD)/sram_timing

.PHONY: sram-timing

sram-timing: $(KIT_VIEWS)
	mkdir -p $(SRAM_TIMING_OUT)
	SRAM_CORNER=slow SRAM_DB=$(CLOCK_DB) SRAM_SPEF=$(CLOCK_SPEF_SLOW) SRAM_OUT=$(SRAM_TIMING_OUT)/ss.txt \
	  $(PNR_CMD) $(PNR_OPTS) -log $(SRAM_TIMING_OUT)/ss.log flow/sram_timing.tcl
	SRAM_CORNER=fast SRAM_DB=$(CLOCK_DB) SRAM_SPEF=$(CLOCK_SPEF_FAST) SRAM_OUT=$(SRAM_TIMING_OUT)/ff.txt \
	  $(PNR_CMD) $(PNR_OPTS) -log $(SRAM_TIMING_OUT)/ff.log flow/sram_timing.tcl
	grep -h 'SRAM-TIMING' $(SRAM_TIMING_OUT)/ss.log $(SRAM_TIMING_OUT)/ff.log
	test $$(cat $(SRAM_TIMING_OUT)/ss.log $(SRAM_TIMING_OUT)/ff.log | grep -c 'SRAM-TIMING DONE') -eq 2
