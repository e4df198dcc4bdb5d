# Cluster clock tree settings

# Tree buffers
# LVT buffers, so that the tree adds no SLVT cells. Clusters of at most 16 sinks within 20 um keep the leaf slew
# under the specification's 60 ps at typical.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 20

# Macro clock pins, each fed by its own buffer
set sram_pattern fake*
# The engine's own tree delays its registers by the late mean latency recorded with its views at SS and FF.
set hard_blocks {bsd_engine}
set block_latency [string trim [read [open $build_dir/../engine/views/bsd_engine_ss_latency.txt]]]
set block_latency_fast [string trim [read [open $build_dir/../engine/views/bsd_engine_ff_latency.txt]]]
# The sensor's clock pin is held off the sensor clock's tree and fed at its registers' mean arrival.
set clocked_macros {thermal_sensor}
set macro_clocks {thermal_sensor sns_clk}
set macro_clock_pin_names {clk rclk wclk CLK}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_buffer_delay 20
set macro_distance_cost 0.5
set macro_feed_tolerance 10

# Clock dividers, each with the clock that it makes and the test clock gate ahead of its mux
set clock_dividers {u_sensor_if/divided_clk* sns_clk u_sensor_if/u_sns_test_gate/u_icg}
# The divided clock's path: the divider's master, and the threshold voltage of the cells from it through the
# divided clock's one tree buffer. SLVT there takes about 90 ps off the divided clock at SS, for four cells.
set divider_master SDFHx4_ASAP7_75t_SL
set divided_clock_vt SL

# Repair margins in ps
# Every SRAM input needs about 50 ps of hold, and flat timing reads block hold a few ps worse than the block alone.
set setup_margin 10
set hold_margin 15

# Engine clock branches
# One repeater at the port drives the trunk to the centre buffer, 2 um clear of the sensor's keep-out. A delay
# buffer beside the centre adds 25 to 50 ps at SS, as its load goes, so the trim stops within 10 ps or at the
# buffer that crosses zero.
set block_branch_buffer BUFx24_ASAP7_75t_L
set block_side_buffer BUFx16f_ASAP7_75t_L
set block_leaf_buffer BUFx12_ASAP7_75t_L
set block_branch_step 200.0
set block_branch_clearance 2.0
set block_trim_buffer BUFx4_ASAP7_75t_L
set block_trim_tolerance 10.0
set block_trim_limit 12

# Scan chains stitched again after the tree, in groups of chains that share a shift clock
# The log counts the hops to a flop clocked over scan_late_hop ps later at the fast corner.
set scan_reorder_groups {{16 17 18} {19}}
set scan_reorder_clocks {clk reg_clk}
set scan_late_hop 5
