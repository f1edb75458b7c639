// ============================================================================
//  xip_clocks.sv    Root muxes, regional gates and reset synchronizers
// ============================================================================

module xip_clocks (
    input  logic       clk_mem,
    input  logic       rck_ram,
    input  logic       rck_flash,
    input  logic       pclk,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       scan_en,
    input  logic       rst_mem_n,
    input  logic       rst_apb_n,

    input  logic [2:0] busy_front,
    input  logic [2:0] busy_ports,
    input  logic [1:0] busy_regs,
    input  logic       busy_cache,
    input  logic [1:0] busy_bank,
    input  logic       busy_wbuf,
    input  logic       busy_ramseq,
    input  logic       busy_flashseq,

    output logic       clk_free,
    output logic       clk_ports,
    output logic       clk_cache,
    output logic       clk_bank0,
    output logic       clk_bank1,
    output logic       clk_wbuf,
    output logic       clk_ramseq,
    output logic       clk_flashseq,
    output logic       clk_rck_ram,
    output logic       clk_rck_flash,
    output logic       clk_pclk,
    output logic       rst_mem_sync_n,
    output logic       rst_mem_direct_n,
    output logic       rst_apb_sync_n
);

    // ------------------------------------------------------------------------
    //  Root muxes
    // ------------------------------------------------------------------------

    xip_clock_mux u_mux_mem (
        .clk_func (clk_mem),
        .clk_scan (scan_clk),
        .select   (scan_mode),
        .clk_out  (clk_free)
    );

    xip_clock_mux u_mux_rck_ram (
        .clk_func (rck_ram),
        .clk_scan (scan_clk),
        .select   (scan_mode),
        .clk_out  (clk_rck_ram)
    );

    xip_clock_mux u_mux_rck_flash (
        .clk_func (rck_flash),
        .clk_scan (scan_clk),
        .select   (scan_mode),
        .clk_out  (clk_rck_flash)
    );

    xip_clock_mux u_mux_pclk (
        .clk_func (pclk),
        .clk_scan (scan_clk),
        .select   (scan_mode),
        .clk_out  (clk_pclk)
    );

    // ------------------------------------------------------------------------
    //  Gate enables
    // ------------------------------------------------------------------------

    // Every enable is a flat OR of busy flops, at most 12 inputs, so that
    // synthesis can build it in two levels of OR4. The gate is clocked at its
    // tap well ahead of the flops that launch these signals.
    logic enable_ports;
    logic enable_cache;
    logic enable_bank;
    logic enable_wbuf;
    logic enable_ramseq;
    logic enable_flashseq;

    assign enable_ports    = |{busy_front, busy_ports, busy_regs, busy_cache, busy_wbuf, busy_ramseq, busy_flashseq};
    assign enable_cache    = |{busy_front, busy_ports, busy_regs, busy_cache, busy_wbuf, busy_ramseq, busy_flashseq};
    assign enable_bank     = |{busy_front, busy_ports, busy_cache, busy_bank};
    assign enable_wbuf     = |{busy_front, busy_ports, busy_regs, busy_cache, busy_wbuf, busy_ramseq};
    assign enable_ramseq   = |{busy_ramseq, busy_cache, busy_wbuf};
    assign enable_flashseq = |{busy_flashseq, busy_cache};

    // ------------------------------------------------------------------------
    //  Regional gates
    // ------------------------------------------------------------------------

    xip_clock_gate u_gate_ports (
        .clk         (clk_free),
        .enable      (enable_ports),
        .test_enable (scan_en),
        .gclk        (clk_ports)
    );

    xip_clock_gate u_gate_cache (
        .clk         (clk_free),
        .enable      (enable_cache),
        .test_enable (scan_en),
        .gclk        (clk_cache)
    );

    xip_clock_gate u_gate_bank0 (
        .clk         (clk_free),
        .enable      (enable_bank),
        .test_enable (scan_en),
        .gclk        (clk_bank0)
    );

    xip_clock_gate u_gate_bank1 (
        .clk         (clk_free),
        .enable      (enable_bank),
        .test_enable (scan_en),
        .gclk        (clk_bank1)
    );

    xip_clock_gate u_gate_wbuf (
        .clk         (clk_free),
        .enable      (enable_wbuf),
        .test_enable (scan_en),
        .gclk        (clk_wbuf)
    );

    xip_clock_gate u_gate_ramseq (
        .clk         (clk_free),
        .enable      (enable_ramseq),
        .test_enable (scan_en),
        .gclk        (clk_ramseq)
    );

    xip_clock_gate u_gate_flashseq (
        .clk         (clk_free),
        .enable      (enable_flashseq),
        .test_enable (scan_en),
        .gclk        (clk_flashseq)
    );

    // ------------------------------------------------------------------------
    //  Resets
    // ------------------------------------------------------------------------

    xip_reset_sync u_rst_mem (
        .clk        (clk_free),
        .rst_n      (rst_mem_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_mem_sync_n)
    );

    xip_reset_sync u_rst_apb (
        .clk        (clk_pclk),
        .rst_n      (rst_apb_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_apb_sync_n)
    );

    // The capture FIFO write sides are cleared and released directly, because
    // their strobe is quiet while the device is deselected and would never
    // clock a synchronizer out of reset.
    assign rst_mem_direct_n = rst_mem_n | scan_mode;

endmodule
