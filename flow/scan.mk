# ============================================================================
#  scan.mk    Shift simulation of the stitched scan chains
# ============================================================================

# Stitching runs inside placement
$(STAMPS)/place: flow/scan_stitch.tcl

# The placed database serves until the routed one exists.
SCAN_SHIFT_DB   ?= $(PLACE_DB)
SCAN_SHIFT_CASE ?= tests/cases/scan_shift.toml
SCAN_CHAINS     := $(BUILD)/place/scan_chains.tsv

.PHONY: scan-shift

scan-shift: $(SCAN_SHIFT_DB)
	$(PYTHON) flow/scan_shift.py --db $(SCAN_SHIFT_DB) --chains $(SCAN_CHAINS) \
	  --case $(SCAN_SHIFT_CASE) --out $(BUILD)/scan_shift/$(basename $(notdir $(SCAN_SHIFT_CASE))) \
	  --layout-tool "$(PNR_CMD) $(PNR_OPTS)" --simulator "$(SIM_CMD) $(SIM_OPTS)"
