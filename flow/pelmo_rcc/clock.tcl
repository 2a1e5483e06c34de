# pelmo_rcc clock tree settings

# The kit's fanout limit of 8 binds the tree as well.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}

# Each lane's clock comes from its own mux output, and the stagger sits fixed at
# the west end of the spine.
set clock_mux_pattern u_clock_mux_*

# clk_shift reaches the same mux outputs as the functional clocks
set cts_skip_clocks {clk_shift}

# hold repair margin for the change from estimated to extracted parasitics
set hold_margin 0.05

# Balancing the latency of clk_pixel across the lane and top mux outputs
# stopped the tree builder (ORD-2018), so the hardened lanes' insertion delay
# is left out of the tree, and the skew between the lanes' registers and the
# top's is left to timing repair.
# Clock nets get no wider spacing, since the global router takes that rule off
# one net per 30 congestion rounds and begins again (the lane, r15).
set cts_extra_arguments {-no_insertion_delay -apply_ndr none}

# In capture the lanes' clk_shift passes the feed buffers on the stagger's
# group outputs (below), about 2 ns at slow, and the lanes' registers were
# clocked that much after the top's (r27: capture hold -1.08 ns, top seam
# registers into u_lane3/seam_hi_in_data). Delay cells on group 0, the top's
# own clk_shift at its two clock muxes, restore the lanes' func offset from
# the pixel registers, and the fabric tree follows the pixel tree below.
set test_clock_top_pins {u_clock_mux_pixel.u_cell/A1 u_clock_mux_fabric.u_cell/A1}
set test_clock_block_pins {u_lane*/clk}
set test_clock_top_delay_limit 8

# In the test modes clk_shift reached the fabric tree's registers 3.1 ns before
# the pixel tree's (r20, mean 2.85 against 5.99 ns at slow), since the fabric
# tree is shallow and its mux stands next to the clk_shift port. Hold repair
# then put 3.4 ns of delay cells on the AHB words, which are also functional
# crossings into the refit engine, and broke their 10 ns bound. Delay cells on
# the fabric mux's clk_shift input close the gap to within half a cell instead.
set test_clock_early clk_fabric
set test_clock_late clk_pixel
set test_clock_delay_pin u_clock_mux_fabric.u_cell/A1
set test_clock_delay_cell sg13g2_dlygate4sd3_1
set test_clock_delay_step 0.6
set test_clock_delay_limit 12

# The stagger's group clocks reach the lane clock muxes, which the placer puts
# near the lanes, up to 4 mm away. They carry clk_shift alone, which the tree
# builder does not see, and r24's select outputs drove up to 954 fF.
set clock_feed_drivers {u_stagger.g_group*.u_select.u_cell}
set clock_feed_distance 400.0

# The top's own clk_shift went from the west port to the pixel clock mux near
# the die's centre as one unbuffered wire: 626 fF with the stagger's cells on
# it, 0.99 ns and a 0.85 ns slew at slow in r27, and an estimate of 3 ns
# before routing, which no balance could be judged on. It gets the same
# buffers as the lanes' group clocks.
set clock_feed_loads {u_clock_mux_pixel.u_cell/A1}
