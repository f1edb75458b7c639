# ============================================================================
#  sram_timing.tcl    Slack at the SRAM pins and port gates
# ============================================================================

set corner $::env(SRAM_CORNER)
set spef   $::env(SRAM_SPEF)
set out    $::env(SRAM_OUT)

read_liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
foreach macro $::env(FLOW_SRAM_LIBS) {
    read_liberty $macro
}
read_db $::env(SRAM_DB)
if {![file exists $spef]} {
    puts "SRAM-TIMING FAIL no parasitics $spef"
    exit 1
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc worst {pins property} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e6} continue
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# ----------------------------------------------------------------------------
#  SRAM pins
# ----------------------------------------------------------------------------

set macros [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $macros] != 12} {
    puts "SRAM-TIMING FAIL found [llength $macros] SRAMs, not 12"
    exit 1
}
set table [open $out w]
puts $table "macro pins setup_ns hold_ns"
foreach macro $macros {
    set name [get_full_name $macro]
    foreach group {csb0 csb1 web0 addr0* addr1* din0* wmask0*} {
        set pins [get_pins $name/$group]
        puts $table [format "%s %s %s %s" $name $group [worst $pins slack_max] [worst $pins slack_min]]
    }
    foreach group {dout0* dout1*} {
        puts $table [format "%s %s %s none" $name $group [worst [get_pins $name/$group] slack_max]]
    }
    foreach pin {clk0 clk1} {
        puts $table [format "%s %s_arrival %.3f none" $name $pin [get_property [get_pins $name/$pin] arrival_max_rise]]
    }
}

# ----------------------------------------------------------------------------
#  Port gates
# ----------------------------------------------------------------------------

# The port gates are the clock gates inside the SRAM wrappers.
set gates 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"] {
    if {![string match *.u_gate?.u_cell [get_full_name $cell]]} continue
    incr gates
    set enable [get_pins [get_full_name $cell]/GATE]
    puts $table [format "%s GATE %s %s" [get_full_name $cell] [worst $enable slack_max] [worst $enable slack_min]]
}
puts $table "port_gates $gates"
close $table
if {$gates != 0 && $gates != 24} {
    puts "SRAM-TIMING FAIL found $gates port gates, not 24"
    exit 1
}
puts "SRAM-TIMING DONE $corner, $gates port gates"
