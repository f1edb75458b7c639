# ============================================================================
#  views_check.tcl    Hand-off views read back in the timer
# ============================================================================

set top    $::env(TOP)
set build  $::env(VIEWS)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set view   $::env(CHECK_VIEW)
set out    $::env(CHECK_OUT)
set name   ${view}_${mode}_$corner

read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach library $::env(FLOW_SRAM_LIBS) {
    read_liberty $library
}

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

# The timing model stands in a top of its own with each of its pins on a
# port of the same name, so that the view SDC finds the same ports.
if {$view eq "model"} {
    puts "CHECK liberty begin"
    read_liberty $build/${top}_$corner.lib
    puts "CHECK liberty end"

    set netlist [open $build/$top.v]
    set ports {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
            lappend ports $port
            lappend declarations " $direction $range$port;"
        } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
            break
        }
    }
    close $netlist

    set wrapper [open $out/model_top.v w]
    puts $wrapper "module model_top ([join $ports {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper " $top u_block ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/model_top.v
    link_design model_top
} else {
    read_verilog $build/$top.v
    link_design $top
}

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

puts "CHECK sdc begin"
if {$view eq "block"} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $build/${top}_${mode}_$corner.sdc
}
puts "CHECK sdc end"
if {$view ne "model"} {
    write_sdc -no_timestamp -digits 6 $out/$name.sdc
}
if {$view eq "block"} {
    exit
}

# ----------------------------------------------------------------------------
#  Mean clock arrival
# ----------------------------------------------------------------------------

# The means that the view SDC took from the router are measured again here
# with the project's helper, which the view SDC itself does without.
if {$view eq "flat"} {
    read_spef $build/${top}_$corner.spef
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    set means [open $out/means_${mode}_$corner.csv w]
    puts $means "clock,mean_ns"
    foreach clock [all_clocks] {
        puts $means [format "%s,%.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
    close $means
}
if {$mode ne "func"} {
    exit
}

# ----------------------------------------------------------------------------
#  Port timing
# ----------------------------------------------------------------------------

# Worst path through a port: slack, data arrival, the check's margin (setup
# time at an input, output delay at an output) and whether a path delay
# bound ends it. The timer frees its paths at the next search, so each is
# read out at once.
proc worst_path {port side} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [sta::time_sta_ui [$path data_arrival_time]] \
                [sta::time_sta_ui [$path margin]] [$path is_path_delay]]
        }
    }
    return $worst
}

set table [open $out/$name.csv w]
puts $table "port,direction,setup_ns,hold_ns,arrival_ns,margin_ns,bound"
foreach port [get_ports *] {
    lassign [worst_path $port max] setup arrival margin bound
    lassign [worst_path $port min] hold
    set values [lmap value [list $setup $hold $arrival $margin] {
        expr {$value eq "" ? "" : [format %.4f $value]}
    }]
    puts $table [join [list [get_full_name $port] [get_property $port direction] {*}$values $bound] ,]
}
close $table
