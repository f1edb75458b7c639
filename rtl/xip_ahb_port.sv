// ============================================================================
//  xip_ahb_port.sv    AHB-Lite slave port with read and write paths
// ============================================================================

module xip_ahb_port #(
    parameter int DATA_WIDTH = 32,
    parameter int PORT_INDEX = 0
) (
    input  logic                  clk_free,
    input  logic                  clk_ports,
    input  logic                  rst_n,
    input  logic                  rst_ahb_n,
    input  logic                  hsel,
    input  logic [31:0]           haddr,
    input  logic [1:0]            htrans,
    input  logic                  hwrite,
    input  logic [2:0]            hsize,
    input  logic [2:0]            hburst,
    input  logic [3:0]            hprot,
    input  logic                  hmastlock,
    input  logic                  hready,
    input  logic [DATA_WIDTH-1:0] hwdata,
    output logic [DATA_WIDTH-1:0] hrdata,
    output logic                  hreadyout,
    output logic                  hresp,
    output logic [31:0]           ap_haddr,
    input  logic [15:0]           ap_match,
    output logic [15:0]           cap_match,
    output logic [31:0]           cap_haddr,
    input  logic                  cap_hit,
    input  logic                  cap_device,
    input  logic [25:0]           cap_dev_addr,
    output logic                  wr_new,
    output logic                  wr_held,
    input  logic                  wr_grant,
    output logic                  rd_req,
    output logic                  rd_device,
    output logic [25:3]           rd_addr,
    output logic [7:0]            rd_mask,
    input  logic                  rd_grant,
    input  logic                  hit_valid,
    input  logic [63:0]           hit_data,
    input  logic                  fwd_valid,
    input  logic [63:0]           fwd_data,
    input  logic                  fwd_retry,
    input  logic                  retry_valid,
    input  logic                  retry_wait,
    input  logic                  retry_wake,
    output logic                  wr_valid,
    output logic [25:3]           wr_addr,
    output logic [7:0]            wr_mask,
    output logic [63:0]           wr_data,
    output logic                  busy_front,
    output logic                  busy
);

    localparam logic WRITE_PORT = (PORT_INDEX != 0);

    logic        ready;
    logic        take;
    logic        hit_any;
    logic        write_legal;
    logic        address_ok;
    logic        write_take;
    logic        write_pending;

    logic [31:0] cap_haddr_q;
    logic [2:0]  cap_size_q;
    logic [15:0] cap_match_q;

    logic        cap_valid_q;
    logic        hreadyout_q;
    logic        hresp_q;
    logic        read_start_q;
    logic        error_start_q;
    logic        write_held_q;
    logic        write_grant_q;
    logic        busy_front_q;
    logic        first_q;

    logic        cap_valid_d;
    logic        hreadyout_d;
    logic        hresp_d;
    logic        read_start_d;
    logic        error_start_d;
    logic        write_held_d;
    logic        write_grant_d;
    logic        busy_front_d;

    logic        fresh;
    logic        grant_now;
    logic        response_retry;
    logic        response_park;
    logic        response_any;

    logic        retry_request_q;
    logic        inflight_q;
    logic        wait_q;
    logic        wake_seen_q;
    logic        busy_q;
    logic        retry_request_d;
    logic        inflight_d;
    logic        wait_d;

    logic        pend_device_q;
    logic [25:12] pend_page_q;
    logic [25:12] request_page;

    logic [DATA_WIDTH-1:0] hit_word;
    logic [DATA_WIDTH-1:0] fwd_word;
    logic [DATA_WIDTH-1:0] hrdata_q;
    logic [7:0]  byte_mask;

    logic        unused_inputs;

    assign unused_inputs = ^{hburst, hprot, hmastlock, cap_hit, htrans[0], cap_haddr_q[1:0], cap_dev_addr[2:0]};

    assign ready = rst_n;

    // ------------------------------------------------------------------------
    //  Address phase decode
    // ------------------------------------------------------------------------

    // Only the region compare, these few gates and the write grant sit between
    // the AHB pins and the response flops. Writes are legal on any RAM region
    // hit, because the RAM window is searched first. Port 0 never holds a
    // write, which keeps its flops off the grant of the other ports.
    // The write request to the arbiter leaves out the legality decode, so no
    // port's region compare reaches another port's grant. A grant won by an
    // illegal write is not used, and the rival is granted in the next cycle.
    assign take          = hsel & htrans[1] & hready;
    assign hit_any       = |ap_match;
    assign write_legal   = WRITE_PORT & (|ap_match[7:0]);
    assign address_ok    = hwrite ? write_legal : hit_any;
    assign write_take    = take & hwrite & WRITE_PORT;
    assign wr_new        = write_take & ready;
    assign wr_held       = WRITE_PORT & write_held_q & ready;
    assign ap_haddr      = haddr;

    // ------------------------------------------------------------------------
    //  Address phase capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_free) begin
        if (hready) begin
            cap_haddr_q <= haddr;
            cap_size_q  <= hsize;
            cap_match_q <= ap_match;
        end
    end

    assign cap_haddr = cap_haddr_q;
    assign cap_match = cap_match_q;

    // ------------------------------------------------------------------------
    //  Response control
    // ------------------------------------------------------------------------

    // A transfer taken before the block is ready waits with HREADYOUT low.
    // Its read, write grant or ERROR starts once ready rises. The late terms
    // (address_ok, write_legal, wr_grant) enter each flop input last.
    assign write_pending = WRITE_PORT & (hready ? (write_take & write_legal) : write_held_q);

    assign cap_valid_d   = hready ? take : cap_valid_q;
    assign hreadyout_d   = (write_pending & wr_grant)
                         | (hready ? ~take : (hreadyout_q | hresp_q | hit_valid | fwd_valid));
    assign hresp_d       = hready ? (take & ready & ~address_ok) : (hresp_q | (error_start_q & ready));
    assign error_start_d = hready ? (take & ~ready & ~address_ok) : (error_start_q & ~ready);
    assign read_start_d  = hready ? (take & ~hwrite & hit_any) : (read_start_q & ~ready);
    assign write_held_d  = write_pending & ~wr_grant;
    assign write_grant_d = write_pending & wr_grant;
    assign busy_front_d  = hready ? take : (cap_valid_q | write_held_q);

    // These flops reset with the AHB reset itself, so an address phase in the
    // cycles between its release and ready is still taken and held.
    always_ff @(posedge clk_free or negedge rst_ahb_n) begin
        if (!rst_ahb_n) begin
            cap_valid_q   <= 1'b0;
            hreadyout_q   <= 1'b1;
            hresp_q       <= 1'b0;
            read_start_q  <= 1'b0;
            error_start_q <= 1'b0;
            write_held_q  <= 1'b0;
            write_grant_q <= 1'b0;
            busy_front_q  <= 1'b0;
            first_q       <= 1'b0;
        end else begin
            cap_valid_q   <= cap_valid_d;
            hreadyout_q   <= hreadyout_d;
            hresp_q       <= hresp_d;
            read_start_q  <= read_start_d;
            error_start_q <= error_start_d;
            write_held_q  <= write_held_d;
            write_grant_q <= write_grant_d;
            busy_front_q  <= busy_front_d;
            first_q       <= take;
        end
    end

    assign hreadyout  = hreadyout_q;
    assign hresp      = hresp_q;
    assign busy_front = busy_front_q;

    // ------------------------------------------------------------------------
    //  Byte masks
    // ------------------------------------------------------------------------

    always_comb begin
        case (cap_size_q)
            3'd0:    byte_mask = 8'b0000_0001 << cap_haddr_q[2:0];
            3'd1:    byte_mask = 8'b0000_0011 << {cap_haddr_q[2:1], 1'b0};
            3'd2:    byte_mask = 8'b0000_1111 << {cap_haddr_q[2], 2'b00};
            default: byte_mask = (DATA_WIDTH == 64) ? 8'hff : (8'b0000_1111 << {cap_haddr_q[2], 2'b00});
        endcase
    end

    // ------------------------------------------------------------------------
    //  Write data phase
    // ------------------------------------------------------------------------

    assign wr_valid = write_grant_q;
    assign wr_addr  = {request_page, cap_haddr_q[11:3]};
    assign wr_mask  = byte_mask;

    generate
        if (DATA_WIDTH == 64) begin : g_wide
            assign wr_data  = hwdata;
            assign rd_mask  = 8'hff;
            assign hit_word = hit_data;
            assign fwd_word = fwd_data;
        end else begin : g_narrow
            assign wr_data  = {hwdata, hwdata};
            assign rd_mask  = cap_haddr_q[2] ? 8'hf0 : 8'h0f;
            assign hit_word = cap_haddr_q[2] ? hit_data[63:32] : hit_data[31:0];
            assign fwd_word = cap_haddr_q[2] ? fwd_data[63:32] : fwd_data[31:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    //  Read request
    // ------------------------------------------------------------------------

    // The remapper resolves the page in cycle 1 from the live OFFSET. A read
    // or write that is served later, after a wait for ready, room, a fill or
    // a drain, uses the page and device held from cycle 1, so a region
    // change never moves a request that waits.
    assign fresh        = read_start_q & ready;
    assign request_page = first_q ? cap_dev_addr[25:12] : pend_page_q;
    assign rd_req       = fresh | retry_request_q;
    assign rd_device    = first_q ? cap_device : pend_device_q;
    assign rd_addr      = {request_page, cap_haddr_q[11:3]};
    assign grant_now    = rd_req & rd_grant;

    always_ff @(posedge clk_ports) begin
        if (first_q) begin
            pend_device_q <= cap_device;
            pend_page_q   <= cap_dev_addr[25:12];
        end
    end

    // ------------------------------------------------------------------------
    //  Lookup response and retry
    // ------------------------------------------------------------------------

    // A RETRY that must wait still requests again at once when a wake pulse
    // came between the grant and the response, to avoid losing that wake.
    assign response_any   = hit_valid | fwd_valid | fwd_retry | retry_valid;
    assign response_retry = inflight_q & (fwd_retry | (retry_valid & (~retry_wait | wake_seen_q | retry_wake)));
    assign response_park  = inflight_q & retry_valid & retry_wait & ~wake_seen_q & ~retry_wake;

    assign retry_request_d = (rd_req & ~rd_grant) | response_retry | (wait_q & retry_wake);
    assign inflight_d      = grant_now | (inflight_q & ~response_any);
    assign wait_d          = response_park | (wait_q & ~retry_wake);

    always_ff @(posedge clk_ports or negedge rst_n) begin
        if (!rst_n) begin
            retry_request_q <= 1'b0;
            inflight_q      <= 1'b0;
            wait_q          <= 1'b0;
            wake_seen_q     <= 1'b0;
            busy_q          <= 1'b0;
        end else begin
            retry_request_q <= retry_request_d;
            inflight_q      <= inflight_d;
            wait_q          <= wait_d;
            wake_seen_q     <= retry_wake | (wake_seen_q & ~grant_now);
            busy_q          <= retry_request_d | inflight_d | wait_d;
        end
    end

    assign busy = busy_q;

    // ------------------------------------------------------------------------
    //  Read data
    // ------------------------------------------------------------------------

    // HRDATA returns to 0 after every response, which also gives the 0 of an
    // ERROR read because this clock runs in every data phase.
    always_ff @(posedge clk_ports or negedge rst_n) begin
        if (!rst_n) begin
            hrdata_q <= '0;
        end else if (hit_valid) begin
            hrdata_q <= hit_word;
        end else if (fwd_valid) begin
            hrdata_q <= fwd_word;
        end else begin
            hrdata_q <= '0;
        end
    end

    assign hrdata = hrdata_q;

endmodule
