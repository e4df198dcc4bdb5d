Engine: threshold voltage mix
=============================

The first synthesis used ``ASAP7_USE_VT = RVT LVT SLVT``. ABC put 12,829 of 44,934 cells (28.5%) on SLVT, over
the specification's 28%. Placement of that netlist (run engine-02) gave::

   wns max -58.81
   tns max -1442.99
   Design area 12853 um^2 47% utilization.

The worst path ran from the bank select register ``u_banks/current`` through four buffers (286 ps to the first
logic gate) into the Huffman step. Three netlists of the same RTL were then compared with OpenSTA before
placement, without wires:

.. list-table::
   :header-rows: 1

   * - ASAP7_USE_VT
     - SLVT share
     - WNS at synthesis (ps)
   * - LVT RVT SLVT
     - 27.9%
     - 0
   * - LVT RVT
     - 0%
     - -34.8
   * - RVT LVT
     - 0%
     - -63.8

LVT first also makes every flop LVT, which shortens clock to output. The flow now synthesizes with
``LVT RVT SLVT`` and place.tcl moves the SLVT cells with the most slack to their LVT twins until at most 26% of
the cells are SLVT, which leaves two points for the tree and hold buffers. The core growth allowance was cut from
15% to 12% at the same time, because the placed utilization came out at 46.8% with 15%.

.. list-table::
   :header-rows: 1

   * - run
     - SLVT after placement
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - engine-02
     - 28.5% (synthesis)
     - -58.8
     - -1443
     - 46.8%
   * - engine-03
     - 20.8%
     - -11.1
     - -31.7
     - 47.3%

The SLVT cap did not have to move any cell in engine-03, because repair buffers in LVT diluted the share. Its
swap path was exercised only on a placed database of the earlier netlist.
