# ============================================================================
#  views.tcl    Abstract, netlist, parasitics and timing views
# ============================================================================

set top    $::env(TOP)
set build  $::env(VIEWS)
set corner $::env(VIEW_CORNER)

read_db $::env(FINAL_DB)

# ----------------------------------------------------------------------------
#  Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

if {$corner eq "layout"} {
    # Shapes are written as drawn, neither grown nor merged, so that the top
    # can route over the block wherever a layer is free.
    write_abstract_lef -bloat_factor 0 $build/$top.lef

    # Tap, filler and decap cells hold no logic and stay out of the netlist.
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $build/$top.v

    foreach {name rules} $::env(VIEW_RC_RULES) {
        extract_parasitics -ext_model_file $rules
        write_spef $build/${top}_$name.spef
    }
    exit
}

# ----------------------------------------------------------------------------
#  Timing model of one corner
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own. With several corners loaded
# the fast view would get the slow clock-to-output and hide hold at the top.
read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach view $::env(FLOW_SRAM_LIBS) {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $build/func_model.sdc
set_propagated_clock [all_clocks]
read_spef $build/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $build/${top}_$corner.lib
