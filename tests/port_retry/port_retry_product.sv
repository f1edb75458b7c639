// ============================================================================
//  port_retry_product.sv    Data port beside the lookup state of mutant 24
// ============================================================================

module port_retry_product (
    input  logic         clk_mem,
    input  logic         rck_ram,
    input  logic         rck_flash,
    input  logic         pclk,
    input  logic         scan_clk,
    input  logic         rst_mem_n,
    input  logic         rst_apb_n,
    input  logic         ahb_i_hsel,
    input  logic [31:0]  ahb_i_haddr,
    input  logic [1:0]   ahb_i_htrans,
    input  logic         ahb_i_hwrite,
    input  logic [2:0]   ahb_i_hsize,
    input  logic [2:0]   ahb_i_hburst,
    input  logic [3:0]   ahb_i_hprot,
    input  logic         ahb_i_hmastlock,
    input  logic         ahb_i_hready,
    output logic [31:0]  ahb_i_hrdata,
    output logic         ahb_i_hreadyout,
    output logic         ahb_i_hresp,
    input  logic         ahb_d_hsel,
    input  logic [31:0]  ahb_d_haddr,
    input  logic [1:0]   ahb_d_htrans,
    input  logic         ahb_d_hwrite,
    input  logic [2:0]   ahb_d_hsize,
    input  logic [2:0]   ahb_d_hburst,
    input  logic [3:0]   ahb_d_hprot,
    input  logic         ahb_d_hmastlock,
    input  logic         ahb_d_hready,
    input  logic [31:0]  ahb_d_hwdata,
    output logic [31:0]  ahb_d_hrdata,
    output logic         ahb_d_hreadyout,
    output logic         ahb_d_hresp,
    input  logic         ahb_s_hsel,
    input  logic [31:0]  ahb_s_haddr,
    input  logic [1:0]   ahb_s_htrans,
    input  logic         ahb_s_hwrite,
    input  logic [2:0]   ahb_s_hsize,
    input  logic [2:0]   ahb_s_hburst,
    input  logic [3:0]   ahb_s_hprot,
    input  logic         ahb_s_hmastlock,
    input  logic         ahb_s_hready,
    input  logic [63:0]  ahb_s_hwdata,
    output logic [63:0]  ahb_s_hrdata,
    output logic         ahb_s_hreadyout,
    output logic         ahb_s_hresp,
    output logic         ram_cs_n,
    output logic         ram_ck_en,
    output logic [15:0]  ram_dq_out,
    output logic         ram_dq_oe,
    output logic [1:0]   ram_rwds_out,
    output logic         ram_rwds_oe,
    input  logic [15:0]  ram_dq_in,
    input  logic         ram_rx_valid,
    output logic         flash_cs_n,
    output logic         flash_ck_en,
    output logic [15:0]  flash_dq_out,
    output logic         flash_dq_oe,
    input  logic [15:0]  flash_dq_in,
    input  logic         flash_rx_valid,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [11:0]  apb_paddr,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // ------------------------------------------------------------------------
    //  Start and bus rule
    // ------------------------------------------------------------------------

    // The run starts in the clk_mem reset, held until the first clk_mem edge.
    logic started = 1'b0;

    always_ff @(posedge clk_mem) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_mem_n && !scan_mode);
        end
    end

    logic ahb_d_hready_port;

`ifdef FREE_HREADY
    assign ahb_d_hready_port = ahb_d_hready;
`else
    // While the data port holds a data phase of its own, HREADY on the bus
    // is its HREADYOUT.
    assign ahb_d_hready_port = ahb_d_hready & ahb_d_hreadyout;
`endif

    sunchales_xip u_xip (
        .*,
        .ahb_d_hready (ahb_d_hready_port)
    );

    // ------------------------------------------------------------------------
    //  Mutant lookup state
    // ------------------------------------------------------------------------

    // The mutant differs only in inflight_d. Its inflight flop runs here on
    // the port's clock and reset, and the next states that read it are
    // compared with the port's own.
    logic mutant_inflight_q;
    logic mutant_response_any;
    logic mutant_response_retry;
    logic mutant_response_park;
    logic mutant_retry_request_d;
    logic mutant_inflight_d;
    logic mutant_wait_d;

    assign mutant_response_any    = u_xip.u_port_d.hit_valid | u_xip.u_port_d.fwd_valid
                                  | u_xip.u_port_d.fwd_retry;
    assign mutant_response_retry  = mutant_inflight_q & (u_xip.u_port_d.fwd_retry
                                  | (u_xip.u_port_d.retry_valid & (~u_xip.u_port_d.retry_wait
                                     | u_xip.u_port_d.wake_seen_q | u_xip.u_port_d.retry_wake)));
    assign mutant_response_park   = mutant_inflight_q & u_xip.u_port_d.retry_valid
                                  & u_xip.u_port_d.retry_wait & ~u_xip.u_port_d.wake_seen_q
                                  & ~u_xip.u_port_d.retry_wake;
    assign mutant_retry_request_d = (u_xip.u_port_d.rd_req & ~u_xip.u_port_d.rd_grant)
                                  | mutant_response_retry
                                  | (u_xip.u_port_d.wait_q & u_xip.u_port_d.retry_wake);
    assign mutant_inflight_d      = u_xip.u_port_d.grant_now
                                  | (mutant_inflight_q & ~mutant_response_any);
    assign mutant_wait_d          = mutant_response_park
                                  | (u_xip.u_port_d.wait_q & ~u_xip.u_port_d.retry_wake);

    always_ff @(posedge u_xip.u_port_d.clk_ports or negedge u_xip.u_port_d.rst_n) begin
        if (!u_xip.u_port_d.rst_n) begin
            mutant_inflight_q <= 1'b0;
        end else begin
            mutant_inflight_q <= mutant_inflight_d;
        end
    end

    // ------------------------------------------------------------------------
    //  Properties
    // ------------------------------------------------------------------------

    // Each other flop of the mutant then takes the port's next state, and
    // nothing else reads inflight_q, so the outputs of the two designs agree.
    // The cover shows that the two inflight flops do part.
    always_comb begin
        assert (mutant_retry_request_d == u_xip.u_port_d.retry_request_d);
        assert (mutant_wait_d == u_xip.u_port_d.wait_d);
        assert ((mutant_retry_request_d | mutant_inflight_d | mutant_wait_d)
                == (u_xip.u_port_d.retry_request_d | u_xip.u_port_d.inflight_d
                    | u_xip.u_port_d.wait_d));
        cover (mutant_inflight_q != u_xip.u_port_d.inflight_q);
    end

endmodule
