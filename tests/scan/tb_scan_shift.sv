// ============================================================================
//  tb_scan_shift.sv    Shift-mode flush of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module tb_scan_shift;

    localparam int CHAINS     = 8;
    localparam int MAX_CYCLES = 65536;
    localparam int HALF       = 20;

    // ------------------------------------------------------------------------
    //  Stimulus and expected lengths
    // ------------------------------------------------------------------------

    logic [CHAINS-1:0] pattern [MAX_CYCLES];
    logic [31:0]       length  [CHAINS];
    int                cycles;
    int                extra;
    string             pattern_file;
    string             length_file;

    // ------------------------------------------------------------------------
    //  Design in shift mode
    // ------------------------------------------------------------------------

    logic              scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in  = '0;
    wire  [CHAINS-1:0] scan_out;

    sunchales_xip dut (
        .clk_mem         (1'b0),
        .rck_ram         (1'b0),
        .rck_flash       (1'b0),
        .pclk            (1'b0),
        .scan_clk        (scan_clk),
        .rst_mem_n       (1'b1),
        .rst_apb_n       (1'b1),
        .ahb_i_hsel      (1'b0),
        .ahb_i_haddr     (32'd0),
        .ahb_i_htrans    (2'd0),
        .ahb_i_hwrite    (1'b0),
        .ahb_i_hsize     (3'd0),
        .ahb_i_hburst    (3'd0),
        .ahb_i_hprot     (4'd0),
        .ahb_i_hmastlock (1'b0),
        .ahb_i_hready    (1'b1),
        .ahb_i_hrdata    (),
        .ahb_i_hreadyout (),
        .ahb_i_hresp     (),
        .ahb_d_hsel      (1'b0),
        .ahb_d_haddr     (32'd0),
        .ahb_d_htrans    (2'd0),
        .ahb_d_hwrite    (1'b0),
        .ahb_d_hsize     (3'd0),
        .ahb_d_hburst    (3'd0),
        .ahb_d_hprot     (4'd0),
        .ahb_d_hmastlock (1'b0),
        .ahb_d_hready    (1'b1),
        .ahb_d_hwdata    (32'd0),
        .ahb_d_hrdata    (),
        .ahb_d_hreadyout (),
        .ahb_d_hresp     (),
        .ahb_s_hsel      (1'b0),
        .ahb_s_haddr     (32'd0),
        .ahb_s_htrans    (2'd0),
        .ahb_s_hwrite    (1'b0),
        .ahb_s_hsize     (3'd0),
        .ahb_s_hburst    (3'd0),
        .ahb_s_hprot     (4'd0),
        .ahb_s_hmastlock (1'b0),
        .ahb_s_hready    (1'b1),
        .ahb_s_hwdata    (64'd0),
        .ahb_s_hrdata    (),
        .ahb_s_hreadyout (),
        .ahb_s_hresp     (),
        .ram_cs_n        (),
        .ram_ck_en       (),
        .ram_dq_out      (),
        .ram_dq_oe       (),
        .ram_rwds_out    (),
        .ram_rwds_oe     (),
        .ram_dq_in       (16'd0),
        .ram_rx_valid    (1'b0),
        .flash_cs_n      (),
        .flash_ck_en     (),
        .flash_dq_out    (),
        .flash_dq_oe     (),
        .flash_dq_in     (16'd0),
        .flash_rx_valid  (1'b0),
        .apb_psel        (1'b0),
        .apb_penable     (1'b0),
        .apb_pwrite      (1'b0),
        .apb_paddr       (12'd0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (),
        .apb_pready      (),
        .apb_pslverr     (),
        .scan_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    //  Shift and compare
    // ------------------------------------------------------------------------

    // Inputs change and outputs are sampled at the falling edge, half a period
    // clear of the rising edge at which every chain moves.
    int errors   [CHAINS];
    int checked  [CHAINS];
    int first    [CHAINS];
    int failures;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) ||
            !$value$plusargs("lengths=%s", length_file) ||
            !$value$plusargs("cycles=%d", cycles) ||
            !$value$plusargs("extra=%d", extra)) begin
            $fatal(1, "missing plusargs: +pattern= +lengths= +cycles= +extra=");
        end
        $readmemh(pattern_file, pattern);
        $readmemh(length_file, length);

        for (int chain = 0; chain < CHAINS; chain++) begin
            errors[chain]  = 0;
            checked[chain] = 0;
            first[chain]   = -1;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #HALF;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain] && cycle < 2 * length[chain] + extra) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern[cycle - length[chain]][chain]) begin
                        errors[chain]++;
                        if (first[chain] < 0) begin
                            first[chain] = cycle;
                        end
                    end
                end
            end
            scan_clk = 1'b0;
            scan_in  = pattern[cycle];
            #HALF;
            scan_clk = 1'b1;
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d length %0d checked %0d errors %0d first %0d",
                     chain, length[chain], checked[chain], errors[chain], first[chain]);
            if (errors[chain] != 0 || checked[chain] != length[chain] + extra) begin
                failures++;
            end
        end
        if (failures != 0) begin
            $error("%0d of %0d chains do not flush", failures, CHAINS);
        end
        $finish;
    end

endmodule
