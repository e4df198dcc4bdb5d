RTL repairs: abort at a slot pick, sensor settings and sensor clock after a core reset
======================================================================================

Three faults were found at the ports and in a simulation of ``bsd_sensor_if``. Each is mended in the RTL of
commit ``676c548``, and each has a test that fails on the RTL before it (``83d2033``) and passes after it. The engine
of the repaired RTL is signed off (section engine-22), and section cluster-22 gives how far the cluster got.

Abort in the cycle of a slot pick
---------------------------------

An ABORT of a slot that is not the owner ends its chunk at once, with a final entry of error 8. In the same cycle
the slot could still be picked as the new owner, because its eligibility was formed from the state before the
abort. The engine then decoded the chunk and wrote a second final beat. At the engine's ports, with slot 2 owning
the engine on a starved chunk and slot 0 holding a 3-byte chunk, an abort three cycles after slot 0's START gave
an error beat with no bytes and, 18 cycles later, a second final beat with the chunk's 3 bytes. At the cluster
the stream then received a chunk end that was never sent.

``bsd_eng_slots`` now leaves a slot whose ``ctl_abort`` is high out of the candidates in that cycle. Every owner
pick (the switch from a starved owner, the pick after the owner's chunk ends, and the first pick with no owner)
goes through the same eligibility, so one change covers all three.

The engine unit check has a new run, ``picks +min_pick_aborts=4``. Slot 2 owns the engine with a long chunk fed
slowly and then with chunks whose end word holds one byte, while slot 0 receives one-word chunks whose abort
sweeps 0 to 15 cycles after the word, on each of the three paths. The bench rejects a second final beat and any
beat between a final beat and the next START. Its monitor counts the aborts that land in a pick cycle and fails
a path that gets fewer than four.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``picks`` run
   * - ``83d2033``
     - BENCH FAIL: a second final beat for all 15 aborts that met a pick (5 on each path), 26 failures in all
   * - ``676c548``
     - BENCH PASS, 5 aborts in a pick cycle on each path, with both shadow counts and 8 seeds

The bench's lines on the RTL before the fix (first four of 15) and after it::

   BENCH FAIL slot 0: second final beat at cycle 978 for chunk 2 (5 bytes, cause 0, error 0)
   BENCH FAIL slot 0: second final beat at cycle 8877 for chunk 18 (4 bytes, cause 0, error 0)
   BENCH FAIL slot 0: second final beat at cycle 16776 for chunk 34 (3 bytes, cause 0, error 0)
   BENCH FAIL slot 0: second final beat at cycle 24778 for chunk 50 (5 bytes, cause 0, error 0)

   bench: 5 aborts placed in the pick cycle after a starved owner (75 picks, abort offsets 1 to 9)
   bench: 5 aborts placed in the pick cycle at the owner's chunk end (45 picks, abort offsets 7 to 8)
   bench: 5 aborts placed in the pick cycle with no owner (80 picks, abort offsets 3 to 3)
   BENCH PASS

The whole unit check passes 33 runs on ``676c548`` (``ENGINE CHECK PASS: 33 runs``). The pick offsets are nearly fixed (1 cycle after a starved
owner, 7 to 8 at the owner's chunk end and 3 with no owner), so each sweep hits each path once. Only slot 0 is
aborted and only slot 2 owns the engine in this run.

Sensor settings after a core reset
----------------------------------

The sensor domain's reset loaded EN = 1, TRIM = 8 and the threshold 0xFFF. Capture started when the domain left
reset, but the settings from SNS_CTRL and OT_THRESH arrive only after the domain is seen up and the transfer
completes. In that window, conversions were captured with the reset copy, so TEMP[16] rose after a core reset
with SNS_CTRL.EN = 0.

The sensor domain now resets with EN low, so it captures nothing before the first settings arrive, and TRIM and
the threshold of every captured code are SNS_CTRL's and OT_THRESH's.

Sensor clock cut by a core reset
--------------------------------

The divider's synchronous reset cleared ``divided_clk`` at the next ``clk`` edge, whatever the count. A core
reset that reached the divider in the first three cycles of a high phase gave the sensor's ``CLK`` a pulse under
its 4 ns minimum pulse width (1.112 ns at worst), about one reset in six, and gave the falling-edge EN and TRIM
flops 1.1 ns instead of a half period.

The divider now stops only in its low phase. A high phase that the reset meets runs its 9 cycles first, at most
9 cycles of the 64 that ``rst_n`` lasts at least, so the divider is stopped at count 0 when the reset ends and
restarts as before. The four-state bench's planted divider fault was moved onto the new code, and ``make
fourstate`` passes while its fault run fails.

Cluster bench
-------------

``+test=sensor`` now runs two more parts, and the sensor model checks its own pins (``sim/macros``). Eight core
resets with SNS_CTRL.EN = 0 must leave TEMP[16] and ``ot_alarm`` at 0. Eight with EN = 1 and a TRIM other than 8
must give codes converted with that TRIM (the model's code then depends on TRIM) and an alarm that follows
OT_THRESH. 144 core resets at every ``clk`` offset within the ``sns_clk`` period, 72 of them in a high phase,
must leave every phase of ``CLK`` at least 4 ns, which the model checks against the Liberty views' 4,000 ps.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=sensor``
   * - ``83d2033``
     - BENCH FAIL: codes captured with EN low after 8 of 8 resets, conversions with other settings than
       SNS_CTRL's after 8 of 8, alarm wrong after 4 of 8; the model stops the run on a ``CLK`` high phase of
       1.112 ns
   * - ``676c548``
     - BENCH PASS, shortest high and low phase 10.008 ns

The run's lines on the RTL before the fix and after it::

   BENCH FAIL t=59294000 cycle=53322 TEMP[16] or ot_alarm rose after 8 of 8 core resets with SNS_CTRL.EN 0: codes converted with EN low were captured
   BENCH FAIL t=81214000 cycle=73034 ot_alarm did not follow the code for SNS_CTRL's TRIM and OT_THRESH after 4 of 8 core resets
   BENCH FAIL t=81214000 cycle=73034 the sensor converted with other settings than SNS_CTRL's after 8 of 8 core resets
   [83680000] %Error: thermal_sensor_model.sv:51: Assertion failed in bsd_cluster_tb.dut.u_sensor: CLK high for 1.112 ns, minimum pulse width is 4.0 ns

   t=104147000 sensor clock: 144 core resets, 72 of them with CLK high, 8906 CLK phases, shortest high 10.008 ns, shortest low 10.008 ns, 0 conversions with other settings
   BENCH PASS

The sign-off's design check passes with the new bench (12 runs, nothing reached inside the design), and its bench
check passes 16 of 16 items, with the twelve runs taking 43 s in all on a loaded machine (at most 40 s is the
bench's declared time, so the mutant and gate-level runs take longer).

Weaknesses of these tests:

* The first code after a core reset never reaches TEMP with the wrong TRIM on the old RTL, because the first
  transfer after the reset carries the reset word. The old RTL is caught there by the alarm and by the EN and
  TRIM seen at the sensor.
* An alarm that rises late, within 8 ``reg_clk`` cycles after the first code is read, is not caught.
* The model's pulse-width ``$error`` is on only where a bench turns it on. With it on, the capture bench
  (``tests/capture``) showed three ``CLK`` high phases of 2.556 to 3.667 ns. That bench enters and leaves
  ``test_mode`` during its trials, and the clock mux is not glitch-free when its select changes, so a phase
  that meets the change is cut. No functional case changes ``test_mode``, and the capture bench is left as it is.

Layout and sign-off
-------------------

Both levels were to be laid out again from the repaired RTL with the flow at the head of the branch, as one
``make -j2 signoff`` from a clean clone with an empty build folder (engine-21 and cluster-21), the engine at 12
threads, and the run was started again from the ECO after each change to the ECO script::

   make -j2 signoff ENGINE_THREADS=12 ENGINE_RUN=engine-21 CLUSTER_RUN=cluster-21 SIGNOFF_CORES=10

This is the first engine laid out with the scan chains stitched in tree order (*Scan chains stitched by the clock
tree*). Up to detailed routing it ran as expected: 2,274 flops in each of the four chains, 1,666 hold buffers at
the clock tree stage, worst hold +15.0 ps there, global routing with no overflow after 18 extra iterations, and
detailed routing with no violation. The ECO then did not close.

.. list-table:: engine-21, the ECO
   :header-rows: 1

   * - Attempt
     - Flow
     - Result
   * - 1
     - ``676c548``
     - 480 hold buffers and 50 repair buffers placed; the incremental global route, which legalized all 48,867
       cells inside its call, stopped on congestion (GRT-0232) after about 25 minutes
   * - 2
     - ``60d67a8``: cells unlocked after that call, overflow left to the detailed router
     - detailed route clean, but about 20 nets in ``u_mtf`` detoured to up to 5.8 times their capacitance
       (``u_mtf/_00771_`` 5.0 to 28.7 fF, ``e6_mask[78]`` 13.3 to 40.6 fF). Extracted, the engine read setup
       -162.0 ps at SS and 27 pins over the slew limit (901 ps at worst), so the run was stopped before its views
   * - 3
     - ``f6e685d``: the incremental route on the global routing stage's layers and capacities, no overflow allowed
     - the same 480 hold buffers; the incremental global route stopped on congestion (GRT-0232) after about 45
       minutes, so the run ended at the ECO
   * - 4
     - ``0e97ffb``: every signal net routed again from a full global route on the stage's layers and capacities
     - the same 480 hold buffers; global route with no overflow in 5 min 41 s, detailed route with no violation.
       Extracted at the start of the ``vt`` stage, the engine read setup -25.4 ps at SS, hold +1.5 ps at FF and
       68 pins over the slew limit, nearly all in ``u_mtf``, so it still misses. The ``vt`` stage left setup
       at -17.8 ps and hold at +10.9 ps, with 68 pins still over the limit (551 ps at worst), and cut SS leakage from 1.65 to
       1.03 mW (SLVT 18.5% to 0.9%). The run was stopped before its views and sign-off

The router's and the ``vt`` stage's lines, attempts 1 to 4::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   vt: worst setup at SS (ps)            -162.04      -157.73
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Total          2581717        911904           35.32%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:41
   vt: 52087 cells, worst setup -25.36 ps at SS, worst hold 1.52 ps at FF, setup margin 30 ps
   vt: worst setup at SS (ps)             -25.36       -17.80
   vt: pins over their slew limit             68           68

A full global route of attempt 2's database (530 new or resized cells) had ended with no overflow in 178 s, which
led to attempt 4. It routes, but the new routes no longer match the parasitics that the repair worked against,
and the nets that miss are again in ``u_mtf``.

The engine's global routing is tight: it needs 15 to 18 extra iterations to clear its overflow, and the detoured
nets lie in the register arrays of ``u_mtf``. A trial of the clock tree and global routing stages on the same
placement with the chains left in name order (4 threads, run by hand) inserted 3,080 hold buffers at the clock
tree stage against 1,666, and routed 611,783 um against 631,109 um (M2 and M3 at 38.3% and 42.7% against 39.6%
and 44.9%), so the tree order costs about 3% more wire while it halves the hold buffers. Both needed extra
iterations. Release 1.2's engine passed the same ECO script with 707 hold buffers.

engine-22: the ECO repairs against its own global routes
--------------------------------------------------------

The pins that missed in attempt 4 were the ones whose nets the full global route had lengthened. The global
routing stage meets the same effect by repairing against its own routes before the detailed route, and the ECO
did not. Two changes followed, and the run went on from engine-21's detailed route (same database, 12 threads)::

   make -j2 signoff ENGINE_THREADS=12 ENGINE_RUN=engine-22 CLUSTER_RUN=cluster-22 SIGNOFF_CORES=10

* ``4076096``: after its full global route the ECO estimates parasitics from the new routes, repairs slew and
  setup against them with the ECO's margins (15% and 15 ps), legalizes the changed cells alone and routes them
  incrementally, then routes in detail. Read against the global routes, the same 52 pins of ``u_mtf`` broke the
  slew limit (495 ps at worst) as in attempt 4's extraction. The repair inserted 86 buffers on 51 nets and
  resized 12 cells, and the incremental route ended with no overflow.
* ``2719d7d``: the ``vt`` stage first gives a faster twin to every cell on a path under 15 ps of setup at SS,
  undoing a swap that lowers a hold slack under the hold margin. A twin has the same footprint and pins, so no
  net is routed again. Tried by hand on attempt 4's database, one round of 25 cells took setup from -17.80 to
  +17.31 ps with the worst hold unchanged.

The ECO's lines::

   flow: 532 new or resized cells
   [INFO GRT-0303] Global routing runtime = 00:04:24
   [INFO RSZ-0034] Found 52 slew violations.
   [INFO RSZ-0038] Inserted 86 buffers in 51 nets.
   flow: 99 new or resized cells
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:20:27, elapsed time = 00:42:41, memory = 22234.24 (MB), peak = 26475.41 (MB)

and the ``vt`` stage's, on the ECO's extraction::

   vt: 52173 cells, worst setup -17.08 ps at SS, worst hold 2.08 ps at FF, setup margin 30 ps
   vt: setup round 1, 2 endpoints under 15 ps, 19 of 19 cells lowered, worst setup 20.18 ps, worst hold 2.08 ps
   vt: worst setup at SS (ps)             -17.08        22.78
   vt: worst hold at FF (ps)                2.08        10.73
   vt: pins over their slew limit              0            0
   vt: SLVT share                         18.45%        1.03%
   vt: leakage at SS (mW)                 1.6516       1.0293

.. list-table:: The engine's ECO, extracted
   :header-rows: 1

   * - Run
     - Worst setup at SS
     - Worst hold at FF
     - Pins over the slew limit
   * - engine-21, attempt 4, before ``vt``
     - -25.4 ps
     - +1.5 ps
     - 68
   * - engine-21, attempt 4, after ``vt``
     - -17.8 ps
     - +10.9 ps
     - 68
   * - engine-22, before ``vt``
     - -17.1 ps
     - +2.1 ps
     - 0
   * - engine-22, after ``vt``
     - +22.8 ps
     - +10.7 ps
     - 0

The engine's sign-off run in ``make signoff`` passed every check but ``record``, whose figures were still
release 1.2's::

   fail setup_slack_ns: 0.022784, recorded as 0.057526 (within 0.0222)
   fail wire_length_um: 5.3108e+05, recorded as 5.0243e+05 (within 1e+04)
   SIGNOFF FAIL bsd_engine (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both figures belong to a new layout. The wire is 5.7% longer than release 1.2's. The chains in tree order took
about 3% more wire at global route in the trial above, and the rest was not traced. The run was repeated with
``--record`` to bring ``runs/signoff.csv`` to engine-22 (SIGNOFF PASS, record not compared), and the next
``make signoff`` ran the engine's sign-off once more on the same files::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bsd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

cluster-22: slew and hold after the threshold voltage stage
-----------------------------------------------------------

The cluster was laid out from synthesis on engine-22's views at 14 threads. Global routing ended with no
overflow, detailed routing with 1 violation after 64 passes, and the cluster's ECO (``4076096``) with none. The
ECO's first repair, on the detailed route's extraction, changed 11 cells, and its repair against the full global
route 11 more (3 buffers on 25 nets). The ``vt`` stage found setup +30.3 ps at SS, so it lowered no cell.

Two misses were left. The ``vt`` stage's session read one pin over the slew limit, on a 125 um net from a
register to the ``reg_rdata[21]`` port buffer, which the ECO had repaired against its global route::

   output4428/A                          320.00  354.10  -34.10 (VIOLATED)
    place1434/Y output (BUFx2_ASAP7_75t_L) (126, 176)
    output4428/A input (BUFx2_ASAP7_75t_L) 0.38-0.52 (1, 176)

An SLVT twin of the driver gave 335.6 ps, still over the limit, so the net needs a larger driver or a buffer
and a new route. Flat timing of both levels then failed at FF by 0.3 ps, from the output registers of
``u_engine1`` into the combiner's lane registers::

   flat_timing: hold at fast: WNS -0.3 ps, TNS -0.3 ps
          -0.3  u_engine1/u_output/out_data[31]$_DFFE_PP_/QN -> u_combine/g_lane[1].u_lane/in_entry[31]$_DFF_P_/D
   FLAT TIMING FAIL

The cluster's session, which reads the engine's fast view, timed the same path at +31.1 ps, with the output arc
at 259.9 ps from the engine's ``clk`` pin, where the flat netlist gives 232.5 ps. On the ten worst paths the two
differ by 31 to 35 ps. The lane registers are clocked 40 ps after the engine's output registers in the flat
netlist (352.5 against 312.0 ps), so the short boundary paths have no room for that error. Why the view's arc is
longer was not traced in this run. The cluster's sign-off run had started and was stopped, together with the
scan shift simulation, once these two misses were known.

``5d6943e`` adds a cluster stage, ``drv``, between ``vt`` and ``finish``. On the ECO's extraction it repairs
slew with the ECO's 15% margin. It gives every register that an engine output reaches with less than 45 ps of
hold at FF 35 ps more hold uncertainty, checks on one of them that its slack moved by exactly that, and repairs
hold with the ECO's 10 ps margin. The changed nets alone lose their wires, and the stage routes them
incrementally. The stage's lines on cluster-22::

   flow: 1 pins over their slew limit on the extracted wires
   [INFO RSZ-0038] Inserted 9 buffers in 35 nets.
   flow: 27 endpoints behind the engines' outputs under 45 ps of hold at FF, 27 register clock pins
   flow: hold at u_combine/g_lane[1].u_lane/in_entry[31]$_DFF_P_/D 31.08 ps, -3.92 ps with the allowance
   [INFO RSZ-0032] Inserted 98 hold buffers.
   flow: 110 new or resized cells
   flow: 178 nets to route again

After its detailed route (0 violations, every net routed again along its global route, ``393ea02``), the cluster
was finished and timed flat::

   flat_timing: setup at slow: WNS 18.7 ps, TNS 0.0 ps
   flat_timing: hold at slow: WNS 31.4 ps, TNS 0.0 ps
   flat_timing: hold at fast: WNS 9.1 ps, TNS 0.0 ps
   FLAT TIMING PASS

The cluster's sign-off run (``signoff run signoff/bsd_cluster.toml -j 12``) then passed slack, electrical,
corners, clocks, routing, LVS and the grid, but failed equivalence with both the synthesized netlist and the RTL,
and every gate-level run of the final netlist::

   FAIL  equiv        4 of 6 items passed, 176 s
           fail registers: 6 of 12921 registers' next states differ from the synthesised netlist: u_tables.u_ring.beat_data[75], u_tables.u_ring.desc_end[0][7], ...
           fail macros: 1 of 965 macro inputs differ from the synthesised netlist: u_tables.u_ring.u_staging.u_macro/addr_in[7]
   FAIL  gatesim      13 of 24 items passed, 565 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL t=986000 cycle=887 stream 0 chunk 0: chunk ended after 0 bytes, expected 65536, ...
   FAIL  rtl          4 of 6 items passed, 799 s

The fan-in of the staging SRAM's ``addr_in[7]`` is the same in the databases of the detailed route, both ECOs,
``vt`` and ``drv``. One input of its AND gate (``u_tables/u_ring/_2326_``) is driven through three buffers
(``place3370``, ``wire4861``, ``wire4862``) by ``u_combine/g_lane[1].u_lane/beat_strb[9]``, a register of the
combiner, which is the last flop of chain 18 after the clock tree stage. In the placed database the buffer
``place3370`` sat on the output of the ring register that ended chain 18 and drove both that gate and the way
to ``scan_out[18]``. The scan chain reordering of the clock tree stage takes the first buffer on the last flop's
net that leads to the output port as the chain's tail, and moved it to the new last flop, so the gate moved with
it. The engine's equivalence passed, so no engine chain ended on such a shared buffer.

The run ended::

   SIGNOFF FAIL bsd_cluster (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir, record; not applicable: lock, frozen, antenna, rebuilt, faults

Power and drop were not measured, because their activity comes from the workload run on the final netlist,
which fails. The record check missed the power figure for the same reason, and the cell area (9,529 um2) is 4%
under release 1.2's recorded 9,930.8 um2. The scan shift simulation passed (SCAN SHIFT PASS, 20
chains). These misses stand in ``signoff/pending`` under ``bsd_cluster``.

The layout check (``make check-layout``) ran after both sign-off runs and failed::

   check_layout: pass  engine SLVT 535 of 48953 standard cells, 1.1% (at most 28%)
   check_layout: pass  cluster SLVT 1796 of 56193 standard cells, 3.2% (at most 28%)
   check_layout: MISS  engine utilization 47.0% (48 +- 1)
   check_layout: info  engine static drop 0.326% (ir check pass, database matches)
   check_layout: MISS  cluster signoff report has no ir_drop_pct (ir check error)
   check_layout: FAIL, 3 misses

engine-22's utilization is under 47% by less than the printed digit. Its cells, taps and SRAMs cover less than
release 1.2's engine (7,257 against 7,313 um2 of standard cells). Release 1.2's chains were in name order, which
took 3,080 hold buffers at the clock tree stage in the trial above against 1,666 in tree order. The miss stands in ``signoff/pending``. ``879eb78`` sizes the engine's core with the growth measured on engine-22
(20% from synthesis to the finished layout, against the 23% of engine-09), which puts the same cells at about
47.6%. No layout with that outline has finished. engine-23 was started from it with the mended reordering at
the end of this work and was stopped by hand 4 minutes into detailed routing, so that nothing was left running: the floorplan projected 47.9% on a 166.644 x 169.020 um
core, the clock tree stage inserted 1,696 hold buffers, and global routing ended with no overflow after 17 extra
iterations, with setup 0.0 ps and hold +12.5 ps against its routes.

The reordering now takes as the tail the first buffer input below which the output port is all that is
reached, or the port itself, so the logic stays on the flop that drove it. The clock tree stage was run by hand
with the new script on cluster-22's placement (4 threads), and the gate's input is again driven from the ring's
``write_pointer[7]`` through ``place3370``, as in the placed database::

   flow: reordered chain scan_in[18] -> scan_out[18], 4247 flops
     A  B AND2x2 u_tables/u_ring/_2326_
     A  B  A BUFx3 place3370
     A  B  A  A SDFHx1 u_tables/u_ring/write_pointer\[7\]$_SDFFE_PN0P_

No other connection of that trial was compared with the placed database, and no equivalence check ran on it.
The change alters an input of the clock tree stage at both levels, so the next layout runs both levels again
from that stage. Neither level has been laid out with it.

engine-23: the new outline and the mended reordering
----------------------------------------------------

engine-23 went on from its own global route (flow of ``879eb78``, 12 threads) in the clone that had run it, so
its stages up to global routing were taken as they stood::

   make layout-engine ENGINE_THREADS=12

Detailed routing ended with no violation in 29 minutes. The ECO repaired slew on 29 nets (26 buffers) and hold
at 242 endpoints (254 buffers), routed every signal net again from a full global route, repaired 22 more slew
misses against those routes (40 buffers on 21 nets) and routed in detail with no violation. On the ECO's
extraction the ``vt`` stage found setup already above its 15 ps threshold and lowered no cell::

   vt: 51800 cells, worst setup 56.07 ps at SS, worst hold 6.02 ps at FF, setup margin 30 ps
   vt: SLVT to LVT, 9385 of 9385 tried, 9142 swapped, 243 undone
   worst setup at SS (ps)              56.07        31.43
   worst hold at FF (ps)                6.02        14.00
   SLVT share                         18.54%        0.90%
   leakage at SS (mW)                 1.6479       1.0211

The engine's sign-off run in ``make -j2 signoff ENGINE_THREADS=12 SIGNOFF_CORES=10 ENGINE_RUN=engine-23
CLUSTER_RUN=cluster-23`` passed every check but ``record``, whose wire length was engine-22's::

   fail wire_length_um: 5.1749e+05, recorded as 5.3108e+05 (within 1.06e+04)
   SIGNOFF FAIL bsd_engine (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The run was repeated with ``--record`` on the same files (``signoff run signoff/bsd_engine.toml -j 6
--record``)::

   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsd_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The engine at sign-off
   :header-rows: 1

   * - Figure
     - engine-22
     - engine-23
   * - Die (um)
     - 169.992 x 172.260
     - 168.804 x 171.180
   * - Standard cell area (um2)
     - 7,257
     - 7,141
   * - Utilization (sign-off's figure)
     -
     - 47.17%
   * - Wire (um)
     - 531,084
     - 517,492
   * - Setup at SS
     - +22.8 ps
     - +31.4 ps
   * - Hold at FF
     - +11.5 ps
     - +14.0 ps
   * - Power at TT on the workload
     - 42.9 mW
     - 42.8 mW
   * - Static drop
     - 0.326%
     - 0.349%

Engine views against flat timing
--------------------------------

On cluster-22 the engine's fast view read the clock-to-output arcs about 30 ps longer than flat timing of the
same netlists, which hid hold misses at the boundary until the flat check. Two causes were found on engine-22's
finished database, in a session set up as the views' session:

* ``write_timing_model`` kept the constraints' 10 fF output load (``set_load 10 [all_outputs]``) in the arrival
  that each clock-to-output arc starts from, and the cluster adds its own load on top. ``out_data[48]``'s
  inverter drove 10.22 fF in that session against 1.4 fF in the flat netlist (33.1 against 10.5 ps).
* ``write_timing_model`` builds every clock-to-output arc from the latest arrival, and a view holds one value for
  both checks. For ``out_data[48]`` the earliest and latest arrivals differ by 9.4 ps at FF.

``768dc5d`` leaves the output load line out of the views' constraints, as the input load line already was, and
moves the fast view's clock-to-output tables to the earliest arrival, measured without derates as
``write_timing_model`` measures them. The step stops unless the latest arrival that it measures equals the view's
arc at the port's own load within 1 ps. Fed the slow view in a fast session, it stopped on all 182 arcs::

   liberty_clock_arcs: 182 clocked output arcs of bad_ss.lib cannot be moved: out_error rise: the view gives 510.69 ps and the session 291.04 ps, ...

.. list-table:: ``out_data[48]`` falling at FF, from the engine's ``clk`` pin
   :header-rows: 1

   * - Source
     - Arc at about 1.2 fF
     - With the cluster's 5% early derate
   * - Fast view of engine-22, before ``768dc5d``
     - 283.0 ps
     - 268.9 ps
   * - Fast view of engine-22, after
     - 245.6 ps
     - 233.3 ps
   * - Flat timing of cluster-22 (``u_engine3``)
     -
     - 237.7 ps

The view now reads 4 ps earlier than flat timing, which errs toward hold. The ``drv`` stage's 35 ps hold
allowance on the registers behind the engines' outputs stood in for this error and is removed. The stage still
repairs slew, and hold with the ECO's 10 ps margin, on the extracted wires. engine-23's views are the first with
the change::

   liberty_clock_arcs: moved 182 clocked output tables of bsd_engine_ff.lib to the earliest arrival, by -11.7 ps (scan_out[3] fall) to -7.2 ps (bs_credit[0] rise)

cluster-23: on engine-23's views
--------------------------------

The same ``make -j2 signoff`` laid the cluster out from synthesis on engine-23's views (flow of ``dcadb56``, 14
threads), with the mended reordering and the new fast view:

.. list-table:: cluster-23 by stage
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 2,414 hold buffers; engines' registers -9.6 ps from the spine's mean at SS; chains 16 to 18 reordered with
       11 buffers taken off, every one leading to its port alone
   * - global route
     - no overflow after 4 extra iterations, 3 hold buffers
   * - detailed route
     - no violation, 42 min
   * - hold ECO and ECO
     - 8 hold buffers at FF alone; 20 new or resized cells; detailed route with no violation, 40 min
   * - ``vt``
     - setup +33.9 ps before and +30.4 ps after at SS, SLVT 21.5% to 3.3%, leakage at SS 1.78 to 0.94 mW
   * - ``drv``
     - 3 pins over the slew limit on the ECO's extraction (8 buffers, 4 cells resized), no hold endpoint under the
       10 ps margin, every net routed again with no violation, 40 min

The project's checks on this layout, from the same ``make``::

   flat_timing: setup at slow: WNS 22.9 ps, TNS 0.0 ps
   flat_timing: hold at slow: WNS 37.8 ps, TNS 0.0 ps
   flat_timing: hold at fast: WNS 5.3 ps, TNS 0.0 ps
   FLAT TIMING PASS
   CLOCK SKEW PASS
   cell_counts: MISS  cluster hold buffers 3116, at most 3028 (half of release 1.2's 6057)
   SCAN SHIFT PASS

Across the engine boundaries flat hold at FF is now +25.3 ps (``u_engine0``'s ``out_valid`` into the lane
register), where cluster-22 had +9.1 ps with the ``drv`` allowance. The worst hold at FF, +5.3 ps, is the shift
path from ``scan_in[16]`` into the sensor interface. The engines' registers sit -4.9 to +3.9 ps from the spine's
mean at SS and 8.8 ps apart. The cluster holds 3,116 hold buffers against cluster-22's 2,511, 88 over the
clock-skew row's bound of half of release 1.2's count. Where the extra buffers sit was not traced. The row
stays in ``signoff/pending`` with these figures.

The cluster's sign-off run found one pin over the slew limit at SS, in all three modes::

   fail slew/func/SS: 1 pins over; worst output4419/A 0.3364 ns (at most 0.32)

``output4419`` buffers the ``ot_alarm`` port, and ``place1440`` (``BUFx2_ASAP7_75t_R``) drives it over a
28.5 fF net from the register block. ``drv`` had repaired slew on the ECO's extraction, and every extraction of
the flow leaves the vias without resistance: the technology LEF gives the cut layers none (V1 to V8 read 0.0 in
the database), while the sign-off extraction sets them. That run also failed on the six ``bsd_cluster`` rows of
``signoff/pending``, since gate-level simulation now passes under them, so the rows were removed and the run
was stopped.

``e027b7a`` adds a cluster stage, ``slew``, after ``drv``. It extracts ``drv``'s database in a session of its own
with the cut resistances of the platform's ``setRC.tcl``, gives the driver of each net over its limit its SLVT
twin, which has the same footprint and pins, and stops unless every pin is then inside its limit and hold keeps
the ECO's margin. On cluster-23 it read the same pin as sign-off and mended it without a new route::

   flow: extracting drv with 8 via resistances from setRC.tcl
   output4419/A                          320.00  336.38  -16.38 (VIOLATED)
   flow: output4419/A driven by place1440, BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_SL
   flow: 0 pins over their slew limit, worst hold 9.77 ps

The other stages still time against extractions without via resistance. How far that moves their slack
was not measured.

After the ``slew`` stage the cluster was finished and handed off again (``make handoff ENGINE_RUN=engine-23
CLUSTER_RUN=cluster-23``), and signed off with its figures recorded (``signoff run signoff/bsd_cluster.toml -j
10 --record``)::

   PASS  electrical   37 of 37 items passed, 410 s
   PASS  slack        108 of 108 items passed, 419 s
   PASS  ir           3 of 3 items passed, 1254 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsd_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's checks ran again on the finished layout (``make signoff-checks`` and ``make check-layout``). Flat
timing read the same figures as before the stage, the scan shift simulation passed, and the layout check passed
with the drop of both levels::

   check_layout: pass  engine utilization 47.2% (48 +- 1)
   check_layout: pass  static drop of both levels 1.555% (engine 0.349% and cluster 1.206%, at most 2%)
   check_layout: PASS

.. list-table:: The cluster at sign-off
   :header-rows: 1

   * - Figure
     - cluster-23
   * - Setup at SS
     - +25.5 ps
   * - Hold at FF
     - +4.8 ps in func, +5.8 ps in shift and capture
   * - Port skew, clock slew
     - 61.4 ps, 44.8 ps
   * - Standard cell area
     - 9,569 um2
   * - Wire
     - 454,272 um
   * - Power at TT on the workload
     - 188.3 mW
   * - Static drop
     - VDD 0.70%, VSS 1.21%, VDD_SNS 0.16%

The ``signoff/pending`` rows ``check-layout`` and the six ``bsd_cluster`` rows are removed. The clock-skew row
stays, with cluster-23's 3,116 hold buffers against its bound of 3,028.

Each level was then signed off once more on the same files with the recorded figures compared, each run with
its own output folder (``--out``)::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS bsd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsd_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
