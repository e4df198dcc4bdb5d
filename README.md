# Macroom-BSD

Macroom-BSD is the block-sort decoder cluster of a storage decompression chip. Four hardened engines
(`bsd_engine`, placed as `u_engine0` to `u_engine3`) decode Burrows-Wheeler chunks for 16 streams from a 128-bit
input, and every chunk's bytes leave with a CRC-32C on a 256-bit output. A spine holds the dispatcher, the table
builder, the output combiner, the register port and the thermal sensor. The target is ASAP7 at 900 MHz at SS
(0.63 V, 100 C).

<img src="runs/engine_layout.png" width="300" alt="Routed engine"> <img src="runs/cluster_layout.png" width="300" alt="Routed cluster">

The pictures show the routed engine of the repaired RTL (run engine-22, signed off) and the routed cluster on its
views (run cluster-22, not signed off), drawn by `make picture`. The cluster reads each engine as an abstract,
drawn as an outline.

## Targets and results

The figures hold for release 1.2 (commit `bd2aaf1`), whose RTL is that of `7b3e942`, and each comes from the run
in its row. engine-15 and engine-16 ran the scripts of `7b3e942` and cluster-16 the flow of `0e0b563`. The release
runs of `8a8a4a9` and `d8630b5` repeat those layouts byte for byte, and that of `bd2aaf1` (engine-19, cluster-19)
their final netlists and sign-off figures. Sign-off uses extracted parasitics, 5% derates, 30 ps setup and 8 ps
hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, engine | 1.111 ns at SS, hold at FF | setup +57.5 ps, TNS 0, hold +9.6 ps | engine-16, engine-18, engine-19 |
| Clock, cluster | 1.111 ns at SS, hold at FF | setup +21.2 ps, hold +13.0 ps in func and +3.6 ps in shift and capture, port skew 17.9 ps, clock slew 41.3 ps on cluster-16 | cluster-16, cluster-18, cluster-19 |
| Sustained rate | 3.0 symbols a cycle | 3.381 symbols a cycle | bench `workload`, sign-off of cluster-16 |
| Stream switch | at most 12 cycles | 11 cycles on every switch | engine unit check (31 runs pass) on `007e935` |
| Maximal header | at most 6,000 cycles | 4,545 cycles (5,789 with slow credits) | table builder check, CI trial of `767ae4d` |
| Engine utilization | 48% | 47% | engine-15, engine-16, engine-18 |
| SLVT share | at most 28% a level | engine 18.7%, cluster 22.7% | engine-16, cluster-16, release runs |
| Cells, engine | about 25,000 (ceiling 75,000) | 46,559 after synthesis | engine-16 |
| Cells, spine | about 17,000 (ceiling 51,000) | 48,701 after synthesis without buffers and ties, 53,156 in all | cluster-16 |
| Die | engine at most 29,500 um2, cluster at most 151,000 um2 | engine 169.992 x 172.260 um (29,283 um2), cluster 420.012 x 356.940 um (149,919 um2) | engine-16, cluster-16, release runs |
| Global-route overflow | none | 0 at both levels | engine-16, cluster-16, release runs |
| Detailed-route violations | none | engine 0 (7 passes, 7 after the ECO), cluster 2 M5 spacing markers, 0 after the ECO's route (17 passes, 19 in cluster-19), DRC 0 at sign-off | engine-16, cluster-16 |
| Static IR drop | engine 0.5%, cluster grid 1.5%, both levels 2% | engine 0.34%, cluster VDD 0.76%, VSS 1.24%, VDD_SNS 0.16%, both levels 1.585% | engine-16, cluster-16, release runs |
| Sign-off | SIGNOFF PASS | engine 29 checks, cluster 30 with the sensor window timed at both ends and nothing pending | engine-15, engine-16, cluster-16, runs at `d8630b5` and `bd2aaf1` |
| Flat timing | no miss | setup +21.2 ps at SS, hold +35.2 ps at SS and +9.6 ps at FF, +15.5 ps across the engine boundaries at FF | engine-16, cluster-16, release runs |
| Power | | engine 43.3 mW, cluster 190.9 mW on the workload at TT | engine-16, cluster-16, release runs |
| Capture check | sensor domain holds through at-speed capture | holds through 8 at-speed trials, clocked by every slow and shift pulse | CI trial of `767ae4d` |

## What is closed and what is open

