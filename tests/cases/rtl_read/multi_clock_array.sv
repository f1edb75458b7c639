// ============================================================================
//  multi_clock_array.sv    Bad input of the RTL memory test
// ============================================================================
// Each element of the array is written on a clock of its own and the array
// is read at a variable index, as the write buffer's entries were before
// their registers moved into the generate blocks. A read of the RTL keeps
// it as a memory cell, which the test must report.

module multi_clock_array (
    input  logic       clk,
    input  logic [3:0] enable,
    input  logic [7:0] data,
    input  logic [1:0] select,
    output logic [7:0] value
);

    logic [7:0] store_q [4];

    for (genvar i = 0; i < 4; i++) begin : g_element
        logic clk_element;

        sky130_fd_sc_hd__sdlclkp_4 u_gate (
            .CLK  (clk),
            .GATE (enable[i]),
            .SCE  (1'b0),
            .GCLK (clk_element)
        );

        always_ff @(posedge clk_element) begin
            store_q[i] <= data;
        end
    end

    assign value = store_q[select];

endmodule
