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
    logic       order_120;
    logic       order_201;
    logic       order_012;
    logic       beats_1_0;
    logic       beats_2_0;
    logic       beats_0_1;
    logic       beats_2_1;
    logic       beats_0_2;
    logic       beats_1_2;

    assign requests = wr_new | wr_held;

    // ------------------------------------------------------------------------
    //  Rotating priority
    // ------------------------------------------------------------------------

    // last_q marks port 0 or 1 as granted last, and port 2 when both bits are
    // low. The port after it comes first. The unused code 11 orders as 01.
    assign order_120 = last_q[0];
    assign order_201 = last_q[1] & ~last_q[0];
    assign order_012 = ~last_q[1] & ~last_q[0];

    // beats_a_b: port a goes ahead of port b
    assign beats_1_0 = order_120;
    assign beats_2_0 = order_120 | order_201;
    assign beats_0_1 = order_201 | order_012;
    assign beats_2_1 = order_201;
    assign beats_0_2 = order_012;
    assign beats_1_2 = order_012 | order_120;

    // ------------------------------------------------------------------------
    //  Grant
    // ------------------------------------------------------------------------

    // Only the request bits arrive late. Each grant is its own request masked
    // by the two rival requests, and the priority terms come from last_q.
    assign wr_grant[0] = wb_room & requests[0] & ~(requests[1] & beats_1_0) & ~(requests[2] & beats_2_0);
    assign wr_grant[1] = wb_room & requests[1] & ~(requests[0] & beats_0_1) & ~(requests[2] & beats_2_1);
    assign wr_grant[2] = wb_room & requests[2] & ~(requests[0] & beats_0_2) & ~(requests[1] & beats_1_2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_q <= 2'b00;
        end else if (wb_room & (|requests)) begin
            last_q <= wr_grant[1:0];
        end
    end

endmodule
