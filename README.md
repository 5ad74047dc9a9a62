# Finch-DEC

Finch-DEC is the layer decoder of a display controller. It takes one layer of an
ARGB8888 surface, coded lossy at a fixed 4:1 ratio in blocks of 16x2 pixels and
256 bits, decodes it with eight parser lanes and four transform pipes, and sends
raster lines to the blender at two pixels a pclk cycle, a fixed four cycles after
each line strobe. It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros,
signed off in three modes (`high`, `low` and `shift`).

![Routed layout of finch_dec](doc/img/finch_dec_routed.png)

*Routed floorplan of full3 (`runs/11_full3.rst`), 377.5 x 186.8 um, still
with full2's clock tree. The lanes and the coefficient column stand in the
west, the pipes between them and line-buffer column 0, the line buffer's
write-data and read registers in the two channels, and the output FIFO and
stage at the east edge. The dark red lines are the dclk tree's first three
levels from the mux. Cells are shaded by unit, the macros' pin edges are dark.
Drawn by `flow/layout_picture.py` from the routed DEF.*

**The design is not signed off.** `make signoff` has run from a clean checkout
to a routed database and GDS on the reshaped 2.02:1 die (run full3, commit
4a1fa84, still with full2's clock tree), and its `signoff run` ended `SIGNOFF
FAIL` with 24 checks passed, among them equivalence, crossings, gate-level
simulation of the bench, LVS, IR drop, power and, for the first time, setup in
every mode and slew at every corner. What fails is listed in `signoff/pending`
with its figure: the clock trees miss their insertion, skew, clock-slew and
dclk port-arrival targets, five line-buffer paths miss hold at FF by up to
7.1 ps and the pclk chain's first scan input by 16.4 ps at SS in shift, the
pclk pin breaks one M7 width rule, the switching run with the routed delays
finds dclk phases under 500 ps (full2), and the four-state check on the
gate-level netlist fails in its start with dpll_clk stopped high, which the
specification excludes. The rebuilt clock tree (runs record 10) has been judged
at the clock-tree stage and at global route (f1g, f1s2), not yet on a routed
database.

## Targets and results

Figures come from full3, the `make signoff` run on commit 4a1fa84 (new
outline, old clock tree), and its sign-off run on the routed database, unless
the row says otherwise;
`runs/signoff.csv` holds the main figures. Every figure that touches an SRAM macro rests on the macros'
typical-only timing views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode capacity | at least 2,000 px per 1,000 dclk cycles | 2,000 | signoff `bench` (`workload`) |
| Fixed latency | first pixel 4 pclk cycles after the strobe, every line | met on every line of every run | all bench runs |
| Bench on the RTL | every run passes | 18 of 18 items | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | full3, signoff `mutants` |
| Cells | planned 50,000, ceiling 100,000 | 70,708 synthesized, 85,570 placed without fill | full3, signoff `size`, `placement` |
| Outline (RTL freeze) | aspect 2:1 to 2.5:1, long side west to east; die area at most 70,567 um2 | die 377.460 x 186.840 um (70,525 um2), aspect 2.02, core 373.140 x 182.520 um; full2's die (374.436 x 188.460 um, 1.987:1) fails the floorplan check | place-3, `make check-floorplan`; goal `die_area_um2` |
| Utilization | 52% at RTL freeze | 53.51% routed (cells and taps 12,975 um2, macros 23,468 um2, over the core); the project's check allows 52 +- 2 | full3, `make check-floorplan` |
| SLVT share | at most 25% of instances | 6.7% (6,241 of 93,779) | full3, `make check-vt` |
| Insertion delay | at most 350 ps each clock | routed, old tree, new outline: dclk 433 ps (475 ps in low), fclk 315 ps, pclk 283 ps, test_clk 507 ps (full3); new tree at global route: dclk 366 ps (383 ps in low), fclk 329 ps, pclk 296 ps, test_clk 388 ps | full3, f1g (`runs/10_clock_structure.rst`), `make flow-check-clocks` |
| Skew | at most 80 ps in each domain | routed, old tree, new outline: dclk 210 ps (215 ps in low), fclk 137 ps, pclk 89 ps, test_clk 217 ps (full3); new tree at global route: dclk 89 ps (91 ps in low), fclk 88 ps, pclk 49 ps, test_clk 95 ps | full3, f1g, `make flow-check-clocks` |
| Hold cells | about 4,000 planned | full2 15,246 (9,106 at the clock-tree stage, 6,149 at global route); full3 8,160 (7,876 and 284); new tree 10,299 (4,045 and 6,254), and 3,039 (1,900 and 1,139) with the chains also reordered by clock leaf | full2, full3, f1g, f1s2 |
| Routing | signals M2 to M7, supplies on M8 and M9 | 0 router violations, 567,245 um of wire, no M8 or M9 signal wire | full3, signoff `routing` |
| DRC, LVS | no class of error beyond a stock block's | DRC: 2 markers of M7.W.3 on the pclk pin (0.064 um wide, now 0.032 in the floorplan), deck on 145 of 722 windows; LVS passes by connectivity | full3, signoff `drc`, `lvs` |
| Setup, SS | no negative slack | high +5.3 ps, low +158.2 ps, shift +781.2 ps (full2: high -56.9 ps on 85 endpoints) | full3, signoff `slack` |
| Hold, FF | no negative slack | -7.1 ps in every mode (5 endpoints in the line buffer); at SS, shift -16.4 ps on the pclk chain's first scan input | full3, signoff `slack` |
| Slew | Liberty's 320 ps | no pin over at any corner (full2: 70 pins at SS, worst 384 ps) | full3, signoff `electrical` |
| Static IR drop | 3% per rail | 1.77% on VDD (12.4 mV), 1.50% on VSS, fed at the M9 straps | full3, signoff `ir` |
| Power | no target | 108.1 mW at the workload, 82.5 mW of it in the macros' stated figures | full3, signoff `power` |
| Netlist | equal to the RTL, bench passes at gate level | equivalence proved; bench passes on the synthesized and final netlists (24 of 24 items) | full3, signoff `equiv`, `gatesim` |
| Live switching | 100 dclk source switches, no phase under 500 ps, output exact | RTL and routed netlist at zero delay: 100 switches, shortest phase 500 ps, 108 frames exact. Routed netlist with its SDF delays: every high-rate low phase 446 to 454 ps at the flip-flops at SS (468 to 476 ps at FF), from duty-cycle distortion, not a switch; 34 of 100 switches in the 90-minute limit, 38 frames exact | full2, `make switching`, `make switching-netlist-zero-delay`, `make switching-netlist` |
| Four-state outputs | no control output unknown after reset | RTL: none in four starts; final netlist: none in three starts, `strm_ready` unknown from 495.118 ns with dpll_clk stopped high (outside the specification) | full3 (final netlist), full2 (synthesized netlist), `make four-state`, `make four-state-netlist` |
| Scan | 16 chains, every bit arrives | 16 chains, 17,030 flops (191 to 1,125 a chain), 1,285 shift cycles, every bit arrives on the routed netlist | full2, `make scan-flush` |

The hand-off views (GDS, LEF abstract, Liberty for high and low at SS and FF
with their early companions, scan netlist, SPEF, the SDC of each mode and
corner, and the switching result) are built by `make handoff` and checked by
`make handoff-check`: the LEF in OpenROAD with the kit's technology LEF, the
GDS in KLayout against the LEF, the netlist with SPEF and SDC in OpenSTA
against the sign-off slacks, and each timing model in a test top against the
block's own port timing. On full2's views the LEF, GDS and timing checks pass
(all 12 worst slacks within 0.1 ps of final-full2), and the model check fails
by up to 5.7 ps on the fclk ports against its 5 ps tolerance, because the
model sees the 15.8 fF fclk port net as a lumped load. `doc/integration.rst`
describes the views.

The design is one flat level, so flat timing across a hierarchy, which the
statement of work asks for where there are hardened blocks, does not apply: the
sign-off timing already covers every path of the block at once.

RTL freeze: the RTL as of commit 8171a49. From there an RTL change needs a
reason from a report, a review or a failing test, and the outline recorded at
freeze is held by the flow (`FLOORPLAN_CORE_WIDTH` and `FLOORPLAN_CORE_HEIGHT`
in `flow/config.mk`), so that a later netlist change cannot move the die. The
outline was reshaped once since, for a review finding (`doc/design_review.rst`,
row 21): the frozen die of 374.436 x 188.460 um had an aspect of 1.987:1, under
the 2:1 that the outline needs, so the core became 373.140 x 182.520 um in a die
of 377.460 x 186.840 um (2.02:1, 70,525 um2, within the `die_area_um2` goal of
70,567 um2 that the limits now hold). One RTL change has been made since freeze: the dclk mux's AHB reset copy takes its input held
at 1 in test mode (`rtl/finch_clock_mux.sv`), for the sign-off report on eco-3,
where the shift setup check from `ahb_hresetn` to that copy missed by 658 ps
(`runs/05_macro_pins_and_route.rst`). The bench, the four-state check and the
switching simulation were run again on the changed RTL and pass, and full2 was
built from it; the shift setup check now passes.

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
| `make flow-final` | the flow to the routed database and GDS under `build/flow` |
| `make flow-eco` | the ECO stage on the routed database, with its final report and GDS, under `build/eco` (`ECO_REPAIR=1` also repairs timing) |
| `make handoff` | the hand-off views under `build/handoff`: GDS, LEF, Liberty for each functional mode at SS and FF with early companions, netlist, SPEF, SDC for each mode and corner, the switching result, and a manifest |
| `make handoff-check` | each view read where integration reads it, and compared with the others and with the sign-off run |
| `make signoff` | all of the above from a clean checkout, then `signoff run` in every mode and every project check; fails at the end if anything failed |
| `make flow-check-clocks` | insertion delay and skew of every clock on a routed database, in every mode |
| `make switching`, `make switching-netlist`, `make switching-netlist-zero-delay` | the live clock-switching simulation on the RTL, on the routed netlist with its SDF delays at SS and FF (Icarus), and on a netlist at zero delay (Verilator) |
| `make four-state`, `make four-state-netlist` | the four-state reset check on the RTL and on a gate-level netlist |
| `make scan-flush` | the scan shift simulation through every chain of a netlist |
| `make check-vt`, `make check-floorplan` | the Vt mix, and the floorplan, macro, pin and scan rules, of a placed or routed database |
| `make ci` | the CI test command (below) |

The flow runs at `FLOW_THREADS` threads (4 unless given; route-1 and full2 ran at 8),
and `signoff run` at `CORES` (8 unless given): `make signoff FLOW_THREADS=8
CORES=8` runs the whole build at eight. A run repeats exactly only at the same thread count, so give the
same figure to repeat one.

The CI test command is `make ci`, which `.ci/run` calls. It regenerates the test
cases and compares them with the committed ones, runs the model's self-test, runs
`signoff run signoff/finch_dec.toml --only lock,design,bench,coverage,mutants`
and, beside it, the flow through global placement with its constraint, macro and supply
checks, runs `signoff run --early` on the placed database in every mode, and
holds the placed design to the floorplan rules.

## Documents

- `doc/plan.rst`: the specification, with the block format, the transform
  schedule, clocks, resets, floorplan and the derivation of the main sizes.
- `doc/interface.rst`: ports and registers.
- `doc/integration.rst`: integration notes and the hand-off views.
- `doc/design_review.rst`: the review table.
- `doc/verification.rst`: the reference model, the test cases and the bench's
  runs.
- `runs/`: the run table, the record of each run that decided something, and
  `signoff.csv`, the main figures of the last full sign-off run.

## Open work

Each layout item is also a row of `signoff/pending`, with its figure.

- Clock trees: the routed figures are full3's, on the old tree, which misses
  every target but dpll_clk's (dclk 433 and 210 ps, test_clk 507 and 217 ps,
  271 clock pins over 60 ps at TT, dclk port registers up to 64 ps from the
  mean). The new structure (leaf cells for every register, gate and macro,
  taps on a spine from a root beside the mux, the tree builder only below the
  taps, `runs/10_clock_structure.rst`) reads dclk 366 and 89 ps at global
  route against 350 and 80, test_clk 388 and 95 ps, fclk skew 88 ps. The port
  net to the mux (59 ps against 30), the mux's position west of the sinks'
  middle and the chained spine are the causes left (design review rows 28, 29
  and 31). It has not yet been routed.
- Hold: five line-buffer paths miss by up to 7.1 ps at FF and the pclk
  chain's first scan input by 16.4 ps at SS in shift (full3). Nearly all hold
  repair comes from skew (`runs/08`); with the new tree and the chains
  reordered by clock leaf, hold cells fall to 3,039 at global route (f1s2).
- Setup and slew now pass in every mode and corner (full3), after the repair
  that global route runs again after its hold repair (`runs/11_full3.rst`).
- DRC: the 0.064 um M7 clock pins break M7.W.3; the floorplan now draws them
  0.032 um wide, not yet built.
- The timing ECO routes only the changed nets, but its router needs more
  memory than a run had, so its repair is off (`runs/09_timing_eco.rst`).
- Live switching with the routed delays fails the 500 ps phase limit by
  duty-cycle distortion of the 1 GHz clock path (446 ps low phases at SS), and
  100 switches take about 2.7 hours a corner, past the run's limit of 90
  minutes (design review row 23).
- The four-state check on the gate-level netlist fails in the start with
  dpll_clk stopped high: the dpll leg's clock-gate latch never opens, so dclk
  and then `strm_ready` are unknown. The specification requires the display
  PLL to stop low, so the start lies outside it; it stays in the check as a
  miss. A synthesized reset term of the form QN and not QN, which had made
  every start fail, is now resolved by the flip-flop's own state
  (`doc/verification.rst`, Four-state check).
- The timing models differ from the block by up to 5.7 ps on the fclk ports
  (`make handoff-check`).
- The scan chains' lengths follow the trees' sizes: the pclk tree has one
  chain of 191 flip-flops, the others 1,122 to 1,125.
