Flip-flops in the Vt stage: clean10f
====================================

clean10 (record 18) missed setup at SS in high by 7.9 ps on 16 endpoints, all
on tile 3 lane 0's parse loop and all from one register, ``offset[1]``. Its Vt
stage had swapped 253 logic cells to SLVT and found no further logic cell with
an SLVT twin on those paths. The launching and capturing flip-flops were still
LVT (``SDFHx1_ASAP7_75t_L``), because the stage left every flip-flop as built.
clean10f is clean10's database after the Vt stage with a second phase for
those flip-flops.

Probe
-----

A scratch session read clean10's final database (after its Vt stage) with its
extracted SPEF at both corners and the flow constraints, and swapped the start
and end flip-flops of every path under the stage's 5 ps margin to their SLVT
twins. One round swapped 22 flip-flops (``offset[1]`` and 21 ``stream``
registers) and a second found none:

.. table:: Probe on clean10's database (flow constraints, extracted wires, ps)

   ==================  =================  =================  =====================
   State               Setup SS, hold SS  Setup FF, hold FF  Setup endpoints < 0
   ==================  =================  =================  =====================
   clean10             -7.9, +22.9        +279.3, -17.8      16
   22 flip-flops SLVT  +8.0, +22.9        +286.3, -17.8      0
   ==================  =================  =================  =====================

The worst hold slack did not move at either corner. The hold slack of every
path into or out of the 22 flip-flops was at least +10.3 ps on the flow
constraints. The swap shortens ``offset[1]``'s clock-to-output and the setup
time of each ``stream`` register. The SLVT twin has the same footprint, pins
and scan pins as the LVT cell, and its clock pin loads the tree with 0.48 fF
against 0.46 fF at SS, so placement, wires and trees stay as they are.

Change
------

Commit fef9f70 adds this phase to the Vt stage (``flow/eco_vt.tcl``). After
the logic rounds, up to three rounds take the paths still under the margin and
swap their launching and capturing flip-flops (``SDF*`` and ``DFF*``) that
have an SLVT twin. Latches, clock gates and cells marked dont-touch keep their
masters. The stage's hold rule is unchanged: the worst hold slack at each
corner must keep the floor or not fall, or the stage stops and writes nothing.

Command
-------

``make flow-eco-vt FLOW_THREADS=6`` in the project checkout at commit
e3ad622 with ``flow/eco_vt.tcl`` as then committed in fef9f70, on clean10's
ECO folder, whose input is
clean10's database after its Vt stage. The stage took 2.2 minutes and the
final report, GDS and ``flow-eco-report`` 19.5 minutes more (21.7 min in
all, 18:55 to 19:16 UTC)::

    ECO Vt before, flow constraints: slow setup -7.9 ps, hold 22.9 ps; fast setup 279.3 ps, hold -17.8 ps, 16 setup endpoints violated
    ECO Vt round 1, 0 cells swapped, flow constraints: slow setup -7.9 ps, hold 22.9 ps; fast setup 279.3 ps, hold -17.8 ps, 16 setup endpoints violated
    ECO Vt flip-flop round 1, 22 flip-flops swapped, flow constraints: slow setup 8.0 ps, hold 22.9 ps; fast setup 286.3 ps, hold -17.8 ps, 0 setup endpoints violated
    ECO Vt: 22 flip-flops swapped to SLVT
    ECO Vt: 22 cells swapped to SLVT, 2.2 min

The logic phase's first round swapped nothing, as clean10's own round 7 had
not, since the database and its extracted wires are those at the end of
clean10's stage. So this result is the one that the new stage gives in one
run after clean10's ECO stage, and ``make signoff`` at a checkout with this
stage repeats it, provided the flow and the ECO stage give clean10's routed
databases again at the same thread counts. That was not run: the flow and the
ECO stage were not repeated, and clean10's placement and wires are kept.

.. table:: Slack of clean10f in each sign-off mode (``flow-eco-report``, extracted, ps)

   ======  ==============  ==============
   Mode    SS setup, hold  FF setup, hold
   ======  ==============  ==============
   high    +8.0, +23.1     +286.3, +1.1
   low     +239.9, +23.1   +374.1, +1.1
   shift   +775.3, +32.2   +870.3, +4.8
   ======  ==============  ==============

Sign-off run
------------

