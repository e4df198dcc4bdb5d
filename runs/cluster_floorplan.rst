Cluster: floorplan, grid and scan
=================================

The cluster reads the engine as a macro, from the LEF and slow Liberty that abstract.tcl writes from the placed
engine. Synthesis first stopped in the slang frontend, because it elaborates every module it is given, and the
engine's own sources named units that were not in the cluster's file list::

   rtl/engine/bsd_engine.sv:286:3: error: unknown module 'bsd_eng_slots'

The cluster file list now holds the spine, the sensor stub and only the wrappers that the spine uses, and the
engine comes from its Liberty alone.

The first grid probes found three faults, each shown by ``check_power_grid``:

.. list-table::
   :header-rows: 1

   * - tool lines
     - cause
     - fix
   * - VDD_SNS shapes over the whole die (extent 0 to 418,500 in x)
     - the core grid put straps on the secondary supply too
     - ``-nets {VDD VSS}`` on every core strap
   * - ``[WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_1273_2_4738/VDD`` then ``[ERROR PSM-0069]``
     - rows ran through the notch, and tapcell filled them under its obstructions
     - rows under the notch are cut at the floorplan
   * - ``[WARNING PDN-0195] Removing 2109 via(s) between M1 and M2 at (209.2500 um, 0.0010 um) for VSS``
     - the lowest row sat on the die edge and lost its rail vias
     - the core keeps four rows (1.08 um) from the top and bottom die edges

After these, all three supplies were reported connected::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD_SNS are connected.

VDD_SNS stays inside the sensor footprint (x 198.7 to 219.8 um, y 168.0 to 185.7 um in that probe) and reaches
an M9 pin of its own. The core grid has no VDD shape over the sensor.

The first placement of the cluster then stopped in legalization::

   [WARNING DPL-0004] Placed in rows check failed (196).
   [ERROR DPL-0033] detailed placement checks failed.

tapcell had put 196 taps inside the sensor's 6 um keep-out, which was only a placement blockage. The rows under
the keep-out are now cut as well, and the floorplan check gained an item for cells inside the keep-out or the
notch. On the old database that item reports ``MISS  no cell inside the sensor keep-out (196)``, and on the new
one it passes.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - VDD_SNS extent
     - whole die
     - sensor footprint
   * - taps in notch rows
     - yes (PSM-0069 on VDD)
     - none
   * - cells in the sensor keep-out
     - 196 taps
     - 0
   * - floorplan check on scan_replace.odb
     - not run
     - PASS

Scan replacement swapped 13,184 spine flops. Chains 16 to 18 hold 4,335 core-domain flops each and chain 19 the
179 register-domain flops. Chains 0 to 15 pass through the engines as the RTL wires them. Nothing was routed, so
the notch and keep-out are checked as blockages and the grid only for connectivity, not for drop or DRC.
