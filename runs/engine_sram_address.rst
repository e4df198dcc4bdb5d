Engine: paths into the table SRAM addresses
===========================================

Two later RTL revisions (runs engine-04 and engine-05) placed with large misses, all on one cone that ended at
the address pins of the limits and selector SRAMs::

   Startpoint: u_symbol/chunk_end_slot[0]$_DFF_P_
   ...  u_symbol -> u_decode -> u_banks -> u_tblrx, 33 levels
                67.4    0.8 1210.2 ^ u_selectors/u_macro/addr_in[5] (fakeram_256x64)
                            -179.2   slack (VIOLATED)

The path crossed four units between registers and ended at an SRAM input, so it could not be met by the flow. It
was passed to the engine RTL. The next revision (engine-06) registers that address, and placement met timing
with no repair_timing step::

   wns max 0.00
   tns max 0.00
   Design area 12908 um^2 47% utilization.
   flow: 8611 SLVT cells of 48093, 17.9%, at most 12504

.. list-table::
   :header-rows: 1

   * - run
     - worst endpoint
     - WNS (ps)
     - TNS (ps)
   * - engine-04
     - u_selectors/u_macro/addr_in
     - -179.3
     - -4934
   * - engine-05
     - u_selectors/u_macro/addr_in
     - -262.3
     - -4808
   * - engine-06
     - none
     - 0.0
     - 0.0

The figures rest on the typical-only fakeram views with a 10% derate and on ideal clocks, so they are estimates.
Hold was not checked at this stage.
