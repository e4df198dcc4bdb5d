Cluster: first run with every cluster change together
=====================================================

cluster-10 took the present spine RTL (the clock-gated dispatcher and table builder, TEST_CTRL and the sensor's
test clock gate) through synthesis, the floorplan, the new grid, scan, placement with every port buffered, the
clock tree with its ``capture`` and ``func`` sessions, and global routing. It read the views of the routed
engine-13, since engine-14 was still routing, so it is a trial of the cluster's own changes and not the layout to
hand over.

.. code-block:: text

   flow: u_sensor_if/u_sns_test_gate/u_icg clocked from clknet_macro_0 beside the divider
   flow: cts in capture after repair      worst slack min 15.00
   flow: cts in func after repair         worst slack max 6.04
   global route: overflow 0 on every layer, WNS -1.96 ps, TNS -2.43 ps, 128,514 um2 (86%)

The flow's two-corner sessions read func hold as -271 ps, which is the divided clock's mixed latency and not a
path. A session with only the fast corner loaded, on the global routes, reads func hold at -18.7 ps on one
endpoint, ``u_sensor_if/sensor_en/SI``, which chain 16's scan input reaches at the falling ``sns_clk`` edge, and
+11.4 ps or more everywhere else. The flow does not repair that endpoint, because its own sessions read the path
257 ps short and give up (RSZ-0064). It stands as the first thing to judge when the cluster is routed.

Detailed routing was stopped, because engine detailed routing needed the memory, and the cluster is to be laid
out again on the views of the routed engine.

cluster-11 is the same flow on engine-15's views. The engine's outline moved with its RTL change, and the
cluster's stages had not counted the engine's views among their inputs, so ``make`` went on from the old
floorplan until the views were added to every cluster stage's inputs. From the new floorplan (die 420.012 x
356.940 um) it reached global routing with no overflow, setup met in the flow's sessions and 127,847 um2 of
cells and macros (86% of the core).

cluster-12
----------

cluster-11's detailed route was cut off with its machine, and the next machine began with an empty build folder.
cluster-12 is the cluster laid out from the same RTL on engine-16's views (the same die, 420.012 x 356.940 um),
with one change to the clock tree stage: after the ``capture`` session and before the last ``func`` session, a
session that loads the fast corner alone repairs func hold (``func@fast`` in ``REPAIR_MODES_cluster``). With two
corners loaded, the divided clock takes the slow latency up to its divider at FF, and the flow's sessions read
func hold at about -200 ps where one corner reads -29.5 ps. The new session found the real misses and mended them::

   flow: cts in func before repair        worst slack min -29.49     (fast corner alone)
   [INFO RSZ-0046] Found 117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 97 hold buffers.
   flow: cts in func after repair         worst slack min 15.00

Global routing then ended with no overflow, setup met in the flow's two-corner session, and 127,854 um2 of cells
and macros (86% of the core). An openroad session of the fast corner alone on the global-route database, with the
global router's parasitics, reads func hold at +8.2 ps, worst on a combiner lane's scan input,
where cluster-10 read -18.7 ps on ``u_sensor_if/sensor_en/SI``.

The flow's ``capture`` session reads setup -694 ps from ``scan_en`` into the SE pins of the falling-edge sensor
registers. The flow leaves ``scan_en`` free so that one graph holds both test modes, and that path runs through
the 2.1 ns ``scan_en`` buffer tree into a half cycle. The sign-off's ``capture`` and ``shift`` modes hold
``scan_en`` at 0 and 1, so the path is not timed there, and the flow repairs only hold in ``capture``.

The two-corner sessions of the clock tree stage and global routing inserted 3,820 and 717 hold buffers. How many
of them sit on sensor-domain paths that only the mixed latency made short was not counted.

cluster-12's first detailed route was killed by the kernel for want of memory (``Out of memory: Killed process
... openroad.bin ... anon-rss:20367140kB``) about 13 minutes in, when a trial of the hold ECO on the engine's
database and the engine's sign-off run shared the machine with it. It was started again alone, beside no other
layout session, at 8 threads. Its first pass took about 30 minutes and left 20,197 violations, four times the
engine's pass time, and its second pass stood at 60% with 2,157 violations after 68 minutes in all. It was stopped there
so that the project lands between runs, and no routed database was saved::

   [INFO DRT-0199]   Number of violations = 20197.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 2157 violations.
       elapsed time = 00:08:28, memory = 22664.94 (MB).

