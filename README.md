# Macroom-BSD

Macroom-BSD is the block-sort decoder cluster of a storage decompression chip. It takes the header and body
segments of Burrows-Wheeler chunks for 16 streams on a 128-bit input, decodes the Huffman, zero-run and
move-to-front stages of each chunk in four hardened decode engines, and writes every chunk's bytes with a CRC-32C
on a 256-bit output. A spine holds the dispatcher, the table builder with its staging SRAM, the output combiner,
the register port on its own clock, and the thermal sensor with its interface. The target is ASAP7 at 900 MHz at
the SS corner (0.63 V, 100 C).

<img src="runs/engine_layout.png" width="300" alt="Routed engine"> <img src="runs/cluster_layout.png" width="300" alt="Routed cluster">

The left picture is the routed engine (run engine-16) and the right one the routed cluster (run cluster-16), both
drawn by `scripts/layout_picture.tcl` (`make picture`). They show the placed cells and the routing, with the
supply straps dimmed and the SRAMs, engines and sensor labelled. The cluster reads each engine as an abstract, so
the engines are drawn as outlines.

Both levels are signed off, and flat timing across them passes. Release 1.2 is commit `bd2aaf1` (see
`CHANGES.rst`). It differs from release 1.1 (`d8630b5`) only in its build, which runs Yosys once a level. Its
release run, `make -j2 signoff ENGINE_RUN=engine-19 CLUSTER_RUN=cluster-19` from a clean clone on a new machine with
an empty build folder, took 6 h 10 min and ended with exit status 0, with SIGNOFF PASS on both levels and every
project check passing. Its final netlists equal those of release 1.1. Release 1.1 is commit `d8630b5`. Its release run, `make -j2 signoff ENGINE_RUN=engine-18 CLUSTER_RUN=cluster-18` from a clean clone
with an empty build folder, took 4 h 41 min and ended with exit status 0: SIGNOFF PASS on the engine (29 checks)
and on the cluster (30 checks, with the sensor's CODE window timed at both ends and nothing pending), and flat
timing, clock skew, the scan shift of every chain and the layout targets passing (`runs/release.rst`). Release 1.0
(commit `8a8a4a9`, engine-17 and cluster-17) signed off both levels too, but its layout check ran too early and make
ended with status 2. engine-17, engine-18, cluster-17 and cluster-18 are byte for byte the layouts of engine-16
and cluster-16. engine-19 and cluster-19 have the same final netlists
(by MD5) and the same sign-off figures, and their DEF files were not compared with those of engine-16 and
cluster-16, which were lost with an earlier machine. The figures below name those runs. engine-16 ran with the engine's scripts and RTL of commit
`7b3e942` (unchanged since engine-15, whose record landed in `f0a2adc`), and its views were written again at
`0e0b563` without the constraints' input loads. cluster-16 ran the flow of `0e0b563` from synthesis, and its
figures landed in `38f8c79`, those of the release runs in `18d1eaf` and in the commit that carries this README. The older runs were recorded in these commits: engine-13 and
cluster-06 in `11926ff`, cluster-07 and cluster-08 in `0d136bf`, cluster-10 in `e824bf4`, cluster-12 and
cluster-13 in `767ae4d`, cluster-14 and cluster-15 in `e6403c3`. The README's state is that of the commit that
carries it.

## Targets and results

Sign-off figures are the `signoff` command's, with extracted parasitics, 5% derates, 30 ps setup and 8 ps hold
uncertainty. Flow figures come from the flow's own parasitic estimates. Every timing figure rests on the
typical-only SRAM views, so it is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, engine | 1.111 ns at SS, hold at FF | setup +57.5 ps, TNS 0, hold +9.6 ps (sign-off) | engine-16, engine-18 and engine-19 (release runs) |
| Clock, cluster | 1.111 ns at SS, hold at FF | setup +21.2 ps, hold +13.0 ps in func and +3.6 ps in shift and capture, port skew 17.9 ps (sign-off) | cluster-16, cluster-18 and cluster-19 (release runs) |
| Sustained rate | 3.0 symbols a cycle | 3.381 symbols a cycle | bench `workload` in the sign-off bench check of cluster-16 |
| Stream switch | at most 12 cycles | 11 cycles on every switch | engine unit check (`tests/engine`, 31 runs pass), run on commit `007e935` |
| Maximal header | at most 6,000 cycles | 4,545 cycles (5,789 with slow credits) | table builder unit check (`tests/tables`) in the CI trial of `767ae4d` |
| Engine utilization | 48% | 47% on the routed layout | engine-15, engine-16, engine-18 |
| SLVT share | at most 28% a level | engine 18.7%, cluster 22.7% of the standard cells on the routed layouts | `make check-layout` on engine-16, cluster-16, and in the release runs |
| Cells, engine | about 25,000 (ceiling 75,000 for the size check) | 46,559 after synthesis | engine-16, sign-off size check |
| Cells, spine | about 17,000 (ceiling 51,000) | 48,701 after synthesis, buffers and ties aside (sign-off size check) | cluster-16 (53,156 cells in all) |
| Die | engine at most 29,500 um2, cluster at most 151,000 um2 | engine 169.992 x 172.260 um (29,283 um2), cluster 420.012 x 356.940 um (149,919 um2) | engine-16, cluster-16, and the release runs |
| Global-route overflow | none | engine 0, cluster 0 | engine-16, cluster-16, and the release runs |
| Detailed-route violations | none | engine 0 (7 passes, and 7 after the ECO), cluster 2 M5 spacing markers after detailed routing and 0 after the ECO's route (17 passes), 0 DRC at sign-off | engine-16, cluster-16 (in the release run of `bd2aaf1` the cluster's ECO route took 19 passes to reach 0) |
| Static IR drop | 0.5% engine, 1.5% cluster grid, 2% both levels | engine 0.34%, cluster VDD 0.76%, VSS 1.24%, VDD_SNS 0.16% (sign-off), both levels 1.585% (`make check-layout`) | engine-16, cluster-16, and the release runs |
| Sign-off, engine | SIGNOFF PASS | SIGNOFF PASS (29 checks) | engine-15, engine-16, engine-18 and engine-19 (release runs at `d8630b5` and `bd2aaf1`) |
| Sign-off, cluster | SIGNOFF PASS | SIGNOFF PASS (30 checks), with the sensor window timed at both ends and nothing pending | cluster-16, cluster-18 and cluster-19 (release runs at `d8630b5` and `bd2aaf1`) |
| Flat timing, both levels | no miss | FLAT TIMING PASS at both corners: setup +21.2 ps at SS, hold +35.2 ps at SS and +9.6 ps at FF, +15.5 ps across the engine boundaries at FF | `make handoff` (flat reports) on engine-16, cluster-16, and in the release runs |
| Power | | engine 43.3 mW, cluster 190.9 mW on the workload at TT | engine-16, cluster-16, and the release runs |
| Capture check | the sensor domain holds through at-speed capture | holds through 8 at-speed trials; clocked by every slow and shift pulse | `make capture-check` in the CI trial of `767ae4d` |

