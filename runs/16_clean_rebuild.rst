Rebuild from a clean checkout, and a Vt-swap stage
==================================================

Release 1.1 (eco8, record 15) was made by running the ECO stage on full4's
routed database, so it had not been shown that ``make signoff`` rebuilds it
from a clean checkout. clean8 is that run. Its detailed route came out
slightly different from full4's, and after the ECO stage's full re-route a
lane's parse loop missed setup by 8.8 ps. A new stage after the ECO swaps LVT
cells on such paths for their SLVT twins; clean8w is clean8's ECO database
after that stage. The record also covers a probe of the ECO stage's
delay-cell step, which no run had exercised before.

clean8
------

``make signoff FLOW_THREADS=6 CORES=8`` ran on a clean clone of commit 5ac5760
with an empty build folder. During global route the clone was fast-forwarded
to 1bc900a, which changes only the ECO stage's script (the delay-cell
procedure below), so every flow stage ran on release 1.1's inputs and the ECO
stage on 1bc900a's.

Every stage up to the global route gave the same cells, masters, locations
and connections as full4 (compared net by net on ``4_1_cts.odb`` and
``5_2_route.odb``), and the clock-tree and global-route stages added the same
1,900 and 1,139 hold cells. The detailed router is not repeatable at six
threads: its first pass found 27,279 violations against full4's 27,172, and
the routed block has 647,766 um of wire against 647,728 um. That moved the
flow's final setup slack from -4.9 ps (full4) to +6.3 ps and the fast-corner
hold from -30.0 to -31.0 ps on the flow constraints.

