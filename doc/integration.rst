=============================
Macroom-BSD integration notes
=============================

Macroom-BSD is delivered as a hard block (``bsd_cluster``) that contains four copies of a hardened engine
partition (``bsd_engine``) and the thermal sensor macro. The chip carries eight clusters. This page tells you
what you receive and what the block needs from the chip. Its behaviour at the ports is defined in the
Macroom-BSD interface specification, and its sizes and budgets in the Macroom-BSD cluster specification.

Views
=====

Each level is handed over with the views below. The flow builds every level from a clean checkout, but so far
only through global placement, so the views that need a routed database (GDS, SPEF, and the final netlist and
Liberty) are not produced yet.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - View
     - ``bsd_cluster``
     - ``bsd_engine``
     - ``thermal_sensor``
   * - GDS
     - yes, engines included; the sensor is an empty cell for the analog layout
     - yes
     - no, the analog team's layout
   * - LEF abstract
     - yes
     - yes
     - yes, written from the sensor sheet
   * - Liberty, SS, TT and FF
     - yes
     - yes
     - yes, written from the sensor sheet
   * - netlist
     - yes
     - yes
     - port stub only
   * - SPEF
     - yes
     - yes
     -
   * - SDC
     - yes, ``func`` and ``shift``
     - yes, ``func`` and ``shift``
     -

The SRAM views of the kit are typical only, so timing that rests on them is an estimate.

Outline and pins
================

The cluster is a 380 x 314 um rectangle with a 48 x 40 um notch centred on its north edge for the front-end
parser. Keep the notch free of anything but the parser.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Ports
   * - notch, three inner edges
     - ``seg_`` (173 pins)
   * - south, within 80 um of the centre
     - ``wr_``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (388 pins)
   * - west, in the left engine pair's channel
     - ``reg_``, ``reg_clk``, ``reg_rst_n``, ``ot_alarm`` (86 pins)

Signals use M1 to M7. M8 and M9 carry power.

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Supply
     - Level
     - Connection
   * - ``VDD``
     - 0.63 V at SS
     - M8 and M9 mesh over the whole block, from bumps
   * - ``VSS``
     - 0 V
     - M8 and M9 mesh over the whole block, from bumps
   * - ``VDD_SNS``
     - 0.70 V, 0.4 mA
     - its own bump and its own strap stack down to the sensor's M5 bar; never joined to ``VDD``

The static drop allowed inside the block is 1.5% in the cluster grid and 0.5% in each engine. The chip's bump
and package drop must come on top of that.

Clocks
======

``clk`` (1.111 ns) enters on the south edge and runs up the spine to the engines. ``reg_clk`` (10 ns) enters on
the west edge and is asynchronous to ``clk``. ``sns_clk`` is generated inside from ``clk`` and needs nothing
from you. In the ``shift`` mode both ``clk`` and ``reg_clk`` run at 10 ns. The insertion delay of each clock
is given in the cluster's Liberty view and is to be measured after clock tree synthesis. Port timing
assumes that the chip's clock reaches the parser and the BWT buffers with the latency given there.

.. list-table:: Port timing at the cluster pins
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``seg_``, ``wr_``
     - 445 ps
     - 555 ps
     - ``clk``
   * - ``reg_``, ``ot_alarm``
     - 4.0 ns
     - 4.0 ns
     - ``reg_clk``
   * - ``scan_``
     - 40% of the period
     - 40% of the period
     - ``clk`` or ``reg_clk``

Each port is modelled with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load.

Resets
======

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Hold ``rst_n`` low for at least 64 ``clk``
cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clocks running. Release needs no timing
relation to either clock, since each reset is synchronized inside. In ``shift`` mode (``test_mode`` = 1) the
synchronizers are bypassed and the tester drives both resets directly.

Scan
====

The block has 20 scan chains, one per ``scan_in`` and ``scan_out`` bit. No chain crosses a clock domain. Every
clock gate is open while ``scan_en`` is 1, and ``test_mode`` = 1 makes the sensor-domain registers shift on
``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chain
     - Clock in ``shift``
     - Registers
   * - 4\ *e* + *c*
     - ``clk``
     - engine *e* (0 to 3), its chain *c* (0 to 3)
   * - 16 to 18
     - ``clk``
     - spine core domain, the sensor domain included
   * - 19
     - ``reg_clk``
     - register domain

Chain lengths are to be measured after scan insertion.

Thermal sensor keep-out
=======================

The sensor sits in the spine with its centre within 40 um of the cluster's centre. Its LEF obstructs M1 to M4
over the whole 22 x 18 um body and the floorplan keeps a 6 um placement halo around it. Above the cluster you
must not route M1 to M4 over the sensor, and you must keep noisy supplies and fast clocks off ``VDD_SNS``.

Open items
==========

* At-speed capture of the sensor-domain registers is not timed in any mode yet. A capture mode at 10 ns is to be
  added to the constraints.
* The scan shift simulation through every chain is not built yet.
* The flow stops after global placement. Clock tree, routing and the ``make`` targets for the hand-off views
  are still to be written.
* Insertion delays, chain lengths, cell counts and timing are to be measured by the flow.
