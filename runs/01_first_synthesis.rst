First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner with eight lanes, as a first
size check before any other flow work depended on it. Yosys reported::

    71635 3.29E+04 cells
    Chip area for module '\finch_dec': 32945.579100

That is 71,623 standard cells and the twelve macros, with about 17,000
flip-flops. The macros take 23,468 um2, so the cells take about 9,480 um2. The
plan estimated 50,000 placed instances, and the locked ceiling is 100,000.

The lane count sets the size, but it also sets the throughput: each lane gives
one quarter pixel a dclk cycle (32 pixels in 128 cycles), so eight lanes give
the 2.0 pixels a cycle that the throughput goal of 2,000 pixels a kilocycle
needs. Six lanes would save one tile (two lanes, a pipe and a coefficient
macro, about 14,000 cells) and come nearer 50,000 instances, but they would
decode only 1.5 pixels a cycle and miss the goal by a quarter. We therefore keep
``LANES`` = 8 and twelve macros, and accept the larger count.

.. list-table:: Size by unit (unit synthesis at SS, before scan)
   :header-rows: 1

   * - Unit
     - Count
     - Flip-flops each
     - Cells each
   * - Parser lane
     - 8
     - 664
     - 2,400 to 2,570
   * - Transform pipe
     - 4
     - 1,770
     - 8,650 to 8,900
   * - Line buffer
     - 1
     - 1,493
     - 8,306
   * - Output stage
     - 1
     - 159
     - 417

The pipes are the largest part. Every datapath register of a pipe holds when
its schedule stalls, and the kit has no flip-flop with an enable, so each bit
costs one or two gates. The clock gates that synthesis inserts (groups of 32
flip-flops or more) remove most of that cost in the flow's netlist, which had
71,034 cells and 106 clock gates in the placement run.

After placement the count was 79,160 cells with taps and end caps (see the
placement record). Clock tree, hold cells and routing repair will add to this.
