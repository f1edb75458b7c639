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
# with the four repairs of candidate 3 applied as their commit changed the
# RTL, and the netlist from the current RTL, which adds the register-level
# gates. The checker reads every library clock gate as an enable.
GATING_DIR     := $(BUILD)/equiv_gating
GATING_INPUTS  := $(GATING_DIR)/inputs
GATING_GOLDEN  := $(GATING_DIR)/golden
GATING_BASE    := 25ddba8
GATING_REPAIRS := cedfa82 1b06790
GATING_JOB     := tools/equiv_gating.yaml

.PHONY: equiv-gating

equiv-gating: $(SYNTH_NETLIST)
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_INPUTS) $(GATING_GOLDEN)/rtl
	for file in $(RTL_FILES); do \
	  git show $(GATING_BASE):$$file > $(GATING_GOLDEN)/$$file || exit 1; \
	done
	git diff $(GATING_REPAIRS) -- rtl/ | patch -d $(GATING_GOLDEN) -p1 > $(GATING_DIR)/repairs.log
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
# low, so these ports are taken off the reference, the synthesized netlist
# and the routed netlist, and the scan controls are held low.
#
# The layout copies clock gates among their registers and moves registers
# between gates that synthesis gave one enable, which leaves a one-job proof
# without an answer (run S19: no relation between the registers within
# 900 s). The proof therefore goes in four steps, each of which must end with
# exit 0, through netlists in which flow/merge_gate_copies.py merges each
# such group of gates, and each copy, into one gate:
#
#   1 rtl_synth       RTL against the synthesized netlist, registers free
#   2 synth_merged    the merged synthesized netlist against the synthesized
#                     netlist, register by register, the group's other gates
#                     taken as copies
#   3 merged          the merged synthesized netlist against the merged
#                     routed netlist, registers free (scan lockup latches)
#   4 routed          the merged routed netlist against the routed netlist,
#                     register by register, the copies taken as copies
#
# Each power-up of the routed netlist then acts as one of the RTL, given that
# a copy of a gate powers up as its gate (the register-by-register steps
# assume it; each gate's latch takes its enable in the first low phase of its
# clock).
EQUIV_ROUTED_DIR    := $(BUILD)/equiv_routed
EQUIV_ROUTED_NETS   := $(EQUIV_ROUTED_DIR)/netlists
EQUIV_ROUTED_STEPS  := rtl_synth synth_merged merged routed
SCAN_OUTPUT_PORT    := scan_out
SCAN_HELD_PORTS     := $(SCAN_ENABLE_PORT) scan_mode
PHYSICAL_CELLS      := $(TAP_CELL) $(DECAP_CELLS) $(FILL_CELLS)
yaml_held           = $(subst @,$(space),$(subst $(space),$(comma)$(space),$(addsuffix :@0,$(strip $(1)))))
drop_scan_output    = perl -0pe 's/\n\s*$(SCAN_OUTPUT_PORT),\n/\n/; s/,\n\s*$(SCAN_OUTPUT_PORT)\);/);/; s/,\s*$(SCAN_OUTPUT_PORT)\);/);/;' \
                        -e 's/^ *output (\[\d+:\d+\] )?$(SCAN_OUTPUT_PORT);/ wire $$1$(SCAN_OUTPUT_PORT);/m' $(1) > $(2) && \
                      ! grep -q '^ *output .*\b$(SCAN_OUTPUT_PORT);' $(2)

# Step NAME: golden, candidate and job template
EQUIV_STEP_rtl_synth    := reference.v synth.v tools/equiv_routed.yaml
EQUIV_STEP_synth_merged := synth_merged.v synth.v tools/equiv_routed_paired.yaml
EQUIV_STEP_merged       := synth_merged.v routed_merged.v tools/equiv_routed_free.yaml
EQUIV_STEP_routed       := routed_merged.v routed.v tools/equiv_routed_paired.yaml

.PHONY: equiv-routed

