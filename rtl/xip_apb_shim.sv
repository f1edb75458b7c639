// ============================================================================
//  xip_apb_shim.sv    APB slave with request handshake to clk_mem
// ============================================================================

module xip_apb_shim (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        mem_ready,
    input  logic        mem_reset_n,
    output logic        request,
    output logic        request_write,
    output logic [11:2] request_address,
    output logic [31:0] request_data,
    input  logic        acknowledge,
    input  logic [31:0] response_data
);

    typedef enum logic [1:0] {
        STARTUP,
        IDLE,
        ACCESS,
        RESPOND
    } state_t;

    state_t      state_q;
    logic        request_q;
    logic [1:0]  elapsed_q;
    logic        pready_q;
    logic        pslverr_q;
    logic        read_data_q;

    logic        start;
    logic        may_finish;
    logic        finish;
    logic        mem_down;
    logic        mapped;

    logic        acknowledge_sync;
    logic        mem_ready_sync;
    logic        mem_alive;
    logic [31:0] response_sync;

    logic        write_q;
    logic [11:2] address_q;
    logic [31:0] data_q;

    logic        unused_address;

    assign unused_address = ^apb_paddr[1:0] ^ apb_penable;

    // ------------------------------------------------------------------------
    //  Synchronizers
    // ------------------------------------------------------------------------

    xip_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    xip_sync #(
        .WIDTH (1)
    ) u_mem_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (mem_ready),
        .q     (mem_ready_sync)
    );

    // The clk_mem reset itself clears this flag at once, so a transfer that
    // has not ended when the reset falls still ends with PSLVERR. The ready
    // flag above only follows the clk_mem side two pclk edges late.
    xip_reset_sync u_mem_reset_sync (
        .clk        (clk),
        .rst_n      (mem_reset_n),
        .scan_mode  (1'b0),
        .rst_sync_n (mem_alive)
    );

    // The clk_mem side holds its response word from the acknowledge until the
    // request falls, and the word is used one edge after the acknowledge
    // arrives, so every bit has settled through both stages.
    xip_sync #(
        .WIDTH (32)
    ) u_response_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (response_data),
        .q     (response_sync)
    );

    // ------------------------------------------------------------------------
    //  Request registers
    // ------------------------------------------------------------------------

    // No reset on these, so an APB reset alone cannot change a word that the
    // clk_mem side may still be writing from.
    assign start = (state_q == IDLE) & apb_psel;

    always_ff @(posedge clk) begin
        if (start) begin
            write_q   <= apb_pwrite;
            address_q <= apb_paddr[11:2];
            data_q    <= apb_pwdata;
        end
    end

    assign request_write   = write_q;
    assign request_address = address_q;
    assign request_data    = data_q;

    assign mapped = (address_q[11:5] == 7'd0) | ((address_q[11:10] == 2'd0) & (address_q[9] ^ address_q[8]));

    // ------------------------------------------------------------------------
    //  Transfer control
    // ------------------------------------------------------------------------

    // An access ends no earlier than its third cycle. A clk_mem reset ends it
    // with PSLVERR, and the request is then dropped unserved.
    assign mem_down   = ~mem_ready_sync | ~mem_alive;
    assign may_finish = (state_q == ACCESS) & (elapsed_q != 2'd0);
    assign finish     = may_finish & (mem_down | (request_q & acknowledge_sync));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q     <= STARTUP;
            request_q   <= 1'b0;
            elapsed_q   <= 2'd0;
            pready_q    <= 1'b0;
            pslverr_q   <= 1'b0;
            read_data_q <= 1'b0;
        end else begin
            pready_q    <= 1'b0;
            pslverr_q   <= 1'b0;
            read_data_q <= 1'b0;
            case (state_q)
                STARTUP: begin
                    state_q <= IDLE;
                end
                IDLE: begin
                    if (apb_psel) begin
                        state_q   <= ACCESS;
                        elapsed_q <= 2'd0;
                        request_q <= ~acknowledge_sync & mem_ready_sync & mem_alive;
                    end
                end
                ACCESS: begin
                    if (elapsed_q != 2'd3) begin
                        elapsed_q <= elapsed_q + 2'd1;
                    end
                    if (finish) begin
                        state_q     <= RESPOND;
                        request_q   <= 1'b0;
                        pready_q    <= 1'b1;
                        pslverr_q   <= mem_down | ~mapped;
                        read_data_q <= ~mem_down & mapped & ~write_q;
                    end else if (~request_q & ~acknowledge_sync & mem_ready_sync & mem_alive) begin
                        request_q <= 1'b1;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign request     = request_q;
    assign apb_pready  = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata  = response_sync & {32{read_data_q}};

endmodule
