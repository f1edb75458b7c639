# ============================================================================
#  clock_pair.tcl    The timer's own arrivals at the clock report's worst pair
# ============================================================================

# Reads the worst clk_mem pair of one corner from the clock report
# (PAIR_REPORT), times the layout at that corner with the SDC's derates in
# force, and prints the timer's arrival report at the late pin, the early
# pin and their last common pin, with the skew that those reports give.

set corner $::env(CLOCK_CORNER)
set report [open $::env(PAIR_REPORT)]
set text [read $report]
close $report
set pattern "$corner: clk_mem skew with on-chip variation (\\S+) ns\[^\\n\]*\\n\\s+late \\S+ ns at (\\S+) \[^\\n\]*\\n"
append pattern "\\s+early \\S+ ns at (\\S+) \[^\\n\]*\\n\\s+common pin (\\S+), "
if {![regexp $pattern $text -> figure late_pin early_pin common_pin]} {
    error "clock pair: no worst clk_mem pair for $corner in $::env(PAIR_REPORT)"
}

read_db $::env(CLOCK_DB)
read_liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach macro $::env(FLOW_SRAM_LIBS) {
    read_liberty $macro
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF_[string toupper $corner])

proc rise {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    puts "report_arrival [get_full_name $pin]"
    puts -nonewline $text
    if {![regexp {\(clk_mem \^\) r (\S+):(\S+)} $text -> early late]} {
        error "clock pair: no rising clk_mem arrival at $pin"
    }
    return [list $early $late]
}

set object [expr {$common_pin eq "clk_mem" ? [get_ports clk_mem] : [get_pins $common_pin]}]
lassign [rise [get_pins $late_pin]] -> late
lassign [rise [get_pins $early_pin]] early ->
lassign [rise $object] common_early common_late
set skew [expr {$late - $early - ($common_late - $common_early)}]
puts [format "CLOCK-PAIR %s: %.4f late less %.4f early less (%.4f less %.4f) at the common pin = %.4f ns; clock report %s ns" \
    $corner $late $early $common_late $common_early $skew $figure]
if {abs($skew - $figure) > 0.0015} {
    error "clock pair: the timer gives [format %.4f $skew] ns, the clock report $figure ns"
}
puts "CLOCK-PAIR $corner agrees"
