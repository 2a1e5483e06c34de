# pelmo_rcc settings

# synthesis
set design_top pelmo_rcc
set synth_blackboxes {rcc_lane}
set wrapper_modules {rcc_clock_gate rcc_clock_mux rcc_shift_stagger rcc_sync}
set sync_module rcc_sync
set clock_period_ps 10000
# The lane's SRAM wrappers are read along with the rest of the RTL.
set synth_macro_masters {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# kit and macros
set macro_masters {}
set hardened_blocks [list rcc_lane $::env(LANE_BUILD_DIR)/rcc_lane.lef]
# The lane's Metal5 obstruction is read as one of the top's own over each
# lane, since the global router took it as a blockage of TopMetal1 as well
# (flow/lib/common.tcl, block_route_view).
set route_view_drop_layers {Metal5}

# floorplan
set outline_ratio 4.0
set max_channel 40.0
set lane_orientations {u_lane0 R0 u_lane2 MY u_lane1 MX u_lane3 R180}
set stagger_pattern u_stagger.*
set pin_layer_horizontal Metal3
set pin_layer_vertical TopMetal1

# scan
set scan_enable_port scan_en
# scan_out is gated with this port after stitching
set test_mode_port test_mode
set scan_chains {
  {scan_in[8] scan_out[8]}
  {scan_in[9] scan_out[9]}
}
set max_chain_length 3000

# power grid
set supply_pin_layer TopMetal2

# routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1
# The clock keeps to the upper layers, where a long trunk has less resistance.
set clock_layers Metal3-TopMetal1

# placement
# The kept clock muxes and the stagger take test_mode and scan_en from
# buffers of their own, so the rest of both nets is repaired like any other.
set kept_load_nets {test_mode scan_en}
# The placer sees the spine 38% full, padding included. At a target density of
# 0.60 it packed the cells into the middle third of the spine, where every
# detailed-route violation of r20 lay (x 2,500 to 4,000 um), so the top spreads
# them further. At 0.40 global placement stalled at an overflow of 0.47.
set place_density 0.50
# The refit engine's prediction (five products, their sum and the error in one
# cycle) missed setup by 5.80 ns in r24, with the engine's registers spread
# over 2.8 mm of the spine. A register in that loop would move the table write
# to the next write slot, 12 cycles after the sample register, past the 10
# allowed, so the engine is fenced for global placement, 1,500 um wide around
# the die's centre. Synthesis names the engine's output registers after the
# top's nets (the store as tbl_wdata), so they are named here too, and the
# shared multipliers then belong to the engine: 27,299 cells and 336,000 um2
# at global placement, 508,000 um2 with the placer's padding, which a fence of
# 1,100 um could not hold (GPL-0301, 101%). The fence is taken off again
# before legalization, since the legalizer's own check failed on it with an
# internal range error.
set fences {{refit {u_refit.* tbl_* sample_count* table_rdata* lane_smp_ready*} 1500.0}}
# After each setup repair, chains of four or more rebuffer cells come out again
# (flow/lib/common.tcl, remove_rebuffer_chains).
set rebuffer_chain_min 4

# placement repair
# Every port gets a buffer. Those of the stream and result pins over the lanes
# go into the spine's outermost row under their pin (flow/lib/place.tcl), and
# repair buffers placed over a lane may move up to a lane's height to reach
# the spine.
set buffer_port_cells 1
set edge_port_blocks {rcc_lane}
set max_displacement {300 1000}

# routing
# Reserves as a share of each layer's tracks. Metal2 carries the cells' pin
# access, and a crowded Metal2 was most of the detailed routing time. Every
# horizontal net between the top's logic and the lanes runs in the spine, and
# with half of Metal3 reserved it was 110% used there (r16), so the top keeps
# less of it back than the lane. At 0.3 the spine's middle kept 4,313 gcells
# over capacity after global route (r33), and a trial at 0.15 on r29's
# placement cut the spine's share from 4,347 to 642 (r30).
set route_adjustments {Metal2 0.65 Metal3 0.15 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# supply taps on the TopMetal2 straps, three on each long edge for each rail,
# each as long as its 30 um strap is wide
set supply_tap_table $::env(FLOW_DIR)/pelmo_rcc/taps.csv
set tap_length 30.0
