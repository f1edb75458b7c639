# ============================================================================
#  route.tcl    Global and detailed routing with antenna repair
# ============================================================================

source flow/corners.tcl

set top   $::env(TOP)
set build $::env(BUILD)/route
set_thread_count $::env(ROUTE_THREADS)

read_db $::env(CTS_DB)
# Reports of an earlier run in this folder are not counted again.
file delete -force $build/congestion.rpt $build/route_drc.rpt
read_corners
# The tree is built, so the port budgets count from the mean clock arrival
# at the registers, as at sign-off.
set ::clock_tree_built 1
with_output_to_variable sdc_messages {read_sdc constraints/func.sdc}
puts -nonewline $sdc_messages
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# conb_1 and and2_0 beside some cells break npc.2.
set_placement_padding -masters $::env(PAD_MASTERS) -left 1 -right 1

# ----------------------------------------------------------------------------
#  Global route
# ----------------------------------------------------------------------------

foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
}
# Overflow stops the stage here, ahead of a detailed route that could not
# close, unless tb/pending lists it (global_route_overflow). The rounds
# are given, which keeps the router from ending early while a few gcells are
# still full (run F27 ended so with two). The report
# lists the crowded gcells and their nets; the router itself goes on. It
# writes no report when nothing is crowded.
global_route -congestion_report_file $build/congestion.rpt -congestion_iterations $::env(ROUTE_CONGESTION_ROUNDS) \
    -verbose
set overflow 0
if {[file exists $build/congestion.rpt]} {
    set report [open $build/congestion.rpt]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr overflow
        }
    }
    close $report
}
puts [format "congested gcells   %d" $overflow]
if {$overflow > 0 && "global_route_overflow" ni [pending_keys]} {
    error "global routing left $overflow congested gcells, see $build/congestion.rpt"
}

# ----------------------------------------------------------------------------
#  Design repair on the global routes
# ----------------------------------------------------------------------------

# The placement's estimate misses the long scan enable nets among the
# register-level gates: on run H18's global routes 2,060 scan enable pins
# were over the 1.0 ns slew limit, up to 3.56 ns, and the ECO's design
# repair then met them in full rows on the routed layout, moved the cells it
# resized up to 526 um and lost 4.27 ns of setup. Slew and capacitance are
# therefore repaired here, with the scan controls freed and the ECO's
# margin, while cells still move freely.
global_route -start_incremental
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
#  Antennas
# ----------------------------------------------------------------------------

# The margin keeps the ratios well under the limit, because the SRAM inputs
# carry only the gate area added to their run-time LEF.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose -report_file_name $build/placement.rpt
check_antennas -report_file $build/antenna_global.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
#  Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build/route_drc.rpt -verbose 1

# Nets into SRAM inputs at the core edge can have no row for a diode beside
# the pin. On the detailed routes the repair can use metal bridges instead,
# and each round is routed again (run F3 left three such nets).
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
}

# A ring of wire that the router leaves is opened before the checks (run H7
# left six on li1, on nets of the reset buffer trees).
if {[check_wiring] > 0} {
    finish_route
}

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

set faults {}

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
if {$markers > 0} {
    lappend faults "$markers DRC markers"
}

# Antenna violations that the rounds above leave are reported and passed on
# to the antenna stage after the ECO, which gives a pin that its diodes do
# not cure a buffer of its own and whose last check must find none (run
# H21 left one, on a write-buffer SRAM mask input).
set antennas [check_antennas -report_file $build/antenna.rpt]

set opens [check_wiring]
if {$opens > 0} {
    lappend faults "$opens wiring faults"
}

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    lappend faults "$unrouted unrouted nets"
}

puts [format "DRC markers        %d" $markers]
puts [format "antenna violations %d" $antennas]
puts [format "wiring faults      %d" $opens]
puts [format "unrouted nets      %d" $unrouted]

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------

# The DEF is written ahead of extraction, which has ended a run before it
# reached the writers.
# The database takes its name only once every check has passed, so that a
# failed route stops the flow and still stays on disk to be looked at.
write_def $build/$top.def
write_db $build/$top.odb.new

extract_corners $build
report_corner_slack $build

# Slack is judged after the ECO stage, which repairs what routing left.

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

# The timer lists an input that drives nothing as an endpoint. It ends no
# path, so it is left out, as at sign-off.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    > $build/constraints.rpt
set unconstrained {}
set text [open $build/constraints.rpt]
while {[gets $text line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} continue
    lappend unconstrained $name
    puts "unconstrained      $name"
}
close $text
if {[llength $unconstrained] > 0} {
    lappend faults "[llength $unconstrained] unconstrained endpoints or clock pins"
}

set unmatched [regexp -all -line {not found} $sdc_messages]
if {$unmatched > 0} {
    lappend faults "$unmatched constraint names that match nothing"
}
puts [format "unconstrained      %d" [llength $unconstrained]]
puts [format "unmatched names    %d" $unmatched]

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

if {[llength $faults] > 0} {
    error "routing left [join $faults {, }]"
}
file rename -force $build/$top.odb.new $build/$top.odb
