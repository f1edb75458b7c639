# ============================================================================
#  final.tcl    Filler, decap and the final layout database
# ============================================================================

set top   $::env(TOP)
set build $::env(BUILD)/final
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(FINAL_SOURCE_DB)

# ----------------------------------------------------------------------------
#  Filler and decap
# ----------------------------------------------------------------------------

# Decaps take every gap they fit and fill cells close the rest. The ECO stage
# finds both by their prefix.
filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

# The decaps carry li1 and are placed after routing, so the whole layout is
# checked again with them in place.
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

# Supply pins left without a net after global_connect
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "floating supply  [$inst getName]/[[$iterm getMTerm] getName]"
            incr floating
        }
    }
}
puts [format "floating supplies  %d" $floating]

# Every shape of each supply, the SRAM rings included, reaches the grid.
set grid_faults {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build/grid_$net.rpt}]} {
        lappend grid_faults $net
    }
}

set decaps 0
set fills 0
foreach inst [$block getInsts] {
    if {![string match "FILLER_*" [$inst getName]]} continue
    if {[string match "*decap*" [[$inst getMaster] getName]]} {
        incr decaps
    } else {
        incr fills
    }
}
puts [format "decap cells        %d" $decaps]
puts [format "fill cells         %d" $fills]

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------

write_def $build/$top.def
write_db $build/$top.odb.new

if {$markers > 0 || $opens > 0 || $floating > 0 || [llength $grid_faults] > 0} {
    error "final layout has $markers DRC markers, $opens wiring faults,\
        $floating floating supply pins and grid faults on {$grid_faults}"
}
file rename -force $build/$top.odb.new $build/$top.odb
