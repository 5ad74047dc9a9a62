Clock tree, global route and the first detailed routing
=======================================================

The placed design (place-2) was carried through clock-tree synthesis and
global routing in the flow, and detailed routing was tried four times on the
same global route. No routed database came out: every detailed-routing attempt
stopped on ``DRT-0255``. All runs used four threads.

Why the trial tree was slow
---------------------------

The trial tree after placement read 954 ps of dclk insertion and 443 ps of
skew. Traced on the tree itself, the causes were, in order of size:

- The tree builder counts every clock gate as a macro sink. It built the 90
  gates a tree of their own and then delayed the register tree to match it,
  with seven buffers (about 120 ps) between the mux and the register tree::

      [INFO CTS-0011]  Clock net "dclk" for macros has 90 sinks.
      [INFO CTS-0011]  Clock net "dclk_regs" for registers has 4077 sinks.

- Synthesis gives one gate to each enable, and single gates drove up to 864
  flip-flops spread over half the core.
- The macro clock pins were hung on register leaves up to 138 um away, with
  426 ps of slew at the pin.
- The path from the clock port through the mux takes 130 to 150 ps, against the
  plan's 80 ps, since the mux stands 95 um above the ports.

Fix
---

The clock-tree stage of the flow now models clock wires on M5, builds gates
and registers in one tree (``-no_insertion_delay``), splits each clock gate
into copies of at most 16 nearby flip-flops, gives each macro a clock buffer
fed at the level of the register leaves, reads the flow constraints again once
the tree is built, and repairs setup and hold with a 10 ps hold margin. Delay
cells on the test-clock inputs of the fclk and pclk test muxes bring their
trees to the dclk tree's latency in shift mode, which halved the hold cells.

.. list-table:: Clock insertion and skew, dclk in mode high (ps)
   :header-rows: 1

   * - Database
     - Parasitics
     - Insertion
     - Skew
   * - trial tree after placement
     - placement estimate
     - 954
     - 443
   * - cts-1 (clock-tree stage, first version)
     - placement estimate
     - 587
     - 253
   * - grt-1 (global route of cts-1)
     - global-route estimate
     - 576
     - 239
   * - clock-tree stage as now in the flow
     - placement estimate
     - 556
     - 250

The project's clock script (``make flow-check-clocks``) on grt-1::

    check_clocks high  dclk      15735 sinks  insertion  576.2 ps  skew  239.2 ps  FAIL
    check_clocks high  dpll_clk      2 sinks  insertion  106.1 ps  skew   13.0 ps  PASS
    check_clocks high  fclk       1134 sinks  insertion  336.5 ps  skew  225.3 ps  FAIL
    check_clocks high  pclk        194 sinks  insertion  301.4 ps  skew   92.8 ps  FAIL
    check_clocks low   dclk      15735 sinks  insertion  611.0 ps  skew  244.2 ps  FAIL
    check_clocks shift test_clk  17054 sinks  insertion  658.5 ps  skew  460.9 ps  FAIL

What still keeps the trees over the 350 ps and 80 ps targets:

- the source path of 140 to 160 ps;
- the tree arrives 100 to 150 ps later east of the line-buffer columns than
  west of them, so skew stays above about 150 ps without a trunk of its own for
  the east side;
- gated flip-flops arrive about 60 ps after free ones (one gate stage);
- the nine mux flip-flops on the bare fclk port set fclk's skew, because nothing
  delays them now.

Global route
------------

::

    [INFO GRT-0096] Final congestion report:
    Total          7835920        918265           11.72%             0 /  0 /  0
    [INFO RSZ-0094] Found 52 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 531 hold buffers.

There was no overflow, and the channels between the line-buffer columns needed
no blockage. With the global-route estimate, dclk setup was -64 ps at SS
(``u_in_fifo.rd_binary[0]`` to ``u_dispatch.row_number[3]``, a fanout of 67)
and hold at FF +9.7 ps on dclk and -56 ps on shift capture between trees. The
design had 85,945 cells (12,190 um2, 52.32% utilization, 6.1% SLVT).

Detailed routing
----------------

::

    [ERROR DRT-0255] Maze Route cannot find path of net fclk in worker of routeBox ( 135660 0 ) ( 139650 3990 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_line_buffer.g_slot\[3\].g_half\[1\].u_ram.read_data\[111\] in worker of routeBox ( 311220 31920 ) ( 315210 35910 ).

The clock pins stood half outside the die and off the M7 track grid; the
floorplan script now centres them on tracks inside the die, and on that
database no clock pin failed. The macro pins (24 nm squares on M4 at the
macros' west edges) failed in every column that the router reached, so the
cause lies in their escape. The likeliest candidate is the M5 strap pairs and
their via stacks 2 to 3 um from the pins, which a wider grid keep-out on the
pin side would clear; this is to be tried on a cut-down copy around one column
before the next full run. Detailed routing peaked at 28 GB on four threads.

Also found
----------

- In the flow constraints, test_clk is not exclusive with dpll_clk, so
  ``test_mode`` reaches the recovery checks of the dpll leg's synchronizers at
  -1,062 ps, which repair cannot fix.
- Hold repair for shift capture between trees padded one fclk-to-dclk crossing,
  which then missed its 1.0 ns bound by 42 ps; the test-clock delay cells should
  remove most of that padding.
