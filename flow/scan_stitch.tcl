# ============================================================================
#  scan_stitch.tcl    Scan chains stitched by placed location
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set latch_master  [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set gate_master   [$db findMaster sky130_fd_sc_hd__and2_2]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

# ----------------------------------------------------------------------------
#  Helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_at {inst point} {
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
}

# The root is the clock mux that a flop's clock comes from, through clock
# gates and buffers. Anything else ends the trace and names its own root.
proc clock_root {net} {
    global roots
    set name [$net getName]
    if {[dict exists $roots $name]} {
        return [dict get $roots $name]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set root "port:$name"
    } else {
        set inst [$driver getInst]
        if {[regexp {u_clocks\.(u_mux_[a-z_]+)\.} [$inst getName] -> mux]} {
            set root $mux
        } else {
            set inputs {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    dict set inputs [$mterm getName] $iterm
                }
            }
            if {[dict exists $inputs CLK]} {
                set root [clock_root [[dict get $inputs CLK] getNet]]
            } elseif {[dict size $inputs] == 1} {
                set root [clock_root [[lindex [dict values $inputs] 0] getNet]]
            } else {
                set root "cell:[$inst getName]"
            }
        }
    }
    dict set roots $name $root
    return $root
}

# Walks a serpentine over horizontal strips, so that each step is short.
proc serpentine {flops upward leftward} {
    set xs {}
    set ys {}
    foreach flop $flops {
        lappend xs [lindex $flop 1]
        lappend ys [lindex $flop 2]
    }
    set x_low  [tcl::mathfunc::min {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, 1)}]
    set strip  [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), 5.44 * $::dbu)}]
    set strips [expr {int($height / $strip) + 1}]

    set keyed {}
    foreach flop $flops {
        set row [expr {int(([lindex $flop 2] - $y_low) / $strip)}]
        if {!$upward} {
            set row [expr {$strips - 1 - $row}]
        }
        set x [lindex $flop 1]
        if {($row % 2 == 1) != $leftward} {
            set x [expr {-$x}]
        }
        lappend keyed [list $row $x $flop]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Reverses short stretches of a walk wherever that shortens it (2-opt over a
# window of nearby positions), keeping both ends in place.
proc untangle {walk} {
    set window 24
    set count [llength $walk]
    for {set pass 0} {$pass < 4} {incr pass} {
        set gained 0
        for {set i 0} {$i < $count - 2} {incr i} {
            lassign [lrange [lindex $walk $i] 1 2] ax ay
            lassign [lrange [lindex $walk [expr {$i + 1}]] 1 2] bx by
            set last [expr {min($i + $window, $count - 2)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                lassign [lrange [lindex $walk $j] 1 2] cx cy
                lassign [lrange [lindex $walk [expr {$j + 1}]] 1 2] dx dy
                set change [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
                                  - abs($ax - $bx) - abs($ay - $by) - abs($cx - $dx) - abs($cy - $dy)}]
                if {$change < 0} {
                    set walk [lreplace $walk [expr {$i + 1}] $j {*}[lreverse [lrange $walk [expr {$i + 1}] $j]]]
                    lassign [lrange [lindex $walk [expr {$i + 1}]] 1 2] bx by
                    incr gained [expr {-$change}]
                }
            }
        }
        if {$gained == 0} break
    }
    return $walk
}

# Removes a cell left with no load, and any driver that only fed it.
proc drop_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            drop_unloaded [$driver getInst]
        }
    }
}

# ----------------------------------------------------------------------------
#  Scan flops and their roots
# ----------------------------------------------------------------------------

