=====================
Design review results
=====================

The cluster plan was reviewed against the requirements before design work started, by working concrete cases
through it step by step. Every fault that could be shown with a failing case is listed below with its fix, the
test or run that covers it and the result.

A testbench run is one run of the top-level testbench (``tb/bsd_cluster_tb.sv``, selected with ``+test=``). The
sign-off bench check runs all twelve of them at both levels, and every one passes in runs engine-16 and
cluster-16. The engine unit check is ``tests/engine/run_engine_check.sh`` and the table builder unit check is
``tests/tables/run_tables_check.sh``.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - With no end mark on a body, an EOB code in its last 15 bits never decoded, a truncated body hung its slot,
       and bytes after EOB were read as the next chunk.
     - high
     - ``seg_end`` and ``seg_bytes`` mark the end of a body, and E2 steps whenever the code fits before the mark.
       More than padding after EOB is error 5, and a chunk past 65,536 bytes is error 6.
     - testbench run ``body_ends``
     - pass
   * - R2
     - A header sent while its slot was decoding filled the staging ring and held ``seg_ready`` low for every
       stream. Together with R1 this deadlocked.
     - high
     - ``seg_hdr_space[s]`` is high only while slot *s* is idle and the ring is empty.
     - testbench run ``big_header``
     - pass
   * - R3
     - Table writes came first on the saved-list SRAM, so a switch's restore could take about 17 cycles and a
       second switch lost a list.
     - high
     - Restore reads come first, then write-backs, then table writes. ``tbl_`` uses credits, and a switch goes
       only to a slot with 160 bits or its end mark.
     - testbench run ``switches``, and the engine unit check for the switch length
     - pass, longest switch 11 cycles
   * - R4
     - A switch also needs the new slot's limits, and the table writes at a chunk end hit the SRAMs that the next
       slot reads, losing about 185 cycles.
     - medium
     - Limits are read alongside the list restore, and engine reads come first on the limits and selector SRAMs.
       Slots 0 and 2 share one symbol-order SRAM and slots 1 and 3 the other.
     - testbench runs ``switches`` and ``workload``
     - pass, 3.381 symbols a cycle
   * - R5
     - The register crossing's toggle handshake fell out of step when one domain was reset alone, so a read
       returned reset data, a write was replayed, or an access was answered twice.
     - high
     - The port and the crossing are four-phase handshakes. ``reg_ack`` stays high until ``reg_req`` falls, and
       a side that sees the other in reset answers with an error.
     - testbench runs ``regs`` and ``resets``
     - pass
   * - R6
     - The sensor divider stopped during the core reset, so the sensor domain never saw its reset and
       ``ot_alarm`` left reset unknown.
     - high
     - The divider restarts when the core reset ends, and the sensor domain's reset is held for 40 more ``clk``
       cycles.
     - four-state reset check in Icarus Verilog, ``make fourstate``
     - pass
   * - R7
     - A header with 7 tables or 1,400 selectors wrote past its slot's region into a slot that was decoding, and
       32,767 selectors wrapped over all four slots.
     - high
     - ``u_tables`` checks every legality rule and forms every address inside the slot's region. A failed header
       never starts its slot.
     - testbench run ``bad_headers``, and the region check of the table builder unit check
     - pass
   * - R8
     - With ``out_`` valid and ready registered on both sides, up to three beats arrived after ready fell and
       overwrote bytes.
     - medium
     - Every engine interface that can stall uses credits, and each receive buffer covers a round trip of at
       least four cycles.
     - testbench runs ``basic`` and ``runs``
     - pass
   * - R9
     - ``seg_space`` is registered, so a one-beat segment followed at once by a maximal one for the same stream
       could need more room than the flag promised.
     - medium
     - A body segment is at most 64 bytes, and ``seg_space[s]`` means room for two maximal segments.
     - testbench run ``basic``
     - pass
   * - R10
     - A bottom-up count gave the spine about 25,000 cells against the planned 17,000, and the engine about
       28,000 against 25,000.
     - medium
     - The planned sizes were corrected to the first syntheses, and the spine was reduced twice (section Cell
       counts of the cluster specification).
     - sign-off size check
     - pass, engine 46,559 cells (engine-16) and spine 48,701 against 51,000 (cluster-12 to cluster-16). The
       spine was 51,964 and failed in cluster-06
   * - R11
     - No worked case. A sensor test mux selected by ``scan_en`` would glitch when the shifted-in divider state
       holds ``sns_clk`` high.
     - medium
     - The mux select is ``test_mode`` alone.
     - scan shift simulation, ``make scan-shift``, which shifts the sensor-domain flops through the mux. No test
       switches ``scan_en`` with ``sns_clk`` high.
     - pass, 20 cluster chains with the engines' chains inside them, routed (engine-16 and cluster-16)

