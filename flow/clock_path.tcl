# ============================================================================
#  clock_path.tcl    clk_mem stages to each region's latest sink
# ============================================================================

set corner $::env(CLOCK_CORNER)
set out    $::env(CLOCK_STAGES)
set_thread_count $::env(CTS_THREADS)

read_db $::env(CLOCK_DB)
read_liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach macro $::env(FLOW_SRAM_LIBS) {
    read_liberty $macro
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set spef $::env(CLOCK_SPEF)
if {$spef ne ""} {
    read_spef $spef
} else {
    if {$corner eq "slow"} {
        set wire_model_corner ""
        source flow/wire_model.tcl
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
#  Sinks by region
# ----------------------------------------------------------------------------

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return $late
    }
    return ""
}

# Register and macro clock pins below a net, through the tree's buffers and
# the SRAM port and register-level gates
proc sinks_below {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach each $front {
            foreach pin [get_pins -quiet -of_objects $each -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {__diode} $master]} continue
                if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate)} $master]
                        || ([regexp {__sdlclkp_} $master] && ![string match u_clocks.u_gate_* [get_full_name $cell]])} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                } else {
                    lappend found $pin
                }
            }
        }
        set front $next
    }
    return $found
}

set roots {}
foreach region {ports cache bank0 bank1 wbuf ramseq flashseq} {
    lappend roots $region [get_pins u_clocks.u_gate_$region.u_cell/GCLK]
}
foreach tap [get_cells -quiet tap_free*] {
    lappend roots [regsub {^tap_(\w+?)\d*$} [get_full_name $tap] {\1}] \
        [get_pins -of_objects $tap -filter "direction == output"]
}

# ----------------------------------------------------------------------------
#  Stages back to the port
# ----------------------------------------------------------------------------

# Each stage is a cell on the way, with its input and output arrivals. The
# wire delay of a stage is from its output to the next stage's input.
set table [open $out w]
puts $table "region,step,cell,master,input_pin,input_ns,output_ns,input_slew_ns,net,fanout"
foreach {region root} $roots {
    set latest ""
    set latest_time -1.0
    foreach pin [sinks_below [get_nets -of_objects $root]] {
        set time [late_arrival $pin]
        if {$time ne "" && $time > $latest_time} {
            set latest $pin
            set latest_time $time
        }
    }
    set stages {}
    set pin $latest
    while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            lappend stages [list port [get_full_name [get_ports -of_objects $net]] "" "" 0.0 0.0 0.0 \
                [get_full_name $net] [llength [get_pins -of_objects $net -filter "direction == input"]]]
            break
        }
        set cell [get_cells -of_objects $driver]
        # A gate passes the clock from CLK and a root mux from A0 in func.
        set master [get_property $cell ref_name]
        if {[regexp {__s?dl?clkp} $master]} {
            set best [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        } elseif {[regexp {__mux2} $master]} {
            set best [get_pins -of_objects $cell -filter "lib_pin_name == A0"]
        } else {
            set best [get_pins -of_objects $cell -filter "direction == input"]
        }
        set best_time [late_arrival $best]
        lappend stages [list cell [get_full_name $cell] [get_property $cell ref_name] \
            [get_property $best lib_pin_name] $best_time [late_arrival $driver] \
            [get_property $best slew_max] [get_full_name $net] \
            [llength [get_pins -of_objects $net -filter "direction == input"]]]
        set pin $best
    }
    set step 0
    foreach stage [lreverse $stages] {
        lassign $stage kind name master input in_time out_time slew net fanout
        puts $table [format "%s,%d,%s,%s,%s,%.4f,%.4f,%.4f,%s,%d" $region $step $name $master $input \
            $in_time $out_time $slew $net $fanout]
        incr step
    }
    puts $table [format "%s,%d,%s,sink,%s,%.4f,%.4f,%.4f,,0" $region $step \
        [get_full_name [get_cells -of_objects $latest]] [get_property $latest lib_pin_name] \
        $latest_time $latest_time [get_property $latest slew_max]]
}
close $table
