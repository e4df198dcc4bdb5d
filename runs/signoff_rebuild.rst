Sign-off rebuild from a clean clone
===================================

The head was rebuilt with the plain command, from a clean clone of ``55539b5`` with ``build`` linked to an empty
folder on a new machine::

   make -j2 signoff

It ran in two parts on 2026-12-28. The first, from 07:29 UTC, was stopped at 14:22 while it wrote the cluster's
views. The same command in the same build folder went on at 15:04 and ended at 16:25 (81 min), since every stage is
kept by the content of its inputs. The whole run took about 8 h 14 min on 15 cores. The layouts are named
engine-24 and cluster-24 in the runs table, and the hand-off's manifest lists them as ``local`` because the command
names no run.

Cause and fix
-------------

At ``49973f3`` the same command stopped before it built anything::

   flow/handoff.mk:8: *** name the runs of both layouts, for example make handoff ENGINE_RUN=engine-13 CLUSTER_RUN=cluster-06.  Stop.

The hand-off rules refused a build without ``ENGINE_RUN`` and ``CLUSTER_RUN``, which only name the runs in the
manifest. Commit ``55539b5`` gives both the default ``local``. The same commit sets the engine's default thread
count to 12, the count of engine-23, whose figures ``runs/signoff.csv`` holds. At 8 threads the plain command
would lay out another engine than the record describes.

Engine
------

The engine repeated engine-23 at every stage that was compared: 1,696 hold buffers at the clock tree stage, no
overflow after 17 extra iterations of global routing, no violation after detailed routing, and in the ECO 254 hold
buffers and 26 and 40 slew buffers with no violation after its detailed route. Its sign-off run in ``make`` compared
the record and passed::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_symbols_per_cycle=3.381 synth_cells=46499 die_area_um2=28896 core_area_um2=28166 cell_area_um2=7141.3 wire_length_um=5.1749e+05 power_mw=42.809 period_ns=1.111 setup_slack_ns=0.031427 hold_slack_ns=0.013997 timed_endpoints=38200 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS bsd_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Stage times of the run
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - engine synthesis to placement
     - 07:42
   * - engine clock tree
     - 07:50
   * - engine global route
     - 07:57
   * - engine detailed route
     - 08:48
   * - engine ECO
     - 09:42
   * - engine GDS
     - 09:55
   * - engine sign-off run (8 cores, beside the cluster's layout)
     - 10:21
   * - cluster synthesis on the engine's views
     - 10:01
   * - cluster placement
     - 10:16
   * - cluster clock tree
     - 10:34
   * - cluster global route
     - 10:40
   * - cluster detailed route
     - 11:45
   * - cluster hold ECO
     - 11:47
   * - cluster ECO
     - 13:17
   * - cluster ``vt``
     - 13:27
   * - cluster ``drv``
     - 14:16
   * - cluster ``slew``
     - 14:18
   * - cluster finish
     - 14:19
   * - run stopped, then restarted in the same build folder
     - 14:22, 15:04
   * - cluster views at SS, TT and FF, and the constraints by mode
     - 15:15
   * - flat timing reports at SS and FF, hand-off (40 views and the manifest)
     - 15:26
   * - engine sign-off run again (8 cores)
     - 15:28
   * - clock-skew and scan shift checks
     - 16:17
   * - cluster sign-off run (8 cores), layout check
     - 16:25

Cluster
-------

The cluster repeated cluster-23 as far as it was compared: 2,414 hold buffers at the clock tree stage, global
routing with no overflow after 4 extra iterations and 3 hold buffers, and no violation after its detailed route.
The ECO and ``drv`` ended with no violation after their detailed routes. The ``slew`` stage found the same pin as
on cluster-23 and mended it::

   output4419/A                          320.00  336.38  -16.38 (VIOLATED)
   flow: 1 pins over their slew limit, worst hold 9.77 ps
   flow: 0 pins over their slew limit, worst hold 9.77 ps

Cluster sign-off and checks
---------------------------

The cluster's views, flat timing and hand-off were written from cluster-24's finished layout, and its sign-off run
compared the record and passed with the same figures as cluster-23::

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_symbols_per_cycle=3.381 synth_cells=53055 die_area_um2=1.4817e+05 core_area_um2=1.4727e+05 cell_area_um2=9569 wire_length_um=4.5427e+05 power_mw=188.29 period_ns=1.111 setup_slack_ns=0.025526 hold_slack_ns=0.004825 timed_endpoints=82328 exceptions=13 excepted_endpoints=830 max_delays_ns=11.111
   SIGNOFF PASS bsd_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's checks passed except the hold buffer count of the clock-skew target::

   flat_timing: setup at slow: WNS 22.9 ps, TNS 0.0 ps
   flat_timing: hold at fast: WNS 5.3 ps, TNS 0.0 ps
   FLAT TIMING PASS
   CLOCK SKEW PASS
   cell_counts: MISS  cluster hold buffers 3116, at most 3028 (half of release 1.2's 6057)
   CELL COUNTS FAIL
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   check_layout: pass  static drop of both levels 1.555% (engine 0.349% and cluster 1.206%, at most 2%)
   check_layout: PASS

.. list-table:: Results of the plain command
   :header-rows: 1

   * - Part
     - Status
     - Result
   * - ``signoff run`` of ``bsd_engine``
     - 0
     - SIGNOFF PASS, 28 checks, record compared
   * - ``signoff run`` of ``bsd_cluster``
     - 0
     - SIGNOFF PASS, 29 checks, record compared
   * - flat timing, clock skew, scan shift
     - 1
     - 3,116 cluster hold buffers against at most 3,028, the miss listed under ``clock-skew`` in
       ``signoff/pending``. Every other check passed.
   * - layout check
     - 0
     - PASS

So ``make`` reported the failed part and exited with status 2::

   signoff: engine exit status 0
   signoff: cluster exit status 0
   signoff: checks exit status 1
   signoff: layout exit status 0
   make: *** [Makefile:128: signoff] Error 1

``make picture`` on this build folder drew both layout pictures byte for byte equal to the committed ones from
engine-23 and cluster-23.

What was not run
----------------

The run's first part was not repeated without a stop, so the total time is the sum of the two parts. The
engine's sign-off ran twice, once in each part, with the same result.
