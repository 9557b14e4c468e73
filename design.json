{
  "top": "ocmp",
  "files": [
    "rtl/ocmp_pkg.sv",
    "rtl/upd_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/rst_sync.sv",
    "rtl/cg_cell.sv",
    "rtl/clk_mux.sv",
    "rtl/clk_rst.sv",
    "rtl/ram_port.sv",
    "rtl/pix_in.sv",
    "rtl/tile_dec.sv",
    "rtl/inv_lane.sv",
    "rtl/slot_mgr.sv",
    "rtl/prefetch.sv",
    "rtl/writeback.sv",
    "rtl/axi_mst.sv",
    "rtl/upd_lane.sv",
    "rtl/rls_gain.sv",
    "rtl/batch_ctl.sv",
    "rtl/apb_regs.sv",
    "rtl/tap_ctl.sv",
    "rtl/mbist.sv",
    "rtl/ocmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tap_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ocmp_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/axi_checker.sv",
      "tb/axi_dram.sv",
      "tb/tap_driver.sv",
      "tb/ocmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=regs",
      "+test=ranges",
      "+test=sense",
      "+test=axi",
      "+test=ceiling",
      "+test=hazards",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rls.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ocmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
