// ============================================================================
//  xip_regs.sv    Register file with APB access from pclk
// ============================================================================

module xip_regs (
    input  logic              clk_free,
    input  logic              clk_ports,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              clk_pclk,
    input  logic              rst_apb_n,
    input  logic              rst_mem_direct_n,
    input  logic              apb_psel,
    input  logic              apb_penable,
    input  logic              apb_pwrite,
    input  logic [11:0]       apb_paddr,
    input  logic [31:0]       apb_pwdata,
    output logic [31:0]       apb_prdata,
    output logic              apb_pready,
    output logic              apb_pslverr,
    output logic [31:0]       region_enable,
    output logic [32*20-1:0]  region_base,
    output logic [32*20-1:0]  region_limit,
    output logic [32*14-1:0]  region_offset,
    output logic [4:0]        ram_latency,
    output logic [4:0]        flash_dummy,
    output logic [7:0]        flash_read_cmd,
    output logic [4:0]        ram_af_level,
    output logic [4:0]        ram_ae_level,
    output logic [4:0]        flash_af_level,
    output logic [4:0]        flash_ae_level,
    output logic              cache_inv,
    output logic [1:0]        ram_flag_clear,
    output logic [1:0]        flash_flag_clear,
    input  logic              wb_empty,
    input  logic [6:0]        wb_used,
    input  logic              ram_busy,
    input  logic              flash_busy,
    input  logic              ram_overflow,
    input  logic              ram_underflow,
    input  logic              ram_almost_full,
    input  logic              ram_almost_empty,
    input  logic              flash_overflow,
    input  logic              flash_underflow,
    input  logic              flash_almost_full,
    input  logic              flash_almost_empty,
    output logic              busy,
    output logic              busy_sync
);

    localparam logic [31:0] ID_VALUE   = 32'h5843_0100;
    localparam logic [19:0] BOOT_BASE  = 20'h10000;
    localparam logic [19:0] BOOT_LIMIT = 20'h13fff;

    // ------------------------------------------------------------------------
    //  Register addresses (word index)
    // ------------------------------------------------------------------------

    localparam logic [2:0] ADDR_ID               = 3'd0;
    localparam logic [2:0] ADDR_CTRL             = 3'd1;
    localparam logic [2:0] ADDR_STATUS           = 3'd2;
    localparam logic [2:0] ADDR_FIFO_FLAGS       = 3'd3;
    localparam logic [2:0] ADDR_RAM_TIMING       = 3'd4;
    localparam logic [2:0] ADDR_FLASH_TIMING     = 3'd5;
    localparam logic [2:0] ADDR_RAM_FIFO_LEVEL   = 3'd6;
    localparam logic [2:0] ADDR_FLASH_FIFO_LEVEL = 3'd7;

    logic        request;
    logic        request_write;
    logic [11:2] request_address;
    logic [31:0] request_data;
    logic        request_sync;
    logic        busy_sync_q;
    logic        acknowledge_q;
    logic        acknowledge_d;
    logic        access;
    logic        write;
    logic [31:0] response_q;
    logic [31:0] read_value;
    logic [31:0] read_value_q;
    logic        busy_q;
    logic        ready_q;
    logic        unused_data;

    logic        low_space;
    logic        region_space;
    logic [4:0]  region_index;
    logic [1:0]  region_field;
    logic        low_write;
    logic        region_write;

    logic [4:0]  ram_latency_q;
    logic [4:0]  flash_dummy_q;
    logic [7:0]  flash_read_cmd_q;
    logic [4:0]  ram_af_level_q;
    logic [4:0]  ram_ae_level_q;
    logic [4:0]  flash_af_level_q;
    logic [4:0]  flash_ae_level_q;
    logic        cache_inv_q;
    logic [1:0]  ram_flag_clear_q;
    logic [1:0]  flash_flag_clear_q;
    logic        cache_inv_d;
    logic [1:0]  ram_flag_clear_d;
    logic [1:0]  flash_flag_clear_d;

    logic        enable_q [31:0];
    logic [19:0] base_q   [32];
    logic [19:0] limit_q  [32];
    logic [13:0] offset_q [32];

    // ------------------------------------------------------------------------
    //  APB side
    // ------------------------------------------------------------------------

    xip_apb_shim u_shim (
        .clk             (clk_pclk),
        .rst_n           (rst_apb_n),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .mem_ready       (ready_q),
        .mem_reset_n     (rst_mem_direct_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge_q),
        .response_data   (response_q)
    );

    // ------------------------------------------------------------------------
    //  Request handshake
    // ------------------------------------------------------------------------

    assign unused_data = ^request_data[7:5];

    // ready_q falls with the reset and rises one edge after it, and it is the
    // reset state that the APB side sees.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
        end
    end

    xip_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk_free),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    // busy_sync_q opens the ports clock and is also the request that the
    // register file serves, so the gate is always open one edge ahead.
    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            busy_sync_q <= 1'b0;
        end else begin
            busy_sync_q <= request_sync;
        end
    end

    assign busy_sync = busy_sync_q;

    // Request address, data and write cross without synchronizers. They load
    // at the pclk edge that raises the request, hold until the acknowledge
    // falls, and are first used two edges after the synchronizer's first
    // stage takes the request. The constraints bound them to one period.
    assign access        = busy_sync_q & ~acknowledge_q;
    assign write         = access & request_write;
    assign acknowledge_d = access | (acknowledge_q & request_sync);

    // ------------------------------------------------------------------------
    //  Address decode
    // ------------------------------------------------------------------------

    assign low_space    = (request_address[11:5] == 7'd0);
    assign region_space = (request_address[11:10] == 2'd0) & (request_address[9] ^ request_address[8]);
    assign region_index = {request_address[9], request_address[7:4]};
    assign region_field = request_address[3:2];
    assign low_write    = write & low_space;
    assign region_write = write & region_space;

    // ------------------------------------------------------------------------
    //  Read data
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = '0;
        if (low_space) begin
            case (request_address[4:2])
                ADDR_ID: begin
                    read_value = ID_VALUE;
                end
                ADDR_STATUS: begin
                    read_value[0]    = wb_empty;
                    read_value[14:8] = wb_used;
                    read_value[16]   = ram_busy;
                    read_value[17]   = flash_busy;
                end
                ADDR_FIFO_FLAGS: begin
                    read_value[3:0]  = {ram_almost_empty, ram_almost_full, ram_underflow, ram_overflow};
                    read_value[11:8] = {flash_almost_empty, flash_almost_full, flash_underflow, flash_overflow};
                end
                ADDR_RAM_TIMING: begin
                    read_value[4:0] = ram_latency_q;
                end
                ADDR_FLASH_TIMING: begin
                    read_value[4:0]  = flash_dummy_q;
                    read_value[15:8] = flash_read_cmd_q;
                end
                ADDR_RAM_FIFO_LEVEL: begin
                    read_value[4:0]  = ram_af_level_q;
                    read_value[12:8] = ram_ae_level_q;
                end
                ADDR_FLASH_FIFO_LEVEL: begin
                    read_value[4:0]  = flash_af_level_q;
                    read_value[12:8] = flash_ae_level_q;
                end
                default: begin
                    read_value = '0;
                end
            endcase
        end else if (region_space) begin
            case (region_field)
                2'd0:    read_value = {base_q[region_index], 12'd0};
                2'd1:    read_value = {limit_q[region_index], 12'd0};
                2'd2:    read_value = {6'd0, offset_q[region_index], 12'd0};
                default: read_value = {31'd0, enable_q[region_index]};
            endcase
        end
    end

    // The read value is sampled on the free clock every cycle, which splits
    // the long region mux from the response register. The request address is
    // stable for several cycles before access, so the sample is current.
    always_ff @(posedge clk_free) begin
        read_value_q <= read_value;
    end

    always_ff @(posedge clk_ports) begin
        if (access) begin
            response_q <= read_value_q;
        end
    end

    // ------------------------------------------------------------------------
    //  Acknowledge and busy
    // ------------------------------------------------------------------------

    assign cache_inv_d        = low_write & (request_address[4:2] == ADDR_CTRL) & request_data[0];
    assign ram_flag_clear_d   = request_data[1:0] & {2{low_write & (request_address[4:2] == ADDR_FIFO_FLAGS)}};
    assign flash_flag_clear_d = request_data[9:8] & {2{low_write & (request_address[4:2] == ADDR_FIFO_FLAGS)}};

    always_ff @(posedge clk_ports or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_q      <= 1'b0;
            cache_inv_q        <= 1'b0;
            ram_flag_clear_q   <= 2'd0;
            flash_flag_clear_q <= 2'd0;
            busy_q             <= 1'b0;
        end else begin
            acknowledge_q      <= acknowledge_d;
            cache_inv_q        <= cache_inv_d;
            ram_flag_clear_q   <= ram_flag_clear_d;
            flash_flag_clear_q <= flash_flag_clear_d;
            busy_q             <= acknowledge_d | cache_inv_d | (|ram_flag_clear_d) | (|flash_flag_clear_d);
        end
    end

    assign busy             = busy_q;
    assign cache_inv        = cache_inv_q;
    assign ram_flag_clear   = ram_flag_clear_q;
    assign flash_flag_clear = flash_flag_clear_q;

    // ------------------------------------------------------------------------
    //  Timing and FIFO level registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_ports or negedge rst_n) begin
        if (!rst_n) begin
            ram_latency_q    <= 5'd12;
            flash_dummy_q    <= 5'd16;
            flash_read_cmd_q <= 8'hee;
            ram_af_level_q   <= 5'd9;
            ram_ae_level_q   <= 5'd3;
            flash_af_level_q <= 5'd9;
            flash_ae_level_q <= 5'd3;
        end else if (low_write) begin
            case (request_address[4:2])
                ADDR_RAM_TIMING: begin
                    ram_latency_q <= request_data[4:0];
                end
                ADDR_FLASH_TIMING: begin
                    flash_dummy_q    <= request_data[4:0];
                    flash_read_cmd_q <= request_data[15:8];
                end
                ADDR_RAM_FIFO_LEVEL: begin
                    ram_af_level_q <= request_data[4:0];
                    ram_ae_level_q <= request_data[12:8];
                end
                ADDR_FLASH_FIFO_LEVEL: begin
                    flash_af_level_q <= request_data[4:0];
                    flash_ae_level_q <= request_data[12:8];
                end
                default: begin
                end
            endcase
        end
    end

    assign ram_latency    = ram_latency_q;
    assign flash_dummy    = flash_dummy_q;
    assign flash_read_cmd = flash_read_cmd_q;
    assign ram_af_level   = ram_af_level_q;
    assign ram_ae_level   = ram_ae_level_q;
    assign flash_af_level = flash_af_level_q;
    assign flash_ae_level = flash_ae_level_q;

    // ------------------------------------------------------------------------
    //  Region registers
    // ------------------------------------------------------------------------

    // Region 16 is flash code region 0 and region 24 flash data region 0,
    // which hold the boot map.
    for (genvar region = 0; region < 32; region++) begin : g_region
        localparam logic BOOT = (region == 16) || (region == 24);

        logic clk_region;

        // The gate opens on any access, not on the decoded region, since the
        // request address comes from pclk registers and a gate enable must
        // start on clk_mem.
        xip_clock_gate u_gate_region (
            .clk         (clk_ports),
            .enable      (access),
            .test_enable (scan_en),
            .gclk        (clk_region)
        );

        always_ff @(posedge clk_region or negedge rst_n) begin
            if (!rst_n) begin
                enable_q[region] <= BOOT;
                base_q[region]   <= BOOT ? BOOT_BASE : 20'd0;
                limit_q[region]  <= BOOT ? BOOT_LIMIT : 20'd0;
                offset_q[region] <= 14'd0;
            end else if (region_write && (region_index == 5'(region))) begin
                case (region_field)
                    2'd0:    base_q[region]   <= request_data[31:12];
                    2'd1:    limit_q[region]  <= request_data[31:12];
                    2'd2:    offset_q[region] <= request_data[25:12];
                    default: enable_q[region] <= request_data[0];
                endcase
            end
        end

        assign region_enable[region]          = enable_q[region];
        assign region_base[20*region +: 20]   = base_q[region];
        assign region_limit[20*region +: 20]  = limit_q[region];
        assign region_offset[14*region +: 14] = offset_q[region];
    end

endmodule
