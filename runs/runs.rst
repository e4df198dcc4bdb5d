Runs
====

Runs up to cluster-03 stop at global placement with repair_design and legalization, on the engine unless the
name says otherwise. Slack is setup slack at the SS corner with 5% derates and 30 ps uncertainty, with ideal
clocks and placement parasitics up to placement, propagated clocks after the tree, and global-route parasitics
after global routing. Hold is the worst hold slack at the FF corner with 8 ps uncertainty, from the flow's own
repair with a 15 ps margin. Overflow is the global router's. A blank is a figure that the run did not reach. Area
is cells, taps and macros, and utilization is that over the core. The flow's figures are estimates next to the
sign-off run, which extracts its own parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - utilization
     - record
   * - engine-01
     - first revision
     - stopped at check_setup
     -
     -
     -
     -
     -
     -
     -
     - engine_scan_enable.rst
   * - engine-02
     - first revision
     - placement
     - -58.8
     - -1443
     -
     -
     -
     - 12853
     - 46.8%
     - engine_threshold_voltage.rst
   * - engine-03
     - first revision
     - placement
     - -11.1
     - -31.7
     -
     -
     -
     - 12822
     - 47.3%
     - engine_threshold_voltage.rst
   * - engine-04
     - second revision
     - placement
     - -179.3
     - -4934
     -
     -
     -
     - 12883
     - 47.5%
     - engine_sram_address.rst
   * - engine-05
     - third revision
     - placement
     - -262.3
     - -4808
     -
     -
     -
     - 12878
     - 47%
     - engine_sram_address.rst
   * - engine-06
     - fourth revision
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 12908
     - 47.3%
     - engine_sram_address.rst
   * - cluster-01
     - spine first revision
     - scan replacement, floorplan check PASS
     -
     -
     -
     -
     -
     -
     -
     - cluster_floorplan.rst
   * - engine-07
     - fourth revision
     - placement, from an empty build folder (7 min 46 s with the floorplan check)
     - 0.0
     - 0.0
     -
     -
     -
     - 12908
     - 47.3%
     - engine_sram_address.rst
   * - cluster-02
     - spine first revision
     - stopped in legalization
     -
     -
     -
     -
     -
     -
     -
     - cluster_floorplan.rst
   * - cluster-03
     - spine first revision
     - placement (12 min)
     - -1703.7
     - -544896
     -
     -
     -
     - 123510
     - 86%
     - cluster_placement.rst
   * - cluster-03, retimed
     - spine first revision
     - placement, retimed with the scan_en bound
     - -416.0
     - -270022
     -
     -
     -
     - 123510
     - 86%
     - cluster_placement.rst
   * - engine-08
     - fourth revision
     - clock tree; global route stopped after 8 overflow iterations
     - 0.0
     - 0.0
     - 14.95
     - 8,511 (two iterations)
     -
     - 13571
     - 50%
     - engine_sram_columns.rst
   * - engine-09
     - fourth revision
     - clock tree; global route stopped after 21 overflow iterations
     - 0.0
     - 0.0
     - 14.90
     - 5,323 (two iterations)
     -
     - 13586
     - 50%
     - engine_sram_columns.rst
   * - engine-10
     - fourth revision
     - clock tree; global route stopped
     - 0.0
     - 0.0
     - 14.40
     - 6,405 (two iterations)
     -
     - 13593
     - 47%
     - engine_sram_columns.rst
   * - engine-11
     - fourth revision
     - clock tree; global route stopped after 25 overflow iterations
     - 0.0
     - 0.0
     - 14.02
     - 4,350 (two iterations)
     -
     - 13562
     - 47%
     - engine_sram_columns.rst
   * - engine-12
     - fourth revision
     - global route; detailed route stopped on pins off the track grid (DRT-0255)
     - 0.0
     - 0.0
     - 11.98
     - 0
     -
     - 13558
     - 47%
     - engine_sram_columns.rst
   * - cluster-04
     - spine with the pipelined table builder and the smaller combiner
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 127662
     - 85%
     - cluster_timing.rst
   * - cluster-05
     - the same
     - global route; detailed route stopped on engine pins off the track grid (DRT-0073)
     - 0.0
     - 0.0
     - -428.5
     - 0
     -
     -
     -
     - cluster_timing.rst
   * - engine-13
     - fourth revision
     - GDS; detailed route ends with 1 violation after 64 passes; first whole sign-off run
     - -24.6 (sign-off)
     - -146.9 (sign-off)
     - -2.1 (sign-off)
     - 0
     - 1
     - 13554
     - 47%
     - engine_signoff.rst
   * - cluster-06
     - spine with the pipelined table builder and the smaller combiner
     - GDS; first whole sign-off run (SIGNOFF FAIL, 19 checks pass)
     - +25.3 (sign-off)
     - 0.0 (sign-off)
     - -43.8 in shift (sign-off), func clean
     - 0
     - 0
     - 128719
     - 86%
     - cluster_timing.rst, cluster_signoff.rst
   * - cluster-07
     - spine after the size change (clock-gated dispatcher and table builder registers)
     - placement, with arrays mapped word by word in synthesis and every port buffered
     - 0.0
     - 0.0
     -
     -
     -
     - 127357
     - 85%
     - cluster_registers_ports.rst
   * - cluster-08
     - the same netlist as cluster-06
     - global route; power grid and bump map from the engines' centre lines
     - 0.0
     - 0.0
     - -197.1
     - 0
     -
     - 128553
     - 86%
     - cluster_power_grid.rst
   * - cluster-09
     - spine with TEST_CTRL and the sensor's test clock gate, and the clock-gated dispatcher and table builder
     - global route
     - 0.0
     - 0.0
     - -55.6 in func on ``scan_in[16]`` (one corner a session), test modes +12.1 in shift and +14.8 in the
       sensor domain in capture
     - 0
     -
     - 128470
     - 86%
     - cluster_test_modes.rst
   * - engine-14
     - fifth revision (word select from its own flop)
     - GDS after the first ECO; sign-off run FAIL on routing, DRC and slew made by the ECO session
     - +15.7 (sign-off)
     - 0.0 (sign-off)
     - +8.1 (sign-off)
     - 0
     - 13,853 M2 minimum-area and other markers (sign-off)
     - 13468
     - 47%
     - engine_closure.rst
   * - cluster-10
     - spine with TEST_CTRL, the sensor's test clock gate and the clock-gated dispatcher and table builder
     - global route, on engine-13's views
     - -2.0
     - -2.4
     - -18.7 at FF in a one-corner session, on ``sensor_en/SI``
     - 0
     -
     - 128514
     - 86%
     - cluster_integration.rst
   * - engine-15
     - the same
     - GDS after the ECO on engine-14's detailed route; sign-off run SIGNOFF PASS
     - +57.5 (sign-off)
     - 0.0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 13457
     - 47%
     - engine_closure.rst
   * - cluster-11
     - as cluster-10
     - global route on engine-15's views; detailed routing was cut off when its machine stopped, and no routed
       database was kept
     - 0.0
     - 0.0
     - -267.5 in the flow's two-corner sessions (the divided clock's mixed latency)
     - 0
     -
     - 127847
     - 86%
     - cluster_integration.rst
   * - engine-16
     - as engine-15
     - GDS from an empty build folder with the committed scripts; sign-off run SIGNOFF PASS
     - +57.5 (sign-off)
     - 0.0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 13457
     - 47%
     - engine_closure.rst
   * - cluster-12
     - as cluster-10
     - GDS on engine-16's views, with func hold repaired in a session of the fast corner alone; whole
       sign-off run (SIGNOFF FAIL): grid, clock slew and stale pending rows, DRC and LVS clean
     - +6.4 (sign-off)
     - 0.0 (sign-off)
     - +9.0 at FF in shift and capture, +12.7 in func (sign-off)
     - 0
     - 0
     - 127900
     - 86%
     - cluster_integration.rst
   * - cluster-13
     - as cluster-10
     - cluster-12 from its detailed route with the hold ECO's grid and clock fixes; the ECO routed every net
       to no violation, then stopped on one net without guides; not saved
     -
     -
     -
     -
     - 0
     -
     -
     - cluster_integration.rst
   * - cluster-14
     - as cluster-10
     - GDS from synthesis on engine-16's views written with their parasitics read back; whole sign-off run
       (SIGNOFF FAIL on one slew pin, a constant net); grid, clock slew, drop, DRC and LVS clean
     - +22.2 (sign-off)
     - 0.0 (sign-off)
     - +11.8 at FF in func, +4.0 at FF in shift and capture (sign-off)
     - 0
     - 0
     - 127919
     - 86%
     - cluster_integration.rst
   * - cluster-15
     - as cluster-10
     - cluster-14 from its detailed route with each constant engine pin tied locally; whole sign-off run
       SIGNOFF PASS
     - +22.6 (sign-off)
     - 0.0 (sign-off)
     - +11.9 at FF in func, +3.6 at FF in shift and capture (sign-off)
     - 0
     - 0
     - 127919
     - 86%
     - cluster_integration.rst
   * - cluster-16
     - as cluster-10
     - GDS from synthesis on engine-16's views without input loads, engine hold checks scaled by 1.10; whole
       sign-off run SIGNOFF PASS; flat timing passes at SS and FF
     - +21.2 (sign-off)
     - 0.0 (sign-off)
     - +13.0 at FF in func, +3.6 at FF in shift and capture (sign-off)
     - 0
     - 0
     - 127960
     - 86%
     - cluster_integration.rst
   * - engine-17
     - as engine-15
     - release run of ``make signoff`` at commit ``8a8a4a9`` from a clean clone; the same layout as engine-16;
       sign-off run SIGNOFF PASS
     - +57.5 (sign-off)
     - 0.0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 13457
     - 47%
     - release.rst
   * - cluster-17
     - as cluster-10
     - release run of ``make signoff`` at commit ``8a8a4a9`` on engine-17's views; the same layout as cluster-16;
       sign-off run SIGNOFF PASS; flat timing passes; the layout check ran too early in the run and passed after it
     - +21.2 (sign-off)
     - 0.0 (sign-off)
     - +13.0 at FF in func, +3.6 at FF in shift and capture (sign-off)
     - 0
     - 0
     - 127960
     - 86%
     - release.rst
   * - engine-18
     - as engine-15
     - release run of ``make signoff`` at commit ``d8630b5`` from a clean clone; the same layout as engine-16;
       sign-off run SIGNOFF PASS
     - +57.5 (sign-off)
     - 0.0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 13457
     - 47%
     - release.rst
   * - cluster-18
     - as cluster-10
     - release run of ``make signoff`` at commit ``d8630b5`` on engine-18's views; the same layout as cluster-16;
       sign-off run SIGNOFF PASS with the sensor window timed at both ends; flat timing, scan shift and the layout
       check pass; make exit status 0
     - +21.2 (sign-off)
     - 0.0 (sign-off)
     - +13.0 at FF in func, +3.6 at FF in shift and capture (sign-off)
     - 0
     - 0
     - 127960
     - 86%
     - release.rst
   * - engine-19
     - as engine-15
     - release run of ``make signoff`` at commit ``bd2aaf1`` from a clean clone, Yosys run once; the same final
       netlist as engine-18; sign-off run SIGNOFF PASS
     - +57.5 (sign-off)
     - 0.0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - 0
     - 13457
     - 47%
     - release.rst
   * - cluster-19
     - as cluster-10
     - release run of ``make signoff`` at commit ``bd2aaf1`` on engine-19's views, Yosys run once; the same final
       netlist as cluster-18; sign-off run SIGNOFF PASS with the sensor window timed at both ends; flat timing, scan shift and the layout
       check pass; make exit status 0
     - +21.2 (sign-off)
     - 0.0 (sign-off)
     - +13.0 at FF in func, +3.6 at FF in shift and capture (sign-off)
     - 0
     - 0
     - 127960
     - 86%
     - release.rst
   * - engine-20
     - as engine-15
     - release 1.2's engine rebuilt from a clean clone of ``bd2aaf1`` with ``make layout-cluster`` at 8 threads,
       to GDS; final netlist and DEF equal engine-19's by MD5 (``8224acaf...``, ``8e524144...``); not signed off
     - +57.5 (as engine-19)
     - 0.0
     - +9.6 (as engine-19)
     - 0
     - 0
     - 13457
     - 47%
     - cluster_clock_tree.rst
   * - cluster-20
     - as cluster-10
     - release 1.2's cluster rebuilt from the same clone on engine-20's views at 14 threads; not finished when this
       table was written, so its figures come with the clock baseline
     -
     -
     -
     -
     -
     -
     -
     - cluster_clock_tree.rst
   * - CT-0 to CT-8
     - as cluster-10
     - clock tree stage only, on one trial placement of the cluster with engine-20's clock tree stage views;
       release 1.2's tree (CT-0) and the new distribution (CT-1 to CT-8); ``func`` hold repair only
     -
     -
     -
     -
     -
     -
     -
     - cluster_clock_tree.rst
   * - engine-21
     - ``676c548``, the three repairs
     - detailed route with no violation (flow of ``676c548`` at 12 threads, chains in tree order); the ECO stopped
       on congestion in its incremental global route in attempts 1 and 3; attempt 2, with overflow left to the
       detailed router, detoured nets in ``u_mtf`` to setup -162.0 ps at SS, and attempt 4, from a full global
       route, read setup -25.4 ps at SS, hold +1.5 ps at FF and 68 slew misses once extracted (-17.8 ps after
       the ``vt`` stage); no views, no sign-off
     - 0.0 (global route)
     - 0.0
     - +12.0 (global route)
     - 0
     - 0
     - 13345
     - 47%
     - rtl_repairs.rst
   * - engine-22
     - ``676c548``, the three repairs
     - engine-21 from its detailed route, with the ECO repairing against its own global routes (``4076096``) and
       the ``vt`` stage lowering the threshold voltage on paths under 15 ps (``2719d7d``); GDS; sign-off run
       SIGNOFF PASS once ``runs/signoff.csv`` was recorded again, and SIGNOFF PASS with the record compared (28
       checks) in the next ``make signoff``
     - +22.8 (sign-off)
     - 0.0 (sign-off)
     - +11.5 (sign-off)
     - 0
     - 0
     - 13401
     - 47%
     - rtl_repairs.rst
   * - cluster-22
     - ``676c548``, the three repairs
     - from synthesis on engine-22's views at 14 threads (flow of ``2719d7d``) to GDS; one pin over the slew limit
       and flat timing 0.3 ps short of hold at FF across the engine boundary, so its sign-off was stopped; then
       the ``drv`` stage of ``393ea02`` on its ``vt`` database, to GDS; FLAT TIMING PASS at SS and FF; sign-off
       run SIGNOFF FAIL on equivalence and gate-level runs, from a logic connection that the clock tree stage's
       scan reordering moved
     - +18.7 (flat, SS)
     - 0.0
     - +9.1 (flat, FF)
     - 0
     - 1 after 64 passes, 0 after the ECO and after ``drv``
     - 127472
     - 86%
     - rtl_repairs.rst
   * - engine-23
     - ``676c548``, the three repairs
     - from synthesis at 12 threads with the flow of ``879eb78`` (the mended scan reordering and the core sized
       with 20% growth, 168.804 x 171.180 um, projected 47.9%); 1,696 hold buffers at the clock tree stage, global
       route with no overflow after 17 extra iterations; stopped 4 minutes into detailed routing and continued
       from its global route in the same clone; ECO with 254 hold buffers and 66 slew buffers; GDS; sign-off run
       SIGNOFF FAIL on ``record`` alone (engine-22's wire length), then SIGNOFF PASS with ``--record``
       and SIGNOFF PASS with the record compared (28 checks)
     - +31.4 (sign-off)
     - 0.0 (sign-off)
     - +14.0 (sign-off)
     - 0
     - 0
     - 13285
     - 47%
     - rtl_repairs.rst
   * - cluster-23
     - ``676c548``, the three repairs
     - from synthesis on engine-23's views at 14 threads (flow of ``dcadb56``: views with the earliest
       clock-to-output arcs at FF, ``drv`` without the hold allowance) to GDS; FLAT TIMING PASS at SS and FF; its
       first sign-off run failed one slew pin (output4419/A, 336.4 ps at SS) and the six stale ``bsd_cluster``
       rows of ``signoff/pending``; the ``slew`` stage of ``e027b7a`` gave the pin's driver its SLVT twin; GDS;
       SIGNOFF PASS with ``--record`` (28 checks) and with the record compared (29 checks); 3,116 hold buffers,
       over the clock-skew row's 3,028
     - +25.5 (sign-off)
     - 0.0 (sign-off)
     - +4.8 (sign-off)
     - 0
     - 0
     - 126049
     - 86%
     - rtl_repairs.rst
   * - engine-24
     - ``55539b5``, the RTL of ``676c548``
     - plain ``make -j2 signoff`` from a clean clone at 12 threads; the same hold, slew and ECO counts as
       engine-23 at every compared stage; sign-off run SIGNOFF PASS with the record compared (28 checks)
     - +31.4 (sign-off)
     - 0.0 (sign-off)
     - +14.0 (sign-off)
     - 0
     - 0
     - 13285
     - 47%
     - signoff_rebuild.rst
   * - cluster-24
     - ``55539b5``, the RTL of ``676c548``
     - the same run on engine-24's views at 14 threads, to GDS, the hand-off and sign-off; the same counts as
       cluster-23 at every compared stage, and the ``slew`` stage mended the same pin (336.38 ps); SIGNOFF PASS
       with the record compared (29 checks); FLAT TIMING PASS at SS and FF, scan shift and layout check pass;
       3,116 hold buffers, over the clock-skew row's 3,028
     - +25.5 (sign-off)
     - 0.0 (sign-off)
     - +4.8 (sign-off)
     - 0
     - 0
     - 126049
     - 86%
     - signoff_rebuild.rst
