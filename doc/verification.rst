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
                 1,920 valid cycles, and the next frame is exact. Last, on 16x2 and
                 64x2 surfaces (each block row of a case taken as a frame), three
                 frames decoded before the first is shown, so that on 16x2 the
                 second fills the output FIFO and the third waits in the line
                 buffer; a line strobe after the first frame's two lines must give
                 zeros and set UNDERFLOW, and the next three frame strobes must show
                 the second frame, the third, and zeros. Review finding 35.
   reset_dclk    Four dclk resets of minimum length in mid-traffic (two inside a       Interface spec., Resets; review
                 line, two between lines). ``strm_ready`` low from the fourth fclk     findings 11, 12 and 19
                 edge, a new frame offered from the first cycle, ``strm_ready`` up
                 within 16 fclk cycles of release, the line in progress correct then
                 zeros, the rest of the frame zeros, the next frame exact. Then one
                 dclk reset inside line 1 of a 3840x4 frame, after which the rest of
                 the line and lines 2 and 3 are zeros of 1,920 valid cycles each.
                 Then on 64x2 and 16x2 surfaces: line 0 of a frame, a dclk reset
                 between lines, three frames decoded after it; the next line strobe
                 with no frame strobe must give zeros without UNDERFLOW and the next
                 frame strobes the three new frames in order. The same with only a
                 frame strobe before the reset, and with resets at seven points in
                 and between lines (a line cut short must set UNDERFLOW, a reset
                 between lines must not). Then ``strm_ready`` in a dclk reset, which
                 a monitor samples at every fclk edge (1 allowed up to edge 3 in
                 high rate and edge 4 in low rate): a write of CTRL.ENABLE followed
                 by a reset 2.5 to 4.5 fclk cycles later (4 to 7.5 in low rate), and
                 a second reset 5 to 6 ns after a release, in both rates, each
                 followed by one exact frame. Review findings 33 and 34.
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

The case files come from the reference model. The runs take about 6 s
together in Verilator (one core each).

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

The sign-off command's mutant check (``signoff run --only
lock,design,bench,coverage,mutants`` on commit ca916d8) caught 29 of 30
mutants and 19 of 20 in control logic. Two survive, and no test was found
that kills either with legal input:

- Bit 0 of ``grant_tile`` in the line buffer's write arbiter stuck at 1. It
  moves only the round-robin start, so the line buffer still takes every word
  of the granted tile, and the bench sees no change in data or throughput.
- ``wr_rst`` stuck at 0 in ``wr_pending`` of the input FIFO. That FIFO's write
  reset is an AHB reset or a clear of CTRL.ENABLE. While the acknowledge of
  its previous flush is high, ``wr_ready`` is 0, so nothing is written, and
  both resets leave ENABLE at 0, so the write reset is still asserted when the
  acknowledge falls and the next request rises anyway. Only a clear and a new
  set of ENABLE within about five fclk cycles would need the pending state,
  and even then the FIFO it flushes is empty.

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
                   bench reads dclk at the output pin of ``u_clock_mux.u_dclk_or``,    switching-netlist``,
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
                (route-1)                     339,162 phases, 108 frames checked; 254 us simulated
                                              in 890 s after a build of 1,348 s
   Switching    final netlist of clean12      PASS: 100 switches, shortest dclk phase 500 ps over
                                              339,162 phases, 108 frames checked; 254 us simulated
                                              in 1,074 s after a build of 2,184 s
   Four-state   RTL                           PASS in all four starts, 7 to 13 s together
   Four-state   final netlist of clean12      PASS in three starts, FAIL with dpll_clk stopped
                                              high (see Four-state check)
   Scan flush   final netlist of clean12      PASS: 16 chains of 195 to 1,128 flip-flops,
                                              17,043 in all, 1,288 shift cycles
   ===========  ============================  =====================================================

The final netlist of clean12 (release 1.4) is the ``6_final.v`` that the ECO
and Vt stages write, and the row after global route is from run route-1.

The four-state check is described in its own section below.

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


Timed switching run
-------------------

