# Layout settings of pot_trigger from the clock tree on

# Clock tree
# The trunk runs up the gap between planes 2 and 3 from the clk pin to the
# centre of the die, with a buffer at each step. Its nets and the upper
# levels of the tree stay on Metal4 and Metal5, the least resistive layers
# below the grid.
set trunk_buffer sg13g2_buf_16
set trunk_step 300.0
set upper_clock_layers Metal4-Metal5
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_buffer_distance 200.0
set clock_skew_limit 0.3

# The builder takes one cluster size for the whole tree. Six sinks a leaf
# leave room on the arbiter's leaves for the flops of the second stepping
# within the fanout limit of 8.
set leaf_sinks 6
set arbiter_leaf_sinks 6

# Each delay cell at the root of the AXI tree adds about this much at the
# slow corner.
set axi_delay_cell sg13g2_dlygate4sd3_1
set axi_delay_step 0.5

# Timing repair
# The SRAM clock pins take the constraints' 0.05 ns of hold uncertainty and
# 0.1 ns of margin.
set sram_hold_uncertainty 0.15
set hold_margin 0.02

# Routing
# Metal2 at 0.65, Metal3 at 0.5 and 0.15 above left 818 tracks of overflow
# along the SRAM pin edges, and 0.2 on every layer left none beyond the
# tracks.
set route_layer_adjustment 0.2
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
set route_time_limit 3600
