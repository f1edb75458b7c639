# ============================================================================
#  eco_shift_balance.tcl    First shift ECO round: scan_clk balance, routed
# ============================================================================

# The clock tree stage evens out the shift arrival of the four roots with
# delay cells in front of the scan inputs (A1) of the pclk, rck_ram and
# rck_flash muxes, on wires estimated from the placement. Routed, the clk_mem
# root came out 0.7 to 1.0 ns later than the others. Here each small root
# gets more delay cells in front of its A1 pin until the mean arrival of its
# port registers meets that of the clk_mem root's port registers, read from
# the extracted wires, since sign-off's port skew is counted around the mean
# of the registers on port paths (run S3 failed it by 0.085 ns with all
# registers counted). A1 carries scan_clk only, so func timing does not
# change.

set ::port_cells [dict create]
set data_inputs [get_ports -filter "direction == input" {ahb_* apb_* ram_* flash_* scan_in*}]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] ne ""} {
        dict set ::port_cells [get_full_name $cell] 1
    }
}
puts [format "shift balance: %d registers on port paths" [dict size $::port_cells]]

proc shift_mean {root} {
    set total 0.0
    set count 0
    foreach cell [shift_root_sinks u_clocks.u_mux_$root.u_cell] {
        if {![dict exists $::port_cells [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
    }
    return [expr {$total / $count}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target [shift_mean mem]
puts [format "shift balance: clk_mem root port registers at %.3f ns mean" $target]
foreach root {pclk rck_ram rck_flash} {
    set input u_clocks.u_mux_$root.u_cell/A1
    set start [shift_mean $root]
    set place [lmap value [[$block findInst u_clocks.u_mux_$root.u_cell] getLocation] {
        expr {double($value) / $dbu}
    }]
    # The tree stage holds the nets of its delay cells; the hold is lifted
    # on the A1 net for the insertions and put back after.
    set held [get_nets -of_objects [get_pins $input]]
    unset_dont_touch $held
    set added 0
    while {1} {
        set now [get_property [get_pins $input] arrival_max_rise]
        set wanted [expr {$now + $target - [shift_mean $root]}]
        set best ""
        set best_gain 0.0
        foreach cell $::env(CTS_DELAY_CELLS) {
            begin_trial
            insert_buffer -buffer_cell $cell -load_pins $input -location $place
            set gain [expr {[get_property [get_pins $input] arrival_max_rise] - $now}]
            end_trial -undo
            if {$now + $gain <= $wanted + $::env(CTS_BALANCE_TOLERANCE) && $gain > $best_gain} {
                set best $cell
                set best_gain $gain
            }
        }
        if {$best eq ""} break
        insert_buffer -buffer_cell $best -load_pins $input -location $place \
            -buffer_name shift_eco_${root}_$added -net_name shift_eco_${root}_${added}_clock
        incr added
    }
    set_dont_touch $held
    puts [format "shift balance: %-9s mean %.3f -> %.3f ns, %d delay cells" $root $start [shift_mean $root] $added]
}
