# Finch-DEC

Finch-DEC is the layer decoder of a display controller. It takes one layer of an
ARGB8888 surface, coded lossy at a fixed 4:1 ratio in blocks of 16x2 pixels and
256 bits, decodes it with eight parser lanes and four transform pipes, and sends
raster lines to the blender at two pixels a pclk cycle, a fixed four cycles after
each line strobe. It is one flat ASAP7 block at 1.0 GHz with twelve SRAM macros,
signed off in three modes (`high`, `low` and `shift`).

![Routed layout of finch_dec](doc/img/finch_dec_routed.png)

*Routed floorplan of clean12, release 1.4 (`runs/21_clock_trunk.rst`),
377.5 x 186.8 um. The lanes and the coefficient column stand in the west, the
pipes between them and line-buffer column 0, the line buffer's write-data and
read registers in the two channels, and the output FIFO and stage at the east
edge. The dark red lines are the dclk tree's first four levels: the spine runs
east from the mux through channels A and B. Cells are shaded by unit, the
macros' pin edges are dark. Drawn by `flow/layout_picture.py --levels 4` from
the routed DEF.*

**Release 1.4 passes the sign-off run, but Finch-DEC does not yet meet its
whole specification.** Its database, clean12, is the layout of the RTL of
commit ca916d8 that `make signoff FLOW_THREADS=6` builds from commit ba9e450:
the flow, then the ECO stage, which lines up the dclk taps and the fclk leg
again on the extracted wires (the clock refit), routes the dclk trunk at three
times the minimum spacing, repairs and routes the block again, the Vt stage,
and a hold stage that swaps one hold buffer for a slower cell of the same
footprint. `signoff run` in every mode ends `SIGNOFF PASS` on it, with setup
+8.4 ps at SS and hold +1.4 ps at FF. Every clock now meets the 350 ps
insertion limit. Three of the project's own checks still fail, each a row of
`signoff/pending` with its figure: the dclk and test_clk trees miss the 80 ps
skew limit by 9 to 13 ps (fclk and pclk meet it); the switching run with the
routed delays finds dclk low phases of 453 to 457 ps at SS against 500 ps, from
duty-cycle distortion of the 1 GHz clock path; and the four-state check on the
gate-level netlist fails in its start with dpll_clk stopped high, which the
specification excludes.

Setup at SS in high is met only after the Vt stage. The ECO's repair ended at
+10.1 ps on its estimate, the re-route left -52.6 ps on the lane parse loops,
and the Vt stage's logic and flip-flop swaps brought that to +8.4 ps, as
sign-off reads it too. The parse loop's placement buffer of fanout 84, which
makes that slack depend on the route, is the cause that remains (Open work).

## Targets and results

