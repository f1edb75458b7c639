// ============================================================================
//  xip_wbuf.sv    Posted write buffer with line CAM
// ============================================================================

module xip_wbuf #(
    parameter int WB_ENTRIES = 64
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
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
    input  logic [2:0]        hit_valid,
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
    logic [20:0]           entry_line_q [WB_ENTRIES];   // line address bits 25:5, from g_entry[i].line_q
    logic [31:0]           entry_mask_q [WB_ENTRIES];   // from g_entry[i].mask_q
    logic [5:0]            head_q;
    logic [5:0]            tail_q;
    logic [5:0]            tail_after;
    logic [6:0]            count_q;
    logic [6:0]            count_next;
    logic                  wb_room_q;

    // write stage (cycle 2)
    logic                  w2_valid_q;
    logic [25:3]           w2_addr_q;
    logic [7:0]            w2_mask_q;
    logic [63:0]           w2_data_q;
    logic [WB_ENTRIES-1:0] write_match;
    logic                  write_chain;
    logic                  write_merge;
    logic [5:0]            merge_entry;
    logic [5:0]            free_entry;

    // update stage (cycle 3)
    logic                  w3_valid_q;
    logic                  w3_allocate_q;
    logic [5:0]            w3_entry_q;
    logic [25:3]           w3_addr_q;
    logic [7:0]            w3_mask_q;
    logic [63:0]           w3_data_q;
    logic                  write_allocate;
    logic [31:0]           write_line_mask;
    logic [WB_ENTRIES-1:0] write_select;

    // lookup stage (cycle 2)
    logic                  l2_valid_q;
    logic                  l2_device_q;
    logic [25:3]           l2_addr_q;
    logic [7:0]            l2_mask_q;
    logic [1:0]            l2_port_q;
    logic [31:0]           lookup_line_mask;
    logic [WB_ENTRIES-1:0] lookup_match;
    logic [WB_ENTRIES-1:0] lookup_open;
    logic [WB_ENTRIES-1:0] lookup_cover;
    logic                  update_line;
    logic                  lookup_update;
    logic [31:0]           lookup_need;
    logic                  update_cover;
    logic                  lookup_ram;
    logic                  lookup_drained;
    logic [5:0]            forward_entry;
    logic                  cam_match_q;
    logic                  l3_open_q;
    logic [5:0]            l3_head_q;
    logic                  l3_freed_q;

    // forward read (cycles 3 and 4)
    logic                  f3_valid_q;
    logic [5:0]            f3_entry_q;
    logic [1:0]            f3_word_q;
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
    logic [25:5]           head_line_q;
    logic                  head_ready_q;
    logic [WB_ENTRIES-1:0] head_select;
    logic [2:0]            stage_issue_q;
    logic                  stage_read;
    logic                  stage_pending_q;
    logic [1:0]            stage_word_q;
    logic [255:0]          drain_data_q;
    logic [31:0]           drain_mask_q;
    logic                  clk_drain;
    logic                  drain_start;
    logic                  drain_free;
    logic                  fill_conflict;
    logic                  drain_hold;
    logic                  head_write;
    logic                  write_close;
    logic                  inval_req_q;
    logic                  inval_seen_q;
    logic                  free_wake_q;
    logic                  unused_fill_bit;

    // stalled reads, one record per port
    logic [2:0]            older_wait_q;
    logic [5:0]            older_entry_q [3];
    logic [2:0]            older_drained_q;
    logic                  stall_record;
    logic                  stall_freed;
    logic [5:0]            stall_newest;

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

    // At most one entry per line is open (not draining), so the match is
    // one-hot and is encoded with one OR per index bit.
    always_comb begin
        merge_entry = 6'd0;
        for (int i = 0; i < WB_ENTRIES; i++) begin
            write_match[i] = entry_valid_q[i] & ~entry_draining_q[i] & &(entry_line_q[i] ~^ w2_addr_q[25:5]);
        end
        for (int b = 0; b < 6; b++) begin
            for (int i = 0; i < WB_ENTRIES; i++) begin
                if (((i >> b) & 1) == 1) begin
                    merge_entry[b] = merge_entry[b] | write_match[i];
                end
            end
        end
    end

    // The entry of the write one stage ahead is not yet in the CAM. A write
    // to the same line follows it into that entry.
    assign write_chain = w3_valid_q & &(w3_addr_q[25:5] ~^ w2_addr_q[25:5]) & ~write_close;
    assign write_merge = write_chain | (|write_match & ~write_close);

    assign tail_after = (tail_q == LAST_ENTRY) ? 6'd0 : tail_q + 6'd1;
    assign free_entry = write_allocate ? tail_after : tail_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w3_valid_q    <= 1'b0;
            w3_allocate_q <= 1'b0;
            w3_entry_q    <= 6'd0;
        end else begin
            w3_valid_q    <= w2_valid_q;
            w3_allocate_q <= w2_valid_q & ~write_merge;
            if (write_chain) begin
                w3_entry_q <= w3_entry_q;
            end else if (write_merge) begin
                w3_entry_q <= merge_entry;
            end else begin
                w3_entry_q <= free_entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        w3_addr_q <= w2_addr_q;
        w3_mask_q <= w2_mask_q;
        w3_data_q <= w2_data_q;
    end

    // ------------------------------------------------------------------------
    //  Update stage (cycle 3)
    // ------------------------------------------------------------------------

    assign write_allocate  = w3_valid_q & w3_allocate_q;
    assign write_line_mask = 32'(w3_mask_q) << {w3_addr_q[4:3], 3'b000};
    assign port0_addr      = {w3_entry_q, w3_addr_q[4:3]};

    always_comb begin
        for (int i = 0; i < WB_ENTRIES; i++) begin
            write_select[i] = w3_valid_q & (w3_entry_q == 6'(i));
            head_select[i]  = (head_q == 6'(i));
        end
    end

    // ------------------------------------------------------------------------
    //  Data memories
    // ------------------------------------------------------------------------

    xip_sram_256x32 u_data_lo (
        .clk    (clk),
        .cs0    (w3_valid_q),
        .we0    (w3_valid_q),
        .wmask0 (w3_mask_q[3:0]),
        .addr0  (port0_addr),
        .din0   (w3_data_q[31:0]),
        .dout0  (data_lo_unused),
        .cs1    (port1_read),
        .addr1  (port1_addr),
        .dout1  (data_lo)
    );

    xip_sram_256x32 u_data_hi (
        .clk    (clk),
        .cs0    (w3_valid_q),
        .we0    (w3_valid_q),
        .wmask0 (w3_mask_q[7:4]),
        .addr0  (port0_addr),
        .din0   (w3_data_q[63:32]),
        .dout0  (data_hi_unused),
        .cs1    (port1_read),
        .addr1  (port1_addr),
        .dout1  (data_hi)
    );

    // ------------------------------------------------------------------------
    //  Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < WB_ENTRIES; i++) begin : g_entry

        logic clk_entry;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_valid_q[i]    <= 1'b0;
                entry_draining_q[i] <= 1'b0;
            end else begin
                if (write_allocate && write_select[i]) begin
                    entry_valid_q[i]    <= 1'b1;
                    entry_draining_q[i] <= 1'b0;
                end else if (drain_free && head_select[i]) begin
                    entry_valid_q[i]    <= 1'b0;
                    entry_draining_q[i] <= 1'b0;
                end else if (drain_start && head_select[i]) begin
                    entry_draining_q[i] <= 1'b1;
                end
            end
        end

        // line and mask clock
        xip_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (write_select[i]),
            .test_enable (scan_en),
            .gclk        (clk_entry)
        );

        // The line and mask registers are declared here, one set to a gate,
        // and the arrays above only read them: an array written on several
        // clocks is read as a memory by some RTL readers.
        logic [20:0] line_q;
        logic [31:0] mask_q;

        always_ff @(posedge clk_entry) begin
            if (write_allocate && write_select[i]) begin
                line_q <= w3_addr_q[25:5];
                mask_q <= write_line_mask;
            end else if (write_select[i]) begin
                mask_q <= mask_q | write_line_mask;
            end
        end

        assign entry_line_q[i] = line_q;
        assign entry_mask_q[i] = mask_q;

    end

    // allocation order queue
    assign count_next = count_q + 7'(write_allocate) - 7'(drain_free);

    // Room is counted from allocated entries, so it covers the writes granted
    // at the three previous edges and the one granted at the next.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q    <= 6'd0;
            tail_q    <= 6'd0;
            count_q   <= 7'd0;
            wb_room_q <= 1'b1;
        end else begin
            if (write_allocate) begin
                tail_q <= tail_after;
            end
            if (drain_free) begin
                head_q <= (head_q == LAST_ENTRY) ? 6'd0 : head_q + 6'd1;
            end
            count_q   <= count_next;
            wb_room_q <= (ENTRY_COUNT - count_next) >= 7'd4;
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
            l2_valid_q  <= 1'b0;
            l2_device_q <= 1'b0;
            l2_port_q   <= 2'd0;
            l2_addr_q   <= '0;
            l2_mask_q   <= 8'd0;
        end else begin
            l2_valid_q <= lk_valid;
            if (lk_valid) begin
                l2_device_q <= lk_device;
                l2_port_q   <= lk_port;
                l2_addr_q   <= lk_addr;
                l2_mask_q   <= lk_mask;
            end
        end
    end

    assign lookup_line_mask = 32'(l2_mask_q) << {l2_addr_q[4:3], 3'b000};

    // The write in the update stage may be the one whose data phase ended in
    // the read's address phase, and it lands at this edge. One that allocates
    // is not in the CAM yet, so it is searched beside the entries as the open
    // entry of its line, since no other entry of that line is open. One that
    // merges writes the open entry of its line, so its bytes count towards
    // that entry's cover.
    assign update_line   = w3_valid_q & &(w3_addr_q[25:5] ~^ l2_addr_q[25:5]);
    assign lookup_update = update_line & w3_allocate_q;
    assign lookup_need   = lookup_line_mask & ~(write_line_mask & {32{update_line}});
    assign update_cover  = lookup_update & ~|lookup_need;

    always_comb begin
        forward_entry = w3_entry_q & {6{lookup_update}};
        for (int i = 0; i < WB_ENTRIES; i++) begin
            lookup_match[i] = entry_valid_q[i] & &(entry_line_q[i] ~^ l2_addr_q[25:5]);
            lookup_open[i]  = lookup_match[i] & ~entry_draining_q[i];
            lookup_cover[i] = lookup_open[i] & &(entry_mask_q[i] | ~lookup_need);
        end
        for (int b = 0; b < 6; b++) begin
            for (int i = 0; i < WB_ENTRIES; i++) begin
                if (((i >> b) & 1) == 1) begin
                    forward_entry[b] = forward_entry[b] | lookup_open[i];
                end
            end
        end
    end

    // Only the open entry can forward, because it is the newest for its line.
    // A read whose older entries have all drained no longer searches the CAM.
    always_comb begin
        lookup_drained = 1'b0;
        for (int p = 0; p < 3; p++) begin
            lookup_drained = lookup_drained | (older_drained_q[p] & (l2_port_q == 2'(p)));
        end
    end

    assign lookup_ram = l2_valid_q & ~l2_device_q & ~lookup_drained;

    // ------------------------------------------------------------------------
    //  Forward read (cycles 3 and 4)
    // ------------------------------------------------------------------------

    // The search result is registered at e2 and reaches the cache in cycle 3.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cam_match_q <= 1'b0;
            l3_open_q   <= 1'b0;
            l3_head_q   <= 6'd0;
            l3_freed_q  <= 1'b0;
            f3_valid_q  <= 1'b0;
            f3_entry_q  <= 6'd0;
            f3_word_q   <= 2'd0;
            f3_port_q   <= 2'd0;
            f4_valid_q  <= 1'b0;
            f4_retry_q  <= 1'b0;
            f4_port_q   <= 2'd0;
        end else begin
            cam_match_q <= lookup_ram & (|lookup_match | lookup_update);
            l3_open_q   <= |lookup_open | lookup_update;
            l3_head_q   <= head_q;
            l3_freed_q  <= drain_free;
            f3_valid_q  <= lookup_ram & (|lookup_cover | update_cover);
            f3_entry_q  <= forward_entry;
            f3_word_q   <= l2_addr_q[4:3];
            f3_port_q   <= l2_port_q;
            f4_valid_q  <= forward_read;
            f4_retry_q  <= f3_valid_q & forward_collide;
            f4_port_q   <= f3_port_q;
        end
    end

    assign cam_match = cam_match_q;
    assign cam_fwd   = f3_valid_q;

    // A write merged into the forwarded word at this edge would leave the
    // read data undefined, so the forward is retried instead.
    assign forward_collide = w3_valid_q & (port0_addr == {f3_entry_q, f3_word_q});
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

    // The head entry is registered one cycle ahead of the start. It is not
    // ready in the cycle after it was freed or before it was allocated.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_line_q  <= '0;
            head_ready_q <= 1'b0;
        end else begin
            head_line_q  <= entry_line_q[head_q];
            head_ready_q <= entry_valid_q[head_q] & ~drain_free;
        end
    end

    // Writes to the head line do not hold the start back. One in the update
    // stage lands at the start edge, ahead of staging. One in the write stage
    // would land after staging began, so it takes a new entry (write_close).
    // No drain starts while a read that has seen its older entries drain is
    // still to be served, because its fill may then run beside a newer entry.
    assign unused_fill_bit = ram_fill_addr[4];
    assign fill_conflict  = ram_fill_active & &(ram_fill_addr[25:5] ~^ head_line_q);
    assign drain_hold     = |older_drained_q;
    assign drain_start    = (drain_state_q == DRAIN_IDLE) & head_ready_q & ~fill_conflict & ~drain_hold;
    assign drain_free     = (drain_state_q == DRAIN_FINISH) & inval_seen_q;
    assign head_write     = w2_valid_q & &(w2_addr_q[25:5] ~^ head_line_q);
    assign write_close    = drain_start & head_write;

    // Staging reads take port 1 only in cycles without a forward. A draining
    // entry never takes merges, so port 0 cannot write the staged words.
    assign stage_read = (drain_state_q == DRAIN_STAGE) & ~stage_issue_q[2] & ~forward_read;
    assign port1_read = forward_read | stage_read;
    assign port1_addr = forward_read ? {f3_entry_q, f3_word_q} : {head_q, stage_issue_q[1:0]};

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
                        drain_line_q  <= head_line_q;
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

    // staging clock
    xip_clock_gate u_gate_drain (
        .clk         (clk),
        .enable      (stage_pending_q),
        .test_enable (scan_en),
        .gclk        (clk_drain)
    );

    // The words are read in order, so each shifts in from the top and word 0
    // ends at the bottom. The mask is taken after staging, when no merge can
    // reach the entry.
    always_ff @(posedge clk_drain) begin
        if (stage_pending_q) begin
            drain_data_q <= {data_hi, data_lo, drain_data_q[255:64]};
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
    //  Stalled reads
    // ------------------------------------------------------------------------

    // A lookup that matched and did not forward records the newest entry of
    // its line, and the read waits only until that entry is freed. Entries
    // are freed in allocation order, so every older one has drained by then.
    // Without an open match the newest is the draining head, which may have
    // been freed at e2 or at this edge.
    assign stall_record = cam_match_q & ~forward_read;
    assign stall_newest = l3_open_q ? f3_entry_q : l3_head_q;
    assign stall_freed  = ~l3_open_q & (l3_freed_q | drain_free);

    for (genvar p = 0; p < 3; p++) begin : g_stall

        logic read_done;
        logic record;
        logic freed;

        assign read_done = hit_valid[p] | fwd_valid[p];
        assign record    = stall_record & (f3_port_q == 2'(p)) & ~older_wait_q[p] & ~older_drained_q[p];
        assign freed     = drain_free & (head_q == older_entry_q[p]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                older_wait_q[p]    <= 1'b0;
                older_drained_q[p] <= 1'b0;
                older_entry_q[p]   <= 6'd0;
            end else begin
                older_wait_q[p]    <= ~read_done & ((older_wait_q[p] & ~freed) | (record & ~stall_freed));
                older_drained_q[p] <= ~read_done & (older_drained_q[p] | (older_wait_q[p] & freed)
                                                    | (record & stall_freed));
                if (record) begin
                    older_entry_q[p] <= stall_newest;
                end
            end
        end

    end

    // ------------------------------------------------------------------------
    //  Busy
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= wr_valid | lk_valid | drain_done | inval_done
                      | w2_valid_q | w3_valid_q | l2_valid_q | cam_match_q | f3_valid_q | f4_valid_q | f4_retry_q
                      | (count_q != 7'd0) | (drain_state_q != DRAIN_IDLE)
                      | stage_pending_q | inval_req_q | free_wake_q
                      | (|older_wait_q) | (|older_drained_q);
        end
    end

    assign busy = busy_q;

endmodule
