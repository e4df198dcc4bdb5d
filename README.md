# Macroom-BSD

Macroom-BSD is the block-sort decoder cluster of a storage decompression chip. Four hardened engines
(`bsd_engine`, placed as `u_engine0` to `u_engine3`) decode Burrows-Wheeler chunks for 16 streams from a 128-bit
input, and every chunk's bytes leave with a CRC-32C on a 256-bit output. A spine holds the dispatcher, the table
builder, the output combiner, the register port and the thermal sensor. The target is ASAP7 at 900 MHz at SS
(0.63 V, 100 C).

<img src="runs/engine_layout.png" width="300" alt="Routed engine"> <img src="runs/cluster_layout.png" width="300" alt="Routed cluster">

The pictures show the routed engine (run engine-23) and the routed cluster on its views (run cluster-23), both
signed off, drawn by `make picture`. The cluster reads each engine as an abstract, drawn as an outline.

## Targets and results

The figures come from engine-23 and cluster-23, laid out from the RTL of `676c548` with the flow at `e027b7a`
(engine at 12 threads, cluster at 14) and signed off in the runs named in the run record *RTL repairs*, sections
engine-23 and cluster-23. Sign-off uses extracted parasitics, 5% derates, 30 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, engine | 1.111 ns at SS, hold at FF | setup +31.4 ps, TNS 0, hold +14.0 ps | engine-23 |
| Clock, cluster | 1.111 ns at SS, hold at FF | setup +25.5 ps, hold +4.8 ps in func and +5.8 ps in shift and capture, port skew 61.4 ps, clock slew 44.8 ps | cluster-23 |
| Sustained rate | 3.0 symbols a cycle | 3.381 symbols a cycle | bench `workload`, sign-off of cluster-23 |
| Stream switch | at most 12 cycles | 11 cycles on every switch | engine unit check (33 runs pass), CI trial of `dcadb56` |
| Maximal header | at most 6,000 cycles | 4,545 cycles (5,789 with slow credits) | table builder check, CI trial of `dcadb56` |
| Engine utilization | 48% | 47.2% | engine-23 |
| SLVT share | at most 28% a level | engine 1.0%, cluster 3.6% | engine-23, cluster-23 |
| Cells, engine | about 25,000 (ceiling 75,000) | 46,499 after synthesis | engine-23 |
| Cells, spine | about 17,000 (ceiling 51,000) | 48,619 after synthesis without buffers and ties, 53,055 in all | cluster-23 |
| Die | engine at most 29,500 um2, cluster at most 151,000 um2 | engine 168.804 x 171.180 um (28,896 um2), cluster 417.636 x 354.780 um (148,169 um2) | engine-23, cluster-23 |
| Global-route overflow | none | 0 at both levels | engine-23, cluster-23 |
| Detailed-route violations | none | 0 at both levels after every detailed route, DRC 0 at sign-off | engine-23, cluster-23 |
| Static IR drop | engine 0.5%, cluster grid 1.5%, both levels 2% | engine 0.35%, cluster VDD 0.70%, VSS 1.21%, VDD_SNS 0.16%, both levels 1.555% | engine-23, cluster-23 |
| Sign-off | SIGNOFF PASS | engine 28 checks, cluster 29, each with its recorded figures compared | engine-23, cluster-23 |
| Flat timing | no miss | setup +22.9 ps at SS, hold +37.8 ps at SS and +5.3 ps at FF, +25.3 ps across the engine boundaries at FF | engine-23, cluster-23 |
| Power | | engine 42.8 mW, cluster 188.3 mW on the workload at TT | engine-23, cluster-23 |
| Capture check | sensor domain holds through at-speed capture | holds through 8 at-speed trials, clocked by every slow and shift pulse | CI trial of `dcadb56` |

## What is closed and what is open

Both levels of the RTL of `676c548` are signed off (engine-23 and cluster-23, repeated by the plain
`make -j2 signoff` of `55539b5` as engine-24 and cluster-24): `signoff run` gives SIGNOFF PASS at both, flat
timing passes at SS and FF, the scan shift simulation passes through all 24 chains, and the layout check passes.
The cluster's hold buffer count misses its bound, so the project's checks do not all pass (see Open). Release
1.2 (commit `bd2aaf1`, *Release notes*) is the last release. The bench of `57f4a5e` catches 30 of 30 mutants at
the cluster.

The RTL mends three faults that release 1.2 carries. Each has a test that fails on the RTL before it and passes
after it (*RTL repairs*):

* An ABORT that reaches an engine in the cycle in which it picks that slot ends the chunk once (engine unit check,
  run `picks`). Before, the chunk got an error beat and then a second final beat with its bytes.
* The sensor domain resets with EN low, so after a core reset no code is captured before SNS_CTRL's settings
  arrive (cluster bench, run `sensor`).
* A core reset lets a high phase of the sensor clock run its 9 cycles, so every phase on the sensor's `CLK` lasts
  at least 10 ns against its 4 ns minimum (the same run). Before, one core reset in six cut a pulse to 1.1 ns.

The specifications were corrected in nine places at the ports (bytes after a header, a core access at the end
of a core reset, resets that meet an access, a core access that the core has answered before its reset, abort
of a stream that has run dry, the table builder's bound, OVERSIZE by a literal, and a table of the engine's port
fields).

The head also carries the clock and power work that follows release 1.2, each with its run record: a new cluster
clock distribution (specification, section Clock tree; *Cluster: clock tree trials*), scan chains stitched in tree
order (*Scan chains stitched by the clock tree*), the grid stage ending the M5 stripes under the notch pins, a
`vt` stage after the ECO (*Engine: threshold voltage recovery*), Liberty views with measured `clk` insertion
arcs, and fast views whose clock-to-output arcs give the earliest arrival (*RTL repairs*, section Engine views
against flat timing).

Open:

* The clock-skew targets in `signoff/pending`. cluster-23 meets three of them (engines -4.9 to +3.9 ps from the
  spine's mean at SS and 8.8 ps apart), but holds 3,116 hold buffers against the bound of 3,028.
* The flow's own extractions leave the vias without resistance, since the technology LEF gives the cut layers
  none. Only the cluster's `slew` stage sets them, so the other stages read slew and slack on lighter wires than
  sign-off does.
* The plain `make -j2 signoff` from a clean clone of `55539b5` (run record *Sign-off rebuild from a clean clone*)
  repeated engine-23 and cluster-23 with the same figures and gave SIGNOFF PASS at both levels. Flat timing, scan
  shift and the layout check passed. It exits with status 2 because its checks part fails on the hold buffer
  count above, which is the only miss.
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
| `make -j2 signoff` | The hand-off (40 files in `build/handoff`), `signoff run` at both levels and the project's checks (8 h 14 min on 15 cores from an empty build folder, run record *Sign-off rebuild from a clean clone*). It exits with status 2 while any part fails. `ENGINE_RUN` and `CLUSTER_RUN` name the runs in the hand-off's manifest |
| `make picture` | Both layout pictures from `build/` |

CI (`.ci/run`) installs its packages and calls `make -j3 test`. From a clean clone it passes in 14 to 19 minutes
on an idle machine of 15 cores, and in up to 37 minutes beside a layout or sign-off run (run record *CI
trials*).
