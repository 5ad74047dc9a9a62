The output and flush fixes, rebuilt: clean10
============================================

Commit ca916d8 changed the RTL for design review rows 33 to 35: the output
stage leaves synchronization while the output FIFO flushes and keeps the next
frame on a line strobe past a frame's last line, and each side of the two
asynchronous FIFOs announces a pending flush request with a new level
(``wr_busy``, ``rd_busy``) through a two-stage synchronizer. The earlier
databases (eco8, release 1.1, and clean9) hold the RTL before these fixes, so
the block was laid out again from synthesis. clean10 is that run.

Command and inputs
------------------

The stages of ``make signoff`` were run by hand in the project checkout, with
``build`` a link to an empty folder, so that the checks could run side by side
and the whole fitted the time at hand: ``make flow-final FLOW_THREADS=6``,
then ``make flow-eco`` (the ECO stage, its report and the Vt stage), then the
sign-off run (``signoff run signoff/finch_dec.toml -j 8 -D
final=build/eco/results``) beside the project checks, each with the targets
and arguments that ``make signoff`` gives them. The hand-off views were made
by ``make -j3 handoff`` beside the sign-off run, completed with the switching
result by a second ``make handoff`` once that run ended, and checked by
``make handoff-check`` after the sign-off run. The RTL, constraints and flow scripts were those of
commit ca916d8, unchanged up to the commit of this record, and the sign-off
configuration that of commit 354ffe4. The flow started at 11:44 UTC.

Flow stages
-----------

.. table:: Flow stages of clean10 (six threads)

   ======================  =========  ===========  ====================
   Stage                   Time (s)   Peak (MB)    odb SHA-1 (first 20)
   ======================  =========  ===========  ====================
   1_2_yosys               121        457          e4f5e2e073c1d9a59279
   2_1_floorplan           69         940          5a50a735073c4a142063
   2_4_floorplan_pdn       13         645          f6ee49d6192aecdba6ba
   3_3_place_gp            540        1,854        cd042096580098094cf7
   3_4_place_resized       171        1,142        c18c3269dd5a687ec7ce
   3_5_place_dp            188        1,363        b36597b06a907b93e009
   4_1_cts                 949        2,466        d70e3c2bbb5e0e99cd10
   5_1_grt                 2,317      3,734        b0db9bccaab225cbf4b7
   5_2_route               5,720      33,218       90b59ff85b435504db86
   6_1_fill                9          739          c2c7e20e772245870a12
   6_report                590        4,424        \-
   all stages              10,775     33,218
   ======================  =========  ===========  ====================

Every stage took longer than clean9's (7,444 s in all). The sign-off bench,
coverage and mutant runs, the test builds and a CI run shared the machine
during placement and the first two passes of detailed routing.

The clock-tree stage added 705 hold cells and the global-route stage 1,546
(1,530 and 16), against clean9's 1,900 and 1,139. Global routing ended at
+0.6 ps of setup and +12.7 ps of hold on the flow constraints. The detailed
router found 26,877 violations after its first pass (clean9: 27,279) and none
after its last, with 653,895 um of wire, and the flow's final report read
-46.5 ps of setup (TNS -1,224 ps) on the lane parse loop: tile 3, lane 0, from
``offset[1]`` through the placement buffer ``place10133`` (BUFx12) to
``stream[184]``, with two OA211x2 gates of 169 and 149 ps on long wires.

ECO and Vt stages
-----------------

The ECO stage (``7_eco.log``) started from -46.5 ps of setup at SS and
-37.6 ps of hold at FF on the flow constraints (64 setup and 51 hold
endpoints). It placed the usual leaf buffer at (165.564, 93.420) um, repaired
147 setup endpoints and inserted 630 hold buffers, with no delay cell: 1,194
new cells, 56 resized or moved, 2,514 nets changed, and an estimate of
+14.4 ps of setup at SS and +15.0 ps of hold at FF. It then routed all 80,054
nets again with no violation, in 63.2 min at a peak of 32.8 GB.

