Clock refit in the ECO stage: clean11
=====================================

clean10 and clean10f (records 18 and 19) have worse clock trees than clean9
(record 17), although the RTL change between them added only a few
flip-flops and moved no unit: dclk insertion at SS in high rose from 350.0 to
364.1 ps, dclk skew from 103.6 to 117.7 ps, and test_clk skew from 110.0 to
126.6 ps. clean11 is the same flow, run again from a clean build, with a new
step at the start of the ECO stage that lines up the dclk taps and the fclk
leg again on the extracted wires of the routed database.

Cause
-----

A probe read clean10's routed database (flow stage ``6_final``) with its SPEF
and the high-rate constraints at SS, and compared each dclk tap's arrival with
the arrival on the placement estimate that the clock-tree stage balanced
against. Three things stood out:

- Extracted, the west taps arrive 14 to 31 ps earlier than their estimate and
  the east taps 2 to 16 ps later. The tree was balanced on numbers that the
  route does not keep.
- Every tap kept at least 27.5 ps of delay cells. The tap balancing keeps the
  first target that it computes, while the stops' loads fall as delay cells
  take taps off the stop nets, so no tap ends without padding and the latest
  tap is later than it needs to be.
- The latest tap (tap 21, on the east stop 1) is fed through a BUFx2 delay
  cell (30 ps) from a net with an 87 ps slew, and the east stop nets also
  carry the feeds of taps that need much padding, which slows the stop for
  every tap on it.

The probe did not read clean9's database, so the difference between the two
trees was not traced tap by tap. All three effects depend on where placement
puts the taps and stops rather than on the RTL change, and they are the
likely reason why clean9 and clean10 differ by 14 ps with the same clock
structure. The cause is that the taps are balanced only once, on the
placement estimate, so the refit balances them again on the extracted wires
of whatever placement the flow gives.

Change
------

Commits be7b498 and fcc2c11 add a clock refit to the ECO stage
(``flow/clock_refit.tcl``, ``flow/clock_refit_lib.tcl``, ``make
flow-clock-refit``). It runs on the flow's routed database before the repair,
in two OpenROAD sessions:

- The measuring session reads the SPEF and the high-rate constraints at SS,
  and records for every dclk tap and for the fclk leg buffer the latest and
  earliest arrival below it, the delay of its delay cells, and the difference
  between its extracted and its estimated arrival.
- The planning session removes every tap's delay cells, moves the taps that
  need at least 20 ps of delay off the two east stop nets onto a side buffer
  (BUFx16f) beside each stop, and lines the taps up again on the latest of
  them. The delay cells are fitted on the placement estimate plus each tap's
  measured correction, one round at a time, and only BUFx2 and HB1xp67 are
  used, since their rise and fall delays differ by about 1.5 ps against 12 ps
  for HB4xp67, and that difference shortens dclk's low phase. The fclk leg
  buffer is lined up on the middle of the fclk tree's span.

The ECO stage applies the plan before it times anything, because OpenSTA
crashes in the repair when clock nets that it has already timed are edited.
The 40 nets that the refit changes lose their extracted parasitics and are
timed without wire until the ECO's route, since an estimate of them stops the
repair with EST-0104. A tap whose plan ends more than 4 ps over the target
gets a faster delay cell (``refit_trim``).

Command
-------

The stages of ``make signoff`` were run by hand in a new checkout of commit
fcc2c11, with ``build`` a link to an empty folder, so that the checks could run
side by side: ``make flow-final FLOW_THREADS=6`` (00:17 to 02:40 UTC), then
``make flow-eco FLOW_THREADS=6`` (the clock refit, the ECO stage at eight
threads, its report and the Vt stage, 02:40 to 04:32 UTC), then the sign-off
run (``signoff run signoff/finch_dec.toml -j 8 -D final=build/eco/results
--record``) beside the project checks, each with the targets and arguments that
``make signoff`` gives them. That sign-off run failed electrical, so
``make flow-eco-vt`` at commit 1d7aaa9 ran the Vt stage again with its new
slew phase on a copy of the ECO folder (``build/eco_v``, 05:03 to 05:17 UTC),
and the sign-off run, the project checks, ``make -j3 handoff`` and ``make
handoff-check`` ran on that database. The RTL and constraints are those of
commit ca916d8.

