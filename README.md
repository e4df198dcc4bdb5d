# Macroom-BSD

Macroom-BSD is the block-sort decoder cluster of a storage decompression chip. It takes the header and body
segments of Burrows-Wheeler chunks for 16 streams on a 128-bit input, decodes the Huffman, zero-run and
move-to-front stages of each chunk in four hardened decode engines, and writes every chunk's bytes with a CRC-32C
on a 256-bit output. A spine holds the dispatcher, the table builder with its staging SRAM, the output combiner,
the register port on its own clock, and the thermal sensor with its interface. The target is ASAP7 at 900 MHz at
the SS corner (0.63 V, 100 C).

<img src="runs/engine_place.png" width="300" alt="Placed engine: symbol-order and table SRAMs in two columns on the east edge, saved-list SRAM at the south, FIFO register file near the west pins">

The picture is the placed engine (run engine-07 below). The four symbol-order and table SRAMs stand in two
columns on the east edge, the saved-list SRAM sits at the south, and the FIFO register file is near the pins on
the west edge, which faces the spine.

This is a trial layout. Neither level is routed or signed off yet.

## Targets and results

Figures come from commit `fc0947d` unless a row names another run. Placement figures are at SS with ideal
clocks, 5% derates, 30 ps setup uncertainty and placement parasitics, and rest on the typical-only SRAM views, so
they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, engine | 1.111 ns at SS | WNS 0.0 ps, TNS 0.0 ps at placement | engine-07 |
| Clock, cluster | 1.111 ns at SS | WNS -416 ps, TNS -270 ns at placement | cluster-03 (an earlier spine revision) |
| Sustained rate | 3.0 symbols a cycle | 3.387 symbols a cycle | bench `workload`, sign-off bench check |
| Stream switch | at most 12 cycles | 11 cycles on every switch | engine unit check, `tests/engine` |
| Maximal header | at most 6,000 cycles | 4,531 to 4,724 cycles | table-builder unit check (not committed) |
| Engine utilization | 48% | 47.3% | engine-07 |
| SLVT share | at most 28% a level | engine 17.9%, cluster 22.4% | engine-07, cluster-03 |
| Cells, engine | about 25,000 (limit 50,000) | 45,984 after synthesis | engine-07 |
| Cells, spine | about 17,000 (limit 34,000) | about 71,500 after synthesis | cluster-03 |
| Cells, whole cluster | about 117,000 | about 255,000 | engine-07 and cluster-03 |
| Mutants | 26 of 30, and 14 of 20 in control logic | engine 27 and 17, cluster 26 and 17 | sign-off mutants check, `runs/mutants.rst` |
| Static IR drop | 0.5% engine, 1.5% cluster grid | not measured | |
| Hold at FF, routing, DRC, LVS | clean | not reached | |

## What is closed and what is open

Closed:

* The specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
* The Python reference model with its encoder, checked against blocks made by the standard `bz2` module, and
  the seven generated cases in `tests/cases`.
* The whole RTL at full size, with `MTF_SHADOWS` = 1.
* The top-level testbench. All eleven runs pass at both levels, and the mutant draw passes at both levels.
* The four-state Icarus reset check (`tests/fourstate`), which also fails as it must on a planted fault.
* Constraints for `func` and `shift` at both levels, with `at_mean_arrival` port budgets. `signoff --early`
  passes on the placed engine and on the synthesized cluster.
* The engine flow through placement, with scan flops, clock gates and the power grid, and the floorplan check.

Open:

* **Size.** Both levels are far above their planned sizes. The engine is 45,984 cells, mostly in the
  move-to-front list and its shadow (about 22,000). The spine is about 71,500 cells, mostly in the table builder's
  length store (about 14,000) and the combiner's four lanes (about 6,300 each). The spine's synthesized netlist is
  above the size check's 1.5 times 34,000. `MTF_SHADOWS` is already at its smallest value.
* **Cluster timing.** The table builder's bit window to the list builder is about 35 gate levels and misses by
  416 ps at placement.
* **Not built yet.** Clock trees, routing, hold repair at FF, antennas, the static IR-drop run, GDS, DRC and LVS,
  the hand-off views, the scan-shift simulation through every chain, flat timing across both levels, a capture
  mode that times the sensor-clock registers at speed, and coverage. No `signoff run` has been made on a whole
  level, so there is no sign-off verdict at either level.
* **Weaknesses.** The bench checks decoded bytes through their count and CRC-32C only, since the case files carry
  no byte data. The committed engine unit cases never restore a list from a pending shadow word. The sensor
  Liberty has one CLK-to-CODE arc a corner (6.0 ns at slow and typical, 2.0 ns at fast). In shift mode, plain
  OpenSTA leaves the flops behind clock gates that are held enabled unclocked (5,260 in the engine), which the
  sign-off timing check is stated to time itself.

## Running it

You need the `signoff` command, OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, and Python 3 with numpy and pytest. `make picture` also needs
`xvfb-run`.

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model tests, lock, design, bench and mutants at both levels, the engine flow through placement with the floorplan check and its planted fault, `signoff --early` at both levels, and the four-state check |
| `make cases` | Writes `tests/cases` again from the model |
| `make place-engine`, `make place-cluster` | Synthesis and the Tcl stages through global placement |
| `make check-floorplan-engine` | Holds the placed engine to its floorplan and scan targets |
| `bash tests/engine/run_engine_check.sh` | The engine unit check against the model |
| `make picture` | Draws `runs/engine_place.png` from the placed engine |

Build results go to `build/`, which you can point at a cache folder with a link. `runs/runs.rst` keeps the
table of runs and a record of each run that decided something.

CI (`.ci/run`) installs Icarus Verilog and the Python packages, then calls `make test`. A run from a clean
checkout of commit `1a1a72d` took 29 minutes on 15 cores, most of it in the mutant draws (4 and 10 minutes) and
the engine's synthesis and placement (8 minutes), which is above the 20 minutes that CI aims at.
