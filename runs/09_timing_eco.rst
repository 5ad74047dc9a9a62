Timing ECO on the routed database
=================================

The sign-off run final-full2 left full2's routed database with four misses:
setup at SS in high (-56.9 ps on 85 endpoints into
``u_line_buffer.macro_write_data``), hold at FF (-8.2 ps, line-buffer scan
paths), hold at SS in shift (-3.0 ps on ``scan_in[13]``) and 70 pins over the
320 ps slew limit at SS. Six of the setup misses and the slew misses sit on
weak HB4xp67 hold cells from the clock-tree stage that drive long nets, and the
other 79 setup misses are lane parse-loop paths (run record 08). The ECO stage
(``flow/eco.tcl``, ``make flow-eco``) was rewritten to repair these on the
routed database and to route only the nets that the repair changes. The
repair, the legalization and the choice of nets work on full2. The detailed
routing of those nets does not fit in the memory that a run is given here, so
no repaired database was written, and repair stays off by default
(``ECO_REPAIR=0``).

How the stage works
-------------------

The stage reads ``6_final.odb`` and the SPEF that the final report extracted
from it (``ECO_INPUT``, by default the flow's results), once for each corner
(``read_spef -corner slow`` and ``-corner fast``), before the constraints, as
sign-off does. It repairs under the flow constraints, which time the
functional clocks and test_clk together with ``scan_en`` and ``test_mode``
free, so one pass covers the shift paths and both functional modes. On full2's
database these constraints reproduce sign-off's worst figures exactly: setup
-56.9 ps at SS, hold -8.2 ps at FF, 70 slew pins at SS. Untouched nets keep
their extracted parasitics (``est::set_parasitics_src detailed_routing``); the
nets that a repair changes are estimated from their global routes.

The commands, in order:

#. ``remove_fillers``, ``repair_design -slew_margin 10``, ``repair_timing
   -setup -setup_margin 10``, ``repair_timing -hold -hold_margin 10
   -setup_margin 10``. Hold endpoints left negative (RSZ-0064) get a delay cell
   in front of the endpoint (``insert_buffer -load_pins``, HB1xp67) where the
   setup slack is above 100 ps.
#. Unchanged cells are set ``LOCKED``; ``detailed_placement`` runs between
   ``global_route -start_incremental`` and ``-end_incremental
   -allow_congestion``; the locked cells are set ``PLACED`` again, and
   ``check_placement`` must pass.
#. A net is routed again when its pin list changed or one of its cells is
   new, resized or moved. Its wire is destroyed (``odb::dbWire_destroy``); all
   other wires stay. ``reports/7_eco_changes.txt`` lists the cells and nets.
#. ``detailed_route``. A pin without access point (DRT-1231) on an untouched
   net has that net's wire destroyed too, and the routing runs again (at most
   three times).
#. ``check_antennas``, a count of nets without wires (must be 0),
   ``filler_placement``, ``global_connect``, ``check_placement``, then
   ``6_1_fill.odb``. The final report and GDS follow (``do-6_report
   do-gds``), and ``make flow-eco-report`` reads the input and the result,
   each with its own SPEF, in every sign-off mode at both corners.

The log gives the slack before the repair and after it (changed nets on
global routes), the cells and nets changed, the nets routed again, the
routing violations, the run time and the peak memory.

Trials
------

All trials ran ``make flow-eco FLOW_THREADS=4`` on full2's database into a cache folder
each, with a watcher that stopped
openroad above 15 GB.

.. table:: Repair on full2 (trials t2 to t7, identical each time)

   ====================================  ===========  ==============
   Flow constraints                      Before       After repair
   ====================================  ===========  ==============
   setup, SS                             -56.9 ps     +10.6 ps
   hold, SS                              +9.2 ps      +10.4 ps
   setup, FF                             +252.3 ps    +252.3 ps
   hold, FF                              -8.2 ps      +10.0 ps
   slew pins over the limit, SS / FF     70 / 56      0 / 0
   endpoints violated, setup / hold      85 / 6       0 / 0
   ====================================  ===========  ==============

The "after" column counts the changed nets on their global routes, not on
extracted wires. ``repair_design`` found 27 slew violations, resized 16 cells
(the HB4xp67 hold cells on the line-buffer nets, to BUFx2) and inserted 12
buffers; setup repair found 5 endpoints and removed 5 buffers; hold repair
found 164 endpoints under the 10 ps margin and inserted 43 hold buffers. The
delay-cell step had nothing to mend. Legalization moved 194 cells, at most
35.7 um. In all, 178 new cells, 16 resized, 5 removed and 384 nets changed,
386 nets to route, out of 89,635. The repair took about 3 minutes after 3
minutes of reading (the constraints take 60 to 90 s, because the port budgets
time the design).

