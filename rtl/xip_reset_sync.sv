// ============================================================================
//  xip_reset_sync.sv    Reset synchronizer, released in scan mode
// ============================================================================

module xip_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic clear_n;
    logic released;

    // Scan mode holds the clear and the output released so that the
    // synchronizer flops shift like any other flop.
    assign clear_n = rst_n | scan_mode;

    xip_sync #(
        .WIDTH (1)
    ) u_sync (
        .clk   (clk),
        .rst_n (clear_n),
        .d     (1'b1),
        .q     (released)
    );

    assign rst_sync_n = released | scan_mode;

endmodule
