Cluster: clock tree trials
==========================

The clock distribution of release 1.2 fed each engine's clock pin through a buffer beside it from whichever tree
net the feed's cost found, and ``u_engine3`` hung behind ``u_engine1``'s feed buffer. Its engines' boundary
registers came 47 to 164 ps after the spine's at SS. The trials below were run at the clock tree stage to design
its replacement, each from the same placed cluster. That placement was made ahead of the rebuilt release 1.2
engine's views: the cluster was placed from an engine abstract of the placement stage, and the engine's timing
views in every trial were written from the rebuilt engine's clock tree stage (engine-20, ``VIEW_STAGE=cts``), so
the engine pins load the branches as the routed engine does. engine-20 is release 1.2's engine rebuilt from a
clean clone of ``bd2aaf1``, and its final netlist and DEF have the MD5 sums of engine-19's (``8224acaf...`` and
``8e524144...``). The engine's latency was given to the trials by
hand, as the flow reads it from the routed engine's views. Hold repair ran in ``func`` only, as the clock tree
stage's own session does, and the mode sessions were not run.

Each trial ran ``flow/scripts/cts.tcl`` from a copy of the working tree, with ``-threads 2`` or ``3``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - CT-0
     - release 1.2's clock tree script
     - engine pins fed at 146.3 to 270.2 ps, ``u_engine3`` behind ``u_engine1``'s feed; spine registers 340.4 to
       587.5 ps counting the ``sns_clk`` registers, 411.3 to 478.0 ps without them and the divider; 6,968 hold
       buffers
   * - CT-1
     - a branch tree of BUFx12 with repeaters every 60 um and a BUFx8 beside each pin
     - the branch reached the pins at about 260 ps, and seven delay buffers at the spine's root were needed; the run
       stopped because its script was edited under it
   * - CT-2
     - one repeater at the port, BUFx24 trunk, BUFx16f side buffers, with and without a buffer beside each pin
     - pins at 253.6 to 262.3 ps with a slew of 113 to 119 ps without the pin buffers, 262.4 ps with 27.7 ps
       with a BUFx12 beside each pin
   * - CT-3
     - late arrivals at SS on both sides of the trim, in place of the midpoint of early and late
     - the ``sns_clk`` registers were found 210.3 ps after the divider's clock pin, where the midpoint had given
       27.5 to 66.1 ps
   * - CT-4
     - the distribution of the plan, engine latency 326.9 ps
     - five delay buffers; engines 554.4 ps, spine mean 561.2 ps, ``sns_clk`` registers 568.9 ps; 5,247 hold
       buffers
   * - CT-5, CT-6
     - CT-4 with the fast corner reported, with the engine's latency at 326.9 and 207.7 ps, then at engine-20's
       334.1 and 211.8 ps
     - CT-6: engines 0.9 ps after the spine at SS and 16.7 ps after it at FF, five delay buffers
   * - CT-7
     - the spine's tree moved onto the trunk's centre buffer, delay buffers beside it, the divider left on the
       tree, the SRAM feed chosen again by its measured delay
     - engines 2.2 ps before the spine after one delay buffer; stopped in the SRAM feed, which read a clock
       arrival before the timer had been updated
   * - CT-8
     - CT-7 with that read mended
     - spine 541.0 to 605.5 ps (64.5 ps, divider included), engines 560.0 to 560.2 ps, ``sns_clk`` registers
       773.1 ps, SRAM 541.3 ps; 4,444 hold buffers. Counting the ``sns_clk`` registers, as the spread target
       does, the spine's registers spread over 233.3 ps
   * - CT-9
     - CT-8 with the scan chains stitched again after the tree
     - stopped, because its script was edited under it
   * - CT-10 to CT-14
     - CT-9 with the divided clock shortened and its divider fed early, its path's cells marked ``dont_touch``
     - CT-10 stopped feeding the divider, whose pins ``dont_touch`` locks (ODB-0370). CT-11, CT-12 and CT-14
       stopped in the stage's first ``repair_design`` on a stale pin (ORD-2018), each after cells had been
       destroyed in the session that built the tree. A fresh session that read CT-11's database from just
       before that repair passed it. CT-13, which destroyed no cell, stopped there on a net that reaches a
       ``dont_touch`` cell (RSZ-3009)
   * - CT-15
     - CT-14 with those cells taken off their nets and destroyed by the global routing stage, and the divided
       clock's path marked as clock nets in place of ``dont_touch``
     - repair passed with 2,469 hold buffers; stopped in the SLVT limit, which looked cells up by an escaped name
   * - CT-16
     - CT-15 with that look-up mended
     - spread 150.2 ps counting the ``sns_clk`` registers: the sensor's feed had been hung on the divided
       clock's source net ahead of its buffer, and its 36.5 um wire slowed the mux by 14 ps and the buffer by
       8 ps
   * - CT-17
     - CT-16 with a feed never taken from the root net of its clock
     - engines 560.0 to 560.2 ps, 2.2 ps before the spine's mean of 562.3 ps; spine 520.0 to 650.1 ps with the
       divider and the ``sns_clk`` registers (130.0 ps), 541.0 to 606.8 ps without them; 2,469 hold buffers,
       459 of them on scan inputs (CT-8: 2,561 of 4,444)