Flow
----

The flow ran alone on the machine in 8,343 s (clean10: 10,775 s on a shared
machine). Every stage wrote the same database as clean10's, by the checksums
that the flow prints, from synthesis to detailed routing::

    Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
    3_5_place_dp                     122           1363 b36597b06a907b93e009
    4_1_cts                          735           2469 d70e3c2bbb5e0e99cd10
    5_2_route                       4412          33429 90b59ff85b435504db86

The global-route database alone has another checksum (c1c5d0cca59f35c1efb0
against b0db9bccaab225cbf4b7), with the same repair figures in its log (1,530
and 16 hold buffers, setup +0.6 ps, hold +12.7 ps) and the same routed
database after it. So clean11's flow stages are clean10's, and the clock
refit is the only change up to the ECO stage.

Clock refit
-----------

``7_clock_refit.txt`` (measure and plan, both on the flow's routed
database)::

    Clock refit measure fclk_leg_buffer    latest  314.2 ps, earliest  264.6 ps, delay cells 236.7 ps (BUFx2, HB4xp67 x4), without them 77.5 ps
    Clock refit measure: fclk tree from 262.5 to 291.3 ps
    Clock refit plan: latest dclk tap without delay cells 345.3 ps
    Clock refit plan: side buffer clock_side_stop_dclk_east_0 for 3 taps, 1 other loads stay on clock_stop_dclk_east_0_net
    Clock refit plan: side buffer clock_side_stop_dclk_east_1 for 3 taps, 3 other loads stay on clock_stop_dclk_east_1_net
    Clock refit plan: dclk taps without delay cells latest 347.5 ps; planned insertion 347.5 ps, skew 88.5 ps below the taps, 57 delay cells
    Clock refit plan: fclk leg 264.5 ps against the fclk tree's middle 276.9 ps (262.5 to 291.3), delay cells HB4xp67 x3, BUFx2
    Clock refit plan: delay cells measured BUFx2_ASAP7_75t_SL 21.5 ps, HB1xp67_ASAP7_75t_SL 31.1 ps

