// ============================================================================
//  sunchales_xip.sv    HyperRAM and octal flash XIP controller top
// ============================================================================

module sunchales_xip #(
    parameter int WB_ENTRIES = 64
) (
    // clocks and resets
    input  logic        clk_mem,
    input  logic        rck_ram,
    input  logic        rck_flash,
    input  logic        pclk,
    input  logic        scan_clk,
    input  logic        rst_mem_n,
    input  logic        rst_apb_n,

    // AHB i port
    input  logic        ahb_i_hsel,
    input  logic [31:0] ahb_i_haddr,
    input  logic [1:0]  ahb_i_htrans,
    input  logic        ahb_i_hwrite,
    input  logic [2:0]  ahb_i_hsize,
    input  logic [2:0]  ahb_i_hburst,
    input  logic [3:0]  ahb_i_hprot,
    input  logic        ahb_i_hmastlock,
    input  logic        ahb_i_hready,
    output logic [31:0] ahb_i_hrdata,
    output logic        ahb_i_hreadyout,
    output logic        ahb_i_hresp,

    // AHB d port
    input  logic        ahb_d_hsel,
    input  logic [31:0] ahb_d_haddr,
    input  logic [1:0]  ahb_d_htrans,
    input  logic        ahb_d_hwrite,
    input  logic [2:0]  ahb_d_hsize,
    input  logic [2:0]  ahb_d_hburst,
    input  logic [3:0]  ahb_d_hprot,
    input  logic        ahb_d_hmastlock,
    input  logic        ahb_d_hready,
    input  logic [31:0] ahb_d_hwdata,
    output logic [31:0] ahb_d_hrdata,
    output logic        ahb_d_hreadyout,
    output logic        ahb_d_hresp,

    // AHB s port
    input  logic        ahb_s_hsel,
    input  logic [31:0] ahb_s_haddr,
    input  logic [1:0]  ahb_s_htrans,
    input  logic        ahb_s_hwrite,
    input  logic [2:0]  ahb_s_hsize,
    input  logic [2:0]  ahb_s_hburst,
    input  logic [3:0]  ahb_s_hprot,
    input  logic        ahb_s_hmastlock,
    input  logic        ahb_s_hready,
    input  logic [63:0] ahb_s_hwdata,
    output logic [63:0] ahb_s_hrdata,
    output logic        ahb_s_hreadyout,
    output logic        ahb_s_hresp,

    // HyperRAM PHY
    output logic        ram_cs_n,
    output logic        ram_ck_en,
    output logic [15:0] ram_dq_out,
    output logic        ram_dq_oe,
    output logic [1:0]  ram_rwds_out,
    output logic        ram_rwds_oe,
    input  logic [15:0] ram_dq_in,
    input  logic        ram_rx_valid,

    // flash PHY
    output logic        flash_cs_n,
    output logic        flash_ck_en,
    output logic [15:0] flash_dq_out,
    output logic        flash_dq_oe,
    input  logic [15:0] flash_dq_in,
    input  logic        flash_rx_valid,

    // APB
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // scan
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    //  Clocks and resets
    // ------------------------------------------------------------------------

    logic       clk_free;
    logic       clk_ports;
    logic       clk_cache;
    logic       clk_bank0;
    logic       clk_bank1;
    logic       clk_wbuf;
    logic       clk_ramseq;
    logic       clk_flashseq;
    logic       clk_rck_ram;
    logic       clk_rck_flash;
    logic       clk_pclk;
    logic       rst_mem_sync_n;
    logic       rst_mem_direct_n;
    logic       rst_apb_sync_n;

    logic [2:0] busy_front;
    logic [2:0] busy_ports;
    logic       regs_busy;
    logic       regs_busy_sync;
    logic       cache_busy;
    logic [1:0] bank_busy;
    logic       wbuf_busy;
    logic       ram_seq_busy_flop;
    logic       flash_seq_busy_flop;

    xip_clocks u_clocks (
        .clk_mem          (clk_mem),
        .rck_ram          (rck_ram),
        .rck_flash        (rck_flash),
        .pclk             (pclk),
        .scan_clk         (scan_clk),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .rst_mem_n        (rst_mem_n),
        .rst_apb_n        (rst_apb_n),
        .busy_front       (busy_front),
        .busy_ports       (busy_ports),
        .busy_regs        ({regs_busy_sync, regs_busy}),
        .busy_cache       (cache_busy),
        .busy_bank        (bank_busy),
        .busy_wbuf        (wbuf_busy),
        .busy_ramseq      (ram_seq_busy_flop),
        .busy_flashseq    (flash_seq_busy_flop),
        .clk_free         (clk_free),
        .clk_ports        (clk_ports),
        .clk_cache        (clk_cache),
        .clk_bank0        (clk_bank0),
        .clk_bank1        (clk_bank1),
        .clk_wbuf         (clk_wbuf),
        .clk_ramseq       (clk_ramseq),
        .clk_flashseq     (clk_flashseq),
        .clk_rck_ram      (clk_rck_ram),
        .clk_rck_flash    (clk_rck_flash),
        .clk_pclk         (clk_pclk),
        .rst_mem_sync_n   (rst_mem_sync_n),
        .rst_mem_direct_n (rst_mem_direct_n),
        .rst_apb_sync_n   (rst_apb_sync_n)
    );

    // The port response flops take rst_mem_direct_n as their AHB reset. It is
    // released with the masters, so an address phase before ready is held.

    // ------------------------------------------------------------------------
    //  Register outputs
    // ------------------------------------------------------------------------

    logic [31:0]      region_enable;
    logic [32*20-1:0] region_base;
    logic [32*20-1:0] region_limit;
    logic [32*14-1:0] region_offset;
    logic [4:0]       ram_latency;
    logic [4:0]       flash_dummy;
    logic [7:0]       flash_read_cmd;
    logic [4:0]       ram_af_level;
    logic [4:0]       ram_ae_level;
    logic [4:0]       flash_af_level;
    logic [4:0]       flash_ae_level;
    logic             cache_inv;
    logic [1:0]       ram_flag_clear;
    logic [1:0]       flash_flag_clear;

    // The register file numbers regions 16*device + 8*window + region. Each
    // remapper takes its window's RAM regions in the low half.
    logic [15:0]      code_enable;
    logic [15:0]      data_enable;
    logic [16*20-1:0] code_base;
    logic [16*20-1:0] data_base;
    logic [16*20-1:0] code_limit;
    logic [16*20-1:0] data_limit;
    logic [16*14-1:0] code_offset;
    logic [16*14-1:0] data_offset;

    assign code_enable = {region_enable[23:16], region_enable[7:0]};
    assign data_enable = {region_enable[31:24], region_enable[15:8]};
    assign code_base   = {region_base[24*20-1:16*20], region_base[8*20-1:0]};
    assign data_base   = {region_base[32*20-1:24*20], region_base[16*20-1:8*20]};
    assign code_limit  = {region_limit[24*20-1:16*20], region_limit[8*20-1:0]};
    assign data_limit  = {region_limit[32*20-1:24*20], region_limit[16*20-1:8*20]};
    assign code_offset = {region_offset[24*14-1:16*14], region_offset[8*14-1:0]};
    assign data_offset = {region_offset[32*14-1:24*14], region_offset[16*14-1:8*14]};

    // ------------------------------------------------------------------------
    //  Port side nets
    // ------------------------------------------------------------------------

    logic [2:0]      wr_new;
    logic [2:0]      wr_held;
    logic [2:0]      wr_grant;
    logic            wb_room;

    logic [2:0]      rd_req;
    logic [2:0]      rd_device;
    logic [3*23-1:0] rd_addr;
    logic [3*8-1:0]  rd_mask;
    logic [2:0]      rd_grant;

    logic [2:0]      hit_valid;
    logic [63:0]     hit_data;
    logic [2:0]      retry_valid;
    logic            retry_wait;
    logic            fill_wake;
    logic [2:0]      fwd_valid;
    logic [63:0]     fwd_data;
    logic [2:0]      fwd_retry;
    logic            free_wake;
    logic            retry_wake;

    logic [2:0]      port_wr_valid;
    logic [25:3]     port_wr_addr [3];
    logic [7:0]      port_wr_mask [3];
    logic [63:0]     port_wr_data [3];

    assign retry_wake = fill_wake | free_wake;

    // ------------------------------------------------------------------------
    //  AHB i port
    // ------------------------------------------------------------------------

    logic [31:0] i_ap_haddr;
    logic [15:0] i_ap_match;
    logic [15:0] i_cap_match;
    logic [31:0] i_cap_haddr;
    logic        i_cap_hit;
    logic        i_cap_device;
    logic [25:0] i_cap_dev_addr;

    xip_ahb_port #(
        .DATA_WIDTH (32),
        .PORT_INDEX (0)
    ) u_port_i (
        .clk_free     (clk_free),
        .clk_ports    (clk_ports),
        .rst_n        (rst_mem_sync_n),
        .rst_ahb_n    (rst_mem_direct_n),
        .hsel         (ahb_i_hsel),
        .haddr        (ahb_i_haddr),
        .htrans       (ahb_i_htrans),
        .hwrite       (ahb_i_hwrite),
        .hsize        (ahb_i_hsize),
        .hburst       (ahb_i_hburst),
        .hprot        (ahb_i_hprot),
        .hmastlock    (ahb_i_hmastlock),
        .hready       (ahb_i_hready),
        .hwdata       (32'd0),
        .hrdata       (ahb_i_hrdata),
        .hreadyout    (ahb_i_hreadyout),
        .hresp        (ahb_i_hresp),
        .ap_haddr     (i_ap_haddr),
        .ap_match     (i_ap_match),
        .cap_match    (i_cap_match),
        .cap_haddr    (i_cap_haddr),
        .cap_hit      (i_cap_hit),
        .cap_device   (i_cap_device),
        .cap_dev_addr (i_cap_dev_addr),
        .wr_new       (wr_new[0]),
        .wr_held      (wr_held[0]),
        .wr_grant     (wr_grant[0]),
        .rd_req       (rd_req[0]),
        .rd_device    (rd_device[0]),
        .rd_addr      (rd_addr[22:0]),
        .rd_mask      (rd_mask[7:0]),
        .rd_grant     (rd_grant[0]),
        .hit_valid    (hit_valid[0]),
        .hit_data     (hit_data),
        .fwd_valid    (fwd_valid[0]),
        .fwd_data     (fwd_data),
        .fwd_retry    (fwd_retry[0]),
        .retry_valid  (retry_valid[0]),
        .retry_wait   (retry_wait),
        .retry_wake   (retry_wake),
        .wr_valid     (port_wr_valid[0]),
        .wr_addr      (port_wr_addr[0]),
        .wr_mask      (port_wr_mask[0]),
        .wr_data      (port_wr_data[0]),
        .busy_front   (busy_front[0]),
        .busy         (busy_ports[0])
    );

    xip_remap u_remap_i (
        .ap_haddr      (i_ap_haddr),
        .ap_match      (i_ap_match),
        .cap_match     (i_cap_match),
        .cap_haddr     (i_cap_haddr),
        .cap_hit       (i_cap_hit),
        .cap_device    (i_cap_device),
        .cap_dev_addr  (i_cap_dev_addr),
        .region_enable (code_enable),
        .region_base   (code_base),
        .region_limit  (code_limit),
        .region_offset (code_offset)
    );

    // ------------------------------------------------------------------------
    //  AHB d port
    // ------------------------------------------------------------------------

    logic [31:0] d_ap_haddr;
    logic [15:0] d_ap_match;
    logic [15:0] d_cap_match;
    logic [31:0] d_cap_haddr;
    logic        d_cap_hit;
    logic        d_cap_device;
    logic [25:0] d_cap_dev_addr;

    xip_ahb_port #(
        .DATA_WIDTH (32),
        .PORT_INDEX (1)
    ) u_port_d (
        .clk_free     (clk_free),
        .clk_ports    (clk_ports),
        .rst_n        (rst_mem_sync_n),
        .rst_ahb_n    (rst_mem_direct_n),
        .hsel         (ahb_d_hsel),
        .haddr        (ahb_d_haddr),
        .htrans       (ahb_d_htrans),
        .hwrite       (ahb_d_hwrite),
        .hsize        (ahb_d_hsize),
        .hburst       (ahb_d_hburst),
        .hprot        (ahb_d_hprot),
        .hmastlock    (ahb_d_hmastlock),
        .hready       (ahb_d_hready),
        .hwdata       (ahb_d_hwdata),
        .hrdata       (ahb_d_hrdata),
        .hreadyout    (ahb_d_hreadyout),
        .hresp        (ahb_d_hresp),
        .ap_haddr     (d_ap_haddr),
        .ap_match     (d_ap_match),
        .cap_match    (d_cap_match),
        .cap_haddr    (d_cap_haddr),
        .cap_hit      (d_cap_hit),
        .cap_device   (d_cap_device),
        .cap_dev_addr (d_cap_dev_addr),
        .wr_new       (wr_new[1]),
        .wr_held      (wr_held[1]),
        .wr_grant     (wr_grant[1]),
        .rd_req       (rd_req[1]),
        .rd_device    (rd_device[1]),
        .rd_addr      (rd_addr[45:23]),
        .rd_mask      (rd_mask[15:8]),
        .rd_grant     (rd_grant[1]),
        .hit_valid    (hit_valid[1]),
        .hit_data     (hit_data),
        .fwd_valid    (fwd_valid[1]),
        .fwd_data     (fwd_data),
        .fwd_retry    (fwd_retry[1]),
        .retry_valid  (retry_valid[1]),
        .retry_wait   (retry_wait),
        .retry_wake   (retry_wake),
        .wr_valid     (port_wr_valid[1]),
        .wr_addr      (port_wr_addr[1]),
        .wr_mask      (port_wr_mask[1]),
        .wr_data      (port_wr_data[1]),
        .busy_front   (busy_front[1]),
        .busy         (busy_ports[1])
    );

    xip_remap u_remap_d (
        .ap_haddr      (d_ap_haddr),
        .ap_match      (d_ap_match),
        .cap_match     (d_cap_match),
        .cap_haddr     (d_cap_haddr),
        .cap_hit       (d_cap_hit),
        .cap_device    (d_cap_device),
        .cap_dev_addr  (d_cap_dev_addr),
        .region_enable (data_enable),
        .region_base   (data_base),
        .region_limit  (data_limit),
        .region_offset (data_offset)
    );

    // ------------------------------------------------------------------------
    //  AHB s port
    // ------------------------------------------------------------------------

    logic [31:0] s_ap_haddr;
    logic [15:0] s_ap_match;
    logic [15:0] s_cap_match;
    logic [31:0] s_cap_haddr;
    logic        s_cap_hit;
    logic        s_cap_device;
    logic [25:0] s_cap_dev_addr;

    xip_ahb_port #(
        .DATA_WIDTH (64),
        .PORT_INDEX (2)
    ) u_port_s (
        .clk_free     (clk_free),
        .clk_ports    (clk_ports),
        .rst_n        (rst_mem_sync_n),
        .rst_ahb_n    (rst_mem_direct_n),
        .hsel         (ahb_s_hsel),
        .haddr        (ahb_s_haddr),
        .htrans       (ahb_s_htrans),
        .hwrite       (ahb_s_hwrite),
        .hsize        (ahb_s_hsize),
        .hburst       (ahb_s_hburst),
        .hprot        (ahb_s_hprot),
        .hmastlock    (ahb_s_hmastlock),
        .hready       (ahb_s_hready),
        .hwdata       (ahb_s_hwdata),
        .hrdata       (ahb_s_hrdata),
        .hreadyout    (ahb_s_hreadyout),
        .hresp        (ahb_s_hresp),
        .ap_haddr     (s_ap_haddr),
        .ap_match     (s_ap_match),
        .cap_match    (s_cap_match),
        .cap_haddr    (s_cap_haddr),
        .cap_hit      (s_cap_hit),
        .cap_device   (s_cap_device),
        .cap_dev_addr (s_cap_dev_addr),
        .wr_new       (wr_new[2]),
        .wr_held      (wr_held[2]),
        .wr_grant     (wr_grant[2]),
        .rd_req       (rd_req[2]),
        .rd_device    (rd_device[2]),
        .rd_addr      (rd_addr[68:46]),
        .rd_mask      (rd_mask[23:16]),
        .rd_grant     (rd_grant[2]),
        .hit_valid    (hit_valid[2]),
        .hit_data     (hit_data),
        .fwd_valid    (fwd_valid[2]),
        .fwd_data     (fwd_data),
        .fwd_retry    (fwd_retry[2]),
        .retry_valid  (retry_valid[2]),
        .retry_wait   (retry_wait),
        .retry_wake   (retry_wake),
        .wr_valid     (port_wr_valid[2]),
        .wr_addr      (port_wr_addr[2]),
        .wr_mask      (port_wr_mask[2]),
        .wr_data      (port_wr_data[2]),
        .busy_front   (busy_front[2]),
        .busy         (busy_ports[2])
    );

    xip_remap u_remap_s (
        .ap_haddr      (s_ap_haddr),
        .ap_match      (s_ap_match),
        .cap_match     (s_cap_match),
        .cap_haddr     (s_cap_haddr),
        .cap_hit       (s_cap_hit),
        .cap_device    (s_cap_device),
        .cap_dev_addr  (s_cap_dev_addr),
        .region_enable (data_enable),
        .region_base   (data_base),
        .region_limit  (data_limit),
        .region_offset (data_offset)
    );

    // ------------------------------------------------------------------------
    //  Write path
    // ------------------------------------------------------------------------

    xip_write_arbiter u_write_arb (
        .clk      (clk_free),
        .rst_n    (rst_mem_sync_n),
        .wr_new   (wr_new),
        .wr_held  (wr_held),
        .wb_room  (wb_room),
        .wr_grant (wr_grant)
    );

    // At most one port holds a granted data phase, so its fields are merged
    // with an AND-OR select on the valid bits.
    logic        wb_wr_valid;
    logic [25:3] wb_wr_addr;
    logic [7:0]  wb_wr_mask;
    logic [63:0] wb_wr_data;

    always_comb begin
        wb_wr_valid = |port_wr_valid;
        wb_wr_addr  = '0;
        wb_wr_mask  = '0;
        wb_wr_data  = '0;
        for (int p = 0; p < 3; p++) begin
            wb_wr_addr = wb_wr_addr | (port_wr_addr[p] & {23{port_wr_valid[p]}});
            wb_wr_mask = wb_wr_mask | (port_wr_mask[p] & {8{port_wr_valid[p]}});
            wb_wr_data = wb_wr_data | (port_wr_data[p] & {64{port_wr_valid[p]}});
        end
    end

    // ------------------------------------------------------------------------
    //  Register file
    // ------------------------------------------------------------------------

    logic       wb_empty;
    logic [6:0] wb_used;
    logic       ram_seq_busy;
    logic       flash_seq_busy;
    logic       ram_overflow;
    logic       ram_underflow;
    logic       ram_fifo_almost_full;
    logic       ram_fifo_almost_empty;
    logic       flash_overflow;
    logic       flash_underflow;
    logic       flash_fifo_almost_full;
    logic       flash_fifo_almost_empty;

    xip_regs u_regs (
        .clk_free           (clk_free),
        .clk_ports          (clk_ports),
        .rst_n              (rst_mem_sync_n),
        .scan_en            (scan_en),
        .clk_pclk           (clk_pclk),
        .rst_apb_n          (rst_apb_sync_n),
        .rst_mem_direct_n   (rst_mem_direct_n),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .region_enable      (region_enable),
        .region_base        (region_base),
        .region_limit       (region_limit),
        .region_offset      (region_offset),
        .ram_latency        (ram_latency),
        .flash_dummy        (flash_dummy),
        .flash_read_cmd     (flash_read_cmd),
        .ram_af_level       (ram_af_level),
        .ram_ae_level       (ram_ae_level),
        .flash_af_level     (flash_af_level),
        .flash_ae_level     (flash_ae_level),
        .cache_inv          (cache_inv),
        .ram_flag_clear     (ram_flag_clear),
        .flash_flag_clear   (flash_flag_clear),
        .wb_empty           (wb_empty),
        .wb_used            (wb_used),
        .ram_busy           (ram_seq_busy),
        .flash_busy         (flash_seq_busy),
        .ram_overflow       (ram_overflow),
        .ram_underflow      (ram_underflow),
        .ram_almost_full    (ram_fifo_almost_full),
        .ram_almost_empty   (ram_fifo_almost_empty),
        .flash_overflow     (flash_overflow),
        .flash_underflow    (flash_underflow),
        .flash_almost_full  (flash_fifo_almost_full),
        .flash_almost_empty (flash_fifo_almost_empty),
        .busy               (regs_busy),
        .busy_sync          (regs_busy_sync)
    );

    // ------------------------------------------------------------------------
    //  Cache and banks
    // ------------------------------------------------------------------------

    logic            lk_valid;
    logic            lk_device;
    logic [25:3]     lk_addr;
    logic [7:0]      lk_mask;
    logic [1:0]      lk_port;
    logic            bank_rd_en;
    logic [8:0]      bank_rd_addr;
    logic [4*64-1:0] way_data;
    logic [1:0]      bank_wr_en;
    logic            bank_wr_way;
    logic [8:0]      bank_wr_addr;
    logic [63:0]     bank_wr_data;
    logic            cam_match;
    logic            cam_fwd;

    logic            ram_rd_req;
    logic [25:4]     ram_rd_addr;
    logic            ram_rd_ack;
    logic            flash_rd_req;
    logic [25:4]     flash_rd_addr;
    logic            flash_rd_ack;
    logic            ram_fifo_rd_en;
    logic [15:0]     ram_fifo_rd_data;
    logic            flash_fifo_rd_en;
    logic [15:0]     flash_fifo_rd_data;
    logic            ram_fill_active;
    logic [25:4]     ram_fill_addr;
    logic            inval_req;
    logic [25:5]     inval_addr;
    logic            inval_done;

    xip_cache u_cache (
        .clk                     (clk_cache),
        .rst_n                   (rst_mem_sync_n),
        .scan_en                 (scan_en),
        .rd_req                  (rd_req),
        .rd_device               (rd_device),
        .rd_addr                 (rd_addr),
        .rd_mask                 (rd_mask),
        .rd_grant                (rd_grant),
        .lk_valid                (lk_valid),
        .lk_device               (lk_device),
        .lk_addr                 (lk_addr),
        .lk_mask                 (lk_mask),
        .lk_port                 (lk_port),
        .bank_rd_en              (bank_rd_en),
        .bank_rd_addr            (bank_rd_addr),
        .way_data                (way_data),
        .bank_wr_en              (bank_wr_en),
        .bank_wr_way             (bank_wr_way),
        .bank_wr_addr            (bank_wr_addr),
        .bank_wr_data            (bank_wr_data),
        .cam_match               (cam_match),
        .cam_fwd                 (cam_fwd),
        .hit_valid               (hit_valid),
        .hit_data                (hit_data),
        .retry_valid             (retry_valid),
        .retry_wait              (retry_wait),
        .fill_wake               (fill_wake),
        .ram_rd_req              (ram_rd_req),
        .ram_rd_addr             (ram_rd_addr),
        .ram_rd_ack              (ram_rd_ack),
        .flash_rd_req            (flash_rd_req),
        .flash_rd_addr           (flash_rd_addr),
        .flash_rd_ack            (flash_rd_ack),
        .ram_fifo_rd_en          (ram_fifo_rd_en),
        .ram_fifo_rd_data        (ram_fifo_rd_data),
        .ram_fifo_almost_empty   (ram_fifo_almost_empty),
        .flash_fifo_rd_en        (flash_fifo_rd_en),
        .flash_fifo_rd_data      (flash_fifo_rd_data),
        .flash_fifo_almost_empty (flash_fifo_almost_empty),
        .ram_fill_active         (ram_fill_active),
        .ram_fill_addr           (ram_fill_addr),
        .inval_req               (inval_req),
        .inval_addr              (inval_addr),
        .inval_done              (inval_done),
        .cache_inv               (cache_inv),
        .busy                    (cache_busy)
    );

    xip_cache_bank u_bank0 (
        .clk      (clk_bank0),
        .rst_n    (rst_mem_sync_n),
        .rd_en    (bank_rd_en),
        .rd_addr  (bank_rd_addr),
        .way_data (way_data[127:0]),
        .wr_en    (bank_wr_en[0]),
        .wr_way   (bank_wr_way),
        .wr_addr  (bank_wr_addr),
        .wr_data  (bank_wr_data),
        .busy     (bank_busy[0])
    );

    xip_cache_bank u_bank1 (
        .clk      (clk_bank1),
        .rst_n    (rst_mem_sync_n),
        .rd_en    (bank_rd_en),
        .rd_addr  (bank_rd_addr),
        .way_data (way_data[255:128]),
        .wr_en    (bank_wr_en[1]),
        .wr_way   (bank_wr_way),
        .wr_addr  (bank_wr_addr),
        .wr_data  (bank_wr_data),
        .busy     (bank_busy[1])
    );

    // ------------------------------------------------------------------------
    //  Write buffer
    // ------------------------------------------------------------------------

    logic         drain_req;
    logic [25:5]  drain_addr;
    logic [255:0] drain_data;
    logic [31:0]  drain_mask;
    logic         drain_done;

    xip_wbuf #(
        .WB_ENTRIES (WB_ENTRIES)
    ) u_wbuf (
        .clk             (clk_wbuf),
        .rst_n           (rst_mem_sync_n),
        .scan_en         (scan_en),
        .wr_valid        (wb_wr_valid),
        .wr_addr         (wb_wr_addr),
        .wr_mask         (wb_wr_mask),
        .wr_data         (wb_wr_data),
        .wb_room         (wb_room),
        .lk_valid        (lk_valid),
        .lk_device       (lk_device),
        .lk_addr         (lk_addr),
        .lk_mask         (lk_mask),
        .lk_port         (lk_port),
        .hit_valid       (hit_valid),
        .cam_match       (cam_match),
        .cam_fwd         (cam_fwd),
        .fwd_valid       (fwd_valid),
        .fwd_data        (fwd_data),
        .fwd_retry       (fwd_retry),
        .free_wake       (free_wake),
        .drain_req       (drain_req),
        .drain_addr      (drain_addr),
        .drain_data      (drain_data),
        .drain_mask      (drain_mask),
        .drain_done      (drain_done),
        .inval_req       (inval_req),
        .inval_addr      (inval_addr),
        .inval_done      (inval_done),
        .ram_fill_active (ram_fill_active),
        .ram_fill_addr   (ram_fill_addr),
        .wb_empty        (wb_empty),
        .wb_used         (wb_used),
        .busy            (wbuf_busy)
    );

    // ------------------------------------------------------------------------
    //  HyperRAM sequencer and capture FIFO
    // ------------------------------------------------------------------------

    logic       ram_fifo_empty;
    logic [4:0] ram_fifo_level;

    xip_ram_seq u_ram_seq (
        .clk              (clk_ramseq),
        .rst_n            (rst_mem_sync_n),
        .rd_req           (ram_rd_req),
        .rd_addr          (ram_rd_addr),
        .rd_ack           (ram_rd_ack),
        .wr_req           (drain_req),
        .wr_addr          (drain_addr),
        .wr_data          (drain_data),
        .wr_mask          (drain_mask),
        .wr_done          (drain_done),
        .latency          (ram_latency),
        .fifo_almost_full (ram_fifo_almost_full),
        .ram_cs_n         (ram_cs_n),
        .ram_ck_en        (ram_ck_en),
        .ram_dq_out       (ram_dq_out),
        .ram_dq_oe        (ram_dq_oe),
        .ram_rwds_out     (ram_rwds_out),
        .ram_rwds_oe      (ram_rwds_oe),
        .busy             (ram_seq_busy_flop),
        .seq_busy         (ram_seq_busy)
    );

    xip_capture_fifo u_ram_fifo (
        .wr_clk          (clk_rck_ram),
        .wr_rst_n        (rst_mem_direct_n),
        .rx_data         (ram_dq_in),
        .rx_valid        (ram_rx_valid),
        .rd_clk          (clk_ramseq),
        .sync_clk        (clk_free),
        .rd_rst_n        (rst_mem_sync_n),
        .rd_en           (ram_fifo_rd_en),
        .rd_data         (ram_fifo_rd_data),
        .empty           (ram_fifo_empty),
        .almost_empty    (ram_fifo_almost_empty),
        .almost_full     (ram_fifo_almost_full),
        .level           (ram_fifo_level),
        .af_level        (ram_af_level),
        .ae_level        (ram_ae_level),
        .overflow        (ram_overflow),
        .underflow       (ram_underflow),
        .overflow_clear  (ram_flag_clear[0]),
        .underflow_clear (ram_flag_clear[1])
    );

    // ------------------------------------------------------------------------
    //  Flash sequencer and capture FIFO
    // ------------------------------------------------------------------------

    logic       flash_fifo_empty;
    logic [4:0] flash_fifo_level;

    xip_flash_seq u_flash_seq (
        .clk              (clk_flashseq),
        .rst_n            (rst_mem_sync_n),
        .rd_req           (flash_rd_req),
        .rd_addr          (flash_rd_addr),
        .rd_ack           (flash_rd_ack),
        .dummy            (flash_dummy),
        .read_cmd         (flash_read_cmd),
        .fifo_almost_full (flash_fifo_almost_full),
        .flash_cs_n       (flash_cs_n),
        .flash_ck_en      (flash_ck_en),
        .flash_dq_out     (flash_dq_out),
        .flash_dq_oe      (flash_dq_oe),
        .busy             (flash_seq_busy_flop),
        .seq_busy         (flash_seq_busy)
    );

    xip_capture_fifo u_flash_fifo (
        .wr_clk          (clk_rck_flash),
        .wr_rst_n        (rst_mem_direct_n),
        .rx_data         (flash_dq_in),
        .rx_valid        (flash_rx_valid),
        .rd_clk          (clk_flashseq),
        .sync_clk        (clk_free),
        .rd_rst_n        (rst_mem_sync_n),
        .rd_en           (flash_fifo_rd_en),
        .rd_data         (flash_fifo_rd_data),
        .empty           (flash_fifo_empty),
        .almost_empty    (flash_fifo_almost_empty),
        .almost_full     (flash_fifo_almost_full),
        .level           (flash_fifo_level),
        .af_level        (flash_af_level),
        .ae_level        (flash_ae_level),
        .overflow        (flash_overflow),
        .underflow       (flash_underflow),
        .overflow_clear  (flash_flag_clear[0]),
        .underflow_clear (flash_flag_clear[1])
    );

    // ------------------------------------------------------------------------
    //  Scan
    // ------------------------------------------------------------------------

    // The chains are stitched after placement, which connects scan_in and
    // drives scan_out. Until then the outputs are held low.
    assign scan_out = 8'd0;

endmodule
