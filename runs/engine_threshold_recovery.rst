Engine: threshold voltage recovery
==================================

engine-20 is release 1.2's engine rebuilt from a clean clone of that release, up to its ECO. Its routed ECO
database was taken through the new ``vt`` stage by hand, outside ``make``. The stage moves standard cells to a
higher threshold voltage (SLVT to LVT, then LVT to RVT) wherever the cell keeps its setup margin, and it leaves the
clock network, ties, taps, macros, cells that drive a macro and cells on nets that the flow marks as held. The three
flavours share one footprint, so the routing is not touched.

Run
---

The stage reads ``eco.odb`` and ``eco.spef``, which ``make`` extracts from the ECO's database in a session of its
own. Here the SPEF was extracted by hand with the same script, then the stage was run with the environment that the
stage rule sets, and ``finish.tcl`` was run after it on its database. You can repeat the run with these commands
from the top of the repository, with a folder that holds ``eco.odb`` and ``flow_vars.tcl``::

   dir=/var/cache/vt-test/engine
   LEVEL=engine BUILD_DIR=$dir EXTRACT_STAGE=eco \
     openroad -exit -no_init -no_splash -threads 4 -log $dir/logs/extract_eco.log flow/scripts/extract.tcl
   LEVEL=engine BUILD_DIR=$dir SCAN_EN_FREE=1 FLOW_HOME=/opt/orfs/flow PREVIOUS_STAGE=eco \
     openroad -exit -no_init -no_splash -threads 4 -log $dir/logs/vt.log flow/scripts/vt.tcl
   LEVEL=engine BUILD_DIR=$dir SCAN_EN_FREE=1 FLOW_HOME=/opt/orfs/flow PREVIOUS_STAGE=vt \
     openroad -exit -no_init -no_splash -threads 4 -log $dir/logs/finish.log flow/scripts/finish.tcl

The extraction took 27 s, the stage 585 s and the finishing stage 42 s. The stage's log reads::

   parasitics: every driver with loads is annotated (307 drivers without loads have none)
   vt: 54211 cells, worst setup 57.53 ps at SS, worst hold 9.59 ps at FF, setup margin 30 ps
   vt: 9341 SLVT cells to try as LVT, kept 77 driving a macro, 93 clock
   vt: undo u_mtf/_19036_ to INVx1_ASAP7_75t_SL, setup 489.62 ps, hold 12.92 ps, slew 100.58 ps
   vt: 22550 LVT cells to try as RVT, kept 4 over the slew ceiling, 1167 clock, 434 driving a macro, 3 tie,
       3 untimed, 3220 tap
   vt: undo place4817 to BUFx5_ASAP7_75t_L, setup 8615.50 ps, hold 29.69 ps, slew 282.87 ps
   vt: LVT to RVT, 22550 of 22550 tried, 18788 swapped, 3762 undone
   flow: wrote /var/cache/vt-test/engine/vt.odb

Results
-------

The table is the stage's own report (``reports/vt.rpt``). Cells are every instance but the macros, taps and ties
included, as the flow's SLVT limit counts them. Leakage is ``report_power`` at SS with its default activity,
because the session loads the slow and fast corners only and no TT library. The power on the workload at TT was
not measured.

.. list-table:: engine-20, release 1.2's engine rebuilt, before and after the stage
   :header-rows: 1

   * - figure
     - after the ECO
     - after the stage
   * - LVT cells
     - 18,245
     - 8,593
   * - RVT cells
     - 26,455
     - 45,243
   * - SLVT cells (share)
     - 9,511 (17.54%)
     - 375 (0.69%)
   * - leakage at SS, macros included
     - 1.643 mW
     - 1.027 mW
   * - worst setup slack at SS
     - +57.53 ps
     - +30.16 ps
   * - worst hold slack at FF
     - +9.59 ps
     - +14.15 ps
   * - hold endpoints under 15 ps
     - 119
     - 26
   * - pins over their slew limit
     - 0
     - 0

The stage made 9,136 swaps from SLVT to LVT (205 undone) and 18,788 from LVT to RVT (3,762 undone). 8,007 cells
went on from LVT to RVT after their first swap. The SRAM macros keep their 0.773 mW, so the standard cells'
leakage at SS fell from 0.869 mW to 0.254 mW (sequential 0.241 to 0.086 mW, combinational 0.533 to 0.073 mW, and
the clock network unchanged at 0.096 mW, from ``report_power`` in a separate session on both databases). The
default activity also puts the total power at SS 8% lower (72.9 to 66.8 mW), which is not a workload figure.

