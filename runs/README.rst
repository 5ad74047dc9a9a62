Finch-DEC runs
==============

Every run of the flow that decided something has a record in this folder. The
table gives the stage each run reached and its main figures at the slow corner
(SS, 0.63 V, 100 C). Slack figures after placement use estimated wires and ideal
clocks, and every figure that involves the macros rests on their typical-only
Liberty views with a 10% derate, so it is an estimate.

The RTL is frozen as of commit 8171a49, and route-1 was built from it. Its
outline at 52% utilization and an aspect of 2.01 is a die of 374.436 x 188.460
um (``die_area_um2`` = 70,566.2) around a core of 370.116 x 184.140 um, which
the sign-off configuration holds as a goal and the flow now holds as a fixed
core. A review found that die under the outline's 2:1, so the core was
reshaped at the same area to 373.140 x 182.520 um in a die of 377.460 x
186.840 um (2.02:1, 70,525 um2), from place-3 on (record 08). From there an RTL change needs a reason from a report, a review or a
failing test. The first change since is the AHB reset copy's input, held at 1
in test mode, for the shift setup miss of 658 ps in the sign-off run on eco-3
(record 05); full1 and full2 were built from it. The second, commit ca916d8,
mends three output and flush faults that directed tests show (design review
rows 33 to 35); clean10 was built from it (record 18), clean10f, release
1.2, is clean10 after a Vt stage that also swaps flip-flops (record 19), and
clean11, release 1.3, is the same flow database after an ECO stage that first
lines up the clock taps again on the extracted wires (record 20), and clean12,
release 1.4, the same again with the dclk trunk routed at three times the
minimum spacing (record 21).