set roots [dict create]
set by_root [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[string match $::env(SCAN_EXCEPTIONS) [$inst getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend by_root $root [list $inst {*}[center $inst]]
}

set total 0
puts "clock root         scan flops"
dict for {root flops} $by_root {
    puts [format "%-18s %10d" $root [llength $flops]]
    incr total [llength $flops]
}

# ----------------------------------------------------------------------------
#  Order
# ----------------------------------------------------------------------------

# The largest root goes first, and its walk ends nearest the other roots.
# Each further root is the one that can start nearest the last flop.
set remaining {}
dict for {root flops} $by_root {
    lappend remaining [list $root $flops]
}
set remaining [lsort -command {apply {{a b} {
    expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}
}}} $remaining]

set main_root [lindex $remaining 0 0]

set target {0 0}
set rest 0
foreach item [lrange $remaining 1 end] {
    foreach flop [lindex $item 1] {
        set target [list [expr {[lindex $target 0] + [lindex $flop 1]}] [expr {[lindex $target 1] + [lindex $flop 2]}]]
        incr rest
    }
}
if {$rest > 0} {
    set target [list [expr {[lindex $target 0] / $rest}] [expr {[lindex $target 1] / $rest}]]
}

set sequence {}
set last {}
while {[llength $remaining] > 0} {
    set best {}
    set best_cost 1e18
    set index 0
    foreach item $remaining {
        foreach upward {1 0} {
            foreach leftward {0 1} {
                set walk [serpentine [lindex $item 1] $upward $leftward]
                if {$last eq {}} {
                    set cost [distance [lrange [lindex $walk end] 1 2] $target]
                } else {
                    set cost [distance [lrange [lindex $walk 0] 1 2] $last]
                }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index [lindex $item 0] $walk]
                }
            }
        }
        if {$last eq {}} break
        incr index
    }
    lassign $best index root walk
    set walk [untangle $walk]
    foreach flop $walk {
        lappend sequence [list $root {*}$flop]
    }
    set last [lrange [lindex $walk end] 1 2]
    set remaining [lreplace $remaining $index $index]
}

# ----------------------------------------------------------------------------
#  Chains of equal length
# ----------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}

# The other roots follow the main walk, so the last chain would start in one
# of them, and its scan input, which func budgets against clk_mem, would
# meet a register of another clock. The last stretch of the main walk, which
# ends beside the other roots, moves behind them, so that the last chain
# starts and ends in the main root.
set main_count 0
while {$main_count < $total && [lindex $sequence $main_count 0] eq $main_root} {
    incr main_count
}
set others [expr {$total - $main_count}]
set chain_length [expr {$total / $chain_count}]
if {$others > 0 && $others < $chain_length} {
    set moved [expr {($chain_length - $others) / 2}]
    set sequence [concat [lrange $sequence 0 [expr {$main_count - $moved - 1}]] \
        [lrange $sequence $main_count end] \
        [lrange $sequence [expr {$main_count - $moved}] [expr {$main_count - 1}]]]
    puts "last chain: $moved main-root flops moved behind the $others flops of the other roots"
}

set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    lappend chains [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length
}

# Every chain ends in the largest root, so that its scan output carries a
# register of clk_mem, the clock that budgets the scan ports in func. A
# chain that would end in another root is walked the other way.
set chains [lmap flops $chains {
    if {[lindex $flops end 0] ne $main_root && [lindex $flops 0 0] eq $main_root} {
        puts "chain of [llength $flops] flops reversed to end in $main_root"
        lreverse $flops
    } else {
        set flops
    }
}]

# Port pairs and chains are matched by height, bottom to top.
set ports {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend ports [list $chain [lindex [pin_center [$block findBTerm "scan_in\[$chain\]"]] 1]]
}
set ports [lsort -integer -index 1 $ports]
set heights {}
set index 0
foreach flops $chains {
    set middle [expr {([lindex $flops 0 3] + [lindex $flops end 3]) / 2}]
    lappend heights [list $index $middle]
    incr index
}
set heights [lsort -integer -index 1 $heights]
set port_of [dict create]
foreach port $ports height $heights {
    dict set port_of [lindex $height 0] [lindex $port 0]
}

# ----------------------------------------------------------------------------
#  Stitching
# ----------------------------------------------------------------------------

