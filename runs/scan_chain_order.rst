Scan chains stitched by the clock tree
======================================

The scan replacement stage stitches every chain in name order before placement. A shift path runs from one
flop's ``QN`` straight to the next flop's ``SI``, and where the two flops hang on different branches of the
tree, the derates act on the part of the clock path that they do not share and hold repair puts buffers in. On
release 1.2's routed layouts (engine-20 and cluster-20, rebuilt byte for byte from ``bd2aaf1``), ``make
clock-skew`` counts the hold buffers by the pins that their chains end on:

.. list-table:: Hold buffers of release 1.2, routed
   :header-rows: 1

   * - Level
     - All
     - On scan inputs
     - On data inputs
     - On macro and port pins
   * - engine (engine-20)
     - 4,478
     - 2,145
     - 1,064
     - 1,269
   * - cluster (cluster-20)
     - 6,057
     - 3,301
     - 778
     - 1,978

The clock tree stage now stitches the chains again once the tree is built and before any repair
(``flow/scripts/scan_reorder.tcl``, described in the specification's section Scan chains). The order follows a
depth-first walk of the clock tree, so that consecutive flops share a leaf net or the deepest branch they can.

Engine, at the clock tree stage
-------------------------------

Both runs started from the same placed engine, ``build/engine/place.odb`` of this flow, which has engine-20's
MD5 sum (``ece319fc...``), and ran ``flow/scripts/cts.tcl`` of the working tree; the run without the new order set
``scan_reorder_groups`` to an empty list in a copy. The counts come from ``scripts/cell_counts.tcl`` on each
stage database.

.. list-table:: Engine clock tree stage, with and without the new order
   :header-rows: 1

   * - Figure
     - Name order
     - Tree order
   * - hops between two leaf nets, of 9,092
     - 2,986
     - 753
   * - hops to a flop clocked over 5 ps later at FF
     - 88
     - 18
   * - length of the hops, Manhattan
     - 25,403 um
     - 29,857 um
   * - hold buffers
     - 3,010 (219.4 um2)
     - 1,524 (111.1 um2)
   * - of them on scan inputs
     - 1,657
     - 189
   * - on data inputs
     - 1,043
     - 1,043
   * - on macro and port pins
     - 310
     - 292
   * - worst setup and hold after repair, SS and FF
     - 0 ps violation, +14.96 ps
     - 0 ps violation, +15.00 ps

The new order halves the engine's hold buffers at this stage and leaves the data inputs' as they were. The hops
grow by 18% in length. The reordered chains shift as recorded: ``make scan-shift-engine
SCAN_ENGINE_DB=build/engine/cts.odb`` passed on all four chains (2,274 flops each, 256 bits compared).

Cluster, at the clock tree stage
--------------------------------

Trials CT-8 and CT-17 (*Cluster: clock tree trials*) start from the same placed cluster. CT-17 has the new order
and also the shortened ``sns_clk`` path, so the table is not a change of the order alone. The counts are of the
clock tree stage's own session, before the repair sessions of the other modes.

.. list-table:: Cluster clock tree stage
   :header-rows: 1

   * - Figure
     - CT-8, name order
     - CT-17, tree order
   * - hops between two leaf nets, chains 16 to 18 (12,738 hops)
     - 3,523
     - 1,298
   * - hops between two leaf nets, chain 19 (178 hops)
     - 92
     - 15
   * - length of the hops, chains 16 to 19
     - 29,395 um
     - 42,200 um
   * - hold buffers
     - 4,444 (324.0 um2)
     - 2,469 (180.0 um2)
   * - of them on scan inputs
     - 2,561
     - 459
   * - on data inputs
     - 924
     - 937
   * - on macro and port pins
     - 959
     - 1,073

The hops of the spine grow by 44% in length, about 12.8 mm of wire in all, and the trial's global route had no
overflow.

The scan shift check passed on CT-17's clock tree stage, with the placed engine of this flow as the netlist of
the four engines and the chain lengths of the scan replacement stage that made the trial's placement (2,392 s,
three simulations side by side)::

   scan: chain 16 PASS  4247 flops on clk, 5 falling-edge, delay/inversion 4246/1 against 4246/1, 256 bits compared
   scan: chain 17 PASS  4247 flops on clk, 0 falling-edge, delay/inversion 4247/1 against 4247/1, 256 bits compared
   scan: chain 18 PASS  4247 flops on clk, 0 falling-edge, delay/inversion 4247/1 against 4247/1, 256 bits compared
   scan: chain 19 PASS  179 flops on reg_clk, 0 falling-edge, delay/inversion 179/1 against 179/1, 4323 bits compared
   scan: 20 of 20 chains pass

The stage stops if a falling-edge flop would follow a rising-edge one. With the two edges swapped in a copy of
the script, the stage stopped on CT-8's database::

   scan_reorder: falling-edge flop u_sensor_if/sensor_trim\[3\]$_SDFF_NN1_ follows a rising-edge flop in chains 16 17 18

The tree-order column of the engine is the clock tree stage of a layout run of the working tree just before
``151efdd``. That tree differed from the commit in the sensor divider's code, which the engine does not run, and
in how the SLVT step recognised cells that it must leave. The run routed the engine (detailed route in about an
hour) and inserted 292 hold buffers in its ECO's repair, but the kernel's out-of-memory killer ended the ECO at
24 GB, while the cluster trial's detailed route (22 GB) and a scan shift simulation ran beside it on the 47 GB
machine::

   Out of memory: Killed process 1126 (openroad.bin) total-vm:24603956kB, anon-rss:23836140kB

So no routed engine of this flow exists yet, and the engine's routed hold-buffer count is open.
