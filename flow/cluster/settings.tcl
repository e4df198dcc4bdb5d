# Cluster flow settings

# Placement
# The specification allows SLVT on 28% of the cells, and placement leaves two points for the tree and hold buffers.
set place_density 0.60
set slvt_share 0.26
# The spine routes with a third of its tracks in use, so placement spends no time on routability.
set place_routability 0
# Every port gets a buffer of its own next to its pin, which repair_design then sizes.
set port_buffer BUFx2_ASAP7_75t_L

# Routing
# M8 and M9 carry the supply mesh, so signals stop at M7.
set signal_layers M2-M7
set clock_layers M4-M7

# Clock wires
# The platform's wire estimate for clocks is far above the resistance of the upper layers that the tree uses.
set clock_rc_layer M7

# Threshold voltage recovery
# A cell moves to a higher threshold voltage only while every path through it keeps the setup margin at SS and its
# nets stay under the slew ceiling. The margin is the engine's, the ECO's 15 ps and 15 ps more. The cluster's worst
# setup is below it (+21.2 ps at release 1.2's sign-off), so the design's worst slack may not drop at all, and only
# cells with 30 ps to spare move. The slew ceiling keeps the ECO's 15% under the kit's 320 ps. No swap may lower a
# hold slack that then ends under the ECO's 15 ps hold margin.
set vt_setup_margin 30
set vt_max_slew 272
set vt_hold_margin 15
set vt_batch_size 1000

# Layouts of hardened blocks merged into the GDS
set gds_blocks [list $build_dir/../engine/final/bsd_engine.gds]
