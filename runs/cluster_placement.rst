Cluster: first placement
========================

The cluster placed in 12 minutes with 75,233 standard cells, 22.4% of them SLVT. Its area of 123,510 um2
includes the four engines, so the 86% utilization is not a target. The first report was led by ``scan_en``::

   Startpoint: scan_en (input port clocked by reg_clk)
   Endpoint: u_dispatch/queue_data[3][74]$_DFFE_PP_
                     4000.0 4000.0 v input external delay
   wns max -5964.24

The SDC had given ``scan_en`` a second input delay on ``reg_clk``, so every core SE pin became a register to
core crossing under the 1,111 ps bound. That delay was removed. The run also showed slew of 1,208 ps on
``test_mode`` at ``u_sensor_if/u_sns_mux/u_mux/A1`` and the reset synchronizer muxes, because repair_design
leaves a net held by case analysis alone. place.tcl now releases ``test_mode`` for repair_design and ties it
again afterwards, and the next run (cluster-03) had one slew miss left, ``u_tables/_2131_/Y`` at 425 ps.

cluster-03 was still led by ``scan_en``, now into the register-domain chain under the core to register
crossing bound, which outranks a multicycle path::

   u_regs/reg_rdata[3]$_SDFFE_PN0P_/SE   2758.1   data arrival time
   1111.0 1111.0   max_delay
   wns max -1703.66

In the flow branch of both SDC files the multicycle on ``scan_en`` was replaced by a ``set_max_delay`` of nine
core periods from the port, which takes precedence over the clock-to-clock bounds. The placed database was
then timed again with that file, without placing it again:

.. list-table::
   :header-rows: 1

   * - report
     - worst endpoint
     - WNS (ps)
     - TNS (ps)
   * - cluster-03
     - u_regs/reg_rdata[3] SE (scan_en)
     - -1703.7
     - -544,896
   * - cluster-03 retimed
     - u_tables/u_list/used_map[63] D
     - -416.0
     - -270,022

The worst functional path now runs from ``u_tables/u_bits/position[1]`` through ``u_tables/u_parse`` into
``u_tables/u_list/used_map``, about 35 levels between registers. It is a matter for the table builder's RTL,
and it was passed on. The register crossings into ``u_regs/u_core`` keep about 570 ps of their bound. The
engines are timed from an abstract written at placement, without a clock tree, so paths into them are
estimates. The engine run that followed the SDC change (engine-07) met timing as before.
