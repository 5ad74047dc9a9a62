Finch-DEC verification
======================

The design is verified against the specification at three levels: the reference
model, which is a bit-exact encoder and decoder of the block format; the
self-checking top-level testbench, which drives every port of ``finch_dec`` and
checks it only at the ports; and the sign-off command, which runs the bench on
the RTL and on the netlists, measures coverage and mutants, and proves
equivalence. The bench was written from the specification by an engineer who
had not written the RTL.

Reference model
---------------

``model/finch_model.py`` implements the block format and the transform exactly
as the specification states them, with every stage as its own function.
``model/gen_cases.py`` uses it to write the bench's cases into ``tests/cases``
(``make cases``); CI regenerates them and fails on any difference
(``make cases-check``). ``model/test_model.py`` holds worked examples of each
arithmetic step, the prefix table, the bits past position 255 and the count
wrap (``make model-test``).

.. table:: Test cases

   =============  ===========  ======  ============================================
   Case           Size         Frames  Content
   =============  ===========  ======  ============================================
   w3840_h4       3840 x 4     1       image content (gradients, edges, text,
                                       noise, varying alpha)
   w256_h8        256 x 8      3       image content, different each frame
   w64_h4         64 x 4       8       image content, different each frame
   w16_h8         16 x 8       4       image content, different each frame
   w1280_h4       1280 x 4     1       image content
   rand_w256_h8   256 x 8      3       random 256-bit blocks; in frames 1 and 2
                                       only blocks whose pixels change when
                                       the midpoint term is dropped at one
                                       shift of 12 to 15 and one position in
                                       the group, eight in a row for each
   =============  ===========  ======  ============================================

Testbench runs
--------------

The top-level testbench (``tb/finch_dec_tb.sv``) drives every port of
``finch_dec`` and checks it only at the ports. Each run is selected with
``+test=NAME`` (and ``+seed=N`` for the random choices). Every run checks each
line the same way: ``pix_valid`` rises after the fourth pclk edge from the edge
that samples ``pix_line_start``, stays 1 for exactly width/2 cycles, and
``pix_data`` equals the pixel pairs in ``tests/cases/<case>.pixels.hex``, or
zeros where the interface specification says a line is sent as zeros. Outside
lines ``pix_valid`` and ``pix_data`` must be 0. Every run also checks that
``ahb_hrdata`` is 0 outside read data phases, that ``ahb_hreadyout`` is 1 and
``ahb_hresp`` 0, that ``strm_ready`` is 0 while the decoder is disabled, in an
AHB reset or more than three fclk cycles into a dclk reset, that it rises within
16 fclk cycles of each enable and dclk reset release, and that STATUS never shows
both dclk legs. A watchdog ends a run that hangs. In every run but workload,
whose activity gives power, test_clk runs at its 10 ns period with
``test_mode`` at 0, which the design must ignore.

