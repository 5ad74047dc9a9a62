Reset copy, frozen outline and clock-tree trials after route-1
=============================================================

After the sign-off run on eco-3, four changes were made for the next full run
of the flow, and the clock-tree stage was tried again on route-1's placed
database. No full run was made: the clock-tree trials stopped in their timing
repair, for a cause that is still open (below).

RTL change after freeze
-----------------------

Reason: the sign-off run on eco-3 missed setup in shift by 658 ps from
``ahb_hresetn`` to the dclk mux's AHB reset copy, a crossing into fclk bounded
to 1,000 ps whose port budget of 1,100 ps on test_clk exceeds the bound by
itself (record 05). The copy's input is now ``ahb_hresetn | test_mode``
(``rtl/finch_clock_mux.sv``). In test mode the copy therefore stays released:
test_mode already holds the dpll leg cleared, and the dclk domain takes its
reset from ``dclk_rst_n`` alone. Case analysis on test_mode removes the path in
shift.

Run on the changed RTL: ``signoff run --only lock,design,bench`` (18 of 18 bench
items), ``make four-state`` (PASS in four starts), ``make switching`` (PASS),
and ``make ci`` on a fresh clone (bench, coverage and mutants, the flow through
global placement, the early sign-off and the floorplan rules; result in the run
table). No routed database has been built from this RTL, so the sign-off
figures of eco-3 still come from the frozen RTL.

Frozen outline
--------------

The flow sized the core from the synthesized netlist. With the changed RTL the
same sizing gave a core of 370.278 x 184.140 um in the CI run, 0.162 um wider
than the one recorded at freeze, which would have broken the ``die_area_um2``
goal. The floorplan script now takes the frozen core (``FLOORPLAN_CORE_WIDTH``
370.116 and ``FLOORPLAN_CORE_HEIGHT`` 184.140 in ``flow/config.mk``), reports
the sized one beside it, and stops with ``FLW-0912`` on an outline off the site
and double-row grid; a run with a width of 370.1 um stopped there.

Repair margins at global route
------------------------------

``flow/grt_margins.tcl`` raises the hold margin of the repair at global route
to 25 ps (route-1 repaired to +10.0 ps there and read -8.5 ps at FF after
extraction), and ``SLEW_MARGIN`` = 10 makes repair_design aim 10% under the
320 ps limit (route-1 missed it by up to 7 ps). Neither has run in a flow yet.

fclk leg flip-flops
-------------------

The nine fclk flip-flops of the dclk mux hang on the fclk port's own net and
were clocked 170 ps ahead of the fclk tree's mean (port skew 167 ps against
100 ps in eco-3). The clock-tree script now puts delay cells on their clock
until they are within 30 ps below the tree's mean. While it reads that mean it
holds the fclk test mux in its functional leg on the mux's own select inputs,
because a first version, which read the arrivals unheld, took test_mode's
arrival as data through the mux's select (a mean of 2,600 ps) and added twenty
cells. In trial e4 it moved the nine flip-flops from 148 ps to 325 ps against
a mean of 344 ps with two cells (placement estimate, SS).

Clock-tree trials
-----------------

Each trial ran the flow's clock-tree stage at four threads on route-1's placed
database (``3_place.odb``).

.. list-table:: Clock-tree trials (first line of the stage's timing repair)
   :header-rows: 1

   * - Trial
     - Change against route-1's stage
     - Setup endpoints, WNS
     - Hold endpoints
     - End
   * - route-1
     - none (the stage as it ran in route-1)
     - 292, -209.8 ps
     - 18,622
     - 5,393 hold cells, stage complete
   * - e1
     - fclk leg delay, present flow constraints
     - 3,121, -877.4 ps
     - 44,100
     - RSZ-0060 (buffer limit) after 16,176 hold cells
   * - e2
     - as e1, clusters of 20 sinks within 25 um, gate copies of 12
     - not read
     - 43,854
     - RSZ-0060 after 16,346 hold cells
   * - e3
     - none in the script (the committed one), present flow constraints
     - 3,121, -877.4 ps
     - 44,101
     - stopped by hand in hold repair
   * - e4
     - fclk leg delay, flow constraints of the commit before route-1
     - 3,119, -877.4 ps
     - 44,100
     - stopped by hand in hold repair

The trees that the builder made were the same in every trial as in route-1
(same CTS summary lines, clock gate copies and test-clock delay cells), and e3
and e4 start from the same worst slack, so neither the fclk leg delay nor the
change of the flow constraints since route-1 causes the difference. Trial e6
(as e3, eight threads, stopped before the repair to report paths) gave the same
figures, so the thread count does not either.

Cause
-----

e6's report showed the worst path launched by dclk_test and captured by pclk
(``u_out_fifo.memory[4][64]`` to ``u_out_fifo.rd_binary[4]``, -877.4 ps), a
pair that the flow constraints declare logically exclusive once the tree is
built. The constraints that OpenSTA held then, written out, were the same as
route-1's. A separate session on route-1's clock-tree database showed the
difference: reading the flow constraints with the tree built into a fresh
session, the path is timed only as the dclk to pclk crossing (+464.3 ps), while
timing the design once with the placement constraints and then reading the flow
constraints again, as the clock-tree stage does, gives the dclk_test to pclk
path at -878.5 ps. OpenSTA then leaves dclk_test out of the clock group.
``unset_clock_groups`` is not available in this OpenROAD build, so the flow
constraints now repeat the exclusion as false paths between dclk_test and the
functional clocks; in the same session test the path was then gone and the
worst setup slack was -108.5 ps. Why route-1's own clock-tree stage was not
hit is not known.

Trial e7 ran the committed clock-tree stage (fclk leg delay, present flow
constraints with the false paths) at eight threads on the same database. Its
repair started from 293 setup endpoints at -209.8 ps (``_117165_/ENA``) and
18,621 hold endpoints, route-1's figures, and its setup repair ended at
-58.0 ps on one endpoint (``pclk_width_blocks[1]`` scan input from scan_in,
whose dclk budget route-1's constraints did not have). The fclk leg delay moved
the nine flip-flops from 148 ps to 325 ps against the tree's mean of 344 ps.
The stage then added 7,234 hold cells (route-1: 5,393) and left -119.8 ps of
hold on shift capture into the output FIFO's pointer synchronizer, as route-1
did; where the 1,841 further hold cells went was not traced.

The project's clock script, run on e7's clock-tree database with placement
estimates (SS, mode high; the committed script reads extracted parasitics, so
these are not its figures), against the same reading of route-1's clock-tree
database:

.. list-table:: Clock insertion and skew at the clock-tree stage, placement estimate, SS, high (ps)
   :header-rows: 1

   * - Clock
     - route-1
     - e7
   * - dclk
     - 539.9 / 264.0
     - 539.9 / 264.0
   * - fclk
     - 361.8 / 235.6 (earliest: the AHB reset copy)
     - 352.5 / 123.7
   * - pclk
     - 326.6 / 101.0
     - 326.6 / 101.0
