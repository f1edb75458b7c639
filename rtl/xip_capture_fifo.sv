// ============================================================================
//  xip_capture_fifo.sv    Dual-clock capture FIFO for PHY read beats
// ============================================================================

module xip_capture_fifo (
    // strobe side
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic [15:0] rx_data,
    input  logic        rx_valid,

    // sequencer side
    input  logic        rd_clk,
    input  logic        sync_clk,
    input  logic        rd_rst_n,
    input  logic        rd_en,
    output logic [15:0] rd_data,
    output logic        empty,
    output logic        almost_empty,
    output logic        almost_full,
    output logic [4:0]  level,
    input  logic [4:0]  af_level,
    input  logic [4:0]  ae_level,

    // sticky flags
    output logic        overflow,
    output logic        underflow,
    input  logic        overflow_clear,
    input  logic        underflow_clear
);

    localparam int DEPTH = 16;

    logic [15:0] storage [DEPTH];

    // pointers, one wrap bit above the index
    logic [4:0]  wr_binary;
    logic [4:0]  wr_binary_next;
    logic [4:0]  wr_gray;
    logic [4:0]  wr_gray_rd;
    logic [4:0]  wr_binary_rd;
    logic [4:0]  rd_binary;
    logic [4:0]  rd_binary_next;
    logic [4:0]  rd_gray;
    logic [4:0]  rd_gray_wr;

    // ------------------------------------------------------------------------
    //  Strobe side
    // ------------------------------------------------------------------------

    logic [15:0] beat_data;
    logic        beat_valid;
    logic        full;
    logic        dropped;
    logic        overflow_toggle;
    logic        overflow_pending;
    logic        overflow_return;
    logic        overflow_open;
    logic        overflow_seen_wr;

    // Beat k is taken into the input flops at strobe edge k and written into
    // storage at edge k+1, so two trailing edges finish a read.
    always_ff @(posedge wr_clk) begin
        beat_data <= rx_data;
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= rx_valid;
        end
    end

    xip_sync #(
        .WIDTH (5)
    ) u_sync_rd_pointer (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_wr)
    );

    // The read pointer reaches this side only while the strobe runs. After a
    // burst that left the FIFO full, the first write of the next burst still
    // sees it full unless the strobe runs for two edges ahead of the data.
    assign full           = (wr_gray == {~rd_gray_wr[4:3], rd_gray_wr[2:0]});
    assign wr_binary_next = wr_binary + 5'd1;

    always_ff @(posedge wr_clk) begin
        if (beat_valid && !full) begin
            storage[wr_binary[3:0]] <= beat_data;
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (beat_valid && !full) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    // overflow handshake
    // Each toggle is held until the sequencer side returns it, so no drop is
    // lost when drops come at the clk_mem rate. Drops in the meantime are
    // kept as one pending toggle, sent once the strobe runs on.
    xip_sync #(
        .WIDTH (1)
    ) u_sync_overflow_return (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (overflow_seen_wr),
        .q     (overflow_return)
    );

    assign dropped       = beat_valid & full;
    assign overflow_open = (overflow_toggle == overflow_return);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            overflow_toggle  <= 1'b0;
            overflow_pending <= 1'b0;
        end else if (overflow_open && (dropped || overflow_pending)) begin
            overflow_toggle  <= ~overflow_toggle;
            overflow_pending <= 1'b0;
        end else if (dropped) begin
            overflow_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    //  Sequencer side
    // ------------------------------------------------------------------------

    xip_sync #(
        .WIDTH (5)
    ) u_sync_wr_pointer (
        .clk   (sync_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_rd)
    );

    logic       pop;
    logic [4:0] level_stay;
    logic [4:0] level_pop;
    logic [4:0] level_q;
    logic       empty_q;
    logic       almost_empty_q;
    logic       almost_full_q;

    assign wr_binary_rd   = {wr_gray_rd[4], ^wr_gray_rd[4:3], ^wr_gray_rd[4:2], ^wr_gray_rd[4:1], ^wr_gray_rd[4:0]};
    assign rd_data        = storage[rd_binary[3:0]];
    assign pop            = rd_en && !empty_q;
    assign rd_binary_next = rd_binary + 5'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (pop) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // ------------------------------------------------------------------------
    //  Level flags
    // ------------------------------------------------------------------------

    // The level and its flags are registered one cycle after the synchronized
    // write pointer. They are taken against the read pointer after this edge,
    // so a flag may lag a write but never shows a beat that is not there.
    assign level_stay = wr_binary_rd - rd_binary;
    assign level_pop  = wr_binary_rd - rd_binary_next;

    always_ff @(posedge sync_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            level_q        <= '0;
            empty_q        <= 1'b1;
            almost_empty_q <= 1'b1;
            almost_full_q  <= 1'b0;
        end else if (pop) begin
            level_q        <= level_pop;
            empty_q        <= (level_pop == 5'd0);
            almost_empty_q <= (level_pop <= ae_level);
            almost_full_q  <= (level_pop >= af_level);
        end else begin
            level_q        <= level_stay;
            empty_q        <= (level_stay == 5'd0);
            almost_empty_q <= (level_stay <= ae_level);
            almost_full_q  <= (level_stay >= af_level);
        end
    end

    assign level        = level_q;
    assign empty        = empty_q;
    assign almost_empty = almost_empty_q;
    assign almost_full  = almost_full_q;

    // ------------------------------------------------------------------------
    //  Sticky flags
    // ------------------------------------------------------------------------

    logic overflow_toggle_sync;
    logic overflow_toggle_seen;

    xip_sync #(
        .WIDTH (1)
    ) u_sync_overflow (
        .clk   (sync_clk),
        .rst_n (rd_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_toggle_sync)
    );

    assign overflow_seen_wr = overflow_toggle_seen;

    always_ff @(posedge sync_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            overflow_toggle_seen <= 1'b0;
            overflow             <= 1'b0;
            underflow            <= 1'b0;
        end else begin
            overflow_toggle_seen <= overflow_toggle_sync;
            if (overflow_toggle_sync != overflow_toggle_seen) begin
                overflow <= 1'b1;
            end else if (overflow_clear) begin
                overflow <= 1'b0;
            end
            if (rd_en && empty_q) begin
                underflow <= 1'b1;
            end else if (underflow_clear) begin
                underflow <= 1'b0;
            end
        end
    end

endmodule
