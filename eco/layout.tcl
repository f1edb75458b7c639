# ============================================================================
#  layout.tcl    ECO 1 edits on the routed release 1.1 database
# ============================================================================

# ECO1_SOURCE_DB is the final database of release 1.1, ECO1_EDITS the edit
# list from eco/derive.py and ECO1_FOLDER the stage folder. Every cell that
# the edit list does not name keeps its master, place and wires. New cells
# take the place of fill and decap cells near their pins, so nothing else
# moves, and the finishing stage fills what they leave free.

source flow/corners.tcl

set top   $::env(TOP)
set build $::env(ECO1_FOLDER)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(ECO1_SOURCE_DB)
read_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Edit procedures
# ----------------------------------------------------------------------------

set new_cells  {}
set new_flops  {}
set removed    {}
set touched    [dict create]
set reference_of [dict create]
set added_taps   {}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

# The edit list gives names as the netlist writes them. The database keeps
# the brackets of synthesized names escaped, as the DEF must, so new names
# are escaped alike and existing ones are looked up in either form.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "ECO edit: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [$::block findNet $name]
    }
    return $net
}

proc eco_net {name} {
    if {[find_net $name] ne "NULL"} {
        error "ECO edit: net $name exists"
    }
    odb::dbNet_create $::block [db_name $name]
}

proc eco_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO edit: no master $master_name"
    }
    lappend ::new_cells [odb::dbInst_create $::block $master [db_name $name]]
}

# A new register takes the scan twin of its master, the clock net of its
# reference register, a place beside it and its place in the reference's
# scan chain, just ahead of it.
proc eco_flop {name master_name reference_name} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9])$} $master_name -> base]} {
        error "ECO edit: $master_name is not a plain flop"
    }
    set master [$::db findMaster sky130_fd_sc_hd__s$base]
    set reference [find_inst $reference_name]
    set flop [odb::dbInst_create $::block $master [db_name $name]]
    foreach pin {CLK SCE SCD} {
        set net [[$reference findITerm $pin] getNet]
        [$flop findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $flop
    lappend ::new_flops [list $flop $reference]
    dict set ::reference_of [$flop getName] $reference
}

proc eco_connect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set net [find_net $net_name]
    if {$net eq "NULL"} {
        error "ECO edit: no net $net_name"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc eco_remove {inst_name} {
    set inst [find_inst $inst_name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend ::removed [list $inst_name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
#  Edits
# ----------------------------------------------------------------------------

global_route -start_incremental
source $::env(ECO1_EDITS)

# New registers join their reference's chain: the reference now shifts
# from the new register's output.
foreach pair $new_flops {
    lassign $pair flop reference
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
        error "ECO edit: [$flop getName] has no output net"
    }
    set scan_in [$reference findITerm SCD]
    touch [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect $output
    touch $output
}

# ----------------------------------------------------------------------------
#  Placement in fill sites
# ----------------------------------------------------------------------------

# Fill and decap cells of each row, in order, as runs of abutting cells
proc filler_runs {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {![string match "FILLER_*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
    set runs {}
    dict for {y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        set run {}
        set end -1
        foreach cell $cells {
            lassign $cell left right inst
            if {$left != $end && [llength $run] > 0} {
                lappend runs [list $y $run]
                set run {}
            }
            lappend run $cell
            set end $right
        }
        if {[llength $run] > 0} {
            lappend runs [list $y $run]
        }
    }
    return $runs
}

# Centre of a new cell's nets, each net counted at the centre of its placed
# cells. The cell's own output net counts its loads, three times over,
# since the new gates are small and their output wire sets their slew. On
# an input net with many loads only the driver counts, so that a gate on a
# wide net goes beside its driver and not into the middle of the loads.
proc pin_centre {inst} {
    if {[dict exists $::reference_of [$inst getName]]} {
        return [[dict get $::reference_of [$inst getName]] getLocation]
    }
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set output [$iterm isOutputSignal]
        set wide [expr {[llength [$net getITerms]] > 8}]
        set net_x 0
        set net_y 0
        set count 0
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced]} continue
            if {!$output && $wide && ![$other isOutputSignal]} continue
            lassign [$cell getLocation] x y
            incr net_x $x
            incr net_y $y
            incr count
        }
        if {$count == 0} continue
        set weight [expr {$output ? 3 : 1}]
        set sum_x [expr {$sum_x + $weight * double($net_x) / $count}]
        set sum_y [expr {$sum_y + $weight * double($net_y) / $count}]
        incr nets $weight
    }
    if {$nets == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
}

# The nearest run of fill cells that is wide enough takes the cell, and the
# fill cells under it are removed.
set site_width [[lindex [$block getRows] 0] getSpacing]
proc place_in_fill {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    foreach run [filler_runs] {
        lassign $run y cells
        set left  [lindex $cells 0 0]
        set right [lindex $cells end 1]
        if {$right - $left < $width} continue
        set x [expr {max($left, min($right - $width, $target_x - $width / 2))}]
        set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
        set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $cells]
        }
    }
    if {$best eq ""} {
        error "ECO placement: no fill run wide enough for [$inst getName]"
    }
    lassign $best x y cells
    set orient ""
    foreach cell $cells {
        lassign $cell left right filler
        if {$right <= $x || $left >= $x + $width} continue
        set orient [$filler getOrient]
        lappend ::removed [list [$filler getName] [[$filler getMaster] getName]]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts [format "placed %-40s %-28s at %9.3f %9.3f, %.1f um from its pins" [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] \
        [expr {double($best_cost) / $::dbu}]]
}

# Cells that reach placed cells go first; a cell between new cells only
# follows once a neighbour is placed.
set pending $new_cells
while {[llength $pending] > 0} {
    set progress 0
    set waiting {}
    foreach inst $pending {
        set centre [pin_centre $inst]
        if {$centre eq ""} {
            lappend waiting $inst
            continue
        }
        place_in_fill $inst {*}$centre
        set progress 1
    }
    if {!$progress} {
        error "ECO placement: [llength $waiting] cells reach no placed cell"
    }
    set pending $waiting
}

# Each input of a new gate then takes the copy of its signal whose driver
# lies nearest, where the layout carries the signal through buffers or
# pairs of inverters. New registers keep their reference's nets. The edit list names the root of such a tree, which
# can lie far from the gate.
# Delay cells are left out, because they hold a path's hold slack.
proc buffer_like {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $master]
}
proc inverter_like {master} {
    return [regexp {^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$} $master]
}
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The root of a net's tree: up through buffers and pairs of inverters
proc net_root {net} {
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return $net
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[buffer_like $master]} {
            set net [input_net $cell]
            continue
        }
        if {![inverter_like $master]} {
            return $net
        }
        set above [driver_iterm [input_net $cell]]
        if {$above eq "" || ![inverter_like [[[$above getInst] getMaster] getName]]} {
            return $net
        }
        set net [input_net [$above getInst]]
    }
}

