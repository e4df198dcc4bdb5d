Placement stage: fatal checks on planted faults
===============================================

place.tcl stops before global placement on four kinds of fault. Each was planted once in a scratch copy of the
flow and of the engine's scan database (outside the repository), and each stopped the run with its own message.

.. list-table::
   :header-rows: 1

   * - fault planted
     - check
     - message
   * - ``set_false_path -from [get_ports no_such_port]`` added to the SDC
     - STA warnings while reading the SDC
     - ``[WARNING STA-0366] port 'no_such_port' not found.`` then ``constraints/bsd_engine.sdc: 2 warning(s) while reading constraints``
   * - ``set_output_delay -max`` left off ``sts_busy[*]`` and ``sts_symbol``
     - ports with an infinite required time
     - ``place: 5 ports unconstrained: {sts_busy[0]} ... sts_symbol``
   * - ``u_lists`` turned R90
     - macro legality
     - ``flow: macro u_lists/u_macro is turned R90`` then ``place: 1 illegal macro placements``
   * - every VDD strap on M5 removed
     - check_power_grid on VDD and VSS
     - ``[ERROR PSM-0069] Check connectivity failed on VDD.``

The second fault first passed: ``check_setup -verbose`` does not count an output port without an output delay
as an unconstrained endpoint. The port check was added for that, and the second row is its result. On the clean
engine database no port is reported. ``check_setup`` itself was seen to stop a run on unconstrained SE pins (see
engine_scan_enable.rst) and on the cluster's reset inputs before they had an input delay::

   Warning: There are 2 input ports missing set_input_delay.
     reg_rst_n
     rst_n
   Warning: There are 2 unconstrained endpoints.
     u_core_reset_sync/capture_q$_DFF_P_/D
     u_reg_reset_sync/capture_q$_DFF_P_/D

The floorplan check has its own planted faults in ``make check-floorplan-fault`` (a macro turned R90 and the
signal layers raised to M6). Both were caught.
