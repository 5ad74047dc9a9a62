# Finch-DEC

Finch-DEC is the layer decoder of a display controller. It takes one layer of an
ARGB8888 surface, coded lossy at a fixed 4:1 ratio in blocks of 16x2 pixels and
256 bits, decodes it with eight parser lanes and four transform pipes, and sends
raster lines to the blender at two pixels a pclk cycle, a fixed four cycles after
each line strobe. It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros,
signed off in three modes (`high`, `low` and `shift`).

![Routed layout of finch_dec](doc/img/finch_dec_routed.png)

*Routed floorplan of clean10, the layout of the RTL of commit ca916d8
(`runs/18_output_fixes_rebuild.rst`), 377.5 x 186.8 um; release 1.2
(clean10f) has the same placement and wires. The lanes and the coefficient column stand in the west, the
pipes between them and line-buffer column 0, the line buffer's write-data and
read registers in the two channels, and the output FIFO and stage at the east
edge. The dark red lines are the dclk tree's first four levels: the spine runs
east from the mux through channels A and B. Cells are shaded by unit, the
macros' pin edges are dark. Drawn by `flow/layout_picture.py --levels 4` from
the routed DEF.*

**Release 1.2 passes the sign-off run, but Finch-DEC does not yet meet its
whole specification.** Its database, clean10f, is the layout of the RTL of
commit ca916d8, which mends the three output and flush faults of design review
rows 33 to 35: clean10 (`runs/18_output_fixes_rebuild.rst`) with 22 more
flip-flops swapped to SLVT by the Vt stage (`runs/19_flipflop_vt.rst`).
`signoff run --release` in every mode ends `SIGNOFF PASS` on it (29 checks
passed, the record check among them), with setup +8.0 ps at SS and hold
+1.1 ps at FF. Three of the project's own checks still fail, each a row of
`signoff/pending` with its figure: the dclk, fclk and test_clk trees miss the
80 ps skew limit by 12 to 47 ps and the 350 ps insertion limit by up to 33 ps;
the switching run with the routed delays finds dclk low phases of 447 to 455 ps
at SS against 500 ps, from duty-cycle distortion of the 1 GHz clock path; and
the four-state check on the gate-level netlist fails in its start with
dpll_clk stopped high, which the specification excludes.

clean10 itself missed setup by 7.9 ps: the ECO stage's re-route cost the lane
parse loops 78 ps against its estimate (clean9: 29 ps), and the logic swaps of
the Vt stage recovered all but 7.9 ps. The stage's new flip-flop phase swapped
the launching and capturing flip-flops of those paths and closed them. The
parse loop's placement buffer of fanout 84, which makes that slack depend on
the route, is the cause that remains (Open work).

## Targets and results

