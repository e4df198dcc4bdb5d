# Engine clock tree settings

# Tree buffers
# LVT buffers, so that the tree adds no SLVT cells. Clusters of at most 16 sinks within 20 um keep the leaf slew
# under the specification's 60 ps at typical.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 20

# Macro clock pins, each fed by its own buffer
set sram_pattern fake*
set hard_blocks {}
set block_latency 0
set block_latency_fast 0
set clocked_macros {}
set macro_clocks {}
set macro_clock_pin_names {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_buffer_delay 20
set macro_distance_cost 0.5
set macro_feed_tolerance 10

# Clock dividers, each with the clock that it makes
set clock_dividers {}

# Repair margins in ps
# Every SRAM input needs about 50 ps of hold, and flat timing reads block hold a few ps worse than the block alone.
set setup_margin 10
set hold_margin 15

# Scan chains stitched again after the tree, in groups of chains that share a shift clock
# The log counts the hops to a flop clocked over scan_late_hop ps later at the fast corner.
set scan_reorder_groups {{0 1 2 3}}
set scan_reorder_clocks {clk}
set scan_late_hop 5