In the next session the detailed route was started again from the saved global routes, alone on the machine, at
14 threads. It took 59 minutes and 61 passes (the first one left the same 20,197 violations as at 8 threads), at
a peak of 26.7 GB, and ended with two markers that no later pass cleared::

   [INFO DRT-0199]   Number of violations = 2.
   violation type: Metal Spacing
           srcs: net:seg_end net:VDD
           bbox = (194.7360, 316.7330) - (194.7600, 316.7890) on Layer M5

Both sit on the notch's south edge, where the grid's M5 stripes end 0.11 um below the segment input pins. The
router's via at each pin comes within 0.06 um of the stripe's last via stack, and on ``seg_end`` and
``seg_hdr_space[6]`` the pin lies on the stripe's line. The grid stage is not changed for this run, since that
would lay the cluster out again from the grid on. The hold ECO instead ends each such stripe at its via stack one
row lower, which it found at six stripe ends (three vias each) beside four ports. The top row's rail is still fed
by the stripes on either side, 5.4 um away.

The ECO stages were rearranged on this database. An ECO that routed only the touched nets and the nets of the
cells beside them was tried first. Its repair read hold +6.9 ps at FF without the divided clock and inserted 632
hold buffers, with 2 buffers and 5 resized cells for slew. Its route of 10,849 nets had 18,410 violations after the
first pass, about as many as a full route, and stopped in the third pass on a pin without access point::

   [ERROR DRT-1231] Pin u_combine/g_lane\[0\].u_lane/beat_data\[134\]$_DFF_P_/SI does not have access point

So the hold ECO at the fast corner alone (``flow/scripts/eco_hold.tcl``) now comes first. It reads the routed
database with the parasitics extracted for the ECO, repairs hold to a 10 ps margin, places its buffers, shortens
the stripe ends and routes the new nets globally. The cluster's ECO (``flow/scripts/eco_cluster.tcl``, the
engine's ECO with two changes) then starts from it, leaves hold into ``sns_clk`` registers out of its two-corner
repair, and routes every net again once. The engine's ECO script and stamps are unchanged. On cluster-12 the hold
ECO read::

   worst slack min 6.53
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   flow: 6 supply stripe ends shortened

The finishing stage loads the stage that make names before it. The engine's finishing stage ran again after that
change and wrote the same database byte for byte, so its GDS and views were not made again.

The ECO (two-corner, without ``sns_clk`` hold) then read setup met and hold +10.2 ps before its repair, inserted
622 hold buffers, 2 slew buffers and 5 resized cells, and routed every net again in 8 passes to no violation. The
finishing stage and the GDS followed.

cluster-12 sign-off
-------------------

``signoff run signoff/bsd_cluster.toml -j 8`` on cluster-12 took 57 minutes and ended SIGNOFF FAIL::

   FAIL  grid         7 of 9 items passed, 188 s
           fail connected/VDD: 3 pins and shapes are cut off: M3 (194.655um, 316.693um) - (194.745um, 316.727um), ...
   FAIL  clocks       24 of 29 items passed, 1023 s
           fail slew/func/TT: 128.35 ps (at most 60), u_regs/address_q[11]$_DFF_P_/CLK; 12 of 12920 pins over
   OPEN  ir           1 of 3 items passed, 1036 s
           error drop/VDD: VDD is not in one piece; see the check grid
   PASS  drc          3 of 3 items passed, 3381 s
   SIGNOFF FAIL bsd_cluster (not signed off): 21 passed; failed: rtl, macros, grid, slack, clocks, electrical, levels, record; open: ir

The other failures are pending rows under which nothing failed any more, and ``record``, whose figures are still
cluster-06's. Those rows were removed: port buffers, shift hold, port skew in ``shift`` and ``capture``, the
engine's LEF, the RTL register and macro pairing, and ``levels``. What the run measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - cluster-06
     - cluster-12
   * - setup slack at SS (func)
     - +25.3 ps
     - +6.4 ps
   * - hold slack at FF
     - -43.8 ps (shift)
     - +9.0 ps (shift and capture), +12.7 ps (func)
   * - port skew
     - 518 ps
     - 121 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - LVS
     - pass
     - pass
   * - power at TT on the workload
     - 193.0 mW
     - 190.8 mW
   * - die
     - 150,682 um2
     - 149,919 um2