Figures come from clean12 (release 1.4), its sign-off run and the project
checks run on its final database (`runs/21_clock_trunk.rst`), unless the row
says otherwise; `runs/signoff.csv` holds the sign-off run's main figures. Every
figure that touches an SRAM macro rests on the macros' typical-only timing
views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode capacity | at least 2,000 px per 1,000 dclk cycles | 2,000 | signoff `bench` (`workload`) |
| Fixed latency | first pixel 4 pclk cycles after the strobe, every line | met on every line of every run | all bench runs |
| Bench on the RTL | every run passes | 18 of 18 items | signoff `bench` |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (survivors in `doc/verification.rst`) | signoff `mutants` |
| Cells | planned 50,000, ceiling 100,000 | 71,035 synthesized; 66,955 in the final netlist without buffers and ties; cell area 11,987 um2 | signoff `size`, `placement` |
| Outline (RTL freeze) | aspect 2:1 to 2.5:1, long side west to east; die area at most 70,567 um2 | die 377.460 x 186.840 um (70,525 um2), aspect 2.02, core 373.140 x 182.520 um | `make check-floorplan`; goal `die_area_um2` |
| Utilization | 52% at RTL freeze | 52.41% routed (cells and taps 12,227 um2, macros 23,468 um2, over the core); the project's check allows 52 +- 2 | `make check-floorplan` |
| SLVT share | at most 25% of instances | 6.8% (5,823 of 85,763) | `make check-vt` |
| Insertion delay | at most 350 ps each clock | dclk 325.1 ps in high and 341.4 ps in low, fclk 291.8 ps, pclk 265.8 ps, test_clk 345.2 ps | `make flow-check-clocks` |
| Skew | at most 80 ps in each domain | dclk 88.6 ps in high and 90.9 ps in low, fclk 69.9 ps, pclk 46.0 ps, test_clk 92.9 ps | `make flow-check-clocks` |
| Clock slew | under 60 ps at TT | none over, worst 48.3 ps | signoff `clocks` |
| Port registers | dclk's within 50 ps of the clock's mean | dclk 20.1 ps at most; 26.0 ps at most over every clock | signoff `clocks` |
| Hold cells | about 4,000 planned | 2,861 (705 at the clock-tree stage, 1,546 at global route, 610 in the ECO stage) | flow and ECO logs |
| Routing | signals M2 to M7, supplies on M8 and M9 | 0 router violations, 654,451 um of wire, no M8 or M9 signal wire | signoff `routing` |
| DRC, LVS | no class of error beyond a stock block's | DRC clean (deck on 145 of 722 windows); LVS passes by connectivity | signoff `drc`, `lvs` |
| Setup, SS | no negative slack | high +8.4 ps (a lane parse loop), low +260.1 ps, shift +762.5 ps | signoff `slack` |
| Hold | no negative slack | FF +2.4 ps in high and low, +1.4 ps in shift; TT +13.8 ps; SS +28.8 ps | signoff `slack` |
| Slew | Liberty's 320 ps | none over, worst 292.4 ps at FF (`_082245_/B`) | signoff `electrical` |
| Static IR drop | 3% per rail | 1.50% on VDD (10.5 mV), fed at the M9 straps | signoff `ir` |
| Power | no target | 107.6 mW at the workload, 82.5 mW of it in the macros' stated figures | signoff `power` |
| Netlist | equal to the RTL, bench passes at gate level | equivalence proved; bench passes on the synthesized and final netlists (24 of 24 items) | signoff `equiv`, `gatesim` |
| Live switching | 100 dclk source switches, no phase under 500 ps, output exact | RTL: 100 switches, shortest phase 500 ps, 108 frames exact. Routed netlist at zero delay: 100 switches, shortest phase 500 ps, 108 frames exact. Routed netlist with its SDF delays, 100 switches a corner: every high-rate low phase 453 to 457 ps at the flip-flops at SS (473 to 476 ps at FF), 471 ps at the mux output (484 ps at FF), from duty-cycle distortion, not a switch; 112 frames exact | `make switching`, `make switching-netlist-zero-delay`, `make switching-netlist` |
| Four-state outputs | no control output unknown after reset | RTL: none in four starts; final netlist: none in three starts, `strm_ready` unknown from 495.118 ns with dpll_clk stopped high (outside the specification) | `make four-state`, `make four-state-netlist` |
| Scan | 16 chains, every bit arrives | 16 chains, 17,043 flops (195 to 1,128 a chain), 1,288 shift cycles, every bit arrives on the routed netlist | `make scan-flush` |
| Hand-off views | load where integration uses them, agree with sign-off | LEF, GDS, timing and model checks pass on clean12's views: all twelve worst slacks equal sign-off's (setup +8.4 ps in high at SS, hold +1.4 ps in shift at FF); the models' outputs are at most 1.4 ps early | `make handoff-check` |

The design is one flat level, so flat timing across a hierarchy, which the
statement of work asks for where there are hardened blocks, does not apply: the
sign-off timing already covers every path of the block at once.

## Release 1.4

Release 1.4 is the commit tagged `v1.4`. Its database, clean12, was built by
`make flow-eco FLOW_THREADS=6` at commit ae354e0 (the clock refit, the ECO
stage at eight threads with the dclk trunk's spacing rule, its report and the
Vt stage) on the flow database of releases 1.2 and 1.3, which `make flow-final
FLOW_THREADS=6` gives again checksum for checksum (`runs/20_clock_refit.rst`).
A first sign-off run on that database failed hold in shift at FF by 5.9 ps on
one input path, so commit ba9e450 added the hold stage, and `make
flow-eco-hold` ran it on a copy of the ECO folder. The sign-off run and the
project checks then ran side by side on that database
(`runs/21_clock_trunk.rst`). The RTL and constraints are those of ca916d8; the
commits after ba9e450 up to the tag change documents, run records,
`runs/signoff.csv` and `signoff/pending`. A `make signoff` from a clean
checkout of the tag, which runs the hold stage within `make flow-eco`, was not
run.

