// ============================================================================
// tb_gate_enables.sv    Busy flags, regional and SRAM port gates
// ============================================================================

`timescale 1ns / 1ps

// This top wraps the testbench and looks inside the design, which the
// sign-off bench may not do. It is built and run on its own by run.sh.
module tb_gate_enables;

  import xip_tb_pkg::*;

  tb_sunchales_xip bench ();

  // ==========================================================================
  // Design nets
  // ==========================================================================

  wire clk = bench.clk_mem;

  wire [5:0] enables = {bench.dut.u_clocks.enable_ports, bench.dut.u_clocks.enable_cache,
                        bench.dut.u_clocks.enable_bank, bench.dut.u_clocks.enable_wbuf,
                        bench.dut.u_clocks.enable_ramseq, bench.dut.u_clocks.enable_flashseq};

  wire [13:0] busy = {bench.dut.busy_front, bench.dut.busy_ports, bench.dut.regs_busy,
                      bench.dut.regs_busy_sync, bench.dut.cache_busy, bench.dut.bank_busy,
                      bench.dut.wbuf_busy, bench.dut.ram_seq_busy_flop, bench.dut.flash_seq_busy_flop};

  function automatic string region_names(bit [5:0] mask);
    string names [6] = '{"flashseq", "ramseq", "wbuf", "bank", "cache", "ports"};
    string text;
    text = "";
    for (int k = 5; k >= 0; k--)
      if (mask[k])
        text = {text, " ", names[k]};
    return text;
  endfunction

  // ==========================================================================
  // Idle block
  // ==========================================================================

  // After 32 cycles with no AHB transfer, no APB transfer and both devices
  // deselected, no unit holds work, so every busy flop and every enable is 0.
  localparam int QUIET = 32;

  int quiet = 0;
  int quiet_checks = 0;

  always @(posedge clk) begin
    if (bench.rst_mem_n && !mem_in_reset && !bench.scan_mode && outstanding == 0 && !bench.apb_psel &&
        bench.ram_cs_n && bench.flash_cs_n)
      quiet++;
    else
      quiet = 0;
    if (quiet == QUIET)
      quiet_checks++;
    if (quiet >= QUIET) begin
      check(busy == 0, $sformatf("busy flags %b after %0d idle cycles", busy, quiet));
      check(enables == 0, $sformatf("gates of%s enabled after %0d idle cycles", region_names(enables), quiet));
    end
  end

  // ==========================================================================
  // Work reaching a region
  // ==========================================================================

  // Work that is visible at a region's inputs in a cycle must find that
  // region's gate enabled, so that the region takes it at the next edge.
  int work_checks = 0;

  always @(posedge clk) begin
    if (bench.rst_mem_n && !bench.scan_mode) begin
      bit [5:0] needed;
      needed = 0;
      needed[4] = |bench.dut.rd_req || bench.dut.inval_req || bench.dut.cache_inv;
      needed[3] = bench.dut.lk_valid || |bench.dut.bank_wr_en;
      needed[2] = bench.dut.lk_valid || |bench.dut.wb_wr_valid;
      needed[1] = bench.dut.ram_rd_req || bench.dut.drain_req;
      needed[0] = bench.dut.flash_rd_req;
      needed[5] = |{bench.dut.hit_valid, bench.dut.fwd_valid, bench.dut.fwd_retry, bench.dut.retry_valid};
      if (needed != 0) begin
        work_checks++;
        check((needed & ~enables) == 0,
              $sformatf("work for%s with its gate disabled", region_names(needed & ~enables)));
      end
    end
  end

  // ==========================================================================
  // SRAM port gates
  // ==========================================================================

  // Half a nanosecond after each edge of its wrapper's clock, an SRAM port's
  // clock must be high exactly when the port was selected for that edge.
  int port_checks = 0;
  int port_edges = 0;

  `define PORT_GATE_CHECK(WRAPPER, PORT) \
    always @(posedge bench.dut.WRAPPER.clk) begin \
      bit selected; \
      selected = bench.dut.WRAPPER.cs``PORT; \
      if (bench.rst_mem_n && !bench.scan_mode) begin \
        #0.5; \
        port_checks++; \
        if (selected) \
          port_edges++; \
        check(bench.dut.WRAPPER.clk``PORT === selected, \
              $sformatf("%s port %0d clock %b for select %b", `"WRAPPER`", PORT, bench.dut.WRAPPER.clk``PORT, selected)); \
      end \
    end

  `PORT_GATE_CHECK(u_bank0.u_way0_lo, 0)
  `PORT_GATE_CHECK(u_bank0.u_way0_lo, 1)
  `PORT_GATE_CHECK(u_bank0.u_way0_hi, 0)
  `PORT_GATE_CHECK(u_bank0.u_way0_hi, 1)
  `PORT_GATE_CHECK(u_bank0.u_way1_lo, 0)
  `PORT_GATE_CHECK(u_bank0.u_way1_lo, 1)
  `PORT_GATE_CHECK(u_bank0.u_way1_hi, 0)
  `PORT_GATE_CHECK(u_bank0.u_way1_hi, 1)
  `PORT_GATE_CHECK(u_bank1.u_way0_lo, 0)
  `PORT_GATE_CHECK(u_bank1.u_way0_lo, 1)
  `PORT_GATE_CHECK(u_bank1.u_way0_hi, 0)
  `PORT_GATE_CHECK(u_bank1.u_way0_hi, 1)
  `PORT_GATE_CHECK(u_bank1.u_way1_lo, 0)
  `PORT_GATE_CHECK(u_bank1.u_way1_lo, 1)
  `PORT_GATE_CHECK(u_bank1.u_way1_hi, 0)
  `PORT_GATE_CHECK(u_bank1.u_way1_hi, 1)
  `PORT_GATE_CHECK(u_cache.u_tag0, 0)
  `PORT_GATE_CHECK(u_cache.u_tag0, 1)
  `PORT_GATE_CHECK(u_cache.u_tag1, 0)
  `PORT_GATE_CHECK(u_cache.u_tag1, 1)
  `PORT_GATE_CHECK(u_wbuf.u_data_lo, 0)
  `PORT_GATE_CHECK(u_wbuf.u_data_lo, 1)
  `PORT_GATE_CHECK(u_wbuf.u_data_hi, 0)
  `PORT_GATE_CHECK(u_wbuf.u_data_hi, 1)

  // ==========================================================================
  // Run end
  // ==========================================================================

  final begin
    $display("gate checks: %0d idle windows, %0d cycles with work", quiet_checks, work_checks);
    $display("port gate checks: %0d port cycles, %0d selected edges", port_checks, port_edges);
    if (quiet_checks == 0 || work_checks == 0 || port_checks == 0 || port_edges == 0)
      $display("BENCH FAIL");
  end

endmodule
