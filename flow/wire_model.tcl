# ============================================================================
#  wire_model.tcl    Slow-corner wire capacitance for placement estimates
# ============================================================================

# Sign-off extracts the slow corner with the kit's maximum rules, which give
# about 30% more wire capacitance than the platform's layer values that the
# placement estimate uses, so each layer's capacitance is raised by that
# factor at the slow corner. The caller names the corner in wire_model_corner,
# or leaves it empty when only the slow corner is loaded.
set layer_values [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $layer_values] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer cap res]} {
        set corner_option [expr {$wire_model_corner eq "" ? {} : [list -corner $wire_model_corner]}]
        set_layer_rc -layer $layer -capacitance [expr {$cap * $::env(SLOW_WIRE_CAP_SCALE)}] \
            -resistance $res {*}$corner_option
    }
}
close $layer_values
