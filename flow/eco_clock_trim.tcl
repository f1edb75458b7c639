# ============================================================================
#  eco_clock_trim.tcl    Latest clk_mem sinks trimmed on the routed database
# ============================================================================

# The func ECO's clock balance lifts early subtrees, and its cells come out
# later once routed than in their trials. In run H24 the latest sinks (the
# cache's PLRU and fill registers) ended at 4.189 ns at ss with the 5% late
# derate, against the 4.0 ns limit: the balance's first round had made the
# cache root cache_root_0 a clkbuf_8 (from clkbuf_16) to delay its subtree
# of 410 sinks, whose net then carried 0.87 ns of slew, and put clkbuf_16
# delay cells below it that a slow input made slower still. Its second
# round trims only the cells it put in, never the buffers it made smaller.
#
# Here, on the last extraction, every clk_mem sink later than
# ECO_TRIM_LATEST is taken in turn, latest first, and the cells above it are
# tried from the sink up: another master for a clock buffer or delay cell,
# a larger one for a register-level gate (never for an SRAM port gate), and
# for a tree buffer smaller than a clkbuf_16 the clkbuf_16 with a cell in
# front of it from the delay cells and smaller clock buffers, which takes
# back part of what the larger buffer gains. A choice counts only if it
# keeps every sink of the cell's subtree at or after the earliest sink of
# the block before the trim, keeps its register clock pins within
# CTS_SINK_SLEW (or their slew before) and lowers the subtree's latest
# sink. The nearest cell with a choice that brings its whole subtree to or
# below ECO_TRIM_LATEST is changed, with the choice that moves the subtree
# least; where no cell can, the cell whose choice brings its latest sink
# lowest, if that gains ECO_TRIM_STEP or more. The earliest sink stays
# where it was, so that the skew with on-chip variation does not grow on
# the early side.

proc trim_sinks {} {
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

proc trim_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        error "clock trim: $pin has no arrival"
    }
    return $arrival
}

proc trim_clock_cell {cell} {
    return [regexp {__(clkbuf|clkdlybuf|sdlclkp)} [get_property $cell ref_name]]
}

