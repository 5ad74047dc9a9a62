Spaced dclk trunk in the ECO stage: clean12
===========================================

clean11 (record 20, release 1.3) brought every clock-tree figure of clean9
back but one: the timed switching run (``make switching-netlist``) still read
a shortest dclk low phase of 447 ps at SS at the southeast quarter flip-flop,
against 454 to 457 ps on clean9. This record finds where the east side of the
tree loses the phase, tries wide wires for the dclk trunk (wide-1, not
released), and builds clean12: the same flow database after an ECO stage that
routes the dclk trunk at three times the minimum spacing.

Where the east side loses the phase
-----------------------------------

``make flow-clock-phase`` (``flow/clock_phase.tcl``, new) reads a routed
database with its SPEF and the high-rate constraints at SS, walks the dclk tree
from the clock mux's output gate and gives, for every register clock pin, the
low phase ``period + rising arrival - falling arrival``. It is static timing
with the SDF's Liberty set, not the simulation, but it names every register
where the simulation watches four. On clean11 it gave (at the same four
registers, 1 to 3 ps under the simulation's figures)::

    clock_phase: 15725 registers, dclk low phase at SS from 442.3 ps (u_out_fifo.memory\[8\]\[6\]$_DFFE_PP_) to 460.0 ps (g_tile\[2\].u_tile.u_pipe.wr_data\[149\]$_DFFE_PP_)
    clock_phase tap clock_tap_dclk_25    126 registers  low phase  442.3 to  447.9 ps
    clock_phase tap clock_tap_dclk_21    528 registers  low phase  445.5 to  450.8 ps
    clock_phase tap clock_tap_dclk_24    151 registers  low phase  445.5 to  451.7 ps
    clock_phase tap clock_tap_dclk_23    179 registers  low phase  447.4 to  453.2 ps
    clock_phase tap clock_tap_dclk_26    660 registers  low phase  447.8 to  452.4 ps
    clock_phase tap clock_tap_dclk_22    210 registers  low phase  448.7 to  452.4 ps

The six taps with the shortest phases are the six east taps. So the whole
register population, not only the four quarter flip-flops of the simulation,
reaches down to 442 ps on clean11, and the simulation's 447 ps is the
southeast flip-flop's share of it.

Along the path to the southeast flip-flop (``u_line_buffer.push_data[7]``),
each stage's fall delay less its rise delay at SS, with the input slews that
make it (clean11, extracted)::

    Stage                                   input slew (ps)   fall - rise (ps)
    mux output gate u_dclk_or (OR3x4)                          31.1 at its output
    root buffer clock_root_dclk (BUFx24)    14 rise, 26 fall    +6.0
    stop clock_stop_dclk_east_0 (BUFx16f)   33                  +3.0
    stop clock_stop_dclk_east_1 (BUFx16f)   68                  +4.9
    tap clock_tap_dclk_25 (BUFx16f)         87                  +6.2
    tree buffer below the tap (BUFx16f)     30                  +2.0
    leaf buffer (BUFx3)                     25                  +1.1
    sum at the flip-flop                                        53.9 (446.1 ps low phase)

A buffer's fall delay exceeds its rise delay by more the slower its input is
(for BUFx16f at SS the Liberty tables give +1.6 ps at a 15 ps input and +6.6
ps at 90 ps), so the slow edges at the end of the two east stops' nets (68 ps
at the second stop, 80 to 87 ps at taps 21 and 25) cost the east taps 6 to 8
ps more than the west taps. Those two nets are routed at the minimum width,
mostly on M5 and M6, and extract to 1.2 and 2.7 kohm and 22 and 25 fF.

An estimate on clean11's database, with the trunk nets' resistance and
capacitance scaled in a copy of its SPEF and every cell left as it is, gave
(static timing as above; clean11's trunk has seven nets, with two side
buffers)::

    Trunk nets scaled                      R x   C x    shortest low phase  southeast flip-flop
    none (clean11)                         1     1      442.3               446.1
    east stops and side buffers only       0.25  1.5    449.0               453.8
    all seven trunk nets                   0.5   1.1    448.0               451.8
    all seven trunk nets                   0.2   1.5    452.1               455.9

The technology's width table allows 0.12 um on M4 and M5 and 0.16 um on M6
and M7 as the next widths above the minimum, five times the minimum, which is
the last row's resistance.

Trial: wide trunk wires (wide-1)
--------------------------------

