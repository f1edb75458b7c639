# ============================================================================
#  eco.tcl    Timing ECO rounds on the routed database, in one mode
# ============================================================================

# ECO_MODE names the mode (func or shift), ECO_SOURCE_DB the database in and
# ECO_FOLDER the stage folder. The func rounds repair slew, setup and hold;
# the shift rounds repair hold only, since shift has a 40 ns period and its
# hold misses lie on paths between clock roots, which func times as bounded
# crossings.

source flow/corners.tcl
source flow/eco_clock_slew.tcl

set top   $::env(TOP)
set mode  $::env(ECO_MODE)
set build $::env(ECO_FOLDER)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(ECO_SOURCE_DB)
read_corners
# The tree is built, so the port budgets count from the mean clock arrival
# at the registers, as at sign-off.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_placement_padding -masters $::env(PAD_MASTERS) -left 1 -right 1

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

# Sign-off's own SPEF of the routed layout is preferred in func, since the
# round then repairs what sign-off reported.
set parasitics $::env(ECO_PARASITICS)
if {$parasitics ne "" && $mode eq "func"} {
    read_spef -corner ss $parasitics/ss_100C_1v60.spef
    read_spef -corner ff $parasitics/ff_n40C_1v95.spef
} else {
    extract_corners $build
}
report_corner_slack $build

# ----------------------------------------------------------------------------
#  Filler and decap out
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
    if {[string match "FILLER_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# ----------------------------------------------------------------------------
#  Rounds
# ----------------------------------------------------------------------------

# Pins whose slew is over the SDC's limit less the repair margin, with the
# scan controls freed as sign-off times them. The antenna repair's buffers
# come after a round's design repair, so a round that leaves any such pin
# is followed by another.
proc slew_violators {file} {
    set limit [expr {$::env(ECO_MAX_TRANSITION) / (1.0 + $::env(ECO_SLEW_MARGIN) / 100.0)}]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $file
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set count 0
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[string match "*VIOLATED*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Markers in the router's report
proc route_markers {file} {
    set markers 0
    if {[file exists $file]} {
        set report [open $file]
        while {[gets $report line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $report
    }
    return $markers
}

# Repair trades area for slack. Area is cheap on this die (the rows are a
# third full), and at the default rate the repair stopped 0.1 ns short.
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)

# Each round repairs against the last extraction, routes the touched nets
# and extracts again. Rounds stop once both corners meet hold and setup
# with ECO_SETUP_EXIT in hand, since filling and the last extraction moved
# setup by up to 0.04 ns.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    puts "ECO round $round"
    # Edits and repair

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental

    if {$mode eq "shift" && $round == 1 && $::env(ECO_SHIFT_EDITS) ne ""} {
        source $::env(ECO_SHIFT_EDITS)
    }
    if {$mode eq "func"} {
        clock_slew_guard
        if {$round <= $::env(ECO_CLOCK_ROUNDS) && $::env(ECO_EDITS) ne ""} {
            source $::env(ECO_EDITS)
        }
        # Sign-off times the scan controls unheld for slew, so they are freed
        # here as in placement.
        # Sign-off's extraction read slews on long nets up to 25% above the
        # flow's own, so slew and capacitance are repaired with that margin.
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    } elseif {[worst_slack -min] < 0} {
        # Shift hold buffers go on paths that func times too, so shift is
        # repaired only where it misses, with no margin; the func check of
        # the result follows this stage.
        repair_timing -hold -hold_margin 0.0
    }

    # Cells that kept their master stay where they are, so that only new and
    # resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Touched nets

    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts [format "changed cells      %d" $changed]
    puts [format "touched nets       %d" [dict size $touched]]

    global_route -end_incremental

    # Detailed route

    # A round with no change keeps its wires, and the router is skipped.
    if {[dict size $touched] > 0} {
        file delete -force $build/route_drc.rpt
        detailed_route -output_drc $build/route_drc.rpt -verbose 1
        # A round that changes many cells can leave markers, shorts among
        # them, which stop the extraction (run H15: 1,934 balance cells,
        # 20 markers left); the router then runs again on its own wires,
        # up to three more times.
        for {set pass 1} {$pass <= 3 && [route_markers $build/route_drc.rpt] > 0} {incr pass} {
            puts [format "router pass %d with %d markers" [expr {$pass + 1}] [route_markers $build/route_drc.rpt]]
            file delete -force $build/route_drc.rpt
            detailed_route -output_drc $build/route_drc.rpt -verbose 1
        }
        if {[check_antennas] > 0} {
            repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
            detailed_route -output_drc $build/route_drc.rpt -verbose 1
        }
    }

    extract_corners $build
    report_corner_slack $build
    set slews 0
    if {$mode eq "func"} {
        set slews [slew_violators $build/slew_round_$round.rpt]
        puts [format "pins over the slew target %d" $slews]
        # A register clock pin over the sink slew under a buffer that can
        # grow calls for another round.
        incr slews [dict size [clock_slew_fixable [clock_slew_misses]]]
    }
    # The clock balance runs again on the wires of its first cells.
    if {$mode eq "func" && $::env(ECO_EDITS) ne "" && $round < $::env(ECO_CLOCK_ROUNDS)} {
        continue
    }
    if {$changed == 0 || ([worst_slack -max] >= $::env(ECO_SETUP_EXIT) && [worst_slack -min] >= 0
                          && $slews == 0)} {
        break
    }
}

# ----------------------------------------------------------------------------
#  Filler, decap and supplies
# ----------------------------------------------------------------------------

filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

# ----------------------------------------------------------------------------
#  Checks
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
set antennas [check_antennas -report_file $build/antenna.rpt]
set opens [check_wiring]
puts [format "DRC markers        %d" $markers]
puts [format "antenna violations %d" $antennas]
puts [format "wiring faults      %d" $opens]

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------

write_def $build/$top.def
write_db $build/$top.odb.new

extract_corners $build
report_corner_slack $build

# The shift rounds repair hold alone. A setup miss in shift lies on a
# bounded crossing that func times alike (run H20: the 5.0 ns bound from
# the flash FIFO's storage into the fill data, -0.329 ns), so it is left to
# the func rounds, and the shift check of their result stops the flow if it
# stays.
set slack_misses [slack_faults $top $mode [pending_keys]]
if {$mode eq "shift"} {
    set slack_misses [lsearch -all -inline -not -glob $slack_misses setup/*]
}
if {[llength $slack_misses] > 0} {
    error "ECO left [join $slack_misses {, }]"
}

# Antenna violations go on to the antenna stage, as after routing.
if {$markers > 0 || $opens > 0} {
    error "ECO left $markers DRC markers and $opens wiring faults"
}
file rename -force $build/$top.odb.new $build/$top.odb
