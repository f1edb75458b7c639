# ============================================================================
#  tools.mk    Tool commands and the rules that run them
# ============================================================================

# ----------------------------------------------------------------------------
#  Commands
# ----------------------------------------------------------------------------

SYNTH_CMD    := gatesyn
SYNTH_OPTS   := --run-record $(BUILD)/synth/run_record.json
SYNTH_SCRIPT := tools/synth.tcl

PNR_CMD      := laypnr
PNR_OPTS     := -no_splash -exit -threads $(PLACE_THREADS)

SIM_CMD      := poppy sim
SIM_OPTS     := --seed 1
BENCH_SIM    := $(SIM_CMD) $(SIM_OPTS) --top tb_sunchales_xip -f

EQUIV_CMD    := eqcheck
EQUIV_JOB    := tools/equiv.yaml

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(BUILD)/synth/stages
	mkdir -p $(BUILD)/synth
	/usr/bin/time -v -o $(BUILD)/synth/time.log \
	  $(SYNTH_CMD) $(SYNTH_OPTS) $(SYNTH_SCRIPT) $(RTL_FILES) \
	  > $(BUILD)/synth/synth.log 2>&1

# ----------------------------------------------------------------------------
#  Layout stages
# ----------------------------------------------------------------------------

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	mkdir -p $(BUILD)/floorplan
	$(PYTHON) flow/floorplan.py > $(BUILD)/floorplan/plan.log
	/usr/bin/time -v -o $(BUILD)/floorplan/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(SCAN_DB): $(STAMPS)/scan
	mkdir -p $(BUILD)/scan
	/usr/bin/time -v -o $(BUILD)/scan/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/scan/scan.log flow/scan_swap.tcl

$(PLACE_DB): $(STAMPS)/place
	mkdir -p $(BUILD)/place
	/usr/bin/time -v -o $(BUILD)/place/time.log \
	  $(PNR_CMD) $(PNR_OPTS) -log $(BUILD)/place/place.log flow/place.tcl

# ----------------------------------------------------------------------------
#  Equivalence of the synthesized netlist and the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real folder behind build/equiv with its inputs in
# a folder below. Only exit 0 is a proof, as 2 means no answer.
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/inputs
EQUIV_LIBS   := $(LIB_SLOW) $(SRAM_LIBS)
comma        := ,
empty        :=
space        := $(empty) $(empty)
yaml_list     = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))

equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_INPUTS)
	cp $(SYNTH_NETLIST) $(EQUIV_INPUTS)/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_INPUTS)/stages
	$(SYNTH_CMD) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach macro,$(SRAM_MACROS),--blackbox $(macro)) \
	  -o $(EQUIV_INPUTS)/reference.v --findings $(EQUIV_INPUTS)/reference.findings \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(abspath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && \
	  /usr/bin/time -v -o time.log $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status

# ----------------------------------------------------------------------------
#  Equivalence of the gated netlist and release 2.1
# ----------------------------------------------------------------------------

# The reference is built from the RTL of release 2.1, taken from its commit,
# and the netlist from the current RTL, which adds the register-level gates.
# The checker reads every library clock gate as an enable.
GATING_DIR    := $(BUILD)/equiv_gating
GATING_INPUTS := $(GATING_DIR)/inputs
GATING_GOLDEN := $(GATING_DIR)/golden
GATING_BASE   := 25ddba8
GATING_JOB    := tools/equiv_gating.yaml

.PHONY: equiv-gating

equiv-gating: $(SYNTH_NETLIST)
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_INPUTS) $(GATING_GOLDEN)/rtl
	for file in $(RTL_FILES); do \
	  git show $(GATING_BASE):$$file > $(GATING_GOLDEN)/$$file || exit 1; \
	done
	cp $(SYNTH_NETLIST) $(GATING_INPUTS)/netlist.v
	cp -r $(BUILD)/synth/stages $(GATING_INPUTS)/stages
	$(SYNTH_CMD) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach macro,$(SRAM_MACROS),--blackbox $(macro)) \
	  -o $(GATING_INPUTS)/reference.v --findings $(GATING_INPUTS)/reference.findings \
	  $(addprefix $(GATING_GOLDEN)/,$(RTL_FILES)) > $(GATING_DIR)/reference.log 2>&1
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(abspath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(GATING_JOB) > $(GATING_DIR)/job.yaml
	cd $$(realpath $(GATING_DIR)) && \
	  /usr/bin/time -v -o time.log $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status

# ----------------------------------------------------------------------------
#  Equivalence of the routed netlist and the RTL
# ----------------------------------------------------------------------------

# The netlist is written from the final database without the tap, decap and
# fill cells. The stitched chains drive the scan outputs, which the RTL ties
# low, so these ports are taken off the reference and off a copy of the
# netlist, and the scan controls are held low.
EQUIV_ROUTED_DIR    := $(BUILD)/equiv_routed
EQUIV_ROUTED_INPUTS := $(EQUIV_ROUTED_DIR)/inputs
EQUIV_ROUTED_JOB    := tools/equiv_routed.yaml
SCAN_OUTPUT_PORT    := scan_out
SCAN_HELD_PORTS     := $(SCAN_ENABLE_PORT) scan_mode
PHYSICAL_CELLS      := $(TAP_CELL) $(DECAP_CELLS) $(FILL_CELLS)
yaml_held           = $(subst @,$(space),$(subst $(space),$(comma)$(space),$(addsuffix :@0,$(strip $(1)))))

.PHONY: equiv-routed

equiv-routed: $(FINAL_DB)
	rm -rf $(EQUIV_ROUTED_DIR)
	mkdir -p $(EQUIV_ROUTED_INPUTS)
	echo 'read_db $(FINAL_DB)' > $(EQUIV_ROUTED_DIR)/netlist.tcl
	echo 'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(EQUIV_ROUTED_DIR)/routed.v' \
	  >> $(EQUIV_ROUTED_DIR)/netlist.tcl
	$(PNR_CMD) $(PNR_OPTS) -log $(EQUIV_ROUTED_DIR)/netlist.log $(EQUIV_ROUTED_DIR)/netlist.tcl
	perl -0pe 's/\n\s*$(SCAN_OUTPUT_PORT),\n/\n/; s/,\n\s*$(SCAN_OUTPUT_PORT)\);/);/;' \
	     -e 's/^ output (\[\d+:\d+\] )?$(SCAN_OUTPUT_PORT);/ wire $$1$(SCAN_OUTPUT_PORT);/m' \
	  $(EQUIV_ROUTED_DIR)/routed.v > $(EQUIV_ROUTED_INPUTS)/netlist.v
	! grep -q '^ *output .*\b$(SCAN_OUTPUT_PORT);' $(EQUIV_ROUTED_INPUTS)/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_ROUTED_INPUTS)/stages
	$(SYNTH_CMD) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach macro,$(SRAM_MACROS),--blackbox $(macro)) --remove-port $(SCAN_OUTPUT_PORT) \
	  -o $(EQUIV_ROUTED_INPUTS)/reference.v --findings $(EQUIV_ROUTED_INPUTS)/reference.findings \
	  $(RTL_FILES) > $(EQUIV_ROUTED_DIR)/reference.log 2>&1
	sed -e "s|@TOP@|$(TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(abspath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" \
	    -e "s|@HELD@|$(call yaml_held,$(SCAN_HELD_PORTS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(EQUIV_ROUTED_JOB) > $(EQUIV_ROUTED_DIR)/job.yaml
	cd $$(realpath $(EQUIV_ROUTED_DIR)) && \
	  /usr/bin/time -v -o time.log $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status