| Item | Where |
|---|---|
| Sign-off run | `signoff run signoff/finch_dec.toml -j 8 -D final=... --record` on clean12's database: `SIGNOFF PASS`, 28 checks passed; the record check does not apply while the run writes its figures to `runs/signoff.csv`. No `--release` run was made on clean12 |
| Project checks on clean12 | floorplan, Vt mix, scan flush, the four-state check in three of its four starts and the switching run at zero delay pass; `make flow-check-clocks` (skew), `make switching-netlist` and `make four-state-netlist` fail, each a row of `signoff/pending` |
| Views | `make handoff` on clean12's database: GDS, LEF, scan netlist and chain list, SPEF, SDC for each mode and corner, Liberty for high and low at SS and FF with early companions, the switching result, and a manifest with the commit and checksums; each read by `make handoff-check` |
| Integration notes | `doc/integration.rst` |

Release 1.3 (tag `v1.3`) is clean11, the same flow database after the ECO
stage with the clock refit but with the trunk at the minimum spacing
(`runs/20_clock_refit.rst`). clean12 is better than clean11 on every insertion
and skew figure but fclk's insertion (291.8 against 291.3 ps), and its
shortest dclk low phase in the timed switching run (453 ps at SS) is
above clean11's 447 ps but still under the 454 ps of clean9, the layout of the
RTL before ca916d8 (`runs/17_clean_signoff.rst`). Release 1.2 (tag `v1.2`) is clean10f, the same flow database after an ECO
stage without the clock refit, and its Vt stage (`runs/18_output_fixes_rebuild.rst`,
`runs/19_flipflop_vt.rst`). Release 1.1 (tag `v1.1`) is eco8, the ECO
stage (`make flow-eco ECO_REPAIR=1` at commit 62a2fcc) on full4's routed
database, which `make signoff` built from commit 108366e
(`runs/15_eco_reroute.rst`), and release 1.0 (tag `v1.0`) is full4 without the
ECO's repair, whose sign-off run failed slack, clocks and electrical. Releases
1.0 and 1.1 and clean9 hold the RTL before ca916d8, with the three output and
flush faults of design review rows 33 to 35. Scripts of earlier trials that no
later layout needs stay under `runs/patches/`, outside the build and CI:
`09_eco_route_windows.patch` (the ECO stage routing only the changed nets,
`runs/09_timing_eco.rst`) and `14_clock_trunk.patch` (a trunk clock tree,
`runs/14_clock_trunk.rst`) both apply to the flow of commit 108366e, and
`21_clock_trunk_rule.patch` (wide dclk trunk wires, which the extraction does
not model, `runs/21_clock_trunk.rst`) applies to commit dbf5ce2. No
released layout has needed an ECO patch of the design's logic or a metal
change; the clock refit, the timing ECO, the Vt stage and the hold stage belong
to the flow.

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
clean12 is its layout.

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
| `make flow-eco` | the ECO stage on the routed database, under `build/eco`: the clock refit of the dclk taps and the fclk leg, setup, hold and slew repair, the dclk trunk's spacing rule, the whole block routed again, its final report and GDS, then the Vt stage (`ECO_REPAIR=0` passes the database through) |
| `make handoff` | the hand-off views under `build/handoff`: GDS, LEF, Liberty for each functional mode at SS and FF with early companions, netlist, SPEF, SDC for each mode and corner, the switching result, and a manifest |
| `make handoff-check` | each view read where integration reads it, and compared with the others and with the sign-off run |
| `make signoff` | all of the above from a clean checkout, then `signoff run` in every mode and every project check; fails at the end if anything failed |
| `make flow-check-clocks` | insertion delay and skew of every clock on a routed database, in every mode |
| `make flow-clock-phase` | dclk's low phase at every register of a routed database by static timing at SS, with a summary per tap (a measurement; `make switching-netlist` checks the limit) |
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

