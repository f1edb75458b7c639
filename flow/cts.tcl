# ============================================================================
#  cts.tcl    clk_mem trunk, tap trees and post-tree repair
# ============================================================================

set top   $::env(TOP)
set build $::env(BUILD)/cts
set_thread_count $::env(CTS_THREADS)

define_corners slow fast
read_db $::env(PLACE_DB)

foreach corner {slow fast} view [list $::env(LIB_SLOW) $::env(LIB_FAST)] {
    read_liberty -corner $corner $view
    foreach macro $::env(FLOW_SRAM_LIBS) {
        read_liberty -corner $corner $macro
    }
}
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set wire_model_corner slow
source flow/wire_model.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(PAD_MASTERS) -left 1 -right 1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc driven_net {inst} {
    return [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction == output"]]
}

# Register and SRAM clock pins below a net, through the tree's buffers and
# the port and register-level gates
proc sinks_below {net} {
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach each $front {
            foreach pin [get_pins -quiet -of_objects $each -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[regexp {__(clk)?(buf|inv|dlybuf)} [get_property $cell ref_name]]
                        || [dict exists $::port_gates [get_full_name $cell]]
                        || [dict exists $::register_gates [get_full_name $cell]]} {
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

proc late_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# ----------------------------------------------------------------------------
#  Port gates beside their SRAM clock pins
# ----------------------------------------------------------------------------

# A port gate is a clock gate whose output drives an SRAM clock pin. Each one
# must drive its pin alone, and every SRAM clock pin must have one.
set port_gates [dict create]
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set macro_pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_pins
        }
    }
    if {!$macro_pins} continue
    if {[llength $loads] != 1} {
        error "clock gate [$inst getName] drives an SRAM clock pin among [llength $loads] pins, not alone"
    }
    dict set port_gates [$inst getName] [lindex $loads 0]
    $net setSigType CLOCK
}
set sram_clock_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr sram_clock_pins [llength [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]]
    }
}
if {[dict size $port_gates] != $sram_clock_pins} {
    error "[dict size $port_gates] port gates found for $sram_clock_pins SRAM clock pins"
}

# Each gate goes to the row place that puts its output nearest the SRAM pin.
# The rows stop at the macro halos, so a pin that faces rows gets its gate
# just outside the halo beside it. A bank SRAM's port-0 clock pin lies on the
# core edge, which has no rows, and its gate stands at the nearest channel.
set rows [$block getRows]
set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend channels [$blockage getBBox]
    }
}
proc in_channel {x0 y0 x1 y1} {
    foreach box $::channels {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# A gate keeps out of the soft-blocked channels when a row outside them lies
# within PORT_GATE_OUTSIDE of its pin. In a channel's mouth the gate's
# clock, enable and tie nets crowded the SRAM wiring, and global routing
# left four gcells a track short at bank 0's mouths (run W4). Only its
# output then enters the channel, as the leaf net did in release 1.2.
set outside_reach [expr {$::env(PORT_GATE_OUTSIDE) * $dbu}]
dict for {name pin} $port_gates {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set output [[$master findMTerm GCLK] getBBox]
    set offset_x [expr {([$output xMin] + [$output xMax]) / 2}]
    set offset_y [expr {([$output yMin] + [$output yMax]) / 2}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best {}
    set best_outside {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box dx] < $width} continue
        set site [[$row getSite] getWidth]
        set y [expr {[$row getOrient] eq "MX" ? [$box yMax] - $offset_y : [$box yMin] + $offset_y}]
        set wanted [list [expr {$pin_x - $offset_x}]]
        foreach channel $channels {
            if {[$channel yMin] < [$box yMax] && [$channel yMax] > [$box yMin]} {
                lappend wanted [$channel xMax] [expr {[$channel xMin] - $width}]
            }
        }
        foreach want $wanted {
            set x [expr {[$box xMin] + round(ceil(double($want - [$box xMin]) / $site)) * $site}]
            set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
            set distance [expr {abs($x + $offset_x - $pin_x) + abs($y - $pin_y)}]
            set place [list $distance $x [$box yMin] [$row getOrient]]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best $place
            }
            if {![in_channel $x [$box yMin] [expr {$x + $width}] [$box yMax]]
                    && (![llength $best_outside] || $distance < [lindex $best_outside 0])} {
                set best_outside $place
            }
        }
    }
    if {[llength $best_outside] && [lindex $best_outside 0] <= $outside_reach} {
        set best $best_outside
    }
    lassign $best distance x y orient
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
}
detailed_placement

