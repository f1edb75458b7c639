# ============================================================================
#  eco_trim.tcl    clk_mem trim rounds on the func ECO's routed database
# ============================================================================

# Each round trims the latest clk_mem sinks (flow/eco_clock_trim.tcl) on the
# last extraction, repairs slew, capacitance, setup and hold in func,
# routes the touched nets and extracts again, as a func ECO round does. A
# trimmed subtree comes earlier, so the registers below it capture earlier
# and launch earlier; the round's repairs cover both. A hold buffer that a
# round puts in front of an output port can miss the port's slew limit
# (run H26: a hold buffer at ram_ck_en, 1.838 ns at ss), which the next
# round's design repair mends. Rounds stop once a round changes no cell,
# or once the trim leaves no sink past ECO_TRIM_LATEST with setup and hold
# met and no pin over the slew target. A pin that is still over the SDC's
# own slew or capacitance limit after ECO_TRIM_ROUNDS rounds gets one more
# round of design repair alone.

source flow/corners.tcl
source flow/eco_clock_trim.tcl

set top   $::env(TOP)
set build $::env(TRIM_FOLDER)
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(TRIM_SOURCE_DB)
read_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_placement_padding -masters $::env(PAD_MASTERS) -left 1 -right 1
extract_corners $build
report_corner_slack $build

set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
    if {[string match "FILLER_*" [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Pins over the SDC's slew limit less the repair margin, with the scan
# controls freed as sign-off times them
proc trim_slew_violators {file margin} {
    set limit [expr {$::env(ECO_MAX_TRANSITION) / (1.0 + $margin / 100.0)}]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_max_transition $limit [current_design]
    report_check_types -max_slew -max_capacitance -violators > $file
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

proc trim_route_markers {file} {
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

set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)

for {set round 1} {$round <= $::env(ECO_TRIM_ROUNDS) + 1} {incr round} {
    set design_only [expr {$round > $::env(ECO_TRIM_ROUNDS)}]
    if {$design_only} {
        set over [trim_slew_violators $build/slew_limit.rpt 0]
        puts [format "pins over the slew or capacitance limit %d" $over]
        if {$over == 0} {
            break
        }
        puts "trim round $round: design repair alone"
    } else {
        puts "trim round $round"
    }
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    if {!$design_only} {
        clock_trim
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    if {!$design_only} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }

    # Only new and changed cells move in legalization.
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

    if {[dict size $touched] > 0} {
        file delete -force $build/route_drc.rpt
        detailed_route -output_drc $build/route_drc.rpt -verbose 1
        for {set pass 1} {$pass <= 3 && [trim_route_markers $build/route_drc.rpt] > 0} {incr pass} {
            puts [format "router pass %d with %d markers" [expr {$pass + 1}] [trim_route_markers $build/route_drc.rpt]]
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
    if {$design_only} {
        break
    }
    # The rounds end here; the check of the SDC's own limits follows.
    if {$changed == 0} {
        set round $::env(ECO_TRIM_ROUNDS)
        continue
    }
    set late [llength [lmap pin [trim_sinks] {
        if {[trim_arrival $pin] <= $::env(ECO_TRIM_LATEST)} continue
        set pin
    }]]
    set slews [trim_slew_violators $build/slew_round_$round.rpt $::env(ECO_SLEW_MARGIN)]
    puts [format "sinks past %.3f ns  %d" $::env(ECO_TRIM_LATEST) $late]
    puts [format "pins over the slew target %d" $slews]
    if {$late == 0 && $slews == 0 && [worst_slack -max] >= $::env(ECO_SETUP_EXIT) && [worst_slack -min] >= 0} {
        set round $::env(ECO_TRIM_ROUNDS)
        continue
    }
}

# ----------------------------------------------------------------------------
#  Filler, supplies, checks and results
# ----------------------------------------------------------------------------

filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

drt::check_drc -output_file $build/drc.rpt
set markers [trim_route_markers $build/drc.rpt]
set antennas [check_antennas -report_file $build/antenna.rpt]
set opens [check_wiring]
puts [format "DRC markers        %d" $markers]
puts [format "antenna violations %d" $antennas]
puts [format "wiring faults      %d" $opens]

write_def $build/$top.def
write_db $build/$top.odb.new

extract_corners $build
report_corner_slack $build

set slack_misses [slack_faults $top func [pending_keys]]
if {[llength $slack_misses] > 0} {
    error "clock trim left [join $slack_misses {, }]"
}
# Antenna violations go on to the antenna stage, as after the func ECO.
if {$markers > 0 || $opens > 0} {
    error "clock trim left $markers DRC markers and $opens wiring faults"
}
file rename -force $build/$top.odb.new $build/$top.odb
