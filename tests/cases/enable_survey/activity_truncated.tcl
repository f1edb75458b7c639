# ============================================================================
#  activity.tcl    Workload activity of the enable survey test case
# ============================================================================

set "::so::activity(clk_mem)" {2e+08 0.5}
set "::so::activity(u_clocks.u_mux_mem.u_cell.X)" {2e+08 0.5}
set "::so::activity(u_clocks.u_gate_wbuf.u_cell.GCLK)" {1.6e+08 0.4}
set "::so::activity(u_clocks.u_gate_ports.u_cell.GCLK)" {1e+08 0.25}
set "::so::activity(load)" {1e+06 0.1}
set "::so::activity(u_wbuf._03_.X)" {2e+06 0.2}
set "::so::activity(set)" {1e+05 0.01}
set "::so::activity(clr)" {2e+