# Wire from each gate's output to its pin. A gate farther than
# PORT_GATE_REACH gets a clock buffer beside it for the long wire, since
# the gate alone would give its pin about 0.26 ns of slew at ss. The tree
# plan gives such a gate a top-level buffer of its own.
set farthest 0.0
set port_buffers {}
set far_gates [dict create]
dict for {name pin} $port_gates {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lassign [[$inst findITerm GCLK] getAvgXY] found x y
    lassign [$pin getAvgXY] found pin_x pin_y
    set distance [micron [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    puts [format "port gate %-36s %6.1f um from %s/%s" $name $distance [[$pin getInst] getName] \
        [[$pin getMTerm] getName]]
    if {$distance > $::env(PORT_GATE_REACH)} {
        set index [llength $port_buffers]
        set buffer [insert_buffer -buffer_cell $::env(PORT_GATE_BUFFER) \
            -load_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
            -location [list [micron $x] [micron $y]] \
            -buffer_name port_buffer_$index -net_name port_buffer_${index}_clock]
        lappend port_buffers [get_full_name $buffer]
        dict set far_gates $name 1
        [$block findNet [get_full_name [driven_net [get_full_name $buffer]]]] setSigType CLOCK
    }
}
puts [format "port gates %d, farthest %.1f um from its pin, %d with a buffer" [dict size $port_gates] \
    $farthest [llength $port_buffers]]
if {[llength $port_buffers]} {
    detailed_placement
    foreach name $port_buffers {
        [$block findInst $name] setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
#  Register-level gates
# ----------------------------------------------------------------------------

# The placement stage put the register-level gates and their copies among
# their registers (flow/register_gates.tcl). Every sdlclkp that is neither
# a regional nor a port gate is one, and each stays where it is.
set register_gates [dict create]
set next_copy [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.u_gate_* $name] || [dict exists $port_gates $name]} continue
    dict set register_gates $name 1
    [[$inst findITerm GCLK] getNet] setSigType CLOCK
    $inst setPlacementStatus FIRM
    set copy 0
    regexp {^(.*)_copy(\d+)$} $name -> name copy
    if {![dict exists $next_copy $name] || [dict get $next_copy $name] <= $copy} {
        dict set next_copy $name [expr {$copy + 1}]
    }
}
puts [format "register gates %d" [dict size $register_gates]]

# ----------------------------------------------------------------------------
#  Gates at the middle of their sinks
# ----------------------------------------------------------------------------

# The floorplan puts each gate at the middle of its region's band. Each unit
# settles between its SRAMs and pins, so after placement each gate moves to
# the middle of the box around the clock pins it drives, which shortens the
# longest way below it. The clock report reads the places from taps.tcl.
set regions {ports cache bank0 bank1 wbuf ramseq flashseq}
set tap_file [open $build/taps.tcl w]
puts $tap_file "set tap_plan \{"
foreach region $regions {
    set gate [$block findInst u_clocks.u_gate_$region.u_cell]
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $gate setPlacementStatus PLACED
    $gate setLocation $x $y
}
detailed_placement
foreach region $regions {
    set gate [$block findInst u_clocks.u_gate_$region.u_cell]
    $gate setPlacementStatus FIRM
    lassign [$gate getLocation] x y
    puts $tap_file [format "    {u_clocks.u_gate_%s.* %.2f %.2f}" $region [micron $x] [micron $y]]
    puts [format "gate %-9s at %8.1f %8.1f" $region [micron $x] [micron $y]]
}
puts $tap_file "\}"
close $tap_file

# ----------------------------------------------------------------------------
#  Free taps
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The free branch clocks the address-phase capture at north centre and the
# FIFO flag synchronizers at the south edge. Each end gets its own tap, the
# north one beside the ports gate and the south one between the sequencers.
set ports_box [[$block findInst u_clocks.u_gate_ports.u_cell] getBBox]
set ramseq_box [[$block findInst u_clocks.u_gate_ramseq.u_cell] getBBox]
set flashseq_box [[$block findInst u_clocks.u_gate_flashseq.u_cell] getBBox]
set free_places [dict create \
    free [list [expr {[micron [$ports_box xMin]] - $::env(FREE_TAP_OFFSET)}] [micron [$ports_box yMin]]] \
    free_south [list [expr {([micron [$ramseq_box xMin]] + [micron [$flashseq_box xMin]]) / 2}] \
        [micron [$ramseq_box yMin]]]]

set mux_net [driven_net u_clocks.u_mux_mem.u_cell]
set free_loads [dict create free {} free_south {}]
foreach pin [get_pins -of_objects $mux_net -filter "direction == input"] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match u_clocks.u_gate_* $cell]} continue
    set y [lindex [[$block findInst $cell] getLocation] 1]
    dict lappend free_loads [expr {$y > $middle_y ? "free" : "free_south"}] [get_full_name $pin]
}