The zero-delay runs check the mux handshake through the netlist's own gates,
but a cut phase that comes from the real delays of the legs, the mux and the
tree cannot appear in them. ``make switching-netlist`` therefore simulates the
routed netlist with the delays of the routed database, once at SS and once at
FF, with the same testbench and 100 switches as the other switching runs.
One run of 100 switches would take about 2.7 hours a corner, so the switches
are shared out over four parts of 25 (``SWITCH_PARTS``), which run side by
side from one compiled testbench, each from its own power-up and with its own
seed (seed 1 to 4 for ``SEED=1``). ``tests/switching/timed_summary.py``
combines the parts' last summaries: the switch and frame counts add up, and
each measured pin keeps its shortest phase over all parts. A part that stops
without its PASS line, or a summary line that does not parse, fails the
corner. The two corners run side by side, eight simulations of one thread in
all, and ``make switching-netlist-zero-delay`` keeps the Verilator run at zero
delay.

For each corner, ``flow/write_sdf.tcl`` reads the database, the corner's
Liberty files (the same set as the hand-off views), the extracted parasitics
and the port drivers and loads of the sign-off constraints without their
derates, and writes an SDF with OpenSTA's ``write_sdf``. The kit has one
extraction corner, so the SS and FF runs differ in their cell libraries only
(the sign-off command's SS, TT and FF parasitics are the same file apart from
the date line). The SS run takes the maximum of each delay pair and the FF run
the minimum. ``tests/switching/clock_probes.tcl`` walks the dclk tree from the
output gate of the mux and picks, in each quarter of the core, the flip-flop
farthest from the mux that no functional clock gate stops.

The simulator is Icarus Verilog 13 with the kit's cell models, compiled with
``-gspecify`` so that their specify paths carry delays. We first annotated the
SDF with ``$sdf_annotate``. It matches IOPATH entries to the models' specify
paths and, with ``-ginterconnect``, puts INTERCONNECT delays on the load pins,
but on this netlist it cannot be used:

- It reads every value in the cell's time unit and ignores TIMESCALE, so an
  SDF in picoseconds gives delays 1,000 times too long.
- It splits instance paths at every dot, so the escaped names of a flat
  netlist (``\u_clock_mux.u_dclk_or``) are not found.
- It stops at the COND expressions that OpenSTA writes
  (``(COND (ENA) | (~ENA & SE) ...)``), and it ignores COND and TIMINGCHECK
  entries in any case.
- Every entry is looked up by a linear search of the top level's 87,000
  instances. Annotating the SS file took 5,146 s before the first time step.
- It could not insert a wire delay into at least 170 macro data and address
  pin bits whose driver also feeds the same bit of another macro
  (``Could not find intermodpath``).

``tests/switching/annotate_netlist.py`` therefore writes the SDF's delays into
a copy of the netlist. ``tests/switching/timed_cells.py`` makes copies of the
kit models under the netlist's cell names in which every specify path takes
its rise and fall delay from an instance parameter, and each instance of the
netlist copy sets them from its IOPATH entries. Each load pin with an
INTERCONNECT delay is fed by a delayed continuous assignment of its net. Both
kinds of delay are inertial, as in the annotated case, so a pulse shorter than
a gate's delay is filtered at that gate. Escaped names lose their dots and
brackets (``u_clock_mux__u_dclk_or``), and the script stops if two names meet.

