CI trials
=========

CI (``.ci/run``) installs its packages and runs ``make -j3 test``. The table lists every CI trial and CI run whose
commit the project's records give, the oldest first. The trials ran from a clean clone of the commit named, many of them
with an empty HOME, and the records that name the machine give 15 cores.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
     - Beside it
     - Recorded in
   * - ``1a1a72d``
     - not recorded
     - 29 min
     - not recorded (``make test`` without ``-j3``, 4 and 10 min in the mutant draws)
     - README at ``2a58d75``, *Mutant draw at both levels*
   * - ``a88df12``
     - not recorded
     - 18 min
     - not recorded
     - README at ``19d41b0``
   * - ``a88df12`` with the size change merged
     - not recorded
     - 25 min
     - a sign-off run
     - README at ``f1b6907``
   * - ``5e35d06``
     - not recorded
     - 19 min
     - an engine layout run
     - README at ``f0a2adc``
   * - ``7f357de``
     - pass
     - 17 min
     - an engine ECO run of 8 threads, lowest priority
     - README at ``38d5331``
   * - ``80b882e``
     - pass
     - 21 min
     - a cluster detailed route of 14 threads, lowest priority
     - README at ``007e935``
   * - ``767ae4d``
     - pass
     - 17 min
     - nothing
     - README at ``007e935``
   * - ``57251e5``
     - pass
     - 18 min
     - the cluster's clock tree and global routing at 14 threads
     - README at ``70716e9``
   * - ``a6fb238``
     - pass
     - 20 min
     - the sign-off run of cluster-15 at 14 jobs, lowest priority
     - README at ``e6403c3``, *Cluster: first run with every cluster change together*, section cluster-15 sign-off
   * - ``e6403c3``
     - pass
     - 18 min
     - nothing
     - README at ``6e4ccbc``
   * - ``28682aa``
     - pass
     - 25 min
     - the cluster's detailed routing at 14 threads, lowest priority
     - README at ``9f094a7``
   * - ``c817cde``
     - pass
     - 19 min
     - nothing
     - README at ``31893ab``
   * - ``9523a3c``
     - pass
     - 18 min
     - nothing (the first trial with the sensor's added corners in the early sign-off)
     - README at ``08d6e52``
   * - ``771e2af``
     - pass
     - 842 s (14 min)
     - nothing
     - README at ``65d89d8``, *CI: synthesis ran twice in one folder*
   * - ``65d89d8``
     - fail, exit status 2
     - 782 s
     - not recorded
     - *CI: synthesis ran twice in one folder*, *Mutant draw at both levels*, section Third draw
   * - ``42024a8``
     - pass
     - 934 s (16 min)
     - a release run and a mutant draw
     - *CI: synthesis ran twice in one folder*
   * - ``57f4a5e``
     - pass
     - 21 min
     - the engine routing of the release run of ``bd2aaf1`` (engine-19), 00:34 to 00:55 UTC
     - README at ``08e4150``, *Release runs*, section Commit bd2aaf1
   * - ``304642d``
     - pass
     - 1,407 s (23 min)
     - the detailed route of a 14-thread cluster layout, at ``nice -n 5``
     - *CI trials*
   * - ``c468e20``
     - pass
     - 2,212 s (37 min)
     - the detailed route of a 14-thread cluster trial, at ``nice -n 5``
     - *CI trials*
   * - ``c080762``
     - pass, with the engine unit check (33 runs) now in ``make test``
     - 1,170 s (20 min)
     - the engine's ECO at 12 threads, the trial at ``nice -n 19``
     - *CI trials*
   * - ``928c98f``
     - pass
     - 1,236 s (21 min)
     - nothing
     - *CI trials*
   * - ``b3a51f3``
     - pass
     - 1,835 s (31 min)
     - the detailed route and ECO of cluster-22 at 14 threads, the trial at ``nice -n 10``
     - *CI trials*
   * - ``0bba286``
     - pass
     - 766 s (13 min)
     - the scan shift simulation and layout check of cluster-22
     - *CI trials*
   * - ``879eb78``
     - pass, with the engine's new outline (utilization at placement 45.3%)
     - 809 s (13 min)
     - engine-23's placement, clock tree and global routing at 12 threads, at ``nice -n 10``
     - *CI trials*
   * - ``dcadb56``
     - pass, with the placed engine's fast view moved to the earliest arrival (182 arcs, by -1.0 to -4.6 ps)
     - 1,189 s (20 min)
     - engine-23's detailed route at 12 threads, at ``nice -n 10``
     - *CI trials*
   * - ``c63afb2``
     - pass, with the cluster's new ``slew`` stage in the flow (CI stops before it)
     - 873 s (15 min)
     - cluster-23's finish, views and sign-off at 10 cores, at ``nice -n 10``
     - *CI trials*
   * - ``1122093``
     - pass
     - 833 s (14 min)
     - nothing
     - *CI trials*
   * - ``55539b5``
     - pass, on a new machine with an empty build folder
     - 1,414 s (24 min)
     - the engine's synthesis, placement, clock tree and global route at 12 threads, in ``make -j2 signoff``
     - *CI trials*
   * - ``a82e97a``
     - pass
     - 1,004 s (17 min)
     - nothing
     - *CI trials*

The run of ``65d89d8`` failed in the cluster's synthesis, where two Yosys runs shared one results folder and one
read the other's half-written ``mem.json``. Commit ``42024a8`` runs Yosys once a level, and every trial since has
passed.

With the machine otherwise idle a trial of ``make -j3 test`` took 14 to 19 minutes. Beside layout or sign-off runs
it took 13 to 31 minutes, and 37 minutes beside the detailed route of a cluster trial at 14 threads. The trial of
``1a1a72d`` ran the parts one after another and is not comparable.

The record of cluster-16 notes a CI trial at the lowest priority beside that run without naming its commit or
time, so it is not listed. The README at ``60db12e`` gave CI about 40 minutes without naming a trial. Only three
records give seconds, and the others give whole minutes.
