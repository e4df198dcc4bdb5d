Clock and power baseline of release 1.2
=======================================

In release 1.2 the cluster's tree for ``clk`` reaches the spine's registers directly, and each engine's registers
through a feed buffer beside the engine's clock pin and the engine's own tree behind it. The sensor divider is fed
from an earlier point of the tree, and the ``sns_clk`` registers sit behind it and the test clock mux. This record
gives the baseline for the project's clock, hold buffer and power targets. Every figure in it comes from release
1.2 rebuilt from ``bd2aaf1`` (engine-20, cluster-20).

The rebuild
-----------

Both levels were laid out again by ``make layout-cluster`` in a clean clone of ``bd2aaf1`` with an empty build
folder, the engine at 8 threads and the cluster at 14. The engine's finishing stage wrote its files at 14:22 UTC
and the cluster's at 17:39 UTC, and the cluster's GDS followed at 17:40 UTC.

The finishing stage of the flow writes the DEF and the netlist of each level as ``build/LEVEL/final/bsd_LEVEL.def``
and ``bsd_LEVEL.v``. Both levels equal release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - File
     - release 1.2 (engine-19, cluster-19)
     - engine-20, cluster-20
   * - engine DEF
     - ``8e524144...``
     - ``8e524144eaa67f89123742f686a12e78``
   * - engine netlist
     - ``8224acaf...``
     - ``8224acaf3b6a4709d2b599e20de36f6e``
   * - cluster DEF
     - ``d174398b...``
     - ``d174398ba90c0a909c85a4c0525d2357``
   * - cluster netlist
     - ``2e7e3a74...``
     - ``2e7e3a7408a012bc13390db6cb4c06a9``

The DEF files carry no header comment, so the sums are those of the whole files. The engine's sign-off power on
the workload is the release's 43.31 mW, and the cluster's, with each engine at that figure, the release's
190.87 mW. The cluster's flat clock arrivals at SS equal the figures of the specification's clock tree section
(spine registers 337.5 to 578.3 ps, mean 426.5 ps, engine register means 471.9 to 589.7 ps).

Running the measurement
-----------------------

``make clock-skew`` times both levels flat at SS and at FF, one ``sta`` session a corner, and then counts the hold
buffers, clock tree cells and threshold voltages of each level's routed database in an ``openroad`` session. It
judges these targets, the clock targets at SS alone, and ends with status 1 on any miss:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - each engine's register mean from the spine registers' mean
     - at most 30 ps
   * - the four engine register means, from each other
     - at most 20 ps
   * - spread of the spine registers on ``clk``
     - at most 150 ps
   * - hold buffers in the routed cluster
     - at most half of release 1.2's 6,057, so 3,028

The spine registers are every register that ``clk`` reaches outside the engines, with the 58 ``sns_clk`` registers
behind the divider, as in the spine row of the insertion delay table. The sensor macro's ``CLK`` pin is listed
with the SRAM pins instead. The tables split the registers into those on ``clk`` itself, those behind a clock
gate, and the ``sns_clk`` registers.

You point the targets at another build folder with ``BUILD`` and at an output folder of your own with
``CHECKS_OUT``. The clock tree cell lists that the power split reads go to ``CHECKS_OUT/cells``::

   make clock-skew BUILD=$REBUILD CHECKS_OUT=$OUT CHECK_THREADS=6
   make clock-skew-fault BUILD=$REBUILD CHECKS_OUT=$OUT CHECK_THREADS=6

The cluster's views were written in the rebuild's clone with ``make views-cluster CLUSTER_THREADS=3``, which ran the
view sessions alone.

