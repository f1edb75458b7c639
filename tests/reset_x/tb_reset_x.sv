// ============================================================================
//  tb_reset_x.sv    Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tb_reset_x;

    logic        clk_mem = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_mem_n = 1'b0;
    logic        rst_apb_n = 1'b0;
    logic        checking = 1'b0;
    int          failures = 0;
    int          cycle = 0;

    // idle inputs
    logic [31:0] haddr = '0;
    logic [63:0] hwdata = '0;
    logic [15:0] dq_in = '0;
    logic [31:0] pwdata = '0;
    logic [11:0] paddr = '0;
    logic [7:0]  scan_in = '0;

    wire  [31:0] ahb_i_hrdata;
    wire  [31:0] ahb_d_hrdata;
    wire  [63:0] ahb_s_hrdata;
    wire         ahb_i_hreadyout;
    wire         ahb_d_hreadyout;
    wire         ahb_s_hreadyout;
    wire         ahb_i_hresp;
    wire         ahb_d_hresp;
    wire         ahb_s_hresp;
    wire         ram_cs_n;
    wire         ram_ck_en;
    wire  [15:0] ram_dq_out;
    wire         ram_dq_oe;
    wire  [1:0]  ram_rwds_out;
    wire         ram_rwds_oe;
    wire         flash_cs_n;
    wire         flash_ck_en;
    wire  [15:0] flash_dq_out;
    wire         flash_dq_oe;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [7:0]  scan_out;

    always #5  clk_mem = ~clk_mem;
    always #10 pclk = ~pclk;

    sunchales_xip dut (
        .clk_mem          (clk_mem),
        .rck_ram          (1'b0),
        .rck_flash        (1'b0),
        .pclk             (pclk),
        .scan_clk         (1'b0),
        .rst_mem_n        (rst_mem_n),
        .rst_apb_n        (rst_apb_n),
        .ahb_i_hsel       (1'b0),
        .ahb_i_haddr      (haddr),
        .ahb_i_htrans     (2'b00),
        .ahb_i_hwrite     (1'b0),
        .ahb_i_hsize      (3'd2),
        .ahb_i_hburst     (3'd0),
        .ahb_i_hprot      (4'd0),
        .ahb_i_hmastlock  (1'b0),
        .ahb_i_hready     (1'b1),
        .ahb_i_hrdata     (ahb_i_hrdata),
        .ahb_i_hreadyout  (ahb_i_hreadyout),
        .ahb_i_hresp      (ahb_i_hresp),
        .ahb_d_hsel       (1'b0),
        .ahb_d_haddr      (haddr),
        .ahb_d_htrans     (2'b00),
        .ahb_d_hwrite     (1'b0),
        .ahb_d_hsize      (3'd2),
        .ahb_d_hburst     (3'd0),
        .ahb_d_hprot      (4'd0),
        .ahb_d_hmastlock  (1'b0),
        .ahb_d_hready     (1'b1),
        .ahb_d_hwdata     (hwdata[31:0]),
        .ahb_d_hrdata     (ahb_d_hrdata),
        .ahb_d_hreadyout  (ahb_d_hreadyout),
        .ahb_d_hresp      (ahb_d_hresp),
        .ahb_s_hsel       (1'b0),
        .ahb_s_haddr      (haddr),
        .ahb_s_htrans     (2'b00),
        .ahb_s_hwrite     (1'b0),
        .ahb_s_hsize      (3'd3),
        .ahb_s_hburst     (3'd0),
        .ahb_s_hprot      (4'd0),
        .ahb_s_hmastlock  (1'b0),
        .ahb_s_hready     (1'b1),
        .ahb_s_hwdata     (hwdata),
        .ahb_s_hrdata     (ahb_s_hrdata),
        .ahb_s_hreadyout  (ahb_s_hreadyout),
        .ahb_s_hresp      (ahb_s_hresp),
        .ram_cs_n         (ram_cs_n),
        .ram_ck_en        (ram_ck_en),
        .ram_dq_out       (ram_dq_out),
        .ram_dq_oe        (ram_dq_oe),
        .ram_rwds_out     (ram_rwds_out),
        .ram_rwds_oe      (ram_rwds_oe),
        .ram_dq_in        (dq_in),
        .ram_rx_valid     (1'b0),
        .flash_cs_n       (flash_cs_n),
        .flash_ck_en      (flash_ck_en),
        .flash_dq_out     (flash_dq_out),
        .flash_dq_oe      (flash_dq_oe),
        .flash_dq_in      (dq_in),
        .flash_rx_valid   (1'b0),
        .apb_psel         (1'b0),
        .apb_penable      (1'b0),
        .apb_pwrite       (1'b0),
        .apb_paddr        (paddr),
        .apb_pwdata       (pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .scan_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (scan_in),
        .scan_out         (scan_out)
    );

    // ------------------------------------------------------------------------
    //  Control outputs
    // ------------------------------------------------------------------------

    wire [22:0] control = {ahb_i_hreadyout, ahb_d_hreadyout, ahb_s_hreadyout,
                           ahb_i_hresp, ahb_d_hresp, ahb_s_hresp,
                           ram_cs_n, ram_ck_en, ram_dq_oe, ram_rwds_oe,
                           flash_cs_n, flash_ck_en, flash_dq_oe,
                           apb_pready, apb_pslverr, scan_out};

    always @(negedge clk_mem) begin
        cycle = cycle + 1;
        if (checking && $isunknown(control)) begin
            failures = failures + 1;
            if (failures <= 10) begin
                $display("RESET-X unknown control output in cycle %0d: %b", cycle, control);
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Sequence
    // ------------------------------------------------------------------------

    // Both resets are asserted from the start and held for the minimum
    // lengths of the interface specification, section 2.2, and more.
    initial begin
        repeat (3) @(posedge clk_mem);
        checking = 1'b1;
        repeat (20) @(posedge clk_mem);
        rst_mem_n = 1'b1;
        @(posedge pclk);
        rst_apb_n = 1'b1;
        repeat (200) @(posedge clk_mem);
        if (failures != 0) begin
            $error("RESET-X FAIL: %0d cycles with an unknown control output", failures);
        end else begin
            $display("RESET-X PASS: no control output unknown after reset");
        end
        $finish;
    end

endmodule