.. table:: Annotation of the timed run of clean12 (SS and FF alike)

   =================================  ===========  ==========================================
   SDF content                        Entries      In the simulation
   =================================  ===========  ==========================================
   INTERCONNECT to cell and macro     203,355      delayed assignment at each load pin
   pins
   INTERCONNECT to output ports       116          not annotated, zero delay (the testbench
                                                   samples outputs half a pclk period later)
   IOPATH                             144,293      path parameters, 147,155 paths
   IOPATH with COND                   139,160      merged into the path, the largest (SS) or
                                                   smallest (FF) delay of the conditions
   of the IOPATH, macro read bits     2,304        one clock-to-output path for each bus,
                                                   218 ps (the macros' typical view)
   Timing checks                      674,520      not annotated (Icarus runs none)
   of which on the 1,172 clock gates  21,096       the two leg gates: the testbench's check
                                                   below; the others: sign-off timing
   =================================  ===========  ==========================================

Icarus runs no timing check, and it turns the kit models' delayed data and
clock signals into plain copies. Nothing in the simulation therefore checks
setup, hold, recovery, removal or pulse width on the 17,062 flip-flops and
1,172 clock gates; these rest on sign-off timing at SS and FF with the same
parasitics, and the pulse widths of dclk are what the run measures. The one
place where a missed check could itself make a cut phase is the latch of a
leg gate, so the testbench holds the ENA pin of ``u_fclk_gate`` and
``u_dpll_gate`` to the setup and hold limits of the annotated corner at every
rising edge of the gate's own clock pin. Outside resets a miss fails the run.
A reset clears the dpll leg asynchronously to dpll_clk, and misses there are
only counted. Metastability of the synchronizers is not modeled.

The model copies differ from the kit files in four ways, each for Icarus:
they run at 1 ps precision instead of 10 ps; the edge-sensitive ``ifnone``
paths of DFFASRHQNx1, which Icarus rejects, hold unconditionally (they carry
the zero-delay set and reset arcs); every storage primitive starts at 0; and
a flip-flop whose clock is still unknown while its data settles at time zero
keeps its state. Without the last two, the write pointer of the output FIFO
starts unknown and stays unknown, since synthesis folded its synchronous reset
into Q AND NOT Q, and a clock gate fed from it makes its leaf clock unknown.

Each run measures every high and low phase at the output pin of
``u_clock_mux.u_dclk_or``, at the clock pins of the four quarter flip-flops,
and at the clock and gated-clock pins of both leg gates. The five dclk pins
are held to the 500 ps limit, and the leg pins are reported. The testbench
writes its summary after every switch, so a run stopped by its time limit
still records how far it got. The result of both corners is written to
``build/tests/switching_netlist/switching_result.txt`` (switches, shortest
phase of every measured pin, frames compared, mismatches, the leg gates'
margins, and what was annotated).

.. table:: Timed runs of clean12's final netlist, release 1.4 (100 switches in four parts, seeds 1 to 4)

   ======================================  ===============  ===============
   Pin or figure                           SS               FF
   ======================================  ===============  ===============
   dclk at ``u_dclk_or/Y``, high / low     529 / 471 ps     516 / 484 ps
   northwest flip-flop                     545 / 455 ps     525 / 475 ps
   northeast flip-flop                     543 / 457 ps     525 / 475 ps
   southwest flip-flop                     543 / 457 ps     524 / 476 ps
   southeast flip-flop                     547 / 453 ps     527 / 473 ps
   fclk leg at ``u_fclk_gate/CLK``         1,001 / 999 ps   1,000 / 1,000
                                                            ps
   dpll leg at ``u_dpll_gate/CLK``         500 / 500 ps     501 / 499 ps
   ``u_fclk_gate`` ENA setup / hold        -4.1 / 230.1 ps  2.1 / 116.3 ps
   margin                                  (4 misses, in
                                           resets)
   ``u_dpll_gate`` ENA setup / hold        242.7 / 108.3    68.8 / 61.5 ps
   margin                                  ps
   Switches                                100              100
   Frames compared, mismatches             112, 0           112, 0
   Run time of the four parts              4,062 s          4,238 s
   Result                                  FAIL             FAIL
   ======================================  ===============  ===============

Both corners fail the 500 ps limit, and not at a switch. In high rate every
dclk low phase is short by the duty-cycle distortion of the path from the
dpll_clk port to the flip-flops. Half of it is the OR3x4 of the mux, which
falls about 25 ps slower than it rises at SS at any load, and most of the rest
is the tree, whose buffers fall slower than they rise by about 0.07 ps per ps
of input slew (runs record 12). A 1 GHz clock with a 50% source can keep both
phases at 500 ps only with no distortion at all, so the limit as the
specification states it holds in zero-delay simulation only. Within the
switches and resets no phase was shorter than the steady-state phases above,
the leg gates met their enable limits outside resets, and every compared frame
matched the reference model. At SS four resets cleared the fclk leg's enable
up to 4.1 ps inside its setup window. The testbench counts such misses in
resets without failing, because a reset clears the enable asynchronously, and
every frame after those resets matched the model.

On clean12 the four parts of a corner ran side by side at one thread each,
and each part simulated 67 to 69 us. The preparation (SDF, clock pins,
netlist copy) took 67 to 68 s a corner and the compile 28 to 30 s. The time limit
of a part (``SWITCH_LIMIT``, 5,400 s) stops it, and the result then gives the
switches reached.

The measurement was seen to fail on a bad input on full2's timed SS netlist.
With ``+cut_handshake`` the testbench forces the D input of the fclk leg's
enable flip-flop to the synchronized rate select alone, so that the fclk leg
opens without waiting for the dpll leg to close. With seed 3 the switch to low
rate then gave a dclk low phase of 400 ps at the mux output and 376 to 384 ps
at the quarter flip-flops, against 470 and 446 to 454 ps without the force.

At zero delay the RTL and the final netlist of clean12 pass, with no phase
shorter than 500 ps (see Project checks).

Four-state check
----------------

The four-state check powers the design up with every flip-flop, latch and
macro word unknown. It then shows that the outputs are defined once reset has
acted, and that the first frame is decoded exactly. It runs in Icarus, which
keeps X and Z, on the RTL (``make four-state``) and on a netlist
(``make four-state-netlist``, ``NETLIST`` names the netlist). Each of four
starts is its own simulation from power-up:

- normal, with every clock running at high rate
- dpll_stopped_low, with dpll_clk held low from power-up and LOW_RATE written
  after 200 fclk cycles
- dpll_stopped_high, the same with dpll_clk held high
- low_rate, with LOW_RATE written in the first transfer after the AHB reset
  and dpll_clk stopped low after that

In every start the resets rise at random points past their minimum lengths
(seeded), WIDTH and HEIGHT are written, the decoder is enabled, frame 0 of case
w64_h4 is streamed and then displayed. From the point at which the interface
specification (section Resets) says a reset has acted, each output below is
checked at both edges of every cycle of its clock until 4,000 fclk cycles
(8 us) after power-up.

.. table:: Outputs held by the four-state check

   ========================  =====  ===========================  ===================================================
   Output                    Clock  Checked from                 Reason
   ========================  =====  ===========================  ===================================================
   strm_ready                fclk   fourth fclk edge of the      The fetch unit takes an unknown ready as a
                                    AHB reset                    transfer of unknown outcome.
   ahb_hreadyout, ahb_hresp  fclk   as above                     They end every AHB transfer.
   ahb_hrdata                fclk   as above                     It is 0 outside read data phases, so the bridge
                                                                 may sample it at any time.
   pix_valid                 pclk   first pclk edge after        The blender's only qualifier.
                                    ``pclk_rst_n`` falls
   pix_data                  pclk   as above                     It is 0 outside lines. Inside a line each pair
                                                                 must equal the reference model's pair.
   scan_out                  fclk   as for strm_ready, RTL only  The RTL drives 0. In a stitched netlist it is the
                                                                 last flip-flop of a chain, which can be a data
                                                                 flip-flop without reset, and it is read only in
                                                                 scan shift.
   ========================  =====  ===========================  ===================================================

The run must also deliver exactly the frame's 128 pixel pairs. The pixel
values are compared because an RTL ``if`` on an unknown condition takes its
``else`` branch. An RTL copy whose line-buffer ``pair_count`` has no reset
shows no unknown output at all. Its pairs are never handed to the reader, so
the frame leaves as lines of zeros, which are defined.

Netlist runs
~~~~~~~~~~~~

The netlist is simulated with the kit's cell models and the macro models in
``sim/``, at zero delay with 50 ps clock-to-output on the flip-flops (see
Project checks). Synthesis folds each synchronous reset into the next-state
logic. For some counters the term that remains in reset reads the flip-flop's
own output on two paths. In full2, ``u_line_buffer.pair_count[0][1]`` takes
``D = QN AND NOT QN`` while the decoder is disabled. That is 0 on silicon, but
a four-state simulator computes X AND NOT X as X, so the flip-flop never leaves
its power-up state.

To avoid this, ``tests/four_state/own_state_split.py`` writes a copy of the
netlist before it is compiled. Every flip-flop that synthesis names as a
synchronous-reset register (instance names ending in ``$_SDFF_``,
``$_SDFFE_`` or ``$_SDFFCE_`` with their polarities) takes its D input through
a resolver. The gates between the flip-flop's own output and its D input are
copied twice, once with that output tied to 0 and once tied to 1. When D is
unknown and both copies give the same known value, the flip-flop takes that
value. Every other input of the copies keeps its simulated value, unknowns
included. So the resolved value holds for either power-up state of the
flip-flop, and an unknown from any other source still reaches the outputs: a
register without reset, an undriven pin, a macro read or an unknown clock. No
net is forced. In full2 the copy covers 569 flip-flops (15,560 copied gates in
the final netlist, 17,080 in the synthesized one). In the normal start only
seven of them ever take a resolved value (over the whole run on the
synthesized netlist and its first 3 us on the final one), all bits of
``pair_count`` (``[0][1]``, ``[0][4]``, ``[0][5]``, ``[0][6]``, ``[0][8]``,
``[1][6]`` and ``[1][8]``).

Before the split the netlist runs of full2 failed in every start. In the
normal start (seed 1) ``pix_data`` read unknown from 2,161.135 ns, pclk edge
1,284. Traced back through the drivers of the synthesized netlist, the unknown reached ``pix_data`` from
the output stage's ``read_data``, ``pop_active`` and ``line_data``, which took
it from the output FIFO's write pointer (``wr_gray[3]`` at 312.8 ns). That came
from the line buffer's ``push_valid``, ``line_valid``, ``channel_valid``,
``output_valid`` and ``access_valid``, and those from ``pair_reader[0]`` at
306.8 ns, which compares ``pair_count[0]`` with the row length. Bit 1 of
``pair_count[0]`` was unknown from power-up through about 40 dclk edges in
reset, because of the term above. The synthesized netlist failed at the same
time as the final one, so the term comes from synthesis, not from scan
insertion, the clock tree or repair.

Results
~~~~~~~

.. table:: Four-state results (seed 1)

   ====================  =================  =================  =================  =================
   Design                normal             dpll_stopped_low   dpll_stopped_high  low_rate
   ====================  =================  =================  =================  =================
   RTL                   PASS, 3 s          PASS, 1 s          PASS, 2 s          PASS, 2 s
   clean12, final        PASS, 272 s        PASS, 186 s        FAIL, 27 s         PASS, 148 s
   netlist
   ====================  =================  =================  =================  =================

The netlist row is for the final netlist of clean12 (release 1.4), in which
the split covers 569 flip-flops with 15,656 copied gates. Run times depend on
the load of the machine. Every passing start made 7,992 fclk checks and
delivered 128 exact pixel pairs, with 9,505 pclk checks at high rate and
4,751 or 4,752 at low rate. Without the split the synthesized and final
netlists of full2 failed in all four starts, with ``pix_data`` unknown from
2,161.135 ns (normal), 4,594.853 ns (dpll_stopped_low) and 4,209.080 ns
(low_rate).

The dpll_stopped_high start fails on the netlist and is left in the check.
With dpll_clk held high from power-up, the latch of the dpll leg's clock gate
(``u_clock_mux.u_dpll_gate``) never opens and stays unknown, so dclk is unknown
in every low phase of the fclk leg. The kit's flip-flops turn unknown on such an
edge. The input FIFO's write-side acknowledge then never becomes known, and
on clean12's final netlist ``strm_ready`` reads unknown from 495.118 ns (fclk
edge 248), when the decoder is enabled. This unknown is real. The latch powers
up at 0 or 1, and at 1 it would hold dclk high. The RTL passes this start
only because an RTL ``always_ff`` takes a change from X to 1 as a clock edge.
The specification requires the display PLL to hold its output low while it is
powered down, so this start lies outside it, and the miss stays listed.

