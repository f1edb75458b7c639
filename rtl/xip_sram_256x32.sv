// ============================================================================
//  xip_sram_256x32.sv    Dual-port 256x32 SRAM with collision check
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

    // macro
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~cs0),
        .web0   (~we0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (din0),
        .dout0  (dout0),
        .clk1   (clk),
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