The power split reads the sign-off's own power output of each level, ``report.json`` and ``power/instances.tsv``.
The configuration adds ``power.macro_mw`` to each SRAM and the sensor, and neither that nor an engine's power at
the cluster is in ``instances.tsv``, so the split adds them from the configuration under ``POWER_ROOT``. It then
checks each part against the sign-off's own clock, sequential, combinational, macro and leakage figures and the sum
of the parts against ``power_mw``, within 1 nW. A line of ``instances.tsv`` that does not parse, a missing column
or a clock tree cell that is not in the report stops it with ``POWER SPLIT FAIL``. The sign-off counts the cells
from the sensor divider to the test clock mux as combinational, because ``sns_clk`` is generated at the mux, and
so does the split::

   signoff run signoff/bsd_engine.toml --only power -j 3 --out $SIGNOFF/bsd_engine
   signoff run signoff/bsd_cluster.toml --only power -j 6 --out $SIGNOFF/bsd_cluster_engines
   make power-split BUILD=$REBUILD CHECKS_OUT=$OUT POWER_ENGINE=$SIGNOFF/bsd_engine \
     POWER_CLUSTER=$SIGNOFF/bsd_cluster_engines POWER_ROOT=$CLONE

The engine's run was made in the rebuild's clone. The cluster takes each engine's power from the engine's own
sign-off run, and the engine's ``--only power`` run did not serve, whether it stood under
``build/signoff/bsd_engine`` or the engine's ``[[macro]]`` named it with ``report``. Both cluster runs gave
17.633 mW, with a note that ``bsd_engine`` had only its Liberty power, which is zero. The sign-off's help asks of
that run, for its levels check, that it pass as a whole on the same GDS and RTL. No whole sign-off run of engine-20
was made, so it was not tried whether the power check wants the same. The cluster's run above was therefore made in
a second clone of ``bd2aaf1`` (``$CLONE``), whose build folder links the rebuild's engine and cluster folders, with
one addition to ``signoff/bsd_cluster.toml``::

   [power.macro_mw]
   bsd_engine = 43.30997456566472

That is the engine-20 run's own ``power_mw``. The cluster's power came to 190.87 mW, as in release 1.2.

Clock arrivals
--------------

The arrivals are late arrivals with derates, from the flat sessions on the final netlists and the extracted SPEF
of both levels' views.

.. list-table:: Spine registers on ``clk`` (ps)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Registers
     - count
     - SS min
     - SS max
     - SS mean
     - SS spread
     - FF spread
   * - every spine register
     - 12,741
     - 337.5
     - 578.3
     - 426.4
     - 240.9
     - 129.5
   * - on ``clk`` itself
     - 12,683
     - 337.5
     - 454.2
     - 425.8
     - 116.7
     - 81.8
   * - no clock gate
     - 3,184
     - 337.5
     - 454.2
     - 434.8
     - 116.7
     - 81.8
   * - behind a clock gate (237 gates)
     - 9,499
     - 398.5
     - 447.3
     - 422.7
     - 48.9
     - 40.1
   * - ``sns_clk``, behind the divider
     - 58
     - 571.7
     - 578.3
     - 575.5
     - 6.6
     - 6.7
   * - ``u_dispatch``
     - 1,858
     - 402.5
     - 454.0
     - 428.0
     - 51.5
     - 41.2
   * - ``u_tables``
     - 3,742
     - 398.5
     - 454.0
     - 430.6
     - 55.5
     - 45.0
   * - ``u_combine``
     - 6,866
     - 401.8
     - 454.2
     - 422.4
     - 52.3
     - 42.8
   * - ``u_regs``
     - 195
     - 425.7
     - 433.8
     - 430.3
     - 8.0
     - 7.4
   * - ``u_sensor_if``
     - 72
     - 337.5
     - 578.3
     - 546.3
     - 240.9
     - 129.5
   * - other (``u_core_reset`` and its synchronizer)
     - 8
     - 427.8
     - 438.5
     - 432.2
     - 10.7
     - 6.4

