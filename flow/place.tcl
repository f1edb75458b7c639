# ============================================================================
#  place.tcl    Global and detailed placement with design repair
# ============================================================================

set top   $::env(TOP)
set build $::env(BUILD)/place
read_db $::env(SCAN_DB)

# The scan swap recreates every flop, which drops it from its placement
# region, so the membership is applied again.
if {[llength $::env(PLACE_REGIONS)]} {
    source $::env(BUILD)/floorplan/regions.tcl
}

read_liberty $::env(LIB_SLOW)
foreach view $::env(FLOW_SRAM_LIBS) {
    read_liberty $view
}
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# conb_1 and and2_0 beside some cells break npc.2.
set_placement_padding -masters $::env(PAD_MASTERS) -left 1 -right 1

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

buffer_ports

# The clk_mem reset's synchronizer output is also the AHB ports' ready flag
# (ready is the port's rst_n in rtl/xip_ahb_port.sv) and feeds ten logic pins
# besides 4,391 clear and preset pins. On one net, design repair built the
# clear pins' buffer tree with the logic pins at its leaves, so the flag
# reached the read request through 4.0 ns of that tree (run S20: -0.375 ns
# at ss into the bank 1 port gate enable). A net with RESET_SPLIT_MIN or more
# clear and preset pins and any other load hands those pins to a buffer of
# their own, which the repair then buffers apart from the logic pins.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set clears {}
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
            lappend clears "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr others
        }
    }
    if {[llength $clears] >= $::env(RESET_SPLIT_MIN) && $others > 0} {
        set pins [lmap name $clears {get_pins $name}]
        insert_buffer -buffer_cell $::env(RESET_SPLIT_BUFFER) -load_pins $pins \
            -buffer_name reset_split -net_name reset_split
        puts [format "reset split: %s keeps %d logic pins, %d clear and preset pins moved" \
            [$net getName] $others [llength $clears]]
    }
}

set register_gate_step detach
source flow/register_gates.tcl
# Routability-driven: with the write buffer's entry registers renamed and
# unchanged otherwise, timing-driven placement alone put the entries' masks
# south, beside the cache and the mouth of bank 0's south channel, and global
# routing left 32 gcells over (run H13); with the placer's own congestion
# estimate the same netlist routed globally with none (run H14).
# Every cell keeps a site free at each side during global placement only,
# so that legalization leaves room beside it for the resizing of later
# repairs. Without it, the repaired RTL's placement filled 35 bins of 50 um
# to 95% or more in the cache's south logic (run H20), where the ECO's design
# repair moved the cells that it resized up to 526 um and the router did not
# close; with it, 5 bins (run S19's netlist: 6).
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $::env(PAD_MASTERS) -left 1 -right 1

# The regions gather each unit's cells during global placement only. Repair
# and tree buffers join no region and could not stand inside one, so the
# regions go before the first legalization. An incremental pass without
# them then spreads the cells at the design's density from where the boxes
# left them.
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
if {[llength $::env(PLACE_REGIONS)]} {
    global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------------
#  Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
#  Register-level gates
# ----------------------------------------------------------------------------

detailed_placement
set register_gate_step group
source flow/register_gates.tcl

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# scan_en and scan_mode are held by case analysis here, which hides their
# loads. Free them while repairing so that the scan flops, the root mux
# selects and the reset bypasses get buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement

# Setup is repaired on a legal placement, because legalization moves some
# cells by over 250 um and leaves long wires that an earlier repair misses.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
#  Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -digits 3 > $build/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/electrical.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup WNS and TNS for each path group (clocks, asynchronous, path delay)
report_checks -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 \
    -digits 3 > $build/setup_endpoints.rpt
set group ""
set worst [dict create]
set total [dict create]
set endpoints [open $build/setup_endpoints.rpt]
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
puts "path group      setup WNS   setup TNS"
dict for {group slack} $worst {
    puts [format "%-14s %10.3f %11.3f" $group $slack [dict get $total $group]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "placed cells       %d" $cells]
puts [format "cell area          %.3f mm2" [expr {$area / 1e6}]]

write_db $build/$top.odb
write_def $build/$top.def
