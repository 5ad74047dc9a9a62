Macro pins on the routing tracks, and the first routed database
===============================================================

Run route-1 took the design from synthesis to GDS in one pass of the flow, at
eight threads. It was the first run with the scan chains stitched at global
placement, the test-clock delay cells in the clock-tree stage, and two changes
made for it: the macros' pins on the routing tracks and dpll_clk in the flow
constraints' functional clock group.

Why detailed routing stopped
----------------------------

Every earlier attempt stopped on ``DRT-0255`` at the SRAM macros' pins. The
router's own log named the access point it started from::

    Failed to find a path between pin u_line_buffer.g_slot\[1\].g_half\[1\].u_ram.u_macro/rd_out[216] and source aps:
    ( 337 575 3 ) (Idx) / ( 227430 48972 ) (coords)

The macros were placed with ``place_macro -exact`` at positions snapped to the
row and site grid. A macro pin is a 24 nm square on M4, and the M4 tracks
repeat every 48 nm from y = 12 nm, so a line-buffer macro placed on a row
boundary had every pin centred 12 nm off its track, with the track along the
pin's lower edge. The coefficient macros were off by 6, 30 or 42 nm, except the
southern one. The access point in the log lies on the track along the pin's
edge, and from there the router found no legal path. Every column had the same
offset, which is why any column could fail.

Fix
---

The floorplan script now moves each macro, by less than one track pitch, until
its pins are centred on the M4 tracks in y and on the M5 tracks in x. The move
is southward, and in x toward the pin edge, so the back-to-back columns c1 and
c2 cannot overlap::

    Macro u_line_buffer.g_slot\[1\].g_half\[0\].u_ram.u_macro: pins moved -36 nm in x and -12 nm in y onto the M4 and M5 tracks
    Macro g_tile\[1\].u_tile.u_coef.u_macro: pins moved 10 nm in x and -42 nm in y onto the M4 and M5 tracks

The floorplan check now counts the macro pins off the tracks, in place of the
old rule that a macro stands on the placement grid. On the previous placed
database it reported all 5,024 signal pins of the twelve macros off the tracks;
on this run's placed database it reported none.

In the flow constraints, dpll_clk joined the functional clock group, so that
``test_mode``, which every sign-off mode holds constant, no longer reaches the
dpll leg's recovery checks from test_clk. That removed the -1,062 ps recovery
miss that the flow's repair had chased.

Flow figures
------------

The flow ran from synthesis to GDS in 2 h 07 min at eight threads (detailed
routing 1 h 03 min, peak 34 GB).

