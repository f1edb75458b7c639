// ============================================================================
//  xip_cache.sv    Read arbiter, tag lookup, line fills and invalidation
// ============================================================================

module xip_cache (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [2:0]        rd_req,
    input  logic [2:0]        rd_device,
    input  logic [3*23-1:0]   rd_addr,
    input  logic [3*8-1:0]    rd_mask,
    output logic [2:0]        rd_grant,
    output logic              lk_valid,
    output logic              lk_device,
    output logic [25:3]       lk_addr,
    output logic [7:0]        lk_mask,
    output logic [1:0]        lk_port,
    output logic              bank_rd_en,
    output logic [8:0]        bank_rd_addr,
    input  logic [4*64-1:0]   way_data,
    output logic [1:0]        bank_wr_en,
    output logic              bank_wr_way,
    output logic [8:0]        bank_wr_addr,
    output logic [63:0]       bank_wr_data,
    input  logic              cam_match,
    input  logic              cam_fwd,
    output logic [2:0]        hit_valid,
    output logic [63:0]       hit_data,
    output logic [2:0]        retry_valid,
    output logic              retry_wait,
    output logic              fill_wake,
    output logic              ram_rd_req,
    output logic [25:4]       ram_rd_addr,
    input  logic              ram_rd_ack,
    output logic              flash_rd_req,
    output logic [25:4]       flash_rd_addr,
    input  logic              flash_rd_ack,
    output logic              ram_fifo_rd_en,
    input  logic [15:0]       ram_fifo_rd_data,
    input  logic              ram_fifo_almost_empty,
    output logic              flash_fifo_rd_en,
    input  logic [15:0]       flash_fifo_rd_data,
    input  logic              flash_fifo_almost_empty,
    output logic              ram_fill_active,
    output logic [25:4]       ram_fill_addr,
    input  logic              inval_req,
    input  logic [25:5]       inval_addr,
    output logic              inval_done,
    input  logic              cache_inv,
    output logic              busy
);

    // ------------------------------------------------------------------------
    //  Declarations
    // ------------------------------------------------------------------------

    localparam int SETS       = 256;
    localparam int SET_GROUPS = SETS / 8;

    localparam logic [2:0] FILL_IDLE    = 3'd0;
    localparam logic [2:0] FILL_REQUEST = 3'd1;
    localparam logic [2:0] FILL_BEATS   = 3'd2;
    localparam logic [2:0] FILL_WORD0   = 3'd3;
    localparam logic [2:0] FILL_WORD1   = 3'd4;
    localparam logic [2:0] FILL_TAG     = 3'd5;

    localparam logic [1:0] INVAL_IDLE = 2'd0;
    localparam logic [1:0] INVAL_EVEN = 2'd1;
    localparam logic [1:0] INVAL_ODD  = 2'd2;
    localparam logic [1:0] INVAL_WAIT = 2'd3;

    // read arbiter
    logic [1:0]          last_port_q;
    logic [2:0]          eligible;
    logic [2:0]          grant;

    // lookup stage (cycle 2)
    logic                s2_valid_q;
    logic [1:0]          s2_port_q;
    logic                s2_device_q;
    logic [25:4]         s2_addr_q;
    logic [7:0]          s2_set;
    logic [14:0]         s2_tag;
    logic [3:0]          set_valid;
    logic [2:0]          set_plru;

    // tag compare (after the tag SRAM output)
    logic [31:0]         tag0_lookup;
    logic [31:0]         tag1_lookup;
    logic [14:0]         way_tag [4];
    logic [3:0]          hit_way;
    logic                unused_tag_bits;

    // decision stage (cycle 3)
    logic                s3_valid_q;
    logic [1:0]          s3_port_q;
    logic                s3_device_q;
    logic [25:4]         s3_addr_q;
    logic [7:0]          s3_set;
    logic [3:0]          s3_hit_way_q;
    logic [3:0]          s3_set_valid_q;
    logic [2:0]          s3_plru_q;
    logic [1:0]          fill_line_hit;
    logic                ram_cam_match;
    logic                tag_eligible;
    logic                tag_hit;
    logic                s3_hit;
    logic                s3_retry;
    logic [1:0]          start_fill;
    logic [3:0]          reserved_way [2];
    logic [3:0]          free_way [2];
    logic [1:0]          plru_way;
    logic [1:0]          victim_way [2];
    logic [1:0]          hit_way_index;

    // update stage (cycle 4)
    logic                s4_hit_q;
    logic [1:0]          s4_hit_way_q;
    logic [1:0]          s4_start_q;
    logic [7:0]          s4_set_q;

    // valid bits and pseudo-LRU
    logic [4*SETS-1:0]   valid_q;
    logic [4*SETS-1:0]   valid_next;
    logic [3*SETS-1:0]   plru_q;
    logic [3*SETS-1:0]   plru_next;
    logic [1:0]          plru_update_way;
    logic                plru_update;
    logic [2:0]          plru_value;
    logic [2:0]          plru_keep;

    // fill engines, index 0 = HyperRAM, 1 = flash
    logic [2:0]          fill_state_q [2];
    logic [25:4]         fill_line_q [2];
    logic [1:0]          fill_way_q [2];
    logic [2:0]          fill_beat_q [2];
    logic [1:0]          fill_gap_q;
    logic [1:0]          fill_done_q;
    logic [1:0]          fill_stale_q;
    logic [127:0]        fill_data_q [2];   // from g_fill[d].data_q
    logic [1:0]          fill_busy;
    logic [1:0]          fill_idle;
    logic [1:0]          fill_ack;
    logic [1:0]          fifo_almost_empty;
    logic [15:0]         fifo_data [2];
    logic [1:0]          fifo_pop;
    logic [1:0]          port0_want;
    logic [1:0]          port0_grant;
    logic [1:0]          tag_write_engine;
    logic                fill_wake_q;

    // port 0 of the tag and way memories
    logic                port0_write;
    logic                owner;
    logic [2:0]          owner_state;
    logic [7:0]          owner_set;
    logic [1:0]          owner_way;
    logic [14:0]         owner_tag;
    logic                data_write;
    logic                tag_write;
    logic                valid_write;
    logic [31:0]         tag_write_data;
    logic [3:0]          tag_write_mask;
    logic                tag0_cs0;
    logic                tag1_cs0;
    logic                tag0_we0;
    logic                tag1_we0;
    logic [7:0]          tag_addr0;
    logic [31:0]         tag0_port0_data;
    logic [31:0]         tag1_port0_data;

    // invalidation
    logic [1:0]          inval_step_q;
    logic [25:5]         inval_line_q;
    logic                inval_read;
    logic                inval_read_q;
    logic                inval_read_odd_q;
    logic                inval_clear_q;
    logic                inval_clear_odd_q;
    logic [3:0]          inval_match_q;
    logic [3:0]          inval_match;
    logic [14:0]         inval_tag;
    logic                inval_done_q;

    // valid bit updates
    logic [SETS-1:0]     set_select_fill;
    logic [SETS-1:0]     set_select_start;
    logic [SETS-1:0]     set_select_inval;
    logic [SETS-1:0]     set_select_plru;
    logic [7:0]          start_set;
    logic [1:0]          start_way;
    logic [7:0]          inval_clear_set;

    logic                busy_q;

    // ------------------------------------------------------------------------
    //  Read arbiter (cycle 1)
    // ------------------------------------------------------------------------

    // A lookup may not read a set that port 0 writes at the same edge. Both
    // engines that want port 0 are checked, to keep the owner mux off this path.
    always_comb begin
        for (int p = 0; p < 3; p++) begin
            eligible[p] = rd_req[p] & ~(port0_want[0] & (rd_addr[p*23+1 +: 8] == fill_line_q[0][11:4]))
                                    & ~(port0_want[1] & (rd_addr[p*23+1 +: 8] == fill_line_q[1][11:4]));
        end
    end

    always_comb begin
        grant = 3'b000;
        case (last_port_q)
            2'd0: begin
                if (eligible[1]) begin
                    grant = 3'b010;
                end else if (eligible[2]) begin
                    grant = 3'b100;
                end else if (eligible[0]) begin
                    grant = 3'b001;
                end
            end
            2'd1: begin
                if (eligible[2]) begin
                    grant = 3'b100;
                end else if (eligible[0]) begin
                    grant = 3'b001;
                end else if (eligible[1]) begin
                    grant = 3'b010;
                end
            end
            default: begin
                if (eligible[0]) begin
                    grant = 3'b001;
                end else if (eligible[1]) begin
                    grant = 3'b010;
                end else if (eligible[2]) begin
                    grant = 3'b100;
                end
            end
        endcase
    end

    assign rd_grant = grant;
    assign lk_valid = |grant;

    always_comb begin
        lk_port   = 2'd0;
        lk_device = 1'b0;
        lk_addr   = '0;
        lk_mask   = '0;
        for (int p = 0; p < 3; p++) begin
            if (grant[p]) begin
                lk_port   = 2'(p);
                lk_device = rd_device[p];
                lk_addr   = rd_addr[p*23 +: 23];
                lk_mask   = rd_mask[p*8 +: 8];
            end
        end
    end

    assign bank_rd_en   = lk_valid;
    assign bank_rd_addr = lk_addr[11:3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_port_q <= 2'd2;
        end else if (lk_valid) begin
            last_port_q <= lk_port;
        end
    end

    // ------------------------------------------------------------------------
    //  Lookup register (edge 1)
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid_q  <= 1'b0;
            s2_port_q   <= 2'd0;
            s2_device_q <= 1'b0;
            s2_addr_q   <= '0;
        end else begin
            s2_valid_q <= lk_valid;
            if (lk_valid) begin
                s2_port_q   <= lk_port;
                s2_device_q <= lk_device;
                s2_addr_q   <= lk_addr[25:4];
            end
        end
    end

    // ------------------------------------------------------------------------
    //  Tag memories
    // ------------------------------------------------------------------------

    xip_sram_256x32 u_tag0 (
        .clk    (clk),
        .cs0    (tag0_cs0),
        .we0    (tag0_we0),
        .wmask0 (tag_write_mask),
        .addr0  (tag_addr0),
        .din0   (tag_write_data),
        .dout0  (tag0_port0_data),
        .cs1    (lk_valid),
        .addr1  (lk_addr[11:4]),
        .dout1  (tag0_lookup)
    );

    xip_sram_256x32 u_tag1 (
        .clk    (clk),
        .cs0    (tag1_cs0),
        .we0    (tag1_we0),
        .wmask0 (tag_write_mask),
        .addr0  (tag_addr0),
        .din0   (tag_write_data),
        .dout0  (tag1_port0_data),
        .cs1    (lk_valid),
        .addr1  (lk_addr[11:4]),
        .dout1  (tag1_lookup)
    );

    // ------------------------------------------------------------------------
    //  Tag compare (cycle 2)
    // ------------------------------------------------------------------------

    assign s2_set    = s2_addr_q[11:4];
    assign s2_tag    = {s2_device_q, s2_addr_q[25:12]};
    assign set_valid = valid_q[s2_set*4 +: 4];
    assign set_plru  = plru_q[s2_set*3 +: 3];

    assign way_tag[0] = tag0_lookup[14:0];
    assign way_tag[1] = tag0_lookup[30:16];
    assign way_tag[2] = tag1_lookup[14:0];
    assign way_tag[3] = tag1_lookup[30:16];

    assign unused_tag_bits = ^{tag0_lookup[31], tag0_lookup[15], tag1_lookup[31], tag1_lookup[15],
                               tag0_port0_data[31], tag0_port0_data[15], tag1_port0_data[31], tag1_port0_data[15]};

    // Only the compare with the valid flops follows the tag SRAM output. Every
    // decision that needs the hit waits for cycle 3.
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            hit_way[w] = set_valid[w] & &(way_tag[w] ~^ s2_tag);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid_q     <= 1'b0;
            s3_port_q      <= 2'd0;
            s3_device_q    <= 1'b0;
            s3_addr_q      <= '0;
            s3_hit_way_q   <= 4'd0;
            s3_set_valid_q <= 4'd0;
            s3_plru_q      <= 3'd0;
        end else begin
            s3_valid_q     <= s2_valid_q;
            s3_port_q      <= s2_port_q;
            s3_device_q    <= s2_device_q;
            s3_addr_q      <= s2_addr_q;
            s3_hit_way_q   <= hit_way & {4{s2_valid_q}};
            s3_set_valid_q <= set_valid;
            s3_plru_q      <= set_plru;
        end
    end

    // ------------------------------------------------------------------------
    //  Decision (cycle 3, from flops)
    // ------------------------------------------------------------------------

    assign s3_set = s3_addr_q[11:4];

    // A fill that wrote its tag at e2 is still matched here, because the tag
    // and valid bits of this lookup were read before it completed.
    always_comb begin
        for (int d = 0; d < 2; d++) begin
            fill_line_hit[d] = (fill_busy[d] | fill_done_q[d]) & (s3_device_q == 1'(d))
                               & &(fill_line_q[d] ~^ s3_addr_q);
        end
    end

    assign ram_cam_match = ~s3_device_q & cam_match;
    assign tag_eligible  = s3_valid_q & ~ram_cam_match & ~(|fill_line_hit);
    assign tag_hit       = |s3_hit_way_q;
    assign s3_hit        = tag_eligible & tag_hit;
    assign s3_retry      = s3_valid_q & ((ram_cam_match & ~cam_fwd) | (|fill_line_hit & ~ram_cam_match) | (tag_eligible & ~tag_hit));

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            start_fill[d] = tag_eligible & ~tag_hit & (s3_device_q == 1'(d)) & fill_idle[d];
        end
    end

    // victim
    assign plru_way = s3_plru_q[0] ? {1'b1, s3_plru_q[2]} : {1'b0, s3_plru_q[1]};

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            reserved_way[d] = '0;
            if (fill_busy[1-d] && (fill_line_q[1-d][11:4] == s3_set)) begin
                reserved_way[d][fill_way_q[1-d]] = 1'b1;
            end
            free_way[d] = ~s3_set_valid_q & ~reserved_way[d];
            if (free_way[d][0]) begin
                victim_way[d] = 2'd0;
            end else if (free_way[d][1]) begin
                victim_way[d] = 2'd1;
            end else if (free_way[d][2]) begin
                victim_way[d] = 2'd2;
            end else if (free_way[d][3]) begin
                victim_way[d] = 2'd3;
            end else if (reserved_way[d][plru_way]) begin
                victim_way[d] = plru_way ^ 2'd1;
            end else begin
                victim_way[d] = plru_way;
            end
        end
    end

    assign hit_way_index = {s3_hit_way_q[3] | s3_hit_way_q[2], s3_hit_way_q[3] | s3_hit_way_q[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_hit_q     <= 1'b0;
            s4_hit_way_q <= 2'd0;
            s4_start_q   <= 2'd0;
            s4_set_q     <= 8'd0;
        end else begin
            s4_hit_q     <= s3_hit;
            s4_hit_way_q <= hit_way_index;
            s4_start_q   <= start_fill;
            s4_set_q     <= s3_set;
        end
    end

    // ------------------------------------------------------------------------
    //  Responses (cycle 3)
    // ------------------------------------------------------------------------

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            hit_valid[p]   = s3_hit & (s3_port_q == 2'(p));
            retry_valid[p] = s3_retry & (s3_port_q == 2'(p));
        end
    end

    assign retry_wait = s3_retry;

    always_comb begin
        hit_data = '0;
        for (int w = 0; w < 4; w++) begin
            hit_data = hit_data | (way_data[w*64 +: 64] & {64{s3_hit_way_q[w]}});
        end
    end

    // ------------------------------------------------------------------------
    //  Fill engines
    // ------------------------------------------------------------------------

    assign fill_ack          = {flash_rd_ack, ram_rd_ack};
    assign fifo_almost_empty = {flash_fifo_almost_empty, ram_fifo_almost_empty};
    assign fifo_data[0]      = ram_fifo_rd_data;
    assign fifo_data[1]      = flash_fifo_rd_data;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            fill_busy[d]  = (fill_state_q[d] != FILL_IDLE);
            fill_idle[d]  = ~fill_busy[d];
            port0_want[d] = (fill_state_q[d] == FILL_WORD0) | (fill_state_q[d] == FILL_WORD1) | (fill_state_q[d] == FILL_TAG);
            // A group of four beats starts only while the FIFO is not almost empty.
            fifo_pop[d]   = (fill_state_q[d] == FILL_BEATS) & ((fill_beat_q[d][1:0] != 2'd0) | (~fill_gap_q[d] & ~fifo_almost_empty[d]));
        end
    end

    assign port0_grant[0] = port0_want[0];
    assign port0_grant[1] = port0_want[1] & ~port0_want[0];

    for (genvar d = 0; d < 2; d++) begin : g_fill

        logic clk_fill;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                fill_state_q[d] <= FILL_IDLE;
                fill_line_q[d]  <= '0;
                fill_way_q[d]   <= 2'd0;
                fill_beat_q[d]  <= 3'd0;
                fill_gap_q[d]   <= 1'b0;
                fill_done_q[d]  <= 1'b0;
                fill_stale_q[d] <= 1'b0;
            end else begin
                fill_gap_q[d]  <= fifo_pop[d] & (fill_beat_q[d][1:0] == 2'd3);
                fill_done_q[d] <= tag_write_engine[d];
                fill_stale_q[d] <= cache_inv | (fill_stale_q[d] & fill_busy[d]);
                case (fill_state_q[d])
                    FILL_IDLE: begin
                        fill_line_q[d] <= s3_addr_q;
                        fill_way_q[d]  <= victim_way[d];
                        fill_beat_q[d] <= 3'd0;
                        if (start_fill[d]) begin
                            fill_state_q[d] <= FILL_REQUEST;
                        end
                    end
                    FILL_REQUEST: begin
                        if (fill_ack[d]) begin
                            fill_state_q[d] <= FILL_BEATS;
                        end
                    end
                    FILL_BEATS: begin
                        if (fifo_pop[d]) begin
                            fill_beat_q[d] <= fill_beat_q[d] + 3'd1;
                            if (fill_beat_q[d] == 3'd7) begin
                                fill_state_q[d] <= FILL_WORD0;
                            end
                        end
                    end
                    FILL_WORD0: begin
                        if (port0_grant[d]) begin
                            fill_state_q[d] <= FILL_WORD1;
                        end
                    end
                    FILL_WORD1: begin
                        if (port0_grant[d]) begin
                            fill_state_q[d] <= FILL_TAG;
                        end
                    end
                    FILL_TAG: begin
                        if (port0_grant[d]) begin
                            fill_state_q[d] <= FILL_IDLE;
                        end
                    end
                    default: begin
                        fill_state_q[d] <= FILL_IDLE;
                    end
                endcase
            end
        end

        // line assembly clock
        xip_clock_gate u_gate_fill (
            .clk         (clk),
            .enable      (fifo_pop[d]),
            .test_enable (scan_en),
            .gclk        (clk_fill)
        );

        // Line assembly: beats shift in from the top, so after eight beats
        // beat k holds bytes 2k and 2k+1. A whole-word update also keeps
        // simulators from splitting the write into bit writes of an array.
        // The line register is declared here, one to a gate, and the array
        // above only reads it: an array written on several clocks is read
        // as a memory by some RTL readers.
        logic [127:0] data_q;

        always_ff @(posedge clk_fill) begin
            if (fifo_pop[d]) begin
                data_q <= {fifo_data[d], data_q[127:16]};
            end
        end

        assign fill_data_q[d] = data_q;

    end

    assign ram_rd_req       = (fill_state_q[0] == FILL_REQUEST);
    assign ram_rd_addr      = fill_line_q[0];
    assign flash_rd_req     = (fill_state_q[1] == FILL_REQUEST);
    assign flash_rd_addr    = fill_line_q[1];
    assign ram_fifo_rd_en   = fifo_pop[0];
    assign flash_fifo_rd_en = fifo_pop[1];
    assign ram_fill_active  = fill_busy[0];
    assign ram_fill_addr    = fill_line_q[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_wake_q <= 1'b0;
        end else begin
            fill_wake_q <= tag_write;
        end
    end

    assign fill_wake = fill_wake_q;

    // ------------------------------------------------------------------------
    //  Port 0 of the way and tag memories
    // ------------------------------------------------------------------------

    assign port0_write = |port0_want;
    assign owner       = ~port0_want[0];
    assign owner_state = fill_state_q[owner];
    assign owner_set   = fill_line_q[owner][11:4];
    assign owner_way   = fill_way_q[owner];
    assign owner_tag   = {owner, fill_line_q[owner][25:12]};

    assign data_write   = port0_write & (owner_state != FILL_TAG);
    assign tag_write    = port0_write & (owner_state == FILL_TAG);

    // A fill that was running when CTRL.CACHE_INV arrived writes its line
    // but leaves it invalid, because its data may predate the invalidation.
    assign valid_write = tag_write & ~fill_stale_q[owner];

    assign tag_write_engine[0] = tag_write & ~owner;
    assign tag_write_engine[1] = tag_write & owner;
    assign bank_wr_en   = {data_write & owner_way[1], data_write & ~owner_way[1]};
    assign bank_wr_way  = owner_way[0];
    assign bank_wr_addr = {owner_set, owner_state == FILL_WORD1};
    assign bank_wr_data = (owner_state == FILL_WORD1) ? fill_data_q[owner][127:64] : fill_data_q[owner][63:0];

    // Invalidation reads use port 0 only when no fill writes it.
    assign inval_read = ((inval_step_q == INVAL_EVEN) | (inval_step_q == INVAL_ODD)) & ~port0_write;

    assign tag_write_data = {1'b0, owner_tag, 1'b0, owner_tag};
    assign tag_write_mask = owner_way[0] ? 4'b1100 : 4'b0011;
    assign tag0_we0       = tag_write & ~owner_way[1];
    assign tag1_we0       = tag_write & owner_way[1];
    assign tag0_cs0       = tag0_we0 | inval_read;
    assign tag1_cs0       = tag1_we0 | inval_read;
    assign tag_addr0      = inval_read ? {inval_line_q[11:5], inval_step_q == INVAL_ODD} : owner_set;

    // ------------------------------------------------------------------------
    //  Invalidation for drains
    // ------------------------------------------------------------------------

    assign inval_tag = {1'b0, inval_line_q[25:12]};

    assign inval_match[0] = (tag0_port0_data[14:0] == inval_tag);
    assign inval_match[1] = (tag0_port0_data[30:16] == inval_tag);
    assign inval_match[2] = (tag1_port0_data[14:0] == inval_tag);
    assign inval_match[3] = (tag1_port0_data[30:16] == inval_tag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inval_step_q      <= INVAL_IDLE;
            inval_line_q      <= '0;
            inval_read_q      <= 1'b0;
            inval_read_odd_q  <= 1'b0;
            inval_clear_q     <= 1'b0;
            inval_clear_odd_q <= 1'b0;
            inval_match_q     <= 4'd0;
            inval_done_q      <= 1'b0;
        end else begin
            inval_read_q      <= inval_read;
            inval_read_odd_q  <= (inval_step_q == INVAL_ODD);
            inval_clear_q     <= inval_read_q;
            inval_clear_odd_q <= inval_read_odd_q;
            inval_done_q      <= inval_clear_q & inval_clear_odd_q;
            if (inval_read_q) begin
                inval_match_q <= inval_match;
            end
            case (inval_step_q)
                INVAL_IDLE: begin
                    if (inval_req) begin
                        inval_line_q <= inval_addr;
                        inval_step_q <= INVAL_EVEN;
                    end
                end
                INVAL_EVEN: begin
                    if (inval_read) begin
                        inval_step_q <= INVAL_ODD;
                    end
                end
                INVAL_ODD: begin
                    if (inval_read) begin
                        inval_step_q <= INVAL_WAIT;
                    end
                end
                default: begin
                    if (inval_clear_q & inval_clear_odd_q) begin
                        inval_step_q <= INVAL_IDLE;
                    end
                end
            endcase
        end
    end

    assign inval_done      = inval_done_q;
    assign inval_clear_set = {inval_line_q[11:5], inval_clear_odd_q};

    // ------------------------------------------------------------------------
    //  Valid bits
    // ------------------------------------------------------------------------

    // The victim's valid bit is cleared at the edge after the fill starts, well
    // ahead of its first data write, to keep the clear off the decision path.
    assign start_set = s4_start_q[0] ? fill_line_q[0][11:4] : fill_line_q[1][11:4];
    assign start_way = s4_start_q[0] ? fill_way_q[0] : fill_way_q[1];

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            set_select_fill[s]  = (owner_set == 8'(s));
            set_select_start[s] = (start_set == 8'(s));
            set_select_inval[s] = (inval_clear_set == 8'(s));
            set_select_plru[s]  = (s4_set_q == 8'(s));
        end
    end

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            for (int w = 0; w < 4; w++) begin
                valid_next[s*4+w] = (valid_q[s*4+w] | (valid_write & set_select_fill[s] & (owner_way == 2'(w))))
                                    & ~(|s4_start_q & set_select_start[s] & (start_way == 2'(w)))
                                    & ~(inval_clear_q & set_select_inval[s] & inval_match_q[w])
                                    & ~cache_inv;
            end
        end
    end

    // One gate clocks the 32 valid bits of eight sets. Its enable is every
    // term of valid_next that can change a bit of the group.
    for (genvar g = 0; g < SET_GROUPS; g++) begin : g_valid_group

        logic enable_valid;
        logic clk_valid;

        assign enable_valid = cache_inv
                              | (valid_write & (owner_set[7:3] == 5'(g)))
                              | (|s4_start_q & (start_set[7:3] == 5'(g)))
                              | (inval_clear_q & (inval_clear_set[7:3] == 5'(g)));

        xip_clock_gate u_gate_valid (
            .clk         (clk),
            .enable      (enable_valid),
            .test_enable (scan_en),
            .gclk        (clk_valid)
        );

        always_ff @(posedge clk_valid or negedge rst_n) begin
            if (!rst_n) begin
                valid_q[g*32 +: 32] <= '0;
            end else begin
                valid_q[g*32 +: 32] <= valid_next[g*32 +: 32];
            end
        end

    end

    // ------------------------------------------------------------------------
    //  Pseudo-LRU
    // ------------------------------------------------------------------------

    // bit 0 points to the older pair, bits 1 and 2 to the older way of each pair
    // Hits and fill starts update the set one cycle after their decision.
    assign plru_update     = s4_hit_q | |s4_start_q;
    assign plru_update_way = s4_hit_q ? s4_hit_way_q : start_way;
    assign plru_value      = plru_update_way[1] ? {~plru_update_way[0], 1'b0, 1'b0} : {1'b0, ~plru_update_way[0], 1'b1};
    assign plru_keep       = plru_update_way[1] ? 3'b010 : 3'b100;

    always_comb begin
        for (int s = 0; s < SETS; s++) begin
            if (plru_update & set_select_plru[s]) begin
                plru_next[s*3 +: 3] = (plru_q[s*3 +: 3] & plru_keep) | plru_value;
            end else begin
                plru_next[s*3 +: 3] = plru_q[s*3 +: 3];
            end
        end
    end

    // One gate clocks the 24 PLRU bits of eight sets.
    for (genvar g = 0; g < SET_GROUPS; g++) begin : g_plru_group

        logic enable_plru;
        logic clk_plru;

        assign enable_plru = plru_update & (s4_set_q[7:3] == 5'(g));

        xip_clock_gate u_gate_plru (
            .clk         (clk),
            .enable      (enable_plru),
            .test_enable (scan_en),
            .gclk        (clk_plru)
        );

        always_ff @(posedge clk_plru or negedge rst_n) begin
            if (!rst_n) begin
                plru_q[g*24 +: 24] <= '0;
            end else begin
                plru_q[g*24 +: 24] <= plru_next[g*24 +: 24];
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
            busy_q <= |rd_req | s2_valid_q | s3_valid_q | s4_hit_q | |s4_start_q
                      | |fill_busy | |fill_done_q | fill_wake_q
                      | inval_req | (inval_step_q != INVAL_IDLE) | inval_read_q | inval_clear_q | inval_done_q
                      | cache_inv;
        end
    end

    assign busy = busy_q;

endmodule