.. list-table:: Run table
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,477 (71,623 cells)
     - `First synthesis and the lane count <01_first_synthesis.rst>`_
   * - place-1
     - detailed placement, trial clock tree
     - dclk -5.7, fclk -470.0, pclk +793.3
     - dclk -5.7, fclk -482,909
     - not run
     - not run
     - not run
     - 11,290 (79,160 placed cells with taps)
     - `Placement and trial clock tree <03_placement.rst>`_
   * - place-2
     - detailed placement
     - dclk +20.5, fclk +538.8, pclk +722.2
     - 0
     - not run
     - not run
     - not run
     - 11,252 (79,080 placed cells with taps)
     - `Placement and trial clock tree <03_placement.rst>`_

   * - cts-1
     - clock-tree synthesis and repair
     - dclk -107
     - not recorded
     - -247.7 after 3,900 hold cells
     - not run
     - not run
     - 12,047 (84,347 cells)
     - `Clock tree, global route and the first detailed routing <04_clock_tree_and_route.rst>`_
   * - grt-1
     - global route; detailed routing stopped on DRT-0255
     - dclk -64.0
     - not recorded
     - +9.7 dclk at FF, -56.1 shift capture
     - 0
     - not reached
     - 12,190 (85,945 cells)
     - `Clock tree, global route and the first detailed routing <04_clock_tree_and_route.rst>`_

   * - route-1
     - GDS; sign-off run in every mode
     - high -64.0, low -61.8 (scan_in to a chain's first scan input); shift -656.6 before the shift constraint fixes
     - high -0.13 ns over 7 endpoints
     - -8.5 high and low at FF (36 endpoints), -23.0 shift
     - 0
     - 0 (router); deck clean
     - 12,616 (84,299 cells)
     - `Macro pins on the routing tracks, and the first routed database <05_macro_pins_and_route.rst>`_
   * - eco-1
     - timing ECO on route-1, stopped in detailed routing
     - -68.1 at the start (flow constraints, extracted)
     - -158.5 at the start
     - -5.9 at the start, 745 hold cells added
     - not run
     - 1,321,144 at half of the first pass
     - not recorded
     - `Macro pins on the routing tracks, and the first routed database <05_macro_pins_and_route.rst>`_
   * - eco-2
     - net renaming on route-1 after an extraction, final report and GDS
     - as route-1
     - as route-1
     - as route-1
     - 0
     - 23 database shapes missing from the GDS (LVS)
     - as route-1
     - `Macro pins on the routing tracks, and the first routed database <05_macro_pins_and_route.rst>`_
   * - eco-3
     - net renaming only on route-1, final report and GDS; the signed-off database
     - see `signoff.csv`
     - as route-1
     - see `signoff.csv`
     - 0
     - see the record
     - as route-1
     - `Macro pins on the routing tracks, and the first routed database <05_macro_pins_and_route.rst>`_
   * - cts-e1 to cts-e6
     - clock-tree stage only, on route-1's placed database: the fclk leg delay, smaller clusters, the old flow constraints, eight threads
     - -877.4 at the stage's first repair (route-1: -209.8)
     - -
     - 44,100 hold endpoints at the first repair (route-1: 18,622); stopped (RSZ-0060 or by hand)
     - -
     - -
     - -
     - `Reset copy, frozen outline and clock-tree trials after route-1 <06_reset_copy_and_tree_trials.rst>`_
   * - cts-e7
     - clock-tree stage only, on route-1's placed database, with the false paths for dclk_test
     - -209.8 at the first repair, -58.0 after setup repair
     - -
     - 18,621 hold endpoints at the first repair
     - -
     - -
     - -
     - `Reset copy, frozen outline and clock-tree trials after route-1 <06_reset_copy_and_tree_trials.rst>`_

   * - full1
     - ``make signoff`` from a clean checkout; stopped in the hold repair at global route
     - -48.3 after the clock-tree stage, -50.9 at global route (scan_in to the pclk chain's first scan input)
     - -
     - -99.2 left by the clock-tree stage; -86.5 after 25 minutes of repair at global route (15,546 endpoints)
     - 0
     - not reached
     - -
     - `The first full run of make signoff from a clean checkout <07_full_run.rst>`_
   * - grt-t1
     - global route only, on full1's clock-tree database, with the quarter-period scan_in budget and a 15 ps margin
     - +1.3 after repair
     - 0 after repair
     - +15.0 at FF after 5,736 hold cells (4,587 endpoints)
     - 0
     - not reached
     - -
     - `The first full run of make signoff from a clean checkout <07_full_run.rst>`_
   * - full2
     - ``make signoff`` from a clean checkout: GDS, sign-off run in every mode and every project check
     - high -56.9 (85 endpoints into the line buffer's write-data registers), low +134.2, shift +786.6
     - high -1.614 ns over 85 endpoints
     - -8.2 at FF in every mode (6 endpoints in high and low, 10 in shift), -3.0 at SS in shift
     - 0
     - 0 (router); deck clean
     - 12,895 (87,379 cells)
     - `The first full run of make signoff from a clean checkout <07_full_run.rst>`_
   * - t10, g10
     - clock-tree stage with the mux at the clock ports and a trunk tree (t10), and its global route (g10), on full4's placement
     - +0.8 after repair (t10); +0.3 at global route
     - 0
     - +10.0 at FF after 1,643 hold cells; +15.0 at global route after 916 more
     - 0 (14.3% of resources)
     - not reached
     - -
     - `Clock tree from the clock ports (trial) <14_clock_trunk.rst>`_
   * - full4
     - ``make signoff`` from a clean checkout (new tree, chains reordered by clock leaf, 0.032 um clock pins), sign-off run; release 1.0
     - high -4.9 (7 endpoints), low +261.0, shift +794.7
     - -21.7 (high)
     - -16.7 at FF (7 endpoints); +13.2 at SS in shift
     - 0 (14.36% of resources)
     - 0
     - 11,853 (75,750 cells)
     - `full4: the new clock tree routed, and release 1.0 <13_full4.rst>`_
   * - eco7
     - ECO stage on full4's routed database: repair, then the whole block routed again from its guides; sign-off run
     - high +12.2, low +258.9, shift +794.2
     - 0
     - +2.1 at FF (line-buffer macro write data); +23.2 at SS
     - -
     - 0
     - 11,862 (75,871 cells)
     - `Timing ECO with a full re-route: eco7 and eco8 <15_eco_reroute.rst>`_
   * - eco8
     - eco7 with a leaf clock buffer for the dpll synchronizer and a 15 ps hold margin; sign-off run and every project check; release 1.1
     - high +9.1, low +256.2, shift +787.2
     - 0
     - +3.6 at FF in shift, +9.4 in high and low; +30.3 at SS
     - -
     - 0
     - 11,927 (76,761 cells)
     - `Timing ECO with a full re-route: eco7 and eco8 <15_eco_reroute.rst>`_
   * - clean8
     - ``make signoff`` from a clean checkout of release 1.1's stages (ECO at 1bc900a): flow, ECO stage, sign-off run ``SIGNOFF FAIL`` on slack; clocks, floorplan, Vt and scan checks
     - high -8.8 (15 endpoints), low +257.7, shift +788.4
     - -63.4 (high)
     - +3.5 at FF in shift, +5.8 in high and low; +29.8 at SS
     - 0 (flow's global route)
     - 0
     - 11,925 (76,737 cells)
     - `Rebuild from a clean checkout, and a Vt-swap stage <16_clean_rebuild.rst>`_
   * - clean8w
     - clean8's ECO database after the Vt-swap stage (``make flow-eco-vt`` at b8efb7c); sign-off run and every project check
     - high +19.2, low +257.7, shift +788.4
     - 0
     - +3.5 at FF in shift, +5.8 in high and low; +29.8 at SS
     - -
     - 0
     - 11,925 (76,737 cells)
     - `Rebuild from a clean checkout, and a Vt-swap stage <16_clean_rebuild.rst>`_
   * - clean9
     - ``make signoff FLOW_THREADS=6 CORES=8`` from a clean checkout of fc4c472: flow, ECO and Vt stages, sign-off run ``SIGNOFF PASS`` (28 checks), every project check; ``--record`` and ``--release`` runs on its database
     - high +19.2, low +257.7, shift +788.4
     - 0
     - +3.5 at FF in shift, +5.8 in high and low; +29.8 at SS
     - 0 (flow's global route)
     - 0
     - 11,925 (76,737 cells)
     - `One make signoff from a clean checkout, every stage: clean9 <17_clean_signoff.rst>`_
   * - clean10
     - the stages of ``make signoff`` by hand on the RTL of ca916d8 (output and flush fixes), six threads: flow, ECO and Vt stages, sign-off run ``SIGNOFF FAIL`` on slack and record (27 checks passed), every project check
     - high -7.9 (16 endpoints), low +239.9, shift +775.3
     - -65.9 in high
     - +1.1 at FF in every mode; +23.1 at SS
     - 0 (flow's global route)
     - 0
     - 12,003 (77,780 cells)
     - `The output and flush fixes, rebuilt: clean10 <18_output_fixes_rebuild.rst>`_
   * - clean10f
     - ``make flow-eco-vt`` with the Vt stage's flip-flop phase (commit fef9f70) on clean10's final database: 22 flip-flops to SLVT; sign-off run with ``--record`` (28 checks passed), ``--release`` run, every project check; release 1.2
     - high +8.0, low +239.9, shift +775.3
     - 0
     - +1.1 at FF in every mode; +23.1 at SS
     - 0 (flow's global route)
     - 0
     - 12,003 (77,780 cells)
     - `Flip-flops in the Vt stage: clean10f <19_flipflop_vt.rst>`_
   * - clean11
     - ``make flow-final FLOW_THREADS=6`` and ``make flow-eco`` from an empty build at commit fcc2c11 (the same flow database as clean10), with the clock refit in the ECO stage; the Vt stage's slew phase (commit 1d7aaa9) after a first sign-off run failed electrical; sign-off run with ``--record`` (28 checks passed), every project check; release 1.3
     - high +13.3, low +246.0, shift +764.2
     - 0
     - +5.4 at FF in high and low, +1.1 in shift; +15.9 at SS
     - 0 (flow's global route)
     - 0
     - 11,988
     - `Clock refit in the ECO stage: clean11 <20_clock_refit.rst>`_
   * - wide-1
     - ``make flow-eco FLOW_THREADS=6`` on clean10's flow database with the dclk trunk at 0.12 and 0.16 um (``runs/patches/21_clock_trunk_rule.patch``), killed in its Vt stage; the extraction gives wide wires the minimum width's resistance, so not signed off
     - not timed after the ECO's route
     - -
     - -
     - 0 (flow's global route)
     - 0 router violations
     - not read
     - `Spaced dclk trunk in the ECO stage: clean12 <21_clock_trunk.rst>`_
   * - clean12
     - ``make flow-eco FLOW_THREADS=6`` at commit ae354e0 on clean10's flow database (the clock refit and the dclk trunk at three times the minimum spacing); a first sign-off run failed hold by 5.9 ps in shift at FF on one input path, so ``make flow-eco-hold`` (commit ba9e450) swapped its hold buffer on a copy; sign-off run with ``--record`` (28 checks passed), every project check; release 1.4
     - high +8.4, low +260.1, shift +762.5
     - 0
     - +2.4 at FF in high and low, +1.4 in shift; +28.8 at SS
     - 0 (flow's global route)
     - 0
     - 11,987
     - `Spaced dclk trunk in the ECO stage: clean12 <21_clock_trunk.rst>`_
   * - full3
     - ``make signoff`` from a clean checkout (new outline, old tree; detailed route restarted after the first was killed for memory), sign-off run
     - high +5.3, low +158.2, shift +781.2
     - 0
     - -7.1 at FF (5 endpoints), -16.4 at SS in shift (1)
     - 0 (12.51% of resources)
     - 0 (router); 2 markers of M7.W.3 at the pclk pin
     - 12,736 (85,570 cells)
     - `full3: the 2.02:1 outline and the repair after hold repair, with the old tree <11_full3.rst>`_
   * - place-3
     - detailed placement on the 2.02:1 die, mux 10 um west of column c0
     - not read
     - not read
     - not run
     - not run
     - not run
     - 11,259 at global placement (50.99% with macros)
     - `Outline at 2:1, the mux at the middle of the tree, and repair after hold repair <08_outline_and_global_route.rst>`_
   * - grt-post
     - full2's global-route database routed again, then the new repair after hold repair
     - +2.8 after the hook
     - 0
     - -0.7 at FF after 1,028 more hold cells (a second route, not the stage's own)
     - 0
     - not reached
     - -
     - `Outline at 2:1, the mux at the middle of the tree, and repair after hold repair <08_outline_and_global_route.rst>`_
   * - t3, f1
     - clock-tree stage with the new structure on place-3 (t3 without repair, f1 with it)
     - f1: +13.0 after repair
     - 0
     - f1: -3.3 on one endpoint after 4,045 hold cells
     - not run
     - not reached
     - -
     - `Clock-tree structure on the centred floorplan <10_clock_structure.rst>`_
   * - f1s2
     - f1 with the scan chains reordered by clock leaf before the repair, through global route
     - +13.0 after repair; +1.2 at global route
     - 0
     - +10.0 at FF after 1,900 hold cells (6,240 endpoints); at global route +15.0 after 1,139 more (3,039 in all)
     - 0 (14.36% of resources)
     - not reached
     - -
     - `Clock-tree structure on the centred floorplan <10_clock_structure.rst>`_
   * - f1g
     - f1 through the flow's global-route stage
     - +0.2 after repair
     - 0
     - +15.0 at FF after 6,254 hold cells
     - 0 (12.24% of resources)
     - not reached
     - -
     - `Clock-tree structure on the centred floorplan <10_clock_structure.rst>`_
   * - eco t2 to t10
     - ECO stage on full2's routed database: repair, legalization and changed nets (t2 to t7), the default pass-through (t10)
     - +10.6 after repair, on global routes (t2 to t7)
     - 0 after repair
     - +10.0 at FF after repair
     - -
     - t2 to t9 stopped in detailed route above 15 GB; t10 0 violations
     - -
     - `Timing ECO on the routed database <09_timing_eco.rst>`_

Other records:

- `The lane's tag store and Yosys's SystemVerilog frontend <02_yosys_part_select.rst>`_
- `dclk duty-cycle distortion, stage by stage <12_duty_cycle.rst>`_
- `Clock tree from the clock ports (trial) <14_clock_trunk.rst>`_