The check was seen to fail on bad inputs:

.. table:: Bad inputs

   =========================================  ==============================================================
   Input                                      Result
   =========================================  ==============================================================
   full2 netlists without the split           FAIL in all four starts, ``pix_data`` unknown as above
   Synthesized and final netlist of full2     FAIL in all four starts, ``pix_data`` unknown from 2,161.135 ns
   with ``pair_count[0][1]`` holding its      in the normal start, as without the split. The split does not
   value (D taken from its own output         hide a register that really has no reset.
   through an inverter)
   RTL copy without the reset of              FAIL in all four starts at pixel pair 0 (zeros instead of
   ``pair_count``                             ``2500e1000000ff00``). Before the pixel compare this copy passed.
   One bit of reference pixel pair 40         FAIL in all four starts at pair 40
   changed
   =========================================  ==============================================================

Earlier RTL copies with output or status registers left without reset failed
with ``pix_data`` and ``ahb_hrdata`` unknown.

Limits of the check
~~~~~~~~~~~~~~~~~~~

- The RTL run cannot see an unknown clock: in the dpll_stopped_high start the
  RTL passes and the netlist fails.
- On the RTL an unknown control term inside the design is seen only through a
  wrong or unknown output value, because of the ``if`` behaviour above.
- The split resolves only a term that reads a flip-flop's own output. A
  pessimistic term that reads two different flip-flops, each unknown, would
  still fail the check. None is left in full2.
- The split finds its flip-flops by the names that synthesis gives them. A
  register renamed by a later stage is not split, and then fails visibly
  rather than passing.
- One frame of one case is decoded, so only the control paths of that frame
  are shown to be defined.
