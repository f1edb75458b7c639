# ============================================================================
#  func.sdc    Functional mode constraints for sunchales_xip
# ============================================================================

# ----------------------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_mem   -period 10.0 [get_ports clk_mem]
create_clock -name rck_ram   -period 10.0 [get_ports rck_ram]
create_clock -name rck_flash -period 10.0 [get_ports rck_flash]
create_clock -name pclk      -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks {clk_mem rck_ram rck_flash}]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
#  Mode
# ----------------------------------------------------------------------------

# Scan is off in functional mode, so the root muxes pass the functional clocks
# and every flop loads its functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
#  Drive, load and slew
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM views limit their inputs to 0.04 ns, which no cell meets, so the
# design limit below also governs the SRAM input pins.
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# AHB-Lite ports, with rst_mem_n, which the masters release on a clk_mem edge
set ahb_clock   [at_mean_arrival clk_mem]
set ahb_inputs  [get_ports {ahb_* rst_mem_n} -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay  {*}$ahb_clock -max 4.5 $ahb_inputs
set_input_delay  {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 4.5 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# HyperRAM PHY port
set ram_launch  [at_mean_arrival clk_mem]
set ram_capture [at_mean_arrival rck_ram]
set ram_outputs [get_ports ram_* -filter "direction == output"]
set ram_inputs  [get_ports {ram_dq_in* ram_rx_valid}]
set_output_delay {*}$ram_launch  -max 6.5 $ram_outputs
set_output_delay {*}$ram_launch  -min 0.0 $ram_outputs
set_input_delay  {*}$ram_capture -max 6.5 $ram_inputs
set_input_delay  {*}$ram_capture -min 0.0 $ram_inputs

# Octal flash PHY port
set flash_launch  [at_mean_arrival clk_mem]
set flash_capture [at_mean_arrival rck_flash]
set flash_outputs [get_ports flash_* -filter "direction == output"]
set flash_inputs  [get_ports {flash_dq_in* flash_rx_valid}]
set_output_delay {*}$flash_launch  -max 4.0 $flash_outputs
set_output_delay {*}$flash_launch  -min 0.0 $flash_outputs
set_input_delay  {*}$flash_capture -max 4.0 $flash_inputs
set_input_delay  {*}$flash_capture -min 0.0 $flash_inputs

# APB port
set apb_clock   [at_mean_arrival pclk]
set apb_inputs  [get_ports apb_* -filter "direction == input"]
set apb_outputs [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$apb_clock -max 8.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 8.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan ports. In functional mode scan_en holds every scan mux on its
# functional input, so these ports carry nothing; they are timed against
# clk_mem like the other ports so that none is left unconstrained.
set scan_clock [at_mean_arrival clk_mem]
set_input_delay  {*}$scan_clock -max 5.0 [get_ports scan_in*]
set_input_delay  {*}$scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 5.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
#  Capture FIFO crossings
# ----------------------------------------------------------------------------

# Gray write pointer and storage words into clk_mem. Half a period keeps the
# skew between pointer bits well under one synchronizer cycle.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rck_ram] -to [get_clocks clk_mem]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks rck_ram] -to [get_clocks clk_mem]
# Gray read pointer into the strobe domain, bounded like the write pointer.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks rck_ram]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks rck_ram]

# Gray write pointer and storage words into clk_mem. Half a period keeps the
# skew between pointer bits well under one synchronizer cycle.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rck_flash] -to [get_clocks clk_mem]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks rck_flash] -to [get_clocks clk_mem]
# Gray read pointer into the strobe domain, bounded like the write pointer.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks rck_flash]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks rck_flash]

# ----------------------------------------------------------------------------
#  Register handshake crossings
# ----------------------------------------------------------------------------

# Request, address and write data into clk_mem. The words are loaded at the
# pclk edge that raises the request and are first sampled two clk_mem edges
# after the request synchronizer's first stage takes it. One clk_mem period
# therefore settles them with a period to spare, whatever the request's delay.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_mem]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_mem]
# Acknowledge and read data into pclk. The response word is loaded at the
# clk_mem edge that raises the acknowledge and is first sampled one pclk edge
# after the acknowledge synchronizer's first stage takes it, so one clk_mem
# period settles it with a pclk period to spare.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks pclk]
# Hold is meaningless between asynchronous clocks; the bound above stays.
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
#  Asynchronous resets
# ----------------------------------------------------------------------------

# rst_mem_n has the AHB input budget, so recovery and removal are checked at
# the port response flops and the clk_mem reset synchronizer. Its other clears,
# the capture FIFO write sides and the pclk-side reset synchronizer, are named
# by their clocks because synthesis applies this file to its own cell names.
# They are only bounded, as the synchronizer resolves a late release and the
# strobe is stopped whenever rst_mem_n changes. The timer counts the bound
# from the clk_mem edge at the clock port, through the reference register's
# insertion and the 4.5 ns budget, even with -ignore_clock_latency, so 13.5 ns
# is 5 ns from the pin at the 4.0 ns insertion limit.
set_max_delay 13.5 -ignore_clock_latency -from [get_ports rst_mem_n] -to [get_clocks {rck_ram rck_flash pclk}]
# Removal against a clock that is unrelated to the release has no meaning.
set_false_path -hold -from [get_ports rst_mem_n] -to [get_clocks {rck_ram rck_flash pclk}]

# rst_apb_n clears the pclk reset synchronizer only.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_apb_n]
# Removal from an asynchronous reset input has no clock to hold against.
set_false_path -hold -from [get_ports rst_apb_n]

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
