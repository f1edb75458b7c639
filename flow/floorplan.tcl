# ============================================================================
#  floorplan.tcl    Outline, macros, taps, grid and pins
# ============================================================================

set top   $::env(TOP)
set build $::env(BUILD)/floorplan
source $build/plan.tcl

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach view $::env(FLOW_SRAM_LEFS) {
    read_lef $view
}
read_liberty $::env(LIB_SLOW)
foreach view $::env(FLOW_SRAM_LIBS) {
    read_liberty $view
}
read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

foreach entry $macro_plan {
    lassign $entry pattern x y orient
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        error "$pattern matches [llength $cells] instances"
    }
    set name [get_full_name $cells]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
#  Rows and taps
# ----------------------------------------------------------------------------

set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Soft blockages keep logic out of the bank channels and leave them to the
# SRAM pin wiring and its buffers.
foreach entry $channel_plan {
    lassign $entry name kind x0 y0 x1 y1
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Routing obstructions on met5 along the top and bottom edges of the macro
# columns
set dbu [$block getDbUnitsPerMicron]
foreach entry $obstruction_plan {
    lassign $entry layer x0 y0 x1 y1
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ----------------------------------------------------------------------------
#  Clock regions
# ----------------------------------------------------------------------------

# Placement reads the same script again after the scan swap.
if {[llength $::env(PLACE_REGIONS)]} {
    source $build/regions.tcl
}

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

foreach entry $pin_plan {
    lassign $entry pin layer x y side
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
#  Clock gates and root muxes at their taps
# ----------------------------------------------------------------------------

# A cell is put on the first free sites of its row at or after the target,
# clear of the tap cells, and fixed there.
proc place_at_tap {pattern x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        error "$pattern matches [llength $cells] instances"
    }
    set inst [$block findInst [get_full_name $cells]]
    set width [[$inst getMaster] getWidth]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$py < [$box yMin] || $py >= [$box yMax] || $px < [$box xMin] || $px >= [$box xMax]} continue
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set left [expr {$origin + (($px - $origin) / $site) * $site}]
        set bottom [$box yMin]
        set blocked {}
        foreach other [$block getInsts] {
            if {![$other isPlaced] || [[$other getMaster] isBlock]} continue
            set obox [$other getBBox]
            if {[$obox yMin] != $bottom} continue
            lappend blocked [list [$obox xMin] [$obox xMax]]
        }
        set free 0
        while {!$free && $left + $width <= [$box xMax]} {
            set free 1
            foreach span $blocked {
                lassign $span from to
                if {$left < $to && $left + $width > $from} {
                    set free 0
                    set left [expr {$origin + (($to - $origin + $site - 1) / $site) * $site}]
                    break
                }
            }
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        puts [format "tap %-32s at %9.2f %9.2f" [get_full_name $cells] \
            [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
        return
    }
    error "no row under $pattern at $x $y"
}

foreach entry $tap_plan {
    place_at_tap {*}$entry
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq $::env(TAP_CELL)} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "core size          %.2f x %.2f um (%.3f mm2)" $core_width $core_height \
    [expr {$core_width * $core_height / 1e6}]]
puts [format "aspect ratio       %.3f" [expr {$core_width / $core_height}]]
puts [format "row area           %.3f mm2" [expr {$row_area / 1e6}]]
puts [format "row utilization    %.1f%% before scan (cells and taps over rows)" \
    [expr {100.0 * ($cell_area + $tap_area) / $row_area}]]
puts [exec cat $build/plan.log]

write_db $build/$top.odb
write_def $build/$top.def