# ----------------------------------------------------------------------------
#  Testbench in the project's simulator and in Verilator
# ----------------------------------------------------------------------------

.PHONY: bench
bench:
	SIM_CMD="$(BENCH_SIM)" tests/bench/run.sh all

# ----------------------------------------------------------------------------
#  Equivalence of mutant 24 and the RTL
# ----------------------------------------------------------------------------

# The patch gives the data port alone a copy of the port module without
# retry_valid in response_any. Synthesis builds the patched copy of the RTL
# with the project's script, and the checker compares it with the RTL, both
# inside the bus wrapper and from the clk_mem and APB resets in func mode.
MUTANT_DIR     := $(BUILD)/mutant24
MUTANT_INPUTS  := $(MUTANT_DIR)/equiv/inputs
MUTANT_PATCH   := tests/cases/mutant24_port_retry.patch
MUTANT_FILES   := $(addprefix $(MUTANT_DIR)/,$(RTL_FILES)) $(MUTANT_DIR)/rtl/xip_ahb_port_mutant24.sv
MUTANT_JOB     := tools/equiv_mutant24.yaml
BUS_WRAPPER    := tests/port_retry/sunchales_xip_bus.v
BUS_TOP        := sunchales_xip_bus
RESET_PORTS    := rst_mem_n rst_apb_n $(SCAN_HELD_PORTS)

.PHONY: equiv-mutant24

equiv-mutant24:
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/synth $(MUTANT_INPUTS)
	cp -r rtl $(MUTANT_DIR)/
	cd $$(realpath $(MUTANT_DIR)) && git apply $(abspath $(MUTANT_PATCH))
	BUILD=$(MUTANT_DIR) /usr/bin/time -v -o $(MUTANT_DIR)/synth/time.log \
	  $(SYNTH_CMD) --run-record $(MUTANT_DIR)/synth/run_record.json $(SYNTH_SCRIPT) $(MUTANT_FILES) \
	  > $(MUTANT_DIR)/synth/synth.log 2>&1
	cp $(MUTANT_DIR)/synth/$(TOP).v $(MUTANT_INPUTS)/netlist.v
	cp $(BUS_WRAPPER) $(MUTANT_INPUTS)/bus.v
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_INPUTS)/stages
	$(SYNTH_CMD) ref --top $(BUS_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach macro,$(SRAM_MACROS),--blackbox $(macro)) \
	  -o $(MUTANT_INPUTS)/reference.v --findings $(MUTANT_INPUTS)/reference.findings \
	  $(RTL_FILES) $(BUS_WRAPPER) > $(MUTANT_DIR)/equiv/reference.log 2>&1
	sed -e "s|@TOP@|$(BUS_TOP)|" \
	    -e "s|@LIBS@|$(call yaml_list,$(abspath $(EQUIV_LIBS)))|" \
	    -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" \
	    -e "s|@RESET@|$(call yaml_held,$(RESET_PORTS))|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(MUTANT_JOB) > $(MUTANT_DIR)/equiv/job.yaml
	cd $$(realpath $(MUTANT_DIR)/equiv) && \
	  /usr/bin/time -v -o time.log $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h 'Verdict' equiv.log; exit $$status
