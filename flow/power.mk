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

.PHONY: power-table

power-table:
	mkdir -p $(POWER_OUT)
	/usr/bin/time -v -o $(POWER_OUT)/time.log \
	  $(PYTHON) flow/power_groups.py $(POWER_SIGNOFF_OUT) $(POWER_LIMITS) $(POWER_OUT) \
	  --layout-command "$(PNR_CMD) $(PNR_OPTS)" --run "$(POWER_RUN)"
