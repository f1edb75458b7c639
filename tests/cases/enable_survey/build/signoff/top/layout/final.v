/* Layout netlist of the enable survey test case, with leaf buffers */
module top(clk_mem, pclk, scan_clk, scan_mode, scan_en, busy, load, sel_a, sel_b, set, clr, m, en, din, data, apb_q);
  input clk_mem;
  input pclk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input busy;
  input load;
  input sel_a;
  input sel_b;
  input set;
  input clr;
  input m;
  input en;
  input din;
  input [2:0] data;
  output apb_q;
  wire clk_free;
  wire clk_wbuf;
  wire clk_ports;
  wire leaf_0;
  wire leaf_1;
  wire leaf_2;
  wire leaf_3;
  tc_mux2 \u_clocks.u_mux_mem.u_cell  (
    .A0(clk_mem),
    .A1(scan_clk),
    .S(scan_mode),
    .X(clk_free)
  );
  tc_gate \u_clocks.u_gate_wbuf.u_cell  (
    .CLK(clk_free),
    .GATE(busy),
    .SCE(scan_en),
    .GCLK(clk_wbuf)
  );
  tc_gate \u_clocks.u_gate_ports.u_cell  (
    .CLK(clk_free),
    .GATE(busy),
    .SCE(scan_en),
    .GCLK(clk_ports)
  );
  tc_clkbuf clkbuf_leaf_0 (.A(clk_wbuf), .X(leaf_0));
  tc_clkbuf clkbuf_leaf_1 (.A(clk_ports), .X(leaf_1));
  tc_clkbuf clkbuf_leaf_2 (.A(clk_free), .X(leaf_2));
  tc_clkbuf clkbuf_leaf_3 (.A(pclk), .X(leaf_3));
  tc_clkbuf \u_wbuf._00_  (
    .A(load),
    .X(\u_wbuf.load_b )
  );
  tc_mux2 \u_wbuf._01_  (
    .A0(\u_wbuf.data_q[0] ),
    .A1(data[0]),
    .S(\u_wbuf.load_b ),
    .X(\u_wbuf._10_ )
  );
  tc_mux2 \u_wbuf._02_  (
    .A0(\u_wbuf.data_q[1] ),
    .A1(data[1]),
    .S(\u_wbuf.load_b ),
    .X(\u_wbuf._11_ )
  );
  tc_and2 \u_wbuf._03_  (
    .A(sel_a),
    .B(sel_b),
    .X(\u_wbuf.sel )
  );
  tc_inv \u_wbuf._04_  (
    .A(\u_wbuf.sel ),
    .Y(\u_wbuf.hold )
  );
  tc_ao22 \u_wbuf._05_  (
    .A1(\u_wbuf.mask_q[0] ),
    .A2(\u_wbuf.hold ),
    .B1(\u_wbuf.sel ),
    .B2(data[2]),
    .X(\u_wbuf._12_ )
  );
  tc_or2 \u_wbuf._06_  (
    .A(\u_wbuf.flag_q ),
    .B(set),
    .X(\u_wbuf._13_ )
  );
  tc_inv \u_wbuf._07_  (
    .A(clr),
    .Y(\u_wbuf.clr_n )
  );
  tc_and2 \u_wbuf._08_  (
    .A(\u_wbuf._13_ ),
    .B(\u_wbuf.clr_n ),
    .X(\u_wbuf._14_ )
  );
  tc_or2 \u_wbuf._09_  (
    .A(\u_wbuf.merge_q ),
    .B(m),
    .X(\u_wbuf._15_ )
  );
  tc_mux2 \u_wbuf._16_  (
    .A0(\u_wbuf.merge_q ),
    .A1(\u_wbuf._15_ ),
    .S(\u_wbuf.sel ),
    .X(\u_wbuf._17_ )
  );
  tc_xor2 \u_regs._00_  (
    .A(\u_regs.count_q ),
    .B(en),
    .X(\u_regs._01_ )
  );
  tc_dff \u_wbuf.data_q[0]$_DFFE_PP_  (
    .CLK(leaf_0),
    .D(\u_wbuf._10_ ),
    .Q(\u_wbuf.data_q[0] )
  );
  tc_dff \u_wbuf.data_q[1]$_DFFE_PP_  (
    .CLK(leaf_0),
    .D(\u_wbuf._11_ ),
    .Q(\u_wbuf.data_q[1] )
  );
  tc_dff \u_wbuf.mask_q[0]$_DFFE_PP_  (
    .CLK(leaf_0),
    .D(\u_wbuf._12_ ),
    .Q(\u_wbuf.mask_q[0] )
  );
  tc_dff \u_wbuf.flag_q$_DFF_P_  (
    .CLK(leaf_0),
    .D(\u_wbuf._14_ ),
    .Q(\u_wbuf.flag_q )
  );
  tc_dff \u_wbuf.merge_q$_DFFE_PP_  (
    .CLK(leaf_0),
    .D(\u_wbuf._17_ ),
    .Q(\u_wbuf.merge_q )
  );
  tc_dff \u_regs.count_q$_DFF_P_  (
    .CLK(leaf_1),
    .D(\u_regs._01_ ),
    .Q(\u_regs.count_q )
  );
  tc_dff \u_regs.sync_q$_DFF_P_  (
    .CLK(leaf_2),
    .D(din),
    .Q(\u_regs.sync_q )
  );
  tc_dff \u_apb.pclk_q$_DFF_P_  (
    .CLK(leaf_3),
    .D(din),
    .Q(apb_q)
  );
endmodule