On the extracted wires ``flow-eco-report`` read -63.3 ps of setup at SS in
high on 102 endpoints, all on lane parse loops, where clean9 had lost 28 ps
between the estimate and the extracted figure. The worst path runs from tile
3 lane 0's ``offset[1]`` through its placement buffer ``place10133`` and the
repair's wire buffer ``wire14626`` into a NAND2x1 whose output wire takes
154 ps. Hold read +1.1 ps at FF in high and low and +4.8 ps in shift. The Vt
stage swapped 253 cells to SLVT in seven rounds (``7_eco_vt.log``)::

    ECO Vt before, flow constraints: slow setup -63.3 ps, hold 22.9 ps; fast setup 265.5 ps, hold -17.8 ps, 102 setup endpoints violated
    ECO Vt round 1, 223 cells swapped, flow constraints: slow setup -24.4 ps, hold 22.9 ps; fast setup 278.3 ps, hold -17.8 ps, 28 setup endpoints violated
    ECO Vt round 7, 0 cells swapped, flow constraints: slow setup -7.9 ps, hold 22.9 ps; fast setup 279.3 ps, hold -17.8 ps, 16 setup endpoints violated
    ECO Vt: 253 cells swapped to SLVT, 3.1 min

Round 7 found no cell left on the failing paths with an SLVT twin of the same
footprint, so 16 endpoints stay under zero.

.. table:: Slack of the final database in each sign-off mode (``flow-eco-report``, extracted, ps)

   ======  ==============  ==============
   Mode    SS setup, hold  FF setup, hold
   ======  ==============  ==============
   high    -7.9, +23.1     +279.3, +1.1
   low     +239.9, +23.1   +374.1, +1.1
   shift   +775.3, +32.2   +870.3, +4.8
   ======  ==============  ==============

The ECO stage and the Vt stage ended at 16:28 UTC, 1 h 43 min after the flow.

Sign-off run
------------