Each layout item is also a row of `signoff/pending`, with its figure. Figures
are clean12's (release 1.4) unless the item says otherwise.

- Clock trees: every clock meets the insertion limit, and fclk and pclk meet
  the skew limit, but dclk's skew is 88.6 ps in high and 90.9 ps in low and
  test_clk's 92.9 ps, against 80 ps. The port net to the mux, the mux's
  position west of the sinks' middle and the chained spine are the causes
  left (design review rows 28, 29 and 31).
- Live switching with the routed delays fails the 500 ps phase limit by
  duty-cycle distortion of the 1 GHz clock path, not at a switch. Half of it
  is the OR3x4 output gate of the mux. A NOR3 with an inverter would raise the
  shortest phase to about 484 ps, and no real structure holds both phases at
  500 ps at every flip-flop and both corners (`runs/12_duty_cycle.rst`,
  design review row 23). The shortest low phase in the timed run at SS,
  453 ps at the southeast flip-flop, is also 1 ps under clean9's 454 ps.
  The run watches four registers; `make flow-clock-phase` reads every one by
  static timing and finds 445.9 ps at an output FIFO register behind the
  southeast tap. The east taps lose the most, because the buffers behind the
  east stops' long nets see slow edges (`runs/21_clock_trunk.rst`). Wide
  trunk wires would sharpen those edges, but the kit's extraction rules hold
  one width a layer and give a wide wire the minimum width's resistance, so
  the trunk is routed at the minimum width with wider spacing.
- The four-state check on the gate-level netlist fails in the start with
  dpll_clk stopped high: the dpll leg's clock-gate latch never opens, so dclk
  and then `strm_ready` are unknown. The specification requires the display
  PLL to stop low, so the start lies outside it; it stays in the check as a
  miss (`doc/verification.rst`, Four-state check).
- The fclk leg's clock-gate enable misses its setup window by 4.9 ps at SS
  in four resets of the timed switching run (counted, not a failure of the
  run's output).
- Setup at SS in high holds +13.3 ps only after the Vt stage. The lane parse
  loop's placement buffers of fanout 77 and 84 make its slack depend on the
  detailed route: the ECO's re-route lost 72 ps there against its estimate,
  the Vt stage's logic swaps recovered -62.2 to -11.4 ps (244 cells) and its
  flip-flop swaps -11.4 to +13.0 ps (19 flip-flops). Buffering those nets
  into trees at placement, or a second copy of the lane's `offset` register,
  would remove the cause, and neither has been tried.
- A second ECO round on the ECO's own database stops in `repair_design` with
  RSZ-0074 (a net whose stored global route reaches one of its two pins).
- The ECO stage's delay-cell step for hold endpoints that the repair leaves
  has acted only in a probe on eco8's database, up to detailed placement
  (`runs/16_clean_rebuild.rst`). No full ECO run has left such an endpoint, so
  no delay cell has been routed or signed off.
- The clock refit times the 30 nets that it changes without wire until the
  ECO's route, because an estimate of them stops the repair (EST-0104). The
  repair therefore sees the east taps up to a feed's wire delay early; the
  extracted figures after the route are the ones that count. The refit and
  the repair also read the trunk nets with half their extracted capacitance,
  the spacing rule's estimate. The route bore it out on the east stop's net
  but took only 6% off the west stop's, so the plan's insertion of 311.2 ps
  came out 14 ps higher.
- The hold stage swaps one named hold buffer (`hold13473`, on the path from
  `pix_frame_start`) for a slower cell of its footprint. It checks the net on
  the buffer's input and stops on a database whose repair named its cells
  otherwise, so its list holds only for the flow and ECO results that the
  stages gave here, and a new layout needs its own list from its own sign-off
  run. The smallest hold slack at FF is now +1.4 ps in shift, on
  `pix_line_start`, the other strobe input, and +2.4 ps in high and low.
- The timing models' outputs are up to 1.4 ps early against the block,
  because `write_timing_model` takes the output load as lumped
  (`doc/integration.rst`).
- The scan chains' lengths follow the trees' sizes: the pclk tree has one
  chain of 195 flip-flops, the others 1,122 to 1,128.
- `make flow-trial-cts` still builds the tree builder's stock tree on a copy of
  the placed database, not the flow's own tree.
