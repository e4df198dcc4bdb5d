Sign-off rebuild from a clean clone
===================================

The head was rebuilt with the plain command, from a clean clone of ``55539b5`` with ``build`` linked to an empty
folder on a new machine::

   make -j2 signoff

It started at 07:29 UTC on 2026-12-28. The layouts are named engine-24 and cluster-24 in the runs table, and the
hand-off's manifest lists them as ``local`` because the command names no run.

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

Cluster
-------

The cluster repeated cluster-23 as far as it was compared: 2,414 hold buffers at the clock tree stage, global
routing with no overflow after 4 extra iterations and 3 hold buffers, and no violation after its detailed route.
The ECO and ``drv`` ended with no violation after their detailed routes. The ``slew`` stage found the same pin as
on cluster-23 and mended it::

   output4419/A                          320.00  336.38  -16.38 (VIOLATED)
   flow: 1 pins over their slew limit, worst hold 9.77 ps
   flow: 0 pins over their slew limit, worst hold 9.77 ps

What was not run
----------------

The run was stopped at 14:22 UTC while it wrote the cluster's views, so that the session could end between runs.
It did not reach the hand-off, the cluster's sign-off run, flat timing, the clock-skew and scan shift checks or
the layout check. So the plain command has signed off the engine, and the cluster only up to its finished
layout. The half-written views were deleted. Every stage is kept by content, so ``make -j2 signoff`` in the same
build folder goes on from the cluster's views.

The cluster's clock-skew row in ``signoff/pending`` (3,116 hold buffers against 3,028 on cluster-23) is expected
to fail the checks part again, which makes the command's exit status 1. This was not measured here.
