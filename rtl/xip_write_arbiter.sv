// ============================================================================
//  xip_write_arbiter.sv    Round-robin write grant over the three ports
// ============================================================================

module xip_write_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [2:0] wr_new,
    input  logic [2:0] wr_held,
    input  logic       wb_room,
    output logic [2:0] wr_grant
);

    logic [2:0] requests;
    logic [1:0] last_q;
    logic [2:0] after_last;
    logic [2:0] upper;
    logic [2:0] upper_first;
    logic [2:0] lower_first;

    assign requests = (wr_new | wr_held) & {3{wb_room}};

    // ------------------------------------------------------------------------
    //  Rotating priority
    // ------------------------------------------------------------------------

    // last_q marks port 0 or 1 as granted last, and port 2 when both bits are
    // low. Ports above it go first, then the rest from port 0 upward.
    assign after_last  = {last_q[1] | last_q[0], last_q[0], 1'b0};
    assign upper       = requests & after_last;
    assign upper_first = upper & ~{upper[1:0], 1'b0} & ~{upper[0], 2'b00};
    assign lower_first = requests & ~{requests[1:0], 1'b0} & ~{requests[0], 2'b00};
    assign wr_grant    = (|upper) ? upper_first : lower_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_q <= 2'b00;
        end else if (|wr_grant) begin
            last_q <= wr_grant[1:0];
        end
    end

endmodule