The first trial gave the dclk trunk (the mux's output net ``dclk``, the root
buffer's net, the three stops' nets and the side buffer's net) a non-default
rule of 0.12 um on M4 and M5 and 0.16 um on M6 and M7, spaced 0.072 um, in the
ECO stage, and let the clock refit and the repair read a copy of the flow's
SPEF with the trunk nets' resistance multiplied by 0.25 and their capacitance
by 1.5 (``flow/trunk_spef.py``). Set before the repair, the rule stopped the
incremental global router with GRT-0229 (a vertical edge's usage of 65,441
against 3,400, a count below zero) as soon as the repair made it rip up a
trunk net whose old route it had counted at the minimum width; set after the
stage's incremental global route, the trunk nets kept their guides and the
detailed router gave them the rule's widths. The scripts of this trial are
``runs/patches/21_clock_trunk_rule.patch``, which applies to commit dbf5ce2.

``make flow-eco FLOW_THREADS=6`` with it (from 08:21 UTC, killed at 09:54 in
its Vt stage): the refit planned one side buffer (east stop 0, taps 18 to 20)
and 27 delay cells for a planned insertion of 332.1 ps; the repair inserted
1,185 cells; the whole block routed with no violation in 69.5 min at 32.7 GB.

The extraction does not see the width. The routed DEF carries the wide
wires (``NONDEFAULTRULE clock_trunk``, M4 and M5 at 0.12 um), but the
extracted resistance per length is the minimum width's: the first east stop's
net, 87.5 um on M6 in both clean11 and wide-1, extracts to 1,216 and 1,227 ohm
(about 14 ohm/um with its vias, against 11.9 ohm/um for M6 at 0.032 um and
2.4 ohm/um at 0.16 um), while its capacitance fell from 22.2 to 10.7 fF with
the wider spacing. The kit's extraction rules (``rcx_patterns.rules`` of the
platform, which the flow's final report and the sign-off command both use)
hold one width for each layer, so a wide wire is extracted as a minimum-width
wire at its spacing: five times its resistance, and without the area
capacitance of its width. The timing of wide-1 would therefore not describe
its own wires, so it was not signed off or released. For the record, its
figures before the Vt stage, on those extracted wires, were (``make
flow-check-clocks`` and ``make flow-clock-phase``)::

    check_clocks high  dclk      15741 sinks  insertion  322.4 ps  skew   94.1 ps  FAIL
    check_clocks low   dclk      15741 sinks  insertion  338.3 ps  skew   96.3 ps  FAIL
    check_clocks high  fclk       1137 sinks  insertion  292.8 ps  skew   70.5 ps  PASS
    check_clocks high  pclk        198 sinks  insertion  266.1 ps  skew   45.9 ps  PASS
    check_clocks shift test_clk  17067 sinks  insertion  345.8 ps  skew  101.8 ps  FAIL
    clock_phase: 15725 registers, dclk low phase at SS from 445.8 ps (u_out_fifo.memory\[8\]\[6\]$_DFFE_PP_) to 461.0 ps (g_tile\[2\].u_tile.u_pipe.wr_data\[215\]$_DFFE_PP_)

and at the switching run's four registers 449.0 (southeast), 452.8
(northeast), 452.8 (southwest) and 451.0 ps (northwest) by static timing,
against 446.1, 450.9, 451.2 and 454.4 ps on clean11. The northwest register's
tap lost its delay cell in the refit and now takes a 146 ps edge straight from
the west stop's net.

Change
------

clean12's ECO stage gives the trunk nets a rule that keeps the minimum width
and spaces the wires 0.072 um from their neighbours on M4 to M7, three times
the minimum on M4 and M5 and 2.25 times on M6 and M7 (``flow/eco.tcl``,
``ECO_CLOCK_TRUNK`` and ``CLOCK_TRUNK_NETS`` in ``flow/flow.mk``); M2 and M3
keep the minimum. Such a wire is what the extraction rules describe, and the
wider spacing takes about half of the coupling capacitance away, as the east
stop's net showed in wide-1. The rule is set after the incremental global
route, for GRT-0229. The refit and the repair read the flow's SPEF with the
trunk nets' capacitance halved and their resistance kept
(``CLOCK_TRUNK_CAPACITANCE = 0.5``, ``CLOCK_TRUNK_RESISTANCE = 1.0``), an
estimate from that one net; the checks after the route read the extracted
wires.

Command
-------

``make flow-eco FLOW_THREADS=6`` ran from 09:58 to 12:02 UTC on the flow
database of clean10 and clean11 (``build/flow``, the same database by
checksum), with the stage's scripts of commit ae354e0 (one comment in
``flow/eco.tcl`` was reworded after the run). The ECO stage ran at eight
threads. The sign-off run (``signoff run signoff/finch_dec.toml -j 8 -D
final=build/eco/results --record``) and the project checks then ran side by
side on the final database, with the targets and arguments that ``make
signoff`` gives them.

