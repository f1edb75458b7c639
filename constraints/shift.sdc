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
# As the tester changes no functional input and samples no functional
# output in shift, each is given 2 ns of hold on the tester's side. The scan
# clock reaches the four roots through uncommon paths of some 8.7 ns, whose
# 5% derates alone leave up to 0.9 ns between a root's registers and the
# mean arrival that the budgets count from.
set_input_delay  {*}$scan_clock -max 10.0 $functional_inputs
set_input_delay  {*}$scan_clock -min 2.0  $functional_inputs
set_output_delay {*}$scan_clock -max 10.0 $functional_outputs
set_output_delay {*}$scan_clock -min 2.0  $functional_outputs

# ----------------------------------------------------------------------------
#  Asynchronous resets
# ----------------------------------------------------------------------------

# The tester holds both resets released during shift, and scan_mode holds
# every clear that they drive released, the direct ones of the AHB port and
# capture FIFO flops included, so neither reset reaches a register here. Their
# paths into the clear gates stay bounded by one tenth of the shift period.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {rst_mem_n rst_apb_n}]
# No register sees a reset change in shift, so there is no removal to check.
set_false_path -hold -from [get_ports {rst_mem_n rst_apb_n}]

# ----------------------------------------------------------------------------
#  Functional crossings between clock roots
# ----------------------------------------------------------------------------

# In shift, scan_clk clocks all four roots, so the paths that func times as
# crossings between clk_mem, pclk, rck_ram and rck_flash meet here under one
# clock. Their flop D inputs capture nothing in shift: scan_en selects the
# scan input of every scan flop, and the synchronizer first stages, which
# are not scanned, feed only the D inputs of scan flops. The scan shift test
# of the routed netlist shows it: every chain flushes its random pattern
# exactly with the functional logic live (tests/cases/scan_shift.toml), and
# fails once one flop's scan enable is held low so that it takes its D input
# (tests/cases/scan_capture.toml). These D inputs therefore keep the func
# bound and lose their hold check, as crossings do in func. Scan inputs,
# resets, latches and SRAM pins between roots keep every check.

# Registers, latches and SRAMs clocked below a root mux
proc shift_root_sinks {mux} {
    set sinks {}
    set front [get_nets -of_objects [get_pins $mux/X]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate)|__s?dl?clkp} [get_property $cell ref_name]]} {
                    # An output left unconnected ends the walk there.
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        set loaded [get_nets -quiet -of_objects $output]
                        if {$loaded ne "" && $loaded ne "NULL"} {
                            lappend next $loaded
                        }
                    }
                } else {
                    lappend sinks $cell
                }
            }
        }
        set front $next
    }
    return $sinks
}

# D inputs of the flip-flops among those sinks
proc shift_flop_data_pins {sinks} {
    set pins {}
    foreach cell $sinks {
        if {![regexp {__s?df} [get_property $cell ref_name]]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set shift_sinks [dict create]
set shift_data [dict create]
foreach root {mem pclk rck_ram rck_flash} {
    set sinks [shift_root_sinks u_clocks.u_mux_$root.u_cell]
    dict set shift_sinks $root $sinks
    dict set shift_data $root [shift_flop_data_pins $sinks]
}

# The bounds are those of func: two clk_mem periods for the register
# handshake, half a period for the capture FIFO pointers and words.
foreach {from to bound} {pclk mem 20.0 mem pclk 20.0 rck_ram mem 5.0 mem rck_ram 5.0 \
                         rck_flash mem 5.0 mem rck_flash 5.0} {
    # A functional crossing between two roots keeps its func bound in shift.
    set_max_delay $bound -ignore_clock_latency -from [dict get $shift_sinks $from] -to [dict get $shift_data $to]
    # Its D inputs capture nothing in shift (see above), so hold is not checked.
    set_false_path -hold -from [dict get $shift_sinks $from] -to [dict get $shift_data $to]
}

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