set trunk_cells {}
set tap_nets {}
set tap_inputs [dict create]
foreach region $regions {
    dict set tap_inputs $region u_clocks.u_gate_$region.u_cell/CLK
    lappend tap_nets [get_full_name [driven_net u_clocks.u_gate_$region.u_cell]]
}
foreach tap {free free_south} {
    set name tap_$tap
    set buffer [insert_buffer -buffer_cell $::env(FREE_TAP_BUFFER) -load_pins [dict get $free_loads $tap] \
        -location [dict get $free_places $tap] -buffer_name $name -net_name clk_$name]
    lappend trunk_cells [get_full_name $buffer]
    lappend tap_nets [get_full_name [driven_net [get_full_name $buffer]]]
    dict set tap_inputs $tap [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
    puts [format "tap %-11s %4d flops" $tap [llength [dict get $free_loads $tap]]]
}

# ----------------------------------------------------------------------------
#  Trunk plan
# ----------------------------------------------------------------------------

set geometry [open $build/trunk_geometry.txt w]
puts $geometry "core [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [micron [$core yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $geometry "macro [$inst getName] [micron [$box xMin]] [micron [$box yMin]]\
            [micron [$box xMax]] [micron [$box yMax]]"
    }
}
foreach region $regions {
    set box [[$block findInst u_clocks.u_gate_$region.u_cell] getBBox]
    set count [llength [get_pins -of_objects [driven_net u_clocks.u_gate_$region.u_cell] -filter "direction == input"]]
    puts $geometry "tap $region [micron [$box xMin]] [micron [$box yMin]] $count"
}
dict for {tap place} $free_places {
    puts $geometry "tap $tap $place [llength [dict get $free_loads $tap]]"
}
set mux_box [[$block findInst u_clocks.u_mux_mem.u_cell] getBBox]
puts $geometry "root [micron [$mux_box xMin]] [expr {[micron [$mux_box yMin]] - 10}]"
close $geometry

exec python3 flow/trunk.py $build/trunk_geometry.txt $build/trunk_plan.tcl \
    $::env(TRUNK_SEGMENT) $::env(TRUNK_KEEPOUT) $::env(TRUNK_HEAD_OFFSET) >@ stdout
source $build/trunk_plan.tcl

# ----------------------------------------------------------------------------
#  Trunk buffers
# ----------------------------------------------------------------------------

# Buffers go in from the root down. Each one takes over, from its parent's
# net, the tap inputs of every region that hangs below it.
set below [dict create]
dict for {region parent} $tap_parents {
    set node $parent
    while {$node ne ""} {
        dict lappend below $node [dict get $tap_inputs $region]
        foreach entry $trunk_nodes {
            if {[lindex $entry 0] eq $node} {
                set node [lindex $entry 1]
                break
            }
        }
    }
}

