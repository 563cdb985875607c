{
  "top": "pxr_chip",
  "files": [
    "rtl/pxr_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x48.sv",
    "rtl/vid_fifo.sv",
    "rtl/vid_in.sv",
    "rtl/lbuf_arb.sv",
    "rtl/lbuf_bank.sv",
    "rtl/mbist.sv",
    "rtl/lbuf.sv",
    "rtl/cos_table.sv",
    "rtl/pos_divider.sv",
    "rtl/pos_mirror.sv",
    "rtl/pos_ramp.sv",
    "rtl/pos_arcsine.sv",
    "rtl/pos_gen.sv",
    "rtl/coef_gen.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_cache.sv",
    "rtl/vfilt_lane.sv",
    "rtl/hfilt.sv",
    "rtl/las_out.sv",
    "rtl/sample_path.sv",
    "rtl/spi_target.sv",
    "rtl/spi_regs.sv",
    "rtl/pxr_core.sv",
    "rtl/pxr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "vid_clk",
      "period_ns": 30.03,
      "target_ns": 30.03
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pxr_chip_tb",
    "files": [
      "tb/pxr_tb_pkg.sv",
      "tb/spi_master.sv",
      "tb/video_source.sv",
      "tb/mirror_source.sv",
      "tb/laser_monitor.sv",
      "tb/code_vectors.sv",
      "tb/row_checker.sv",
      "tb/pxr_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lines_centre",
      "+test=lines_edges",
      "+test=mirror_fast",
      "+test=mirror_slow",
      "+test=offset",
      "+test=bist +seed=5",
      "+test=missed_count",
      "+test=registers +seed=2",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=latency +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/position.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/pxr_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kclk",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