.. table:: Runs

   ============  ====================================================================  ================================
   Run           What it checks                                                        Covers
   ============  ====================================================================  ================================
   workload      3840x4 at high rate, stream always valid, lines every 2,200 pclk      Throughput; interface spec.,
                 cycles; every pixel. PERF is read back to back throughout (no value   Registers (PERF rule); review
                 seen for one read only) and printed as ``FIGURE px_per_kcycle``.      finding 8
                 Then an AHB reset and one 1280x4 frame, whose throughput window
                 spans block rows 0 and 1 so that both line-buffer pairs are written
                 in some of its cycles; PERF must read exactly 4,096.
   low_rate      256x8, three frames. LOW_RATE set in blanking, STATUS.FCLK_LEG        Spec., Clocks and modes; review
                 awaited, then dpll_clk stopped and pclk at 3.366 ns; switch back to   findings 3 and 17
                 high rate; then an AHB reset with dpll_clk stopped and LOW_RATE
                 written in the first cycle after it. Then, in high rate and
                 mid-stream, an AHB reset that stops dpll_clk with it; LOW_RATE set
                 without the PLL and a frame exact from fclk; dpll_clk restarted with
                 LOW_RATE still set, a frame exact and STATUS showing only FCLK_LEG;
                 LOW_RATE cleared and a frame exact. The stream runs through every
                 switch.
   narrow        16x8, four frames back to back, line strobes at the minimum spacing   Spec., Surface and stream,
                 of width/2 + 16 cycles. Then sixteen more frames back to back with    Dispatcher and block tags;
                 line strobes 200 to 260 cycles apart, so that the decoder runs ahead  review finding 20
                 and the 4-bit row number wraps five times in all; every pixel.
   regs          Reset values, read and write with a read in the next transfer,        Interface spec., AHB-Lite
                 ignored writes (narrow HSIZE, not selected, BUSY, IDLE, HREADY low,   slave and Resets; review
                 unmapped addresses, WIDTH and HEIGHT while enabled or ACTIVE),        finding 4
                 address bits 1:0, read-only STATUS bits, W1C of UNDERFLOW, WIDTH or
                 HEIGHT in the transfer after ENABLE is set, a read and a write in
                 the first cycle after an AHB reset. An UNDERFLOW clear in the cycle
                 of a new underflow must leave the bit set, and one cycle later must
                 clear it; trials are 2,000 pclk cycles apart so all clocks repeat
                 their phases.
   backpressure  256x8, three frames, random gaps in ``strm_valid`` (random data       Interface spec., Stream port
                 while invalid) and irregular line and frame strobes; a stray line     and Pixel port
                 strobe inside about a third of the lines, which must be ignored;
                 every pixel.
   small_frames  64x4, eight frames back to back with slow line strobes; every pixel.  Review finding 1
   underflow     256x8; block row 2 of frame 0 held back so line 4 finds no data.      Interface spec., Pixel port;
                 Checks UNDERFLOW clear before and set after, zeros for the rest of    spec., Output stage; review
                 the frame, W1C, then the next two frames exact with the four-cycle    findings 2, 9, 18 and 19
                 start on every line. Then 64x4 with the last block of row 0 held and
                 released at a lead before the frame strobe, which a search sets to
                 where the frame is just in time, and then from 14 ns before to 4 ns
                 after that in 1 ns steps. The frame must be whole without UNDERFLOW,
                 or zeros from some pair on with UNDERFLOW, or all zeros, and the
                 next frame strobe must show the held frame (only if none of it was
                 shown) or the next one, exact from its first pixel. The same sweep
                 around one line strobe more than a synchronized frame has lines,
                 which must set UNDERFLOW. Then 3840x4: a frame strobe with nothing
                 ready, and row 1 held back so line 2 underflows; every zero line has
                 1,920 valid cycles, and the next frame is exact.
   reset_dclk    Four dclk resets of minimum length in mid-traffic (two inside a       Interface spec., Resets; review
                 line, two between lines). ``strm_ready`` low from the fourth fclk     findings 11, 12 and 19
                 edge, a new frame offered from the first cycle, ``strm_ready`` up
                 within 16 fclk cycles of release, the line in progress correct then
                 zeros, the rest of the frame zeros, the next frame exact. Then one
                 dclk reset inside line 1 of a 3840x4 frame, after which the rest of
                 the line and lines 2 and 3 are zeros of 1,920 valid cycles each.
   reset_pclk    Four pclk resets of minimum length (two inside a line, two between    Interface spec., Resets; review
                 lines). Outputs 0 from the first pclk edge after assertion, a line    finding 12
                 strobe at the first, second or third edge after release ignored, a
                 line strobe sampled at the fourth edge after release gives a line of
                 zeros, the next frame exact.
   reset_ahb     Four AHB resets of four fclk cycles in mid-traffic, the first         Interface spec., Resets; review
                 transfer in the first cycle after release (a read of WIDTH returning  findings 4 and 16
                 the reset value, or a write of LOW_RATE read back), reset values, no
                 output while disabled, then reconfiguration and a frame exact. Then
                 twice an AHB reset with block row 1 part-written, and a new WIDTH,
                 HEIGHT and ENABLE written in the first three cycles after it (256x8
                 to 64x4, then back); two frames of the new size exact.
   reset_all     Random register, stream and strobe traffic for a seeded time, then    Requirements, Resets;
                 all three resets together at their minimum lengths; then eight more   interface spec., Resets
                 times, the resets swept in 1 ns steps from 1.25 to 8.25 ns after a
                 beat is taken, with a line in flight. Each is followed by an exact
                 frame.
   random        256x8, three frames of random 256-bit blocks; every pixel.            Spec., Block format and
                                                                                       Arithmetic
   ============  ====================================================================  ================================