# The root mux is sized up to drive the head buffers itself, which saves a
# root buffer's stage on every path.
set root_mux [$block findInst u_clocks.u_mux_mem.u_cell]
$root_mux swapMaster [[ord::get_db] findMaster $::env(ROOT_MUX_CELL)]
$root_mux setPlacementStatus PLACED
detailed_placement
$root_mux setPlacementStatus FIRM

set trunk_cell $::env(TRUNK_BUFFER)
foreach entry $trunk_nodes {
    lassign $entry name parent place
    if {$name eq "trunk_root"} continue
    set buffer [insert_buffer -buffer_cell $trunk_cell -load_pins [dict get $below $name] \
        -location $place -buffer_name $name -net_name ${name}_clock]
    lappend trunk_cells [get_full_name $buffer]
}

# A tap serves one region. Should a trunk buffer drive several gates, the
# gate nearest to it stays on it and each other gate gets a tap buffer of
# its own beside it.
foreach region $regions {
    set input [dict get $tap_inputs $region]
    set net [get_nets -of_objects [get_pins $input]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set source [lmap value [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] {
        expr {double($value) / $dbu}
    }]
    set gates {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {__s?dl?clkp} [get_property $cell ref_name]]} {
            lassign [lmap value [[$block findInst [get_full_name $cell]] getLocation] {
                expr {double($value) / $dbu}
            }] x y
            lappend gates [list [expr {abs($x - [lindex $source 0]) + abs($y - [lindex $source 1])}] \
                [get_full_name $load]]
        }
    }
    if {[llength $gates] < 2} continue
    set nearest [lindex [lsort -real -index 0 $gates] 0 1]
    if {$nearest eq $input} continue
    set place [lmap value [[$block findInst u_clocks.u_gate_$region.u_cell] getLocation] {
        expr {double($value) / $dbu}
    }]
    set buffer [insert_buffer -buffer_cell $::env(FREE_TAP_BUFFER) -load_pins $input -location $place \
        -buffer_name tap_$region -net_name clk_tap_$region]
    lappend trunk_cells [get_full_name $buffer]
    puts "tap $region gets its own buffer"
}

# ----------------------------------------------------------------------------
#  Legal places and spaced wires for the trunk
# ----------------------------------------------------------------------------

detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}

# Trunk and tree nets above the leaves are spaced but not widened, since the
# wire's resistance costs little here and a wider wire adds capacitance.
create_ndr -name clock_spaced -spacing *2
proc upper_clock_net {net} {
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    $db_net setSigType CLOCK
    assign_ndr -ndr clock_spaced -net [get_full_name $net]
}
set trunk_nets {}
foreach name $trunk_cells {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -of_objects $pin]
        if {$net ne "" && [get_full_name $net] ni $trunk_nets && [get_full_name $net] ni $tap_nets} {
            lappend trunk_nets [get_full_name $net]
        }
    }
}
foreach net $trunk_nets {
    upper_clock_net [get_nets $net]
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
puts [format "trunk cells %d, trunk nets %d" [llength $trunk_cells] [llength $trunk_nets]]

# ----------------------------------------------------------------------------
#  Trees below the taps
# ----------------------------------------------------------------------------

# Each tap's tree is planned by tree.py from its sink places: equal leaves,
# groups of at most TREE_FANOUT buffers above them, and the last level beside
# the gate. The tree builder's own trees were five levels deep below the
# largest gates, which no setting of it bounded.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo $::env(TRUNK_KEEPOUT)
        lappend macro_boxes [format "macro %.2f %.2f %.2f %.2f" [expr {[micron [$box xMin]] - $halo}] \
            [expr {[micron [$box yMin]] - $halo}] [expr {[micron [$box xMax]] + $halo}] \
            [expr {[micron [$box yMax]] + $halo}]]
    }
}