Two causes were found, each fixed in the hold ECO:

* The grid check found the M3 fill shapes of the six via stacks that the hold ECO had taken off, left behind with
  no connection. The stripe step now takes off the DRCFILL shapes of each stack with its vias.
* The clock check read 128 ps of slew at TT on 12 register port clock pins against 60 ps. They hang at the end of
  two ``reg_clk`` leaf nets (``clknet_4_0__leaf_reg_clk`` and ``clknet_4_13__leaf_reg_clk``) whose BUFx24 drivers
  the tree placed about 100 um east of them in the channel between the engines. The hold ECO now moves register
  clock pins that a leaf reaches over 80 um onto a BUFx12 at their centre. On the finished database it found
  exactly these two leaves and 9 and 3 registers. The next farthest leaves, at 58 um, meet the limit.

The drop could not be analysed while the grid was in pieces, so the cluster's drop stays unmeasured on a routed
layout. The project's own checks on engine-16 and cluster-12:

* ``make flat-timing``: setup +6.4 ps at SS. Hold -35.3 ps at FF (-7.6 ps at SS) from ``scan_in[6]`` into the
  first scan flop of ``u_engine1``, and -16.2 ps at FF from the dispatcher into ``u_engine1/bs_data_q``, 10
  endpoints, all into ``u_engine1``. The cluster-level sign-off times the same ``u_engine1/scan_in[2]`` pin at
  +33.9 ps through the engine's Liberty view. ``make clock-skew`` puts the boundary registers of ``u_engine1`` 68.9
  ps after the spine mean at FF, against 45.5 to 48.3 ps for the other three. At the clock tree stage ``u_engine1/clk`` was fed
  from ``clknet_1_1_0_clk`` at 161.1 ps against a target of 138.6 ps, 76.6 um away, because the feed weighs
  distance at 0.5 ps a micron. ``u_engine0`` and ``u_engine2`` were fed 10.5 ps late and ``u_engine3`` 12.1 ps early.
  That accounts for part of the gap between the view and the flat netlist; the rest was not found in this run::

     flow: u_engine1/clk fed from clknet_1_1_0_clk at 161.1 ps for 138.6 ps, 76.6 um away
* ``make clock-skew``: measured, no bar.
* ``make sensor-window``: pass at SS, TT and FF, at least 13.32 ns of setup slack and 1.787 ns of hold slack.
* ``make check-layout``: SLVT, utilization, the sensor keep-out and ``VDD_SNS`` pass; the drop of both levels is
  unknown because the cluster's drop was not analysed.
* The scan shift simulation (``make scan-shift-cluster`` on the finished databases of engine-16 and cluster-12):
  20 of 20 chains pass, in 28 minutes at three jobs.

cluster-13
----------

cluster-13 is cluster-12 from its detailed route on, with the two fixes above in the hold ECO, followed by the
ECO's route of every net again.
Its hold ECO moved 9 and 3 register port clock pins onto two new BUFx12 buffers, placed 6 hold buffers and took
the six stripe ends off with their M3 fill. The ECO then inserted 622 hold buffers, 2 slew buffers and 5 resized
cells, and routed every net again to no violation in 63 minutes, but stopped on its own check afterwards::

   [INFO DRT-0199]   Number of violations = 0.
   Error: eco_cluster.tcl, 87 eco: nets are left unrouted

The database was not saved. Of 58,529 signal nets in the hold ECO's database, one had no global route:
``clock_far_net_1``, the net of one new clock buffer. ``insert_buffer`` had made it before the hold ECO called
``global_route -start_incremental``, so incremental global routing never took it up, and the detailed router
left it unrouted. The hold ECO now starts incremental global routing before the clock split and stops on any
signal net without guides. Run again, it ended in 53 seconds with every net guided. The ECO, the finishing stage
and the sign-off run of cluster-13 did not run in this session.

Timing views without parasitics
-------------------------------

