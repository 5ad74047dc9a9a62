Finch-DEC integration notes
===========================

Finch-DEC is one flat ASAP7 block, ``finch_dec``, of about 374 x 188 um with
twelve SRAM macros inside. It takes a compressed layer from the fetch unit on
the west edge, is programmed over AHB-Lite on the north edge and sends pixels to
the blender on the east edge. Clocks, resets and test ports enter on the south
edge. These notes give the chip team what it needs to place, connect and time
the block. Its behaviour at the ports is in the Finch-DEC interface
specification, and its clocking and floorplan in the Finch-DEC specification.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/handoff``, together with a manifest that names the source of each view
and the revision they were built from. The database, its parasitics, its GDS and
its scan chain list can be given as ``HANDOFF_DB``, ``HANDOFF_SPEF``,
``HANDOFF_GDS`` and ``HANDOFF_SCAN_CHAINS``. The target fails if any view cannot
be made.

.. table:: Views

   ===========================  ==============================================================
   File                         Content
   ===========================  ==============================================================
   finch_dec.gds                layout, as streamed by the flow
   finch_dec.lef                abstract: outline, pins, supply straps and obstructions
   finch_dec.v                  scan-inserted netlist, without supply pins, taps, fillers
                                and decaps
   finch_dec_scan_chains.txt    each chain's ports, clock tree, length, first and last
                                flip-flop
   finch_dec.spef               parasitics extracted from the routed layout
   finch_dec_high.sdc           constraints of the high-rate mode
   finch_dec_low.sdc            constraints of the low-rate mode
   finch_dec_shift.sdc          constraints of scan shift
   finch_dec_high_slow.lib      timing model, high rate, SS 0.63 V 100 C
   finch_dec_high_fast.lib      timing model, high rate, FF 0.77 V 25 C
   finch_dec_low_slow.lib       timing model, low rate, SS
   finch_dec_low_fast.lib       timing model, low rate, FF
   ===========================  ==============================================================

The constraints are the block's sign-off constraints made self-contained. The
project's own constraints take their port budgets from a procedure of the
sign-off tool, which measures the clock tree when the file is read. The hand-off
files need neither, because that result is written into them as the clock pin
of one register for each clock (see Port budgets). That pin belongs to the
routed netlist, so the files are valid only with the netlist and parasitics of
the same hand-off. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries.

Each timing model is written by OpenROAD's ``write_timing_model`` in a session
of its own, because a session with both corners loaded gives the fast model the
slow clock-to-output. The models are written from the constraints without their
port drivers, since the tool counts an input's driving cell into every arc from
that input and the chip level adds its own driver. The tool also sets port
delays, port loads and derates aside while it writes a model, so the models hold
the block's own delays with no on-chip variation. One extraction serves both
corners, because the kit has a single set of extraction rules. Scan shift has no
model, so the chip level times shift on the block's netlist and parasitics with
the shift constraints.

Clocks and modes
----------------

.. table:: Clocks

   ==========  ================  ============  ============  ===============
   Port        Source            High rate     Low rate      Scan shift
   ==========  ================  ============  ============  ===============
   fclk        fabric PLL        500 MHz       500 MHz       500 MHz (1)
   dpll_clk    display PLL       1.0 GHz       stopped low   1.0 GHz (1)
   pclk        PLL post-divider  594 MHz       297 MHz       not used
   test_clk    tester            held low      held low      100 MHz
   ==========  ================  ============  ============  ===============

(1) In shift these clock only the flip-flops of the dclk mux, which test mode
holds cleared.

The decode clock dclk is made inside the block by a glitch-free mux of dpll_clk
and fclk, so it has no port. Software selects the source with CTRL.LOW_RATE and
follows the sequence in the Finch-DEC specification, section Clocks and modes.
The display PLL must hold its decode output low while it is powered down,
because the mux's dpll leg relies on a clock stopped low. pclk runs at 594 MHz
only while dclk runs from dpll_clk.

.. table:: Mode pins

   ==========  =========  =======  ==============================
   Mode        test_mode  scan_en  dclk
   ==========  =========  =======  ==============================
   high        0          0        dpll_clk
   low         0          0        fclk
   shift       1          1        test_clk
   ==========  =========  =======  ==============================

The models give each clock port's insertion delay as its clock-tree path, over
the registers of that clock only. dclk is generated inside the block and no
functional port is timed on it, so its registers count under neither dpll_clk
nor fclk, and the figure for dpll_clk covers only the dclk mux's flip-flops on
that clock. The specification's limit is 350 ps for each clock, for dclk counted
from the source ports through the mux.

Port budgets
------------

The statement of work gives the port budgets in the high-rate mode, and the low
rate keeps the same fractions of each period. Since fclk keeps its frequency,
only the pixel port changes.