set chain_file [open $::env(BUILD)/place/scan_chains.tsv w]
puts $chain_file "chain\tposition\tkind\troot\tinstance"
set summary {}
set total_wire 0.0
set total_latches 0

set index 0
foreach flops $chains {
    set port [dict get $port_of $index]
    incr index

    # Input buffer at the pin
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
    place_at $buffer [pin_center $scan_in]
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm X] connect $net
    set source_point [pin_center $scan_in]
    set source_net $net
    set source_root ""
    set source_clock NULL

    set wire 0
    set crossings 0
    set position 0
    set roots_seen {}
    foreach flop $flops {
        lassign $flop root inst x y
        set point [list $x $y]
        if {$root ni $roots_seen} {
            lappend roots_seen $root
        }

        # A chain that changes root passes through a lockup latch on the clock
        # net of the flop before it. The latch holds that flop's value while
        # the clock is high, so the next root gets half a period of hold margin.
        if {$source_root ne "" && $root ne $source_root} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${port}_$crossings"]
            set middle [list [expr {([lindex $source_point 0] + $x) / 2}] [expr {([lindex $source_point 1] + $y) / 2}]]
            place_at $latch $middle
            [$latch findITerm D] connect $source_net
            [$latch findITerm GATE_N] connect $source_clock
            set net [odb::dbNet_create $block "scan_lockup_${port}_${crossings}_q"]
            [$latch findITerm Q] connect $net
            puts $chain_file "$port\t-\tlatch\t$source_root\t[$latch getName]"
            incr wire [distance $source_point $middle]
            set source_point $middle
            set source_net $net
            incr crossings
        }

        set scan_input [$inst findITerm SCD]
        set loop [$scan_input getNet]
        $scan_input disconnect
        if {$loop ne "NULL" && [llength [$loop getITerms]] == 0 && [llength [$loop getBTerms]] == 0} {
            odb::dbNet_destroy $loop
        }
        $scan_input connect $source_net
        incr wire [distance $source_point $point]
        puts $chain_file "$port\t$position\tflop\t$root\t[$inst getName]"
        incr position

        set output [$inst findITerm Q]
        set source_net [$output getNet]
        if {$source_net eq "NULL"} {
            set source_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $source_net
        }
        set source_point $point
        set source_root $root
        set source_clock [[$inst findITerm CLK] getNet]
    }

    # The port's tie is taken off, and an AND gate beside the last flop drives
    # it with scan_mode, so that scan_out stays 0 in func mode as the
    # interface specification requires.
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set port_net [$scan_out getNet]
    set driver [driver_of $port_net]
    if {$driver ne "NULL"} {
        set old [$driver getInst]
        $driver disconnect
        drop_unloaded $old
    }
    # A buffer at the pin drives the port, as at every other output; the AND
    # gate alone left four ports with logic at the pin (run S5).
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
    place_at $gate $source_point
    set gated_net [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $source_net
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm X] connect $gated_net
    set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$port"]
    place_at $port_buffer [pin_center $scan_out]
    [$port_buffer findITerm A] connect $gated_net
    [$port_buffer findITerm X] connect $port_net
    incr wire [distance $source_point [pin_center $scan_out]]

    set wire_um [expr {double($wire) / $dbu}]
    set total_wire [expr {$total_wire + $wire_um}]
    incr total_latches $crossings
    lappend summary [list $port [llength $flops] [join $roots_seen ,] $crossings $wire_um]
}
close $chain_file
global_connect

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

puts "chain   flops   lockups   scan wire um   roots"
foreach row [lsort -integer -index 0 $summary] {
    lassign $row port length roots_seen crossings wire_um
    puts [format "%5d %7d %9d %14.0f   %s" $port $length $crossings $wire_um $roots_seen]
}
puts [format "scan flops %d, lockup latches %d, scan wire %.0f um" $total $total_latches $total_wire]
