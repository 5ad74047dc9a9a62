The lane's tag store and Yosys's SystemVerilog frontend
=======================================================

The first mutation run failed before any mutant was drawn: with no mutant on,
every bench run failed on the design as Yosys reads it, while all twelve passed
in Verilator on the same RTL::

    with no mutant on, run test=workload of finch_dec_tb does not pass on the
    RTL as Yosys reads it: BENCH FAIL 4751.684 ns workload: frame 0 line 0 pair 0
    (strobe at pclk edge 2819): pix_data 0000000000000000, expected fc00ff00fc00ff00

We replaced one unit at a time by Yosys's reading of it (``read_slang``,
``proc``) in the Verilator bench. The line buffer, output stage, dispatcher and
transform pipe passed; the tile failed, and within it the parser lane. The lane
stored each buffer's quantizer level and 13-bit tag with a part-select at a
run-time offset::

    buffer_tag[next_buffer*13 +: 13] <= load_block_tag;

Yosys elaborates this assignment wrongly, so the second buffer's tag was lost,
the line buffer never saw the expected row, and output stopped from the third
frame on. The synthesized netlist would have had the same fault, and only the
mutation check, which simulates Yosys's reading, showed it. The lane now writes
each buffer in a loop with constant offsets, and the bench passes on both
readings.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Bench runs passing on the RTL (Verilator)
     - 12 of 12
     - 12 of 12
   * - Bench runs passing on Yosys's reading
     - 0 of 12
     - 12 of 12
   * - Mutants caught, all modules
     - not run
     - 24 of 30
   * - Mutants caught, control logic
     - not run
     - 19 of 20

No other assignment in the RTL uses a part-select at a run-time offset on its
left-hand side.