proc net_copies {net} {
    set net [net_root $net]
    set copies [list $net]
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach entry $frontier {
            lassign $entry current inverted
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                set flip [inverter_like $master]
                if {!$flip && ![buffer_like $master]} continue
                foreach out [$cell getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set polarity [expr {$inverted ^ $flip}]
                    if {!$polarity} {
                        lappend copies [$out getNet]
                    }
                    lappend next [list [$out getNet] $polarity]
                }
            }
        }
        set frontier $next
    }
    return $copies
}
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
foreach inst $new_cells {
    if {[dict exists $reference_of [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        if {[$net getSigType] eq "CLOCK" || [string match "eco1_*" [$net getName]]} continue
        set driver [driver_place $net]
        if {$driver eq ""} continue
        set best $net
        set best_cost [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
        foreach copy [net_copies $net] {
            set place [driver_place $copy]
            if {$place eq ""} continue
            set cost [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$cost < $best_cost} {
                set best $copy
                set best_cost $cost
            }
        }
        if {$best ne $net} {
            puts [format "copy   %-40s %-6s %s in place of %s" [$inst getName] [[$iterm getMTerm] getName] \
                [$best getName] [$net getName]]
            touch $net
            $iterm disconnect
            $iterm connect $best
            touch $best
        }
    }
}

# A second pass, with every new cell placed, moves a gate whose nets now
# centre more than ECO1_MOVE_UM away. Its first site is left to the
# finishing stage's fill.
foreach inst $new_cells {
    if {[dict exists $reference_of [$inst getName]]} continue
    lassign [pin_centre $inst] target_x target_y
    lassign [$inst getLocation] x y
    if {abs($x - $target_x) + abs($y - $target_y) <= $::env(ECO1_MOVE_UM) * $dbu} continue
    $inst setPlacementStatus NONE
    place_in_fill $inst $target_x $target_y
}
# An input of a new gate that lies more than ECO1_TAP_UM from the driver of
# its net is fed through a new buffer beside that driver. The existing net
# then gains one buffer input close to its driver in place of a long wire,
# so its slew stays where release 1.1 left it.
set taps 0
foreach inst $new_cells {
    if {[dict exists $reference_of [$inst getName]]} continue
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        if {[string match "eco1_*" [$net getName]] || [string match "*fill_stale*" [$net getName]]} continue
        set driver [driver_place $net]
        if {$driver eq ""} continue
        lassign $driver driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) <= $::env(ECO1_TAP_UM) * $dbu} continue
        set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO1_TAP_BUFFER)] eco1_tap_$taps]
        set tapped [odb::dbNet_create $block eco1_tap_net_$taps]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $tapped
        $iterm disconnect
        $iterm connect $tapped
        touch $net
        touch $tapped
        place_in_fill $buffer $driver_x $driver_y
        lappend new_cells $buffer
        lappend ::added_taps $buffer
        puts [format "tap    %-40s %-6s through %s from %s" [$inst getName] [[$iterm getMTerm] getName] \
            [$buffer getName] [$net getName]]
        incr taps
    }
}