Two groups of ``u_sensor_if`` set the spread. The divider's flop is the earliest pin, 88.9 ps ahead of the mean,
because the tree feeds it early, and the 58 ``sns_clk`` registers behind it are the latest, 145 to 152 ps after
the mean. Without them the spine's registers spread over 116.7 ps from the divider's flop, and the others lie between
398.5 ps, behind the gates of ``u_tables``' order rows, and 454.2 ps, at ungated registers::

   clock_skew: ten earliest spine register clock pins at slow
        337.5  u_sensor_if  -                                                u_sensor_if/divided_clk$_SDFFE_PN0P_/CLK
        398.5  u_tables     u_tables/u_order/g_row[12].u_gate/u_icg          u_tables/u_order/g_row[12].stored[0]$_DFF_P_/CLK
        399.0  u_tables     u_tables/u_order/g_row[12].u_gate/u_icg          u_tables/u_order/g_row[12].stored[1]$_DFF_P_/CLK
   clock_skew: ten latest spine register clock pins at slow
        578.3  u_sensor_if  sns_clk, behind the divider                      u_sensor_if/settings_ack$_SDFFE_PN0P_/CLK
        578.3  u_sensor_if  sns_clk, behind the divider                      u_sensor_if/u_code_ack_sync/q$_SDFF_PN0_/CLK
        578.3  u_sensor_if  sns_clk, behind the divider                      u_sensor_if/run_thresh[9]$_SDFFE_PN1P_/CLK

.. list-table:: Engines (ps)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Engine
     - feed, SS
     - pin, SS
     - register mean, SS
     - register spread, SS
     - offset, SS
     - boundary offset, SS
     - offset, FF
   * - ``u_engine0``
     - 157.8
     - 166.8
     - 501.5
     - 75.7
     - +75.1
     - +78.5
     - +51.2
   * - ``u_engine1``
     - 192.2
     - 202.3
     - 541.3
     - 75.8
     - +114.9
     - +112.3
     - +78.5
   * - ``u_engine2``
     - 128.2
     - 137.2
     - 471.9
     - 75.7
     - +45.5
     - +46.9
     - +30.7
   * - ``u_engine3``
     - 245.7
     - 254.8
     - 589.7
     - 75.8
     - +163.3
     - +164.4
     - +108.6

The feed is the output of the engine's feed buffer (``clkbuf_macro_1`` to ``clkbuf_macro_4``, the last one behind
``clkbuf_macro_2``), and the pin is the first cell inside the engine on that net, since the engine's hierarchical
pin has no timing node of its own. The offset is the engine's register mean less the spine registers' mean of
426.4 ps at SS (262.6 ps at FF), and the boundary offset is the same for the registers at the engine's ports
alone, as in the older table of ``make clock-skew``. Each engine's tree adds 335 to 339 ps from its pin to its
registers' mean, so the offsets follow the feed arrivals.

.. list-table:: Macro and divider clock pins at SS (ps)
   :header-rows: 1
   :widths: 50 20 30

   * - Pin
     - arrival
     - from its level's register mean
   * - staging SRAM ``u_tables/u_ring/u_staging/u_macro/clk``
     - 442.1
     - +15.7
   * - each engine's ``u_selectors`` SRAM
     - 475.7 to 593.6
     - +3.8 or +3.9
   * - each engine's ``u_fifo`` SRAM, ``rclk`` and ``wclk``
     - 478.5 to 596.6
     - +6.6 to +6.9
   * - each engine's ``u_limits`` and ``u_lists`` SRAMs
     - 482.2 to 600.3
     - +10.3 to +10.6
   * - each engine's ``u_symorder0`` SRAM
     - 488.9 to 606.8
     - +17.0 to +17.2
   * - each engine's ``u_symorder1`` SRAM
     - 525.2 to 643.1
     - +53.3 or +53.4
   * - sensor ``u_sensor/CLK``
     - 537.1
     - +110.7
   * - sensor divider ``u_sensor_if/divided_clk``
     - 337.5
     - -88.9

Targets
-------

