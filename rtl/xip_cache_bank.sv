// ============================================================================
//  xip_cache_bank.sv    Two cache ways and their read registers
// ============================================================================

module xip_cache_bank (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             rd_en,
    input  logic [8:0]       rd_addr,
    output logic [2*64-1:0]  way_data,
    input  logic             wr_en,
    input  logic             wr_way,
    input  logic [8:0]       wr_addr,
    input  logic [63:0]      wr_data,
    output logic             busy
);

    logic            read_pending_q;
    logic            busy_q;
    logic [31:0]     way0_lo_data;
    logic [31:0]     way0_hi_data;
    logic [31:0]     way1_lo_data;
    logic [31:0]     way1_hi_data;
    logic [31:0]     way0_lo_unused;
    logic [31:0]     way0_hi_unused;
    logic [31:0]     way1_lo_unused;
    logic [31:0]     way1_hi_unused;
    logic            write_way0;
    logic            write_way1;

    assign write_way0 = wr_en & ~wr_way;
    assign write_way1 = wr_en & wr_way;

    // ------------------------------------------------------------------------
    //  Way memories
    // ------------------------------------------------------------------------

    xip_sram_512x32 u_way0_lo (
        .clk    (clk),
        .cs0    (write_way0),
        .we0    (write_way0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data[31:0]),
        .dout0  (way0_lo_unused),
        .cs1    (rd_en),
        .addr1  (rd_addr),
        .dout1  (way0_lo_data)
    );

    xip_sram_512x32 u_way0_hi (
        .clk    (clk),
        .cs0    (write_way0),
        .we0    (write_way0),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data[63:32]),
        .dout0  (way0_hi_unused),
        .cs1    (rd_en),
        .addr1  (rd_addr),
        .dout1  (way0_hi_data)
    );

    xip_sram_512x32 u_way1_lo (
        .clk    (clk),
        .cs0    (write_way1),
        .we0    (write_way1),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data[31:0]),
        .dout0  (way1_lo_unused),
        .cs1    (rd_en),
        .addr1  (rd_addr),
        .dout1  (way1_lo_data)
    );

    xip_sram_512x32 u_way1_hi (
        .clk    (clk),
        .cs0    (write_way1),
        .we0    (write_way1),
        .wmask0 (4'hf),
        .addr0  (wr_addr),
        .din0   (wr_data[63:32]),
        .dout0  (way1_hi_unused),
        .cs1    (rd_en),
        .addr1  (rd_addr),
        .dout1  (way1_hi_data)
    );

    // ------------------------------------------------------------------------
    //  Way read registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending_q <= 1'b0;
        end else begin
            read_pending_q <= rd_en;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending_q) begin
            way_data <= {way1_hi_data, way1_lo_data, way0_hi_data, way0_lo_data};
        end
    end

    // busy
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
        end else begin
            busy_q <= rd_en | wr_en | read_pending_q;
        end
    end

    assign busy = busy_q;

endmodule
