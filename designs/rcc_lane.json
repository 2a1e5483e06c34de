{
  "top": "rcc_lane",
  "files": ["rtl/rcc_pkg.sv", "rtl/rcc_blur.sv", "rtl/rcc_blur_fifo.sv", "rtl/rcc_clock_gate.sv", "rtl/rcc_compare.sv",
            "rtl/rcc_delta_e.sv", "rtl/rcc_interpolator.sv", "rtl/rcc_lab_converter.sv", "rtl/rcc_lane.sv",
            "rtl/rcc_refit_candidates.sv", "rtl/rcc_refit_sampler.sv", "rtl/rcc_simplex_locator.sv", "rtl/rcc_skid_buffer.sv",
            "rtl/rcc_sram_1p.sv", "rtl/rcc_sram_2p.sv", "rtl/rcc_table_port.sv", "rtl/rcc_tile_array.sv",
            "rtl/rcc_tile_flatness.sv", "rtl/rcc_tile_position.sv", "rtl/rcc_tile_statistics.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "pelmo_rcc_tb",
            "files": ["rtl/pelmo_rcc.sv", "rtl/rcc_ahb_slave.sv", "rtl/rcc_beat_pairing.sv", "rtl/rcc_clock_mux.sv",
                      "rtl/rcc_fabric_reset.sv", "rtl/rcc_pixel_reset.sv", "rtl/rcc_refit_engine.sv", "rtl/rcc_refit_multiplier.sv",
                      "rtl/rcc_register_file.sv",
                      "rtl/rcc_result_merger.sv", "rtl/rcc_seam_router.sv", "rtl/rcc_shift_stagger.sv",
                      "rtl/rcc_stream_distributor.sv", "rtl/rcc_summary_merger.sv", "rtl/rcc_sync.sv",
                      "model/rcc_model_pkg.sv", "tb/pelmo_rcc_tb.sv"],
            "inc": [], "data": [], "seconds": 30,
            "instance": "dut.u_lane0", "plusargs": ["+test=workload", "+test=lane_refit", "+test=frames",
                                                                "+test=refit_throughput",
                                                                "+test=seams", "+test=backpressure"]},
  "spec": "doc/lane.rst",
  "model": "model/rcc_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rcc_lane/setup.tcl", "sdc": ["constraints/rcc_lane_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
