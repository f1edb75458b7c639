# ============================================================================
#  clock_report.tcl    Clock arrivals by region at one corner
# ============================================================================

set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
set out    $::env(CLOCK_OUT)
set_thread_count $::env(CTS_THREADS)

read_db $::env(CLOCK_DB)
read_liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach macro $::env(FLOW_SRAM_LIBS) {
    read_liberty $macro
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set spef $::env(CLOCK_SPEF_[string toupper $corner])
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted from $spef"
} else {
    if {$corner eq "slow"} {
        set wire_model_corner ""
        source flow/wire_model.tcl
    }
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# ----------------------------------------------------------------------------
#  Clock pins below each clock port
# ----------------------------------------------------------------------------

# SRAM clock pins that a gate drives, through any delay cells that the ECO
# put in front of them. A regional gate drives none.
proc sram_pins_of_gate {cell} {
    set block [ord::get_db_block]
    set found {}
    set front [list $cell]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            foreach output [get_pins -of_objects $driver -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net eq "" || $net eq "NULL"} continue
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set load [get_cells -of_objects $pin]
                    if {[[[$block findInst [get_full_name $load]] getMaster] isBlock]} {
                        lappend found $pin
                    } elseif {[regexp {__(clk)?(buf|dlybuf|dlygate)} [get_property $load ref_name]]} {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# A regional gate is known by its name and a port gate by the SRAM clock pin
# that it drives. Any other sdlclkp is a register-level gate.
proc gate_kind {cell} {
    if {[regexp {^u_clocks\.u_gate_\w+\.u_cell$} [get_full_name $cell]]} {
        return regional
    } elseif {[llength [sram_pins_of_gate $cell]]} {
        return port
    } elseif {[regexp {__sdlclkp_} [get_property $cell ref_name]]} {
        return register
    }
    return other
}

# Each clock pin is found from its port through buffers, inverters, delay
# cells, root muxes and gates, with the last root mux and the last regional
# gate on the way. A pin that no gate clocks belongs to the free branch. A
# port gate passes its region on to its SRAM pin, and a register-level gate
# to its registers, which also carry the gate's name. Each pin is returned
# with the output pin that drives its net (the clock port itself at the top)
# and whether the clock is inverted there, and every output pin passed on
# the way is entered in ::tree_nodes with the output pin above it, so that
# the last pin that two clock paths share can be found.
set ::tree_nodes [dict create]

proc clock_pins_below {port} {
    set found {}
    set front [list [list [get_nets -of_objects [get_ports $port]] none free $port 0 ""]]
    dict set ::tree_nodes $port [list "" 0]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net root region driver inverted gate
            if {[dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell   [get_cells -of_objects $pin]
                set name   [get_full_name $cell]
                set master [get_property $cell ref_name]
                set below_root $root
                set below_region $region
                set below_inverted $inverted
                set below_gate $gate
                if {[regexp {__s?dl?clkp} $master]} {
                    lappend found [list $pin $root $region $driver $inverted $gate]
                    switch [gate_kind $cell] {
                        regional {
                            regexp {^u_clocks\.u_gate_(\w+)\.u_cell$} $name -> below_region
                        }
                        register {
                            set below_gate $name
                        }
                        other {
                            set below_region "gate $name"
                        }
                    }
                } elseif {[regexp {__mux2} $master]} {
                    regexp {^u_clocks\.u_mux_(\w+)\.u_cell$} $name -> below_root
                } elseif {[regexp {__(clk)?inv} $master]} {
                    set below_inverted [expr {!$inverted}]
                } elseif {![regexp {__(clk)?(buf|dlybuf|dlygate)} $master]} {
                    lappend found [list $pin $root $region $driver $inverted $gate]
                    continue
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set loaded [get_nets -quiet -of_objects $output]
                    if {$loaded ne "" && $loaded ne "NULL"} {
                        dict set ::tree_nodes [get_full_name $output] [list $driver $below_inverted]
                        lappend next [list $loaded $below_root $below_region [get_full_name $output] \
                            $below_inverted $below_gate]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Early and late arrival of the clock's rising edge, read from the timer's
# report with the SDC's derates in force. Where the clock is inverted, the
# pin's falling transition is read.
proc arrival {pin {inverted 0}} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set sense [expr {$inverted ? "f" : "r"}]
    foreach line [split $text "\n"] {
        if {[regexp {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late \
                fall_early fall_late]} {
            set early [expr {$inverted ? $fall_early : $rise_early}]
            set late  [expr {$inverted ? $fall_late : $rise_late}]
            if {[string is double -strict $early] && [string is double -strict $late]} {
                return [list $clock $early $late]
            }
        }
    }
    return {}
}

set ports [expr {$mode eq "func" ? {clk_mem rck_ram rck_flash pclk} : {scan_clk}}]
set table [open $out/arrivals_$suffix.csv w]
puts $table "region,root,pin,kind,driver,clock,early_ns,late_ns,register_gate"
set seen [dict create]
set gate_regions [dict create]
set register_gates [dict create]
foreach port $ports {
    foreach item [clock_pins_below $port] {
        lassign $item pin root region driver inverted gate
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $pin]
        if {[regexp {__diode} [get_property $cell ref_name]]} {
            # An antenna diode on a clock net is a load, not a sink.
            continue
        } elseif {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            set kind macro
        } elseif {[regexp {__s?dl?clkp} [get_property $cell ref_name]]} {
            set kind gate
        } elseif {[sta::is_clock $pin] || [get_property $pin is_register_clock]} {
            set kind flop
        } else {
            continue
        }
        # rck_ram, rck_flash and pclk each count as one region.
        if {$mode eq "func" && $port ne "clk_mem"} {
            set region $port
        }
        set time [arrival $pin $inverted]
        if {$time eq ""} {
            set time {none {} {}}
        }
        puts $table "$region,$root,$name,$kind,$driver,[join $time ,],$gate"
        dict set seen $name 1
        if {$kind eq "gate"} {
            dict set gate_regions [get_full_name $cell] $region
            if {[gate_kind $cell] eq "register"} {
                dict set register_gates [get_full_name $cell] [list $cell $region [lrange $time 1 2] 0]
            }
        } elseif {$kind eq "flop" && $gate ne ""} {
            dict update register_gates $gate entry {
                lset entry 3 [expr {[lindex $entry 3] + 1}]
            }
        }
    }
}

# Clock pins of the main clock that no walk from its port reached
set main_clock [lindex $ports 0]
foreach pin [all_registers -clock [get_clocks $main_clock] -clock_pins] {
    if {![dict exists $seen [get_full_name $pin]]} {
        set time [arrival $pin]
        if {$time eq ""} {
            set time {none {} {}}
        }
        puts $table "none,none,[get_full_name $pin],flop,,[join $time ,],"
    }
}
close $table

# Every output pin on the clock paths, with the output pin above it and its
# early and late arrival: the points that two clock paths can share
set nodes [open $out/tree_$suffix.csv w]
puts $nodes "pin,parent,clock,early_ns,late_ns"
dict for {name node} $::tree_nodes {
    lassign $node parent inverted
    set object [expr {$parent eq "" ? [get_ports $name] : [get_pins $name]}]
    set time [arrival $object $inverted]
    lassign [expr {$time eq "" ? {none {} {}} : $time}] clock early late
    puts $nodes "$name,$parent,$clock,$early,$late"
}
close $nodes

# ----------------------------------------------------------------------------
#  Mean arrival at the registers
# ----------------------------------------------------------------------------

# As the port budgets count it: midway between early and late, over the
# registers, without macros and gates.
set means [open $out/means_$suffix.csv w]
puts $means "clock,mean_ns"
foreach port $ports {
    puts $means [format "%s,%.4f" $port [mean_clock_arrival $port]]
}
close $means

# ----------------------------------------------------------------------------
#  Root muxes
# ----------------------------------------------------------------------------

set roots [open $out/roots_$suffix.csv w]
puts $roots "root,mux,clock,early_ns,late_ns"
foreach mux [get_cells u_clocks.u_mux_*] {
    set name [get_full_name $mux]
    regexp {^u_clocks\.u_mux_(\w+)\.u_cell$} $name -> root
    set time [arrival [get_pins -of_objects $mux -filter "direction == output"]]
    puts $roots "$root,$name,[join [expr {$time eq "" ? {none {} {}} : $time}] ,]"
}
close $roots

set note [open $out/parasitics_$suffix.txt w]
puts $note $parasitics
close $note

# ----------------------------------------------------------------------------
#  Taps and gate enables
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # The free branch has a north and a south tap.
    set free_taps [dict create]
    foreach cell [get_cells -quiet tap_free*] {
        set name [get_full_name $cell]
        dict set free_taps [expr {[string match *south* $name] ? "free_south" : "free"}] $cell
    }
    if {[dict size $free_taps] != 2} {
        error "expected a north and a south free tap, found [dict keys $free_taps]"
    }

    set facts [open $out/taps_$corner.csv w]
    puts $facts "region,gate,gates_on_branch,x_um,y_um,tap_early_ns,tap_late_ns,enable_setup_ns,enable_hold_ns"
    foreach region {ports cache bank0 bank1 wbuf ramseq flashseq free free_south} {
        if {[dict exists $free_taps $region]} {
            set free_tap [dict get $free_taps $region]
            set clock_pin [get_pins -of_objects $free_tap -filter "direction == input"]
            set gate [get_full_name $free_tap]
        } else {
            set gate u_clocks.u_gate_$region.u_cell
            set clock_pin [get_pins $gate/CLK]
        }
        set gates 0
        foreach load [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
            if {[regexp {__s?dl?clkp} [get_property [get_cells -of_objects $load] ref_name]]} {
                incr gates
            }
        }
        set box [[$block findInst $gate] getBBox]
        lassign [arrival $clock_pin] clock early late
        set setup ""
        set hold ""
        if {![dict exists $free_taps $region]} {
            set setup [get_property [get_pins $gate/GATE] slack_max]
            set hold  [get_property [get_pins $gate/GATE] slack_min]
        }
        puts $facts [format "%s,%s,%d,%.2f,%.2f,%s,%s,%s,%s" $region $gate $gates \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $early $late $setup $hold]
    }
    close $facts

    # Port gates, found as the gates whose output drives an SRAM clock pin,
    # with the arrival at that pin and the slack of the enable
    set rows [open $out/port_gates_$corner.csv w]
    puts $rows "gate,region,sram_pin,sram_pins,distance_um,pin_early_ns,pin_late_ns,enable_setup_ns,enable_hold_ns"
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        set gate [$inst getName]
        set pins [sram_pins_of_gate [get_cells $gate]]
        if {![llength $pins]} continue
        set pin [lindex $pins 0]
        set region [expr {[dict exists $gate_regions $gate] ? [dict get $gate_regions $gate] : "none"}]
        lassign [[$inst findITerm GCLK] getAvgXY] found x y
        lassign [[$block findITerm [get_full_name $pin]] getAvgXY] found pin_x pin_y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set time [arrival $pin]
        lassign [expr {$time eq "" ? {none {} {}} : $time}] clock early late
        set setup [get_property [get_pins $gate/GATE] slack_max]
        set hold  [get_property [get_pins $gate/GATE] slack_min]
        puts $rows [format "%s,%s,%s,%d,%.1f,%s,%s,%s,%s" $gate $region [get_full_name $pin] [llength $pins] \
            $distance $early $late $setup $hold]
    }
    close $rows

    # Register-level gates that the walk reached, with their registers, the
    # arrival at CLK and the slack of the enable
    set rows [open $out/register_gates_$corner.csv w]
    puts $rows "gate,original,region,registers,clk_early_ns,clk_late_ns,enable_setup_ns,enable_hold_ns"
    foreach gate [lsort [dict keys $register_gates]] {
        lassign [dict get $register_gates $gate] cell region time registers
        lassign $time early late
        set enable [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
        regsub {_copy\d+$} $gate "" original
        puts $rows [format "%s,%s,%s,%d,%s,%s,%s,%s" $gate $original $region $registers $early $late \
            [get_property $enable slack_max] [get_property $enable slack_min]]
    }
    close $rows

    # The same gates counted from the database's instances, apart from the walk
    set rows [open $out/register_gate_cells_$corner.csv w]
    puts $rows "gate,master"
    foreach inst [$block getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        set cell [sta::db_inst_to_sta $inst]
        if {[gate_kind $cell] eq "register"} {
            puts $rows "[get_full_name $cell],[[$inst getMaster] getName]"
        }
    }
    close $rows
}

# ----------------------------------------------------------------------------
#  Clock-path slew
# ----------------------------------------------------------------------------

# The SDC limits the slew of every path, clock paths included. Every input
# pin of the clock network is read, from the clock ports through buffers,
# inverters, delay cells, root muxes and gates down to the sinks.
set worst_slew 0.0
set worst_pin ""
set clock_pins 0
set seen [dict create]
set front {}
foreach port {clk_mem rck_ram rck_flash pclk scan_clk} {
    lappend front [get_nets -of_objects [get_ports $port]]
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            incr clock_pins
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            set cell [get_cells -of_objects $pin]
            if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|mux2)|__s?dl?clkp} [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set loaded [get_nets -quiet -of_objects $output]
                    if {$loaded ne "" && $loaded ne "NULL"} {
                        lappend next $loaded
                    }
                }
            }
        }
    }
    set front $next
}
set slews [open $out/clock_slew_$suffix.txt w]
puts $slews "$clock_pins $worst_slew $worst_pin"
close $slews