# Sinks below a cell, through clock buffers, delay cells and clock gates
proc trim_subtree_sinks {cell} {
    set found {}
    set front [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set below [get_cells -of_objects $pin]
                if {[trim_clock_cell $below]} {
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

# Earliest and latest arrival and worst register slew of a subtree
proc trim_span {cell} {
    set earliest 1e9
    set latest 0.0
    set slew 0.0
    foreach pin [trim_subtree_sinks $cell] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {sram} $master]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return [list $earliest $latest $slew]
}

# Clock cells from a sink up to the regional gate, nearest first
proc trim_chain {pin} {
    set chain {}
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![trim_clock_cell $cell] || [string match u_clocks.* [get_full_name $cell]]} break
        lappend chain $cell
        set pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"]
        if {$pin eq ""} {
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
        if {[llength $pin] != 1} break
    }
    return $chain
}

# Choices for a cell: {swap master} or {front master}, the latter for a tree
# buffer that becomes a clkbuf_16 with the given cell in front
proc trim_choices {cell} {
    set master [get_property $cell ref_name]
    set choices {}
    # An SRAM port gate's size sets its SRAM's clock against its enable.
    if {[string match *.u_gate?.u_cell [get_full_name $cell]]} {
        return {}
    }
    if {[regexp {__sdlclkp_(\d+)$} $master -> drive]} {
        foreach size {2 4} {
            if {$size > $drive} {
                lappend choices [list swap sky130_fd_sc_hd__sdlclkp_$size]
            }
        }
        return $choices
    }
    foreach other [lsort -unique [concat $::env(CTS_DELAY_CELLS) $::env(ECO_CLOCK_CELLS)]] {
        if {$other ne $master} {
            lappend choices [list swap $other]
        }
    }
    if {[regexp {__clkbuf_(\d+)$} $master -> drive] && $drive < 16
            && ![string match clock_eco* [get_full_name $cell]]} {
        foreach front [lsort -unique [concat $::env(CTS_DELAY_CELLS) $::env(ECO_CLOCK_SIZES)]] {
            lappend choices [list front $front]
        }
    }
    return $choices
}

proc trim_apply {cell choice} {
    lassign $choice kind master
    set name [get_full_name $cell]
    if {$kind eq "swap"} {
        replace_cell $cell $master
        return
    }
    replace_cell $cell sky130_fd_sc_hd__clkbuf_16
    set input [get_pins $name/A]
    set place [lmap value [[[ord::get_db_block] findInst $name] getLocation] {expr {double($value) / 1000.0}}]
    unset_dont_touch [get_nets -of_objects $input]
    insert_buffer -buffer_cell $master -load_pins $input -location $place \
        -buffer_name clock_trim -net_name clock_trim_clock
}

proc clock_trim {} {
    set sinks [trim_sinks]
    set arrivals [dict create]
    foreach pin $sinks {
        dict set arrivals [get_full_name $pin] [trim_arrival $pin]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    if {![info exists ::trim_floor]} {
        set ::trim_floor $earliest
    }
    set limit $::env(ECO_TRIM_LATEST)
    puts [format "clock trim: %d sinks, %.3f to %.3f ns, %d later than %.3f ns, floor %.3f ns" \
        [llength $sinks] $earliest $latest \
        [llength [lmap a [dict values $arrivals] {if {$a <= $limit} continue; set a}]] $limit $::trim_floor]
    set late [lsort -real -decreasing -index 1 [lmap {name arrival} $arrivals {
        if {$arrival <= $limit} continue
        list $name $arrival
    }]]
    # Cells changed, and cells whose choices were all tried and refused
    set done [dict create]
    set refused [dict create]
    set changed 0
    foreach entry $late {
        set pin [get_pins [lindex $entry 0]]
        set now [trim_arrival $pin]
        if {$now <= $limit} continue
        # Each cell's best choice: the one that meets the limit and moves the
        # subtree least, else the one that brings its latest sink lowest.
        set best_cell ""
        set best_choice ""
        set best_meets 0
        set best_high 0.0
        foreach cell [trim_chain $pin] {
            set name [get_full_name $cell]
            if {[dict exists $done $name] || [dict exists $refused $name]} continue
            lassign [trim_span $cell] low high base_slew
            set slew_limit [expr {max($::env(CTS_SINK_SLEW), $base_slew)}]
            set held [[ord::get_db_block] findInst $name]
            set held [$held isDoNotTouch]
            unset_dont_touch $cell
            set cell_choice ""
            set cell_meets 0
            set cell_high 0.0
            foreach choice [trim_choices $cell] {
                begin_trial
                trim_apply $cell $choice
                lassign [trim_span $cell] trial_low trial_high trial_slew
                end_trial -undo
                if {$trial_low < $::trim_floor || $trial_slew > $slew_limit || $trial_high >= $high} continue
                set meets [expr {$trial_high <= $limit}]
                if {$meets && (!$cell_meets || $trial_high > $cell_high)} {
                    set cell_choice $choice
                    set cell_meets 1
                    set cell_high $trial_high
                } elseif {!$meets && !$cell_meets && ($cell_choice eq "" || $trial_high < $cell_high)} {
                    set cell_choice $choice
                    set cell_high $trial_high
                }
            }
            if {$held} {
                set_dont_touch [get_cells $name]
            }
            if {$cell_choice eq ""} {
                dict set refused $name 1
                continue
            }
            # The nearest cell that meets the limit wins; otherwise the cell
            # whose choice brings its latest sink lowest.
            if {$cell_meets} {
                set best_cell $name
                set best_choice $cell_choice
                set best_meets 1
                set best_high $cell_high
                break
            }
            if {$best_cell eq "" || $cell_high < $best_high} {
                set best_cell $name
                set best_choice $cell_choice
                set best_high $cell_high
            }
        }
        if {$best_cell eq "" || (!$best_meets && $best_high > $now - $::env(ECO_TRIM_STEP))} continue
        set cell [get_cells $best_cell]
        set original [get_property $cell ref_name]
        lassign [trim_span $cell] low high
        set inst [[ord::get_db_block] findInst $best_cell]
        set held [$inst isDoNotTouch]
        unset_dont_touch $cell
        trim_apply $cell $best_choice
        set inst [[ord::get_db_block] findInst $best_cell]
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            $inst setPlacementStatus PLACED
        }
        if {$held} {
            set_dont_touch $cell
        }
        lassign [trim_span $cell] new_low new_high
        puts [format "clock trim: %s %s -> %s %s, subtree %.3f to %.3f -> %.3f to %.3f ns" \
            $best_cell $original {*}$best_choice $low $high $new_low $new_high]
        dict set done $best_cell 1
        incr changed
    }
    set after [lmap pin $sinks {trim_arrival $pin}]
    set misses [llength [lmap a $after {if {$a <= $limit} continue; set a}]]
    puts [format "clock trim: %d cells changed, sinks %.3f to %.3f ns, %d later than %.3f ns" \
        $changed [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $misses $limit]
    return $misses
}
