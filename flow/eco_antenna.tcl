# ============================================================================
#  eco_antenna.tcl    Diodes or buffers at the pins of the antenna check
# ============================================================================

set top   $::env(TOP)
set build $::env(BUILD)/eco_antenna
set fix   $::env(ANTENNA_FIX)
read_db $::env(ANTENNA_IN_DB)
# The router's report of an earlier run is not counted again.
file delete -force $build/route_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster [expr {$fix eq "diodes" ? $::env(ANTENNA_DIODE) : $::env(ANTENNA_ECO_BUFFER)}]]

# ----------------------------------------------------------------------------
#  Diodes
# ----------------------------------------------------------------------------

# Each pin that the check lists gets diodes on its net in place of the decap
# or fill cells nearest to the pin, which routing left in the rows; every
# other cell stays where it is, and finishing fills what a diode leaves
# free. The nets are routed again. A pin that the check still lists after
# that gets a buffer of its own beside it instead, since the new route to
# the diodes can bring a longer wire to the pin (run S14: a met4 ratio of
# 491 became 1,971 with two diodes, against 400).
proc spare_site {x y width} {
    set block [ord::get_db_block]
    set spacers [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    set best ""
    set best_cost 1e18
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $spacers || [$master getWidth] < $width} continue
        lassign [$inst getLocation] ix iy
        set cost [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $inst
        }
    }
    return $best
}

set pins {}
set list [open $::env(ANTENNA_PINS)]
while {[gets $list line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend pins [string trim $line]
    }
}
close $list

if {[llength $pins] > 0} {
    global_route -start_incremental
    set locked {}
    set touched {}
    set added 0
    foreach name $pins {
        set slash [string last / $name]
        set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
            findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        if {$fix eq "buffers"} {
            set spare [spare_site $x $y [$master getWidth]]
            if {$spare eq ""} {
                error "no decap or fill cell to give way to a buffer at $name"
            }
            set orient [$spare getOrient]
            lassign [$spare getLocation] spare_x spare_y
            odb::dbInst_destroy $spare
            set buffer [odb::dbInst_create $block $master antenna_eco_buffer_$added]
            $buffer setOrient $orient
            $buffer setLocation $spare_x $spare_y
            $buffer setPlacementStatus FIRM
            set pin_net [odb::dbNet_create $block antenna_eco_net_$added]
            $iterm disconnect
            $iterm connect $pin_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $pin_net
            incr added
            lappend touched $net $pin_net
            puts "buffer at $name"
            continue
        }
        for {set k 0} {$k < $::env(ANTENNA_ECO_DIODES)} {incr k} {
            set spare [spare_site $x $y [$master getWidth]]
            if {$spare eq ""} {
                error "no decap or fill cell to give way to a diode at $name"
            }
            set orient [$spare getOrient]
            lassign [$spare getLocation] spare_x spare_y
            odb::dbInst_destroy $spare
            set diode [odb::dbInst_create $block $master antenna_eco_$added]
            $diode setOrient $orient
            $diode setLocation $spare_x $spare_y
            $diode setPlacementStatus FIRM
            [$diode findITerm DIODE] connect $net
            incr added
        }
        lappend touched $net
        puts "diodes at $name"
    }
    global_connect
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
    puts [format "antenna %-10s %d on %d pins" $fix $added [llength $pins]]
}

# ----------------------------------------------------------------------------
#  Checks and results
# ----------------------------------------------------------------------------

set markers 0
if {[file exists $build/route_drc.rpt]} {
    set report [open $build/route_drc.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
set opens [check_wiring]
puts [format "DRC markers        %d" $markers]
puts [format "wiring faults      %d" $opens]
write_def $build/$top.def
write_db $build/$top.odb.new
if {$markers > 0 || $opens > 0} {
    error "the antenna ECO left $markers DRC markers and $opens wiring faults"
}
file rename -force $build/$top.odb.new $build/$top.odb
