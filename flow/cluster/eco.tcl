# Cluster ECO settings

# Repair margins against the extracted wires
# Slew and capacitance are in percent of their limits. The ECO routes every net again, which moved slack by up to
# 7 ps on another block, so setup keeps 15 ps and hold 10 ps, 7 ps of drift over the sign-off's 3 ps. The cluster
# is timed flat at sign-off, so it needs none of the margin that a block keeps for flat timing.
set slew_margin 15
set setup_margin 15
set hold_margin 10

# Detailed routing passes after the repair
set route_iterations 64

# Hold margin of the ECO at the fast corner alone
# It repairs the divided clock's registers, which the ECO leaves out.
set fast_hold_margin 10

# Buffer for the register clock pins that a clock leaf reaches only over a long wire
set clock_far_buffer BUFx12_ASAP7_75t_L
