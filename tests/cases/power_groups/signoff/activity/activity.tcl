# ============================================================================
#  activity.tcl    Workload activity of the power table test case
# ============================================================================

set "::so::activity(clk_mem)" {2e+08 0.5}
set "::so::activity(u_clocks.u_mux_mem.u_cell.X)" {2e+08 0.5}
set "::so::activity(u_clocks.u_gate_bank0.u_cell.GCLK)" {1.8e+08 0.45}
set "::so::activity(clkbuf_leaf_0.X)" {1.8e+08 0.45}
set "::so::activity(u_mem.u_macro.clk0)" {2e+08 0.5}
set "::so::activity(u_mem.u_macro.clk1)" {2e+08 0.5}
set "::so::activity(u_mem.u_macro.csb0)" {1e+07 0.9}
set "::so::activity(u_mem.u_macro.csb1)" {2e+07 0.75}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.CLK)" {1.8e+08 0.45}
set "::so::activity(u_ctrl.count_q\[0\]\$_DFF_P_.Q)" {1e+06 0.5}
set "::so::activity(u_ctrl._07_.Y)" {1e+06 0.5}
foreach name [array names ::so::activity] {
    puts "$name $::so::activity($name)"
}
