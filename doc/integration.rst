=============================
Macroom-BSD integration notes
=============================

Macroom-BSD is delivered as a hard block, ``bsd_cluster``. Each cluster holds four placements of the hardened
engine partition ``bsd_engine`` around a spine with the dispatcher, the table builder and its staging SRAM, the
output combiner, the register block and the thermal sensor. The chip carries eight clusters. The behaviour at the
ports is defined in the Macroom-BSD interface specification, and the sizes and budgets are derived in the
Macroom-BSD cluster specification.

The figures here come from the routed layouts of runs engine-16 and cluster-16 unless a figure names another run.
Both levels are signed off on those runs, and flat timing across them passes at SS and FF. What is known to be
weak is listed at the end, and you should read it before you plan around a figure.

Views
=====

Each level is handed over with the views below. ``make handoff`` builds both levels to GDS from a clean checkout
and collects the views in ``build/handoff/bsd_cluster``, ``build/handoff/bsd_engine`` and
``build/handoff/thermal_sensor``, with the flat timing reports in ``build/handoff/flat_timing``. The manifest
lists each view with its commit and the run that made it. You can name the runs (``make handoff
ENGINE_RUN=engine-23 CLUSTER_RUN=cluster-23``), and a build that names none is listed as ``local``. The Liberty views are written one corner to a session, from the routed layout with extracted parasitics and
from constraints without port drivers or port loads, because ``write_timing_model`` would otherwise fold the
driver into every arc, the 10 fF input load into every input pin's capacitance and the 10 fF output load into
every clock-to-output arc. A view holds one clock-to-output arc for both checks, so the fast view's arcs give the
earliest arrival at each output, for hold, and the slow and typical views' the latest, for setup. The SDC of each
mode is written from the full constraints, drivers included, with every clock propagated.

``write_timing_model`` also sets the derates aside, so a view's setup and hold constraints carry no on-chip
variation of the paths inside the level. The cluster scales the engine views' hold constraints by 1.10 for this
(``set_timing_derate -cell_check -early 1.10`` on the ``bsd_engine`` cell), which covers the 5% derates on both the
engine's clock latency and its input paths wherever an input path is shorter than a third of the latency. Apply
the same to the cluster's views at the chip, or time the cluster through its netlist and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - View
     - ``bsd_cluster``
     - ``bsd_engine``
     - ``thermal_sensor``
   * - GDS
     - yes, with the engines merged in and the SRAMs and sensor as empty cells
     - yes, with the SRAMs as empty cells
     - no, the analog layout comes separately
   * - LEF abstract
     - yes
     - yes
     - yes, written from the sensor's data sheet
   * - Liberty, SS, TT and FF
     - yes
     - yes
     - an early and a late view for each corner, written from the sensor sheet
   * - netlist
     - yes
     - yes
     - port stub only
   * - SPEF, SS, TT and FF
     - yes
     - yes
     -
   * - SDC
     - one for each mode
     - one for each mode
     -
   * - port budgets
     -
     - ``bsd_engine_budgets_MODE.sdc`` and ``.csv``
     -

The SRAM views of the kit are typical only, so every timing figure that rests on them is an estimate.

The modes are those listed in the sign-off configuration of each level (``func`` and ``shift``), so a mode that
is added there is handed over too. ASAP7 has one set of RC rules, so the extraction is the same at every corner and
each level gets one SPEF. Should the corners ever be extracted differently, a SPEF for each corner is handed over
instead.

``build/handoff/manifest.csv`` lists every file with its size, its SHA-256, the commit that the views were
written at (marked ``-dirty`` when the checkout had changes) and the run that made its layout. The sensor's views
are committed files and carry no run.

Engine port budgets
-------------------

The engine's constraints give each data port a budget outside the engine, counted from the mean clock arrival of
its registers. The budget files state the same split from the cluster's side, on the pins of ``u_engine0`` to
``u_engine3``. An engine input is an output delay there and an engine output is an input delay, both counted from
the mean clock arrival of the spine's registers, to which the cluster's tree balances the engines. You can read
the SDC after the cluster's own constraints of the same mode to time the spine's paths to and from the engines
against the budgets.

