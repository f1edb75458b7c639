# ============================================================================
#  eco_clock_balance.tcl    clk_mem balance in the func ECO rounds
# ============================================================================

# The tree stage balances the taps on wires estimated from the placement,
# and the extracted wires move each tree by up to 0.3 ns either way (run
# F28: the banks came 0.15 to 0.3 ns earlier, the largest regions 0.15 ns
# later). Here, on the extracted routed wires, every clk_mem register or
# SRAM clock pin that arrives more than ECO_CLOCK_WINDOW before the latest
# one gets delay cells in front of it, or in front of the gate or tree
# buffer above it, until it comes within ECO_CLOCK_AIM of the latest. A
# subtree delayed as a whole may hold the latest pin itself, so insertion can
# grow by what routing adds to its cells (run S15 at ss: 3.502 ns before the
# balance, 3.584 ns after); a later round swaps a cell that carried its
# subtree past the latest pin before the balance. The SRAM read paths that
# such a pin launches had 1.0 ns or more of setup slack in S7, and the
# round's repair follows the edit. The cells are clock buffers of drive 4 and up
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

# ----------------------------------------------------------------------------
#  Whole subtrees
# ----------------------------------------------------------------------------

# A gate or tree buffer with a sink before the window is delayed as a whole,
# in front of its clock input or, for a tree buffer, by a smaller buffer in
# its place, as long as its own latest sink stays within the aim. That takes
# one cell where the pins below it would take one each. A delay cell adds
# 0.2 ns or more, and a smaller buffer 0.03 to 0.15 ns, held to the tree
# stage's sink slew. An SRAM port gate is walked through, so that its SRAM
# pin counts, and is never delayed as a whole, since that would move its
# enable's timing. A register-level gate is walked through and may be
# delayed as a whole, which gives its enable more setup time and the round's
# hold repair covers the rest. The tree is walked from the gates down, so that a
# subtree delayed higher up is not delayed again below, and a subtree whose
# latest sink leaves no room is left to the levels below it.
# A register-level gate is any sdlclkp that is neither a regional gate nor
# an SRAM port gate (u_gate0, u_gate1 in the SRAM wrappers).
proc register_gate {cell} {
    set name [get_full_name $cell]
    return [expr {[regexp {__sdlclkp_} [get_property $cell ref_name]]
                  && ![string match u_clocks.u_gate_* $name] && ![string match *.u_gate?.u_cell $name]}]
}

proc subtree_sinks {cell} {
    set found {}
    set front [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set below [get_cells -of_objects $pin]
                if {[regexp {__(clk)?(buf|dlybuf)} [get_property $below ref_name]]
                        || [string match *.u_gate?.u_cell [get_full_name $below]] || [register_gate $below]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects $below -filter "direction == output"]]
                } elseif {![regexp {__diode} [get_property $below ref_name]]} {
                    lappend found $pin
                }
            }
        }
        set front $next
    }
    return $found
}

# Earliest and latest late arrival and worst slew of a subtree's sinks
proc subtree_span {cell} {
    set earliest 1e9
    set latest 0.0
    set slew 0.0
    foreach pin [subtree_sinks $cell] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $earliest $latest $slew]
}

proc subtree_latest {cell} {
    return [lindex [subtree_span $cell] 1]
}

# Smaller clock buffers that may stand in for a tree buffer
proc smaller_sizes {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {__clkbuf_(\d+)$} $master -> drive]} {
        return {}
    }
    set sizes {}
    foreach size $::env(ECO_CLOCK_SIZES) {
        if {[regexp {__clkbuf_(\d+)$} $size -> smaller] && $smaller < $drive} {
            lappend sizes $size
        }
    }
    return $sizes
}

# ----------------------------------------------------------------------------
#  Cells of an earlier round past the first latest sink
# ----------------------------------------------------------------------------

