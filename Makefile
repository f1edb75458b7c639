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
export SCAN_DEF      := $(BUILD)/scan/$(TOP).def
export PLACE_DB      := $(BUILD)/place/$(TOP).odb
export PLACE_DEF     := $(BUILD)/place/$(TOP).def
KIT_VIEWS            := $(FLOW_SRAM_LIBS) $(FLOW_SRAM_LEFS)

include tools/tools.mk
include flow/scan.mk
include model/model.mk
include flow/cts.mk
include flow/route.mk
include flow/power.mk

# ----------------------------------------------------------------------------
#  Stage inputs
# ----------------------------------------------------------------------------

# A stage runs again only when the content of one of its inputs changes.
SYNTH_INPUTS     := $(SYNTH_SCRIPT) $(RTL_FILES) design.json constraints/func.sdc flow/settings.mk
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(KIT_VIEWS) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl \
                    constraints/func.sdc flow/settings.mk
SCAN_INPUTS      := $(FLOORPLAN_DB) flow/scan_swap.tcl flow/settings.mk
PLACE_INPUTS     := $(SCAN_DB) $(KIT_VIEWS) flow/place.tcl flow/scan_stitch.tcl flow/register_gates.tcl \
                    flow/gate_groups.py constraints/func.sdc flow/settings.mk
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
	$(PYTHON) flow/check_floorplan.py $(PLACE_DEF) $(SCAN_DEF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/kit $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/place \
	       $(BUILD)/early $(BUILD)/equiv $(BUILD)/equiv_routed $(BUILD)/ci $(STAMPS) \
	       $(BUILD)/mutant24 $(BUILD)/port_retry

# ----------------------------------------------------------------------------
#  Four-state reset check
# ----------------------------------------------------------------------------

RESET_X_FILES := $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                 $(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                 +define+FUNCTIONAL +define+UNIT_DELAY= $(RTL_FILES) tests/reset_x/tb_reset_x.sv

.PHONY: reset-x

reset-x:
	mkdir -p $(BUILD)/reset_x
	printf '%s\n' $(RESET_X_FILES) > $(BUILD)/reset_x/files.f
	$(SIM_CMD) $(SIM_OPTS) --top tb_reset_x -f $(BUILD)/reset_x/files.f > $(BUILD)/reset_x/sim.log 2>&1 \
	  || { grep RESET-X $(BUILD)/reset_x/sim.log; exit 1; }
	grep -q "RESET-X PASS" $(BUILD)/reset_x/sim.log
	grep RESET-X $(BUILD)/reset_x/sim.log

# ----------------------------------------------------------------------------
#  Mutant 24 proof
# ----------------------------------------------------------------------------

# The formal run proves that the data port's next states do not rest on the
# inflight flop that mutant 24 changes, and covers a run in which the two
# inflight flops part. The free task, which leaves out the bus rule on HREADY,
# is expected to fail and is not run here.
PORT_RETRY_DIR := $(abspath $(BUILD))/port_retry

.PHONY: proof-mutant24

proof-mutant24:
	rm -rf $(PORT_RETRY_DIR)
	mkdir -p $(PORT_RETRY_DIR)
	cd tests/port_retry && sby -f -d $(PORT_RETRY_DIR)/proof port_retry.sby proof > $(PORT_RETRY_DIR)/proof.log
	cd tests/port_retry && sby -f -d $(PORT_RETRY_DIR)/cover port_retry.sby cover > $(PORT_RETRY_DIR)/cover.log
	grep -h 'DONE' $(PORT_RETRY_DIR)/proof.log $(PORT_RETRY_DIR)/cover.log

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the final layout, then the project's own checks:
# scan shift on the routed netlist, the four-state reset check, the clock
# tree table from the extracted views at both corners and the floorplan and
# scan targets on the final DEF, the abstract's outline and pins against
# release 1.2's, the slack at the SRAM pins and port gates, and the power
# table of the sign-off run.
.PHONY: signoff lef-compare

LEF_REFERENCE := tests/cases/lef_pins/release_1_2.txt

lef-compare: views
	$(PYTHON) flow/lef_pins.py compare $(LEF_REFERENCE) $(VIEWS)/$(TOP).lef

# Every step runs, and the target fails at the end if any of them failed.
# The level is flat, so the sign-off run's timing is the flat timing.
# SIGNOFF_FLAGS passes options to the sign-off command (--record, --release),
# and SIGNOFF_RUN names the run in the generated tables. The record changes
# runs/signoff.csv before the power table is made, so that table lists the
# changed files in its header.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN   ?=

signoff: final views
	@failed=""; \
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(FINAL_DB) || failed="$$failed scan-shift"; \
	$(MAKE) reset-x || failed="$$failed reset-x"; \
	$(MAKE) equiv-gating || failed="$$failed equiv-gating"; \
	$(MAKE) clock_report CLOCK_DB=$(FINAL_DB) CLOCK_OUT=$(BUILD)/signoff/clocks CLOCK_RUN="$(SIGNOFF_RUN)" \
	  CLOCK_SPEF_SLOW=$(VIEWS)/$(TOP)_ss_100C_1v60.spef \
	  CLOCK_SPEF_FAST=$(VIEWS)/$(TOP)_ff_n40C_1v95.spef || failed="$$failed clock_report"; \
	$(PYTHON) flow/check_floorplan.py $(FINAL_DEF) $(SCAN_DEF) || failed="$$failed floorplan"; \
	$(PYTHON) flow/lef_pins.py compare $(LEF_REFERENCE) $(VIEWS)/$(TOP).lef || failed="$$failed lef"; \
	$(MAKE) sram-timing CLOCK_DB=$(FINAL_DB) SRAM_TIMING_OUT=$(BUILD)/signoff/sram_timing \
	  CLOCK_SPEF_SLOW=$(VIEWS)/$(TOP)_ss_100C_1v60.spef \
	  CLOCK_SPEF_FAST=$(VIEWS)/$(TOP)_ff_n40C_1v95.spef || failed="$$failed sram-timing"; \
	$(MAKE) power-table POWER_OUT=$(BUILD)/signoff/power_table POWER_RUN="$(SIGNOFF_RUN)" \
	  POWER_FLAGS=--allow-changes || failed="$$failed power-table"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

CI_TIMES := $(BUILD)/ci/times.log
timed     = /usr/bin/time -a -o $(CI_TIMES) -f '%e s  %C'

# The bench, its coverage and the mutants, the gate enable and register
# gate checks (which read inside the design, so sign-off's mutant run cannot
# build them) and the tests run beside the layout, which takes most of CI's
# time; their log follows the layout's, and either failing fails the run
# once both have ended. The layout's checks then run on the final DEF, the
# placed DEF and the routed netlist.
CI_CHECKS := $(BUILD)/ci/checks.log

ci:
	rm -rf $(BUILD)/ci
	mkdir -p $(BUILD)/ci
	( $(timed) signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/ci/bench && \
	  $(timed) tests/bench/run.sh verilator gates_ordering gates_resets_mem regates_workload \
	    regates_cache regates_cache_inv_fill && \
	  $(timed) $(PYTHON) -m pytest -q tests ) > $(CI_CHECKS) 2>&1 & checks=$$!; \
	$(timed) $(MAKE) final; layout=$$?; \
	wait $$checks; status=$$?; \
	echo "---- checks beside the layout ($(CI_CHECKS))"; cat $(CI_CHECKS); \
	if [ $$status -ne 0 ]; then echo "make ci: the bench, gate checks or tests failed"; fi; \
	if [ $$layout -ne 0 ]; then echo "make ci: the layout failed"; fi; \
	[ $$status -eq 0 ] && [ $$layout -eq 0 ]
	$(timed) $(PYTHON) flow/check_floorplan.py $(FINAL_DEF) $(SCAN_DEF)
	$(timed) $(MAKE) early
	$(timed) $(MAKE) equiv-routed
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
