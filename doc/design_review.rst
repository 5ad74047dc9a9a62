Finch-DEC design review
=======================

The plan was reviewed against the statement of work before design work
started. Each row below is a fault shown with a concrete case, the fix now in
the specification, and the bench run or flow run that covers it. Rows 16 to 20
come from a second review of the plan. Their tests were also run on copies of
the design with each fault put back, and row 16 notes that its test did not
fail there. Rows 21 to 27 come from the first full run and its sign-off run,
and rows 28 to 32 from a review of the changed floorplan and clock sections
against the statement of work alone. Rows 33 to 36
are faults found later by simulating the RTL from its ports with legal input.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 64x4 surface frame after frame. Row 0 always lands in tiles 0 and 1,
       so pipe 0 can take frame f+2's block 0 while pair 0 still holds frame
       f+1's row 0 when blocks carry only the row parity. Pixels 0 to 15 are
       overwritten and the pair never completes.
     - serious
     - Blocks carry a row number, and each pair records its owner and the row
       it collects. A pipe writes only into a pair that the writer owns for
       that row.
     - bench run ``small_frames``
   * - 2
     - One late block row at width 3,840 leaves 16 late entries in the output
       FIFO. An output stage that counts width/2 pops stays 32 pixels late on
       every later line and sees no further underflow. A pclk reset alone or a
       width change slips it the same way.
     - serious
     - Each FIFO entry carries first-of-frame, first-of-line and last-of-line
       markers. After an underflow the output stage drops entries up to a
       resync marker and then to the next frame's first entry, and the reader
       skips the rest of its frame.
     - bench run ``underflow``
   * - 3
     - Power-up in low rate with dpll_clk stopped. The dpll leg's enable flops
       cannot be reset by a synchronized reset, so dclk may never start, and
       resetting the fclk leg straight to enabled can give a 100 ps low phase.
     - serious
     - ``ahb_hresetn`` clears both legs' flip-flops asynchronously, and the
       fclk leg opens only through the handshake after release.
     - clock-switching simulation with power-up and dpll_clk stopped;
       four-state reset check with dpll_clk stopped
   * - 4
     - An AHB write in the first cycle after reset rises is sampled while the
       slave is still in a two-flop synchronized reset, so the master sees it
       complete and the register is not written.
     - serious
     - ``ahb_hresetn`` is released synchronously to fclk by the system, timed
       as an AHB input and used directly by the slave. The interface
       specification gives the first transfer after each reset.
     - bench runs ``regs``, ``reset_ahb``, ``reset_dclk``, ``reset_pclk``
   * - 5
     - In low and shift modes dpll_clk (and in shift fclk) is not defined, so
       the mux's leg flops are unclocked and their inputs unconstrained.
     - serious
     - fclk and dpll_clk are defined in every mode, and the unused leg is
       stopped at its clock gate by commented case analysis.
     - ``signoff run --early`` in every mode in CI
   * - 6
     - An insertion split of 30 + 80 + 240 ps has no margin, and an LVT tree
       of this size measured about 300 ps here, giving about 410 ps against
       350 ps.
     - serious
     - SLVT clock buffers and mux cells, M7 trunks with a non-default rule,
       the test select merged into the mux's output gate, the mux at the
       middle of the core, a split of 30 + 50 + 260 ps, and a trial clock tree
       at the floorplan stage.
     - trial clock tree after placement; clock script on the routed database
   * - 7
     - Clocking the macros 50 ps early covers only about 30 ps at FF, so hold
       on about 2,450 macro inputs misses by up to 9 ps, and the offset uses
       the whole skew budget.
     - serious
     - At most 30 ps of macro clock offset at SS, delay cells on macro inputs
       in the pin channels, and about 4,000 hold cells in the size estimate.
     - hold at FF in every mode in sign-off; clock script
   * - 8
     - The throughput goal of 2,000 pixels per 1,000 cycles equals the
       ceiling, and a window that opens near a pair hand-back reads about
       1,880.
     - minor
     - The window is 2,048 cycles starting 256 cycles after a row's first
       line-buffer write, and is counted in hardware (PERF register).
     - bench run ``workload``
   * - 9
     - The surface width never reaches pclk, so a pclk-side line count has no
       source.
     - minor
     - The markers of row 2, and the pclk copy of the width of row 19.
     - bench run ``underflow``
   * - 10
     - Width and height can reach dclk half-changed before dclk sees enable
       fall.
     - minor
     - dclk copies them when its synchronized enable rises, writes are ignored
       while enabled or still active, and status shows the decoder disabled
       only after dclk and pclk acknowledge.
     - bench run ``regs``
   * - 11
     - ``strm_ready`` stays high two or three fclk cycles after
       ``dclk_rst_n`` asserts.
     - minor
     - The interface specification states the window, and beats taken in it
       are flushed with the FIFO.
     - bench run ``reset_dclk``
   * - 12
     - The pclk-to-dclk event toggles give a false event when one side resets
       alone.
     - minor
     - The FIFO flush clears both ends of every event toggle.
     - bench runs ``reset_pclk``, ``reset_dclk``
   * - 13
     - Macro area was taken from Liberty (23,140 um2). The LEF outlines give
       23,468 um2 and 4,184 line-buffer pins.
     - minor
     - Corrected in the floorplan figures.
     - floorplan check in CI
   * - 14
     - A cell ceiling of 100,000 lets a netlist far over the planned 50,000
       pass.
     - minor
     - Kept, because synthesis settings alone move the count by half. The
       project's own count holds the design to the planned size through
       ``LANES``, and the die area joins the limits at RTL freeze.
     - size record in the run table
   * - 15
     - A fallback of one row of eight line-buffer macros does not fit.
     - minor
     - Removed. The stacked columns fit any cell area above about 6,000 um2 at
       an aspect of 2.0.
     - floorplan check in CI
   * - 16
     - An AHB reset alone, asynchronous to dpll_clk, can cut a dclk pulse
       short and leaves dclk state unreset. A synchronized enable that stays
       1 through the reset means the new width is never copied, and a pair
       waits forever for flushed blocks.
     - serious
     - ``ahb_hresetn`` also asserts the dclk domain reset asynchronously, and
       that reset is released by a four-stage synchronizer only after the
       fclk leg has restarted, clearing all dclk state and both FIFOs.
     - bench run ``reset_ahb`` (new size written in the first cycles after
       a reset with a row part-written) passes, but a copy of the design
       without the fix passes too, because holding dclk in reset while it is
       disabled clears the same state, and a cut pulse is not modelled in
       RTL simulation; the fault itself is not shown by any test
   * - 17
     - After a system reset that also stops the PLL, the dpll leg's
       synchronizers keep "dpll selected". The first dpll_clk edge after the
       PLL restarts opens the leg next to the running fclk leg.
     - serious
     - ``ahb_hresetn`` asynchronously clears the dpll leg's synchronizers to
       "dpll not selected" and "fclk leg off".
     - bench run ``low_rate`` (system reset with the PLL stopped);
       clock-switching simulation with the PLL stopped through a reset
   * - 18
     - A row completed just as its first line strobe arrives: the output stage
       flags underflow while the reader pushes a few entries of the new frame
       before it hears of it. The next frame then starts with those entries,
       eight pixels late, with no new underflow.
     - serious
     - On the underflow event the reader pushes a resync marker before
       skipping, and the output stage drops through it before it looks for a
       frame's first entry.
     - bench run ``underflow`` (row 0 released in 1 ns steps around the
       frame's strobe and around one line strobe more than a frame has)
   * - 19
     - A line that must be sent as zeros has no length, because the output
       stage has no copy of the width.
     - serious
     - The width goes to pclk and is held while enabled. Every line strobe
       gives exactly width/2 valid cycles, zeros where no data is ready, also
       to complete a line cut by a dclk reset.
     - bench runs ``underflow``, ``reset_dclk`` (also at width 3,840)
   * - 20
     - On a 16-pixel surface, rows 4 and 8 both carry tag 0 under row numbers
       modulo 4, pass the pair's check together, and row 8 is shown in place
       of row 4.
     - serious
     - Four-bit row numbers counted across frames in the tag and in each
       pair's collecting register.
     - bench run ``narrow`` (twenty frames of 16x8, the row number wrapping
       five times)
   * - 21
     - The block's outline is its die, which the LEF abstract gives to
       integration as the macro's size. The frozen die of 374.436 x
       188.460 um has an aspect of 1.987:1, under the outline's 2:1, because
       the 2.16 um margins take the core's 2.01 below 2.
     - serious
     - The core is reshaped at the same area to 373.140 x 182.520 um, a die
       of 377.460 x 186.840 um (2.02:1, 70,525 um2), and the floorplan check
       holds the die's aspect. On full2's die the check fails.
     - ``make check-floorplan`` on full2's database (fails) and on the new
       placement (passes)
   * - 22
     - The four-state check on full2's gate-level netlists reads ``pix_data``
       unknown from 2,161 ns in every start, while the RTL passes.
       Synthesis folded ``pair_count``'s synchronous reset into
       D = QN AND NOT QN, which stays unknown in simulation.
     - serious
     - The netlist runs resolve each synchronous-reset flip-flop's D over both
       of its own states, and compare every pixel pair with the model. The
       start with dpll_clk stopped high still fails, outside the
       specification, and is listed.
     - ``make four-state-netlist`` on full2's synthesized and final netlists
   * - 23
     - The switching run on a netlist with zero delay cannot show a phase cut
       by the mux's real timing. Timed with the routed delays, every high-rate
       dclk low phase at the flip-flops is 446 to 454 ps at SS, because the
       dpll leg, the mux's OR3x4 output gate (26 ps faster rising than
       falling) and the tree distort the duty cycle of a 1 GHz clock.
     - serious
     - None yet. Traced by stage, half of the distortion is the OR3x4 and
       the rest the tree's slew term, largest behind the east stops' long
       nets. The ECO stage spaces the dclk trunk three times the minimum,
       which sharpens those edges (clean12: 445.9 ps at the shortest of all
       registers by static timing, against 442.3 ps on clean11); wide
       wires would do more but are extracted at the minimum width's
       resistance. A NOR3 with an inverter would give
       484 ps, and no real structure holds 500 ps at every flip-flop and
       both corners, so the miss is listed.
     - ``make switching-netlist`` (SDF at SS and FF, full2 and full4); runs
       record 12
   * - 24
     - full2's clock trees miss every target but pclk's: dclk 471 ps of
       insertion and 237 ps of skew, test_clk 570 and 248 ps. The mux stood
       47 um west of the sinks' middle, the tree builder's east branch points
       were pushed out of the line-buffer columns, gated registers sat a gate
       behind free ones, and signal repair buffered clock nets.
     - serious
     - The mux at the middle of the sinks, a port buffer at each clock pin,
       leaf cells of at most 16 pins within 30 um for every register, gate and
       macro, taps on a spine from a root beside the mux, the tree builder
       only below the taps, delay cells that line up the taps, and clock nets
       held out of repair. Routed in full4, dclk is 362.6 and 104.7 ps (373.6
       and 105.5 ps in low), still over, with 2 clock pins over 60 ps at TT
       and dclk port registers within 24.5 ps.
     - runs records 10 and 13; ``make flow-check-clocks``
   * - 25
     - full2 placed about 15,000 hold cells against the plan's 4,000. Nearly
       all serve register paths (60% QN to SI in chains, 32% functional D),
       and every one of those endpoints would pass with no skew.
     - serious
     - The tree of row 24 (hold cells at the clock-tree stage from 9,106 to
       4,045), and scan chains reordered by clock leaf after the tree (leaf
       changes along the chains from 11,830 to 1,874 on full2). full4
       placed 3,039 hold cells in all.
     - runs records 08, 10 and 13; hold at FF in sign-off
   * - 26
     - 85 setup misses at SS in high (-56.9 ps) and 70 slew misses in full2.
       79 are lane parse-loop paths that global route read at +2.8 ps, and
       six pass weak hold cells from the clock-tree stage that drive the rest
       of a long net at 382 ps of slew. The global-route hold repair also
       runs after its slew repair.
     - serious
     - Slew, setup and hold repaired again after the global-route hold repair
       (``grt_finish.tcl``), fewer hold cells through the tree of row 24, and
       the timing ECO of row 27. full3 passed setup and slew; full4, with
       the new tree, missed setup by 4.9 ps on seven lane paths and slew on
       fourteen pins, and the ECO's repair closed both (eco8: setup +9.1 ps,
       no slew pin over).
     - runs records 08, 09, 11, 13 and 15; sign-off runs of full3, full4 and
       eco8
   * - 27
     - The ECO stage's repair rerouted the whole design (eco-3), so full2's
       misses had no ECO.
     - serious
     - The ECO repairs on the extracted database. Routing only the changed
       nets among the kept wires grew past 32 GB within the first fifth of
       the router's first pass on full3, so after the repair the whole block
       is routed again from its guides, in about an hour at 32.6 GB. On
       full4's database (eco8) sign-off then passed setup (+9.1 ps), hold
       (+3.6 ps at FF) and slew. The rebuild from a clean checkout (clean8)
       showed that the re-route can come out slower than the repair's
       estimate (-8.8 ps at SS after +19.8 ps estimated), so a last stage
       swaps LVT cells on paths under 5 ps for their SLVT twins, which moves
       no cell and no wire, and extracts again (clean8w: +19.2 ps on the
       flow constraints). One ``make signoff`` from a clean checkout ran
       every stage in one go (clean9) and its sign-off run passed, setup
       +19.2 ps at SS. On clean10, the layout of the RTL of commit ca916d8,
       the re-route lost 78 ps against the estimate, and the logic swaps
       left setup at -7.9 ps at SS in high. The stage now also swaps the
       launching and capturing flip-flops of the paths still under the
       margin (22 on clean10), and the sign-off run of the result
       (clean10f) passed, setup +8.0 ps at SS. A last phase puts SLVT
       loads of a net over the slew limit back to LVT while setup keeps its
       margin (three cells on clean11, whose sign-off run passed with setup
       +13.3 ps at SS; clean12 passed with +8.4 ps after a hold buffer swap). The route-dependent
       parse loop that these stages keep repairing is open (Open work of the
       README).
     - runs records 09, 13, 15, 16, 17, 18, 19, 20 and 21; sign-off runs of
       eco8, clean8w, clean9, clean10, clean10f, clean11 and clean12
   * - 28
     - The changed insertion budget does not close: the port net from the
       south edge to the mux at half the core height is at least 91 um and
       costs 59 ps against 30, the stages add to 366 ps against 350, and the
       fclk leg in low and test_clk in shift have no budget of their own.
     - serious
     - The stages still add up over the budget on the placement estimate,
       but on the extracted wires the ECO stage's clock refit and its
       spaced trunk bring every clock under 350 ps (clean12: dclk 325.1 ps
       in high and 341.4 ps in low, test_clk 345.2 ps). Moving the mux and
       root to the clock ports, or a buffered trunk on M7, stays open.
     - runs record 10 (f1: 366 ps); runs record 14 (mux at the ports, the
       leg flip-flops on a leaf buffer of their own: 337 ps at the clock-tree
       stage, 360 ps at global route); runs record 20 (taps refitted on the
       extracted wires: dclk 338.4 ps in high, 352.9 ps in low, test_clk
       358.4 ps); runs record 21 (clean12); ``make flow-check-clocks``
   * - 29
     - The mux stands 10 um west of column c0, so the east reach (197 to
       230 um) exceeds the west (143 to 177 um), and the east side crosses
       133 um of macros where no stop can stand. Every west tap then pays
       the difference again in delay cells.
     - serious
     - Open. The spine's branch point at the delay-weighted middle, in or
       beside channel A.
     - runs record 14 (a root at the balance point was slower, 393 ps; the
       trunk tree from the ports did not hold at global route); runs record
       20 (after the refit, taps 0 to 8, the earliest, still take three or
       four delay cells each)
   * - 30
     - A 30 ps macro clock lead, 35 ps of derate and 30 ps of register spread
       give 95 ps of skew against 80.
     - serious
     - Macros hang on leaf cells with no lead, and their hold is closed with
       delay cells (the plan's text is corrected).
     - ``make flow-check-clocks`` with macro pins counted
   * - 31
     - Chained spine stops give regions different numbers of cells, which are
       matched with delay cells. Delay cells and buffered wire scale
       differently from SS to FF, so the match does not hold at FF, where
       hold is checked.
     - minor
     - Open. A symmetric spine with equal depth to every region. The trunk
       tree of runs record 14 has equal levels but unequal feeds, and 18 of
       28 taps still take a delay cell. The ECO stage's clock refit matches
       the taps again on the extracted wires at SS with BUFx2 and HB1xp67
       cells only, which narrows the mismatch but does not remove it.
     - hold at FF in sign-off; runs records 14 and 20
   * - 32
     - The plan's derate share of skew (14%, 50 ps) and the placed count
       (87,000 with 15,000 hold cells leaving 377 other cells) did not add
       up.
     - minor
     - Corrected: 10% of the underated insertion (35 ps at 366 ps), and the
       placed count broken down from full2's database.
     - review of the plan's figures
   * - 33
     - A 64x2 surface. Line 0 of frame A is sent, then ``dclk_rst_n`` is
       pulsed between lines, and frames B to D are decoded. The blender's
       next line strobe comes out as zeros with STATUS.UNDERFLOW set, and B
       is never shown. With only a frame strobe before the reset, the next
       line strobe sends B's line 0. The output FIFO flush ended the drop but
       left the output stage synchronized to the frame before the reset.
     - serious
     - The output stage leaves synchronization while the output FIFO
       flushes, so every line after a dclk reset is zeros without an
       underflow until a frame strobe finds a frame decoded after it. A line
       in progress when the flush starts still runs out of data and sets
       UNDERFLOW.
     - bench run ``reset_dclk_resync``
   * - 34
     - A dclk reset asserted while the acknowledge of the previous flush
       handshake is still high (a write of CTRL.ENABLE just before it, or a
       second reset 5 ns after the first is released). The reset waits as a
       pending request that the fclk side cannot see, and ``strm_ready``
       stays 1 up to edge 6 in high rate and edge 8 in low rate, against 3
       and 4.
     - serious
     - Each side of both asynchronous FIFOs sends a second level, set from
       its reset until its request has been raised, and the other side
       flushes while it sees it. A pending reset then stops the other side
       as fast as a request does.
     - bench run ``reset_ready_window``
   * - 35
     - A 16x2 surface, so a frame is one block row. A line strobe after
       frame A's last line finds B's first entry, B fills the output FIFO
       and C waits in the line buffer. The output stage drops B, the room
       lets the reader push C's first entries before the underflow event
       reaches dclk, and the reader then skips C too.
     - serious
     - A line strobe that finds the next frame's first entry at the head
       means the frame in progress was sent whole. The line is zeros and
       sets UNDERFLOW, and the stage leaves synchronization, but it drops
       nothing and sends the reader no event, so B waits for the next frame
       strobe.
     - bench run ``underflow_last_line``
   * - 36
     - pclk at 297 MHz with dclk from dpll_clk. A write that clears
       CTRL.ENABLE during a line: three dclk cycles are shorter than a pclk
       period, so the dclk side's output FIFO flush can reach the pclk side
       before pclk's own disable does. The line then runs out of data and
       sets STATUS.UNDERFLOW, in 4 to 6 of 80 trials of a probe simulation.
     - minor
     - Open. The interface specification states the exception. Masking the
       pclk side's underflow once its enable synchronizer reads 0 would
       remove it.
     - probe simulation of the RTL only; no bench run