# Drive strength from the half perimeter of the nets that a new cell
# drives: the edit list gives the size that synthesis chose for the
# synthesized placement, and at ss a size 1 output reaches the 1 ns slew
# limit within about 150 um. A cell is never made smaller, and it moves to
# a fill run again if it grows.
proc driven_length {inst} {
    set length 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach other [[$iterm getNet] getITerms] {
            lassign [[$other getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {max($length, [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
    }
    return [expr {double($length) / $::dbu}]
}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
    set length [driven_length $inst]
    set want [expr {$length > $::env(ECO1_SIZE4_UM) ? 4 : ($length > $::env(ECO1_SIZE2_UM) ? 2 : 1)}]
    if {$want <= $size} continue
    set larger [$db findMaster $family$want]
    if {$larger eq "NULL"} continue
    lassign [$inst getLocation] x y
    set centre_x [expr {$x + [[$inst getMaster] getWidth] / 2}]
    $inst setPlacementStatus NONE
    $inst swapMaster $larger
    puts [format "sized  %-40s %s to %s for %.0f um" [$inst getName] $master $family$want $length]
    place_in_fill $inst $centre_x $y
}

foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
set placed_cells $new_cells
global_connect
check_placement -verbose

foreach inst $placed_cells {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "new cells          %d" [llength $new_cells]]
puts [format "removed cells      %d" [llength $removed]]
puts [format "touched nets       %d" [dict size $touched]]

global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1
if {[check_antennas] > 0} {
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
#  Records
# ----------------------------------------------------------------------------

set record [open $build/changes.tsv w]
puts $record "change\tinstance\tmaster"
foreach inst $new_cells {
    puts $record "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach entry $removed {
    puts $record "removed\t[lindex $entry 0]\t[lindex $entry 1]"
}
close $record

# The chain table of release 1.1 with each new register ahead of its
# reference, for the shift simulation. The table escapes brackets, and the
# database may or may not.
proc plain {name} {
    return [string map {\\ {}} $name]
}
set escaped {}
foreach pair $new_flops {
    lassign $pair flop reference
    dict set escaped [plain [$reference getName]] [string map {[ \\[ ] \\]} [plain [$flop getName]]]
}
set table_in  [open $::env(ECO1_CHAINS_IN)]
set table_out [open $build/scan_chains.tsv w]
puts $table_out [gets $table_in]
set shift [dict create]
while {[gets $table_in line] >= 0} {
    lassign [split $line \t] chain position kind root instance
    set offset [expr {[dict exists $shift $chain] ? [dict get $shift $chain] : 0}]
    # Lockup latches have no position.
    if {$position eq "-"} {
        puts $table_out $line
        continue
    }
    if {[dict exists $escaped [plain $instance]]} {
        puts $table_out [join [list $chain [expr {$position + $offset}] flop $root [dict get $escaped [plain $instance]]] \t]
        incr offset
        dict set shift $chain $offset
        dict unset escaped [plain $instance]
    }
    puts $table_out [join [list $chain [expr {$position + $offset}] $kind $root $instance] \t]
}
close $table_in
close $table_out
if {[dict size $escaped] > 0} {
    error "ECO chains: references not in the chain table: [dict keys $escaped]"
}

set record [open $build/nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $record $name
}
close $record

# ----------------------------------------------------------------------------
#  Checks and results
# ----------------------------------------------------------------------------

set markers 0
set report [open $build/route_drc.rpt]
while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
set opens [check_wiring]
puts [format "DRC markers        %d" $markers]
puts [format "wiring faults      %d" $opens]

write_def $build/$top.def
write_db $build/$top.odb.new

extract_corners $build
report_corner_slack $build
set slack_misses [slack_faults $top func [pending_keys]]

if {$markers > 0 || $opens > 0 || [llength $slack_misses] > 0} {
    error "ECO 1 left $markers DRC markers, $opens wiring faults and slack misses {$slack_misses}"
}
file rename -force $build/$top.odb.new $build/$top.odb