The case files come from the reference model. The runs take about 4 s
together in Verilator.

In the row 0 sweeps of the underflow run the bench cannot know in advance
whether the held frame makes its strobe, so it captures each frame and then
compares it with every outcome that the specification allows there.

Not covered by the bench: scan shift and the live switching simulation, which
are project checks below. The
clearing of the dclk domain by ``ahb_hresetn`` cannot be seen at the ports in a
simulation of the RTL. dclk restarts from fclk at the first edge after the
release, so the domain always sees CTRL.ENABLE at its reset value and is held
as if in reset before any write can set it. A copy of the RTL without that
clearing, or with the sizes copied only on the rising enable, passes every run.

Project checks
--------------

The project's own checks run outside the bench with the kit's cell models.
``tests/kit_cells.py`` wraps the flavours that the RTL instantiates, and
``tests/netlist_cells.py`` every cell of a netlist. The switching and
four-state checks run on the RTL and on the routed netlist
(``build/flow/results/6_final.v`` unless ``NETLIST`` names another), and the
scan flush runs on the netlist only. The RTL runs and the netlist runs of the
four-state check and the scan flush use Icarus Verilog. The switching run on
the netlist uses Verilator, because Icarus would take more than an hour for it.

.. table:: Own checks

   ==============  ==================================================================  ==================
   Check           What it does                                                        Command
   ==============  ==================================================================  ==================
   Switching       100 dclk source switches, each in the vertical blanking of a        ``make switching``
                   64x4 surface, with a random phase between dpll_clk and fclk for
                   each switch, power-up with dpll_clk stopped, AHB resets in high
                   rate and system resets that stop the PLL. Every high and low
                   phase of dclk is measured and must be at least 500 ps, and every
                   frame is checked against the reference model, with the
                   four-cycle start on every line.
   Four-state      No control output is X or Z after reset has acted, in four          ``make four-state``
                   starts: normal power-up, dpll_clk stopped low, dpll_clk stopped
                   high, and low rate. Each output is checked at both edges of
                   every cycle for 8 us.
   Netlist runs    The same two testbenches on the routed netlist. The switching       ``make
                   bench reads dclk at the output pin of ``u_clock_mux.u_dclk_or``,     switching-netlist``,
                   which keeps its name through the flow, and the four-state bench     ``make
                   leaves out ``scan_out``, which in a stitched netlist is the last    four-state-netlist``
                   flip-flop of a chain and is read only in scan shift.
   Scan flush      Scan shift through all 16 chains of the stitched netlist, with      ``make scan-flush``
                   the chain lengths from ``build/flow/reports/scan_chains.txt``.
   ==============  ==================================================================  ==================

The switching check reads the internal dclk net by a hierarchical reference,
since no port shows it; it is the only internal probe in the project's tests.
The cells simulate with zero delay, on the RTL and on the netlist, so the
500 ps figure checks the handshake through the netlist's own gates, not their
delays. In the start with dpll_clk stopped high, the dpll leg's
clock-gate latch never opens and stays unknown; the outputs stay defined, and
the specification requires the PLL to stop low.

With zero delay, a flip-flop deeper in a clock tree would see the new output of
a flip-flop nearer the root at the same edge. In Icarus the netlist's
flip-flops therefore get a clock-to-output delay of 50 ps. Verilator runs the
kit's flip-flop tables as blocking assignments, so there each flip-flop takes
its data inputs with a nonblocking assignment at the clock edge and updates
one scheduling step later. Verilator is two-state and settles the logic once
in each time step, so the switching bench's checks for an unknown dclk and for
a glitch of zero width cannot fire on the netlist. Unknown values are the
four-state check's job, and a cut phase of any width above zero is still
measured.

