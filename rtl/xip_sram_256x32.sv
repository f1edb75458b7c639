// ============================================================================
//  xip_sram_256x32.sv    Dual-port 256x32 SRAM with port clock gates
// ============================================================================

module xip_sram_256x32 (
    input  logic             clk,
    input  logic             cs0,
    input  logic             we0,
    input  logic [3:0]       wmask0,
    input  logic [7:0]       addr0,
    input  logic [31:0]      din0,
    output logic [31:0]      dout0,
    input  logic             cs1,
    input  logic [7:0]       addr1,
    output logic [31:0]      dout1
);

    // port clock gates
    // The select is the enable, so the gate and the macro take the same
    // signal for the same edge. The test enable is held low, so that in
    // shift mode the gates still follow their selects.
    logic clk0;
    logic clk1;

    xip_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (cs0),
        .test_enable (1'b0),
        .gclk        (clk0)
    );

    xip_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (cs1),
        .test_enable (1'b0),
        .gclk        (clk1)
    );

    // macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk0),
        .csb0   (~cs0),
        .web0   (~we0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk1),
        .csb1   (~cs1),
        .addr1  (addr1),
        .dout1  (dout1)
    );

    // A port-0 write and a port-1 read of one word at the same edge leave the
    // read data undefined, so the users keep them apart and this checks it.
    always_ff @(posedge clk) begin
        assert (!(cs0 && we0 && cs1 && (addr0 == addr1)));
    end

endmodule
