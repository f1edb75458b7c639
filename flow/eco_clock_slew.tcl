# ============================================================================
#  eco_clock_slew.tcl    Register clock-pin slew in the func ECO rounds
# ============================================================================

# The clock balance holds each edit to the tree stage's sink slew
# (CTS_SINK_SLEW at ss, which keeps tt within 150 ps) in its own trial, but a
# later edit on the same upstream net can raise it. In run H21 the balance's
# first round put a clkbuf_8 in place of the clkbuf_16 of the leaf
# free_leaf_8, and a delay cell then joined the root net in front of it; the
# root net's slew at the leaf's input reached 0.33 ns, and the leaf's 23 port
# registers ended at 258 ps at ss and 159 ps at tt (sign-off run S20). The
# tree stage holds the sink slew on wires estimated from the placement, and
# the routed wires read more: at the first ECO extraction of run H22, 280
# register clock pins were over CTS_SINK_SLEW (up to 0.260 ns under a
# register-level gate sdlclkp_1, 0.246 ns under a clkbuf_16 leaf).
#
# Here, on the last extraction, each driver of a register clock pin over
# CTS_SINK_SLEW gets the smallest larger cell of its kind (clkbuf 2 to 16,
# sdlclkp 1 to 4) that brings its register pins within it, or the largest.
# A clkbuf_16 leaf with ECO_CLOCK_SPLIT_MIN or more sinks is split in two
# along its longer side, with a copy beside the second half, as the tree
# stage splits its slow leaves; its wires are laid anew in the round. A pin
# under any other driver is reported and left. The ECO's extraction reads
# these slews up to 8% above sign-off's at ss (run H21), so the limit keeps
# some margin at tt.

# Register clock pins over the sink slew, with their drivers
proc clock_slew_misses {} {
    set misses {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {dlclkp|sram} [get_property $cell ref_name]]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(CTS_SINK_SLEW)} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        lappend misses [list $pin $slew $driver]
    }
    return $misses
}

# Worst register clock-pin slew on a driver's net
proc clock_slew_worst {driver} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_sequential] || [regexp {dlclkp|sram} [get_property $cell ref_name]]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Larger cells of a driver's kind, smallest first
proc clock_slew_sizes {master} {
    if {[regexp {^(.*__clkbuf_)(\d+)$} $master -> stem drive]} {
        set sizes {2 4 8 16}
    } elseif {[regexp {^(.*__sdlclkp_)(\d+)$} $master -> stem drive]} {
        set sizes {1 2 4}
    } else {
        return {}
    }
    return [lmap size $sizes {if {$size <= $drive} continue; set size "$stem$size"}]
}

# Drivers that a larger cell may replace (size) or that may be split (split)
proc clock_slew_fixable {misses} {
    set drivers [dict create]
    foreach miss $misses {
        set driver [lindex $miss 2]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[llength [clock_slew_sizes $master]]} {
            dict set drivers [get_full_name $cell] [list size $driver]
        } elseif {[regexp {__clkbuf_16$} $master]
                  && [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
                     >= $::env(ECO_CLOCK_SPLIT_MIN)} {
            dict set drivers [get_full_name $cell] [list split $driver]
        }
    }
    return $drivers
}

# A clkbuf_16 leaf split in two along its longer side
proc clock_slew_split {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set output [$inst findITerm X]
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set second [lrange $sinks [expr {[llength $sinks] / 2}] end]
    set copy_name "${name}_slew"
    for {set n 1} {[$block findInst $copy_name] ne "NULL"} {incr n} {
        set copy_name "${name}_slew$n"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    set copy_net [odb::dbNet_create $block "[$net getName]_slew[string range $copy_name [string length $name]+5 end]"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    set x 0
    set y 0
    foreach sink $second {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $copy_net
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    $copy setLocation [expr {$x / [llength $second]}] [expr {$y / [llength $second]}]
    $copy setPlacementStatus PLACED
    # The leaf's old wires reach the sinks it lost.
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    return [list $copy_name [llength $second]]
}

proc clock_slew_guard {} {
    set misses [clock_slew_misses]
    set drivers [clock_slew_fixable $misses]
    set sized 0
    set split 0
    dict for {name entry} $drivers {
        lassign $entry action driver
        set cell [get_cells $name]
        set original [get_property $cell ref_name]
        if {$action eq "split"} {
            lassign [clock_slew_split $name] copy_name moved
            incr split
            puts [format "clock slew: %s %s split, %d sinks to %s" $name $original $moved $copy_name]
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        set held [$inst isDoNotTouch]
        unset_dont_touch $cell
        set chosen ""
        foreach size [clock_slew_sizes $original] {
            set chosen $size
            replace_cell $cell $chosen
            if {[clock_slew_worst $driver] <= $::env(CTS_SINK_SLEW)} break
        }
        # The tree stage fixes its cells in place; a larger cell must move
        # off the tap cells and neighbours it now overlaps (run H22: two
        # sdlclkp_2 over tap cells).
        if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
            $inst setPlacementStatus PLACED
        }
        incr sized
        puts [format "clock slew: %s %s -> %s, worst register pin %.3f ns" $name $original $chosen \
            [clock_slew_worst $driver]]
        if {$held} {
            set_dont_touch $cell
        }
    }
    # Pins left, by their driver's cell, with the worst of each
    set left [clock_slew_misses]
    set kinds [dict create]
    foreach miss $left {
        lassign $miss pin slew driver
        set kind [expr {[llength $driver] == 1 ? [get_property [get_cells -of_objects $driver] ref_name] : "no single driver"}]
        if {![dict exists $kinds $kind] || $slew > [lindex [dict get $kinds $kind] 1]} {
            dict set kinds $kind [list [expr {[dict exists $kinds $kind] ? [lindex [dict get $kinds $kind] 0] + 1 : 1}] $slew [get_full_name $pin]]
        } else {
            dict set kinds $kind [lreplace [dict get $kinds $kind] 0 0 [expr {[lindex [dict get $kinds $kind] 0] + 1}]]
        }
    }
    dict for {kind entry} $kinds {
        lassign $entry count slew pin
        puts [format "clock slew: %d pins left under %s, worst %.3f ns at %s" $count $kind $slew $pin]
    }
    puts [format "clock slew: %d register clock pins over %.3f ns, %d drivers enlarged, %d split, %d pins left" \
        [llength $misses] $::env(CTS_SINK_SLEW) $sized $split [llength $left]]
}
