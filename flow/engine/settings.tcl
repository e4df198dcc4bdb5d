# Engine flow settings

# Placement
# The specification allows SLVT on 28% of the cells, and placement leaves two points for the tree and hold buffers.
set place_density 0.60
set slvt_share 0.26
# The move-to-front array is the densest wiring of the engine, so placement spreads it for routing.
set place_routability 1

# Routing
# The engine keeps M6 for its supply straps and pins, so signals stop at M5.
set signal_layers M2-M5
set clock_layers M4-M5

# Clock wires
# The platform's wire estimate for clocks is far above the resistance of the upper layers that the tree uses.
set clock_rc_layer M5

# Threshold voltage recovery
# A cell moves to a higher threshold voltage only while every path through it keeps the setup margin at SS and its
# nets stay under the slew ceiling. The stage reads the ECO's extracted wires, and on engine-20 its worst setup
# before any swap read 57.53 ps, where release 1.2's sign-off read 57.5 ps. The margin is the ECO's 15 ps and 15 ps
# more, which leaves 10 ps over the project's 20 ps target for what the stage does not time, such as the shift mode
# and the flat timing of both levels. The slew ceiling keeps the ECO's 15% under the kit's 320 ps. No swap may lower
# a hold slack that then ends under the ECO's 15 ps hold margin.
set vt_setup_margin 30
set vt_max_slew 272
set vt_hold_margin 15
set vt_batch_size 1000

# Layouts of hardened blocks merged into the GDS
set gds_blocks {}
