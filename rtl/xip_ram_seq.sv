// ============================================================================
//  xip_ram_seq.sv    HyperRAM line read and masked write sequencer
// ============================================================================

module xip_ram_seq (
    input  logic         clk,
    input  logic         rst_n,

    // line fill
    input  logic         rd_req,
    input  logic [25:4]  rd_addr,
    output logic         rd_ack,

    // write buffer drain
    input  logic         wr_req,
    input  logic [25:5]  wr_addr,
    input  logic [255:0] wr_data,
    input  logic [31:0]  wr_mask,
    output logic         wr_done,

    input  logic [4:0]   latency,
    input  logic         fifo_almost_full,

    // PHY
    output logic         ram_cs_n,
    output logic         ram_ck_en,
    output logic [15:0]  ram_dq_out,
    output logic         ram_dq_oe,
    output logic [1:0]   ram_rwds_out,
    output logic         ram_rwds_oe,

    output logic         busy,
    output logic         seq_busy
);

    typedef enum logic [2:0] {
        IDLE,
        COMMAND,
        LATENCY,
        DATA,
        GAP
    } state_t;

    state_t       state;
    state_t       state_next;
    logic [4:0]   count;
    logic [4:0]   count_next;
    logic         write;
    logic         write_next;
    logic         last_write;
    logic         last_write_next;
    logic [25:4]  line;
    logic [25:4]  line_next;
    logic         read_ready;
    logic         start_read;
    logic         start_write;
    logic         ack_next;
    logic         done_next;

    // ------------------------------------------------------------------------
    //  Request choice
    // ------------------------------------------------------------------------

    // A waiting read and a waiting write are taken in turn.
    assign read_ready  = rd_req && !fifo_almost_full;
    assign start_read  = read_ready && (!wr_req || last_write);
    assign start_write = wr_req && (!read_ready || !last_write);

    // ------------------------------------------------------------------------
    //  Transaction sequence
    // ------------------------------------------------------------------------

    always_comb begin
        state_next      = state;
        count_next      = count;
        write_next      = write;
        last_write_next = last_write;
        line_next       = line;
        ack_next        = 1'b0;
        done_next       = 1'b0;

        case (state)
            IDLE: begin
                if (start_read) begin
                    state_next      = COMMAND;
                    count_next      = 5'd0;
                    write_next      = 1'b0;
                    last_write_next = 1'b0;
                    line_next       = rd_addr;
                    ack_next        = 1'b1;
                end else if (start_write) begin
                    state_next      = COMMAND;
                    count_next      = 5'd0;
                    write_next      = 1'b1;
                    last_write_next = 1'b1;
                    line_next       = {wr_addr, 1'b0};
                end
            end

            COMMAND: begin
                if (count == 5'd2) begin
                    if (latency == 5'd0) begin
                        state_next = DATA;
                        count_next = 5'd0;
                    end else begin
                        state_next = LATENCY;
                        count_next = latency - 5'd1;
                    end
                end else begin
                    count_next = count + 5'd1;
                end
            end

            LATENCY: begin
                if (count == 5'd0) begin
                    state_next = DATA;
                end else begin
                    count_next = count - 5'd1;
                end
            end

            DATA: begin
                if (count == (write ? 5'd15 : 5'd7)) begin
                    state_next = GAP;
                    done_next  = write;
                end else begin
                    count_next = count + 5'd1;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    // rd_ack rises in the first command cycle and wr_done in the cycle after
    // the last data beat. Requests are looked at again only after the chip
    // select gap, by which time the requester has dropped them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            count      <= '0;
            write      <= 1'b0;
            last_write <= 1'b0;
            line       <= '0;
            rd_ack     <= 1'b0;
            wr_done    <= 1'b0;
            busy       <= 1'b0;
        end else begin
            state      <= state_next;
            count      <= count_next;
            write      <= write_next;
            last_write <= last_write_next;
            line       <= line_next;
            rd_ack     <= ack_next;
            wr_done    <= done_next;
            busy       <= (state_next != IDLE) || rd_req || wr_req;
        end
    end

    assign seq_busy = busy;

    // ------------------------------------------------------------------------
    //  Command-address beats
    // ------------------------------------------------------------------------

    // CA[44:16] holds the word address bits 31:3, which for a line-aligned
    // byte address are address bits 25:4. CA[2:0] is always 0.
    logic [47:0] command_address;
    logic [15:0] command_beat;

    assign command_address = {~write_next, 1'b0, 1'b1, 7'd0, line_next, 16'd0};

    always_comb begin
        case (count_next[1:0])
            2'd0:    command_beat = {command_address[39:32], command_address[47:40]};
            2'd1:    command_beat = {command_address[23:16], command_address[31:24]};
            default: command_beat = {command_address[7:0], command_address[15:8]};
        endcase
    end

    // ------------------------------------------------------------------------
    //  PHY output flops
    // ------------------------------------------------------------------------

    logic        drive_command;
    logic        drive_data;
    logic [3:0]  beat;
    logic [3:0]  beat_next;
    logic [15:0] data_beat;
    logic [1:0]  mask_beat;

    // Write beats are picked from wr_data as they go out. The requester holds
    // its line and mask stable from wr_req until wr_done. The beat index is
    // kept in its own flops one beat ahead, so that the wide select comes
    // straight from a register and not from count_next.
    assign drive_command = (state_next == COMMAND);
    assign drive_data    = (state_next == DATA) && write_next;
    assign beat_next     = (state_next == DATA) ? count_next[3:0] + 4'd1 : 4'd0;
    assign data_beat     = wr_data[16*beat +: 16];
    assign mask_beat     = ~wr_mask[2*beat +: 2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat <= '0;
        end else begin
            beat <= beat_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram_cs_n     <= 1'b1;
            ram_ck_en    <= 1'b0;
            ram_dq_out   <= '0;
            ram_dq_oe    <= 1'b0;
            ram_rwds_out <= '0;
            ram_rwds_oe  <= 1'b0;
        end else begin
            ram_cs_n     <= (state_next == IDLE) || (state_next == GAP);
            ram_ck_en    <= (state_next != IDLE) && (state_next != GAP);
            ram_dq_oe    <= drive_command || drive_data;
            ram_rwds_oe  <= drive_data;
            ram_dq_out   <= drive_command ? command_beat : (drive_data ? data_beat : 16'd0);
            ram_rwds_out <= drive_data ? mask_beat : 2'd0;
        end
    end

endmodule
