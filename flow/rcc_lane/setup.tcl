# rcc_lane settings

# synthesis
set design_top rcc_lane
set synth_blackboxes {}
set wrapper_modules {rcc_clock_gate rcc_clock_mux rcc_shift_stagger rcc_sync}
set sync_module rcc_sync
set clock_period_ps 10000
set synth_macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# kit and macros
set macro_masters $synth_macro_masters
set hardened_blocks {}

# floorplan
set target_utilization 0.52
# From scan to the routed lane the cells grew 25.5% (r19: 784,144 um2 with scan
# to 984,120 um2), not the 18% first assumed, which left r19 at 54.70%.
set final_area_growth 0.255
# From the placed lane to the routed one the cells grew 19.25% (r24: 833,768 to
# 994,239 um2); the floorplan check projects the final area from the placement
# with it.
set placed_area_growth 0.1925
set macro_halo 10.0
set macro_pin_halo 12.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
# The top's own cells, with the registered refit and merger inputs, filled
# 89% of a 219 um spine after design repair. A spine of 330 um brings that
# near 60%, and the lanes grow longer and lower to keep the 4:1 outline. The
# top's global route then overflowed the 317.52 um spine that the lanes left
# (r21: 192,028 gcells, Metal3 at 100.6%), so the lanes grew longer again for
# a spine near 378 um. With the lane pins gathered at the root ends, the top's
# cells then crowded the middle 3 mm of that spine, about 80% of its area
# there, and global route still overflowed (r24: 79,086 gcells). A 540 um
# spine takes that near 56% for 5% more lane length.
set spine_height 540.0
set top_channel 40.0

# scan
set scan_enable_port scan_en
# scan_out is gated with this port after stitching
set test_mode_port test_mode
set scan_chains {
  {scan_in[0] scan_out[0]}
  {scan_in[1] scan_out[1]}
}
set max_chain_length 3000

# power grid
set supply_pin_layer TopMetal1

# routing
set min_routing_layer Metal2
set max_routing_layer Metal5
# The clock keeps to the upper layers, where a long trunk has less resistance.
set clock_layers Metal3-Metal5

# placement
# With the lane 38 um lower for the 540 um spine, the strip under the SRAMs is
# 343 um high. With a site of padding on each side the cells took 84% of the
# free rows, which overrode the density target (GPL-0302), and the placer
# filled the middle of the strip to 75 to 88% after the tree while the rows
# beyond the line buffer stayed at 30% (r26). Global route then left 6,072
# gcells over capacity and the detailed route 4,045 violations after six
# rounds. Without the padding in global placement the cells take 58% of the
# free rows, so the target of 0.60 holds everywhere. The legalizer keeps its
# padding.
set place_density 0.60
set global_place_padding 0

# placement repair
set buffer_port_cells 1
set max_displacement {0 0}

# routing
# Reserves as a share of each layer's tracks. Metal2 carries the cells' pin
# access, and a crowded Metal2 was most of the detailed routing time.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}
