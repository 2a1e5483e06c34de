# rcc_lane clock tree settings

# The kit's fanout limit of 8 binds the tree as well.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 250
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_port clk

# clk_shift comes in on the same pin in test mode
set cts_skip_clocks {clk_shift}

# hold repair margin for the change from estimated to extracted parasitics
set hold_margin 0.05

# options of the tree builder beyond the common ones
# Clock nets get no wider spacing: with it, global route ran 30 rounds, took
# the rule off one clock net, and began again, eight times in 30 minutes.
set cts_extra_arguments {-apply_ndr none}