Release 1.2 misses every target, and ``make clock-skew`` ends with status 2 from make::

   clock_skew: MISS  spine registers spread over 240.9 ps (at most 150)
   clock_skew: MISS  u_engine0 registers' mean +75.1 ps from the spine's (at most 30)
   clock_skew: MISS  u_engine1 registers' mean +114.9 ps from the spine's (at most 30)
   clock_skew: MISS  u_engine2 registers' mean +45.5 ps from the spine's (at most 30)
   clock_skew: MISS  u_engine3 registers' mean +163.3 ps from the spine's (at most 30)
   clock_skew: MISS  engine means 117.8 ps apart (at most 20)
   CLOCK SKEW FAIL
   cell_counts: MISS  cluster hold buffers 6057, at most 3028 (half of release 1.2's 6057)
   CELL COUNTS FAIL

.. list-table::
   :header-rows: 1
   :widths: 44 18 24 14

   * - Target
     - Limit
     - engine-20, cluster-20
     - Verdict
   * - engine register mean from the spine's, SS
     - 30 ps
     - +45.5 to +163.3 ps
     - miss
   * - engine register means from each other, SS
     - 20 ps
     - 117.8 ps
     - miss
   * - spine register spread, SS
     - 150 ps
     - 240.9 ps (116.7 ps on ``clk`` itself)
     - miss
   * - cluster hold buffers
     - 3,028
     - 6,057
     - miss

Hold buffers and the clock tree
-------------------------------

``repair_timing -hold`` names each buffer that it inserts ``hold<N>``, inside the module of the pin that it
repairs, so the name can carry a unit's path (``u_mtf/hold5318``). The count takes every cell whose last name part
is ``hold`` and a number. The ``u_sensor_if`` registers named ``code_hold`` and ``settings_hold`` do not match, and
no cell of either placed database does. The ``clock_far_0`` buffer that the cluster's hold ECO inserts with
``insert_buffer`` drives ten ``reg_clk`` register clock pins, so it counts with the clock tree.
``scripts/hold_stages.tcl`` checks the rule against the stage logs. In each stage the new cells that it matches
must number exactly what ``repair_timing -hold`` reported (RSZ-0032), and no more may go than setup repair removed
(RSZ-0059). Both levels pass::

   LEVEL=cluster BUILD_DIR=$REBUILD openroad -no_init -no_splash -exit scripts/hold_stages.tcl

.. list-table:: Cells matching the rule at each stage
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Stage
     - engine cells
     - engine new
     - cluster cells
     - cluster new
     - cluster gone
     - cluster RSZ-0032
   * - cts (every mode)
     - 3,603
     - 3,603
     - 4,889
     - 4,889
     - 0
     - 4,889
   * - groute
     - 3,771
     - 168
     - 5,192
     - 305
     - 2
     - 305
   * - droute
     - 3,771
     - 0
     - 5,192
     - 0
     - 0
     - 0
   * - eco_hold
     -
     -
     - 5,230
     - 38
     - 0
     - 38
   * - eco
     - 4,478
     - 707
     - 6,057
     - 827
     - 0
     - 827
   * - finish
     - 4,478
     - 0
     - 6,057
     - 0
     - 0
     - 0

At the engine each stage's new count equals its RSZ-0032 count, and none goes. In the cluster's global routing two
matching cells went, and its setup repair removed three buffers (RSZ-0059).

The clock tree is every cell that a register, clock gate or macro clock pin reaches back to its root through
buffers, inverters, clock gates and the test clock mux, with the tree builder's dummy loads. The roots are the
``clk`` and ``reg_clk`` ports, and for ``sns_clk`` the divider's flop.

.. list-table:: Hold buffers and clock tree cells (area in um2)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells
     - engine
     - engine area
     - cluster
     - cluster area
   * - hold buffers (BUFx2, RVT but 31 SLVT at the cluster)
     - 4,478
     - 326.45
     - 6,057
     - 441.56
   * - tree buffers and inverters (``clock_far_0`` included)
     - 977
     - 293.29
     - 1,746
     - 617.96
   * - dummy loads
     - 302
     - 35.24
     - 618
     - 80.31
   * - macro feed buffers ``clkbuf_macro_0`` to ``_6``
     - 7
     - 1.22
     - 7
     - 1.22
   * - clock gates (ICG)
     - 50
     - 13.12
     - 238
     - 62.46
   * - test clock mux and the inverter ahead of it
     - 0
     - 0
     - 2
     - 0.19
   * - every clock tree cell
     - 1,336
     - 342.88
     - 2,611
     - 762.14

At the engine the feed buffers drive the SRAM clock pins. At the cluster they drive the four engines, the staging
SRAM, the sensor, and the divider with the sensor's test clock gate.

.. list-table:: Standard cells by threshold voltage
   :header-rows: 1
   :widths: 24 13 13 13 13 12 12

   * - Cells
     - LVT
     - RVT
     - SLVT
     - all
     - SLVT share
     - area um2
   * - engine logic
     - 15,025
     - 26,455
     - 9,511
     - 50,991
     - 18.7%
     - 7,312.8
   * - engine decap
     - 26,811
     - 24,918
     - 9,299
     - 61,028
     - 15.2%
     - 13,304.2
   * - engine fill
     - 11,332
     - 16,830
     - 6,511
     - 34,673
     - 18.8%
     - 725.4
   * - engine taps
     - 3,220
     - 0
     - 0
     - 3,220
     - 0
     - 93.9
   * - cluster logic
     - 19,339
     - 26,998
     - 13,638
     - 59,975
     - 22.7%
     - 9,930.8
   * - cluster decap
     - 31,175
     - 24,514
     - 12,211
     - 67,900
     - 18.0%
     - 14,548.0
   * - cluster fill
     - 15,020
     - 16,982
     - 9,177
     - 41,179
     - 22.3%
     - 863.7
   * - cluster taps
     - 5,162
     - 0
     - 0
     - 5,162
     - 0
     - 150.5

The logic rows hold the hold buffers and the clock tree. Their SLVT shares equal those that the layout check gave in
the release run of release 1.2.

Power at TT on the workload
---------------------------

.. list-table:: Power by part (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - engine
     - share
     - cluster
     - share
   * - clock network
     - 3.680
     - 8.5%
     - 4.511
     - 2.4%
   * - registers
     - 4.673
     - 10.8%
     - 4.754
     - 2.5%
   * - combinational logic, hold buffers aside
     - 2.203
     - 5.1%
     - 2.391
     - 1.3%
   * - hold buffers
     - 0.027
     - 0.1%
     - 0.369
     - 0.2%
   * - macros
     - 32.726
     - 75.6%
     - 178.849
     - 93.7%
   * - total
     - 43.310
     -
     - 190.873
     -
   * - leakage, in the parts above
     - 0.939
     - 2.2%
     - 0.621
     - 0.3%

The engine's macros are its six SRAMs, 17.73 mW from Liberty and 2.5 mW each from the configuration. The
cluster's are the four engines at 43.31 mW each, the staging SRAM and the sensor. Without the engines the cluster
draws 17.63 mW, of which the clock network takes 26% and the hold buffers 2.1%. Taps, decap and fill draw nothing.
The cluster's leakage counts its own cells only, since each engine's 0.939 mW is inside its 43.31 mW::

   power_split: pass  cluster clock network 4.5113 mW, report 4.5113 mW
   power_split: pass  cluster macros 178.8487 mW, report 178.8487 mW
   power_split: pass  cluster sum of the parts 190.8733 mW, report 190.8733 mW
   POWER SPLIT PASS

Checks seen failing
-------------------

* The three clock targets and the hold buffer target fail on release 1.2 itself, as listed under Targets.
* ``make clock-skew-fault`` leaves ``u_engine2``'s clock pin open in a copy of the cluster netlist, and the script
  stops on 9,109 clock pins that no clock reaches with ``CLOCK SKEW FAIL``.
* ``make power-split-fault`` drops the engine's largest instance (``u_fifo/u_macro``) from a copy of its report,
  and the split misses the reported macros, leakage and total (35.8397 mW against 43.3100 mW). A copy whose second
  line ends in ``none`` stops at that line.
* ``scripts/hold_stages.tcl`` on a copy of the engine's logs, whose ECO reports 706 hold buffers instead of 707,
  ends with ``HOLD NAMES FAIL`` at the ECO stage.

Not done
--------

No layout has met the clock or hold buffer targets yet, so neither has been seen to pass. No whole sign-off run of
either level was made, and the cluster's power rests on the configured engine power above. ``scripts/hold_stages.tcl``
has no make target and was run by hand on both levels. Flat timing, the scan shift simulation and the layout check
were not run on this rebuild.
