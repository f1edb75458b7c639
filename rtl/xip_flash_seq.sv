// ============================================================================
//  xip_flash_seq.sv    Octal DTR flash line read sequencer
// ============================================================================

module xip_flash_seq (
    input  logic        clk,
    input  logic        rst_n,

    // line fill
    input  logic        rd_req,
    input  logic [25:4] rd_addr,
    output logic        rd_ack,

    input  logic [4:0]  dummy,
    input  logic [7:0]  read_cmd,
    input  logic        fifo_almost_full,

    // PHY
    output logic        flash_cs_n,
    output logic        flash_ck_en,
    output logic [15:0] flash_dq_out,
    output logic        flash_dq_oe,

    output logic        busy,
    output logic        seq_busy
);

    typedef enum logic [2:0] {
        IDLE,
        COMMAND,
        DUMMY,
        DATA,
        GAP
    } state_t;

    state_t      state;
    state_t      state_next;
    logic [4:0]  count;
    logic [4:0]  count_next;
    logic [25:4] line;
    logic [25:4] line_next;
    logic        ack_next;

    // ------------------------------------------------------------------------
    //  Transaction sequence
    // ------------------------------------------------------------------------

    always_comb begin
        state_next = state;
        count_next = count;
        line_next  = line;
        ack_next   = 1'b0;

        case (state)
            IDLE: begin
                if (rd_req && !fifo_almost_full) begin
                    state_next = COMMAND;
                    count_next = 5'd0;
                    line_next  = rd_addr;
                    ack_next   = 1'b1;
                end
            end

            COMMAND: begin
                if (count == 5'd2) begin
                    if (dummy == 5'd0) begin
                        state_next = DATA;
                        count_next = 5'd0;
                    end else begin
                        state_next = DUMMY;
                        count_next = dummy - 5'd1;
                    end
                end else begin
                    count_next = count + 5'd1;
                end
            end

            DUMMY: begin
                if (count == 5'd0) begin
                    state_next = DATA;
                end else begin
                    count_next = count - 5'd1;
                end
            end

            DATA: begin
                if (count == 5'd7) begin
                    state_next = GAP;
                end else begin
                    count_next = count + 5'd1;
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state  <= IDLE;
            count  <= '0;
            line   <= '0;
            rd_ack <= 1'b0;
            busy   <= 1'b0;
        end else begin
            state  <= state_next;
            count  <= count_next;
            line   <= line_next;
            rd_ack <= ack_next;
            busy   <= (state_next != IDLE) || rd_req;
        end
    end

    assign seq_busy = busy;

    // ------------------------------------------------------------------------
    //  Command and address beats
    // ------------------------------------------------------------------------

    // The 32-bit address is sent most significant byte first. Bits 31:26
    // are 0 for the 64 MB device and bits 3:0 are 0 for a line.
    logic [31:0] byte_address;
    logic [15:0] command_beat;

    assign byte_address = {6'd0, line_next, 4'd0};

    always_comb begin
        case (count_next[1:0])
            2'd0:    command_beat = {~read_cmd, read_cmd};
            2'd1:    command_beat = {byte_address[23:16], byte_address[31:24]};
            default: command_beat = {byte_address[7:0], byte_address[15:8]};
        endcase
    end

    // ------------------------------------------------------------------------
    //  PHY output flops
    // ------------------------------------------------------------------------

    logic drive_command;

    assign drive_command = (state_next == COMMAND);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flash_cs_n   <= 1'b1;
            flash_ck_en  <= 1'b0;
            flash_dq_out <= '0;
            flash_dq_oe  <= 1'b0;
        end else begin
            flash_cs_n   <= (state_next == IDLE) || (state_next == GAP);
            flash_ck_en  <= (state_next != IDLE) && (state_next != GAP);
            flash_dq_oe  <= drive_command;
            flash_dq_out <= drive_command ? command_beat : 16'd0;
        end
    end

endmodule
