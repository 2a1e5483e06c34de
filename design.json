{
  "top": "pelmo_rcc",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/pelmo_rcc.sv",
    "rtl/rcc_ahb_slave.sv",
    "rtl/rcc_beat_pairing.sv",
    "rtl/rcc_blur.sv",
    "rtl/rcc_blur_fifo.sv",
    "rtl/rcc_clock_gate.sv",
    "rtl/rcc_clock_mux.sv",
    "rtl/rcc_compare.sv",
    "rtl/rcc_delta_e.sv",
    "rtl/rcc_fabric_reset.sv",
    "rtl/rcc_interpolator.sv",
    "rtl/rcc_lab_converter.sv",
    "rtl/rcc_lane.sv",
    "rtl/rcc_pixel_reset.sv",
    "rtl/rcc_refit_candidates.sv",
    "rtl/rcc_refit_engine.sv",
    "rtl/rcc_refit_multiplier.sv",
    "rtl/rcc_refit_sampler.sv",
    "rtl/rcc_register_file.sv",
    "rtl/rcc_result_merger.sv",
    "rtl/rcc_seam_router.sv",
    "rtl/rcc_shift_stagger.sv",
    "rtl/rcc_simplex_locator.sv",
    "rtl/rcc_skid_buffer.sv",
    "rtl/rcc_sram_1p.sv",
    "rtl/rcc_sram_2p.sv",
    "rtl/rcc_stream_distributor.sv",
    "rtl/rcc_summary_merger.sv",
    "rtl/rcc_sync.sv",
    "rtl/rcc_table_port.sv",
    "rtl/rcc_tile_array.sv",
    "rtl/rcc_tile_flatness.sv",
    "rtl/rcc_tile_position.sv",
    "rtl/rcc_tile_statistics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pixel",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fabric",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "clk_shift",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_pixel_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pelmo_rcc_tb",
    "files": [
      "model/rcc_model_pkg.sv",
      "tb/pelmo_rcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=seams",
      "+test=frames",
      "+test=backpressure",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ahb,shift_refit",
      "+test=refit_lanes",
      "+test=refit_spot,refit_throughput",
      "+test=refit_race",
      "+test=refit_reset",
      "+test=refit_converge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rcc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "rcc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pelmo_rcc/setup.tcl",
    "sdc": [
      "constraints/pelmo_rcc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