Tap 21, the latest, needs no delay cell, the six taps of the east stops none
or one, and the earliest taps (0 to 8) three or four. The ECO stage applied
the plan by reusing the old delay cells where it could (``swapMaster``, which
keeps their wires' parasitics), so it removed 11 cells and added 20 delay
cells and the two side buffers; one cell was trimmed to a faster one.
The fclk leg keeps HB4xp67 cells, which its list of cells allows, since it
needs about 187 ps of delay.

ECO and Vt stages
-----------------

``7_eco.log``::

    ECO after the clock refit, flow constraints, slow: setup -46.0 ps, hold 3.4 ps, 9 slew violations
    ECO after the clock refit, flow constraints, fast: setup 271.5 ps, hold -5.0 ps, 9 slew violations
    ECO: 993 new cells, 84 resized or moved, 11 removed, 2150 nets changed
    ECO after repair (changed nets on global routes), flow constraints, slow: setup 10.2 ps, hold 20.1 ps, 0 slew violations
    ECO after repair (changed nets on global routes), flow constraints, fast: setup 307.0 ps, hold 15.0 ps, 0 slew violations
    ECO: 79842 nets routed again, 0 nets without wires
    ECO: 60.7 min, peak memory 32.7 GB

The repair inserted 618 hold buffers (clean10: 630) and 45 other buffers.
The whole block was routed again with no violation, 654,437 um of wire. On
the extracted wires the lane parse loops lost 72 ps against the repair's
estimate, as on clean10 (78 ps), and the Vt stage took them back
(``7_eco_vt.log``)::

    ECO Vt before, flow constraints: slow setup -62.2 ps, hold 8.3 ps; fast setup 263.3 ps, hold -3.6 ps, 103 setup endpoints violated
    ECO Vt round 7, 0 cells swapped, flow constraints: slow setup -11.4 ps, hold 8.3 ps; fast setup 276.0 ps, hold -3.6 ps, 17 setup endpoints violated
    ECO Vt flip-flop round 1, 19 flip-flops swapped, flow constraints: slow setup 13.0 ps, hold 8.3 ps; fast setup 283.7 ps, hold -3.6 ps, 0 setup endpoints violated
    ECO Vt: 263 cells swapped to SLVT, 3.5 min

.. table:: Slack of the final database in each sign-off mode (``flow-eco-report``, extracted, ps)

   ======  ==============  ==============
   Mode    SS setup, hold  FF setup, hold
   ======  ==============  ==============
   high    +13.0, +15.9    +283.7, +5.4
   low     +246.0, +15.9   +373.8, +5.4 
   shift   +764.2, +28.3   +861.9, +3.7
   ======  ==============  ==============

Clock trees
-----------

``make flow-check-clocks`` on the final database (extracted, SS), against
the figures that the project gave before (clean9, record 17) and release 1.2:

.. table:: Insertion delay and skew (ps; limits 350 and 80)

   ================  ==============  ==============  ==============
   Clock, mode       clean9          clean10f        clean11
   ================  ==============  ==============  ==============
   dclk, high        350.0, 103.6    364.1, 117.7    338.4, 97.1
   dclk, low         374.5, 106.7    377.8, 119.6    352.9, 99.2
   fclk              311.2, 90.8     313.3, 92.1     291.3, 69.9
   test_clk, shift   378.7, 110.0    382.9, 126.6    358.4, 102.9
   pclk              not listed      265.9, 46.3     265.9, 46.3
   ================  ==============  ==============  ==============

Every figure in this table is better than clean9's. dclk now meets the
insertion limit in high, and fclk meets both limits, since its latest sinks
were those below the fclk leg buffer (314.2 ps), which now arrive in the
middle of the fclk tree's span.
dclk in low and test_clk still miss insertion by 2.9 and 8.4 ps, and skew by
17 to 23 ps. Below the taps the plan left 88.5 ps of skew, so the tree below
the taps, not their alignment, now sets most of the skew (design review rows
28, 29 and 31).

First sign-off run and the slew phase
-------------------------------------

The first sign-off run on that database (``--record``, beside the project
checks) passed every check that ended but one, and was stopped before its
record step once the failure was known::

    FAIL  electrical   16 of 19 items passed, 1456 s
            fail slew/high/FF: 5 pins over; worst _075987_/A 0.3207 ns (at most 0.32), _075895_/A 0.3206 ns (at most 0.32)
    PASS  slack        69 of 69 items passed, 1464 s

The five pins are loads of ``net14625``, the 104-load net of tile 3 lane 0's
parse loop that the repair's wire buffer ``wire14626`` (BUFx24) drives, and
they were over Liberty's 320 ps limit by 0.5 to 0.7 ps at FF in every mode.
The ECO report had counted the same five pins at FF before the Vt stage. The
driver was already the largest buffer and SLVT, while 21 of its loads were
SLVT, whose inputs load the net a little more than the LVT ones. Commit
1d7aaa9 adds a phase to the Vt stage after the flip-flop swaps: while a pin is
over the slew limit at either corner, the SLVT logic cells that load its net
go back to LVT one at a time, in name order, and a cell stays LVT only if the
slow corner's worst setup slack keeps the margin.

``make flow-eco-vt ECO_BUILD=build/eco_v FLOW_THREADS=6`` ran the new stage
on a copy of the ECO folder, whose database is the one above after its Vt
stage. The logic and flip-flop phases found no path under the margin, so the
result is the one that the new stage gives in one run after the ECO stage::

    ECO Vt slew phase, 5 pins over the slew limit before, 0 after, 3 cells back to LVT, flow constraints: slow setup 13.3 ps, hold 8.3 ps; fast setup 284.2 ps, hold -3.6 ps, 0 setup endpoints violated

The three cells are NAND2x2 loads of the net that were SLVT before either Vt
stage ran. This database is clean11. No cell moved and no wire changed, so the clock figures
above hold for it; ``make flow-check-clocks`` on it gave them again.

Sign-off run
------------

``signoff run signoff/finch_dec.toml -j 8 -D final=build/eco_v/results
--out build/signoff/clean11 --record`` took 66 min (05:18 to 06:25 UTC) beside the project
checks and ended::

    PASS  electrical   19 of 19 items passed, 1269 s
    PASS  slack        69 of 69 items passed, 1276 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS finch_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of clean11 against clean10f (release 1.2)

   ==============================  ==========================  ==========================
   Item                            clean11                     clean10f
   ==============================  ==========================  ==========================
   setup at SS                     high +13.3 ps (tile 3       high +8.0 ps, low
                                   lane 0, ``offset[1]`` to    +239.9 ps, shift
                                   ``stream[180]``), low       +775.3 ps
                                   +246.0 ps, shift +764.2 ps
   setup at TT and FF, high        +197.6 ps, +284.2 ps        +197.6 ps, +286.3 ps
   hold                            FF +5.4 ps in high and      FF +1.1 ps in every
                                   low, +1.1 ps in shift       mode; TT +11.2 ps;
                                   (``pix_frame_start``);      SS +23.1 ps
                                   TT +10.0 ps; SS +15.9 ps
   slew                            none over; worst 319.7 ps   none over
                                   at FF
   clock-pin slew at TT            worst 48.0 ps               worst 47.7 ps
   port registers                  31.2 ps at most             37.2 ps at most
   cell area                       11,988 um2                  12,003 um2
   routing                         654,438 um, 0 violations    654,455 um, 0 violations
   DRC                             0 on 145 of 722 windows     the same
   IR drop                         1.50% on VDD (10.5 mV)      the same
   power                           107.7 mW                    107.6 mW
   equivalence, gate-level runs    passed; 24 of 24 items      the same
   bench, coverage, mutants        18 of 18; 100% and 100%;    the same
                                   29 of 30 and 19 of 20
   crossings                       20 of 20 items              the same
   ==============================  ==========================  ==========================

Project checks
--------------

The project's checks ran on clean11's final database beside the sign-off run,
with the targets and arguments that ``make signoff`` gives them. The RTL
checks (``make switching`` and ``make four-state``) were not run again, since
the RTL is that of ca916d8, on which they passed (record 18).

.. table:: Project checks on clean11

   ========================================  ======================================================
   Check                                     Result
   ========================================  ======================================================
   ``make flow-check-clocks``                FAIL: dclk 338.4 and 97.1 ps in high, 352.9 and
                                             99.2 ps in low, test_clk 358.4 and 102.9 ps; fclk,
                                             pclk and dpll_clk pass
   ``make check-floorplan``                  PASS: utilization 52.41%, die aspect 2.02
   ``make check-vt``                         PASS: SLVT 5,870 of 85,777 instances (6.8%)
   ``make scan-flush``                       PASS: 16 chains, 1,288 cycles, every bit arrives
   ``make switching-netlist-zero-delay``     PASS: 100 switches, shortest phase 500 ps, 108
                                             frames, build 1,850 s, run 1,071 s
   ``make switching-netlist``                FAIL at SS and FF: dclk low phase 470 ps at the mux
                                             output and 447 to 456 ps at the flip-flops at SS
                                             (483 and 469 to 475 ps at FF), 112 frames without a
                                             mismatch, 3,143 s and 3,399 s
   ``make four-state-netlist``               FAIL in the start with dpll_clk stopped high
                                             (``strm_ready`` unknown from 495.118 ns), the other
                                             three pass
   ``make handoff``                          PASS: every view made, the switching result with them
   ``make handoff-check``                    PASS: LEF and GDS agree with the die, the twelve worst
                                             slacks equal the sign-off run's, the models' outputs
                                             0.2 to 1.2 ps early
   ========================================  ======================================================

The timed switching run reads the same shortest dclk low phase as clean10f,
at the southeast flip-flop: the refit replaced the taps' HB2xp67, HB3xp67 and
HB4xp67 cells (15 of 43) with BUFx2 and HB1xp67 cells, but the phase there did
not rise, so this figure is not better than
clean9's (454 to 457 ps at SS). Where along the east side of the tree the
phase is lost was not measured on clean11, and a refit that also weighs each
tap's rise and fall difference was not tried.

What was not run
----------------

The release run (``signoff run --release``) was not run on clean11. A ``make
signoff`` from a clean checkout in one go, with the Vt stage's phases in one
run, was not tried.