## What is closed and what is open

Closed:

* **Release 1.2** (`CHANGES.rst`): `make signoff` from a clean clone of `bd2aaf1` laid out both levels again
  (engine-19, cluster-19), wrote the hand-off, signed off both levels and passed every project check in 6 h 10 min,
  with exit status 0 (`runs/release.rst`). Commits after `bd2aaf1` add bench tests and records and change no RTL,
  constraint or flow file.
* The build runs Yosys once a level, so CI no longer fails when two synthesis runs share a folder
  (`runs/ci_synthesis.rst`).
* The cluster's mutant draw catches 30 of 30 over all modules and 19 of 20 in control logic, after the bench
  gained TEST_CTRL checks and two length walks through 0 and 21 (`runs/mutants.rst`).
* Release 1.1 (commit `d8630b5`, engine-18 and cluster-18) signed off both levels in 4 h 41 min with exit status 0.
* Release 1.0 (commit `8a8a4a9`) signed off both levels in its release run, whose layout check ran too early.
* The specification, interface, review table and integration notes in `doc/`, with the capture mode and its
  TEST_CTRL[0] bit, the cluster grid's estimate and the sizes by unit.
* The reference model with its encoder and eight generated cases in `tests/cases`, which now carry every chunk's
  bytes. The bench compares each write beat's bytes with the model's as well as the count and CRC-32C, and
  `make bench-bytes-fault` shows it failing on one planted wrong byte.
