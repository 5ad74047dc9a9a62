One ``make signoff`` from a clean checkout, every stage: clean9
================================================================

Record 16 left one run undone: ``make signoff`` from a clean checkout that
runs every stage in one go, the Vt-swap stage included. clean9 is that run,
on the head of main at the time, commit fc4c472, on a machine of the same
kind as before but newly set up, with an empty build folder.

Command and inputs
------------------

``make signoff FLOW_THREADS=6 CORES=8`` in a clean clone of fc4c472, with
``build`` a link to an empty folder. The run started at 23:36 UTC and took
5 h 27 min: the flow 2 h 4 min, the ECO and Vt stages with their reports
1 h 18 min, the sign-off run 32 min and the project checks 1 h 33 min. It
ended, as a run with open project checks must::

    make signoff: failed: clocks switching-netlist four-state-netlist

Those three are the rows of ``signoff/pending``; every other check passed.
A second sign-off run with ``--record`` on the same final database, in
another clone of the same commit, wrote ``runs/signoff.csv``, and a third
with ``--release`` applied the release bars (below).

Flow stages
-----------

The flow's closing table gives each stage's time, peak memory and the first
20 hex digits of the SHA-1 of its database, so that a later run can be
compared stage by stage:

.. table:: Flow stages of clean9 (six threads)

   ======================  =========  ===========  ====================
   Stage                   Time (s)   Peak (MB)    odb SHA-1 (first 20)
   ======================  =========  ===========  ====================
   1_2_yosys               79         457          4ec5b25b99b062f0890f
   2_1_floorplan           44         939          f15a38fbdbe624c3f20d
   2_4_floorplan_pdn       10         644          a35b010301906529fddd
   3_3_place_gp            305        1,848        d9e284d46e2f9ca5340a
   3_4_place_resized       114        1,057        6cc49c24cc1b8f08b7f6
   3_5_place_dp            125        1,357        59e26af4227898d95a42
   4_1_cts                 653        2,507        4fd76bc194bdb28f83fb
   5_1_grt                 1,572      3,669        9b982d99e4c3cf874845
   5_2_route               3,999      32,668       8a63c6b2c19b1d20f8c4
   6_1_fill                8          737          7c4c20b19d571855ea09
   6_report                471        4,434        \-
   all stages              7,444      32,668
   ======================  =========  ===========  ====================

The clock-tree stage added 1,900 hold cells and the global-route stage
1,139 (1,129 and 10), as in full4 and clean8. This time the detailed router
also gave clean8's figures: 27,279 violations after its first pass, 0 after
seven passes, 647,766 um of wire, and a final setup slack of +6.28 ps
on the flow constraints (clean8: 27,279, 647,766 um, +6.3 ps; full4: 27,172,
647,728 um, -4.9 ps). clean8's database is not on this machine, so the two
routes were compared by these figures only, not net by net.

ECO and Vt stages
-----------------

The ECO stage (``7_eco.log``) gave clean8's figures line for line: the leaf
buffer at (165.564, 93.420) um, no delay cell, 987 new cells, 1 resized,
1,968 nets changed, an estimate of +19.8 ps of setup at SS and +15.0 ps of
hold at FF on the flow constraints, 79,011 nets routed again with no
violation, in 49.5 min at a peak of 32.6 GB. On the extracted wires
``flow-eco-report`` read setup -8.8 ps at SS in high on 15 endpoints, the
lane parse loop of record 16. The Vt stage that ``flow-eco`` runs last then
swapped 39 cells in 1.8 min (``7_eco_vt.log``)::

    ECO Vt before, flow constraints: slow setup -8.8 ps, hold 25.0 ps; fast setup 318.4 ps, hold -14.8 ps, 15 setup endpoints violated
    ECO Vt round 1, 39 cells swapped, flow constraints: slow setup 19.2 ps, hold 25.0 ps; fast setup 318.4 ps, hold -14.8 ps, 0 setup endpoints violated
    ECO Vt: 39 cells swapped to SLVT, 1.8 min

.. table:: Slack of the final database in each sign-off mode (``flow-eco-report``, extracted, ps)

   ======  ==============  ==============
   Mode    SS setup, hold  FF setup, hold
   ======  ==============  ==============
   high    +19.2, +29.8    +318.1, +5.8
   low     +257.7, +29.8   +370.4, +5.8
   shift   +788.4, +38.7   +887.0, +11.4
   ======  ==============  ==============

Sign-off run
------------

The sign-off run of ``make signoff`` ended::

    PASS  slack        69 of 69 items passed, 450 s
    PASS  clocks       27 of 27 items passed, 781 s
    PASS  drc          3 of 3 items passed, 1692 s
    SIGNOFF PASS finch_dec: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

In the clone, outside the project's working folder, the command found no
locked limits to compare and gave ``lock`` as not applicable; ``signoff run
--only lock`` in the project's checkout passed it (2 of 2 items). The record
check compared the run's figures with release 1.1's ``runs/signoff.csv`` and
passed (16 of 16 items).

