Release runs
============

Each release is made by one ``make signoff`` from a clean clone of its commit, with ``build`` linked to an
empty folder. The newest run comes first.

Commit bd2aaf1
--------------

The run of release 1.2 was made from a clean clone of ``bd2aaf1``, whose flow is that of ``42024a8``, on a new
machine with an empty build folder::

   make -j2 signoff ENGINE_RUN=engine-19 CLUSTER_RUN=cluster-19 SIGNOFF_CORES=10

It started at 23:18 UTC on 2026-12-25 and ended at 05:29 UTC on 2026-12-26, after 22,224 s (6 h 10 min), with exit
status 0::

   SIGNOFF PASS bsd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: engine exit status 0
   signoff: cluster exit status 0
   signoff: checks exit status 0
   signoff: layout exit status 0

Each level was synthesized once. The layout check ran last and passed::

   check_layout: pass  engine SLVT 9511 of 50991 standard cells, 18.7% (at most 28%)
   check_layout: pass  cluster SLVT 13638 of 59975 standard cells, 22.7% (at most 28%)
   check_layout: pass  engine utilization 47.1% (48 +- 1)
   check_layout: pass  static drop of both levels 1.585% (engine 0.344% and cluster 1.241%, at most 2%)
   check_layout: PASS

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Notes
   * - engine-19 to GDS (8 threads)
     - 01:15
     - 1 h 56 min, detailed routing ended at 00:22 and the ECO at 01:14, with a CI trial at a lower priority
       beside it from 00:34 to 00:55
   * - engine sign-off (``-j 10``, beside the cluster's layout)
     - 01:34
     - SIGNOFF PASS, 29 checks
   * - cluster-19 from synthesis to GDS (14 threads)
     - 04:20
     - detailed routing ended at 03:06 and the ECO at 04:19
   * - hand-off views and flat timing reports
     - 04:31
     - 40 views, FLAT TIMING PASS at SS and FF
   * - project checks (beside the cluster's sign-off)
     - 05:22
     - flat timing verdicts, clock skew, scan shift of 20 chains and the engine's, SCAN SHIFT PASS
   * - cluster sign-off (``-j 10``)
     - 05:28
     - SIGNOFF PASS, 30 checks, 57 min
   * - layout check
     - 05:29
     - PASS

The run was 89 minutes longer than that of ``d8630b5``. The cluster's ECO took 71 minutes against 51, its
detailed route needing 19 passes on stubborn tiles to reach no violation, and the cluster's sign-off took 57
minutes against 36 beside the scan shift simulation. The engine's routing shared the machine with a CI trial.

engine-19 and cluster-19 are engine-18 and cluster-18 again. The final netlists have the same MD5 sums
(``8224acaf...`` for the engine, ``2e7e3a74...`` for the cluster). The engine's netlist from synthesis equals that
of the scratch test in ``runs/ci_synthesis.rst`` once the checkout path is taken out (``959616e1...``). The DEF
files of this run have the sums ``8e524144...`` (engine) and ``d174398b...`` (cluster), for comparison with later
runs. The sign-off figures equal those of engine-18 and cluster-18::

   figures: ... die_area_um2=29283 ... power_mw=43.31 period_ns=1.111 setup_slack_ns=0.057526 hold_slack_ns=0.00959 ...
   figures: ... die_area_um2=1.4992e+05 ... power_mw=190.87 period_ns=1.111 setup_slack_ns=0.02119 hold_slack_ns=0.003566 ...

Flat timing gave setup +21.2 ps at SS and hold +9.6 ps at FF. The run used the bench of ``bd2aaf1``, so its
mutant draw at the cluster still left survivors 18 and 97, which the later tests catch (``runs/mutants.rst``).

Commit d8630b5
--------------

The run of release 1.1 was made with nothing else running on the machine::

   make -j2 signoff ENGINE_RUN=engine-18 CLUSTER_RUN=cluster-18 SIGNOFF_CORES=10

It started at 17:18 UTC and ended at 21:59 UTC on 2026-12-25, after 16,858 s (4 h 41 min), with exit status 0::

   SIGNOFF PASS bsd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: engine exit status 0
   signoff: cluster exit status 0
   signoff: checks exit status 0
   signoff: layout exit status 0

The cluster's sign-off ran with the six corners of commit ``a5926c8``, so the sensor's ``CODE`` window was timed
at both ends, and ``signoff/pending`` was empty. The layout check ran last, as commit ``40ff22c`` orders it, and
passed::

   check_layout: pass  engine SLVT 9511 of 50991 standard cells, 18.7% (at most 28%)
   check_layout: pass  cluster SLVT 13638 of 59975 standard cells, 22.7% (at most 28%)
   check_layout: pass  engine utilization 47.1% (48 +- 1)
   check_layout: pass  static drop of both levels 1.585% (engine 0.344% and cluster 1.241%, at most 2%)
   check_layout: PASS

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Notes
   * - engine-18 to GDS (8 threads)
     - 19:03
     - 1 h 45 min
   * - engine sign-off (``-j 10``, beside the cluster's layout)
     - 19:18
     - SIGNOFF PASS, 29 checks
   * - cluster-18 from synthesis to GDS (14 threads)
     - 21:16
     - 2 h 11 min, detailed routing ended at 20:24 and the ECO at 21:15
   * - hand-off views and flat timing reports
     - 21:22
     - 40 views, FLAT TIMING PASS at SS and FF
   * - project checks (beside the cluster's sign-off)
     - 21:51
     - flat timing verdicts, clock skew, scan shift of 20 chains and the engine's, SCAN SHIFT PASS
   * - cluster sign-off (``-j 10``)
     - 21:59
     - SIGNOFF PASS, 30 checks, 2,183 s
   * - layout check
     - 21:59
     - PASS

The run was 38 minutes shorter than that of ``8a8a4a9``, mostly in the engine's routing, which in that run had a
sign-off probe beside it.

engine-18 and cluster-18 are engine-16 and cluster-16 again. The final netlists have the same MD5 sums
(``8224acaf...`` for the engine, ``2e7e3a74...`` for the cluster), and the DEF files are the same without their
header comments. The sign-off figures equal those of engine-17 and cluster-17 below::

   figures: ... die_area_um2=29283 ... power_mw=43.31 period_ns=1.111 setup_slack_ns=0.057526 hold_slack_ns=0.00959 ...
   figures: ... die_area_um2=1.4992e+05 ... power_mw=190.87 period_ns=1.111 setup_slack_ns=0.02119 hold_slack_ns=0.003566 ...

Flat timing gave setup +21.2 ps at SS and hold +9.6 ps at FF. The engines' boundary registers were clocked 47 to
164 ps after the spine's port registers at SS, as in every run since engine-16.

Commit 8a8a4a9
--------------

``make signoff`` was run once as one command from a clean clone of commit ``8a8a4a9``, with ``build`` linked to an
empty folder and nothing else running on the machine except one sign-off probe at the lowest priority during the
engine's routing::

   make -j2 signoff ENGINE_RUN=engine-17 CLUSTER_RUN=cluster-17 SIGNOFF_CORES=10

It started at 11:09 UTC and ended at 16:28 UTC on 2026-12-25, after 19,127 s (5 h 19 min), with exit status 2
from make, because the project's checks wrote status 1::

   SIGNOFF PASS bsd_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsd_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: engine exit status 0
   signoff: cluster exit status 0
   signoff: checks exit status 1

Both levels are signed off. Every project check passed except the layout check, which missed two items::

   check_layout: MISS  cluster signoff report .../signoff/bsd_cluster/report.json is missing, so its ir_drop_pct is unknown
   check_layout: MISS  static drop of both levels not known

The layout check reads the drop of each level from its sign-off report, and ``make -j2`` ran it beside the
cluster's sign-off, which empties its folder when it starts. On cluster-16 the checks had been run after that
level's sign-off, so the order had not shown. ``make check-layout`` run on the same build after the release
run passed in 25 s, with the drop of both levels at 1.585% (engine 0.344%, cluster 1.241%). Commit ``40ff22c``
makes the layout check a part of ``make signoff`` of its own that waits for both sign-off runs. The release
run of ``d8630b5`` above includes it.

Timeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Notes
   * - engine-17 to GDS (8 threads)
     - 13:11
     - 2 h 02 min, of which detailed routing 53 min and the ECO 50 min
   * - engine sign-off (``-j 10``, beside the cluster's layout)
     - 13:29
     - SIGNOFF PASS, 29 checks, 940 s
   * - cluster-17 from synthesis to GDS (14 threads)
     - 15:42
     - detailed routing about an hour with 2 markers, the ECO 55 min to no violation
   * - hand-off views and flat timing reports
     - 15:49
     - 40 views, FLAT TIMING PASS at SS and FF
   * - project checks (beside the cluster's sign-off)
     - 16:23
     - flat timing, clock skew, sensor window at SS, TT and FF, scan shift of 20 chains; layout check missed
   * - cluster sign-off (``-j 10``)
     - 16:28
     - SIGNOFF PASS, 30 checks, 39 min

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-17
     - cluster-17
   * - setup WNS at SS (sign-off)
     - +57.5 ps
     - +21.2 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at FF (sign-off)
     - +9.6 ps
     - +13.0 ps in func, +3.6 ps in shift and capture
   * - global-route overflow
     - 0
     - 0
   * - DRC violations (sign-off)
     - 0
     - 0
   * - die area
     - 29,283 um2
     - 149,919 um2
   * - power on the workload at TT
     - 43.3 mW
     - 190.9 mW
   * - static drop (sign-off)
     - 0.344%
     - 1.241% (worst rail)
   * - flat timing, both levels
     - setup +21.2 ps at SS, hold +35.2 ps at SS and +9.6 ps at FF
     -

engine-17 and cluster-17 are engine-16 and cluster-16 again. The final netlists are byte for byte the same, and
so are the DEF files without their header comments and the engine's Liberty views without their dates. Global
routing reported the same wire length (cluster 563,110 um), and detailed routing and the ECO the same violation
count at every pass. So every figure and run record of engine-16 and cluster-16 holds for this run, and the
whole sign-off run on cluster-16 with the sensor window timed at both ends (commit ``a5926c8``, SIGNOFF PASS with
30 checks and an empty ``signoff/pending``) holds for cluster-17.

At commit ``8a8a4a9`` the sign-off timed the sensor's ``CODE`` at one end of its window at each corner, and the
``tool:`` row in ``signoff/pending`` stood with ``make sensor-window`` passing in its place (at SS, TT and FF in
this run). Nothing under that row failed, so the cluster's verdict is SIGNOFF PASS.