The engine outline at 48% with its SRAM columns, the die arithmetic, the pin counts on the notch, south and
west edges, the two one-cycle loops and SRAM read paths, the input, FIFO and write bandwidth, and the split of
the drop limit were checked and found consistent.

Second review
=============

A second review worked six cases through the revised plan. Each settled rule is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - Case
     - Failing case
     - Severity
     - Settled rule
     - Covered by
     - Result
   * - 1
     - A return to a slot right after a short run of another slot restores a list whose newest words are still
       in the shadow, and reads stale words from the SRAM.
     - high
     - A restore of a slot whose list is still in a shadow that has not been written back reads that shadow.
     - engine unit check, case ``returns`` with one and with two shadows, which fails below 20 restores from a
       shadow
     - pass, 30 of 122 restores read a shadow
   * - 2
     - A header larger than the 1 KiB ring cannot be checked before its tables are written.
     - high
     - The header is checked and decoded in one pass and written into the idle slot as it goes. The slot starts
       only after the whole header passes.
     - testbench run ``big_header``, and the table builder unit check
     - pass, maximal header 4,545 cycles (5,789 with slow credits)
   * - 3
     - A truncated body hangs its engine, waiting for bits that never come.
     - high
     - A code that does not fit before the end mark, a window that matches no code and exhausted selectors each
       end the chunk with an error, and the body is dropped through its end mark.
     - testbench run ``body_ends``
     - pass
   * - 4
     - The slot start could overtake table writes still queued for the same slot, so decoding began on old
       tables.
     - high
     - START is the last ``tbl_`` entry of a chunk and takes effect only after every earlier entry has been
       written.
     - testbench run ``switches``, and the START check of the table builder unit check
     - pass
   * - 5
     - Nothing drained the body of a rejected header, so its FIFO region filled and the stream hung.
     - high
     - START with the drop bit makes the engine drain the body and send the error beat, and ``seg_hdr_space``
       rises only after the drain.
     - testbench run ``bad_headers``
     - pass
   * - 6
     - Scan capture clocks the sensor-domain registers from ``clk`` through the test mux at a speed that no mode
       times.
     - medium
     - A clock gate on the test branch of the sensor clock mux, enabled by TEST_CTRL[0], passes capture pulses to
       the sensor domain only in slow capture; the ``capture`` mode times that domain at 10 ns.
     - ``make capture-check`` (at-speed, slow and shift pulses, with four planted faults), and the sign-off's
       slack check in ``capture`` at SS and FF on the routed cluster
     - test passes, and the sign-off times ``capture`` with setup +625 ps at SS and hold +3.6 ps at FF
       (cluster-16)

The top-level run ``returns`` also goes back to slots whose lists are in the shadow, but the restore is then
chosen in the cycle in which the shadow's last word is written back. It exercises the bypass path and never a
stale SRAM word, which is why case 1 rests on the engine unit check.

Clock distribution review
=========================