set tree_cells {}
dict for {tap input} $tap_inputs {
    set driver [get_cells -of_objects [get_pins $input]]
    set output [get_pins -of_objects $driver -filter "direction == output"]
    set tap_net [get_nets -of_objects $output]
    lassign [[$block findInst [get_full_name $driver]] getLocation] gate_x gate_y

    set sink_pins {}
    set sink_file [open $build/tree_$tap.txt w]
    puts $sink_file "tree $tap"
    puts $sink_file [format "gate %.2f %.2f" [micron $gate_x] [micron $gate_y]]
    puts $sink_file [join $macro_boxes \n]
    foreach pin [get_pins -of_objects $tap_net -filter "direction == input"] {
        set iterm [$block findITerm [get_full_name $pin]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set inst [$iterm getInst]
        if {[dict exists $far_gates [$inst getName]]} {
            set kind far_port_gate
        } elseif {[dict exists $port_gates [$inst getName]]} {
            set kind port_gate
        } elseif {[dict exists $register_gates [$inst getName]]} {
            set kind register_gate
        } elseif {[[$inst getMaster] isBlock]} {
            set kind macro
        } else {
            set kind flop
        }
        puts $sink_file [format "sink %d %.2f %.2f %s" [llength $sink_pins] [micron $x] [micron $y] $kind]
        lappend sink_pins [get_full_name $pin]
    }
    close $sink_file
    exec python3 flow/tree.py $build/tree_$tap.txt $build/tree_$tap.tcl $::env(TREE_LEAF_SINKS) \
        $::env(TREE_LEAF_SPAN) $::env(TREE_FANOUT) $::env(TREE_GATE_FANOUT) $::env(TREE_MACRO_WEIGHT) \
        $::env(TREE_MACRO_CLEARANCE) $::env(TREE_MID_SPAN) two-levels >@ stdout
    source $build/tree_$tap.tcl

    # Buffers go in from the leaves up. The names that the plan gives are
    # suffixed on insertion, so each plan name is mapped to its cell. A load
    # given as a number is a sink, which above the leaves is a port or
    # register-level gate.
    set placed [dict create]
    foreach level $tree_levels {
        lassign $level kind buffers
        foreach entry $buffers {
            lassign $entry name place loads
            set pins [lmap load $loads {
                if {[string is integer -strict $load]} {
                    lindex $sink_pins $load
                } else {
                    get_full_name [get_pins -of_objects [get_cells [dict get $placed $load]] -filter "direction == input"]
                }
            }]
            set buffer [insert_buffer -buffer_cell $::env(TREE_BUFFER) -load_pins $pins -location $place \
                -buffer_name $name -net_name ${name}_clock]
            dict set placed $name [get_full_name $buffer]
            lappend tree_cells [get_full_name $buffer]
            set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
            if {$kind in $::env(TREE_SPACED_LEVELS)} {
                upper_clock_net $net
            } else {
                [$block findNet [get_full_name $net]] setSigType CLOCK
            }
        }
    }
    upper_clock_net $tap_net
}
detailed_placement
puts [format "tree cells %d" [llength $tree_cells]]

# Legalizing the gates, the tree and the repair's cells pushes some
# registers out of their groups (by up to 103 um in run H2), and their gates
# then drove up to 0.28 ns of slew at ss. A gate whose registers see more
# than CTS_SINK_SLEW is split in two along its longer side, with a copy for
# the second half, and so is a leaf buffer. Legalizing only the moved cells
# put them up to 370 um from their registers in the full south rows (run
# H5), so the whole design is legalized again.
proc output_pin {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            return [$mterm getName]
        }
    }
    error "[$inst getName] has no output"
}

