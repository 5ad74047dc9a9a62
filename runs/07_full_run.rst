The first full run of make signoff from a clean checkout
=========================================================

Two clean clones of main ran ``make signoff FLOW_THREADS=8 CORES=8`` with
``build/`` linked to a cache folder. full1 (commit 9c9223d) stopped in the hold
repair at global route and was ended by the session's stop. Its databases up to
the clock-tree stage stayed, and a probe and a trial on them found the two
causes below. full2 (commit 305bb0d) carries both fixes.

full1: where it stopped
-----------------------

Synthesis to placement took 16 minutes, and the clock-tree stage 22. In the
clock-tree stage the nine fclk flip-flops of the dclk mux moved from 146 ps to
324 ps against the fclk tree's mean of 342 ps (two delay cells). Setup repair
ended at -48.3 ps on ``pclk_width_blocks[5]/SI``, the first scan input of the
pclk chain, and hold repair placed 8,172 cells and ended at -99.2 ps on
``load_block[216]/SI``, the first scan input of chain 1. Global route had no
overflow (12.79% of the resources) and setup repair ended at -50.9 ps, again on
``pclk_width_blocks[5]/SI``. Hold repair with the 25 ps margin found 15,546
endpoints; after 25 minutes and 4,841 cells it still read -86.5 ps on
``u_in_fifo.memory[7][61]/SI``, the first scan input of the fclk chain, and the
run was ended there.

Cause 1: the scan_in budget in the functional modes
---------------------------------------------------

A timing probe on full1's clock-tree database (placement estimate, FF) read
the two paths into ``u_in_fifo.memory[7][61]/SI`` from ``scan_in[3]``:

- shift, test_clk: hold -84.0 ps. The port's minimum delay counts from the
  test_clk register nearest the mean (370 ps), and the chain head is clocked
  96 ps later, so the repair has to add about 110 ps on the port's net.
- functional, dclk budget: the head is an fclk register, so the path is a
  crossing from dclk under the 1,000 ps bound (``set_max_delay
  -ignore_clock_latency``). The bound still counts the input delay, which
  starts at the dclk reference register's latency of 388 ps, so 500 ps of
  budget left 68.5 ps of slack. The hold repair could not add 110 ps without
  breaking this bound, and stopped on the endpoint.

The same crossing with the pclk chain's head gave the setup misses at
``pclk_width_blocks[5]/SI`` in the flow and the sign-off misses of up to 64 ps
on eco-3 (record 05). In the functional modes ``scan_en`` is 0 and the scan
ports carry no transfer; their budget only keeps them constrained. scan_in now
takes a quarter dclk period (250 ps) in ``high``, ``low`` and the flow
constraints, and scan_out keeps half a period. With it, the same probe after a
global route read 384 ps of slack on the bound.

Cause 2: the hold margin at global route
----------------------------------------

The same probe counted the register inputs under a given hold slack at FF
after a global route of full1's clock-tree database, before any repair there:

.. table:: Register inputs below a hold slack (FF, global-route parasitics)

   =========  ========
   Below      Inputs
   =========  ========
   0 ps          993
   5 ps        1,547
   10 ps       3,130
   15 ps       6,327
   20 ps      12,520
   25 ps      17,525
   =========  ========

Route-1 repaired to 10 ps and read -8.5 ps at FF after extraction on 36
line-buffer endpoints, so 18.5 ps would have covered its worst endpoint. 20 or
25 ps would double or triple the repair's work and cells again, on a design
already above 52% utilization (route-1: 53.30% routed), so the margin at global
route is now 15 ps. Endpoints that lose more than 15 ps from the global-route
estimate to the extracted wires stay open for the sign-off run to show.

Trial t1 ran the global-route stage alone (ORFS ``do-5_1_grt``, four threads) on
full1's clock-tree database with the new scan_in budget edited into its
constraints and the 15 ps margin: setup repair ended at +1.3 ps with no
violating endpoint, and hold repair fixed all 4,587 endpoints to +15.0 ps with
5,736 cells in 49 minutes, with no overflow after the repair.

full2
-----

full2 started at 18:13 UTC from a clean clone of 305bb0d, eight threads for
the flow and for ``signoff run``. Times and figures from its logs:

.. table:: full2 stages

   ======================  =========  ==============================================================
   Stage                   Minutes    Result
   ======================  =========  ==============================================================
   synthesis to placement  15         as full1 up to the placed database
   clock-tree stage        20         fclk leg 146 to 324 ps (mean 342 ps); setup repair from
                                      -348.6 ps (361 endpoints) to +7.2 ps; 7,992 hold cells, hold
                                      left at -99.2 ps on ``load_block[216]/SI`` (placement estimate)
   global route            62         no overflow (12.85% of the resources); setup repair from 146
                                      endpoints to +1.1 ps; hold repair of 4,731 endpoints to
                                      +15.0 ps with 6,149 cells in 47 minutes
   detailed route          56         0 violations after 54 minutes of routing
   fill, final report      11         flow estimate after routing: setup -56.9 ps at SS,
                                      hold -4.7 ps at FF
   ECO stage (renaming)    12         final database, GDS
   ``signoff run``         42         ``SIGNOFF FAIL``: 24 checks passed; failed crossings, slack
                                      and record; open clocks and electrical
   ======================  =========  ==============================================================