* The RTL at full size with `MTF_SHADOWS` = 1. RTL freeze was declared at commit `eec8b55`. Three changes came
  after it, each with its reason: the clock-gated dispatcher and table builder registers (the size check), the
  shadow word select in a flop of its own (engine-13's setup report), and TEST_CTRL with the sensor's test clock
  gate (the capture mode). Bench, coverage and mutants pass at both levels after them.
* **The engine**: signed off on engine-15, and again on engine-16, built from an empty build folder with the
  committed files (`runs/engine_closure.rst`). The flow ends with an ECO stage that repairs slew, setup and hold
  against extracted parasitics and routes again.
* Constraints for `func` and `shift` at both levels and `capture` at the cluster, every exception with its
  reason; the cluster flow repairs hold in `capture` as well as `func`.
* The cluster's new grid and bump map, port buffers at placement, and synthesis that keeps one register per
  RTL register (`runs/cluster_power_grid.rst`, `runs/cluster_registers_ports.rst`, `runs/cluster_test_modes.rst`).
* **The cluster**: signed off on cluster-16 (`runs/cluster_integration.rst`): setup and hold met in `func`,
  `shift` and `capture` at every corner, port skew 17.9 ps, clock slew 41.3 ps, no slew or capacitance miss, the
  grid in one piece, static drop VDD 0.76% and VSS 1.24%, DRC and LVS clean, register pairing, macros, port
  buffers, levels and goals pass. `make check-layout` passes on it (drop of both levels 1.585%).
* **Flat timing** across both levels passes at SS and FF on engine-16 and cluster-16. The engine's views had added
  the constraints' 10 fF input load to every engine pin and carried no derates, so the cluster had met hold
  through them that the flat netlist missed by up to 16 ps. The views now leave the input loads out, the
  cluster scales the engine views' hold constraints by 1.10, and the flat session joins each engine pin's inside
  wire to its cluster net (`scripts/stitch_spef.tcl`).
* The timing views and mode constraints read their extracted parasitics back
  (`flow/scripts/parasitics.tcl`, with `make parasitics-fault`).
* The sensor's CODE window is timed at both ends by the sign-off itself. The cluster configuration adds the
  corners `SS_sensor_early`, `TT_sensor_early` and `FF_sensor_late`, which read the sensor's other view, and the
  whole sign-off run on cluster-16 with them ends SIGNOFF PASS (30 checks, commit `a5926c8`). `signoff/pending`
  is empty.
* Hand-off views (`make handoff ENGINE_RUN=engine-16 CLUSTER_RUN=cluster-16`, 40 files with their manifest), the
  sensor's early and late views, a cluster abstract that leaves the notch open, the scan shift simulation, flat timing,
  clock skew and the layout check, each with a planted fault.

Open:

* **Weaknesses.** The engines' clock pins are fed late (their boundary registers come 47 to 164 ps after the
  spine's at SS), which costs buffers on the spine-to-engine paths and setup on the way back. The cluster
  scan shift simulation takes about 27 minutes, so CI runs only the engine's. The two-corner sessions of the
  cluster flow misread hold on the sensor domain, so the cluster's ECO leaves hold into `sns_clk` registers to the
  hold ECO at the fast corner alone, which has no setup view. The hold ECO shortens six M5 supply stripe ends
  under the notch pins on the routed database, which the grid stage should do itself.
  The engine's timing views carry no derates, so the cluster scales their hold checks by 1.10 and uses their setup
  checks as written.
  The bench shows the parser's lower bound on a length walk only at step 7 of its window (`runs/mutants.rst`).

## Running it

You need the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and Python 3 with numpy and
pytest. `make picture` also needs `xvfb-run`.

| Command | What it does |
|---|---|
| `make -j3 test` | The test command that CI runs: model tests, the table builder unit check, lock, design, bench, mutants and coverage at both levels, the engine flow through placement with the floorplan check and its planted fault, `signoff --early` at both levels, the four-state check, the capture check and the scan shift simulation of the placed engine |
| `make layout-engine`, `make layout-cluster` | Synthesis and the Tcl stages to GDS (floorplan, macros, pins, grid, scan, placement, clock tree, global and detailed routing, at the cluster a hold ECO at the fast corner alone, the ECO on the routed database, then fill and GDS) |
| `make handoff ENGINE_RUN=... CLUSTER_RUN=...` | Both levels to GDS, and the hand-off views in `build/handoff`: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode of both levels, the engine's port budgets as SDC and CSV, the flat timing reports, the sensor's early and late views, and a manifest naming the runs |
| `make -j2 signoff ENGINE_RUN=... CLUSTER_RUN=...` | The hand-off, then `signoff run` on the engine (beside the cluster's layout) and on the cluster, and the project's own checks: the flat timing verdicts of the hand-off, clock skew and the scan shift simulation through every chain, then the layout targets once both sign-off reports exist. It took 4 h 41 min, 5 h 19 min and 6 h 10 min on 15 cores in the three release runs |
| `make bumps` | Writes the cluster's bump map for the drop analysis into `signoff/bsd_cluster_bumps.toml` |
| `make grid-drop` | Judges the cluster grid's static drop on the placed cluster, fed at that bump map, before routing |
| `make cases` | Writes `tests/cases` again from the model |
| `make check-cases` | Decodes every case again and compares it with its files |
| `make bench-bytes-fault` | Builds the cluster bench and shows that it fails on one wrong byte planted in a copy of a case |
| `bash tests/engine/run_engine_check.sh` | The engine unit check against the model |
| `make picture` | Draws `runs/engine_layout.png` and `runs/cluster_layout.png` from the routed layouts in `build/` |
| `make capture-check` | Shows that the sensor domain holds through at-speed capture and takes every slow and shift pulse, with `capture-check-fault` |

Each flow stage saves its database in `build/LEVEL/` and runs again only when the content of its inputs
changes. The engine's sessions run at 8 threads and the cluster's at 14 (`ENGINE_THREADS`, `CLUSTER_THREADS`),
because placement and routing repeat exactly only at the same thread count. Build results go to `build/`, which you can point at a cache folder with a link. `runs/runs.rst` keeps
the table of runs and a record of each run that decided something.

CI (`.ci/run`) installs Icarus Verilog and the Python packages, then calls `make -j3 test`. A run from a clean
checkout of commit `767ae4d` with an empty HOME passed in 17 minutes on 15 cores with the machine otherwise idle,
one of commit `57251e5` in 18 minutes beside the cluster's clock tree and global routing at 14 threads, and one of
commit `a6fb238` in 20 minutes at the lowest priority beside a cluster sign-off run at 14 jobs. The clean checkout
of `e6403c3`, with an empty HOME on an idle machine, passed in 18 minutes, that of `28682aa` in 25 minutes at the
lowest priority beside the cluster's detailed routing at 14 threads, that of `c817cde` in 19 minutes on an idle machine, and that of `9523a3c`, with the sensor's added corners in
the early sign-off, in 18 minutes on an idle machine. That of `771e2af`, the record of release 1.1, passed in 14 minutes on an idle machine. The CI run of `65d89d8` failed, because the flow's synthesis rule ran Yosys twice at once in one folder (`runs/ci_synthesis.rst`). With the fix, the clean checkout of `42024a8` passed in 16 minutes beside a release run and a mutant draw. That of `57f4a5e`, which adds the TEST_CTRL checks and the length walks through 0 and 21 (`runs/mutants.rst`), passed in 21 minutes at a lower priority beside the engine routing of a release run, and its cluster draw left only survivor 107.