proc split_slow_gates {stage} {
    global register_gates next_copy
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 4} {incr pass} {
        estimate_parasitics -placement
        set split {}
        dict for {name unused} [dict merge $register_gates $::leaf_buffers] {
            set gate [$block findInst $name]
            set worst 0.0
            foreach iterm [[[$gate findITerm [output_pin $gate]] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            if {$worst > $::env(CTS_SINK_SLEW)} {
                lappend split $gate
            }
        }
        puts [format "register gate slew %s pass %d: %d gates over %.3f ns" $stage $pass [llength $split] $::env(CTS_SINK_SLEW)]
        if {![llength $split]} break
        set moved [dict create]
        foreach gate $split {
            set net [[$gate findITerm [output_pin $gate]] getNet]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend sinks [list $x $y $iterm]
            }
            if {[llength $sinks] < 2} continue
            set xs [lmap sink $sinks {lindex $sink 0}]
            set ys [lmap sink $sinks {lindex $sink 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sinks [lsort -integer -index $axis $sinks]
            set half [expr {[llength $sinks] / 2}]
            regsub {_copy\d+$} [$gate getName] "" first_name
            set first [$block findInst $first_name]
            if {![dict exists $next_copy $first_name]} {
                dict set next_copy $first_name 1
            }
            set copy [dict get $next_copy $first_name]
            dict set next_copy $first_name [expr {$copy + 1}]
            set other [odb::dbInst_create $block [$gate getMaster] ${first_name}_copy$copy]
            $other setDoNotTouch [$gate isDoNotTouch]
            set output [output_pin $gate]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$other findITerm $pin] connect [$iterm getNet]
                }
            }
            set other_net [odb::dbNet_create $block "[[[$first findITerm $output] getNet] getName]_copy$copy"]
            $other_net setSigType CLOCK
            [$other findITerm $output] connect $other_net
            foreach sink [lrange $sinks $half end] {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $other_net
            }
            set output [[$gate getMaster] findMTerm $output]
            set offset_x [expr {([[$output getBBox] xMin] + [[$output getBBox] xMax]) / 2}]
            set offset_y [expr {([[$output getBBox] yMin] + [[$output getBBox] yMax]) / 2}]
            foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] inst [list $gate $other] {
                set x [expr {round([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 0}]] / [llength $part])}]
                set y [expr {round([::tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part])}]
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x - $offset_x}] [expr {$y - $offset_y}]
                dict set moved [$inst getName] 1
                if {[dict exists $register_gates [$gate getName]]} {
                    dict set register_gates [$inst getName] 1
                } else {
                    dict set ::leaf_buffers [$inst getName] 1
                }
            }
        }
        global_connect
        detailed_placement
        dict for {name unused} $moved {
            [$block findInst $name] setPlacementStatus FIRM
        }
    }
    puts [format "register gates %d after the slew passes %s" [dict size $register_gates] $stage]
}

# Leaf buffers, which drive registers alone, are split in the same way.
set leaf_buffers [dict create]
foreach cell $tree_cells {
    if {[string match *_leaf_* $cell]} {
        dict set leaf_buffers [[$block findInst $cell] getName] 1
    }
}
set_propagated_clock [all_clocks]
split_slow_gates "after the tree"

