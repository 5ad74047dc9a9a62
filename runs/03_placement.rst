Placement and trial clock tree
==============================

The first placement of the whole design ran with eight lanes from synthesis to
detailed placement (``make flow-place``, four threads), and a trial clock tree
was built on a copy of the placed database (``make flow-trial-cts``).

Floorplan
---------

The outline is sized from the synthesized netlist at 52% utilization and an
aspect of 2.0::

    Floorplan: cells 9767 um2, scan growth 1241 um2, placed estimate 11669 um2, macros 23468 um2, taps 11573
    Floorplan: core 369.414 x 184.680 um at 52.0%, aspect 2.00
    Floorplan: 11 hard blockages on strips under 14 um
    Scan swap: 17030 flops to SDFH, 1 kept, 106 clock gates on scan_en

The plan puts the dclk mux at the middle of the core, but that point lies inside
line-buffer column c0. The mux stands instead at the centroid of the dclk
flip-flops among the pipes (x of about 140 um), with the clock ports below it
on the south edge. With the placer free to move it, the mux landed near the
register file and the trial tree read 255 ps from the dpll_clk port to the mux
output; fixed among the pipes, that fell to 127 to 132 ps.

Placement
---------

::

    Placed: die 373.734 x 189.000 um, core 369.414 x 184.680 um
    Placed: 79160 cells (taps included), 11290 um2, macros 23468 um2, utilization 50.95%, SLVT 6.3% of cells
    Placed: dpll_clk  WNS    870.4 ps  TNS        0.0 ps  0 failing endpoints
    Placed: fclk      WNS   -470.0 ps  TNS  -482909.0 ps  1142 failing endpoints
    Placed: dclk      WNS     -5.7 ps  TNS       -5.7 ps  1 failing endpoints
    Placed: pclk      WNS    793.3 ps  TNS        0.0 ps  0 failing endpoints
    Placed: test_clk  WNS    201.6 ps  TNS        0.0 ps  0 failing endpoints

Every failing fclk endpoint was a scan-enable pin, timed from ``scan_en`` on
test_clk against a 2 ns fclk capture that cannot happen, because test_clk
replaces fclk at the root of the fclk tree. The flow constraints now group fclk
with the clocks that test_clk replaces. In earlier scratch runs the one other
fclk miss was a port-to-port path from ``ahb_hresetn`` to ``strm_ready``
(-306 ps), which no layout can meet, so ``strm_ready`` now comes from
flip-flops. dclk's one miss (-5.7 ps) is within the -50 ps allowed at this
stage.

After those two fixes the placement was run again (place-2, same flow,
``strm_ready`` from flip-flops and the flow constraints' clock groups), and
every clock met setup at SS after placement::

    Placed: die 374.436 x 188.460 um, core 370.116 x 184.140 um
    Placed: 79080 cells (taps included), 11252 um2, macros 23468 um2, utilization 50.94%, SLVT 5.0% of cells
    Placed: dpll_clk  WNS    870.4 ps  TNS        0.0 ps  0 failing endpoints
    Placed: fclk      WNS    538.8 ps  TNS        0.0 ps  0 failing endpoints
    Placed: dclk      WNS     20.5 ps  TNS        0.0 ps  0 failing endpoints
    Placed: pclk      WNS    722.2 ps  TNS        0.0 ps  0 failing endpoints
    Placed: test_clk  WNS   6701.0 ps  TNS        0.0 ps  0 failing endpoints

Three synthesis settings were compared at placement on one RTL snapshot:

.. list-table:: Synthesis settings at placement
   :header-rows: 1

   * - Synthesis
     - Placed cells
     - Cell area (um2)
     - SLVT
     - dclk WNS (ps)
   * - stock adder map, generic ABC
     - 75,141
     - 11,091
     - 5.1%
     - -94.3
   * - no adder map, generic ABC
     - 78,721
     - 11,247
     - 4.0%
     - +83.8
   * - no adder map, no generic ABC
     - 79,334
     - 11,301
     - 8.4%
     - +68.1

The adder map stays off, since it costs about 180 ps on the pipes' adders.

Trial clock tree
----------------

::

    Trial tree dpll_clk  insertion  118.5 ps  skew   15.0 ps  meets 350 / 80 ps
    Trial tree fclk      insertion  370.8 ps  skew   80.4 ps  misses 350 / 80 ps
    Trial tree dclk      insertion  954.1 ps  skew  442.7 ps  misses 350 / 80 ps
    Trial tree pclk      insertion  320.7 ps  skew   58.0 ps  meets 350 / 80 ps
    Trial tree test_clk  insertion 2658.7 ps  skew 2443.1 ps  misses 350 / 80 ps

The dclk tree misses the plan by about 600 ps of insertion and 360 ps of skew.
About 130 ps is spent between the port and the mux output, the tree builder
balances the 106 gated branches only coarsely, and the line-buffer macros,
whose clock pins are taken off the tree and hung on the nearest ungated register
leaf, come about 170 ps after the latest register. A run without clock gates
read 739 ps and 193 ps for 25% more cell area, so the gating explains part of
the miss but not most of it. The tree's own settings (wire model, clustering,
root and trunk) are the next work, and the clock-tree stage of the flow is
built on that finding.