Detailed routing then failed on memory in every trial:

.. table:: Detailed routing of the 386 nets

   =====  ==============================================  ============================================
   Trial  Router set-up                                   Result
   =====  ==============================================  ============================================
   t1     repair with no guides loaded                    crash (signal 11) in ``repair_design``,
                                                          fixed by loading the guides
   t2     stock ``detailed_route``                        6.5 GB at the first pass, stopped at 15.6 GB
                                                          three minutes into it
   t3     as t5 with a coarser nearness test              stopped by hand (59,946 nets shown)
   t4     as t5, guides of the flagged nets kept          DRT-0218 (guide not connected) on the
                                                          flagged nets, before routing
   t5     wired nets away from the changed nets flagged   16.2 GB one minute into the first pass
          special (28,227 shown, 61,172 hidden)
   t6     as t5, passes one at a time, 3-cell workers     15.7 GB, and DRT-1231 on two untouched pins
                                                          (``u_in_fifo.memory[10][49]/D``, ``[1][49]/D``)
   t7     as t5, 30-cell workers                          11.9 GB at 10% of the first pass, stopped at
                                                          15.7 GB
   t8     as t7 at one thread                             stopped after 5 s in favour of t9
   t9     as t7, ``MALLOC_ARENA_MAX=1``                   pin access four times slower, stopped
   =====  ==============================================  ============================================

Neither flagging nets special nor the single passes brought the memory down,
so ``flow/eco.tcl`` keeps the stock ``detailed_route``. In every set-up the
router's memory grew by about 0.5 GB for each 1% of the
first pass, whatever the worker size and however many routed nets it was
shown, so the pass alone would need tens of GB. full2's own detailed route
peaked at 34.6 GB. Pin access and track assignment took 8 to 12 minutes
before the first pass.

Check of the default stage (t10)
--------------------------------

t10 ran ``make flow-eco`` with ``ECO_REPAIR=0``, the default, into
a cache folder: the stage read the database and both SPEFs, reported
slack, routed nothing and wrote the database again (4.2 minutes, peak 3.9 GB),
then the final report (9 minutes), the GDS and the reports in each mode. Its
figures equal the input's, as they must:

.. table:: t10, input and result alike (``make flow-eco-report``, two corners in one session)

   ======  =========  ========  =========  ========  ============
   Mode    Setup SS   Hold SS   Setup FF   Hold FF   Slew SS / FF
   ======  =========  ========  =========  ========  ============
   high    -56.9      +20.2     +252.3     -8.2      70 / 56
   low     +134.2     +20.2     +324.1     -8.2      70 / 56
   shift   +786.6     +19.9     +883.3     -13.3     70 / 56
   ======  =========  ========  =========  ========  ============

High, and low at SS, agree with final-full2. Low at FF (+324.1 against
+375.0) and shift hold (+19.9 and -13.3 against -3.0 and -8.2) do not. The
report now reads one corner a session, as sign-off does; in shift that gave
+18.8 ps at SS and -7.2 ps at FF (3 endpoints), still not sign-off's figures.
The hand-off check met the same difference in shift and traced it: sign-off
picks each port budget's reference register for each corner and reads a copy
of the clock-gate libraries with one clock-arc condition removed. The ECO
report reads the mode's SDC as written, so it does not match sign-off there. The stage's own repair timed full2 under the flow
constraints exactly as sign-off did in high (setup -56.9 ps, hold -8.2 ps,
70 slew pins).

Sign-off run so1 (``signoff run signoff/finch_dec.toml -j 4 -D
final=<t10>/results --only
slack,electrical,routing --out <so1>``, 20
minutes) ended ``SIGNOFF PARTIAL``: routing passed (0 violations, no opens or
shorts, 584,735 um of wire), and every slack and slew figure equals
final-full2's, among them setup -56.9 ps at SS in high, hold -8.2 ps at FF and
-3.0 ps at SS in shift, and 70, 35 and 56 slew pins at SS, TT and FF. So the
default stage passes the flow's database through unchanged.

Not done
--------

- No repaired database was written, so there are no extracted or sign-off
  figures after the repair, and the sign-off run on an ECO result was not
  made.
- The delay-cell step for hold endpoints that the repair leaves was never
  reached on full2 (the repair left none), so it is untested.
- The DRT-1231 retry was not exercised: t6 hit DRT-1231 but was stopped for
  memory before its retry.