.. table:: Stage times and peaks (six threads; the ECO's router at eight)

   =====================  =========  ===========
   Stage                  Time       Peak memory
   =====================  =========  ===========
   global placement       5:33       1.8 GB
   clock tree             12:00      2.5 GB
   global route           27:50      3.6 GB
   detailed route         59:41      33.2 GB
   final report           7:20       4.5 GB
   ECO stage              48.1 min   32.6 GB
   =====================  =========  ===========

The ECO stage repaired on the old guides as in eco8 (987 new cells: 985 hold
and slew buffers and the leaf buffer, plus one resized) and estimated +19.8 ps
of setup at SS. The whole block was routed again with no violation. On the
extracted wires, though, setup at SS in high was -8.8 ps on 15 endpoints,
all in lane 0 of tile 1 (``flow-eco-report``, log ``7_eco_report_after_high_slow``)::

    77   68.9   66.3   53.3 1055.0 v place7289/Y (BUFx10_ASAP7_75t_L)
     1    0.7   26.0  174.6 1229.6 v _087283_/Y (OA211x2_ASAP7_75t_L)
                              -8.8   slack (VIOLATED)

The path runs from the lane's ``offset`` register through two placement
buffers of fanout 84 and 77. In clean8 the wire and gate after each of them
take 126.3 and 174.6 ps; the same path in eco8 took 109.2 and 159.5 ps (its
second gate there is the SLVT twin) and had +23.5 ps. Most of the 32 ps is
the new route of those two long nets, which the repair, timing on the
previous route's guides, could not see. The sign-off run of ``make signoff`` then ended::

    FAIL  slack        68 of 69 items passed, 625 s
    SIGNOFF FAIL finch_dec (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of the command passed. Of the project's checks, the clock
check failed as on eco8 (dclk 350.0 / 103.6 ps in high, 374.5 / 106.7 ps in
low, fclk 311.2 / 90.8 ps, test_clk 378.7 / 110.0 ps), and floorplan, Vt
(8.0% SLVT) and scan flush passed. The run was stopped there, since the
remaining checks were run on clean8w.

Vt swap after the ECO (clean8w)
-------------------------------

Re-routing the whole block keeps the ECO within the router's memory (record
15), but its timing is only known once the result is extracted. The new stage
``flow-eco-vt`` (``flow/eco_vt.tcl``), which ``flow-eco`` now runs last, reads
the extracted database, takes every path under a setup margin of 5 ps on the
flow constraints, and swaps the LVT logic cells on it for their SLVT twins.
Twin cells share one footprint and pin layout, so no cell moves and no wire
changes. Flip-flops, latches, clock gates and clock cells are left alone. The
stage keeps the swaps only if hold at each corner does not get worse than
before or than 0 ps, and the final report then extracts the block again.

A first version read the margin in seconds where ``find_timing_paths`` takes
ps, so it acted as 0 ps: 26 swaps took clean8 to +3.2 ps with three paths
still under 5 ps. With the unit corrected (commit b8efb7c), the stage run by
``make flow-eco-vt`` on a copy of clean8's ECO results gave:

.. table:: Vt stage on clean8's ECO database (flow constraints, extracted)

   ========================  ==========  ==========
   Item                      before      after
   ========================  ==========  ==========
   setup at SS               -8.8 ps     +19.2 ps
   setup endpoints violated  15          0
   hold at SS / FF           +25.0 /     +25.0 /
                             -14.8 ps    -14.8 ps
   cells swapped             -           39
   stage time                -           1.9 min
   ========================  ==========  ==========

The flow constraints time every mode at once with test_mode and scan_en free.
Their -14.8 ps of hold at FF does not appear in any sign-off mode (clean8's
sign-off run read +3.5 ps at worst), and the stage left it as it was.

clean8w sign-off
----------------

The sign-off run and the project's checks ran on clean8w as ``make signoff``
runs them after its ECO stage (``signoff run -j 6 --record``, then the check
targets one by one).

.. table:: Sign-off figures, eco8 (release 1.1) against clean8 and clean8w

   ============================  ===============  ===============  ===============
   Item                          eco8             clean8           clean8w
   ============================  ===============  ===============  ===============
   verdict                       PASS, 28         FAIL (slack)     PASS, 28
   setup SS, high / low / shift  +9.1 / +256.2 /  -8.8 / +257.7 /  +19.2 / +257.7 /
                                 +787.2 ps        +788.4 ps        +788.4 ps
   hold FF, high / shift         +9.4 / +3.6 ps   +5.8 / +3.5 ps   +5.8 / +3.5 ps
   hold SS                       +30.3 ps         +29.8 ps         +29.8 ps
   worst clock-pin slew at TT    47.0 ps          \-               47.9 ps
   dclk port registers           26.2 ps          \-               30.1 ps
   placed cells, cell area       76,761,          76,737,          76,737,
                                 11,927 um2       11,925 um2       11,925 um2
   SLVT share                    8.0%             8.0%             8.0% (6,801)
   wire                          648,504 um       648,398 um       648,398 um
   IR drop, power                1.51%, 107.6 mW  1.51%, 107.6 mW  1.51%, 107.6 mW
   ============================  ===============  ===============  ===============

.. table:: Project checks on clean8w

   ==============================  ======  ==========================================
   Check                           Result  Figure
   ==============================  ======  ==========================================
   flow-check-clocks               fail    dclk 350.0 / 103.6 ps in high, 374.5 /
                                           106.7 ps in low; fclk 311.2 / 90.8 ps;
                                           test_clk 378.7 / 110.0 ps
   check-floorplan, check-vt       pass    52.32%, SLVT 8.0%
   scan-flush                      pass    16 chains, 1,285 cycles
   four-state-netlist              fail    dpll_clk stopped high only, strm_ready
                                           unknown from 512.118 ns
   switching-netlist               fail    shortest phase 454 ps at SS, 473 ps at FF;
                                           112 frames, no mismatch; fclk gate ENA
                                           setup -5.3 ps in four resets
   switching-netlist-zero-delay    pass    100 switches
   four-state and switching (RTL)  pass    RTL unchanged
   handoff, handoff-check          pass    twelve worst slacks equal sign-off's,
                                           model outputs up to 1.3 ps early
   ==============================  ======  ==========================================

The three failing checks are the rows of ``signoff/pending``, with the same
causes as on eco8. The ``runs/signoff.csv`` figures stay eco8's, since release
1.1 is eco8; clean8w's run wrote its own in its checkout.

Delay-cell probe
----------------

After its repair the ECO stage puts a delay cell in front of any hold endpoint
that the repair left below zero, where the setup slack allows. The step called
``insert_buffer -location``. We ran the stage's script up to its detailed
placement on eco8's routed database with the threshold set to 20 ps and the
repair commands left out, since a second repair on eco8 stops with RSZ-0074
(a net whose stored global route reaches one of its two pins). The first insertion crashed
in the same legalization that had stopped the leaf buffer in record 15::

    insert_buffer -buffer_cell ... -location "309.582 18.09" -buffer_name eco_hold_0 -net_name eco_hold_net_0
    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

The step now makes the cell and its net in the database, as the leaf buffer
already was, through one procedure that both use, and the detailed placement
that follows legalizes it. The threshold is ``ECO_HOLD_CELL_SLACK`` (0 ps by
default). The probe then ran to its end:

.. table:: Delay-cell probe (flow constraints, estimated wires on the new nets)

   ===============================  ===================================
   Item                             Result
   ===============================  ===================================
   database                         eco8, threshold 20 ps, no repair
   endpoints found                  one at FF, -15.3 ps
   cells placed                     3 HB1xp67, one per round, all in
                                    front of that endpoint
   hold after the step              +3.2 ps at FF, no endpoint violated
   detailed placement               legal, ``check_placement`` passed
   ===============================  ===================================

The threshold was given to ``find_timing_paths`` in seconds, where it takes
ps, so both probes worked to 0 ps, not 20 ps. That is why the step acted on
the one endpoint under zero only; the unit was corrected later (commit
b8efb7c), and the default threshold is 0 ps either way.

A second probe ran the stage as it stands, repair included, on full4's
database with the same threshold. The leaf buffer stood at the same point
as in eco8, (165.564, 93.420) um, and the repair ended on eco8's figures
(setup +10.4 ps at SS, hold +15.0 ps at FF on the flow constraints). No
endpoint was left under zero, so the step placed nothing. Without the repair, the same start stopped with signal 6 in
OpenSTA's edge table at the step's first timing query after the leaf buffer
was made. In the stage the three repair commands always run between the two,
and in eco8 and in the second probe the step's query after them ran.

Not done
--------

- No single ``make signoff`` has run every stage including the Vt stage:
  clean8w is clean8's ECO result with ``make flow-eco-vt`` run on it. Since
  the detailed router is not repeatable, such a run would not give clean8w's
  database either.
- The cause of clean8's miss, two placement buffers of fanout 77 and 84 in
  each lane's parse loop whose long nets move with the route, is not fixed
  at placement.
- A second ECO round on the ECO's own database stops in ``repair_design``
  with RSZ-0074. It was not investigated.
- No delay cell has been routed, extracted or signed off, since no full ECO
  run has left an endpoint for the step.
- Release 1.1 stays eco8, and its views and documents were not redone on
  clean8w.
