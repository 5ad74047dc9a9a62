Outline at 2:1, the mux at the middle of the tree, and repair after hold repair
==============================================================================

Three changes came out of full2's sign-off run and a review of its outline. We
judged each on a cut of the flow before the full run full3 took all of them.

Outline
-------

full2's die of 374.436 x 188.460 um has an aspect of 1.987:1. The die is the
outline that the LEF abstract gives to integration, and the 2.16 um margins take
the core's 2.01 below the 2:1 that the outline needs. The core is now 373.140 x
182.520 um in a die of 377.460 x 186.840 um (2.02:1, 70,525 um2, under the
locked ``die_area_um2`` of 70,567 um2), and the floorplan check holds the die's
aspect instead of the core's::

    full2 (eco/results/6_final.odb):
    FAIL  die 374.436 x 188.460 um, aspect 1.9868 within 2.0 to 2.5, long side west to east
    place-3 (3_3_place_gp.odb):
    PASS  die 377.460 x 186.840 um, aspect 2.0202 within 2.0 to 2.5, long side west to east
    PASS  utilization 50.99% (cells and taps 11259 um2, macros 23468 um2) within 52 +- 2

place-3 is ``make flow-place FLOW_THREADS=8`` on the new outline. The sizing
script, which now aims at a core aspect of 2.04, reports 373.518 x 182.520 um
for the frozen netlist, so the held core is within one site column of what it
would choose.

dclk mux position
-----------------

The mux, which is the dclk tree's root, stood at the centroid of the dclk
flip-flops (x = 140 um). The sinks reach from the lanes at the west edge to the
output FIFO at the east edge, so the east-most ones were 230 um away against
138 um for the west edge, and the east half arrived 100 to 150 ps late in full2
(dclk 471 ps of insertion and 237 ps of skew). In full2 the tree builder also
put the root buffer ``clkbuf_0_dclk`` at x = 210.5 um, in channel A, so the
trunk ran 80 um east from the mux and back west to the four second-level
buffers at x = 147 um. The mux now stands 10 um west of line-buffer column 0,
at x = 164.6 um in place-3, and the clock ports below it on the south edge.

Repair after the hold repair at global route
--------------------------------------------

ORFS repairs slew and capacitance at global route before it repairs timing, so
the hold cells of that stage's repair (6,149 in full2) are never checked for
slew. ``flow/grt_finish.tcl``, the stage's new POST hook, repairs slew and
capacitance again, then setup, then hold, each time with an incremental global
route. It does not by itself cure full2's worst slew and setup misses. A probe
on full2's databases found that 79 of the 85 setup misses at SS are lane
``stream`` registers fed from ``offset`` (the parse loop, worst -42.3 ps, no
hold cells), and that the six into the line buffer's write-data registers each
pass two HB4xp67 hold cells placed at the clock-tree stage. The worse of the two
(``hold11921``) stands 53 um from its driver and drives the rest of the
crossing, about 20 fF at 382 ps of slew at SS, which the global-route estimate
read under the limit. Those cells are there because of skew (see the hold
analysis below), so the clock tree is their fix.

Trial grt-post loaded full2's global-route database, routed it again and ran
the hook (four threads, 15 minutes)::

    Global route after hold repair: setup WNS -4.6 ps, hold WNS -45.1 ps, 14 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 11 nets.
    Global route after slew repair: setup WNS 2.8 ps, hold WNS -55.1 ps, 4 slew and 0 capacitance violations
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1028 hold buffers.
    Global route after timing repair: setup WNS 2.8 ps, hold WNS -0.7 ps, 4 slew and 0 capacitance violations

The four slew violations left are on clock nets (``clkbuf_leaf_147_dclk/A``,
two macro clock buffers' inputs at up to 353 ps, and one scan_out buffer),
which signal repair does not touch. The routes of a second global route differ
from the stage's own, so the trial's hold figures, read on the same database
with new routes, start 45 ps worse than the stage's own end (+15.0 ps) and are
not a measure of the stage. What the trial shows is that the hook clears every
signal-net slew violation that the hold repair left and keeps setup positive.

Scan chains by clock leaf
-------------------------

The chains are stitched by position at global placement, before the tree
exists, so neighbours on a chain often hang on different leaf nets.
``flow/scan_restitch.tcl`` reorders each chain once the tree is built: the
flops of one leaf net follow each other, the leaves follow in the order of
their mean position on the placed chain, and each chain keeps its flops, its
ports and its synchronizer runs. On full2's clock-tree database it took the
changes of leaf net along the chains from 11,830 to 1,874, and the scan-shift
simulation (``tests/scan/run.sh``) on the restitched netlist passed all 16
chains in 1,285 cycles with no wrong bit.

Hold repair in full2 by class and cause
---------------------------------------

full2 placed about 9,100 hold cells at the clock-tree stage (the database holds
9,106 ``hold*`` cells, the stage's log says 7,992, and the difference was not
explained) and 6,149 at global route, against the plan's 4,000. A probe on
full2's databases took every hold cell out of the clock-tree database and timed
it again at both corners with placement parasitics, routed the same database
globally to read the slack that the global-route repair saw, and shared each
hold cell among the repaired endpoints in its fanout. Skew is the capture clock
arrival less the launch arrival, after common-path pessimism.

.. table:: Hold cells and repaired endpoints by class (full2)

   ==================  ==========  ==============  ==========  ==============  ==================  ==================
   Class               Cells, CTS  Endpoints, CTS  Cells, GRT  Endpoints, GRT  Skew, CTS (median   Skew, GRT (median
                                   (under 10 ps)               (under 15 ps)   / 90th, ps)         / 90th, ps)
   ==================  ==========  ==============  ==========  ==============  ==================  ==================
   QN to SI in chain   5,346       6,823           3,773       3,196           110 / 145           81 / 119
   Functional D        2,686       5,771           2,130       1,126           178 / 351           115 / 195
   Macro inputs        1,018       1,611           142         193             101 to 264 (by      111 to 152
                                                                               macro type)
   ==================  ==========  ==============  ==========  ==============  ==================  ==================

Every register and macro endpoint under its stage's margin would pass with no
skew (12,590 of 12,594 register endpoints and all 1,611 macro endpoints at the
clock-tree stage, 4,320 of 4,322 and all 193 at global route). With skew held
to 30 ps, 11,588 of the 12,594 register endpoints would need no repair at the
clock-tree stage. The macros are clocked late, not early: at FF their clocks
arrive 100 to 140 ps after their registers in the final database, and the
clock-tree estimate of 180 to 320 ps over-repaired them (median hold slack on
the 2,048 line-buffer write-data pins +59.6 ps at FF). At global route 4,149 of
the 4,527 endpoints under the margin already had positive slack, so most of
that stage's cells paid for the 15 ps margin. The cause of nearly all of the
hold cells is therefore the tree's skew, and the chain order, which puts chain
neighbours on different leaves, is the second.

The same probe found the write-data registers of pair 1 mostly in channel B
(201 of 256), but only 159 of pair 0's in channel A; 97 sit 38 um west of
column c0. The pipes' ``assembly`` and ``wr_data`` registers (1,792 flops)
gather at one spot beside channel A, so the pipe-to-register nets are short
(median 1.8 um for ``wr_data``), and pair 1's bus crosses columns c1 and c2 as
the nets from its write mux to the registers (median 77 um, 18.4 mm in all).
