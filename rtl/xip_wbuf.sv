// ============================================================================
//  xip_wbuf.sv    Posted write buffer with line CAM
// ============================================================================

module xip_wbuf #(
    parameter int WB_ENTRIES = 64
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              wr_valid,
    input  logic [25:3]       wr_addr,
    input  logic [7:0]        wr_mask,
    input  logic [63:0]       wr_data,
    output logic              wb_room,
    input  logic              lk_valid,
    input  logic              lk_device,
    input  logic [25:3]       lk_addr,
    input  logic [7:0]        lk_mask,
    input  logic [1:0]        lk_port,
    output logic              cam_match,
    output logic              cam_fwd,
    output logic [2:0]        fwd_valid,
    output logic [63:0]       fwd_data,
    output logic [2:0]        fwd_retry,
    output logic              free_wake,
    output logic              drain_req,
    output logic [25:5]       drain_addr,
    output logic [255:0]      drain_data,
    output logic [31:0]       drain_mask,
    input  logic              drain_done,
    output logic              inval_req,
    output logic [25:5]       inval_addr,
    input  logic              inval_done,
    input  logic              ram_fill_active,
    input  logic [25:4]       ram_fill_addr,
    output logic              wb_empty,
    output logic [6:0]        wb_used,
    output logic              busy
);

    // ------------------------------------------------------------------------
    //  Declarations
    // ------------------------------------------------------------------------

    localparam logic [1:0] DRAIN_IDLE   = 2'd0;
    localparam logic [1:0] DRAIN_STAGE  = 2'd1;
    localparam logic [1:0] DRAIN_WRITE  = 2'd2;
    localparam logic [1:0] DRAIN_FINISH = 2'd3;

    localparam logic [6:0] ENTRY_COUNT = 7'(WB_ENTRIES);
    localparam logic [5:0] LAST_ENTRY  = 6'(WB_ENTRIES - 1);

    // entries
    logic [WB_ENTRIES-1:0] entry_valid_q;
    logic [WB_ENTRIES-1:0] entry_draining_q;
    logic [25:5]           entry_line_q [WB_ENTRIES];
    logic [31:0]           entry_mask_q [WB_ENTRIES];
    logic [5:0]            head_q;
    logic [5:0]            tail_q;
    logic [6:0]            count_q;
    logic [6:0]            count_next;
    logic                  wb_room_q;

    // write stage (cycle 2)
    logic                  w2_valid_q;
    logic [25:3]           w2_addr_q;
    logic [7:0]            w2_mask_q;
    logic [63:0]           w2_data_q;
    logic [WB_ENTRIES-1:0] write_match;
    logic                  write_merge;
    logic                  write_allocate;
    logic [5:0]            merge_entry;
    logic [5:0]            write_entry;
    logic [31:0]           write_line_mask;

    // lookup stage (cycle 2)
    logic                  l2_valid_q;
    logic                  l2_device_q;
    logic [25:3]           l2_addr_q;
    logic [31:0]           l2_line_mask_q;
    logic [1:0]            l2_port_q;
    logic [WB_ENTRIES-1:0] lookup_match;
    logic [WB_ENTRIES-1:0] lookup_open;
    logic [WB_ENTRIES-1:0] lookup_cover;
    logic                  lookup_ram;
    logic [5:0]            forward_entry;

    // forward read (cycles 3 and 4)
    logic                  f3_valid_q;
    logic [5:0]            f3_entry_q;
    logic [25:3]           f3_addr_q;
    logic [1:0]            f3_port_q;
    logic                  forward_collide;
    logic                  forward_read;
    logic                  f4_valid_q;
    logic                  f4_retry_q;
    logic [1:0]            f4_port_q;

    // data memories
    logic [7:0]            port0_addr;
    logic                  port1_read;
    logic [7:0]            port1_addr;
    logic [31:0]           data_lo;
    logic [31:0]           data_hi;
    logic [31:0]           data_lo_unused;
    logic [31:0]           data_hi_unused;

    // drain
    logic [1:0]            drain_state_q;
    logic [25:5]           drain_line_q;
    logic [2:0]            stage_issue_q;
    logic                  stage_read;
    logic                  stage_pending_q;
    logic [1:0]            stage_word_q;
    logic [255:0]          drain_data_q;
    logic [31:0]           drain_mask_q;
    logic                  drain_start;
    logic                  drain_free;
    logic                  fill_conflict;
    logic                  inval_req_q;
    logic                  inval_seen_q;
    logic                  free_wake_q;

    logic                  busy_q;

    // ------------------------------------------------------------------------
    //  Write stage (edge 1, cycle 2)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w2_valid_q <= 1'b0;
        end else begin
            w2_valid_q <= wr_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (wr_valid) begin
            w2_addr_q <= wr_addr;
            w2_mask_q <= wr_mask;
            w2_data_q <= wr_data;
        end
    end

    // At most one entry per line is open (not draining), so merge is one-hot.
    always_comb begin
        merge_entry = 6'd0;
        for (int i = 0; i < WB_ENTRIES; i++) begin
            write_match[i] = entry_valid_q[i] & ~entry_draining_q[i] & (entry_line_q[i] == w2_addr_q[25:5]);
            if (write_match[i]) begin
                merge_entry = merge_entry | 6'(i);
            end
        end
    end

    assign write_merge     = w2_valid_q & |write_match;
    assign write_allocate  = w2_valid_q & ~|write_match;
    assign write_entry     = write_merge ? merge_entry : tail_q;
    assign write_line_mask = 32'(w2_mask_q) << {w2_addr_q[4:3], 3'b000};
    assign port0_addr      = {write_entry, w2_addr_q[4:3]};

    // ------------------------------------------------------------------------
    //  Data memories
    // ------------------------------------------------------------------------

    xip_sram_256x32 u_data_lo (
        .clk    (clk),
        .cs0    (w2_valid_q),
        .we0    (w2_valid_q),
        .wmask0 (w2_mask_q[3:0]),
        .addr0  (port0_addr),
        .din0   (w2_data_q[31:0]),
        .dout0  (data_lo_unused),
        .cs1    (port1_read),
        .addr1  (port1_addr),
        .dout1  (data_lo)
    );

    xip_sram_256x32 u_data_hi (
        .clk    (clk),
        .cs0    (w2_valid_q),
        .we0    (w2_valid_q),
        .wmask0 (w2_mask_q[7:4]),
        .addr0  (port0_addr),
        .din0   (w2_data_q[63:32]),
        .dout0  (data_hi_unused),
        .cs1    (port1_read),
        .addr1  (port1_addr),
        .dout1  (data_hi)
    );

    // ------------------------------------------------------------------------
    //  Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_entry

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid_q[i]    <= 1'b0;
                entry_draining_q[i] <= 1'b0;
            end else begin
                if (write_allocate && (tail_q == 6'(i))) begin
                    entry_valid_q[i]    <= 1'b1;
                    entry_draining_q[i] <= 1'b0;
                end else if (drain_free && (head_q == 6'(i))) begin
                    entry_valid_q[i]    <= 1'b0;
                    entry_draining_q[i] <= 1'b0;
                end else if (drain_start && (head_q == 6'(i))) begin
                    entry_draining_q[i] <= 1'b1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (write_allocate && (tail_q == 6'(i))) begin
                entry_line_q[i] <= w2_addr_q[25:5];
                entry_mask_q[i] <= write_line_mask;
            end else if (write_merge && write_match[i]) begin
                entry_mask_q[i] <= entry_mask_q[i] | write_line_mask;
            end
        end

    end

    // allocation order queue
    assign count_next = count_q + 7'(write_allocate) - 7'(drain_free);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q    <= 6'd0;
            tail_q    <= 6'd0;
            count_q   <= 7'd0;
            wb_room_q <= 1'b1;
        end else begin
            if (write_allocate) begin
                tail_q <= (tail_q == LAST_ENTRY) ? 6'd0 : tail_q + 6'd1;
            end
            if (drain_free) begin
                head_q <= (head_q == LAST_ENTRY) ? 6'd0 : head_q + 6'd1;
            end
            count_q   <= count_next;
            wb_room_q <= (ENTRY_COUNT - count_next) >= 7'd3;
        end
    end

    always_ff @(posedge clk) begin
        assert (!(write_allocate && (count_q == ENTRY_COUNT)));
    end

    assign wb_room  = wb_room_q;
    assign wb_used  = count_q;
    assign wb_empty = (count_q == 7'd0);

    // ------------------------------------------------------------------------
    //  Lookup CAM (edge 1, cycle 2)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l2_valid_q     <= 1'b0;
            l2_device_q    <= 1'b0;
            l2_port_q      <= 2'd0;
            l2_addr_q      <= '0;
            l2_line_mask_q <= 32'd0;
        end else begin
            l2_valid_q <= lk_valid;
            if (lk_valid) begin
                l2_device_q    <= lk_device;
                l2_port_q      <= lk_port;
                l2_addr_q      <= lk_addr;
                l2_line_mask_q <= 32'(lk_mask) << {lk_addr[4:3], 3'b000};
            end
        end
    end

    always_comb begin
        forward_entry = 6'd0;
        for (int i = 0; i < WB_ENTRIES; i++) begin
            lookup_match[i] = entry_valid_q[i] & (entry_line_q[i] == l2_addr_q[25:5]);
            lookup_open[i]  = lookup_match[i] & ~entry_draining_q[i];
            lookup_cover[i] = lookup_open[i] & &(entry_mask_q[i] | ~l2_line_mask_q);
            if (lookup_open[i]) begin
                forward_entry = forward_entry | 6'(i);
            end
        end
    end

    // Only the open entry can forward, because it is the newest for its line.
    assign lookup_ram = l2_valid_q & ~l2_device_q;
    assign cam_match  = lookup_ram & |lookup_match;
    assign cam_fwd    = lookup_ram & |lookup_cover;

    // ------------------------------------------------------------------------
    //  Forward read (cycles 3 and 4)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f3_valid_q <= 1'b0;
            f3_entry_q <= 6'd0;
            f3_addr_q  <= '0;
            f3_port_q  <= 2'd0;
            f4_valid_q <= 1'b0;
            f4_retry_q <= 1'b0;
            f4_port_q  <= 2'd0;
        end else begin
            f3_valid_q <= cam_fwd;
            if (cam_fwd) begin
                f3_entry_q <= forward_entry;
                f3_addr_q  <= l2_addr_q;
                f3_port_q  <= l2_port_q;
            end
            f4_valid_q <= forward_read;
            f4_retry_q <= f3_valid_q & forward_collide;
            f4_port_q  <= f3_port_q;
        end
    end

    // A write of the same word at this edge can only be a merge into the
    // forwarded entry, so comparing word addresses is enough and stays early.
    assign forward_collide = w2_valid_q & (w2_addr_q == f3_addr_q);
    assign forward_read    = f3_valid_q & ~forward_collide;

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            fwd_valid[p] = f4_valid_q & (f4_port_q == 2'(p));
            fwd_retry[p] = f4_retry_q & (f4_port_q == 2'(p));
        end
    end

    assign fwd_data = {data_hi, data_lo};

    // ------------------------------------------------------------------------
    //  Drain
    // ------------------------------------------------------------------------

    assign fill_conflict = ram_fill_active & (ram_fill_addr[25:5] == entry_line_q[head_q]);
    assign drain_start   = (drain_state_q == DRAIN_IDLE) & (count_q != 7'd0) & ~fill_conflict;
    assign drain_free    = (drain_state_q == DRAIN_FINISH) & inval_seen_q;

    // Staging reads take port 1 only in cycles without a forward. A draining
    // entry never takes merges, so port 0 cannot write the staged words.
    assign stage_read = (drain_state_q == DRAIN_STAGE) & ~stage_issue_q[2] & ~forward_read;
    assign port1_read = forward_read | stage_read;
    assign port1_addr = forward_read ? {f3_entry_q, f3_addr_q[4:3]} : {head_q, stage_issue_q[1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_state_q   <= DRAIN_IDLE;
            drain_line_q    <= '0;
            stage_issue_q   <= 3'd0;
            stage_pending_q <= 1'b0;
            stage_word_q    <= 2'd0;
            inval_req_q     <= 1'b0;
            inval_seen_q    <= 1'b0;
            free_wake_q     <= 1'b0;
        end else begin
            stage_pending_q <= stage_read;
            stage_word_q    <= stage_issue_q[1:0];
            inval_req_q     <= drain_start;
            free_wake_q     <= drain_free;
            if (stage_read) begin
                stage_issue_q <= stage_issue_q + 3'd1;
            end
            if (drain_start) begin
                inval_seen_q <= 1'b0;
            end else if (inval_done) begin
                inval_seen_q <= 1'b1;
            end
            case (drain_state_q)
                DRAIN_IDLE: begin
                    stage_issue_q <= 3'd0;
                    if (drain_start) begin
                        drain_line_q  <= entry_line_q[head_q];
                        drain_state_q <= DRAIN_STAGE;
                    end
                end
                DRAIN_STAGE: begin
                    if (stage_pending_q && (stage_word_q == 2'd3)) begin
                        drain_state_q <= DRAIN_WRITE;
                    end
                end
                DRAIN_WRITE: begin
                    if (drain_done) begin
                        drain_state_q <= DRAIN_FINISH;
                    end
                end
                default: begin
                    if (inval_seen_q) begin
                        drain_state_q <= DRAIN_IDLE;
                    end
                end
            endcase
        end
    end

    // The mask is taken after staging, when no merge can reach the entry.
    always_ff @(posedge clk) begin
        if (stage_pending_q) begin
            drain_data_q[stage_word_q*64 +: 64] <= {data_hi, data_lo};
        end
        if (stage_pending_q && (stage_word_q == 2'd3)) begin
            drain_mask_q <= entry_mask_q[head_q];
        end
    end

    assign drain_req  = (drain_state_q == DRAIN_WRITE);
    assign drain_addr = drain_line_q;
    assign drain_data = drain_data_q;
    assign drain_mask = drain_mask_q;
    assign inval_req  = inval_req_q;
    assign inval_addr = drain_line_q;
    assign free_wake  = free_wake_q;

    // ------------------------------------------------------------------------
    //  Busy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= wr_valid | lk_valid | drain_done | inval_done
                      | w2_valid_q | l2_valid_q | f3_valid_q | f4_valid_q | f4_retry_q
                      | (count_q != 7'd0) | (drain_state_q != DRAIN_IDLE)
                      | stage_pending_q | inval_req_q | free_wake_q;
        end
    end

    assign busy = busy_q;

endmodule
