# ============================================================================
#  synth.tcl    Synthesis of sunchales_xip at the slow corner
# ============================================================================

set top    $::env(TOP)
set build  $::env(BUILD)/synth
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first library sets the units.
read_liberty $::env(LIB_SLOW)
foreach view $::env(SRAM_LIBS) {
    read_liberty $view
}

read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach view $::env(SRAM_LEFS) {
    read_lef -library $view
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
#  Register rules
# ----------------------------------------------------------------------------

# Registers keep their source names and polarity, and constant or equal ones
# stay, so that the sign-off register check and the scan swap find them all.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

# Every unit stays a module while it is built, with logic optimized across
# the borders, so that each cell of the flat netlist carries its unit's name
# for the placement regions.
set_keep_hierarchy -all -across
read_rtl -top $top {*}$argv
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The regional gates and root muxes are placed by hand at their taps.
set_dont_touch [get_cells {u_clocks/u_gate_* u_clocks/u_mux_*}]

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $build/stages

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $build/$top.v
write_register_record $build/$top.registers.tsv
report_design_area
report_cell_usage
report_results
report_checks -path_count 10