.. table:: Port budgets (delays outside the block, in ps)

   ======  ==================  ====================================  ========  ============  ============
   Edge    Interface           Ports                                 Clock     High rate     Low rate
   ======  ==================  ====================================  ========  ============  ============
   west    compressed stream   ``strm_valid``, ``strm_sof``,         fclk      in 800        in 800
                               ``strm_data``
   west    stream ready        ``strm_ready``                        fclk      out 900       out 900
   north   AHB-Lite inputs     ``ahb_*`` inputs                      fclk      in 1,100      in 1,100
   north   AHB-Lite outputs    ``ahb_hrdata``, ``ahb_hreadyout``,    fclk      out 1,000     out 1,000
                               ``ahb_hresp``
   east    strobes             ``pix_frame_start``,                  pclk      in 760        in 1,520
                               ``pix_line_start``
   east    pixels              ``pix_valid``, ``pix_data``           pclk      out 670       out 1,340
   south   scan chains         ``scan_in``, ``scan_out``             dclk      in 250,       in 250,
                                                                                 out 500       out 500
   ======  ==================  ====================================  ========  ============  ============

In scan shift the functional ports keep their high-rate figures on test_clk, and
the scan ports take 2,000 ps each way of the 10 ns period. In the functional
modes the scan ports carry no transfer, and their budgets on dclk only keep
them constrained. ``scan_in`` takes a quarter period, because its paths to the
heads of the fclk and pclk chains cross to those clocks under the 1,000 ps
bound, which also counts the dclk latency of the reference register.
``dclk_rst_n`` and ``pclk_rst_n`` have no clock and are bounded at 1,000 ps to
their synchronizers. ``test_mode`` and ``scan_en`` are static in every mode.

The sign-off constraints drive every input from a BUFx4_ASAP7_75t_R and load
the west, east and south outputs with 4 fF and the north outputs with 10 fF,
where the bridge is distant. Each budget counts from the clock edge at the
domain's registers, not at the clock port, and the constraints take as
reference the register whose clock arrives nearest its domain's mean at both
corners. The top therefore balances its registers on fclk and pclk to the
block's insertion delay.
No port path of the block starts or ends at a macro, so the port timing does not
rest on the SRAM models.

Resets
------

.. table:: Resets

   ===============  ==============================  ==============================================
   Port             Assertion and release           Minimum length
   ===============  ==============================  ==============================================
   ahb_hresetn      synchronous to fclk             4 fclk cycles
   dclk_rst_n       asynchronous, released through  8 cycles of the slowest of fclk, dclk and pclk
                    a synchronizer on dclk
   pclk_rst_n       asynchronous, released through  8 cycles of the slowest of pclk and dclk
                    a synchronizer on pclk
   ===============  ==============================  ==============================================

All three are active low. ``ahb_hresetn`` also stops both legs of the dclk mux
and resets the dclk domain until four dclk edges after the fclk leg has
restarted. What each reset clears, and the first transfer after it, are in the
Finch-DEC interface specification, section Resets.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Fourteen run
on the dclk tree, one on the fclk tree and one on the pclk tree, and the chain
list in the hand-off gives each chain's length, first and last flip-flop. Every
stage inverts, because the kit's scan flip-flop has only an inverted output, so
a chain of odd length delivers its bits inverted.

``test_mode`` is 1 throughout test. It passes test_clk to the fclk and pclk
trees through their test muxes and to dclk through the mux's test leg, and it
holds the dclk mux's flip-flops cleared. ``scan_en`` selects the scan inputs of
the flip-flops and opens every functional clock gate through its test enable.
Shift is ``test_mode`` 1 and ``scan_en`` 1 with test_clk at up to 100 MHz, and
capture is ``test_mode`` 1 with ``scan_en`` 0. In the functional modes both
are tied to 0 and test_clk is held low. The dclk mux's flip-flops and the reset
synchronizers are on no chain.

Power and keep-outs
-------------------

The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide, at a pitch
of 21.6 um for each net and running north to south over nearly the full height.
Each VDD strap stands 3.2 um east of a VSS strap, and the abstract gives their
positions. The block's M8 straps run east to west below them and are not pins.
The top connects to the M9 straps, either with its own M9 straps on the same
tracks or from the Pad layer through V9, and must hold them at the supply within
its share of the drop.

The specification's limit on static IR drop is 3% for each rail, and it covers
the block and the top grid together, since their drops add. The block's sign-off
analyses its own drop with every M9 strap as a source, and with 4 mW for each
256x256 macro and 1.5 mW for each 128x64 macro. The top's grid gets the rest of
the 3%.

The abstract obstructs every layer from M1 to M9 over the whole outline, so the
top neither routes nor places over the block. The block's rows end 2.16 um
(eight rows) inside its outline, so the block needs no halo of its own. The pins
are on the outline. The flow places each pin on one of the layers below, and
the abstract gives each pin's layer and position.

.. table:: Pin edges

   ======  ==============================================  ============
   Edge    Ports                                           Layers
   ======  ==============================================  ============
   west    ``strm_*``                                      M4, M6
   north   ``ahb_*``                                       M5, M7
   east    ``pix_*``                                       M4, M6
   south   clocks                                          M7
   south   resets, ``test_mode``, ``scan_en``, scan ports  M5, M7
   ======  ==============================================  ============

Estimates
---------

The SRAM macros have only a typical view, which stands in at SS and at FF.
Every figure that rests on it is an estimate: the block's internal setup and
hold through the macros (timed with twice the on-chip derate), the macros'
clock pin loads within the models' clock-tree figures, the block's power, and
its IR drop, which uses the fixed macro powers above. The port
budgets and the models' port arcs do not depend on the SRAM views.
