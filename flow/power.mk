# ============================================================================
#  power.mk    Workload power by group from a sign-off run
# ============================================================================

# The sign-off folder must hold a whole run: its final layout, typical
# parasitics, workload activity, instance power and report.
POWER_SIGNOFF_OUT    ?= $(BUILD)/signoff/$(TOP)
POWER_OUT            ?= $(BUILD)/power_table
POWER_LIMITS         ?= signoff/$(TOP).limits.toml
POWER_RUN            ?=
export POWER_LIB     := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export POWER_THREADS := 4

# The tables name the run, the commit and their input under build/. A
# checkout with uncommitted changes is refused unless POWER_FLAGS holds
# --allow-changes, which lists the changed files in the tables.
POWER_FLAGS          ?=

.PHONY: power-table enable-survey

power-table:
	mkdir -p $(POWER_OUT)
	/usr/bin/time -v -o $(POWER_OUT)/time.log \
	  $(PYTHON) flow/power_groups.py $(POWER_SIGNOFF_OUT) $(POWER_LIMITS) $(POWER_OUT) \
	  --layout-command "$(PNR_CMD) $(PNR_OPTS)" --run "$(POWER_RUN)" --build-dir $(BUILD) $(POWER_FLAGS)

# ----------------------------------------------------------------------------
#  Enable survey
# ----------------------------------------------------------------------------

# Reads the synthesized netlist, the sign-off run and the power table of the
# same build, so make signoff must have run with its power-table step.
SURVEY_OUT ?= $(BUILD)/enable_survey

enable-survey:
	mkdir -p $(SURVEY_OUT)
	$(PYTHON) flow/enable_survey.py $(BUILD) $(SURVEY_OUT)/enable_survey.rst \
	  --top $(TOP) --run "$(POWER_RUN)" $(POWER_FLAGS)