.. table:: Sign-off figures of clean9 (sign-off run of ``make signoff``)

   ==============================  ==========================================
   Item                            clean9
   ==============================  ==========================================
   setup at SS                     high +19.2 ps (lane parse loop, tile 3
                                   lane 1), low +257.7 ps, shift +788.4 ps
   hold                            FF +3.5 ps in shift (``pix_frame_start``),
                                   +5.8 ps in high and low; SS +29.8 ps
   slew                            none over 320 ps, worst 303.6 ps at SS
   clock-pin slew at TT            none of 17,049 over 60 ps, worst 47.9 ps
   port registers                  dclk 25.8 ps at most from the mean (FF),
                                   fclk 30.1 ps, pclk 7.5 ps, test_clk
                                   26.9 ps
   cells                           70,708 synthesized; cell area 11,925 um2
   routing                         648,398 um of wire, 794,900 vias, 0
                                   violations, 0 opens, nothing above M7
   DRC                             0 violations on 145 of 722 windows
   IR drop                         1.51% on VDD (10.5 mV), 1.49% on VSS
   power                           107.6 mW at the workload (TT, high)
   equivalence, gate-level runs    100 of 100 outputs proved; 24 of 24 items
   ==============================  ==========================================

Each figure that record 16 gives for clean8w recurs here, but for the
port-register figure below, so the one run rebuilt the database that clean8
and the Vt stage had made in two steps, as far as these figures show. Record 16 gave 30.1 ps as clean8w's dclk port-register
figure. On clean9 30.1 ps is fclk's figure and dclk's is 25.8 ps, so record
16's figure was most likely fclk's; clean8w's report is not on this machine
to check.

.. figure:: img/clean9_dclk_tree.png

   clean9's routed floorplan with the dclk tree's first seven levels, drawn
   by ``flow/layout_picture.py --levels 7`` from the ECO stage's final DEF.

Project checks
--------------

``make signoff`` then ran the project's checks on the final database, one
after another:

.. table:: Project checks on clean9

   ==============================  ======  ==========================================
   Check                           Result  Figure
   ==============================  ======  ==========================================
   flow-check-clocks               fail    dclk 350.0 / 103.6 ps in high, 374.5 /
                                           106.7 ps in low; fclk 311.2 / 90.8 ps;
                                           pclk 275.9 / 54.1 ps (pass); test_clk
                                           378.7 / 110.0 ps in shift
   check-floorplan                 pass    die aspect 2.0202, 52.32%, every macro,
                                           pin and scan rule
   check-vt                        pass    SLVT 6,801 of 84,946 instances, 8.0%
   scan-flush                      pass    16 chains, 17,030 flops, 1,285 cycles
   switching (RTL)                 pass    100 switches, shortest phase 500 ps,
                                           108 frames, no mismatch
   switching-netlist-zero-delay    pass    100 switches, shortest phase 500 ps at
                                           ``u_dclk_or/Y``, 108 frames, no mismatch
                                           (Verilator compile 874 s)
   switching-netlist               fail    SDF delays, 100 switches a corner:
                                           shortest low phase 454 ps at SS and
                                           473 ps at FF at the quarter flip-flops
                                           (472 and 485 ps at ``u_dclk_or/Y``) in
                                           every high-rate cycle; 112 frames, no
                                           mismatch; fclk gate ENA setup -5.3 ps
                                           at SS in four resets (0.1 ps at FF);
                                           1,892 s at SS, 1,956 s at FF
   four-state (RTL)                pass    four starts
   four-state-netlist              fail    normal, dpll stopped low and low rate
                                           pass; with dpll_clk stopped high
                                           ``strm_ready`` is unknown from
                                           495.118 ns (21 checks fail)
   handoff                         pass    GDS, LEF, netlists, SPEF, SDC, Liberty
                                           for high and low at SS and FF with early
                                           companions, switching result, manifest
   handoff-check                   pass    LEF 377.460 x 186.840 um, 261 signal
                                           pins; GDS 263 labels inside their pins;
                                           all twelve worst slacks equal the
                                           sign-off run's; model outputs up to
                                           1.3 ps early (``ahb_hrdata[4]``), inputs
                                           0.0 ps off at the check's 0.1 ps step
   ==============================  ======  ==========================================

dclk, fclk and test_clk read as on clean8w; pclk reads 275.9 / 54.1 ps
against eco8's 275.1 / 52.5 ps. The timed switching run reads as on
clean8w, from the same duty-cycle distortion (record 12). The four-state
netlist check fails in the start that the specification excludes, at
495.118 ns as on eco8 (record 16 gave 512.118 ns for clean8w).

Recording and release runs
--------------------------

``signoff run -j 6 -D final=<clean9's ECO results> --record`` in a second
clone of fc4c472 gave ``SIGNOFF PASS`` (27 passed; the record check does
not apply to the run that writes the record) in 39 min and wrote the
figures that ``runs/signoff.csv`` now holds. They differ from eco8's in
cell area (11,925.3 um2), hold slack (+3.534 ps), power (107.598 mW), setup
slack (+19.187 ps) and wire (648,398 um). ``signoff run -j 6 ... --release``
on the same database, with that record in place, then gave ``SIGNOFF PASS``
in 41 min: 28 checks passed, the record check among them, and ``lock`` not
applicable in the clone as above.

Not done
--------

- The detailed router repeated clean8's figures here, but full4 at the same
  thread count did not, so a later run may still route differently. The Vt
  stage closes a loss like clean8's only as far as SLVT twins on the failing
  paths recover it.
- The parse loop's two placement buffers of fanout 77 and 84 are still the
  cause. In clean9's placement each lane's ``offset[1]`` drives one BUFx10
  (``place10108`` in tile 1, lane 0), the buffer of fanout 84 on the path
  that missed in clean8; a tree there or a second copy of the register
  would remove it. Neither was tried.
- Release 1.1 stays eco8. Its views, integration notes and verification
  tables were not redone on clean9.
