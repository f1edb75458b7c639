# ============================================================================
#  eco_holes.tcl    Fill the small holes that flow/holes.py lists
# ============================================================================

# Each hole below the minimum hole area is enclosed by one net's wires
# (flow/holes.py checks that). The hole is closed with a patch of the same
# net on the same layer, which lies wholly inside the ring, so no spacing to
# another net changes and the net's connectivity stays the same. The patch
# is appended to the net's routed wire. With no hole listed, the database
# passes through.

set top   $::env(TOP)
set build $::env(BUILD)/eco_holes
read_db $::env(ANTENNA_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set patches 0
set list [open $build/holes.txt]
while {[gets $list line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign $line name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "hole patch: no net $name"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "hole patch: no layer $layer_name"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "hole patch: net $name has no routed wire"
    }
    set left   [expr {round($x1 * $dbu)}]
    set bottom [expr {round($y1 * $dbu)}]
    set right  [expr {round($x2 * $dbu)}]
    set upper  [expr {round($y2 * $dbu)}]
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $upper) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$upper - $y}]
    $encoder end
    incr patches
    puts [format "hole patch: %s %s %.3f %.3f %.3f %.3f" $name $layer_name $x1 $y1 $x2 $y2]
}
close $list
puts [format "hole patches       %d" $patches]

# ----------------------------------------------------------------------------
#  Checks and results
# ----------------------------------------------------------------------------

drt::check_drc -output_file $build/drc.rpt
set markers 0
set report [open $build/drc.rpt]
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
if {$markers > 0 || $opens > 0} {
    error "the hole patches left $markers DRC markers and $opens wiring faults"
}
file rename -force $build/$top.odb.new $build/$top.odb