Figures come from clean10f (release 1.2, the RTL of commit ca916d8), its
sign-off run and the project checks run on its final database
(`runs/19_flipflop_vt.rst`), unless the row says otherwise; `runs/signoff.csv`
holds the sign-off run's main figures. clean10f has clean10's placement and
wires (`runs/18_output_fixes_rebuild.rst`). Every figure that touches an SRAM
macro rests on the macros' typical-only timing views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode capacity | at least 2,000 px per 1,000 dclk cycles | 2,000 | signoff `bench` (`workload`) |
| Fixed latency | first pixel 4 pclk cycles after the strobe, every line | met on every line of every run | all bench runs |
| Bench on the RTL | every run passes | 18 of 18 items | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (survivors in `doc/verification.rst`) | signoff `mutants` |
| Cells | planned 50,000, ceiling 100,000 | 71,035 synthesized, 77,780 placed without fill and taps | signoff `size`, `placement` |
| Outline (RTL freeze) | aspect 2:1 to 2.5:1, long side west to east; die area at most 70,567 um2 | die 377.460 x 186.840 um (70,525 um2), aspect 2.02, core 373.140 x 182.520 um | `make check-floorplan`; goal `die_area_um2` |
| Utilization | 52% at RTL freeze | 52.43% routed (cells and taps 12,242 um2, macros 23,468 um2, over the core); the project's check allows 52 +- 2 | `make check-floorplan` |
| SLVT share | at most 25% of instances | 6.8% (5,867 of 85,989) | `make check-vt` |
| Insertion delay | at most 350 ps each clock | dclk 364.1 ps (377.8 ps in low), fclk 313.3 ps, pclk 265.9 ps, test_clk 382.9 ps (clean9: dclk 350.0 ps) | `make flow-check-clocks` |
| Skew | at most 80 ps in each domain | dclk 117.7 ps (119.6 ps in low), fclk 92.1 ps, pclk 46.3 ps, test_clk 126.6 ps (clean9: dclk 103.6 ps) | `make flow-check-clocks` |
| Clock slew | under 60 ps at TT | none over, worst 47.7 ps | signoff `clocks` |
| Port registers | dclk's within 50 ps of the clock's mean | 38.7 ps at most, over every clock | signoff `clocks` |
| Hold cells | about 4,000 planned | 2,881 (705 at the clock-tree stage, 1,546 at global route, 630 in the ECO stage) | flow and ECO logs |
| Routing | signals M2 to M7, supplies on M8 and M9 | 0 router violations, 654,455 um of wire, no M8 or M9 signal wire | signoff `routing` |
| DRC, LVS | no class of error beyond a stock block's | DRC clean (deck on 145 of 722 windows); LVS passes by connectivity | signoff `drc`, `lvs` |
| Setup, SS | no negative slack | high +8.0 ps (a lane parse loop; clean10 before the flip-flop swaps: -7.9 ps), low +239.9 ps, shift +775.3 ps | signoff `slack` |
| Hold | no negative slack | FF +1.1 ps in every mode; TT +11.2 ps; SS +23.1 ps | signoff `slack` |
| Slew | Liberty's 320 ps | none over | signoff `electrical` |
| Static IR drop | 3% per rail | 1.50% on VDD (10.5 mV), fed at the M9 straps | signoff `ir` |
| Power | no target | 107.6 mW at the workload, 82.5 mW of it in the macros' stated figures | signoff `power` |
| Netlist | equal to the RTL, bench passes at gate level | equivalence proved; bench passes on the synthesized and final netlists (24 of 24 items) | signoff `equiv`, `gatesim` |
| Live switching | 100 dclk source switches, no phase under 500 ps, output exact | RTL: 100 switches, shortest phase 500 ps, 108 frames exact. Routed netlist at zero delay: 100 switches, shortest phase 500 ps, 108 frames exact (compile 1,853 s, over the check's former limit of 1,800 s, which stopped the first run; the limit is now an hour). Routed netlist with its SDF delays, 100 switches a corner: every high-rate low phase 447 to 455 ps at the flip-flops at SS (468 to 474 ps at FF; clean9: 454 to 457 ps at SS), from duty-cycle distortion, not a switch; 112 frames exact | `make switching`, `make switching-netlist-zero-delay`, `make switching-netlist` |
| Four-state outputs | no control output unknown after reset | RTL: none in four starts; final netlist: none in three starts, `strm_ready` unknown from 495.118 ns with dpll_clk stopped high (outside the specification) | `make four-state`, `make four-state-netlist` |
| Scan | 16 chains, every bit arrives | 16 chains, 17,043 flops (195 to 1,128 a chain), 1,288 shift cycles, every bit arrives on the routed netlist | `make scan-flush` |
| Hand-off views | load where integration uses them, agree with sign-off | LEF, GDS, timing and model checks pass on clean10f's views: all twelve worst slacks equal sign-off's (setup +8.0 ps in high at SS, hold +1.1 ps at FF); the models' outputs are at most 1.2 ps early | `make handoff-check` |

The design is one flat level, so flat timing across a hierarchy, which the
statement of work asks for where there are hardened blocks, does not apply: the
sign-off timing already covers every path of the block at once.

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. Its database, clean10f, is the
layout of the RTL of commit ca916d8, made by the stages of `make signoff` run
by hand with the same targets: the flow at six threads and the ECO stage
(clean10, `runs/18_output_fixes_rebuild.rst`), then the Vt stage of commit
fef9f70 on clean10's final database, which swapped 22 flip-flops of a lane's
parse loop to SLVT (`runs/19_flipflop_vt.rst`). The RTL, constraints and every
flow stage but the Vt stage are those of ca916d8; the commits after fef9f70 up
to the tag change the switching check's compile time limit, documents, run
records, `runs/signoff.csv` and `signoff/pending`. The flow and the ECO stage
were not run again with the new Vt stage, so a `make signoff` from a clean
checkout of the tag gives clean10f only if it gives clean10's routed databases
again at the same thread counts, which was not tried.

| Item | Where |
|---|---|
| Sign-off run | `signoff run signoff/finch_dec.toml --record` on clean10f's database: every check passed but `record`, which failed only because its pending row had nothing left to hold while the run wrote its figures to `runs/signoff.csv`; the row was then removed |
| Release run | `signoff run signoff/finch_dec.toml --release` on clean10f's database at commit ecbee9d: `SIGNOFF PASS`, 29 checks passed, the record check among them (frozen, antenna, rebuilt, levels and faults do not apply) |
| Project checks on clean10f | floorplan, Vt mix, scan flush, the four-state check on the RTL and the switching runs on the RTL and at zero delay pass; `make flow-check-clocks`, `make switching-netlist` and `make four-state-netlist` fail, each a row of `signoff/pending` |
| Views | `make handoff` on clean10f's database: GDS, LEF, scan netlist and chain list, SPEF, SDC for each mode and corner, Liberty for high and low at SS and FF with early companions, the switching result, and a manifest with the commit and checksums; each read by `make handoff-check` |
| Integration notes | `doc/integration.rst` |

Release 1.1 (tag `v1.1`) is eco8, the ECO stage (`make flow-eco
ECO_REPAIR=1` at commit 62a2fcc) on full4's routed database, which `make
signoff` built from commit 108366e (`runs/15_eco_reroute.rst`), and release
1.0 (tag `v1.0`) is full4 without the ECO's repair, whose sign-off run failed
slack, clocks and electrical. Both hold
the RTL before ca916d8, with the three output and flush faults of design
review rows 33 to 35. So does clean9 (`runs/17_clean_signoff.rst`), one `make
signoff` from a clean checkout of fc4c472, whose sign-off and release runs
passed. Scripts of earlier trials that no later layout needs stay under
`runs/patches/`, outside the build and CI: `09_eco_route_windows.patch` (the
ECO stage routing only the changed nets, `runs/09_timing_eco.rst`) and
`14_clock_trunk.patch` (a trunk clock tree, `runs/14_clock_trunk.rst`) both
apply to the flow of commit 108366e. No released layout has needed an ECO
patch of the design's logic or a metal change; the timing ECO and Vt stages
belong to the flow.

RTL freeze: the RTL as of commit 8171a49. From there an RTL change needs a
reason from a report, a review or a failing test, and the outline recorded at
freeze is held by the flow (`FLOORPLAN_CORE_WIDTH` and `FLOORPLAN_CORE_HEIGHT`
in `flow/config.mk`), so that a later netlist change cannot move the die. The
outline was reshaped once since, for a review finding (`doc/design_review.rst`,
row 21): the frozen die of 374.436 x 188.460 um had an aspect of 1.987:1, under
the 2:1 that the outline needs, so the core became 373.140 x 182.520 um in a die
of 377.460 x 186.840 um (2.02:1, 70,525 um2, within the `die_area_um2` goal of
70,567 um2 that the limits now hold). Two RTL changes have been made since freeze. The dclk mux's AHB reset copy takes its input held
at 1 in test mode (`rtl/finch_clock_mux.sv`), for the sign-off report on eco-3,
where the shift setup check from `ahb_hresetn` to that copy missed by 658 ps
(`runs/05_macro_pins_and_route.rst`). Commit ca916d8 then mended three faults
that simulations of the RTL from its ports showed (design review rows 33 to
35): the output stage now leaves synchronization while the output FIFO
flushes, and keeps the next frame when a line strobe comes after a frame's last
line, and each side of the asynchronous FIFOs announces a pending flush
request at once. Each fault has a directed test in the `reset_dclk` or
`underflow` run that fails on the earlier RTL. The bench, coverage, mutants,
the four-state check and the switching simulation pass on the changed RTL, and
clean10 and clean10f are its layouts (`runs/18_output_fixes_rebuild.rst`,
`runs/19_flipflop_vt.rst`).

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
| `make flow-eco` | the ECO stage on the routed database: setup, hold and slew repair, the whole block routed again, its final report and GDS, under `build/eco` (`ECO_REPAIR=0` passes the database through) |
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

Each layout item is also a row of `signoff/pending`, with its figure. full2,
full3 and full4 are the three routed attempts at closure, eco8 is full4
after the ECO stage, clean9 is `make signoff` from a clean checkout of
fc4c472, clean10 is the layout of the RTL of ca916d8, and clean10f (release
1.2) is clean10 after the Vt stage's flip-flop phase.

- Clock trees: the new structure (`runs/10_clock_structure.rst`) took dclk
  from 433 and 210 ps (full3) to 349 and 102 ps in high in eco8, where the
  synchronizer's leaf buffer sped up the dpll leg's gate (clean9: 350 and
  104 ps); in low dclk is still 375 and 107 ps, fclk's skew 91 ps and
  test_clk 379 and 110 ps (clean9). clean10 and clean10f read dclk 364 and 118 ps
  in high, 378 and 120 ps in low, fclk's skew 92 ps and test_clk 383 and
  127 ps. The port net
  to the mux (59 ps against a budget of 30), the mux's position west of the
  sinks' middle and the chained spine are the causes left (design review rows
  28, 29 and 31).
- Live switching with the routed delays fails the 500 ps phase limit by
  duty-cycle distortion of the 1 GHz clock path, not at a switch. Half of it
  is the OR3x4 output gate of the mux. A NOR3 with an inverter would raise the
  shortest phase to about 484 ps, and no real structure holds both phases at
  500 ps at every flip-flop and both corners (`runs/12_duty_cycle.rst`,
  design review row 23).
- The four-state check on the gate-level netlist fails in the start with
  dpll_clk stopped high: the dpll leg's clock-gate latch never opens, so dclk
  and then `strm_ready` are unknown. The specification requires the display
  PLL to stop low, so the start lies outside it; it stays in the check as a
  miss (`doc/verification.rst`, Four-state check).
- The fclk leg's clock-gate enable misses its setup window by 5.4 ps at SS in
  four resets of the timed switching run (counted, not a failure of the run's
  output).
- Setup at SS in high holds +8.0 ps on clean10f only after the Vt stage's
  flip-flop phase. The lane parse loop's placement buffers of fanout 77 and 84
  make its slack depend on the detailed route (clean8: 32 ps slower across the
  two nets than eco8), and on clean10 the ECO's re-route lost 78 ps there
  against its estimate. The Vt stage's logic swaps recovered -63.3 to -7.9 ps
  (253 cells) and its flip-flop swaps -7.9 to +8.0 ps (22 flip-flops).
  Buffering those nets into trees at placement, or a second copy of the
  lane's `offset` register, would remove the cause, and neither has been
  tried.
- A second ECO round on the ECO's own database stops in `repair_design` with
  RSZ-0074 (a net whose stored global route reaches one of its two pins).
- The ECO stage's delay-cell step for hold endpoints that the repair leaves
  has acted only in a probe on eco8's database, up to detailed placement
  (`runs/16_clean_rebuild.rst`). No full ECO run has left such an endpoint, so
  no delay cell has been routed or signed off.
- The timing models' outputs are up to 1.3 ps early against the block,
  because `write_timing_model` takes the output load as lumped
  (`doc/integration.rst`).
- The scan chains' lengths follow the trees' sizes: the pclk tree has one
  chain of 191 flip-flops, the others 1,122 to 1,125.
- `make flow-trial-cts` still builds the tree builder's stock tree on a copy of
  the placed database, not the flow's own tree.