The sign-off run took 61 min, much of it beside the timed switching runs, and
ended::

    FAIL  slack        68 of 69 items passed, 2260 s
            fail setup/high/SS: -0.00789 ns (at least 0), g_tile[3].u_tile.g_lane[0].u_lane.offset[1]$_SDFFE_PP0P_/QN to g_tile[3].u_tile.g_lane[0].u_lane.stream[180]$_DFF_P_/D; 16 of 37721 endpoints miss, by 0.06588 ns in all
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 1216, recorded as 1192 (within 0.02)
            fail setup_slack_ns: -0.00789, recorded as 0.019187 (within 0.02)
    SIGNOFF FAIL finch_dec (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both failures are now rows of ``signoff/pending``. The record check compares
the run with ``runs/signoff.csv``, which still holds clean9's figures; no run
with ``--record`` was made on clean10.

.. table:: Sign-off figures of clean10 against clean9

   ==============================  ========================  ========================
   Item                            clean10                   clean9
   ==============================  ========================  ========================
   setup at SS                     high -7.9 ps (16          high +19.2 ps, low
                                   endpoints), low           +257.7 ps, shift
                                   +239.9 ps, shift          +788.4 ps
                                   +775.3 ps
   hold                            FF +1.1 ps in every       FF +3.5 ps in shift,
                                   mode; SS +23.1 ps         +5.8 ps in high and
                                                             low; SS +29.8 ps
   clock-pin slew at TT            worst 47.7 ps             worst 47.9 ps
   port registers                  38.7 ps at most           30.1 ps at most
   cells                           71,035 synthesized,       70,708 synthesized,
                                   77,780 placed; cell       76,737 placed; cell
                                   area 12,003 um2           area 11,925 um2
   routing                         654,455 um, 796,668       648,398 um, 794,900
                                   vias, 0 violations        vias, 0 violations
   DRC                             0 on 145 of 722 windows   0 on 145 of 722 windows
   IR drop                         1.50% on VDD (10.5 mV)    1.51% on VDD (10.5 mV)
   power                           107.6 mW                  107.6 mW
   equivalence, gate-level runs    passed; 24 of 24 items    passed; 24 of 24 items
   bench, coverage, mutants        18 of 18; 100% and        18 of 18; 100% and
                                   100%; 29 of 30 and        100%; 29 of 30 and
                                   19 of 20                  19 of 20
   crossings                       20 of 20 items            passed
   ==============================  ========================  ========================

.. figure:: ../doc/img/finch_dec_routed.png

   clean10's routed floorplan with the dclk tree's first four levels, drawn by
   ``flow/layout_picture.py --levels 4`` from the ECO stage's final DEF.

Project checks
--------------

The project's checks ran on the final database beside the sign-off run, and
the hand-off views after it. The RTL checks (``make switching`` and ``make
four-state``) ran on the RTL of ca916d8 while the flow was routing.

.. table:: Project checks on clean10

   ==============================  ======  ==========================================
   Check                           Result  Figure
   ==============================  ======  ==========================================
   flow-check-clocks               fail    dclk 364.1 / 117.7 ps in high, 377.8 /
                                           119.6 ps in low; fclk 313.3 / 92.1 ps;
                                           pclk 265.9 / 46.3 ps (pass); test_clk
                                           382.9 / 126.6 ps in shift
   check-floorplan                 pass    die aspect 2.0202, 52.43%, every macro,
                                           pin and scan rule
   check-vt                        pass    SLVT 5,845 of 85,989 instances, 6.8%
   scan-flush                      pass    16 chains, 17,043 flops, 1,288 cycles
   switching (RTL)                 pass    100 switches, shortest phase 500 ps,
                                           108 frames, no mismatch (65 s)
   switching-netlist-zero-delay    pass    100 switches, shortest phase 500 ps at
                                           ``u_dclk_or/Y``, 108 frames, no mismatch
                                           (second run: compile 1,649 s, simulation
                                           1,084 s; the first run's compile stopped
                                           at the check's 1,800 s limit while eight
                                           timed simulations and the sign-off run
                                           shared the machine)
   switching-netlist               fail    SDF delays, 100 switches a corner:
                                           shortest low phase 447 ps at SS and
                                           468 ps at FF at the quarter flip-flops
                                           (470 and 483 ps at ``u_dclk_or/Y``) in
                                           every high-rate cycle; 112 frames, no
                                           mismatch; fclk gate ENA setup -5.6 ps
                                           at SS in four resets (+1.5 ps at FF);
                                           3,055 s at SS, 3,116 s at FF
   four-state (RTL)                pass    four starts
   four-state-netlist              fail    normal, dpll stopped low and low rate
                                           pass; with dpll_clk stopped high
                                           ``strm_ready`` is unknown from
                                           495.118 ns (21 checks fail)
   handoff                         pass    GDS, LEF, netlists, SPEF, SDC, Liberty
                                           for high and low at SS and FF with early
                                           companions, switching result, manifest
   handoff-check                   pass    LEF 377.460 x 186.840 um, 263 pins;
                                           GDS 263 labels inside their pins; all
                                           twelve worst slacks equal the sign-off
                                           run's (setup -7.9 ps in high at SS)
   ==============================  ======  ==========================================

The clock trees read worse than clean9's (dclk skew 117.7 against 103.6 ps),
from the same causes (design review rows 28, 29 and 31), and the timed
switching run 7 ps shorter at SS at the flip-flops. The four-state netlist
check fails as before, only in the start that the specification excludes.

Not done
--------

- Setup at SS in high misses by 7.9 ps. The cause is the one records 16 and
  17 name: each lane's ``offset[1]`` drives one placement buffer of fanout 84
  and long wires behind it, and this route lost 78 ps there between the ECO's
  estimate and the extracted wires, against clean9's 29. A buffer tree on
  that net at placement, or a second copy of the ``offset`` register, was not
  tried, and no second ECO round was run.
- ``runs/signoff.csv`` was not rewritten, since clean10 does not pass, and no
  release run was made. Release 1.1 stays eco8, with the RTL before ca916d8.
- The stages were run by hand, not as one ``make signoff``, and the checks
  shared the machine, so the run times above are longer than an unloaded
  run's.
