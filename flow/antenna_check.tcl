# ============================================================================
#  antenna_check.tcl    Antenna check of the routed layout, sign-off's way
# ============================================================================

# Sign-off judges antennas with OpenROAD's check on the DEF, which on nets
# into SRAM inputs can find a bridge that the layout tool's own check
# passes (runs S5 and S6). This check lists the pins it finds for the
# antenna ECO.
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(FLOW_SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_FOLDER)/check.rpt]
puts "antenna nets       $count"

# Each violated pin, as instance and pin name
set pins [open $::env(ANTENNA_FOLDER)/pins.txt w]
set report [open $::env(ANTENNA_FOLDER)/check.rpt]
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> found]} {
        set pin $found
    } elseif {$pin ne "" && [string match "*VIOLATED*" $line]} {
        puts $pins $pin
        set pin ""
    }
}
close $report
close $pins