``signoff run signoff/finch_dec.toml -j 8 -D final=build/eco/results --record``
took 3,329 s (55.5 min) beside the project checks and ended::

    PASS  slack        69 of 69 items passed, 1539 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row finch_dec:record:*: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL finch_dec (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed but ``record``, which failed only on its own pending row:
the run recorded its figures instead of comparing them, so the row had nothing
left to hold. The row went with the figures (commit 6c0893c).

.. table:: Sign-off figures of clean10f against clean10

   ==============================  ========================  ========================
   Item                            clean10f                  clean10
   ==============================  ========================  ========================
   setup at SS                     high +8.0 ps (tile 2      high -7.9 ps (16
                                   lane 0, ``offset[1]`` to  endpoints), low
                                   ``stream[219]``), low     +239.9 ps, shift
                                   +239.9 ps, shift          +775.3 ps
                                   +775.3 ps
   setup at TT and FF, high        +197.6 ps, +286.3 ps      not listed
   hold                            FF +1.1 ps in every       the same
                                   mode; TT +11.2 ps; SS
                                   +23.1 ps
   clock-pin slew at TT            worst 47.7 ps             worst 47.7 ps
   port registers                  37.2 ps at most (dclk,    38.7 ps at most
                                   high, SS)
   cells                           71,035 synthesized,       the same
                                   77,780 placed; cell area
                                   12,003 um2
   routing                         654,455 um, 796,668       the same
                                   vias, 0 violations
   DRC                             0 on 145 of 722 windows   the same
   IR drop                         1.50% on VDD (10.5 mV)    the same
   power                           107.6 mW                  107.6 mW
   equivalence, gate-level runs    passed; 24 of 24 items    the same
   bench, coverage, mutants        18 of 18; 100% and        the same
                                   100%; 29 of 30 and
                                   19 of 20
   crossings                       20 of 20 items            the same
   ==============================  ========================  ========================

Release run
-----------

``signoff run signoff/finch_dec.toml -j 6 -D final=build/eco/results
--release`` at commit ecbee9d, with ``runs/signoff.csv`` and
``signoff/pending`` as committed, took 4,278 s (71.3 min) beside the timed
switching runs and ended::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS finch_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the sign-off run's (setup +8.0 ps, hold +1.1 ps, 654,455 um,
107.6 mW).

Project checks
--------------

The project's checks ran on the final database beside the sign-off run, with
the targets and arguments that ``make signoff`` gives them. The RTL checks
(``make switching`` and ``make four-state``) were not run again: the RTL is
that of ca916d8, on which they passed (record 18).

.. table:: Project checks on clean10f

   ==============================  ======  ==========================================
   Check                           Result  Figure
   ==============================  ======  ==========================================
   flow-check-clocks               fail    the same as clean10: dclk 364.1 /
                                           117.7 ps in high, 377.8 / 119.6 ps in
                                           low; fclk 313.3 / 92.1 ps; pclk 265.9 /
                                           46.3 ps (pass); test_clk 382.9 /
                                           126.6 ps in shift
   check-floorplan                 pass    die aspect 2.0202, 52.43%, every macro,
                                           pin and scan rule
   check-vt                        pass    SLVT 5,867 of 85,989 instances, 6.8%
   scan-flush                      pass    16 chains, 1,288 cycles, no bit wrong
   switching-netlist-zero-delay    pass    100 switches, shortest phase 500 ps at
                                           ``u_dclk_or/Y``, 108 frames, no mismatch
                                           (second run: compile 1,853 s, simulation
                                           1,638 s; the first run's compile stopped
                                           at the check's former limit of 1,800 s,
                                           now an hour, commit ecbee9d)
   switching-netlist               fail    SDF delays, 100 switches a corner:
                                           shortest low phase 447 ps at SS and
                                           468 ps at FF at the quarter flip-flops
                                           (470 and 483 ps at ``u_dclk_or/Y``) in
                                           every high-rate cycle; 112 frames, no
                                           mismatch; fclk gate ENA setup -5.6 ps
                                           at SS in four resets (+1.5 ps at FF);
                                           2,833 s at SS, 2,748 s at FF
   four-state-netlist              fail    normal, dpll stopped low and low rate
                                           pass; with dpll_clk stopped high
                                           ``strm_ready`` is unknown from
                                           495.118 ns
   handoff                         pass    GDS, LEF, netlists, SPEF, SDC, Liberty
                                           for high and low at SS and FF with early
                                           companions, switching result, manifest
                                           at commit ecbee9d
   handoff-check                   pass    LEF 377.460 x 186.840 um, 263 pins;
                                           GDS 263 labels inside their pins; all
                                           twelve worst slacks equal the sign-off
                                           run's (setup +8.0 ps in high at SS);
                                           model outputs at most 1.2 ps early
   ==============================  ======  ==========================================

Not done
--------

- The flip-flop swaps repair the symptom at the end of the flow. The cause
  that records 16 to 18 name stays: each lane's ``offset[1]`` drives a
  placement buffer of fanout 84, whose long wires make the parse loop's slack
  depend on the detailed route. A buffer tree at placement or a second copy of
  the ``offset`` register was not tried. clean10f's worst path is on the same
  loop of another tile (+8.0 ps).
- The flow and the ECO stage were not run again with the new Vt stage; the
  result rests on clean10's routed databases.
