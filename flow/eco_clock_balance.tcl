# ============================================================================
#  eco_clock_balance.tcl    First func ECO round: clk_mem skew, extracted
# ============================================================================

# The tree stage balances the taps on wires estimated from the placement,
# and the extracted wires read up to 0.8 ns longer. In run S7 the earliest
# clk_mem sinks were bank SRAM clock pins (4.58 to 4.70 ns at the slow
# corner) while the cache's latest registers came at 5.19 ns: 0.615 ns of
# skew against the specification's 0.6 ns. Here, on the extracted routed
# wires, every clk_mem register or SRAM clock pin that arrives more than
# ECO_CLOCK_WINDOW before the latest one gets delay cells in front of it
# until it comes within ECO_CLOCK_AIM of the latest. The latest pin is not
# touched, so insertion does not grow. The SRAM read paths that such a pin
# launches had 1.0 ns or more of setup slack in S7, and the round's repair
# follows the edit. The cells are clock buffers of drive 4 and up
# (ECO_CLOCK_CELLS), each held to the tree stage's sink slew in its trial:
# in run F22 a clkbuf_1 that legalizing had placed away from its SRAM clock
# pin gave that pin 1.79 ns of slew at ss.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc balance_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "clock balance: $pin has no arrival"
    }
    return $arrival
}

# Register clock pins of clk_mem, and the SRAMs' clock pins, each once
proc balance_sinks {} {
    set block [ord::get_db_block]
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks clk_mem] -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    return [dict values $sinks]
}

set sinks [balance_sinks]
set latest 0.0
set earliest 1e9
foreach pin $sinks {
    set arrival [balance_arrival $pin]
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
}
set floor  [expr {$latest - $::env(ECO_CLOCK_WINDOW)}]
set wanted [expr {$latest - $::env(ECO_CLOCK_AIM)}]
puts [format "clock balance: %d clk_mem sinks, %.3f to %.3f ns, skew %.3f ns" \
    [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]

set early {}
foreach pin $sinks {
    if {[balance_arrival $pin] < $floor} {
        lappend early $pin
    }
}
puts [format "clock balance: %d sinks before %.3f ns, aimed at %.3f ns" [llength $early] $floor $wanted]

set added 0
foreach pin $early {
    set name  [get_full_name $pin]
    set start [balance_arrival $pin]
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
        findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # The tree stage holds its clock nets; the hold is lifted on the pin's
    # net for the insertion and put back after.
    while {1} {
        set held [get_nets -of_objects $pin]
        unset_dont_touch $held
        set now [balance_arrival $pin]
        set best ""
        set best_gain 0.0
        set least ""
        set least_gain 1e9
        foreach cell $::env(ECO_CLOCK_CELLS) {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins $pin -location $place
            set gain [expr {[balance_arrival $pin] - $now}]
            set slew [get_property $pin slew_max]
            end_trial -undo
            # The trial has no wire yet, and legalizing may move the cell
            # away from the pin, so only cells that hold the tree stage's
            # sink slew with room to spare are taken.
            if {$slew > $::env(CTS_SINK_SLEW)} continue
            if {$now + $gain <= $wanted + $::env(CTS_BALANCE_TOLERANCE) && $gain > $best_gain} {
                set best $cell
                set best_gain $gain
            }
            if {$gain > 0.0 && $gain < $least_gain} {
                set least $cell
                set least_gain $gain
            }
        }
        # A pin still before the window whose smallest cell overshoots the
        # aim takes that cell, as long as it stays clear of the latest sink
        # by half the aim.
        if {$best eq "" && $now < $floor && $least ne ""
            && $now + $least_gain <= $latest - $::env(ECO_CLOCK_AIM) / 2.0} {
            set best $least
        }
        if {$best eq ""} {
            set_dont_touch $held
            break
        }
        insert_buffer -buffer_cell $best -load_pins $pin -location $place \
            -buffer_name clock_eco_$added -net_name clock_eco_${added}_clock
        set_dont_touch $held
        set_dont_touch [get_nets -of_objects $pin]
        incr added
    }
    puts [format "clock balance: %-40s %.3f -> %.3f ns" $name $start [balance_arrival $pin]]
    if {[balance_arrival $pin] < $floor} {
        puts "clock balance: $name stays before the window"
    }
}
puts [format "clock balance: %d delay cells" $added]