A dump of every instance of ``eco.odb`` and ``vt.odb`` found the same 54,217 instances at the same places and
orientations, 51,615 routed nets in both, and master changes only between flavours of one cell, none on a clock
net, a held net, a tie, a tap or a clock gate. ``finish.tcl`` then read ``vt.odb``, placed 95,701 fill cells and
wrote its database.

Setup margin
------------

Before any swap the stage read +57.53 ps of setup and +9.59 ps of hold, where release 1.2's sign-off read +57.5 ps
(0.057526 ns) and +9.6 ps on engine-19. The stage reads the ECO's wires extracted after its route, so on this layout
it agrees with sign-off to 0.01 ps. engine-20 itself was not signed off, so the agreement rests on the rebuild
giving engine-19's layout, as the earlier release runs gave the same final netlists. The margin is the ECO's 15 ps
and 15 ps more (30 ps), which leaves 10 ps over the project's 20 ps target for what the stage does not time: the
shift mode, the cluster's view of the engine's ports and the flat timing of both levels. The stage brought the worst
path to +30.16 ps, so sign-off is expected near +30 ps, which was not checked.

Cause and fix during the work
-----------------------------

The first versions were tried on the rebuild's global-routed database with placement parasitics, which is not
a result. Three faults were found there and fixed:

* OpenSTA's incremental worst slack read -1816.7 ps after a batch of swaps while every path met 47.2 ps, and stayed
  there after the batch was undone. The stage therefore takes the worst slack from ``find_timing_paths`` and times
  the design again from scratch before its final figures.
* A batch lowered the worst hold from 9.80 to 9.75 ps although no swapped cell was on the hold path. The stage now
  checks the whole design after each batch and tries a failing batch again in halves down to single cells, and it
  counts the drivers of a cell's inputs in the cell's hold. The cells that the halving singled out were registers
  (``u_banks/base_bank[191]`` to ``[195]``). The likely cause is a lighter clock pin, which moves the clock of the
  registers on the same leaf and of the reference register that the port budgets count from. It was not traced.
* Swaps put five pins over the 320 ps slew limit (worst 334.3 ps). Each swap now keeps the slew on its nets under
  272 ps, the ECO's 15% below the limit, and the design's count of slew violations may not rise.

Checks of the stage's own guards
--------------------------------

Each check ran in a copy of the flow folder with one setting or one step changed, on engine-20's ECO database.

.. list-table::
   :header-rows: 1

   * - change in the copy
     - result
   * - setup margin 20,000 ps, above every timed cell's slack
     - 0 cells tried at either step, every figure the same before and after, database written
   * - setup margin at the design's worst slack (57.53 ps), one guarded swap of the worst path's first LVT cell
     - ``undo u_output/item[14]$_DFFE_PP_ to SDFHx1_ASAP7_75t_L, setup 4.15 ps``, 0 swapped, 1 undone
   * - then the worst path's 3 LVT cells swapped without the guard
     - ``Error: vt: worst setup -47.75 ps at SS is under 57.53 ps``, exit status 1, no database written

A margin above the design's worst slack alone does not stop the stage. With 200 ps, in an earlier version of the
script, it still made 24,454 swaps and lowered the leakage at SS to 1.099 mW, because most cells have far more
slack than the worst path. The whole-design check and its halving were exercised on the global-routed database
only. On engine-20 no batch failed it.

Not run or not checked
----------------------

* ``make`` was not run for the stage. ``make -n`` on a folder of empty stand-ins shows ``extract_eco.log``, then
  ``vt.tcl`` with ``PREVIOUS_STAGE=eco`` and then ``finish.tcl`` with ``PREVIOUS_STAGE=vt``.
* The cluster's ECO database did not exist, so the stage has not run at the cluster. There the flow's sessions read
  the divided clock's hold near -250 ps, so the worst hold is no guard, and the stage relies on its count of hold
  endpoints under 15 ps and on each cell's own hold.
* No sign-off run, no views, no GDS, no DRC of the mixed implants and no flat timing were made on engine-20 after
  the stage. Its setup and hold in shift were not timed, and its power at TT on the workload was not measured.