The flow from a clean checkout to GDS therefore takes 2 h 56 min at eight
threads, and the sign-off run 42 minutes more.

What the sign-off run of full2 found
------------------------------------

Against eco-3 (route-1's database):

- Setup in low and shift now passes. The scan_in misses are gone, and so is
  the shift miss of 658 ps from ``ahb_hresetn`` (the RTL change after freeze).
- fclk port skew passes: the leg flip-flops sit at the fclk tree's mean.
- Setup in high misses by 56.9 ps on 85 endpoints (1.614 ns in all), all into
  the line buffer's ``macro_write_data`` registers. The worst path runs from
  ``g_tile[0].u_tile.u_pipe.wr_tag[10]``; its last stage is a hold cell,
  ``hold11921`` (HB4xp67), that drives 20 fF of wire to the east half at
  382 ps of slew and 232 ps of delay. Global route repairs slew first and hold
  last, so nothing repaired the slew of the hold cells it placed on these long
  nets. The same nets give most of the 70 slew misses at SS (worst 384 ps).
- Hold at FF misses by 8.2 ps on 6 endpoints in high and low and 10 in shift,
  shift paths between ``macro_write_data`` registers. Hold in shift at SS misses
  by 3.0 ps on the pclk chain's first scan input.
- Clock slew at TT: 103 pins over 60 ps, worst 256.5 ps at a
  ``macro_write_data`` register, worse than route-1 (188 pins, worst 136 ps).
  dclk port skew: 93 ps against 50 ps at the last flip-flop of chain 15.
- Crossings failed on the entry for the scan chains' ends. The stitch picks
  each chain's last flip-flop from the placement, and full2's fclk and pclk
  chains end on ``u_underflow_sync.stage[0][1]`` and ``u_output.pix_data[5]``,
  where route-1's ended on ``u_in_fifo.wr_seen_hold`` and
  ``u_output.pix_data[55]``. The entry now takes every register into scan_out,
  which only the chains' last flip-flops reach.
- Record failed because the figures moved from eco-3's; the sign-off run below
  records them again.

Sign-off run final-full2
------------------------

With the crossing entry and the pending rows changed, ``signoff run`` ran again
on full2's final database with every check (``-j 8``, ``--record``, started at
21:57 UTC, 42 minutes) and ended ``SIGNOFF OPEN``: 25 checks passed, among them
crossings (20 of 20), equivalence, the bench on the final netlist, DRC, LVS,
IR drop and power; slack, clocks and electrical are open, each miss under its
pending row. ``runs/signoff.csv`` holds its figures.

.. table:: Slack of final-full2 (ps)

   ======  =========  =========  =========  =========
   Mode    Setup SS   Setup FF   Hold SS    Hold FF
   ======  =========  =========  =========  =========
   high    -56.9      +253.0     +20.2      -8.2
   low     +134.2     +375.0     +20.2      -8.2
   shift   +786.6     +883.3     -3.0       -8.2
   ======  =========  =========  =========  =========

The project's own checks, run by ``make signoff`` in full2 on the final
database and netlist:

- ``make flow-check-clocks``: FAIL in every mode. dclk 470.9 ps insertion and
  236.6 ps skew in high, 506.1 and 240.8 ps in low; fclk 319.9 and 137.1 ps
  (route-1: 317 and 220 ps); pclk 265.7 and 76.0 ps, which pass; test_clk 570.0
  and 247.9 ps in shift.
- ``make check-floorplan``: PASS, utilization 53.71% (cells and taps
  13,136 um2, macros 23,468 um2).
- ``make check-vt``: PASS, SLVT 6,220 of 95,642 instances (6.5%).
- ``make scan-flush``: PASS, 16 chains, 1,285 shift cycles, on the final netlist.
- ``make switching`` and ``make switching-netlist``: PASS, 100 switches, shortest
  phase 500 ps, 108 frames checked, on the RTL and on the final netlist.
- ``make four-state``: PASS in all four starts on the RTL.
- ``make four-state-netlist``: FAIL in all four starts on the final netlist,
  as on eco-3: ``pix_data`` reads unknown from about 2.16 us in the normal
  start, and each run stops at 20 errors. Not traced on this netlist.
- ``make handoff``: wrote all 12 views (GDS, LEF, netlist, scan chain list,
  SPEF, SDC of each mode, Liberty for high and low at SS and FF).

``make signoff`` ended at 22:54 UTC, 4 h 41 min after it started, with
``make signoff: failed: signoff clocks four-state-netlist``; its own sign-off
run is the one that failed crossings and record, and final-full2 above replaces
it.

A clean clone of 5e2bdc8 ran ``make ci`` (CORES=6, empty HOME) and passed in
26 minutes.

What the next run needs
-----------------------

- A slew repair after the hold repair at global route, or stronger hold cells on
  long nets, for the setup and slew misses into the line buffer.
- The clock-tree structure: dclk's source path, the east half behind the
  line-buffer columns and the gate stage (records 04 and 05).
- An ECO stage whose repair does not reroute the whole design (record 05), for
  the last hold misses.