Clock refit and ECO
-------------------

``7_clock_refit.txt``::

    Clock refit plan: latest dclk tap without delay cells 307.3 ps
    Clock refit plan: side buffer clock_side_stop_dclk_east_0 for 3 taps, 1 other loads stay on clock_stop_dclk_east_0_net
    Clock refit plan: dclk taps without delay cells latest 313.4 ps; planned insertion 311.2 ps, skew 77.0 ps below the taps, 50 delay cells

With the trunk's capacitance halved the second east stop's taps no longer
needed a side buffer, so the plan has one instead of clean11's two.
``7_eco.log`` and ``7_eco_vt.log``::

    ECO: clock refit removed 10 delay cells, added 1 side buffers and 12 delay cells; 30 nets without extracted parasitics
    ECO: 978 new cells, 71 resized or moved, 10 removed, 2097 nets changed
    ECO after repair (changed nets on global routes), flow constraints, slow: setup 10.1 ps, hold 25.8 ps, 0 slew violations
    ECO: clock trunk rule on 6 nets: clock_root_dclk_net, clock_side_stop_dclk_east_0_net, clock_stop_dclk_east_0_net, clock_stop_dclk_east_1_net, clock_stop_dclk_west_0_net, dclk
    ECO: 0 routing violations after detailed routing
    ECO: 73.3 min, peak memory 32.6 GB
    ECO Vt before, flow constraints: slow setup -52.6 ps, hold 26.5 ps; fast setup 276.5 ps, hold -0.1 ps, 105 setup endpoints violated
    ECO Vt flip-flop round 1, 8 flip-flops swapped, flow constraints: slow setup 8.4 ps, hold 26.5 ps; fast setup 294.5 ps, hold -0.1 ps, 0 setup endpoints violated
    ECO Vt: 236 cells swapped between LVT and SLVT, 3.8 min

The spacing halved the capacitance of the nets that run straight on M6 and
much less elsewhere (extracted, clean11 against clean12):

.. table:: Trunk nets (extracted)

   ================================  ===================  ===================
   Net                               clean11              clean12
   ================================  ===================  ===================
   ``clock_root_dclk_net``           12.7 fF, 1,680 ohm   11.8 fF, 1,860 ohm
   ``clock_stop_dclk_west_0_net``    61.4 fF, 11.1 kohm   57.7 fF, 10.5 kohm
   ``clock_stop_dclk_east_0_net``    22.2 fF, 1,216 ohm   11.9 fF, 1,217 ohm
   ``clock_side_stop_dclk_east_0``   23.9 fF, 2,404 ohm   15.8 fF, 2,327 ohm
   ================================  ===================  ===================

The west stop's net, whose 18 loads and M4 and M5 branches hold most of its
capacitance, lost only 6%, so the refit's estimate was optimistic there: the
plan's insertion of 311.2 ps came out 14 ps higher.

Clock trees
-----------

.. table:: Insertion delay and skew (``make flow-check-clocks``, extracted, SS, ps; limits 350 and 80)

   ================  ==============  ==============  ==============
   Clock, mode       clean9          clean11         clean12
   ================  ==============  ==============  ==============
   dclk, high        350.0, 103.6    338.4, 97.1     325.1, 88.6
   dclk, low         374.5, 106.7    352.9, 99.2     341.4, 90.9
   fclk              311.2, 90.8     291.3, 69.9     291.8, 69.9
   test_clk, shift   378.7, 110.0    358.4, 102.9    345.2, 92.9
   pclk              not listed      265.9, 46.3     265.8, 46.0
   ================  ==============  ==============  ==============

Every figure is better than clean9's, and every clock now meets the
insertion limit. dclk and test_clk still miss the skew limit by 9 to 13 ps,
and fclk's insertion is 0.5 ps over clean11's.

dclk's low phase
----------------

``make flow-clock-phase`` on clean12's final database::

    clock_phase tap clock_tap_dclk_25    126 registers  low phase  445.9 to  450.7 ps
    clock_phase tap clock_tap_dclk_4     339 registers  low phase  447.5 to  450.9 ps
    clock_phase tap clock_tap_dclk_21    528 registers  low phase  448.5 to  453.9 ps
    clock_phase tap clock_tap_dclk_24    151 registers  low phase  448.6 to  454.9 ps
    clock_phase tap clock_tap_dclk_1     705 registers  low phase  448.6 to  453.5 ps
    clock_phase: 15725 registers, dclk low phase at SS from 445.9 ps (u_out_fifo.memory\[8\]\[6\]$_DFFE_PP_) to 459.9 ps (g_tile\[2\].u_tile.u_pipe.wr_data\[215\]$_DFFE_PP_)