# The strobe, APB and scan roots keep the tree builder's small trees.
set other_nets {}
foreach root {u_mux_rck_ram u_mux_rck_flash u_mux_pclk} {
    lappend other_nets [get_full_name [driven_net u_clocks.$root.u_cell]]
}
# scan_clk reaches the four root muxes behind its port buffer
lappend other_nets [get_full_name [get_nets -of_objects [get_pins u_clocks.u_mux_mem.u_cell/A1]]]
clock_tree_synthesis -clk_nets $other_nets \
    -buf_list $::env(CTS_BUFFERS) -root_buf $::env(TRUNK_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -max_sink_slew $::env(CTS_SINK_SLEW)

set_propagated_clock [all_clocks]
detailed_placement

# ----------------------------------------------------------------------------
#  Tap balance
# ----------------------------------------------------------------------------

# Each tap is delayed until the mean slow-corner arrival below it meets that
# of the slowest tap. Delay cells go in front of the tap's input one at a
# time, each the largest that does not overshoot. Arrivals are read at the
# tap's output, because a delay cell's slow edge also slows the gate.
estimate_parasitics -placement
set below_tap [dict create]
set target 0.0
set tap_outputs [dict create]
dict for {tap input} $tap_inputs {
    set output [get_pins -of_objects [get_cells -of_objects [get_pins $input]] -filter "direction == output"]
    dict set tap_outputs $tap [get_full_name $output]
    set mean [mean_arrival [sinks_below [get_nets -of_objects $output]]]
    dict set below_tap $tap [expr {$mean - [late_arrival $output]}]
    set target [expr {max($target, $mean)}]
}

# The trunk is opened for the delay cells and closed again after.
unset_dont_touch [get_cells $trunk_cells]
unset_dont_touch [get_nets $trunk_nets]
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set delay_cells {}
puts "tap          tap (ns)  below (ns)  delayed (ns)  cells"
dict for {tap input} $tap_inputs {
    set output [dict get $tap_outputs $tap]
    set start [late_arrival $output]
    set wanted [expr {$target - [dict get $below_tap $tap]}]
    set place [lmap value [[$block findInst [get_full_name [get_cells -of_objects [get_pins $input]]]] getLocation] {
        expr {double($value) / $dbu}
    }]
    set added 0
    while {1} {
        set now [late_arrival $output]
        set best ""
        set best_gain 0.0
        foreach cell $::env(CTS_DELAY_CELLS) {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins $input -location $place
            detailed_placement
            estimate_parasitics -placement
            set gain [expr {[late_arrival $output] - $now}]
            end_trial -undo
            if {$now + $gain <= $wanted + $tolerance && $gain > $best_gain} {
                set best $cell
                set best_gain $gain
            }
        }
        if {$best eq ""} break
        set buffer [insert_buffer -buffer_cell $best -load_pins $input -location $place \
            -buffer_name delay_${tap}_$added -net_name delay_${tap}_${added}_clock]
        lappend delay_cells [get_full_name $buffer]
        detailed_placement
        estimate_parasitics -placement
        incr added
    }
    puts [format "%-12s %8.3f %11.3f %13.3f %6d" $tap $start [dict get $below_tap $tap] \
        [expr {[late_arrival $output] - $start}] $added]
}
foreach cell $delay_cells {
    lappend trunk_nets [get_full_name [driven_net $cell]]
    upper_clock_net [driven_net $cell]
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells [concat $trunk_cells $delay_cells]]

# ----------------------------------------------------------------------------
#  Shift balance
# ----------------------------------------------------------------------------

# In shift mode scan_clk clocks every register through the four root muxes.
# The clk_mem trunk and trees are some 4 ns deeper than the pclk and strobe
# trees, which would put the shift registers of the small roots that far
# ahead of the rest. Delay cells in front of the scan input (A1) of each
# small root's mux even out the mean shift arrival; the functional inputs
# (A0) are not touched. scan_clk is timed here as a clock of its own, which
# stops at the muxes because scan_mode is held at 0.
create_clock -name shift_balance -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
estimate_parasitics -placement

proc root_depth {sinks mux} {
    return [expr {[mean_arrival $sinks] - [late_arrival u_clocks.$mux.u_cell/X]}]
}
set mem_sinks {}
dict for {tap output} $tap_outputs {
    lappend mem_sinks {*}[sinks_below [get_nets -of_objects [get_pins $output]]]
}
set shift_target [expr {[late_arrival u_clocks.u_mux_mem.u_cell/A1] + [root_depth $mem_sinks u_mux_mem]}]
set shift_cells {}
puts "root             A1 (ns)  below (ns)  delayed (ns)  cells"
foreach mux {u_mux_pclk u_mux_rck_ram u_mux_rck_flash} {
    set input u_clocks.$mux.u_cell/A1
    set sinks [sinks_below [driven_net u_clocks.$mux.u_cell]]
    set depth [root_depth $sinks $mux]
    set start [late_arrival $input]
    set wanted [expr {$shift_target - $depth}]
    set place [lmap value [[$block findInst u_clocks.$mux.u_cell] getLocation] {
        expr {double($value) / $dbu}
    }]
    set added 0
    while {1} {
        set now [late_arrival $input]
        set best ""
        set best_gain 0.0
        foreach cell $::env(CTS_DELAY_CELLS) {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins $input -location $place
            estimate_parasitics -placement
            set gain [expr {[late_arrival $input] - $now}]
            end_trial -undo
            if {$now + $gain <= $wanted + $tolerance && $gain > $best_gain} {
                set best $cell
                set best_gain $gain
            }
        }
        if {$best eq ""} break
        set buffer [insert_buffer -buffer_cell $best -load_pins $input -location $place \
            -buffer_name shift_${mux}_$added -net_name shift_${mux}_${added}_clock]
        lappend shift_cells [get_full_name $buffer]
        estimate_parasitics -placement
        incr added
    }
    puts [format "%-16s %8.3f %11.3f %13.3f %6d" $mux $start $depth [expr {[late_arrival $input] - $start}] $added]
}
puts [format "shift target %.3f ns at the mean register" $shift_target]
detailed_placement
foreach cell $shift_cells {
    lappend trunk_nets [get_full_name [driven_net $cell]]
}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells $shift_cells]
delete_clock [get_clocks shift_balance]

