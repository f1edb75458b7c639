# ============================================================================
#  view_sdc.tcl    Stand-alone SDC of one mode and corner
# ============================================================================

set top    $::env(TOP)
set build  $::env(VIEWS)
set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set source constraints/$mode.sdc
set target $build/${top}_${mode}_$corner.sdc

read_db $::env(FINAL_DB)
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach view $::env(FLOW_SRAM_LIBS) {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]
read_spef $build/${top}_$corner.spef

# ----------------------------------------------------------------------------
#  Mean clock arrival at the registers
# ----------------------------------------------------------------------------

set handle [open $source]
set text [read $handle]
close $handle

set budget_clocks [dict create]
foreach {line name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    dict set budget_clocks $name $clock
}
set means [dict create]
foreach clock [lsort -unique [dict values $budget_clocks]] {
    dict set means $clock [mean_clock_arrival $clock]
}

# ----------------------------------------------------------------------------
#  Port delays as plain numbers
# ----------------------------------------------------------------------------

# An input delay that counts from the mean arrival becomes the same delay
# plus that arrival against the clock at the pin, an output delay the same
# delay less it. The source's banner and its helper lines are dropped.
set body {}
foreach line [split $text \n] {
    if {![llength $body] && [regexp {^#\s*(=+|\S+\.sdc\s.*)?$} $line]} continue
    if {[regexp {^\s*source\s+\S*signoff/sdc\.tcl\s*$} $line]} continue
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+((?:-\w+\s+)*)(-?[0-9.]+)\s+(.*)$} \
            $line -> indent command name options delay objects]} {
        if {[dict exists $budget_clocks $name]} {
            set clock [dict get $budget_clocks $name]
            set mean [dict get $means $clock]
            set plain [expr {$command eq "set_input_delay" ? $delay + $mean : $delay - $mean}]
            set line [format "%s%s -clock %s %s%.3f %s" $indent $command $clock $options $plain [string trim $objects]]
        }
    }
    if {$line eq "" && [lindex $body end] eq ""} continue
    lappend body $line
}
set body [string trim [join $body \n]]

# Whatever still needs the helper or its words would not stand alone.
set helper_words [join [concat {at_mean_arrival mean_clock_arrival clock_tree_built clock_arrival:: signoff/} \
    [lmap name [dict keys $budget_clocks] {format {\$%s\M} $name}]] |]
foreach line [split $body \n] {
    if {[regexp {^\s*#} $line]} continue
    if {[regexp $helper_words $line]} {
        error "$source: no plain form for: [string trim $line]"
    }
}

# ----------------------------------------------------------------------------
#  Stand-alone SDC
# ----------------------------------------------------------------------------

set rule "# [string repeat = 76]"
set out [open $target.new w]
puts $out $rule
puts $out "#  [file tail $target]    Stand-alone $mode constraints for the top"
puts $out $rule
puts $out ""
puts $out "# Written by flow/view_sdc.tcl from $source on $::env(FINAL_DB)"
puts $out "# with its $corner parasitics. Each port delay counts from the clock at"
puts $out "# the block pin, driven as set below. It is the block's budget moved by the"
puts $out "# mean arrival of its clock at the registers, which is at this corner:"
dict for {clock mean} $means {
    puts $out [format "#   %-10s %6.3f ns" $clock $mean]
}
puts $out ""
puts $out $body
puts $out ""
puts $out "# The delays above hold for the routed tree only."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
file rename -force $target.new $target