equiv-routed: $(FINAL_DB) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_ROUTED_DIR)
	mkdir -p $(EQUIV_ROUTED_NETS)
	echo 'read_db $(FINAL_DB)' > $(EQUIV_ROUTED_DIR)/netlist.tcl
	echo 'write_verilog -remove_cells {$(PHYSICAL_CELLS)} $(EQUIV_ROUTED_DIR)/routed.v' \
	  >> $(EQUIV_ROUTED_DIR)/netlist.tcl
	$(PNR_CMD) $(PNR_OPTS) -log $(EQUIV_ROUTED_DIR)/netlist.log $(EQUIV_ROUTED_DIR)/netlist.tcl
	$(call drop_scan_output,$(EQUIV_ROUTED_DIR)/routed.v,$(EQUIV_ROUTED_NETS)/routed.v)
	$(call drop_scan_output,$(SYNTH_NETLIST),$(EQUIV_ROUTED_NETS)/synth.v)
	$(PYTHON) flow/merge_gate_copies.py $(EQUIV_ROUTED_NETS)/synth.v \
	  $(EQUIV_ROUTED_NETS)/synth_merged.v --groups $(EQUIV_ROUTED_NETS)/synth.v
	$(PYTHON) flow/merge_gate_copies.py $(EQUIV_ROUTED_NETS)/routed.v \
	  $(EQUIV_ROUTED_NETS)/routed_merged.v --groups $(EQUIV_ROUTED_NETS)/synth.v
	cp -r $(BUILD)/synth/stages $(EQUIV_ROUTED_NETS)/stages
	$(SYNTH_CMD) ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach macro,$(SRAM_MACROS),--blackbox $(macro)) --remove-port $(SCAN_OUTPUT_PORT) \
	  -o $(EQUIV_ROUTED_NETS)/reference.v --findings $(EQUIV_ROUTED_NETS)/reference.findings \
	  $(RTL_FILES) > $(EQUIV_ROUTED_DIR)/reference.log 2>&1
	failed=""; \
	for step in $(EQUIV_ROUTED_STEPS); do \
	  case $$step in \
	    rtl_synth)    set -- $(EQUIV_STEP_rtl_synth) ;; \
	    synth_merged) set -- $(EQUIV_STEP_synth_merged) ;; \
	    merged)       set -- $(EQUIV_STEP_merged) ;; \
	    routed)       set -- $(EQUIV_STEP_routed) ;; \
	  esac; \
	  dir=$(EQUIV_ROUTED_DIR)/$$step; \
	  mkdir -p $$dir/inputs || exit 1; \
	  cp $(EQUIV_ROUTED_NETS)/$$1 $$dir/inputs/golden.v || exit 1; \
	  cp $(EQUIV_ROUTED_NETS)/$$2 $$dir/inputs/candidate.v || exit 1; \
	  cp $(EQUIV_ROUTED_NETS)/reference.v.boxes $$dir/inputs/boxes.v || exit 1; \
	  if [ $$step = rtl_synth ]; then cp -r $(EQUIV_ROUTED_NETS)/stages $$dir/inputs/stages || exit 1; fi; \
	  sed -e "s|@TOP@|$(TOP)|" \
	      -e "s|@LIBS@|$(call yaml_list,$(abspath $(EQUIV_LIBS)))|" \
	      -e "s|@CLOCKS@|$(call yaml_list,$(CLOCK_PORTS))|" \
	      -e "s|@HELD@|$(call yaml_held,$(SCAN_HELD_PORTS))|" \
	      -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	      $$3 > $$dir/job.yaml || exit 1; \
	  ( cd $$(realpath $$dir) && \
	    /usr/bin/time -v -o time.log $(EQUIV_CMD) --config job.yaml > equiv.log 2>&1 ); \
	  status=$$?; \
	  echo "equiv-routed $$step: exit $$status"; grep -h 'Verdict' $$dir/equiv.log; \
	  [ $$status -eq 0 ] || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "equiv-routed: failed:$$failed"; exit 1; fi; \
	echo "equiv-routed: the four steps passed"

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