- Routing the changed nets needs either a machine with the memory for the
  router's first pass (unknown, likely over 30 GB) or the held wires turned
  into fixed shapes (special wiring) for the routing, which was not tried.

Trial on full3 with more memory
-------------------------------

The stage ran again with ``ECO_REPAIR=1`` on full3's routed database at four
threads, with up to 40 GB free and a watcher that stopped it when less than
5 GB was left. The repair took the flow constraints to setup +10.7 ps and hold
+10.0 ps on global routes with 114 new cells, 1 resized and 1 removed, and 232
nets to route. The router's first pass then grew from 6.2 GB at its start to
32.6 GB at 20% of the die, when the watcher stopped it. The flow's own
detailed route of the whole block peaks at 33.6 GB (full4), so routing a few
hundred nets among kept wires costs more memory, not less, and the repair
stays off.

Changed nets routed in windows (trial)
--------------------------------------

Since the router's memory follows the number of its workers, not of the nets
it routes, the changed nets were tried in scratch sessions, with every other
wired net held as special wiring, and their wiring added back to the repaired
database. The stage's scripts for this are kept as
``patches/09_eco_route_windows.patch``, which applies to ``flow/eco.tcl`` of
commit 108366e and adds ``flow/eco_route.tcl``. They are not yet in the flow,
because no run has gone through the whole stage.

How the routing works
~~~~~~~~~~~~~~~~~~~~~

After the repair and the incremental global route, the patched ``flow/eco.tcl`` splits the
nets to route into groups of at most 60 neighbouring nets, by halving the set
across its longer side. For each group it writes a DEF of the repaired database
and the group's guides, and runs ``flow/eco_route.tcl`` in a separate OpenROAD
session:

#. The session reads the LEFs and the DEF. Every other wired net becomes
   special, with the shapes of its wire within 6 um of the group's guides as
   special wiring (shape type ``STRIPE``, so that the ends stay flush). The
   router checks new wires against them but never moves them. Supply shapes
   and cells further out are dropped.
#. The die and the gcell grid are cut to the box of the group's guides plus
   10 um, since the router builds a worker for every 7 x 7 gcells of the grid
   and its memory follows their number.
#. ``detailed_route`` runs three passes. A violation left after them has so
   far always been against a held wire. The session names the held nets in
   the violations, and pins without access point (DRT-1231).
#. It writes the DEF ``NETS`` section of the routed nets.

Back in the stage, a named net has its wire destroyed and joins the group, and
the group is routed again (at most three attempts). Otherwise the group's
wiring is encoded into the repaired database, so the next group sees it held.
``read_def -incremental`` cannot do this, as it reads only components and pins
(trial w3 ended with all 239 routed nets unwired). The stage then runs
``check_drc`` over each routed net's box plus 1 um, ``check_antennas``, the
count of nets without wires, ``filler_placement`` and ``check_placement``.

The scratch sessions run with jemalloc preloaded (``ECO_ROUTE_PRELOAD``, by
default the Debian library if it is there). glibc's allocator keeps the memory
of the router's finished workers: the same session over the whole die reached
9.7 GB after its first pass with glibc, and peaked at 7.4 GB with jemalloc.

Trials
~~~~~~

Each trial ran at four threads with a watcher that stopped it above 7.5 GB
between 07:00 and 09:40 UTC and above 15 GB otherwise.

.. table:: Routing the 232 changed nets of full3's ECO

   =====  ==============================================  =================================================
   Trial  Set-up                                          Result
   =====  ==============================================  =================================================
   s2     DEF session, all 87,688 wired nets held         9.7 GB after pass 0, 14.0 GB in pass 5 with 6
          (1.41 million shapes), whole die                violations left, stopped by hand
   s2b    as s2, only nets within 10 um held              9.1 GB at 80% of pass 0, stopped by hand
   s2c    as s2, jemalloc                                 7.4 GB at 40% of pass 0, stopped at 8.0 GB
   s2d    as s2c, far supplies and cells dropped          pin access 1.0 min (2.0 before), stopped at 8.3 GB
   s2e    as s2d, nets routed in 3 groups in one session  6.2 GB in group 1, stopped
   s2f    as s2e, gcell grid cut to each group            DRT-0218 in group 2 (guides lost their pins)
   s2g    as s2d, two threads                             7.4 GB at 40% of pass 0, stopped
   w2     one group, die and grid cut to its window       2.7 GB in passes 0 to 2, 5.8 GB in the
                                                          stubborn-tile passes, 2 violations kept
   w3     stage on step 1's database, 4 groups            routed, but no wire added back (see above)
   f1     ``make flow-eco``'s stage from the repository   see below
   =====  ==============================================  =================================================