Release 1.2 is signed off: one `make signoff` from a clean clone passes both levels and every project check
(*Release notes*, section 1.2). The bench of `57f4a5e` catches 30 of 30 mutants at the cluster.

The RTL at the head of the branch is that of `676c548`, which mends three faults that release 1.2 carries. Each
has a test that fails on the RTL before it and passes after it (*RTL repairs*):

* An ABORT that reaches an engine in the cycle in which it picks that slot ends the chunk once (engine unit check,
  run `picks`). Before, the chunk got an error beat and then a second final beat with its bytes.
* The sensor domain resets with EN low, so after a core reset no code is captured before SNS_CTRL's settings
  arrive (cluster bench, run `sensor`).
* A core reset lets a high phase of the sensor clock run its 9 cycles, so every phase on the sensor's `CLK` lasts
  at least 10 ns against its 4 ns minimum (the same run). Before, one core reset in six cut a pulse to 1.1 ns.

The specifications were corrected in eight places at the ports (bytes after a header, a core access at the end
of a core reset, resets that meet an access, abort of a stream that has run dry, the table builder's bound,
OVERSIZE by a literal, and a table of the engine's port fields).

The head also carries the clock and power work that follows release 1.2, each with its run record: a new cluster
clock distribution (specification, section Clock tree; routed in trial CT-17 with the engines 11.1 to 16.2 ps after
the spine at SS and the spine's registers over 134.7 ps, *Cluster: clock tree trials*), scan chains stitched in
tree order (*Scan chains stitched by the clock tree*), the grid stage ending the M5 stripes under the notch pins,
a `vt` stage after the ECO (*Engine: threshold voltage recovery*) and Liberty views with measured `clk` insertion
arcs.

Open:

* The cluster of the repaired RTL is not signed off, so the table above remains release 1.2's. The engine of the
  current flow signs off (engine-22: SIGNOFF PASS with setup +22.8 ps at SS and hold +11.5 ps at FF, *RTL
  repairs*, section engine-22). The cluster on its views (cluster-22, flow of `393ea02`) passes flat timing at SS
  and FF (setup +18.7 ps, hold +9.1 ps at FF) and sign-off's timing, electrical, routing and LVS checks, but fails
  equivalence and every gate-level run: the clock tree stage's scan reordering moved a buffer that drove ring
  logic as well as the way to `scan_out[18]` (section cluster-22, and the `bsd_cluster` rows of
  `signoff/pending`). The reordering is mended at the head. No layout has it yet, and it runs both levels again
  from the clock tree stage.
* engine-22's utilization is just under the floorplan target (the layout check prints 47.0% against 48 +- 1),
  with less cell area than release 1.2's engine (`signoff/pending`, row `check-layout`). The engine's floorplan
  now sizes the core with engine-22's measured growth (`879eb78`). engine-23, on that outline and with the
  mended reordering, reached detailed routing and was stopped there, so no layout has either change.
* The clock-skew targets in `signoff/pending`. Release 1.2 misses them. cluster-22 meets them by the project's
  checks, but is not signed off. Power at TT of the current flow is not measured, since cluster-22's workload run
  on its final netlist fails.
* The sensor's clock pin gets 10 ns pulses in the test modes, twice its 50 MHz, and no check reads a minimum
  period.
* Engine views carry no derates, so the cluster scales their hold checks by 1.10.
* Every timing figure rests on typical-only SRAM views, so it is an estimate.
* CI shifts only the engine's chains as placement stitches them. `make signoff` shifts both levels' routed chains.
* Hold into `sns_clk` is left to a fast-corner hold ECO, because two-corner sessions misread it.
* The bench tests the length walk's lower bound only at step 7.

## Running it

You need the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and `xvfb-run` for `make picture`.

| Command | What it does |
|---|---|
| `make -j3 test` | Everything CI runs |
| `make layout-engine`, `make layout-cluster` | Synthesis and the flow to GDS |
| `make -j2 signoff ENGINE_RUN=... CLUSTER_RUN=...` | The hand-off (40 files in `build/handoff`), `signoff run` at both levels and the project's checks (4 h 41 min to 6 h 10 min on 15 cores) |
| `make picture` | Both layout pictures from `build/` |

CI (`.ci/run`) installs its packages and calls `make -j3 test`. From a clean clone it passes in 14 to 19 minutes
on an idle machine of 15 cores, and in up to 37 minutes beside a layout or sign-off run (run record *CI
trials*).
