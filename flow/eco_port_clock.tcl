# ============================================================================
#  eco_port_clock.tcl    First ECO round: later capture at port registers
# ============================================================================

# Input budgets count from the mean late clock arrival, while a register
# captures at its early arrival. With some 5 ns of insertion, the 5% derates
# alone take about 0.45 ns from every path that starts at an input, and the
# port registers of the free branch, whose late arrival is already near the
# mean, miss setup by up to 0.1 ns. Each such register gets a clock buffer
# of its own off its leaf net, which moves its capture some 0.4 ns later
# and keeps it within the port skew allowed around the mean. The round's
# repair follows.

set port_registers {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} continue
    set end [get_property $path endpoint]
    set cell [get_cells -of_objects $end]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} continue
    lappend port_registers [get_full_name $clock_pin]
}
set port_registers [lsort -unique $port_registers]
foreach pin $port_registers {
    set place [lmap value [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] \
        getLocation] {expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}}]
    insert_buffer -buffer_cell $::env(ECO_PORT_CLOCK_BUFFER) -load_pins $pin -location $place
    puts "port register clock delayed: $pin"
}
puts [format "port registers delayed %d" [llength $port_registers]]