.. table:: dclk low phase at SS by static timing (ps)

   ==============================  =======  =======
   Register                        clean11  clean12
   ==============================  =======  =======
   shortest of all 15,725          442.3    445.9
   southeast quarter flip-flop     446.1    449.2
   northeast quarter flip-flop     450.9    453.1
   southwest quarter flip-flop     451.2    453.1
   northwest quarter flip-flop     454.4    452.9
   ==============================  =======  =======

The east taps gained 3 ps, less than the estimates on clean11 promised: the
second east stop's net, which now also feeds three delay cells, still ends
with 66 to 74 ps edges at taps 21 and 25. The northwest register lost 1.5 ps.
Its tap's delay cell, the first cell after the west stop's net, is now a BUFx2
where clean11 had an HB1xp67, and at that net's 112 ps edge a BUFx2 falls
later than it rises by several ps more (the Liberty tables give +5.6 against
+1.1 ps at a 90 ps input and a light load). A refit that puts HB1xp67 first
behind a slow edge was not tried.

Timed switching run
-------------------

``make switching-netlist`` on clean12's netlist before the hold swap (below),
3,511 s at SS and 3,615 s at FF, and again on clean12, with the same phases,
frames and gate margins::

    SWITCH SUMMARY switches 100 shortest_phase_ps 453 frames_checked 112 frames_displayed 112 mismatches 0 errors 442485 seeds 1,2,3,4
    SWITCH PHASES dclk u_clock_mux.u_dclk_or/Y high 529 low 471 switching 471 phases 358014 unknown 0 checked
    SWITCH PHASES dclk southeast u_line_buffer.push_data[7]$_SDFFE_PP0P_/CLK (268.6 um from the mux, ungated) high 547 low 453 switching 453 phases 358014 unknown 0 checked

.. table:: Shortest dclk low phase in the timed switching run (ps)

   =============================  ===========  ===========  ===========
   Pin                            clean11, SS  clean12, SS  clean12, FF
   =============================  ===========  ===========  ===========
   mux output                     470          471          484
   northwest flip-flop            456          455          475
   northeast flip-flop            453          457          475
   southwest flip-flop            454          457          476
   southeast flip-flop            447          453          473
   =============================  ===========  ===========  ===========

clean9 read 454 to 457 ps at the four flip-flops at SS (record 17), so
clean12's southeast flip-flop is 1 ps under it and the other three are at or
above it. clean11 read 469 to 475 ps at FF. The simulation reads 1 to 4 ps
more than the static timing above. The 112 frames matched the model, and no
phase around a switch or reset was shorter than the steady-state ones. At SS
the fclk leg's clock-gate enable again came within its setup window in four
resets (-4.1 ps, clean11 -4.9 ps), which the testbench counts without
failing.

Sign-off runs and the hold swap
-------------------------------

