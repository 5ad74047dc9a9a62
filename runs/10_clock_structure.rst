Clock-tree structure on the centred floorplan
=============================================

The clock-tree stage was rebuilt around its own top and bottom levels and tried
on the placed database of the floorplan with the dclk mux 10 um west of
line-buffer column 0 (place-3, die 377.460 x 186.840 um). All trials ran the flow's
clock-tree stage on a copy of that ``3_place.odb`` at four threads; trials t1 to
t9 stopped before the timing repair, and f1 ran the whole stage with it.

What full2's tree showed
------------------------

Traced on full2's clock-tree database (placement estimate, SS), the tree was
551 ps of dclk insertion and 271 ps of skew, for four reasons:

- The source path took 144 ps to the mux output. The port's own BUFx4 drove
  94 um of wire to a root buffer beside the mux (50 ps, 100 ps of slew), which
  drove a second buffer next to it before the clock gate.
- The builder's H-tree put its east branch points inside the line-buffer
  columns, and they were moved back to x = 150 to 170 um. The east leaf
  clusters then hung on nets of 140 um, which ``-repair_clock_nets`` buffered
  (``wire10654``, ``max_length10652``): east registers arrived 90 ps late.
- Gated registers sat one clock gate behind free ones, 48 ps later on average
  (405 against 357 ps).
- Gate copies were split by count only, so some groups of 16 spanned 75 x
  78 um, with 284 ps of slew at the pin.

The new structure
-----------------

Every register and macro clock pin now hangs on exactly one leaf cell: a clock
gate copy, a leaf buffer for free registers, or a buffer beside each macro.
Leaf groups hold at most 16 pins within 30 um (width plus height) and never
span a line-buffer column. Leaf cells are grouped into taps of at most 80
within a region. A spine at the root's height carries a stop in each region
and 60 um column, chained outward from a root buffer beside the mux, and the
tree builder builds only the nets below the taps (``-clk_nets``). After the
builder, its root buffer on each tap net is folded into the tap, every leaf
cell is sized toward its tap's median arrival (clock gates are faster at a
smaller size, so the size is tried, not assumed), and delay cells in front of
the taps line up each tree's latest registers. Each clock port gets a BUFx16f
just inside the south edge, each test mux stands at the middle of its tree,
and every clock net is held out of the later repairs.