The 69 ps between the flat hold slack into ``u_engine1`` (-35.3 ps) and the cluster-level one through the engine's
Liberty view (+33.9 ps) came from the views. ``views.tcl`` extracted the routed engine with ``extract_parasitics``
and wrote the SPEF, but did not read it back; extraction alone annotates no net for the timer, which then times
every net with its pin loads only. A session on engine-16's finished database at FF, with the same libraries and
constraints, gives::

   extraction alone:        mean clock arrival 142.1 ps   report_parasitic_annotation: 51922 unannotated drivers
   SPEF read back:          mean clock arrival 197.8 ps
   scan_in[2] -> u_mtf/list[495] hold at the engine's port, FF:  -15.5 ps without wires, +7.3 ps with them

So every engine view so far (the clock latency file that the cluster's tree balances against, and each arc of
the three Liberty files) and the mode SDCs and the sensor-window check were timed without wires. The engine's
mean clock arrival is 311.3 ps at SS, 239.1 at TT and 197.8 at FF with the wires, against 238.7, 176.8 and 142.1
written before; the FF hold arc of ``scan_in[2]`` went from 129.2 to 147.4 ps (fall). The engine's sign-off,
which extracts on its own, is not affected.

``flow/scripts/parasitics.tcl`` now writes the SPEF, reads it back and stops the session if any driver with loads
is without parasitics (307 drivers without loads, the clock tree's dummy loads and one unused port, have none).
``views.tcl``, ``mode_sdc.tcl`` and ``scripts/sensor_window.tcl`` use it. ``make parasitics-fault`` times the
engine on extraction alone and passes only when the check stops on it (51,615 drivers named). Every cluster stage
reads the engine's views, so the cluster is laid out again from synthesis (cluster-14).

cluster-14
----------

cluster-14 is the cluster laid out from synthesis on engine-16's views written again with their parasitics read
back (commit ``1ca0d7a``, with the hold ECO's grid and clock fixes of cluster-13). It ran alone at 14 threads
from 00:05 to 02:50 UTC.

The engine's latency is now 311.3 ps at SS, so the clock tree stage aimed the engines' clock pins at 67.1 ps,
where it had aimed them at 138.6 ps on the views without wires. No tree net is that early within reach, so the
engines are fed late, ``u_engine3`` through the buffer that feeds ``u_engine1``::

   flow: registers' mean clock arrival 398.4 ps
   flow: u_engine0/clk fed from net4412 at 86.4 ps for 67.1 ps, 67.8 um away
   flow: u_engine1/clk fed from net4412 at 86.4 ps for 67.1 ps, 178.0 um away
   flow: u_engine2/clk fed from net4412 at 86.4 ps for 67.1 ps, 75.3 um away
   flow: u_engine3/clk fed from clknet_macro_2 at 132.4 ps for 67.1 ps, 80.1 um away

Global routing ended with no overflow, WNS -2.71 ps and TNS -3.85 ps in the flow's two-corner session, and one
slew miss (``u_tables/_1744_/Y``, 456 ps), which the ECO repairs. Detailed routing took 58 minutes at a peak of
27.1 GB and again left the two M5 markers under the notch pins. The hold ECO moved 2 and 10 register port clock
pins onto new buffers, inserted 81 hold buffers and shortened the six stripe ends; one engine input stayed 0.08 ps
short of hold in its fast-corner session. The ECO then read setup met and hold +10.0 ps, repaired 44 slew and 4
capacitance misses (3 resized, 7 buffers) and inserted 704 hold buffers to its 15 ps margin (worst endpoint before
the repair ``u_engine1/bs_data[32]``; where the rest sit was not counted), and routed every net again to no violation in 54
minutes at a peak of 28.7 GB. Cells and macros cover 127,919 um2 (86% of the core).

cluster-14 sign-off
-------------------

``signoff run signoff/bsd_cluster.toml -j 8 --record`` on cluster-14 took 56 minutes, beside the cluster views,
the project's checks and the scan shift simulation, and ended SIGNOFF FAIL on one pin::

   FAIL  electrical   16 of 19 items passed, 509 s
           fail slew/func/SS: 1 pins over; worst u_tables/_1744_/Y 0.4255 ns (at most 0.32)
   PASS  grid         9 of 9 items passed, 207 s
   PASS  clocks       27 of 27 items passed, 933 s
   PASS  ir           3 of 3 items passed, 1131 s
   PASS  drc          3 of 3 items passed, 3369 s
   SIGNOFF FAIL bsd_cluster (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, among them:

* slack: setup +22.2 ps at SS in func; hold +11.8 ps at FF and +30.4 ps at SS in func, +4.0 ps at FF in shift and
  capture (``rst_n`` into its synchronizer); port skew 20.8 ps on ``clk`` at SS against 55.6 ps;
* clocks: slew 36.9 ps at TT at most against 60 ps, so the clock split of the hold ECO holds;
* grid: every supply pin and shape connected, so the fill shapes now go with their via stacks;
* ir: static drop VDD 0.73%, VSS 1.23%, ``VDD_SNS`` 0.16% against 1.5%;
* DRC 0 markers, LVS, routing (0 opens, shorts or violations), levels, macros, rtl, gatesim, mutants, power
  (190.7 mW on the workload at TT) and the goals (die 149,919 um2).

``--record`` wrote the run's 14 figures to ``runs/signoff.csv``; the record check compares nothing in such a run.

The pin over is the output of a BUFx2 that synthesis put between a TIELO and ``tbl_addr[7]`` of all four
engines, a constant 0, with 45 fF of engine pin load 80 um apart. The repair leaves a constant net alone, since it
carries no timing, and on cluster-12's placement the same net had met the limit. The hold ECO now ties each
engine pin that takes a constant from a TIELO of its own in the channel beside it (cluster-15).

The project's checks on engine-16 and cluster-14:

* ``make flat-timing``: FAIL at FF. Setup +22.2 ps and hold +22.0 ps at SS, setup +333.3 ps at FF, but hold
  -8.3 ps at FF (TNS -87.1 ps) on 43 spine-to-engine endpoints (``u_engine1`` 34, ``u_engine3`` 7, ``u_engine0`` 1,
  ``u_engine2`` 1), worst ``u_regs/u_core/ctl_abort[13]`` into ``u_engine3/ctl_abort_q[1]``. On cluster-12 it was
  -35.3 ps. The cluster's ECO repaired hold through the engine's views to 15 ps, so the views still read the
  worst pins some 23 ps more slack than the flat netlist; that rest is not explained.
* ``make clock-skew``: the engines' boundary registers arrive 16 to 92 ps after the spine's port registers at FF
  (``u_engine2`` 15.9, ``u_engine0`` 35.7, ``u_engine1`` 65.2, ``u_engine3`` 91.7) and 18 to 126 ps at SS. The
  order follows the feeds above: the tree has no net near 67 ps within reach, and ``u_engine3`` hangs behind
  ``u_engine1``'s feed buffer.
* ``make check-layout``: PASS, with the drop of both levels 1.578% (engine 0.344%, cluster 1.234%) against 2%,
  SLVT 18.7% and 23.0%, engine utilization 47.1%.
* ``make sensor-window``: PASS at SS, TT and FF, now with the parasitics read back (at least 13.30 ns of setup
  slack and 1.793 ns of hold slack).
* ``make scan-shift-cluster`` on the finished databases of engine-16 and cluster-14: SCAN SHIFT PASS, 20 of 20
  chains, in 27 minutes at three jobs.

cluster-15
----------

cluster-15 is cluster-14 from its detailed route on, with the hold ECO of commit ``6f1d904``. The hold ECO found
the one constant net with engine loads and tied its four pins::

   flow: tbl_addr\[7\] tied at 4 macro pins by tie cells of their own
   flow: 87 new or resized cells

The ECO then repaired as on cluster-14 (7 slew buffers, 3 resized cells, 704 hold buffers) and routed every net
again in 8 passes to no violation in 62 minutes at a peak of 29.4 GB, beside the end of cluster-14's
sign-off run and its checks. Cells and macros cover 127,919 um2 (86% of the core).

cluster-15 sign-off
-------------------

``signoff run signoff/bsd_cluster.toml -j 14 --record`` on cluster-15 took 37 minutes (the CI trial of ``a6fb238``
ran beside it at the lowest priority) and ended SIGNOFF PASS::

   PASS  electrical   19 of 19 items passed, 695 s
   PASS  slack        54 of 54 items passed, 700 s
   PASS  drc          3 of 3 items passed, 2219 s
   SIGNOFF PASS bsd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +22.6 ps at SS in func; hold +11.9 ps at FF in func and +3.6 ps at FF in shift and capture (``rst_n`` into
its synchronizer); port skew 21.1 ps on ``clk`` at SS; clock slew 36.1 ps at TT; worst slew 309.3 ps at SS against
320 ps; static drop VDD 0.73%, VSS 1.23%, ``VDD_SNS`` 0.16%; DRC 0; power 190.7 mW. ``--record`` wrote its 14
figures to ``runs/signoff.csv``. ``make check-layout`` then passed on engine-16 and cluster-15 (drop of both levels
1.578%, SLVT 18.7% and 23.0%, engine utilization 47.1%, the sensor keep-out and ``VDD_SNS``). Flat timing, the
cluster's views and the scan shift simulation were not run on cluster-15 in this session.

Engine view pin loads and derates
---------------------------------

The gap between the cluster's run and the flat session was traced on the worst flat path of cluster-14, from
``u_regs/u_core/ctl_abort[13]`` into ``u_engine3``. On cluster-15 the sign-off's session reads that pin +43.0 ps of
hold slack and the flat session -8.3 ps. Two faults of the engine's timing views account for it.

The first is load. The engine's constraints load every input with 10 fF for the cluster's wire, and
``write_timing_model`` adds that load to the pin's capacitance, even when ``set_load 0`` follows it. Each engine
input therefore read 10 fF more in the cluster than it has (the clock pin 24.5 fF against 14.5 fF). On this pin
the cluster saw 31.1 fF at the end of its wire instead of 20.4 fF, so the wire took 82.4 ps with 276 ps of slew at
FF, where the flat netlist has about 12 ps::

   view, cluster-15   276.4   82.4  367.8 v u_engine3/ctl_abort[1] (bsd_engine)
   engine alone, FF   ctl_abort[1]: pin capacitance 0.441-0.577, wire capacitance 0.242, total 0.683-0.819

The second is derating. ``write_timing_model`` sets the derates aside, so the hold constraint of a view is the
engine's clock latency less its input path with no on-chip variation: 198.4 - 59.0 + 5.5 = 144.9 ps at
``ctl_abort[1]``, exactly the view's value. With the derates the engine needs 157.8 ps there, 12.9 ps more.

The view session now reads the constraints without the input load line, which gives 0.75 fF at ``ctl_abort[1]``
and 13.6 fF at ``clk`` in the new SS view, and the cluster's constraints scale the engine views' hold constraints
by 1.10 (``set_timing_derate -cell_check -early``), 14.5 ps at this pin. The scale covers every pin whose input
path is shorter than a third of the engine's latency, and a longer path has that much more slack. The setup
constraints are left as written, since the boundary has at least 154 ps of setup slack in the flat session.
With the new views and constraints, the sign-off's session reads cluster-15's worst engine pin at -26.7 ps
(``u_engine3/tbl_data[76]``), against -16.0 ps for the worst boundary path in the flat session, so the views now
read slightly less slack than the netlist. The engine's layout is unchanged, but every cluster stage reads its
views, so the cluster is laid out again from synthesis (cluster-16).

Flat timing with whole boundary nets
------------------------------------

OpenSTA keeps one parasitic network a net and keys it on the top-level net. With each engine's SPEF read under
its instance, the wire inside an engine from its pin to the first cells had no parasitics, and the annotation
report listed 1,040 drivers with loads missing. Those loads arrived early, data into an engine and the engine's
own clock alike. ``scripts/stitch_spef.tcl`` now writes each cluster net that reaches an engine pin as one net,
joining the engine's port net at the pin, and the flat session reads those nets after the rest. A load inside an
engine that is still unannotated stops the session; the first trial stopped there on 48 loads, when the engine's
names kept the sign-off SPEF's ``|`` divider. On cluster-15 and engine-16 from their sign-off runs, at FF::

   flat_timing: read 1268 engine pins joined to their cluster nets (82 s)
   flat_timing: parasitics: 0 drivers miss some of their loads, 0 of those loads inside engines
   flat_timing: hold at fast: WNS -16.0 ps, TNS -834.4 ps

So cluster-15's boundary was 16 ps short of hold at FF, not 8 ps as cluster-14 read without the engines' wires.

cluster-16
----------

cluster-16 is the cluster laid out from synthesis on engine-16's views without the input loads and with the
engines' hold constraints scaled by 1.10 (commits ``0e0b563`` to ``b65df20``). It ran alone at 14 threads from
06:22 UTC, beside a CI trial at the lowest priority. The clock pins were fed as before, since the feed logic did
not change::

   flow: registers' mean clock arrival 399.4 ps
   flow: u_engine0/clk fed from net4133 at 85.8 ps for 68.1 ps, 69.3 um away
   flow: u_engine3/clk fed from clknet_macro_2 at 124.2 ps for 68.1 ps, 80.1 um away

Global routing ended with no overflow and setup met in the flow's two-corner session after inserting 305 hold
buffers. Detailed routing took 56 minutes at a peak of 27.1 GB and again left the two M5 markers under the notch
pins. The hold ECO tied the four ``tbl_addr[7]`` pins, moved 10 register port clock pins onto a new buffer,
inserted 38 hold buffers and shortened the six stripe ends. The ECO read setup met and hold +10.2 ps, repaired 14
slew and 3 capacitance misses (18 buffers, 1 resized cell) and inserted 827 hold buffers to its 15 ps margin,
against 704 on cluster-14: the engine pins now read their true loads and the scaled constraints.
The ECO routed every net again to no violation after 17 passes that report a violation count (this record gave 5 before, counting only the passes whose start the router announces) in 45 minutes at a peak of 29.5 GB. The run ended at
08:39 UTC. Cells and macros cover 127,960 um2 (86% of the core).

cluster-16 sign-off
-------------------

``signoff run signoff/bsd_cluster.toml -j 12 --record`` on cluster-16 took 41 minutes, beside the hand-off's views
and flat timing and the scan shift simulation, and ended SIGNOFF PASS::

   PASS  slack        54 of 54 items passed, 233 s
   PASS  clocks       27 of 27 items passed, 736 s
   PASS  drc          3 of 3 items passed, 2441 s
   SIGNOFF PASS bsd_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - cluster-15
     - cluster-16
   * - setup, func, SS
     - +22.6 ps
     - +21.2 ps
   * - hold, func, FF
     - +11.9 ps
     - +13.0 ps
   * - hold, shift and capture, FF
     - +3.6 ps
     - +3.6 ps
   * - port skew, ``clk``, func, SS
     - 21.1 ps
     - 17.9 ps
   * - clock slew, TT
     - 36.1 ps
     - 41.3 ps
   * - worst slew, SS
     - 309.3 ps
     - 295.4 ps
   * - static drop VDD, VSS, ``VDD_SNS``
     - 0.73%, 1.23%, 0.16%
     - 0.76%, 1.24%, 0.16%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - power on the workload, TT
     - 190.7 mW
     - 190.9 mW

The sign-off now reads the engine pins through the new views and the 1.10 scale, so its hold figures are no
longer the optimistic ones of cluster-15. ``--record`` wrote the run's figures to ``runs/signoff.csv``.

Flat timing on cluster-16
-------------------------

``make handoff ENGINE_RUN=engine-16 CLUSTER_RUN=cluster-16`` wrote the cluster's views and mode constraints, the
engine's budgets and the flat timing reports of both corners, with every boundary net whole::

   flat_timing: parasitics: 0 drivers miss some of their loads, 0 of those loads inside engines
   flat_timing: setup at slow: WNS 21.2 ps, TNS 0.0 ps
   flat_timing: hold at slow: WNS 35.2 ps, TNS 0.0 ps
   FLAT TIMING PASS
   flat_timing: setup at fast: WNS 248.6 ps, TNS 0.0 ps
   flat_timing: hold at fast: WNS 9.6 ps, TNS 0.0 ps
   FLAT TIMING PASS

Across the engine boundaries the least hold slack at FF is now +15.5 ps (``u_dispatch/g_lane[1]`` into
``u_engine1/bs_data_q[45]``), against -16.0 ps for cluster-15, and the least setup slack at SS is +50.7 ps
(``u_engine3``). The worst hold path of the whole cluster at FF, +9.6 ps, lies inside an engine (a scan path of
the move-to-front list), as in the engine's own sign-off. The flat session and the cluster's sign-off now agree
on setup at SS to the picosecond (+21.2 ps), and the sign-off's least hold slack at FF in func, +13.0 ps, lies
below the flat session's least across the boundaries.

The project's other checks on engine-16 and cluster-16:

* ``make check-layout``: PASS, with the drop of both levels 1.585% (engine 0.344%, cluster 1.241%) against 2%,
  SLVT 18.7% and 22.7%, engine utilization 47.1%, the sensor's keep-out and ``VDD_SNS`` on its own pin.
* ``make clock-skew``, now with the engines' inside clock wire joined: the engines' boundary registers arrive 47
  to 164 ps after the spine's port registers at SS (``u_engine2`` 46.9, ``u_engine0`` 78.5, ``u_engine1`` 112.3,
  ``u_engine3`` 164.4) and 34 to 112 ps at FF. cluster-14 read 18 to 126 ps at SS without that wire. The feeds
  did not change, so neither did the order.
* ``make sensor-window``: PASS at SS, TT and FF, with at least 13.30 ns of setup slack and 1.797 ns of hold slack.
* ``make scan-shift-cluster`` on the finished databases: SCAN SHIFT PASS, 20 of 20 chains, in 29 minutes at three
  jobs.

``make handoff ENGINE_RUN=engine-16 CLUSTER_RUN=cluster-16``, run again at commit ``54ce131`` with a clean
checkout, collected 40 views in ``build/handoff`` with its manifest: GDS, LEF, netlist, one SPEF, Liberty at SS,
TT and FF and the SDC of each mode for both levels (``func`` and ``shift``, and ``capture`` at the cluster), the
engine's budgets of ``func`` and ``shift`` as SDC and CSV, the flat timing logs and path reports of both corners,
and the sensor's LEF with its early and late views. The planted faults of the flat timing and clock skew scripts
were caught again with the joined boundary nets (a 500 ps clock read -589.8 ps of setup, and an open engine clock
left 9,109 clock pins unreached).

Sensor window in the sign-off
-----------------------------

The sign-off's timing session reads one view of each macro at each corner, so up to commit ``8a8a4a9`` it timed
the sensor's ``CODE`` at 6.0 ns for setup and hold alike at SS and TT and at 2.0 ns for both at FF, and the own
script ``scripts/sensor_window.tcl`` stood in for the other end under a ``tool:`` row. The configuration may list
corners of its own, each with its cell libraries and a macro view by corner name. Commit ``a5926c8`` lists the
kit's SS, TT and FF and the same three again as ``SS_sensor_early``, ``TT_sensor_early`` and ``FF_sensor_late``,
which read the sensor's other view. The sign-off run of ``SS_sensor_early`` reads
``thermal_sensor_early_ss.lib`` with the kit's SS cells, so hold through ``CODE`` is now timed from 2.0 ns and
setup from 6.0 ns at every corner.

The whole sign-off run on cluster-16 with that configuration (at ``-j 5`` and the lowest priority, beside the
engine's detailed routing, 83 minutes) ended::

   PASS  slack        108 of 108 items passed, 1587 s
   PASS  corners      17 of 17 items passed, 1588 s
   figures: ... setup_slack_ns=0.02119 hold_slack_ns=0.003566 timed_endpoints=82328 ...
   SIGNOFF PASS bsd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slack items doubled with the corners, and every figure of the added corners equals that of its kit corner
(hold +35.2 ps at ``SS_sensor_early``, +13.0 ps at ``FF_sensor_late`` in func), so the worst paths lie elsewhere.
``signoff/pending`` is now empty, and the own sensor-window script and its planted fault were removed. The
``--early`` run on the synthesized cluster now takes 122 s against 77 s with three corners.

``make grid-drop`` still read ``thermal_sensor_tt.lib``, a view that was split into its early and late halves
before cluster-14, so it would have stopped. It reads the late typical view now and passes on cluster-16 (VDD_SNS
0.545 mV, 0.078%).