The clock distribution of release 1.3 (section Clock tree of the cluster specification) was reviewed before its
first layout run by a reviewer who had only the requirements, the specification and the new section. The
reviewer worked the engines' arrivals at SS and FF across the boundary with the derates and common path
pessimism removal, the test modes, the ``sns_clk`` divider and the sensor's clock pin, ``reg_clk``, the delay
buffers that make the spine's tree later, and the arithmetic of the section. The section was then revised, and
the table gives each finding with the change that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - The spread of the spine's registers met its 150 ps only because the ``sns_clk`` divider flop, fed 202 ps
       ahead of the spine's mean so that the divided clock's registers lined up, was left out of the count.
       Counted, the spread was 247.4 ps (trial CT-4).
     - high
     - The divider stays on the register tree at the spine's mean like any register, and is counted. The
       ``sns_clk`` registers then come about 210 ps after the spine's mean on their own clock at 20 ns, and the
       paths between the two clocks are timed by the sign-off as before.
     - ``make clock-skew``, which counts every register that ``clk`` clocks itself, the divider included;
       trial CT-7 at the clock tree stage
     - CT-8 spread 64.5 ps with the divider but 233.3 ps with the ``sns_clk`` registers too, which the target
       counts; the divided clock was then shortened and its divider fed early (D-cases below). Trial CT-17:
       130.0 ps at the clock tree stage, 134.2 ps routed
   * - C2
     - The section listed the sensor's ``CLK`` pin among the feeds from the spine's ``clk`` tree, where its 1.5 ns
       setup and the 2 to 6 ns ``CODE`` window cannot be met at 1.111 ns.
     - high
     - Wording. The flow feeds ``u_sensor/CLK`` from the ``sns_clk`` tree at that clock's mean, as it did in
       release 1.2, and the section now says so.
     - the sign-off's slack check with the sensor's early and late views at every corner
     - passes on release 1.2 (cluster-16); the routed run of the new tree is still to come
   * - C3
     - A feed chosen as the tree net nearest the mean could sit behind a clock gate and stop with its enable.
     - medium
     - The candidates are the nets that the root reaches through buffers alone, without a clock gate, which the
       flow already required. The section now says so.
     - the feed lines of the clock tree stage's log
     - CT-8 fed the SRAM and the sensor from ungated nets; the routed run is to come
   * - C4
     - The staging SRAM was clocked 46.1 ps after the spine's mean, behind a feed buffer whose delay the feed
       counted as 20 ps.
     - medium
     - The feed measures its own delay once its buffer is in and chooses the net again by what it missed.
     - clock report of the clock tree stage
     - CT-8 clocked the SRAM 21.0 ps before the spine's mean after one new choice
   * - C5
     - The spine's tree and the engines' branches shared only the port, so the 5% derate acted on every buffer of
       both paths across the boundary, delay buffers included, and common path pessimism removal gave nothing
       back.
     - medium
     - The spine's tree now hangs from the trunk's centre buffer, and the delay buffers stand at the centre, so
       the trunk from the port to the centre is shared. The engine port budgets stay the specification's split,
       because the sign-off times the real paths with their derates and removes the common pessimism.
     - flat timing at SS and FF across the four boundaries on the routed layouts
     - open until the first routed run of the new tree
   * - C6
     - The trials took the engine's latency as 326.9 ps, the midpoint latency of engine-16 derated by hand, where
       the rebuilt engine's late mean is 334.1 ps.
     - medium
     - The engine's views now record the late mean with the derates (334.1 ps at SS and 211.8 ps at FF on
       engine-20), and the cluster's tree reads it. The section states which arrivals are late.
     - trial CT-7
     - CT-8 read 334.1 ps and 211.8 ps
   * - C7
     - The hand-off does not tell the integrator the clock's insertion delay, its early and late spread, or the
       hold that the ports need.
     - medium
     - The integration notes give the insertion delay at each corner from the routed run, and the Liberty views
       carry insertion arcs that match the routed tree.
     - the integration notes and views of the next routed run
     - open
   * - C8
     - The targets are set at the clock tree stage from placement estimates, and routing moved the spine's mean by
       27.1 ps in release 1.2.
     - low
     - The targets are judged on the routed layouts by ``make clock-skew``. The trim is made at the clock tree
       stage, and the routed offset is recorded with the run.
     - ``make clock-skew`` on the routed layouts
     - routed trial CT-17: the spine's mean moved 11.0 ps earlier and the engines ended 10.9 to 15.5 ps after
       it, within the 30 ps target; the release layouts are still to come
   * - C9
     - The early divider's scan output into the next flop of its chain needed about 244 ps of hold delay.
     - low
     - Gone with C1.
     - trial CT-7
     - CT-8 clocked the divider at the spine's mean
   * - C10
     - The inverter after the divider flop makes the first ``sns_clk`` edge after reset depend on the flop's reset
       value.
     - low
     - No change. The inverter is synthesis's mapping of the divider onto a scan flop that has only QN, as in
       every release. The divider's reset value is the RTL's, and the four-state reset check and the bench's
       reset runs cover the edges that see the sensor domain's reset.
     - ``make fourstate`` and the bench's reset runs
     - pass in CI
   * - C11
     - In ``shift`` and slow ``capture`` the sensor's ``CLK`` receives 10 ns pulses, twice its 50 MHz.
     - low
     - No change in this plan; the test clock gate has passed 10 ns pulses since release 1.0. The sensor's
       views state no minimum period, so no check reads it.
     - none
     - open, listed in the README
   * - C12
     - Several figures of the section did not add up (an offset of 6.3 ps for 6.8, about 25 ps for 27.8 ps a
       buffer, 543 ps for 539.4 ps, and a register count that left 10 registers unexplained).
     - low
     - Corrected, and each figure now names its trial.
     - the section
     - corrected
   * - C13
     - A claim about earlier trees named no run, and the divided clock's latency was 74.4 ps in cluster-16 against
       209.8 ps in the trials.
     - low
     - The section names the trials. The earlier figure was the midpoint of early and late arrivals, which the
       trials found to read the divided clock's latency wrongly, as CT-3 records.
     - runs/cluster_clock_tree.rst
     - corrected
   * - C14
     - The section claimed equal arrivals in the test modes without a figure.
     - low
     - The claim is dropped. The sign-off's port skew check in ``shift`` and ``capture`` judges the arrivals.
     - the sign-off's clocks check on the routed cluster
     - open until the first routed run of the new tree
   * - C15
     - ``reg_clk``'s latency was not given, although its port budgets count from its mean.
     - low
     - The section gives its mean at SS and FF.
     - clock report of the clock tree stage
     - 200.5 ps at SS and 114.8 ps at FF in CT-8