# The latest sink before any balance is the reference. A cell that an
# earlier round put in and that carried its subtree past the reference once
# routed (run V2: up to 0.16 ns past it, which set the block's latest sink)
# is swapped for the cell that brings the subtree closest below it. A sink
# whose slew is already over the tree stage's limit may keep that slew.
if {![info exists ::balance_reference]} {
    set ::balance_reference $latest
} elseif {$latest > $::balance_reference} {
    set trimmed 0
    foreach inst [$block getInsts] {
        if {![string match clock_eco* [$inst getName]]} continue
        set cell [get_cells [$inst getName]]
        lassign [subtree_span $cell] -> high base_slew
        if {$high <= $::balance_reference} continue
        set slew_limit [expr {max($::env(CTS_SINK_SLEW), $base_slew)}]
        set original [get_property $cell ref_name]
        set held_cell [$inst isDoNotTouch]
        unset_dont_touch $cell
        set best ""
        set best_high 0.0
        set fastest $original
        set fastest_high $high
        foreach master [lsort -unique [concat $::env(CTS_DELAY_CELLS) $::env(ECO_CLOCK_CELLS)]] {
            if {$master eq $original} continue
            replace_cell $cell $master
            lassign [subtree_span $cell] -> trial_high slew
            replace_cell $cell $original
            if {$slew > $slew_limit} continue
            if {$trial_high <= $::balance_reference && $trial_high > $best_high} {
                set best $master
                set best_high $trial_high
            }
            if {$trial_high < $fastest_high} {
                set fastest $master
                set fastest_high $trial_high
            }
        }
        if {$best eq ""} {
            set best $fastest
        }
        if {$best ne $original} {
            replace_cell $cell $best
            incr trimmed
            puts [format "clock balance: %s %s -> %s, subtree latest %.3f -> %.3f ns" [$inst getName] \
                $original $best $high [lindex [subtree_span $cell] 1]]
        }
        if {$held_cell} {
            set_dont_touch $cell
        }
    }
    set latest 0.0
    set earliest 1e9
    foreach pin $sinks {
        set arrival [balance_arrival $pin]
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    puts [format "clock balance: %d cells swapped, %.3f to %.3f ns against %.3f ns before the balance" \
        $trimmed $earliest $latest $::balance_reference]
    # Sinks that stay past the reference are not followed, since lifting the
    # rest to them took every region past 4.0 ns in run H7.
    set latest [expr {min($latest, $::balance_reference)}]
    set floor  [expr {$latest - $::env(ECO_CLOCK_WINDOW)}]
    set wanted [expr {$latest - $::env(ECO_CLOCK_AIM)}]
}

# ----------------------------------------------------------------------------
#  Subtree walk
# ----------------------------------------------------------------------------

# Smallest gain seen for each cell, counted as taken
set smallest [dict create]
proc note_gain {master gain} {
    upvar #0 smallest smallest
    if {$gain > 0.0 && (![dict exists $smallest $master] || $gain < [dict get $smallest $master])} {
        dict set smallest $master $gain
    }
}

set front [concat [get_cells -quiet u_clocks.u_gate_*.u_cell] [get_cells -quiet tap_free*]]
set subtree_cells 0
set subtrees 0
set resized 0
while {[llength $front]} {
    set next {}
    foreach cell $front {
        set input [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
        if {$input eq ""} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        }
        lassign [subtree_span $cell] start_early start
        # Antenna buffers on a clock net clock nothing below them.
        if {$start > 0.0 && $start_early < $floor} {
            set place [lmap value [[$block findInst [get_full_name $cell]] getLocation] {expr {double($value) / $dbu}}]
            # The tree stage holds its cells and nets; the hold is lifted for
            # the change and put back after.
            set held_cell [[$block findInst [get_full_name $cell]] isDoNotTouch]
            unset_dont_touch $cell
            set changes 0
            while {1} {
                set held [get_nets -of_objects $input]
                unset_dont_touch $held
                lassign [subtree_span $cell] now_early now base_slew
                if {$now_early >= $floor} {
                    set_dont_touch $held
                    break
                }
                set best ""
                set best_gain 0.0
                set least ""
                set least_gain 1e9
                set original [get_property $cell ref_name]
                # Room below the aim, and below the latest sink less half the
                # aim for a subtree still wholly before the window; a cell
                # whose smallest gain so far exceeds both is not tried.
                set room [expr {$wanted + $::env(CTS_BALANCE_TOLERANCE) - $now}]
                if {$now < $floor} {
                    set room [expr {max($room, $latest - $::env(ECO_CLOCK_AIM) / 2.0 - $now)}]
                }
                foreach size [smaller_sizes $cell] {
                    if {[dict exists $smallest $size] && [dict get $smallest $size] > $room} continue
                    replace_cell $cell $size
                    lassign [subtree_span $cell] -> after slew
                    replace_cell $cell $original
                    set gain [expr {$after - $now}]
                    note_gain $size $gain
                    if {$slew > max($::env(CTS_SINK_SLEW), $base_slew)} continue
                    if {$now + $gain <= $wanted + $::env(CTS_BALANCE_TOLERANCE) && $gain > $best_gain} {
                        set best [list size $size]
                        set best_gain $gain
                    }
                }
                foreach delay $::env(CTS_DELAY_CELLS) {
                    if {[dict exists $smallest $delay] && [dict get $smallest $delay] > $room} continue
                    begin_trial
                    insert_buffer -buffer_cell $delay -load_pins $input -location $place
                    set gain [expr {[subtree_latest $cell] - $now}]
                    set slew [get_property $input slew_max]
                    end_trial -undo
                    note_gain $delay $gain
                    if {$slew > $::env(CTS_SINK_SLEW)} continue
                    if {$now + $gain <= $wanted + $::env(CTS_BALANCE_TOLERANCE) && $gain > $best_gain} {
                        set best [list delay $delay]
                        set best_gain $gain
                    }
                    if {$gain > 0.0 && $gain < $least_gain} {
                        set least [list delay $delay]
                        set least_gain $gain
                    }
                }
                # As for single pins below, a subtree still before the window
                # takes the smallest cell if it stays clear of the latest sink
                # by half the aim.
                if {$best eq "" && $now < $floor && $least ne ""
                    && $now + $least_gain <= $latest - $::env(ECO_CLOCK_AIM) / 2.0} {
                    set best $least
                }
                if {$best eq ""} {
                    set_dont_touch $held
                    break
                }
                lassign $best kind master
                if {$kind eq "size"} {
                    replace_cell $cell $master
                    incr resized
                } else {
                    insert_buffer -buffer_cell $master -load_pins $input -location $place \
                        -buffer_name clock_eco_tree_$subtree_cells -net_name clock_eco_tree_${subtree_cells}_clock
                    set_dont_touch [get_nets -of_objects $input]
                    incr subtree_cells
                }
                set_dont_touch $held
                incr changes
            }
            if {$held_cell} {
                set_dont_touch $cell
            }
            if {$changes} {
                incr subtrees
                lassign [subtree_span $cell] end_early end
                puts [format "clock balance: subtree of %-30s %.3f to %.3f -> %.3f to %.3f ns" \
                    [get_full_name $cell] $start_early $start $end_early $end]
            }
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell \
                -filter "direction == output"]] -filter "direction == input"] {
            set below [get_cells -of_objects $pin]
            if {[regexp {__(clk)?(buf|dlybuf)} [get_property $below ref_name]] || [register_gate $below]} {
                lappend next $below
            }
        }
    }
    set front $next
}
puts [format "clock balance: %d subtrees delayed with %d cells and %d smaller buffers" \
    $subtrees $subtree_cells $resized]

# ----------------------------------------------------------------------------
#  Single pins
# ----------------------------------------------------------------------------

set early {}
foreach pin $sinks {
    if {[balance_arrival $pin] < $floor} {
        lappend early $pin
    }
}
puts [format "clock balance: %d sinks before %.3f ns, aimed at %.3f ns" [llength $early] $floor $wanted]

# A pin with less room below the latest sink than the smallest gain seen
# so far is not tried, since no cell can fit it.
set added 0
set stays 0
set smallest_gain 0.0
foreach pin $early {
    set name  [get_full_name $pin]
    set start [balance_arrival $pin]
    if {$latest - $::env(ECO_CLOCK_AIM) / 2.0 - $start < $smallest_gain} {
        incr stays
        continue
    }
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
            if {$gain > 0.0 && ($smallest_gain == 0.0 || $gain < $smallest_gain)} {
                set smallest_gain $gain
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
        incr stays
    }
}
puts [format "clock balance: %d delay cells, %d sinks stay before the window" $added $stays]
