// Routed netlist whose copy u_b_copy1 has lost its gate u_b (renamed u_c).
module blk (clk, en_a, en_b, se, d, q);
  input clk;
  input en_a;
  input en_b;
  input se;
  input [3:0] d;
  output [3:0] q;
  wire g0;
  wire g1;
  wire g2;
  wire g2_copy1;
  wire en_b_buf;
  sky130_fd_sc_hd__buf_2 b0 (.A(en_b), .X(en_b_buf));
  sky130_fd_sc_hd__sdlclkp_4 \u_a.g[0].u_cell  (.CLK(clk), .GATE(en_a), .SCE(se), .GCLK(g0));
  sky130_fd_sc_hd__sdlclkp_4 \u_a.g[1].u_cell  (.CLK(clk), .GATE(en_a), .SCE(se), .GCLK(g1));
  sky130_fd_sc_hd__sdlclkp_4 u_c (.CLK(clk), .GATE(en_b), .SCE(se), .GCLK(g2));
  sky130_fd_sc_hd__sdlclkp_4 u_b_copy1 (.CLK(clk),
    .GATE(en_b_buf),
    .SCE(se),
    .GCLK(g2_copy1));
  sky130_fd_sc_hd__dfxtp_1 r0 (.CLK(g0), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 r1 (.CLK(g0), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__dfxtp_1 r2 (.CLK(g2), .D(d[2]), .Q(q[2]));
  sky130_fd_sc_hd__dfxtp_1 r3 (.CLK(g2_copy1), .D(d[3]), .Q(q[3]));
endmodule
