# rcc_lane clock tree settings

# The kit's fanout limit of 8 binds the tree as well.
set cts_cluster_size 8
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_port clk
