# ============================================================================
#  shift.sdc    Scan shift mode constraints for sunchales_xip
# ============================================================================

# ----------------------------------------------------------------------------
#  Clock
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------

# Shift holds both scan controls at 1, so the root muxes select scan_clk, the
# regional gates are forced open and every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Drive, load and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views limit their inputs to 0.04 ns, which no cell meets, so the
# design limit below also governs the SRAM input pins.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
#  Scan ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The chain ends can sit anywhere in the die, up to about 3 mm of buffered
# wire from the west-edge pins. A quarter of the period at each end leaves
# half of it for that wire and the scan flop.
set scan_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_clock -max 10.0 [get_ports scan_in*]
set_input_delay  {*}$scan_clock -min 0.0  [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0  [get_ports scan_out*]

# The tester holds the functional inputs steady and ignores the functional
# outputs during shift. They still get the scan port budget, so that every
# path through them stays timed.
set functional_inputs  [get_ports {ahb_* ram_* flash_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {ahb_* ram_* flash_* apb_*} -filter "direction == output"]
set_input_delay  {*}$scan_clock -max 10.0 $functional_inputs
set_input_delay  {*}$scan_clock -min 0.0  $functional_inputs
set_output_delay {*}$scan_clock -max 10.0 $functional_outputs
set_output_delay {*}$scan_clock -min 0.0  $functional_outputs

# ----------------------------------------------------------------------------
#  Asynchronous resets
# ----------------------------------------------------------------------------

# The tester holds both resets released during shift, and scan_mode holds the
# synchronized resets high. The paths into the synchronizer clears stay
# bounded by one tenth of the shift period.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_mem_n rst_apb_n}]
# Removal from an asynchronous reset input has no clock to hold against.
set_false_path -hold -from [get_ports {rst_mem_n rst_apb_n}]

# ----------------------------------------------------------------------------
#  Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, which every corner reuses.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