.. list-table:: Stages of route-1 (flow's own figures, SS for setup, FF for hold)
   :header-rows: 1

   * - Stage
     - Cells (legalizer count, no taps)
     - Setup WNS (ps)
     - Hold
     - Notes
   * - placement
     - 70,920
     - not recorded
     - not timed
     - utilization 50.95%, chains stitched: 17,030 flops in 16 chains of 191 to 1,125
   * - clock tree
     - 81,067
     - +0.4
     - -119.8 ps left after 5,393 hold cells
     - the hold left is shift capture between the pclk and dclk trees
   * - global route
     - 84,271
     - +2.1
     - +10.0 after 3,054 hold cells
     - overflow 0, antenna violations 0
   * - detailed route
     - 84,299 (sign-off's count)
     - -
     - -
     - 23,101 violations after the first pass, 0 after the seventh

Detailed routing finished with no violation and no ``DRT-0255``::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

Clock trees
-----------

``make flow-check-clocks`` on the routed database with its extracted SPEF, at SS:

.. list-table:: Clock insertion and skew (ps), limits 350 and 80
   :header-rows: 1

   * - Mode
     - Clock
     - Sinks
     - Insertion
     - Skew
   * - high
     - dclk
     - 15,735
     - 466.4
     - 234.5
   * - high
     - fclk
     - 1,134
     - 316.8
     - 220.3
   * - high
     - pclk
     - 194
     - 277.3
     - 90.2
   * - high
     - dpll_clk
     - 2
     - 74.7
     - 10.3
   * - low
     - dclk
     - 15,735
     - 517.0
     - 240.4
   * - shift
     - test_clk
     - 17,054
     - 558.6
     - 248.9

Against the global-route estimate of grt-1 (dclk 576 and 239 ps) the extracted
tree is 110 ps faster, but every tree except dpll_clk still misses. The causes
in the record of grt-1 stand: the source path, the east side of the dclk tree
behind the line-buffer columns, and the gate stage. The fclk skew is the
nine flip-flops of the dclk mux's legs, which sit on the bare fclk port.

Sign-off on the routed database
-------------------------------

The first ``signoff run`` with every check, on the flow's own ``6_final.odb``,
ended in ``SIGNOFF FAIL``. Placement, macros, grid, routing, DRC, LVS, size,
bench, coverage, mutants and the die-area goal passed. Five netlist checks
(rtl, structure, crossings, equiv, gatesim) and power and IR drop could not
run at all::

    ERROR: Cannot add cell `\test_clock_delay_0' because a signal with the same name was already created

The clock-tree stage had named the nets behind its nine test-clock delay cells
after the cells, which Verilog does not allow. The clock-tree script now names
them apart, and the ECO stage renames any net that shares an instance's name,
so this database could be used without another run of the flow.

Timing ECO
----------

The ECO stage (``flow/eco.tcl``, ``make flow-eco``) first ran as a repair
(eco-1): on the extracted wires it found -68.1 ps of setup and -5.9 ps of hold
under the flow constraints, resized 20 cells and added 745 hold cells and 7
slew buffers, which touched 3,804 nets. Detailed routing of those nets then
read guides for every net and counted 1,321,144 violations half way through
its first pass, against 23,101 at the end of the full route's first pass, so
the run was stopped. The likely cause is that ``global_route -start_incremental``
on a database read from disk rebuilt the guides of every net, which the router
then followed in place of the existing wires. The stage now only repairs with
``ECO_REPAIR=1``, and by default renames nets and writes the database again
(eco-2), which leaves every wire as routed. Its slack matched route-1 exactly
(-68.1 ps setup, -5.9 ps hold under the flow constraints).

Eco-2 still extracted the wires in its own session to report slack, and wrote
the database after that. Its GDS then failed LVS::

    fail gds/wires: 23 wires, vias or pins of the database are missing from the GDS: on M2 at 224.574 19.323 um, ...

The extractor rewrites the encoding of every wire (the DEF shrank from 104 to
63 MB with the same nets), and KLayout's DEF reader joins and drops some short
M2 segments of the new form. The flow's own final report writes the database
before it extracts, which is why route-1's GDS passed. The ECO stage no longer
extracts; its final report does. Eco-3 is eco-2 without the extraction, and is
the database that the final sign-off run judged.

The flow constraints used for route-1 had no dclk budget on the scan ports, so
the flow never saw the scan_in paths that miss setup in high and low. Those
budgets are now in the flow constraints, and the next full run will repair
them. Route-1 itself was built before that change, and before the clock-tree
script named its delay nets apart.

Shift constraints
-----------------

The sign-off run on route-1 also showed three faults of the shift constraints.
The dpll leg's crossing into fclk had no hold exception in shift, as it has in
the functional modes (-20 ps); the leg status flip-flops, which test mode holds
cleared through their asynchronous set, launched paths to ``ahb_hrdata`` (-310
ps); and the AHB reset copy is sampled from ``ahb_hresetn``, whose 1,100 ps
input delay on test_clk alone exceeds the 1,000 ps crossing bound (-657 ps).
The first two are fixed in the shift constraints (the crossing exceptions of the
functional modes, and case analysis on the two held flip-flops). A false path
on the third was tried, and the sign-off's ``constrained`` check then failed
because the crossing had no bound, so it was removed; that miss stays open, and
its fix is in the RTL (the copy's input held at 1 in test mode).

Final sign-off run
------------------

``signoff run`` with every check, in all three modes, on eco-3 (``-D
final=build/eco/results --record``) ended ``SIGNOFF FAIL`` with 24 checks
passed::

    SIGNOFF FAIL finch_dec (not signed off): 24 passed; failed: crossings, slack, clocks, electrical

.. list-table:: Sign-off on eco-3
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl, structure, gatesim
     - pass (gatesim: 24 of 24 items, the bench on the synthesized and the final netlist)
   * - placement, macros, grid, routing, drc, lvs
     - pass; 0 router violations, 570,687 um of wire
   * - power, ir
     - pass; 108.3 mW, 1.50% static drop (10.5 mV)
   * - slack
     - fail; setup -64.0 ps high, -61.8 ps low, -657.7 ps shift; hold -8.5 ps at FF
   * - clocks
     - fail; port arrival up to 167 ps from the mean, clock slew up to 136 ps at TT
   * - electrical
     - fail; 13 pins up to 327 ps against 320 ps
   * - crossings
     - fail; the output FIFO's toggle entry had been lost in an edit of the
       configuration, and is restored

A second run with the toggle entry restored and ``signoff/pending`` in place
(same database, no ``--record``) ended::

    SIGNOFF OPEN finch_dec (not signed off): 26 passed; open: slack, clocks, electrical

Crossings and the record check (figures within 2% of ``runs/signoff.csv``)
passed there. Everything that fails is in ``signoff/pending``. ``runs/signoff.csv`` holds the
run's main figures. Not run on this database: antenna (the kit has no rules),
and IR drop with real bump positions (sign-off fed each rail at its 17 M9
straps).