The branch trunk of CT-1 spent about 35 ps in each BUFx12 at SS and 43 ps in the 160 um wire from the port to the
centre, so no branch could reach the engine pins much before 230 ps. The engines' own 334 ps then put their
registers at about 560 ps, against 422 ps for the spine's tree alone. Shortening the engine's tree would lay the
engine out again, so the spine's tree was made later instead (CT-1 to CT-6). A review of that plan found that the
spine's tree and the branches then shared nothing but the port, so the derates acted on both whole paths, and
that the ``sns_clk`` divider, fed 202 ps early so that its clock's registers lined up with the spine's, set the
spine's spread at 247.4 ps. CT-7 and CT-8 hang the spine's tree from the trunk's centre buffer, which makes the
trunk a shared path and supplies most of the delay (the spine's mean moved from 422.1 to 515.0 ps), and leave
the divider on the tree. One BUFx4 beside the centre buffer then aligned the engines::

   flow: the spine's tree (1 root pins) moved from the port to the centre buffer
   flow: blocks' registers at 566.9, 566.9, 566.9, 566.9 ps, 51.9 ps from the spine's mean of 515.0 ps
   flow: blocks' registers at 560.2, 560.1, 560.0, 560.0 ps, -2.2 ps from the spine's mean of 562.3 ps
   flow: at the fast corner the blocks' registers are at 348.1, 348.1, 347.9, 347.9 ps, the spine's mean at 340.1 ps
   flow: u_sensor/CLK fed from clknet_0_sns_clk at 735.8 ps, 36.1 um away, and clocked at 768.5 ps for 768.4 ps
   flow: u_tables/u_ring/u_staging/u_macro/clk fed from u_tables/u_order/delaynet_7_clk at 491.1 ps, 19.4 um away, and clocked at 539.7 ps for 562.3 ps

CT-3 found that the midpoint of early and late arrivals, which the clock tree stage of release 1.2 used for its
targets, read the ``sns_clk`` registers as 27.5 to 66.1 ps behind the divider. The timer's own paths of that
clock put them 210.3 ps behind it, so in release 1.2 the divider's early feed left those registers well after the
spine's. The flow now takes every arrival late at SS, from each clock's own paths, and the engine's views record
the late mean.

The clock tree stage's hold repair inserted 6,968 buffers with release 1.2's tree (CT-0), 5,247 with CT-4's and
4,444 with CT-8's, all in ``func`` on the same placement. In CT-8 2,320 of them sit on scan inputs of the spine's
flops and about 1,000 on data inputs of ``u_dispatch`` and ``u_combine``:

.. list-table::
   :header-rows: 1

   * - Endpoints behind the first buffer of each hold chain
     - CT-0
     - CT-8
   * - ``u_combine`` scan inputs
     - 1,181
     - 1,180
   * - ``u_tables`` scan inputs
     - 556
     - 545
   * - ``u_dispatch`` data inputs
     - 586
     - 516
   * - ``u_dispatch`` scan inputs
     - 537
     - 514
   * - ``u_combine`` data inputs
     - 554
     - 473

The scan inputs take buffers wherever the next flop of a chain is clocked a little later than the one before it,
since the repair keeps 15 ps of hold margin and a flop's own clock-to-output at FF leaves less than that. The
chains of the spine are stitched in name order before placement. That is the next place to cut hold buffers, and
it is not part of these trials.

Not run in trials CT-0 to CT-16: the ``capture`` and ``func`` repair sessions after the tree, routing, and any
figure from extraction. The ``sns_clk`` registers' fast-corner arrival is not read, because a session with both
corners loaded gives a divided clock the slow corner's latency up to its divider at FF too.

Routed trial
------------

CT-17 met the engine and spread targets at the clock tree stage, so it went on through the flow's later stages
with the stage scripts of its copy, called one after another as ``make`` calls them (``capture``, ``func@fast``
and ``func`` sessions, global and detailed routing at 14 threads, extraction). The copy is the working tree of
``151efdd`` before one setting was renamed. Global routing had no overflow, and the detailed router ended with no
violations after 68 minutes (the stage 72), beside a CI trial and a scan shift simulation.

``make clock-skew``'s scripts then read the routed cluster flat with extracted parasitics, with engine-20's routed
netlist and parasitics as the four engines (the trial's placement and engine views came from that engine):

.. list-table:: Routed trial CT-17 against release 1.2, flat at SS (ps)
   :header-rows: 1

   * - Figure
     - Release 1.2 (cluster-20)
     - CT-17, clock tree stage
     - CT-17, routed
   * - engine register means from the spine's mean
     - +45.5 to +163.3
     - -2.3 to -2.1
     - +10.9 to +15.5
   * - spread of the four engine means
     - 117.8
     - 0.2
     - 4.6
   * - spine's registers with the ``sns_clk`` registers
     - 337.5 to 578.3 (240.9)
     - 520.0 to 650.1 (130.0)
     - 502.9 to 637.2 (134.2)
   * - spine's registers on ``clk`` itself, the divider included
     - 337.5 to 454.2 (116.7)
     - 520.0 to 606.8 (86.8)
     - 502.9 to 594.7 (91.7)
   * - spine's mean
     -
     - 562.3
     - 551.3
   * - cluster hold buffers
     - 6,057 (routed, after the ECO)
     - 2,482 (the stage logs, after the mode sessions)
     - 2,782 (before the ECO)

``make clock-skew``'s judged targets (engine offsets within 30 ps, engine means within 20 ps, spread within 150
ps) pass on the routed trial::

   every spine register                 12741    502.9    637.2    551.3    134.2
   u_engine1     223.9    233.1    9096    543.6    619.0    566.8     75.4    +15.5
   CLOCK SKEW PASS

Routing moved the spine's mean 11.0 ps earlier and the engines' pins 3 to 7 ps later, so the engines ended 10.9
to 15.5 ps after the spine at SS, against 2.2 ps before it at the clock tree stage. At FF they are 11.0 to 14.4
ps after it. The divider moved 17.1 ps earlier and its registers' mean 13.8 ps, so the spread grew by 4.2 ps.

The cluster's ECO then repaired hold against the extracted wires. The fast-corner hold ECO inserted 159 buffers,
for the divided clock's registers and the engine inputs. With the ECO's hold margin at 15 ps, the ECO found 664
endpoints under it, the worst at +2.7 ps (``u_engine2/tbl_data[23]``), and inserted 846 buffers, as many as
release 1.2's ECO (827). That would have put the routed cluster at about 3,787 hold buffers, over the target of
3,028. The run was stopped before its detailed route, and the margin lowered to 10 ps: the ECO routes every net
again, which moved slack by up to 7 ps on another block, and the sign-off asks for +3 ps. The cluster is timed
flat at sign-off, so it keeps none of the margin that a block keeps for flat timing. With 10 ps the ECO found one
endpoint under the margin and inserted one buffer::

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.

The ECO's detailed route ended with no violations, and the flow's own report after it gives no setup violation
and a worst hold of +10.02 ps. ``scripts/cell_counts.tcl`` on the ECO's database:

.. list-table:: Hold buffers of the routed cluster
   :header-rows: 1

   * - Figure
     - Release 1.2 (cluster-20)
     - Routed trial CT-17, after the ECO
   * - hold buffers
     - 6,057 (441.6 um2)
     - 2,942 (214.5 um2)
   * - of them on scan inputs
     - 3,301
     - 479
   * - on data inputs
     - 778
     - 987
   * - on other pins (logic, macros and ports)
     - 1,978
     - 1,476

The count is under the target of 3,028 (half of release 1.2's) by 86. The trial stopped there: its ``vt`` and
finishing stages, which add no hold buffer, were cut off by the end of the session, and it was not signed off,
so its sign-off hold with the ECO's 10 ps margin is not known.

Read again after the ECO, with its extracted wires, ``make clock-skew``'s scripts still pass at SS: the engines
come 11.1 to 16.2 ps after the spine's mean of 551.3 ps, within 5.1 ps of each other, and the spine's registers
spread over 134.7 ps (502.7 to 637.4 ps) with the ``sns_clk`` registers::

   every spine register                 12741    502.7    637.4    551.3    134.7
   u_engine1     224.7    233.8    9096    544.3    619.7    567.5     75.4    +16.2
   CLOCK SKEW PASS
