// ============================================================================
// tb_register_gates.sv    Enables of the cache valid and PLRU gates
// ============================================================================

`timescale 1ns / 1ps

// This top wraps the testbench and looks inside the design, which the
// sign-off bench may not do. It is built and run on its own by run.sh.
//
// The write buffer entry, drain staging and fill line gates take the load
// condition of their registers as their enable, and the region gates open on
// any register access, which includes every region write. They need no check
// beyond the bench itself. The valid and PLRU enables are derived from the
// next-state logic, and a term left out of them loses a change without a
// sign in the data, so each group is checked against valid_next and
// plru_next here.
//
// A gate that opens more often than its group can change costs power but
// no function, so the bench cannot see it. Each valid and PLRU gate is
// therefore also checked to open exactly in the cycles in which one of the
// terms of section 21.2 of the specification addresses its sets.
//
// The case tests/cases/register_gates/drop_term.patch takes cache_inv out of
// the valid enables, and mutant104_wider_enable.patch opens every valid gate
// on each fill's valid write. Each applies with "git apply" at the top of a
// copy of the repository, where the cache run of this check must then fail.
module tb_register_gates;

  import xip_tb_pkg::*;

  tb_sunchales_xip bench ();

  // ==========================================================================
  // Closed gates
  // ==========================================================================

  // At each edge of the cache clock, a group whose gate is closed must have
  // its next state equal to its registers, since that edge does not load it.
  localparam int GROUPS = 32;

  int valid_closed = 0;
  int valid_loads = 0;
  int plru_closed = 0;
  int plru_loads = 0;

  wire cache_clk = bench.dut.u_cache.clk;
  wire cache_run = bench.dut.u_cache.rst_n === 1'b1 && bench.dut.scan_en === 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    wire        valid_open = bench.dut.u_cache.g_valid_group[g].u_gate_valid.enable;
    wire [31:0] valid_now  = bench.dut.u_cache.valid_q[g*32 +: 32];
    wire [31:0] valid_new  = bench.dut.u_cache.valid_next[g*32 +: 32];
    wire        plru_open  = bench.dut.u_cache.g_plru_group[g].u_gate_plru.enable;
    wire [23:0] plru_now   = bench.dut.u_cache.plru_q[g*24 +: 24];
    wire [23:0] plru_new   = bench.dut.u_cache.plru_next[g*24 +: 24];

    wire valid_wanted = bench.dut.u_cache.cache_inv
                      | (bench.dut.u_cache.valid_write & (bench.dut.u_cache.owner_set[7:3] == 5'(g)))
                      | (|bench.dut.u_cache.s4_start_q & (bench.dut.u_cache.start_set[7:3] == 5'(g)))
                      | (bench.dut.u_cache.inval_clear_q & (bench.dut.u_cache.inval_clear_set[7:3] == 5'(g)));
    wire plru_wanted  = bench.dut.u_cache.plru_update & (bench.dut.u_cache.s4_set_q[7:3] == 5'(g));

    always @(posedge cache_clk) begin
      if (armed && cache_run) begin
        check(valid_open === valid_wanted,
              $sformatf("valid group %0d gate enable %b where its terms give %b", g, valid_open, valid_wanted));
        check(plru_open === plru_wanted,
              $sformatf("PLRU group %0d gate enable %b where its terms give %b", g, plru_open, plru_wanted));
        if (valid_open === 1'b0) begin
          valid_closed++;
          check(valid_new === valid_now,
                $sformatf("valid group %0d gate closed while valid_next %h differs from valid_q %h",
                          g, valid_new, valid_now));
        end else if (valid_new !== valid_now) begin
          valid_loads++;
        end
        if (plru_open === 1'b0) begin
          plru_closed++;
          check(plru_new === plru_now,
                $sformatf("PLRU group %0d gate closed while plru_next %h differs from plru_q %h",
                          g, plru_new, plru_now));
        end else if (plru_new !== plru_now) begin
          plru_loads++;
        end
      end
    end

  end

  // ==========================================================================
  // Run end
  // ==========================================================================

  final begin
    $display("register gate checks: valid %0d closed, %0d loads; PLRU %0d closed, %0d loads",
             valid_closed, valid_loads, plru_closed, plru_loads);
    if (valid_closed == 0 || valid_loads == 0 || plru_closed == 0 || plru_loads == 0)
      $display("BENCH FAIL");
  end

endmodule