.. table:: Results (seed 1)

   ===========  ============================  =====================================================
   Check        Design                        Result
   ===========  ============================  =====================================================
   Switching    RTL                           PASS: 100 switches, shortest dclk phase 500 ps over
                                              340,888 phases, 108 frames checked, 71 to 77 s
   Switching    netlist after global route    PASS: 100 switches, shortest dclk phase 500 ps over
                                              339,162 phases, 108 frames checked; 254 us simulated
                                              in 890 s after a build of 1,348 s
   Switching    final netlist                 PASS: 100 switches, shortest dclk phase 500 ps over
                                              339,162 phases, 108 frames checked; 254 us simulated
                                              in 831 s after a build of 1,200 s
   Four-state   RTL                           PASS in all four starts, 7 to 13 s together
   Four-state   netlist after global route,   FAIL in all four starts (see below), 13 to 146 s
                final netlist                 a start
   Scan flush   netlist after clock tree      PASS: 16 chains of 191 to 1,125 flip-flops,
                synthesis, final netlist      17,030 in all, 1,285 shift cycles, 97 and 113 s
   ===========  ============================  =====================================================

The netlists are those of run route-1. Its flow netlist (``6_final.v``) does
not compile as written, because the clock-tree stage gave the nets behind the
nine test clock delay cells the names of the cells (``test_clock_delay_0`` to
``8``), and Verilog allows no net and instance of one name in a module. The scan
flush and the four-state check stop there with ``error: 'test_clock_delay_8'
has already been declared in this scope``. The clock-tree script now names
those nets apart, and the ECO stage renames such nets in an existing database.
The final-netlist rows above first ran on a copy of the flow netlist renamed
by text; the scan flush (PASS, 16 chains, 1,285 shift cycles) and the
four-state check (FAIL in every start, as above) were then run again on the
ECO stage's netlist (eco-3's database has the same cells and wires).

The four-state check fails on the netlist although the RTL passes. In the
normal, low-rate and dpll_clk stopped low starts ``pix_data`` turns unknown
with the first line (for example at pclk edge 1,284 of the normal start). The
cause is the line buffer's ``pair_count``. Synthesis folded its synchronous
reset into the next-state logic so that, in reset, the next value is formed as
Q AND NOT Q, which is 0 on silicon but unknown in a four-state simulator when Q
starts unknown. ``pair_count`` therefore never leaves the unknown state, and
it reaches ``pix_data`` through the line-buffer reader and the read pointer of
the output FIFO. With the 20 ``pair_count`` flip-flops forced to a known value
during reset, the normal start passes. In the start with dpll_clk stopped
high, dclk itself is unknown in every low phase of the fclk leg, because the
dpll leg's clock-gate latch never opens, and ``strm_ready`` turns unknown
when LOW_RATE is set. The RTL treats an edge from unknown to 1 as a clock edge
and stays defined, the kit's flip-flop models do not. The specification
requires the PLL to stop low, so this start lies outside it. Both misses stay
in the check.

The checks were seen to fail on broken copies of the RTL: a mux handshake that
opens the fclk leg without waiting for the dpll leg (low phases down to
188 ps), an fclk leg reset straight to enabled (low phases down to 160 ps and
dclk unknown at power-up), a corrupted reference pixel, and output or status
registers without reset (unknown ``pix_data`` and ``ahb_hrdata``). The
switching run on the netlist after global route failed on a copy whose dclk OR
gate takes fclk ahead of its clock gate (low phases of 247 and 253 ps from the
first switch to dpll_clk), on a corrupted reference pixel (pair 3 of line 0 of
frame 0, in every frame that showed it). A run on the netlist after clock tree
synthesis with four Verilator threads stopped at its former time limit of
600 s after 44 switches and failed. The netlist runs also fail on a missing
netlist and on a netlist that does not compile.

