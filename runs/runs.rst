Runs
====

Every run below stops at global placement with repair_design and legalization, on the engine unless the name
says otherwise. Slack is setup slack at the SS corner with 5% derates, 30 ps uncertainty and ideal clocks, from
placement parasitics. Hold, overflow and DRC are not reached at this stage, so they are left blank. Area is
cells, taps and macros, and utilization is that over the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - utilization
     - record
   * - engine-01
     - first revision
     - stopped at check_setup
     -
     -
     -
     -
     -
     -
     -
     - engine_scan_enable.rst
   * - engine-02
     - first revision
     - placement
     - -58.8
     - -1443
     -
     -
     -
     - 12853
     - 46.8%
     - engine_threshold_voltage.rst
   * - engine-03
     - first revision
     - placement
     - -11.1
     - -31.7
     -
     -
     -
     - 12822
     - 47.3%
     - engine_threshold_voltage.rst
   * - engine-04
     - second revision
     - placement
     - -179.3
     - -4934
     -
     -
     -
     - 12883
     - 47.5%
     - engine_sram_address.rst
   * - engine-05
     - third revision
     - placement
     - -262.3
     - -4808
     -
     -
     -
     - 12878
     - 47%
     - engine_sram_address.rst
   * - engine-06
     - fourth revision
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 12908
     - 47.3%
     - engine_sram_address.rst
   * - cluster-01
     - spine first revision
     - scan replacement, floorplan check PASS
     -
     -
     -
     -
     -
     -
     -
     - cluster_floorplan.rst
   * - engine-07
     - fourth revision
     - placement, from an empty build folder (7 min 46 s with the floorplan check)
     - 0.0
     - 0.0
     -
     -
     -
     - 12908
     - 47.3%
     - engine_sram_address.rst
   * - cluster-02
     - spine first revision
     - stopped in legalization
     -
     -
     -
     -
     -
     -
     -
     - cluster_floorplan.rst
   * - cluster-03
     - spine first revision
     - placement (12 min)
     - -1703.7
     - -544896
     -
     -
     -
     - 123510
     - 86%
     - cluster_placement.rst
   * - cluster-03, retimed
     - spine first revision
     - placement, retimed with the scan_en bound
     - -416.0
     - -270022
     -
     -
     -
     - 123510
     - 86%
     - cluster_placement.rst