The reviewer also found consistent the branch geometry and its equal lengths, the stopping rule of the delay
buffers, the divider's setup, the test clock gate's timing, the 500 ps port skew in the test modes, the sensor's
own margins once its pin is on ``sns_clk``, the crossings of ``reg_clk``, and the power of the delay buffers
(about 11 uW).

Divided clock and scan order review
===================================

Two later changes of the specification were reviewed after trial CT-17 and before any release layout, by a reviewer
who had only the requirements and the specification: the shortened ``sns_clk`` path with its early divider (section
Clock tree) and the scan chains stitched again in the order of the tree (section Scan chains). The reviewer worked
the divided clock's arrivals and margins, the test modes, the chains' function and the hold-buffer target from the
text alone, without the scripts or the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 25 20 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - The text of the new order did not keep the falling-edge flops at the head of chain 16, and a falling-edge
       flop behind a rising-edge one loses a bit.
     - high
     - The script already walks the falling-edge flops first. The section now says so, and the stage stops if a
       falling-edge flop would follow a rising-edge one.
     - the stage's own check, seen to stop on an order with the rising-edge flops first, and the scan shift
       check
     - chain 16 shifts with its five falling-edge flops at the head on CT-17's clock tree stage
   * - D2
     - The divider's output net is marked as a clock net but also drives its toggle logic and the next flop's
       scan input, whose wire loads the divided clock's path.
     - medium
     - No change. In CT-16 the divider's ``QN`` carried 3.0 fF for its three loads, and the walk puts the
       divider ahead of the nearest flop of its own leaf net. The routed spread is judged by ``make
       clock-skew``.
     - ``make clock-skew`` on the routed cluster
     - open until the routed run
   * - D3
     - The spread leaves 20 ps to the target and was only measured at the clock tree stage.
     - medium
     - The target is judged on the routed cluster with extracted parasitics.
     - ``make clock-skew`` on the routed cluster
     - 134.2 ps on the routed trial CT-17; the release layout is still to come
   * - D4
     - The hold-buffer target was not shown to hold, since about 2,756 of release 1.2's buffers were not on
       scan inputs.
     - medium
     - Counted at each stage by ``scripts/cell_counts.tcl``, split by the pins that each chain of buffers ends
       on.
     - ``make clock-skew`` on the routed cluster
     - 2,469 at the clock tree stage's own session in CT-17, 2,942 after the routed trial's ECO with its hold
       margin cut to 10 ps (target 3,028)
   * - D5
     - One buffer drives 58 registers, 3.6 times the tree's cluster size, with no slew figure.
     - medium
     - The section gives its slew, 35.6 ps at SS with 39.3 fF (CT-16). The sign-off's clock slew check judges
       it at every corner.
     - the sign-off's clocks check
     - open until the routed run
   * - D6
     - The order of the flops in a chain changes while the record says it stays true.
     - medium
     - The record holds each chain's length, which the new order keeps, and the scan shift check simulates the
       order that the database holds. The section now says what the record holds.
     - the scan shift check, which ``make signoff`` runs on the routed databases
     - 20 of 20 chains shift on CT-17's clock tree stage; routed databases open until the release run
   * - D7
     - No FF or test-mode arrival of the divided clock is given.
     - low
     - A session with two corners loaded misreads the divided clock at FF, so these need a session of the fast
       corner alone. The sign-off's port skew and hold checks in every mode judge them.
     - the sign-off's clocks and timing checks
     - open
   * - D8
     - Figures did not agree: 517.8 against 520.0 ps for the divider, 125.6 against 128.0 ps after it, and the
       divider's target against an undefined middle.
     - low
     - The section now says which figures come before and after the stage's repair, and defines the target
       from the midrange of the spine's other registers.
     - the section
     - corrected
   * - D9
     - "Nearest first" was undefined.
     - low
     - Each flop of a leaf net is the nearest to the one before it. Corrected.
     - the section
     - corrected
   * - D10
     - Removing the buffers of the old hops could remove buffers that also drive logic.
     - low
     - Only buffers that drive nothing once the scan inputs are taken off go. The section now says so.
     - the stage's scan shift and equivalence at sign-off
     - corrected in the text
   * - D11
     - The section Threshold voltage still said that every flop and clock buffer is LVT.
     - low
     - Corrected. ``dont_touch`` on the four cells stopped the stage's repair (CT-10 to CT-14), so their nets are
       marked as clock nets instead.
     - the section
     - corrected
   * - D12
     - Only the chain end is kept off a synchronizer's first stage.
     - low
     - No change. The sign-off's crossing check fails a chain that ends on one, and a first stage inside a
       chain passes it.
     - the sign-off's crossings check
     - passes on release 1.2
   * - D13
     - Release 1.2's hold-buffer counts named no run, and the divider's bullets broke the project's style.
     - low
     - Corrected.
     - the section
     - corrected