In every trial the memory followed the number of workers of the pass, not the
number of nets or shapes: two threads or a third of the held shapes made no
difference, and a group of 58 nets over half the die took as much as all 232.
The violations left after the second pass were never cleared by the passes
after it, which doubled the memory (w2), so the sessions stop after three.

Results on full3
~~~~~~~~~~~~~~~~

The repair is unchanged (step 1, ``s1``, 4.9 minutes, peak 4.2 GB): 114 new
cells, 1 resized, 1 removed, 231 nets changed and 232 nets to route. The flow
constraints give:

.. table:: Slack of full3's ECO under the flow constraints

   ============================  ==========  ==============================
   Figure                        Before      After repair (global routes)
   ============================  ==========  ==============================
   setup, SS                     +5.3 ps     +10.7 ps
   hold, SS                      -5.7 ps     +10.6 ps
   setup, FF                     +311.4 ps   +311.4 ps
   hold, FF                      -7.1 ps     +10.0 ps
   endpoints violated, hold      6           0
   ============================  ==========  ==============================

Run f1 took the stage from the repository through the first three groups and
then stopped while adding group 3's wiring: the database keeps the escapes in
the name ``u_line_buffer.g_slot\[0\].g_half\[0\].u_ram.write_data\[194\]``,
and the wiring reader looked it up without them. The patch's reader tries the name
as written first. Run w6 repeats the routing with that fix on step 1's
database, with the stage's routing code unchanged.

.. table:: Scratch sessions of f1 (four threads)

   =============  =====  ==========  ==========  ========  =======
   Group/attempt  Nets   Window, um  Violations  Minutes   Peak
   =============  =====  ==========  ==========  ========  =======
   1/1            58     186 x 181   1           5.2       5.5 GB
   1/2            59     186 x 181   0           5.0       5.5 GB
   2/1            58     31 x 96     2           2.2       2.7 GB
   2/2            60     31 x 96     0           2.3       2.7 GB
   3/1            58     79 x 149    3           3.5       3.3 GB
   3/2            61     82 x 149    1           4.9       3.9 GB
   3/3            62     82 x 149    0           5.1       4.0 GB
   =============  =====  ==========  ==========  ========  =======

Run w6 routed all four groups with the fix, 239 nets in eight sessions, and
left no violation in any session. On the spliced database, ``check_drc`` over
the routed nets' boxes then reported 69 markers (``Lef58EolKeepOut`` on M3 and
``Corner`` on M2 among them), which were not traced: they may lie against held
wiring that a session left out, at the edge of a group, or be markers that the
router's own check does not count. No net was left without wires. The stage
took 51.2 minutes, with a peak of 7.8 GB, of which ``check_drc`` alone took the
session from 1.5 to 7.9 GB, as it reads the whole database into the router.

Seven held nets were routed again because the changed nets could not clear a
short against them (``_052986_``, ``_062911__copy6``, ``net20396``,
``_027760_``, ``net7618``, ``net9824``, ``_062958__copy18``). The stage's own
session stays at 4.2 GB while a scratch session runs, so the stage peaked at
9.9 GB. Group 1's window spans half the die because a few of its nets run that
far, and it sets the peak.

Not done
~~~~~~~~

- No clean run of the stage: f1 stopped at group 3 (fixed since), and w6
  ended with 69 untraced DRC markers on the routed nets. There is no antenna
  or ``check_placement`` result, no extracted slack after the ECO and no
  sign-off run. The slack before the ECO in each mode was measured (folder
  ``rep_before``), the slack after was not.
- The routing took about 35 minutes on full3 (seven sessions of 2 to 5
  minutes each in f1's first three groups), not well under 30. A separate
  group for the few long nets would keep the other windows small, and the
  per-group rerun could be limited to the box of the violation; neither was
  tried.
- The stage's total memory is its own session plus one scratch session, 9.9 GB
  in f1, over the 8 GB that other runs leave at times. The scratch session
  alone stays under 5.6 GB.
- The held wiring far from a group is left out of its session. The
  ``check_drc`` over each routed net's box is meant to catch a new wire that
  met one, and it has not run yet.
- ``ECO_REPAIR`` stays 0 in the flow until a whole run of the stage is clean
  and signed off.

Since then
----------

The stage now routes the whole block again from its guides after a repair,
which needs no more memory than the route stage, and the windowed routing was
not taken further (record 15).
