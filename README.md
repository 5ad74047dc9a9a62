# Finch-DEC

Finch-DEC is the layer decoder of a display controller. It takes one layer of an
ARGB8888 surface, coded lossy at a fixed 4:1 ratio in blocks of 16x2 pixels and
256 bits, decodes it with eight parser lanes and four transform pipes, and sends
raster lines to the blender at two pixels a pclk cycle, a fixed four cycles after
each line strobe. It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros,
signed off in three modes (`high`, `low` and `shift`).

![Placed layout of finch_dec](doc/img/finch_dec_placed.png)

*Placed layout (run place-1, `runs/03_placement.rst`): 373.7 x 189.0 um, the
coefficient column and lanes to the west, the four line-buffer columns to the
east of the pipes.*

**The design is not signed off.** It is placed with its scan chains,
clock-tree synthesized and globally routed; its clock-tree targets, detailed
routing and sign-off runs are the open work listed below.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode capacity | at least 2,000 px per 1,000 dclk cycles | 2,000 | bench `workload` (signoff `bench`) |
| Fixed latency | first pixel 4 pclk cycles after the strobe, every line | met on every line of every run | all bench runs |
| Bench on the RTL | every run passes | 12 of 12 | signoff `bench` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.7% branches | signoff `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff `mutants` |
| Cells | planned 50,000, ceiling 100,000 | 71,034 synthesized, 79,080 placed with taps | place-2 |
| Outline | aspect 2:1 to 2.5:1, long side west to east | 374.4 x 188.5 um die, core aspect 2.01 | place-2 |
| Utilization | 52% | 50.94% after placement | place-2 |
| Setup at SS after placement | within 5% of each period | dclk +20.5 ps, fclk +538.8 ps, pclk +722.2 ps | place-2 |
| Insertion delay | at most 350 ps each clock | dclk 576 ps (611 ps in low), fclk 337 ps, pclk 301 ps, test_clk 659 ps (global-route estimate) | grt-1 |
| Skew | at most 80 ps in each domain | dclk 239 ps, fclk 225 ps, pclk 93 ps, test_clk 461 ps (global-route estimate) | grt-1 |
| SLVT share | at most 25% of instances | 5.0% after placement | place-2 |
| Routing | signals M2 to M7, supplies on M8 and M9, no violation | global route: 0 overflow; detailed routing stopped on DRT-0255 at the macro pins | grt-1 |
| Setup and hold in every mode, SS and FF | no negative slack | not signed off (no routed database); at global route dclk setup -64 ps at SS, hold +9.7 ps at FF, shift capture -56 ps | grt-1 |
| Static IR drop | 3% per rail | not run | - |
| DRC, LVS | no class of error beyond a stock block's | not run | - |
| Live switching | 100 dclk source switches, no phase under 500 ps, output exact | 100 switches, shortest phase 500 ps, 108 frames exact (RTL, not yet the final netlist) | `make switching` |
| Four-state outputs | no control output unknown after reset | none in four starts (RTL) | `make four-state` |
| Scan | 16 chains, every bit arrives | 16 chains of 191 to 1,125 flops, stitched at global placement, flushed on a stitched placed netlist; not yet on the final netlist | `make scan-flush` |

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off
tool. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make cases` | regenerates the bench's test cases from the reference model |
| `make bench` | runs the bench on the RTL through `signoff` |
| `make flow-place` | synthesis, floorplan and placement under `build/flow` |
| `make flow-trial-cts` | a trial clock tree on a copy of the placed database |
| `make switching`, `make four-state` | the live clock-switching simulation and the four-state reset check |
| `make scan-flush` | the scan shift simulation through every chain of a netlist |
| `make check-vt` | the Vt mix of a placed or routed database |
| `make ci` | the CI test command (below) |

The CI test command is `make ci`, which `.ci/run` calls. It regenerates the test
cases and compares them with the committed ones, runs the model's self-test, runs
`signoff run signoff/finch_dec.toml --only lock,design,bench,coverage,mutants`,
runs the flow through global placement with its constraint, macro and supply
checks, runs `signoff run --early` on the placed database in every mode, and
holds the placed design to the floorplan rules.

## Documents

- `doc/plan.rst`: the specification, with the block format, the transform
  schedule, clocks, resets, floorplan and the derivation of the main sizes.
- `doc/interface.rst`: ports and registers.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the reference model, the test cases and the bench's
  runs.
- `runs/`: the run table and the record of each run that decided something.

## Open work

- Clock trees: dclk misses the insertion and skew targets by about 230 ps and
  160 ps after the clock-tree stage (`runs/04_clock_tree_and_route.rst`); the
  source path, the line-buffer columns in the tree's way and the gate stage
  remain.
- Detailed routing stops on DRT-0255 at the SRAM macros' M4 pins, so there is no
  routed database, GDS or full sign-off run yet.
- In the flow constraints test_clk is not exclusive with dpll_clk, so
  `test_mode` reaches the dpll leg's recovery checks at -1,062 ps, which the
  flow's repair cannot fix.
- The scan flush, the switching simulation and the four-state check on the
  final netlist (they have run on a stitched placed netlist and on the RTL).
- Hand-off views (GDS, LEF, Liberty per functional mode, netlist, SPEF, SDC).
