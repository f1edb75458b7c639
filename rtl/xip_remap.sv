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

    // A compare gives a < b from a less term and a not-greater term per bit.
    // Neighbouring groups are merged in pairs, five levels for 20 bits, and
    // every level inverts so that each merge is one AOI or OAI gate.
    function automatic logic [39:0] merge(input logic [19:0] less, input logic [19:0] not_greater,
                                          input int span, input logic inverted);
        logic [19:0] less_out;
        logic [19:0] not_greater_out;

        less_out        = ~less;
        not_greater_out = ~not_greater;
        for (int low = 0; low + span < 20; low = low + 2 * span) begin
            if (inverted) begin
                less_out[low]        = ~(less[low + span] & (not_greater[low + span] | less[low]));
                not_greater_out[low] = ~(not_greater[low + span] | not_greater[low]);
            end else begin
                less_out[low]        = ~(less[low + span] | (not_greater[low + span] & less[low]));
                not_greater_out[low] = ~(not_greater[low + span] & not_greater[low]);
            end
        end
        return {less_out, not_greater_out};
    endfunction

    // The level nets are kept so that synthesis does not fold the tree back
    // into a ripple chain, because haddr arrives late in the cycle. Levels
    // 0, 2 and 4 are true and levels 1, 3 and 5 inverted.
    for (genvar r = 0; r < 16; r++) begin : g_region
        logic [19:0] leaf_base_less;
        logic [19:0] leaf_base_not_greater;
        logic [19:0] leaf_limit_less;
        logic [19:0] leaf_limit_not_greater;

        assign leaf_base_less         = ~ap_haddr[31:12] & region_base[20*r +: 20];
        assign leaf_base_not_greater  = ~ap_haddr[31:12] | region_base[20*r +: 20];
        assign leaf_limit_less        = ~region_limit[20*r +: 20] & ap_haddr[31:12];
        assign leaf_limit_not_greater = ~region_limit[20*r +: 20] | ap_haddr[31:12];

        for (genvar level = 1; level < 6; level++) begin : g_level
            // The top level uses only bit 0 of the less terms.
            /* verilator lint_off UNUSEDSIGNAL */
            (* keep *) logic [19:0] base_less;
            (* keep *) logic [19:0] base_not_greater;
            (* keep *) logic [19:0] limit_less;
            (* keep *) logic [19:0] limit_not_greater;
            /* verilator lint_on UNUSEDSIGNAL */

            if (level == 1) begin : g_first
                assign {base_less, base_not_greater} =
                    merge(leaf_base_less, leaf_base_not_greater, 1, 1'b0);
                assign {limit_less, limit_not_greater} =
                    merge(leaf_limit_less, leaf_limit_not_greater, 1, 1'b0);
            end else begin : g_next
                assign {base_less, base_not_greater} =
                    merge(g_level[level-1].base_less, g_level[level-1].base_not_greater,
                          1 << (level - 1), level % 2 == 0);
                assign {limit_less, limit_not_greater} =
                    merge(g_level[level-1].limit_less, g_level[level-1].limit_not_greater,
                          1 << (level - 1), level % 2 == 0);
            end
        end

        assign ap_match[r] = region_enable[r] & g_level[5].base_less[0] & g_level[5].limit_less[0];
    end

    // ------------------------------------------------------------------------
    //  First match
    // ------------------------------------------------------------------------

    // Bits 0-7 are the RAM regions, so RAM wins over flash. Each region checks
    // all lower bits at once instead of a chain through the vector.
    always_comb begin
        for (int r = 0; r < 16; r++) begin
            chosen_region[r] = cap_match[r] & ~(|(cap_match & ((16'(1) << r) - 16'(1))));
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