The first sign-off run (``--record``, 12:02 to 13:15 UTC beside the project
checks) failed one item::

    FAIL  slack        68 of 69 items passed, 1006 s
            fail hold/shift/FF: -0.005926 ns (at least 0), pix_frame_start to u_output.frame_strobe$_SDFF_PN0_/D; 1 of 37716 endpoints miss, by 0.005926 ns in all
    SIGNOFF FAIL finch_dec (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The input's budget counts from the test_clk register whose clock arrives
nearest the domain's mean, and that register now arrives earlier with the
lower test_clk insertion (184.7 ps at FF), while the capturing register
``u_output.frame_strobe`` sits on the pclk tree (228.4 ps). clean11 held the
same path at +1.1 ps. The path is ``pix_frame_start``, the hold buffer
``hold13473`` (BUFx2), the input buffer ``input452`` (BUFx2) and an AND2, and
it has 707 ps of setup slack at SS in high.

Commit ba9e450 adds a stage after the Vt stage (``flow/eco_hold_swap.tcl``,
``make flow-eco-hold``, ``ECO_HOLD_SWAPS``) that swaps ``hold13473`` for
HB2xp67 (LVT). The two cells share their 0.27 um footprint, and the routed DEF
puts the input's via at (0.027, 0.117) um in the cell, on an input shape that
both cells have, and the output's via at (0.243, 0.153) um, on the output's
vertical bar, which both cells have too. The Liberty tables give HB2xp67 7.2 ps
more delay than BUFx2 at FF at this load. ``make flow-eco-hold`` ran on a copy
of the ECO folder (``build/eco_h``, 12:35 to 12:57 UTC), and that database,
with no cell moved and no wire changed, is clean12.

The sign-off run on clean12 (``signoff run signoff/finch_dec.toml -j 8 -D
final=build/eco_h/results --record``, 12:58 to 14:17 UTC beside the project
checks) passed::

    PASS  slack        69 of 69 items passed, 2243 s
    PASS  electrical   19 of 19 items passed, 2229 s
    PASS  clocks       27 of 27 items passed, 3400 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS finch_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of clean12 against clean11 (release 1.3)

   ==============================  ==========================  ==========================
   Item                            clean12                     clean11
   ==============================  ==========================  ==========================
   setup at SS                     high +8.4 ps (tile 2 lane   high +13.3 ps, low
                                   0, ``offset[1]`` to         +246.0 ps, shift
                                   ``stream[219]``), low       +764.2 ps
                                   +260.1 ps, shift +762.5 ps
   setup at TT and FF, high        +208.4 ps, +295.0 ps        +197.6 ps, +284.2 ps
   hold                            FF +2.4 ps in high and low  FF +5.4 ps in high and
                                   (into tile 1's coefficient  low, +1.1 ps in shift;
                                   macro), +1.4 ps in shift    TT +10.0 ps; SS +15.9 ps
                                   (``pix_line_start``);
                                   TT +13.8 ps; SS +28.8 ps
   slew                            none over; worst 292.4 ps   none over; worst 319.7 ps
                                   at FF                       at FF
   clock-pin slew at TT            worst 48.3 ps               worst 48.0 ps
   port registers                  26.0 ps at most             31.2 ps at most
   cell area                       11,987 um2                  11,988 um2
   routing                         654,451 um, 0 violations    654,438 um, 0 violations
   DRC                             0 on 145 of 722 windows     the same
   IR drop                         1.50% on VDD (10.5 mV)      the same
   power                           107.6 mW                    107.7 mW
   equivalence, gate-level runs    passed; 24 of 24 items      the same
   bench, coverage, mutants        18 of 18; 100% and 100%;    the same
                                   29 of 30 and 19 of 20
   crossings                       20 of 20 items              the same
   ==============================  ==========================  ==========================

The swapped path now holds, and the smallest hold slack in shift is another
strobe input, ``pix_line_start``, at +1.4 ps. The smallest in high and low,
+2.4 ps at FF, is 3 ps under clean11's.

Project checks
--------------

The project's checks ran on clean12's final database beside the sign-off run,
with the targets and arguments that ``make signoff`` gives them.

.. table:: Project checks on clean12

   ========================================  ======================================================
   Check                                     Result
   ========================================  ======================================================
   ``make flow-check-clocks``                FAIL: dclk 325.1 and 88.6 ps in high, 341.4 and
                                             90.9 ps in low, test_clk 345.2 and 92.9 ps (skew);
                                             fclk, pclk and dpll_clk pass
   ``make flow-clock-phase``                 445.9 to 459.9 ps over 15,725 registers (a
                                             measurement)
   ``make check-floorplan``                  PASS
   ``make check-vt``                         PASS: SLVT 5,823 of 85,763 instances (6.8%)
   ``make scan-flush``                       PASS: 16 chains, 1,288 cycles, every bit arrives
   ``make switching-netlist-zero-delay``     PASS: 100 switches, shortest phase 500 ps, 108
                                             frames, build 2,184 s, run 1,074 s
   ``make switching-netlist``                FAIL at SS and FF: the figures of the table above,
                                             again on the swapped netlist, 4,062 s and 4,238 s
   ``make four-state-netlist``               FAIL in the start with dpll_clk stopped high
                                             (``strm_ready`` unknown from 495.118 ns), the other
                                             three pass
   ``make handoff``                          PASS: every view made, the switching result with them
   ``make handoff-check``                    PASS: LEF and GDS agree with the die, the twelve worst
                                             slacks equal the sign-off run's, the models' outputs
                                             0.2 to 1.4 ps early
   ========================================  ======================================================

What was not run
----------------

A ``make signoff`` from a clean checkout was not run. The flow database is the
one that ``make flow-final FLOW_THREADS=6`` gave twice before, checksum for
checksum (records 18 and 20), and the ECO, Vt and hold stages ran as ``make
flow-eco`` runs them, but the hold stage ran on a copy of the ECO folder after
a first sign-off run, not in the same ``make`` call. No ``--release`` sign-off run was made on
clean12. The RTL checks (``make switching`` and ``make four-state``) were not
run again, since the RTL is that of ca916d8, on which they passed (record
18). A refit that weighs each delay cell's rise and fall difference, or puts
HB1xp67 first behind a slow edge, was not tried.
