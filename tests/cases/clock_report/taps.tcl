set tap_plan {
    {u_clocks.u_gate_ports.* 1005.00 1500.00}
    {u_clocks.u_gate_cache.* 1015.00 1400.00}
    {u_clocks.u_gate_bank0.* 1025.00 1300.00}
    {u_clocks.u_gate_bank1.* 1035.00 1200.00}
    {u_clocks.u_gate_wbuf.* 1045.00 1100.00}
    {u_clocks.u_gate_ramseq.* 1055.00 1000.00}
    {u_clocks.u_gate_flashseq.* 1065.00 900.00}
}