# Timing repair would otherwise resize the trees below the taps, port and
# register-level gates included, and undo the balance.
set tree_cells {}
dict for {tap output} $tap_outputs {
    set front [list [get_nets -of_objects [get_pins $output]]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                if {[regexp {__clk(buf|dlybuf)} [get_property $cell ref_name]]
                        || [dict exists $port_gates [get_full_name $cell]]
                        || [dict exists $register_gates [get_full_name $cell]]} {
                    lappend tree_cells $cell
                    lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
        }
        set front $next
    }
}
set_dont_touch $tree_cells
puts "tree cells held [llength $tree_cells]"
detailed_placement

# ----------------------------------------------------------------------------
#  Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean arrival, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
#  Predicted clk_mem arrivals
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set latest_sink 0.0
puts "tap          mean (ns)  latest (ns)  at slow, on the slow-corner wire model"
dict for {tap output} $tap_outputs {
    set arrivals [lmap pin [sinks_below [get_nets -of_objects [get_pins $output]]] {late_arrival $pin}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set latest_sink [expr {max($latest_sink, $latest)}]
    puts [format "%-12s %9.3f %12.3f" $tap [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $latest]
}
puts [format "predicted clk_mem latest sink %.3f ns at slow" $latest_sink]

# Repair sees the platform's wire values, as the stages before it did, so
# that the slow-corner model moves the clock and nothing else.
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
#  Repair at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
split_slow_gates "after repair"
check_placement -verbose

# ----------------------------------------------------------------------------
#  Timing at both corners
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# WNS and TNS for each path group at one corner and side
proc report_groups {corner side file} {
    report_checks -corner $corner -path_delay $side -format end -group_path_count 1000000 \
        -endpoint_path_count 1 -digits 3 > $file
    set group ""
    set worst [dict create]
    set total [dict create]
    set endpoints [open $file]
    while {[gets $endpoints line] >= 0} {
        if {[regexp {group (.+)$} $line -> group]} {
            dict set worst $group 1e9
            dict set total $group 0.0
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            dict set worst $group [expr {min([dict get $worst $group], $slack)}]
            if {$slack < 0} {
                dict set total $group [expr {[dict get $total $group] + $slack}]
            }
        }
    }
    close $endpoints
    dict for {group slack} $worst {
        puts [format "%-6s %-4s %-14s %9.3f %10.3f" $corner $side $group $slack [dict get $total $group]]
    }
}

puts "corner side path group        WNS        TNS"
foreach corner {slow fast} {
    report_groups $corner max $build/setup_$corner.rpt
    report_groups $corner min $build/hold_$corner.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 3 > $build/setup_paths_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $build/hold_paths_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/electrical.rpt
report_clock_skew > $build/clock_skew.rpt

# Clock-pin slew at the slow corner, worst pins first, against the limit
# that keeps the typical corner within 150 ps
set clock_slews {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    lappend clock_slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
set over 0
foreach entry $clock_slews {
    if {[lindex $entry 0] > $::env(CTS_SINK_SLEW)} {
        incr over
    }
}
puts [format "clock pins %d, over %.3f ns at slow: %d" [llength $clock_slews] $::env(CTS_SINK_SLEW) $over]
foreach entry [lrange $clock_slews 0 9] {
    lassign $entry slew pin
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]
    puts [format "  %.3f %s (driven by %s)" $slew $pin [get_property $driver ref_name]]
}

write_db $build/$top.odb
write_def $build/$top.def