.. list-table:: Columns of ``bsd_engine_budgets_MODE.csv``
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``port``, ``direction``, ``clock``, ``mode``
     - the engine port and the clock and mode of its budget
   * - ``budget_ps``
     - the latest time outside the engine (the engine SDC's ``-max`` delay), 667 ps in ``func``
   * - ``min_ps``
     - the earliest time outside the engine (its ``-min`` delay)
   * - ``inside_ps``
     - what the engine keeps, the period less the setup uncertainty and the budget, 414 ps in ``func``

Outline and pins
================

The cluster is 420.012 x 356.940 um (149,919 um2, runs cluster-12 and cluster-14). A 48 x 40 um notch at x 186.006 to 234.006 um
and y 316.94 to 356.94 um is kept free for the front-end parser. The die itself stays rectangular, and the cluster
places and routes nothing in the notch. Signals use M1 to M7 inside, and M8 and M9 carry the supplies, whose
straps stop 1 um short of the notch.

The abstract obstructs M1 to M9 and the threshold-voltage implants over the whole die except the notch, so you
route nothing across the cluster and can place and route the parser inside the notch. The views step leaves the
notch open on a layer only when the cluster has no cell, wire, strap, via or pin inside it, and in run
cluster-06 that holds for every layer. Note that the abstract's size is still the full rectangle. A placer that
treats the cluster's outline as occupied will not put the parser there by itself, so place the parser as a fixed
instance in the notch.

.. list-table::
   :header-rows: 1
   :widths: 28 40 8 24

   * - Edge
     - Ports
     - Pins
     - Layer and pitch
   * - notch, west and east inner edges
     - ``seg_data[63:0]`` on the west edge and ``seg_data[127:64]`` on the east edge, from 4 um below the north
       edge downwards
     - 128
     - M4, 0.48 um
   * - notch, south edge (y 318.0 um)
     - the other ``seg_`` inputs, ``seg_ready``, ``seg_space`` and ``seg_hdr_space``
     - 45
     - M5, 0.96 um
   * - south edge, centred on x 210.4 um
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``wr_ready``, ``wr_data`` with ``clk`` between bits 127
       and 128, the other ``wr_`` outputs, ``scan_out``
     - 388
     - M5, 0.144 um, about 56 um in all
   * - west edge, y 174.8 to 183.0 um, between the two left engines
     - ``reg_clk``, ``reg_rst_n``, the other ``reg_`` ports, ``ot_alarm``
     - 86
     - M4, 0.096 um

The east edge has no pins.

Supplies and bumps
==================

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Supply
     - Level
     - Pins
     - Bumps
   * - ``VDD``
     - 0.63 V at SS
     - M9 straps over the core
     - 40
   * - ``VSS``
     - 0 V
     - M9 straps over the core
     - 39
   * - ``VDD_SNS``
     - 0.70 V, 0.4 mA
     - three M9 straps over the sensor
     - one of its own

The core bumps form a checkerboard with a 43.2 um pitch. Each is a 16 um pad on the M9 straps of its own net, so
the bumps of one net stand 86.4 um apart along a row. The rows lie at y = 22.7 + 43.2\ *k* um for *k* = 0 to 7.
In even rows the ``VDD`` bumps sit at x = 21.6 + 86.4\ *j* um with the ``VSS`` bumps halfway between, and odd
rows swap the two nets. The ``VSS`` site at (194.4, 325.1) um falls in the notch, which has no straps, so that
net has one bump fewer. ``make bumps`` writes the strap points under every pad into
``signoff/bsd_cluster_bumps.toml``, and the sign-off drop analysis feeds the grid there. The cluster's drop
figures hold only if the chip places its bumps on these sites.

``VDD_SNS`` supplies the sensor alone. Its pin is three 1.6 um M9 straps centred at x 202.3, 209.5 and
216.7 um, from y 172.1 to 188.0 um (run cluster-06). A strap stack of its own on M6 to M9 takes it down to the
sensor's M5 bar, and it never touches ``VDD``. The specification allows 2% of drop on this rail, 14 mV at
0.4 mA, so the path from the bump to the pin must stay under 35 ohm. Note that a 16 um pad centred on the pin
would overlap the corner of the ``VDD`` pad at (194.4, 195.5) um by about 0.9 x 0.5 um. Place the ``VDD_SNS``
pad at least 0.6 um further south, where it still covers all three straps, or move that ``VDD`` bump.

The specification gives each core rail 2% of static drop inside the cluster, 0.5% in each engine and 1.5% in the
cluster grid (3.2 mV and 9.5 mV at 0.63 V). The chip's bump and package drop comes on top of that. The sign-off
power check puts one cluster at 190.9 mW on the workload at TT (run cluster-16) and one engine alone at 43.3 mW
(run engine-16).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - port, south edge
     - 1.111 ns
     - 10 ns
     - the spine and all four engines
   * - ``reg_clk``
     - port, west edge
     - 10 ns
     - 10 ns
     - the register port, asynchronous to ``clk``
   * - ``sns_clk``
     - ``clk`` / 18, made inside
     - 19.998 ns
     - ``clk`` itself
     - the sensor pins and the alarm

``sns_clk`` needs nothing from you. Every crossing between ``reg_clk`` and the other two clocks goes through a
synchronizer or a handshake with held data.

The port budgets count from the mean clock arrival of the cluster's own registers. The constraints refer every
input and output delay to the register nearest that mean, so your flops on ``seg_`` and ``wr_`` must be clocked
at that same arrival. The measured arrivals of ``clk`` at SS are these.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Sinks
     - Arrival after the ``clk`` port
     - Run
   * - spine registers
     - 338 to 578 ps, mean 427 ps
     - cluster-16, flat clock skew report
   * - engine registers
     - 449 to 642 ps, ``u_engine3`` 566 to 642 ps
     - cluster-16, flat clock skew report
   * - the port registers, ``func``
     - within 17.9 ps of their mean
     - cluster-16, sign-off

The figures are late arrivals with the 5% derate, and the flat figures include the wire inside each engine from
its clock pin. Sign-off allows 55.6 ps between any port register and that mean in ``func`` and 500 ps in the test
modes, and every port register meets it in every mode. Each engine adds a tree of its own inside (311 ps at SS),
and the cluster's tree has no net early enough to feed an engine pin that far ahead, so the engines' boundary
registers come 47 to 164 ps after the spine registers that face them at SS (34 to 112 ps at FF): ``u_engine2``
47, ``u_engine0`` 79, ``u_engine1`` 112 and ``u_engine3`` 164 ps, the last fed behind ``u_engine1``'s feed buffer
(run cluster-16). The cluster's hold repair covers it with buffers on the spine-to-engine paths, and flat timing
meets hold by at least 15.5 ps across the boundaries at FF. The lateness costs setup on the engine-to-spine
paths, where ``u_engine3`` keeps 50.7 ps at SS. This is listed under the known weaknesses below.

The ``clk`` pin of each level's Liberty view carries the insertion delay of that level's routed tree at the view's
corner, as a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc with a rise and a fall value. The minimum is
the earliest arrival of ``clk`` at any sink with the early derate, and the maximum is the latest with the late
derate. The sinks are the level's registers on ``clk`` and its SRAM clock pins. At the cluster each engine's
registers count too, as the arrival at the engine's ``clk`` pin plus the arcs of the engine view. The ``sns_clk``
registers, which sit behind the divider inside the cluster, and the ``reg_clk`` registers are not counted. A
comment beside the arcs in each view lists the sinks counted and left out, and the view is not written unless the
minimum lies below the maximum.

.. list-table:: Engine clock tree arcs in ps, run engine-20
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Minimum, rise
     - Minimum, fall
     - Maximum, rise
     - Maximum, fall
   * - SS
     - 266.8
     - 291.8
     - 386.6
     - 428.6
   * - TT
     - 202.8
     - 213.0
     - 304.8
     - 327.0
   * - FF
     - 166.3
     - 171.0
     - 257.9
     - 271.8

The table gives the engine's arcs. The cluster's arcs come with its views, and each view's comment and session log
give them.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - Reset
     - Clock
     - Minimum low time
     - Inside
   * - ``rst_n``
     - ``clk``
     - 64 ``clk`` cycles (71.1 ns)
     - two-flop synchronizer, two pipeline flops to the spine units and one more flop in each engine
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles (40 ns)
     - two-flop synchronizer

Both resets are asynchronous and active low, and both clocks must run while they are low. You may assert and
release either one at any time, alone or with the other, because each is synchronized inside. The minimum
lengths are derived in the Macroom-BSD cluster specification, section Minimum reset lengths. In ``func`` each
reset is timed to reach its synchronizer within one core period of the pin, with no hold check. The sensor
domain comes up 72 ``clk`` cycles after the core reset ends.

Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - function at 1.111 ns
   * - ``shift``
     - 1
     - 1
     - scan chains shift at 10 ns
   * - capture
     - 1
     - 0
     - every flop loads its functional input

``test_mode`` is static. It selects ``clk`` in place of the divided clock at the sensor clock mux
``u_sns_mux``, and it bypasses both reset synchronizers, so the tester drives ``rst_n`` and ``reg_rst_n``
directly. ``scan_en`` opens every clock gate through its ``SE`` pin and selects the scan input of every flop.

In ``shift`` both ``clk`` and ``reg_clk`` run at 10 ns. Chains 0 to 18 shift on ``clk`` and chain 19 on
``reg_clk``, and no chain crosses between them. Every port, the resets included, has 40% of the period outside
(4.0 ns) against its own clock. The scan flops have only ``QN``, so every stage inverts. A chain's output is its
input delayed by the chain's length in cycles, and inverted when the flops plus the inverters on its path are an
odd number. The five falling-edge flops of the sensor interface (``sensor_en`` and ``sensor_trim[3:0]``) are
stitched at the start of chain 16, right after ``scan_in[16]``, so each still holds a bit of its own.

In capture ``test_mode`` stays at 1, so the sensor-domain registers are clocked by ``clk`` through the test mux
and the reset synchronizers stay bypassed. The sensor domain takes capture pulses only while TEST_CTRL[0] is 1,
and then only at 10 ns, as the interface specification's section Scan test states. The ``capture`` mode times
that domain and its paths to and from the core at 10 ns (setup +625 ps at SS and hold +3.6 ps at FF on
cluster-16), and at-speed capture of the core domain is timed as ``func``.

Scan chains
===========

The lengths are those stitched for engine-16 and cluster-12. The longest chain takes 42.5 us to load at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 54

   * - Chain
     - Clock in ``shift``
     - Flops
     - Contents
   * - 4\ *e* + *c*
     - ``clk``
     - 2,274
     - chain *c* (0 to 3) of ``u_engine``\ *e* (0 to 3)
   * - 16
     - ``clk``
     - 4,247
     - core domain, the five sensor-interface flops first
   * - 17
     - ``clk``
     - 4,247
     - core domain
   * - 18
     - ``clk``
     - 4,247
     - core domain
   * - 19
     - ``reg_clk``
     - 179
     - register domain

No chain ends on the first stage of a synchronizer. ``make scan-shift`` shifts a pseudo-random stream through
every chain of both levels in Icarus Verilog and compares each ``scan_out`` with the recorded length and
inversion, as the Scan shift simulation guide describes. The twenty cluster chains, with the engines' chains
inside them, pass on the routed engine and cluster (engine-16 and cluster-16).

Port budgets
============

The sensor sits in the spine with its centre within 40 um of the cluster's centre. Its LEF obstructs M1 to M4
over the whole 22 x 18 um body and the floorplan keeps a 6 um placement halo around it. Above the cluster you
must not route M1 to M4 over the sensor, and you must keep noisy supplies and fast clocks off ``VDD_SNS``.

Thermal sensor timing
=====================

The sensor's ``CODE`` is valid from 2.0 ns to 6.0 ns after ``CLK`` rises, at every corner. A Liberty arc has one
delay table for both ends, and OpenSTA keeps only the first of two arcs between the same pins, so each corner has
two views. ``thermal_sensor_late_CORNER.lib`` gives 6.0 ns and is read with ``read_liberty -max``, and
``thermal_sensor_early_CORNER.lib`` gives 2.0 ns and is read with ``read_liberty -min``. Setup from ``CODE`` is
then timed against 6.0 ns and hold against 2.0 ns. The flow, the views and the flat timing read both views
(``flow/scripts/liberty.tcl``), and you should read them the same way.

The sign-off command takes one view of a macro at each corner. Its cluster configuration therefore adds three
corners to the kit's SS, TT and FF, with the same cell libraries and the sensor's other view:
``SS_sensor_early``, ``TT_sensor_early`` and ``FF_sensor_late``. SS and TT read the late view and FF the early
one, so each end of the window is timed at every corner in the sign-off's own timing check.

Flat timing and layout checks
=============================

The sign-off command times each level on its own and reads the engine at the cluster as its Liberty view. Three
scripts look at both levels together. You run them from the project's root once both levels are routed, with the
targets in ``flow/checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 16 18

   * - Ports
     - Clock
     - Outside
     - Inside
     - Mode
   * - ``seg_`` inputs, ``wr_ready``
     - ``clk``
     - 445 ps
     - 636 ps
     - ``func``
   * - ``seg_`` and ``wr_`` outputs
     - ``clk``
     - 555 ps
     - 526 ps
     - ``func``
   * - ``reg_`` inputs and outputs, ``ot_alarm``
     - ``reg_clk``
     - 4.0 ns
     - 5.97 ns
     - ``func``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``, chain 19 on ``reg_clk``
     - 40% of the period
     - the rest
     - ``func`` and ``shift``
   * - every port
     - its own clock
     - 4.0 ns
     - 5.97 ns
     - ``shift``

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and every port carries 10 fF. Setup is timed at SS (0.63 V,
100 C) and hold at FF, with 5% derates on cells and wires and 8 ps of hold uncertainty. ``wr_ready`` is the one
input that is used before a register. It selects the load of about 350 ``wr_`` flops in the cycle of the
transfer, within the cluster's 636 ps.

Around each cluster
===================

Each of the eight clusters needs the following from the chip.

* **Clock.** ``clk`` at 1.111 ns on the south edge, with the parser and the BWT buffers clocked at the cluster's
  mean register arrival, and ``reg_clk`` at 10 ns on the west edge. Both run at 10 ns in ``shift``.
* **Resets.** ``rst_n`` and ``reg_rst_n``, each held low for its minimum length with the clocks running, driven
  directly by the tester in the test modes.
* **Supplies.** ``VDD`` and ``VSS`` on 40 and 39 bumps at the sites of the bump map, and ``VDD_SNS`` at 0.70 V
  from a bump of its own with under 35 ohm to the pin.
* **Keep-out.** The parser in the notch and nothing else there, no routing across the cluster, and no fast clock
  or noisy supply next to the ``VDD_SNS`` bump or its route.
* **Neighbours.** The specification sets no spacing between clusters. The outer bump pads stand 13.6 um from the
  west edge, 2.5 um from the east edge, 14.7 um from the south edge and 24.9 um from the north edge. Clusters
  abutted side by side would put a ``VDD`` and a ``VSS`` bump 32.1 um apart across the seam. A step of 432.0 um
  (five times 86.4 um) between cluster origins, in either direction, continues the checkerboard with its nets in
  step.

Checks across both levels
=========================

The sign-off command times each level alone and reads the engine at the cluster as its Liberty view. Three
targets of ``flow/checks.mk`` look at both levels together once both are routed. The first two run at the slow
and the fast corner and fail if either does.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - Target
     - Script
     - What it reports
   * - ``make flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of the flat cluster with the four engine netlists and their parasitics, the worst paths,
       and the paths that cross each engine boundary, ending ``FLAT TIMING PASS`` only with no negative slack
   * - ``make clock-skew``
     - ``scripts/clock_skew.tcl``
     - the ``clk`` arrival at every register and SRAM clock pin of both levels, and the skew between the spine's
       port registers and each engine's boundary registers
   * - ``make check-layout``
     - ``scripts/check_layout.tcl``
     - the layout targets below, each as a pass or MISS line
   * - ``make grid-drop``
     - ``scripts/grid_power.tcl``, ``scripts/grid_drop.tcl``
     - the static drop of the cluster grid on the placed cluster, fed at the bump map, before routing

By default the scripts read the flow's netlists and SPEF files in ``build/LEVEL``. Set ``FLAT_SOURCE=signoff``
to read what the sign-off command wrote instead, or name each file with ``ENGINE_NETLIST``,
``CLUSTER_NETLIST``, ``ENGINE_SPEF`` and ``CLUSTER_SPEF``. A missing file, or a loaded net without parasitics,
stops the run. Note that OpenSTA annotates a net that enters an engine on its cluster part only, so the wire from
the engine pin to its first cell carries no parasitics. The script counts the loads that this affects.

Each session reads the ASAP7 libraries of one corner (SS or FF, with the sensor's late and early views of that
corner and the typical SRAM views), the cluster netlist and the engine netlist, links ``bsd_cluster``, and reads
the cluster SPEF and the engine SPEF once for each of ``u_engine0`` to ``u_engine3``. The cluster constraints are
then read in ``func`` mode with the clock tree built and every clock propagated. Because the engine's own
constraints are not read, the script sets the 10% derate of the engine SRAMs itself. Setup and hold are both
judged at the corner of the session, and the last line is ``FLAT TIMING PASS`` only if neither has negative slack.

The port budgets count from the register nearest the mean clock arrival. The sign-off command times the cluster
with the engines as macros, so it takes that mean over the spine's registers. In the flat session the engines'
registers would count too, and because they are clocked later than the spine's, the budgets would count from a
later edge. The script therefore reads the constraints with each ``at_mean_arrival`` call renamed to its own
``spine_mean_arrival``, which leaves out every register under ``u_engine0`` to ``u_engine3``. The log gives the
mean and the reference pin of each clock, and the mean over all registers beside them, so that you can see the
shift. On engine-16 and cluster-16 the ``clk`` mean over all registers was 70.7 ps later than the spine's at SS
(467.2 against 396.4 ps) and 47.5 ps later at FF.

Files read
----------

.. list-table::
   :header-rows: 1
   :widths: 28 54 18

   * - File
     - ``FLAT_SOURCE=flow``
     - ``FLAT_SOURCE=signoff``
   * - netlists
     - ``build/LEVEL/final/bsd_LEVEL.v``
     - ``OUT/layout/final.v``
   * - parasitics
     - ``build/LEVEL/views/bsd_LEVEL_ss.spef`` (or ``_ff``)
     - ``OUT/parasitics/CORNER.spef``

``OUT`` is ``build/signoff/bsd_engine`` and ``build/signoff/bsd_cluster`` unless ``ENGINE_OUT`` or ``CLUSTER_OUT``
is set, and each file can be named directly with ``ENGINE_NETLIST``, ``CLUSTER_NETLIST``, ``ENGINE_SPEF`` or
``CLUSTER_SPEF``. ``FLAT_CORNER`` (``slow`` or ``fast``) selects the corner and ``FLAT_REPORTS`` the folder for
the path reports. A missing file stops the run with its name. ``make handoff`` keeps the log and the path reports
of each corner (``build/checks/flat/CORNER``) whatever the verdict, and fails only when a session ends without
one.

The run also stops when a loaded net has no parasitics, since that means that a SPEF does not belong to its
netlist. OpenSTA keeps one parasitic network a net, on its top-level name, so the wire inside an engine from an
engine pin to its first cells would have none. ``scripts/stitch_spef.tcl`` therefore writes each cluster net that
reaches an engine pin as one net, the cluster's wire joined at the pin to the engine's port net, into
``boundary.spef`` in the report folder, and the session reads it after the other SPEFs. Coupling capacitance is
written to ground, as OpenSTA uses it. The run stops if any load inside an engine is still without parasitics.

Clock skew
----------

``clock_skew.tcl`` uses the same session. It fails if any register or SRAM clock pin is reached by no clock,
and otherwise prints the count, minimum, maximum, mean and spread of the late ``clk`` arrival for the spine and
for each engine, registers and SRAMs apart. For each engine it then compares the spine registers on that
engine's ports with the engine registers behind them. The specification sets no limit on insertion delay or on
this skew, so both are reported without a bar. The skew of the port registers within each level is judged by
the sign-off command.

Layout targets
--------------

``check_layout.tcl`` runs in OpenROAD on ``build/engine/final/bsd_engine.odb`` and
``build/cluster/final/bsd_cluster.odb`` (or ``ENGINE_DB`` and ``CLUSTER_DB``). A missing database or report is
a MISS.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - How it is measured
   * - SLVT at most 28% at each level
     - ``*_ASAP7_75t_SL`` cells over all standard cells, with taps, fill, decap and macros left out
   * - nothing on M1 to M4 over the sensor
     - every routed and special wire and via of every net in the cluster, except within 0.1 um of the
       sensor's own signal pins
   * - ``VDD_SNS`` on its own wires
     - the net connects the sensor's ``VDD_SNS`` pin and nothing else, has pins of its own, and every shape
       of it lies within the sensor's 6 um halo
   * - engine utilization 48 +- 1%
     - cells, taps and SRAMs over the core of the routed engine, without fill and decap
   * - static drop of both levels within 2%
     - the sum of ``ir_drop_pct`` from ``build/signoff/bsd_engine/report.json`` and
       ``build/signoff/bsd_cluster/report.json`` (or ``ENGINE_REPORT`` and ``CLUSTER_REPORT``); a report
       whose input list names another database counts as missing

Each level's own share of the drop (0.5% and 1.5%) is judged by the sign-off command. The figure in each report
is that level's worst rail, so the sum can be pessimistic where the cluster's worst rail is ``VDD_SNS``.

Cluster grid drop
-----------------

``make grid-drop`` judges the cluster's power grid and bump map on the placed cluster, before any routing,
with OpenROAD's own drop analysis. ``grid_power.tcl`` reads the typical views and
``build/cluster/place.odb`` (or ``GRID_DB``) and takes each instance's power from ``report_power``. Each engine
gets its own sign-off run's figure, and the spine's cells are scaled so that the total equals the cluster's
sign-off figure in ``runs/signoff.csv``. ``grid_drop.tcl`` then feeds VDD and VSS at the points of
``signoff/bsd_cluster_bumps.toml`` (or ``GRID_BUMPS``) and ``VDD_SNS`` at its own pins, with the platform's
resistances and sign-off's 0.40 ohm a square on M8 and M9. Both write to ``build/checks/grid``.

Each rail's worst drop is printed at 0.70 V, as sign-off reports it, and at 0.63 V with the same power, where
it is judged against 1.5% (``GRID_LIMIT_PCT``). ``VDD_SNS`` is judged against 2% of its 0.70 V. The script
also prints the share of M7 tracks under supply straps across each engine and across the spine. A missing
file, an unread line or a failed analysis fails the run. On the final layout of run cluster-06 it read
24.2 mV on VDD and 24.5 mV on VSS, at the same places where sign-off read 24.7 and 24.4 mV.

Planted faults
--------------

Each script has a target that plants one fault in a copy under ``build/checks/fault`` and passes only if the
script then fails and names the fault.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Fault
   * - ``make flat-timing-fault``
     - the core clock cut to 500 ps in a copy of the cluster constraints, which must show as a setup miss of
       300 ps or more at SS
   * - ``make clock-skew-fault``
     - the ``clk`` pin of ``u_engine2`` left open in a copy of the cluster netlist
   * - ``make check-layout-fault``
     - an M3 wire drawn across the sensor in a copy of the cluster database
   * - ``make grid-drop-fault``
     - each rail fed from one strap of one bump, in a copy of the bump map

Known weaknesses
================

Every sign-off miss stands with its cause in ``signoff/pending``, and the runs' own records add the rest. These
are the ones that you should plan around.

* The engines' clock pins are fed late. The cluster's tree has no net early enough for an engine's own 311 ps at
  SS, and ``u_engine3`` is fed behind ``u_engine1``'s feed buffer, so the engines' boundary registers come 47 to
  164 ps after the spine's at SS (cluster-16). Hold across the boundaries is met with buffers, and the paths
  from the engines to the spine lose that much setup (``u_engine3`` keeps 50.7 ps at SS in the flat session).
* The engine's timing views carry no derates. The cluster scales their hold constraints by 1.10, which covers an
  input path up to a third of the engine's latency, and leaves the setup constraints as written. Views written before
  commit ``0e0b563`` also added the constraints' 10 fF input load to every engine pin and must not be used.
* Views written before commit ``768dc5d`` carried the 10 fF output load in every clock-to-output arc, and the fast
  view gave the latest arrival. The engine's fast view then read its outputs about 30 ps later than flat timing
  does, which hid hold misses at the cluster. They must not be used.
* Up to and including cluster-12, the engine's timing views were written without the extracted wires read back
  and read its clock latency 73 ps short at SS. Views from before commit ``1ca0d7a`` must not be used.
* Every timing figure rests on the typical-only SRAM views, so it is an estimate.
