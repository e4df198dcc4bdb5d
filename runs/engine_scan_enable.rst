Engine: scan enable in the flow
===============================

The layout flow reads the functional SDC with ``scan_en`` left untied (``SCAN_EN_FREE=1``), so that the shift
paths through the scan flops keep their hold checks for later repair. The first placement run then spent its
whole slack on the ``scan_en`` tree, which fans out to every SE pin::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_banks/bank_base[54]$_DFF_P_
   ...   29 levels of load_slew*/Y (BUFx16f_ASAP7_75t_R)
                            2296.6   data arrival time
                            -1286.7   slack (VIOLATED)

``scan_en`` is static in func, and the shift mode times it at the 10 ns scan period, so the func timing of its
own paths is meaningless. A false path from the port was tried first. ``check_setup`` in place.tcl then stopped
the run, because every SE pin became an unconstrained endpoint::

   Warning: There are 8736 unconstrained endpoints.
     u_output/out_valid$_SDFF_PN0_/SE
   Error: place.tcl, 15 place: check_setup is not clean

The flow branch of the SDC now gives ``scan_en`` a multicycle path of nine core periods for setup and eight for
hold, close to the shift period. The endpoints stay constrained and the tree is still repaired for slew.

.. list-table::
   :header-rows: 1

   * - scan_en in the flow
     - result
     - WNS (ps)
   * - untied, no exception
     - placement
     - -1286.7 (scan_en tree)
   * - false path
     - stopped at check_setup
     -
   * - multicycle 9 / 8
     - placement
     - -58.8 (first functional path)

Signoff reads the same file without ``SCAN_EN_FREE``, so neither exception exists in its modes.
