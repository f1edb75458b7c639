// ============================================================================
//  xip_remap.sv    Region match and device address resolution
// ============================================================================

module xip_remap (
    input  logic [31:0]        ap_haddr,
    output logic [15:0]        ap_match,
    input  logic [15:0]        cap_match,
    input  logic [31:0]        cap_haddr,
    output logic               cap_hit,
    output logic               cap_device,
    output logic [25:0]        cap_dev_addr,
    input  logic [15:0]        region_enable,
    input  logic [16*20-1:0]   region_base,
    input  logic [16*20-1:0]   region_limit,
    input  logic [16*14-1:0]   region_offset
);

    logic [15:0] chosen_region;
    logic [13:0] offset;
    logic [13:0] page;
    logic        unused_address;

    assign unused_address = ^{cap_haddr[31:26], ap_haddr[11:0]};

    // ------------------------------------------------------------------------
    //  Address phase compare
    // ------------------------------------------------------------------------

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            ap_match[r] = region_enable[r]
                        & (ap_haddr[31:12] >= region_base[20*r +: 20])
                        & (ap_haddr[31:12] <= region_limit[20*r +: 20]);
        end
    end

    // ------------------------------------------------------------------------
    //  First match
    // ------------------------------------------------------------------------

    // Bits 0-7 are the RAM regions, so RAM wins over flash.
    always_comb begin
        chosen_region = '0;
        for (int r = 15; r >= 0; r--) begin
            if (cap_match[r]) begin
                chosen_region = 16'(1) << r;
            end
        end
    end

    always_comb begin
        offset = '0;
        for (int r = 0; r < 16; r++) begin
            offset = offset | (region_offset[14*r +: 14] & {14{chosen_region[r]}});
        end
    end

    // ------------------------------------------------------------------------
    //  Device address
    // ------------------------------------------------------------------------

    assign page         = cap_haddr[25:12] + offset;
    assign cap_hit      = |cap_match;
    assign cap_device   = ~(|cap_match[7:0]) & (|cap_match[15:8]);
    assign cap_dev_addr = {page, cap_haddr[11:0]};

endmodule