.. list-table:: Clocks at SS (insertion / skew, ps; TT slew: clock pins over 60 ps)
   :header-rows: 1

   * - Database
     - Parasitics
     - dclk high
     - dclk low
     - fclk
     - pclk
     - test_clk shift
     - TT slew
     - Hold cells
   * - full2 final
     - extracted
     - 470.9 / 236.6
     - 506.1 / 240.8
     - 319.9 / 137.1
     - 265.7 / 76.0
     - 570.0 / 247.9
     - 103 (256.5)
     - 7,992 + 6,149
   * - t3 (clock-tree stage, no repair)
     - placement
     - 367.5 / 86.2
     - 372.1 / 86.4
     - 317.2 / 80.6
     - 293.0 / 46.5
     - 375.7 / 91.2
     - 2 (91.9)
     - not run
   * - g3 (t3, global route, no repair)
     - global route
     - 371.4 / 92.7
     - 388.9 / 94.7
     - 323.9 / 83.8
     - 289.2 / 47.9
     - 392.6 / 106.4
     - 2 (65.3)
     - not run
   * - f1 (clock-tree stage as in the flow)
     - placement
     - 367.7 / 86.3
     - 372.3 / 86.6
     - 322.9 / 86.3
     - 293.0 / 46.5
     - 375.9 / 91.7
     - 2 (91.9)
     - 4,045
   * - f1r (f1, global route, no repair)
     - global route
     - 366.0 / 87.5
     - 383.9 / 89.5
     - 329.2 / 89.0
     - 294.7 / 51.6
     - 387.5 / 100.8
     - 2 (64.6)
     - not run
   * - f1g (f1, the flow's global-route stage)
     - global route
     - 365.7 / 88.8
     - 383.2 / 90.8
     - 329.4 / 88.1
     - 296.3 / 48.6
     - 388.2 / 95.4
     - 2 (64.3)
     - 4,045 + 6,254

full2's rows are the sign-off run's own clock check on extracted wires; every
other row is ``make flow-check-clocks`` on a SPEF written from the named
estimate (clock wires on M5), so the trials compare with each other and with
full2's clock-tree stage (551 / 271 ps on the same estimate), not with full2's
routed figures. The two TT slew misses are the dpll_clk leg flip-flops of the
mux (``u_dpll_sync_a``), which share the port net with the dpll clock gate.

The flow's clock-tree stage on f1::

    Clock leaves of dclk: 90 gates with 1001 copies, 286 leaf buffers, 12 macro buffers
    Clock trunk of dclk: root at (156.7, 93.6) um, 1389 leaf cells on 28 taps
    Clock taps of dclk: 28 taps, latest 375 ps at clock_tap_dclk_22, spread 104 ps before and 39 ps after
    fclk leg: 9 flip-flops from 88 ps to 311 ps against the middle of the fclk tree, 325 ps, 4 delay cells
    [INFO RSZ-0032] Inserted 4045 hold buffers.

Setup repair ended at +13.0 ps and hold repair at -3.3 ps on one endpoint
(``level3_before[7]/SI``); full2's stage placed 7,992 hold cells and ended at
-99.2 ps.

Trials that did not help
------------------------

- Sizing the taps to trim the last picoseconds (t6) made the alignment worse:
  a tap's size changes the load on its stop, which moves its siblings.
- Taps of 40 leaf cells (t5) gave the best skew at the clock-tree stage
  (82.1 ps) but 393 ps of insertion, since every stop then drove more taps.
- A stop for every column (t7) and letting the OR3x4 drive the spine without
  a root buffer (t4) were both slower.

.. figure:: img/f1_dclk_tree.png

   dclk tree of f1 at the clock-tree stage, seven levels from the mux, drawn by
   ``flow/layout_picture.py --clock dclk --levels 7``: the spine runs east from
   the mux through channels A and B, and the east strip's taps hang on the
   channel-B stop.

What is still open
------------------

- dclk misses both targets by about 20 ps of insertion and 6 to 13 ps of skew,
  and test_clk in shift by 26 to 43 ps and 12 to 26 ps. The west stop drives
  17 taps over a 104 x 143 um net (168 ps of slew at the far taps), and the
  east path runs root, two stops and a tap before the builder's cluster level.
  About 60 ps of the port-to-OR path (99 ps) is the port net, 91 um long and
  shared with the dpll leg flip-flops.
- fclk misses skew by 1 to 6 ps. Its mux leg flip-flops are lined up in the
  flow constraints, where the fclk tree reads later than in the sign-off
  constraints, so they end up as the latest fclk sinks.
- The global-route estimate reads up to 18 ps worse than the placement
  estimate (dclk in low, fclk); no extracted figure exists yet.
- ``make flow-trial-cts`` (``flow/trial_cts.tcl``) still builds the stock tree
  and does not run the new scripts.

Scan chains reordered by clock leaf (f1s2)
------------------------------------------

f1s2 ran the same clock-tree stage as f1 with ``flow/scan_restitch.tcl``
between the tree and the timing repair (record 08). The reorder took the
changes of leaf net along the chains from 12,042 to 2,174, and the hold repair
then had far less to do::

    Scan restitch: 16 chains, 16903 flops moved, leaf changes along the chains 12042 before and 2174 after
    [INFO RSZ-0046] Found 6240 endpoints with hold violations.
    final |       1 |    1900 |            0 |    +0.6% |  10.004 |   0.000 | g_tile[2].u_tile.u_pipe.blue_delay[1][73]$_DFFE_PN_/D
    [INFO RSZ-0032] Inserted 1900 hold buffers.

.. table:: Clock-tree stage with and without the reorder (placement estimate)

   ======  ==========================  ==========  ===============  ===========
   Trial   Endpoints under the margin  Hold cells  Hold after       Setup after
   ======  ==========================  ==========  ===============  ===========
   f1      10,048                      4,045       -3.3 ps (1)      +13.0 ps
   f1s2    6,240                       1,900       +10.0 ps         +13.0 ps
   ======  ==========================  ==========  ===============  ===========

f1s2 then ran the flow's global-route stage (four threads, 31 minutes against
f1g's 62 and full3's 77), with ``grt_finish.tcl``::

    [INFO RSZ-0046] Found 994 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1129 hold buffers.
    Global route after hold repair: setup WNS 1.2 ps, hold WNS 13.3 ps, 0 slew and 0 capacitance violations
    [INFO RSZ-0032] Inserted 10 hold buffers.
    Global route after timing repair: setup WNS 1.2 ps, hold WNS 15.0 ps, 0 slew and 0 capacitance violations

There was no overflow (14.36% of the resources). The hold cells of the two
stages come to 3,039, under the plan's 4,000, against f1g's 10,299 and full2's
15,246. The reorder does not touch the clock nets, so f1's clock figures stand
for f1s2.
