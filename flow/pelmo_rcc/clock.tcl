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
# is left out and the branches are balanced by hand after the tree.
# Clock nets get no wider spacing, since the global router takes that rule off
# one net per 30 congestion rounds and begins again (the lane, r15).
set cts_extra_arguments {-no_insertion_delay -apply_ndr none}
