{
  "top": "sunchales_xip",
  "files": [
    "rtl/xip_sync.sv",
    "rtl/xip_reset_sync.sv",
    "rtl/xip_clock_mux.sv",
    "rtl/xip_clock_gate.sv",
    "rtl/xip_clocks.sv",
    "rtl/xip_sram_512x32.sv",
    "rtl/xip_sram_256x32.sv",
    "rtl/xip_remap.sv",
    "rtl/xip_ahb_port.sv",
    "rtl/xip_write_arbiter.sv",
    "rtl/xip_apb_shim.sv",
    "rtl/xip_regs.sv",
    "rtl/xip_cache_bank.sv",
    "rtl/xip_cache.sv",
    "rtl/xip_wbuf.sv",
    "rtl/xip_capture_fifo.sv",
    "rtl/xip_ram_seq.sv",
    "rtl/xip_flash_seq.sv",
    "rtl/sunchales_xip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rck_ram",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "rck_flash",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_mem_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_sunchales_xip",
    "files": [
      "tb/xip_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/apb_master.sv",
      "tb/hyperram_phy_model.sv",
      "tb/flash_phy_model.sv",
      "tb/tb_sunchales_xip.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets_mem",
      "+test=resets_apb",
      "+test=errors",
      "+test=registers",
      "+test=wbuf_full",
      "+test=fifo",
      "+test=ordering",
      "+test=ordering +seed=2 +latency=6",
      "+test=regions",
      "+test=cache",
      "+test=cache_inv_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xip_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
