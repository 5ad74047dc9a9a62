Finch-DEC integration notes
===========================

Finch-DEC is one flat ASAP7 block, ``finch_dec``, with twelve SRAM macros
inside. It takes a compressed layer from the fetch unit on the west edge, is
programmed over AHB-Lite on the north edge and sends pixels to the blender on
the east edge. Clocks, resets and test ports enter on the south edge. These
notes give the chip team what it needs to place, connect and time the block.
Its behaviour at the ports is in the Finch-DEC interface specification, and its
clocking and floorplan in the Finch-DEC specification.

Every layout and timing figure below names the run it was measured on. The
release 1.4 database is clean12, the layout of the RTL of commit ca916d8. Its
flow database is that of clean11, which the flow built from an empty build
folder, and the ECO, Vt and hold stages of commits ae354e0 and ba9e450
finished it (runs record 21). The ECO stage begins with a clock refit, which lines the dclk taps and
the fclk leg buffer up again on the extracted wires. It also routes the dclk
trunk, the nets that the mux output, the root buffer, the stops and the side
buffer drive, at the minimum width and 0.072 um from their neighbours on M4 to
M7, which is three times the minimum spacing on M4 and M5. The outline, pins,
supply straps, timing figures, scan chains and known limits come from clean12,
its sign-off run and the views that ``make handoff`` wrote from it. A figure
from full2 or full3, earlier routed runs, says so. ``make handoff-check``
prints the same figures for any later run (see Checks of the views).

Outline and pins
----------------

The outline is a rectangle with its long side west to east. The abstract in
the hand-off is the reference for the outline and the pins, and the tables
below give clean12's figures, read from its hand-off abstract and, for the
core, from its sign-off run.

.. table:: Outline

   ===============  ==================  ======  ==========================
   Item             Size (um)           Aspect  Run
   ===============  ==================  ======  ==========================
   die (LEF SIZE)   377.460 x 186.840   2.02    clean12, measured
   core             373.140 x 182.520   2.04    clean12, measured
   ===============  ==================  ======  ==========================

The specification asks for an aspect of 2:1 to 2.5:1. The eight-row margin on
each side lowers the aspect of the die below that of the core, so the core is
shaped at 2.04 to give the die 2.02 (Finch-DEC specification, section Sizes and
margins).

Every signal pin lies on the outline. Each interface is a tight group of pins
in the middle of its edge, facing the logic that uses it, and the clocks enter
under the dclk mux. Pins on M4 and M5 are 24 nm wide and reach 84 nm into the
block. The clock pins on M7 are 32 nm wide and 512 nm deep.

.. table:: Pins by edge (run clean12, pin centres in um from the lower left corner of the die)

   ======  =====  ================================================  ====  =============================
   Edge    Layer  Ports                                             Pins  Position
   ======  =====  ================================================  ====  =============================
   west    M4     ``strm_data[63:0]``, ``strm_valid``,              67    y = 90.252 to 96.588
                  ``strm_sof``, ``strm_ready``
   north   M5     ``ahb_*``                                         87    x = 90.636 to 98.892
   east    M4     ``pix_data[63:0]``, ``pix_valid``,                67    y = 90.252 to 96.588
                  ``pix_frame_start``, ``pix_line_start``
   south   M7     ``dpll_clk``, ``test_clk``, ``fclk``              3     x = 168.080, 170.128, 172.112
   south   M7     ``pclk``                                          1     x = 363.280
   south   M5     ``scan_in[15:0]``                                 16    x = 0.780 to 2.220
   south   M5     ``scan_out[15:0]``, ``pclk_rst_n``, ``scan_en``,  20    x = 187.788 to 189.612
                  ``test_mode``, ``dclk_rst_n``
   ======  =====  ================================================  ====  =============================

The abstract obstructs every layer from M1 to M9 over the whole outline, so the
top neither routes nor places over the block. The block's rows end 2.16 um
(eight rows) inside its outline, so the block needs no halo of its own.

Power
-----

The supply pins VDD and VSS are the block's M9 straps. In clean12 VDD has 17
straps and VSS has 18, 1.6 um wide at a pitch of 21.6 um, running north to
south from y = 2.151 to 184.689 um. The VSS straps are centred from
x = 6.16 um to 373.36 um, and each VDD strap stands 3.2 um east of a VSS strap,
so the easternmost VSS strap has no VDD partner. The block's M8 straps run east
to west below them and are not pins. The top must connect to every M9 strap,
either with its own M9 straps on the same tracks or from the Pad layer through
V9, and hold them at the supply within its share of the drop.

The specification's limit on static IR drop is 3% for each rail, and it covers
the block and the top grid together, since their drops add. Sign-off analyses
the block alone, at 0.70 V with every M9 strap as an ideal source, so the top
grid has what the block leaves of the 3%.

.. table:: Static IR drop of the block (sign-off run of clean12)

   ==============================  ===================================================
   Item                            Figure
   ==============================  ===================================================
   each 256x256 macro (eight)      6.8 mW, its own typical Liberty power at the
                                   workload's activity
   each 128x64 macro (four)        7.0 mW, the same
   standard cells                  25.1 mW, the workload's activity, cell by cell
   total                           107.6 mW
   worst drop, VDD                 10.5 mV, 1.50% of 0.70 V, at the coefficient
                                   macro of tile 1
   worst drop, VSS                 10.4 mV, 1.49%, at the same macro
   left for the top grid           1.50% on VDD, 1.51% on VSS
   ==============================  ===================================================

Note that the analysis took the macros' own figures, 82.5 mW in all, and not
the specification's 4 mW for each 256x256 macro and 1.5 mW for each 128x64
macro (38 mW in all). The figures used lie above the specification's, so the
drop is pessimistic, and it is an estimate because the macro views are typical
only.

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
and fclk, so it has no port. Each leg has a clock gate whose enable is
synchronized in the leg's own clock, and a leg opens only after the other leg's
enable is seen low, so no phase of dclk is cut short. During a switch dclk only
sees a longer low phase, and the dclk logic keeps its state across it.

Software selects the source with CTRL.LOW_RATE in vertical blanking:

1. To go to low rate, set CTRL.LOW_RATE, wait until STATUS.FCLK_LEG reads 1,
   and only then power down the display PLL's decode output. pclk moves to
   297 MHz in the same blanking.
2. To go back, lock the PLL first, then clear CTRL.LOW_RATE and wait until
   STATUS.DPLL_LEG reads 1. pclk may return to 594 MHz only after that.

Both status bits read 0 for the few fclk cycles of a switch, after which dclk
runs from the new source. pclk must never run at 594 MHz while dclk runs from
fclk, because 500 MHz cannot keep up with 594 MHz pops of the output FIFO. The
display PLL must hold its decode output low while it is powered down, because
the dpll leg's clock gate latches its enable only while its clock is low. A
clock stopped high leaves that latch, and dclk, unknown.

A system may power up with dpll_clk stopped low. Software then sets
CTRL.LOW_RATE after ``ahb_hresetn`` rises, and dclk runs from fclk once
STATUS.FCLK_LEG reads 1. A read with its address phase at one of the first two
fclk edges after the release does not count, because the fclk leg is open for
those two cycles after every AHB reset, whatever LOW_RATE holds.

On clean12's routed netlist at zero delay (``make
switching-netlist-zero-delay``) the live switching simulation made 100
switches with no dclk phase under 500 ps and output that matched the reference
model after every switch. With the routed delays (``make switching-netlist``,
100 switches at SS and 100 at FF) the output again matched after every switch,
but dclk misses the 500 ps limit in every high-rate cycle, not only at a
switch. On clean12 its low phase is 471 ps at the mux output and 453 to
457 ps at the flip-flops at SS (484 and 473 to 476 ps at FF), from duty-cycle
distortion of the 1 GHz path through the mux and the tree. No phase around a
switch was shorter than these (see Known limits).

test_clk is used in scan shift only. In the functional modes it must be held
low, and ``test_mode`` and ``scan_en`` tied to 0.

.. table:: Mode pins

   ==========  =========  =======  ==============================
   Mode        test_mode  scan_en  dclk
   ==========  =========  =======  ==============================
   high        0          0        dpll_clk
   low         0          0        fclk
   shift       1          1        test_clk
   ==========  =========  =======  ==============================

The top must balance its registers on fclk and pclk to the block's insertion
delay, which the models give as the clock-tree path of each clock port, over
the registers of that clock only. dclk is generated inside the block and no
functional port is timed on it, so its registers count under neither dpll_clk
nor fclk, and the dpll_clk figure covers only the dclk mux's flip-flops on that
clock. The specification's limit is 350 ps for each clock, for dclk counted
from the source ports through the mux. On clean12 every clock meets it.
``make flow-check-clocks`` gives 325.1 ps for dclk in high rate, 341.4 ps in
low rate, 345.2 ps for test_clk in shift, 291.8 ps for fclk and 265.8 ps for
pclk at SS.

.. table:: Clock-tree paths of the models, rising edge (run clean12, ps)

   ==========  ===============  ===============
   Port        SS, min to max   FF, min to max
   ==========  ===============  ===============
   fclk        228 to 273       148 to 192
   pclk        226 to 248       160 to 177
   dpll_clk    56 to 60         41 to 43
   ==========  ===============  ===============

The high-rate and low-rate models give the same paths. The models leave out
on-chip variation and the part of each port wire that the top's own driver
takes (see Hand-off views), so the longest fclk path at SS, 273 ps, lies 19 ps
below the 291.8 ps that ``make flow-check-clocks`` measures with the sign-off
derates and driver.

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

All three are active low. At power-up fclk must run before ``ahb_hresetn`` is
released, because the AHB reset stops both legs of the dclk mux and resets the
dclk domain until four dclk edges after the fclk leg has restarted. Each
minimum length counts cycles of the clocks it names, so those clocks must run
while the reset is asserted. ``dclk_rst_n`` and ``pclk_rst_n`` may be asserted
and released at any time, so the three resets need no order among themselves.
After every reset, decoding restarts
at the next ``strm_sof`` and output at the next frame strobe at which a frame
is ready. What each reset clears, and the first transfer after it, are in the
Finch-DEC interface specification, section Resets.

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
domain's registers, not at the clock port. Sign-off takes as reference, at each
corner, the register whose clock arrives nearest its domain's mean, and the
hand-off constraints name the same register for each mode and corner.

.. table:: Reference registers of the port budgets (hand-off constraints of clean12; the domain's mean clock arrival in the sign-off run, ps)

   ========  ============================================================  =====  =====
   Clock     Register (clock pin), SS / FF                                 SS     FF
   ========  ============================================================  =====  =====
   fclk      ``u_in_fifo.memory[6][23]`` / ``u_in_fifo.memory[3][59]``     254.0  181.6
   pclk      ``u_output.slot_active`` at both corners                      245.0  173.4
   dclk      ``g_tile[0].u_tile.u_pipe.level3_before[13]`` /               278.6  188.0
             ``u_out_fifo.memory[1][26]`` (high rate)
   dclk      the same registers (low rate)                                 293.8  198.6
   test_clk  ``g_tile[0].u_tile.u_pipe.alpha_store[7][2]`` /               295.8  200.6
             ``u_line_buffer.macro_write_data[0][98]``
   ========  ============================================================  =====  =====

Each register is the one whose clock arrives nearest the mean of its domain.

No port path of the block starts or ends at a macro, so the port timing does not
rest on the SRAM models.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every stage
inverts, because the kit's scan flip-flop has only an inverted output, so a
chain of odd length delivers its bits inverted.

.. table:: Scan chains (run clean12)

   ==============================  =========  ===========================
   Chains                          Tree       Length (flip-flops)
   ==============================  =========  ===========================
   0 to 2, 4 to 12, 14, 15         dclk       1,122 or 1,123 each
   3                               fclk       1,128
   13                              pclk       195
   ==============================  =========  ===========================

The chain list in the hand-off gives each chain's length, first and last
flip-flop, 17,043 flip-flops in all. A load therefore takes 1,128 shift cycles,
11.28 us at 100 MHz. On clean12's routed netlist ``make scan-flush`` shifted
through all 16 chains in 1,288 cycles, and every chain delivered its measured
length with no bit wrong.

``test_mode`` is 1 throughout test. It passes test_clk to the fclk and pclk
trees through their test muxes and to dclk through the mux's test leg, and it
holds the dclk mux's flip-flops cleared. ``scan_en`` selects the scan inputs of
the flip-flops and opens every functional clock gate through its test enable.
Shift is ``test_mode`` 1 and ``scan_en`` 1 with test_clk at up to 100 MHz, and
capture is ``test_mode`` 1 with ``scan_en`` 0. The dclk mux's flip-flops and
the reset synchronizers are on no chain.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/handoff``. The database, its parasitics, its GDS, its scan chain list
and the switching simulation's result are given as ``HANDOFF_DB``,
``HANDOFF_SPEF``, ``HANDOFF_GDS``, ``HANDOFF_SCAN_CHAINS`` and
``SWITCHING_RESULT``. The target fails if any view cannot be made or is
missing.

.. table:: Views

   ================================  ==================================  ===========================================
   File                              Made by                             Content
   ================================  ==================================  ===========================================
   finch_dec.gds                     copy of the flow's GDS              layout, streamed with the kit's layer map
   finch_dec.lef                     OpenROAD ``write_abstract_lef``     outline, pins, supply straps, obstructions
   finch_dec.v                       OpenROAD ``write_verilog``          scan-inserted netlist
   finch_dec_scan_chains.txt         copy of the flow's chain list       each chain's ports, tree, length, first
                                                                         and last flip-flop
   finch_dec.spef                    copy of the flow's extraction       parasitics of the routed layout
   finch_dec_MODE_CORNER.sdc         the mode's constraints, resolved    constraints of high, low and shift at
                                     on the database at one corner       slow and fast
   finch_dec_MODE_CORNER.lib         OpenROAD ``write_timing_model``     timing model of high and low at slow and
                                                                         fast, late arcs
   finch_dec_MODE_CORNER_early.lib   the model with early                the same model for min analysis
                                     clock-to-output
   finch_dec_switching.txt           copy of ``SWITCHING_RESULT``        result of the live switching simulation
   manifest.txt                      ``make handoff``                    commit, run, database, date, and each
                                                                         view's source and SHA-256
   ================================  ==================================  ===========================================

The slow corner is SS at 0.63 V and 100 C, and the fast corner FF at 0.77 V and
0 C. The manifest names the commit the views were written at, with a note if
the checkout had local changes, and the run of the database (``HANDOFF_RUN``,
by default the build folder that holds it). A missing view, the switching
result included, is listed as missing and fails the target.

The netlist leaves out the supply pins, taps, fillers and decaps, which have no
Liberty view and no function. One extraction serves both corners, because the
kit has a single set of extraction rules.

The constraints are the block's sign-off constraints made self-contained. The
project's own constraints take their port budgets from a procedure of the
sign-off tool, which measures the clock tree when the file is read. The
hand-off files need neither, because that result is written into them as the
clock pin of one register for each clock. That pin belongs to the routed
netlist, so the files are valid only with the netlist and parasitics of the
same hand-off. The register is chosen at each corner on its own, as sign-off
does, so each mode has one file for each corner. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries. Three analysis settings
of sign-off are no SDC commands and must be set by the timing tool: on-chip
variation analysis, recovery and removal checks, and clock-gating checks.

The kit's ICG views make the clock arc conditional on ENA or SE, so OpenSTA
passes no clock through a gate whose enable is held at 1, as every gate's is in
shift. Sign-off, the hand-off constraints and the models therefore read the
sequential libraries without that condition, and a top that times the block
flat must do the same. The hand-off scripts write that copy at run time.

Each timing model is written in a session of its own, because a session with
both corners loaded gives the fast model the slow clock-to-output. The models
are written from the hand-off constraints with their port drivers, but
``write_timing_model`` would count an input's driving cell into every arc from
that input (23 ps on fclk at SS in full3), and the chip level adds its own
driver into the model pin's capacitance. Before a model is written, each wire
from an input port to its loads therefore gets the delay that the block has
with the sign-off driver, less the delay that the same driver takes into the
model pin as a lumped load, and each load gets the block's slew. A top that
drives the pin with the sign-off driver (BUFx4_ASAP7_75t_R) then sees the same
arrival and edge at the block's first stages as sign-off does. The tool sets
port delays, port loads and derates aside while it writes a model, so the
models hold the block's own delays with no on-chip variation, and the top must
apply its own. The tool also writes only the late clock-to-output of each
output, for hold checks too. The early model moves each clock-to-output table
by the early minus the late arrival at that port, so a top reads the late model
with ``read_liberty -max`` and the early one with ``read_liberty -min``.
``scan_out[3]`` and ``scan_out[13]`` keep late tables there, because the
fclk and pclk chain ends reach scan_out only under a crossing bound without a
hold check. They carry no transfer in the functional modes. Scan shift has no
model, so the chip level times shift on the block's netlist and parasitics with
the shift constraints.

Checks of the views
-------------------

``make handoff-check`` reads each view with the tool that the chip level uses
and compares the views with each other and with the sign-off run, which
``HANDOFF_SIGNOFF`` names (``build/signoff/finch_dec`` unless given).
``HANDOFF_CHECK_VIEWS`` lets it read views made elsewhere without making them
again. Each
session writes its figures into ``build/handoff/check`` and ends them with an
end line, so that a session that stops early leaves figures that fail. A session
that fails or runs past 30 minutes fails the target, and so does every
difference beyond its tolerance.

.. table:: Checks

   =========  ================================================  ==============================================
   View       Read by                                           Must agree
   =========  ================================================  ==============================================
   LEF        OpenROAD, after the kit's technology, cell and    class BLOCK, SIZE equal to sign-off's die,
              SRAM LEFs                                         every pin on a routing layer, on the grid, at
                                                                least minimum width and on its edge, pins
                                                                equal to the netlist's ports
   GDS        KLayout, with the kit's layer map                 outline equal to the LEF box, nothing outside
                                                                it, every LEF pin labelled on its layer inside
                                                                its LEF shape, no extra label
   timing     OpenSTA, netlist, parasitics and each mode's      worst setup and hold within 2 ps of
              constraints, one corner a session                 sign-off's, in every mode at SS and FF
   models     OpenSTA, a test top that instantiates             input required and output arrival times of
              ``finch_dec`` from each model, with the same      every ``strm_*``, ``ahb_*`` and ``pix_*`` port
              clocks, drivers, loads and port delays            within 5 ps of the block's without derates
   =========  ================================================  ==============================================

The model check compares times counted from the clock edge at the block's
clock port, which do not depend on the port delays: the time by which data
must reach an input (late for setup, early for hold) and the time at which an
output changes (late and early). The block's figures are taken from the same
session as its slack, once with the sign-off derates and once without, and the
models are held to the figures without.

The ports that no register uses or drives (``ahb_haddr[1:0]``,
``ahb_htrans[0]``, ``ahb_hwdata[31:12]``, and the constant outputs
``ahb_hrdata[31:16]``, ``ahb_hreadyout`` and ``ahb_hresp``) have no arcs in the
models, and the check requires that the block has no path there either.

For release 1.4 ``make handoff`` wrote clean12's views from its final
database, and ``make handoff-check`` ran on them against clean12's sign-off
run. The check gave these results.

.. table:: Checks of clean12's views

   =========  ============================================================  =======
   View       Result                                                        Verdict
   =========  ============================================================  =======
   LEF        CLASS BLOCK, SIZE 377.460 BY 186.840 equal to the die,        pass
              263 pins (261 signal pins equal to the netlist's ports, all
              on their edges, and the two M9 supply pins)
   GDS        outline (0, 0) to (377.460, 186.840) equal to the LEF box,    pass
              every layer inside it, 263 of 263 pins labelled inside their
              LEF shape
   timing     all twelve worst slacks equal to those of clean12's           pass
              sign-off run, among them setup +8.4 ps in high at SS and
              hold +1.4 ps in shift at FF
   models     every input within 0.05 ps and every output 0.2 to 1.4 ps     pass
              early, at both corners in both modes, with no figure over
              the 5 ps tolerance
   =========  ============================================================  =======

.. table:: Model minus block, high rate, range over the ports of each group, in ps (run clean12, low rate gives the same differences)

   ========================  ================  ============  ============
   Ports                     Figure            SS            FF
   ========================  ================  ============  ============
   west inputs (66)          required          0.0           0.0
   ``strm_ready``            arrival, late     -0.7          -0.7
   ``strm_ready``            arrival, early    -0.6          -0.6
   north inputs (30)         required          0.0           0.0
   ``ahb_hrdata`` (16)       arrival, late     -1.4 to -0.5  -1.3 to -0.5
   ``ahb_hrdata`` (16)       arrival, early    -1.1 to -0.4  -1.0 to -0.5
   east inputs (2)           required          0.0           0.0
   east outputs (65)         arrival, late     -0.8 to -0.2  -0.7 to -0.2
   east outputs (65)         arrival, early    -0.7 to -0.2  -0.8 to -0.2
   ========================  ================  ============  ============

The outputs are early at worst on ``ahb_hrdata[9]``, by 1.4 ps at SS and
1.3 ps at FF. The tool takes the output buffer's dependence on its load from
the buffer's Liberty table, as a lumped load, and so leaves out part of the
delay of the wire from that buffer to the pin, which grows with the top's
load. The models are therefore up to 1.4 ps optimistic for setup after the
outputs and as much pessimistic for hold. Against the block with its sign-off
derates the models differ by 11 to 32 ps, which is the 5% on-chip variation
that they leave to the top.

The models' port wires carry the block's own delay and slew (see Hand-off
views), because a transition set at each input pin in place of the sign-off
driver leaves the model late. OpenSTA then drives the port net from an ideal
ramp at the pin, while in the block it solves the driver and the net together.
On full3 the fclk port net is 9.4 fF with about 1.5 kOhm of wire to its only load, ``wire10595``.
In the block the sign-off driver reaches that buffer's input after 23.4 ps with
a 51.9 ps edge. In the test top the driver took 18.3 ps into the model pin as a
lumped load, and the model added 5.6 ps of wire from a 47.4 ps ramp, so the
buffer saw a 65.1 ps edge and took 1.2 ps longer than in the block. For the
early clock the top also keeps the pin's one capacitance, where the block takes
the smaller early pin capacitance, and the early clock reached the fclk
registers 2.4 ps late.

The check was also run once on a deliberately bad input for each view, and each
failed as it should:

.. table:: Checks on bad inputs (views of full2 unless the row names full3, one file replaced)

   ==========================================  ====================================================
   Bad input                                   Result
   ==========================================  ====================================================
   LEF with the next run's SIZE, 377.460 BY     LEF check fails: the east and north pins lie away
   186.840, and full2's pins                    from the outline and outside it
   GDS with the label of ``pix_valid`` moved    GDS check fails: the label lies on no LEF shape of
   1 um north                                   the pin
   high-rate SDC with dpll_clk at 950 ps        timing check fails: setup -106.9 ps at SS against
                                                sign-off's -56.9 ps
   high-rate SS model written with              model check fails: stream and AHB figures 19 to
   ``set_driving_cell`` left in                 29 ps late, pixel figures 3 to 6 ps
   high-rate SS model of full3 written with     model check fails: stream and AHB figures 7.5 to
   the drivers but without the port wire        17.8 ps late, pixel figures 4.5 to 6.5 ps, 356
   delays                                       failures
   sign-off run folder that does not exist      every timing comparison fails for want of its
                                                sign-off figure
   ==========================================  ====================================================

The model script also stops when the port wire delays change once the delay
calculator is set back, and when a wire keeps its own delay after it has been
set. Each stop was seen once on full3, with the calculator set back to
``arnoldi`` and with the wire delays left out.

Known limits and open items
---------------------------

clean12's sign-off run passes, but the block does not yet meet its whole
specification. The rows below are what sign-off and the
project's own checks still find, from clean12 unless the row says otherwise.
The models and the SDC carry the timing as it is, so the clock figures show at
the top too.

.. table:: Known limits

   ====================================  ======================================================  ===================
   Item                                  Figure                                                  Run
   ====================================  ======================================================  ===================
   skew (limit 80 ps)                    dclk 88.6 ps (90.9 ps in low) and test_clk 92.9 ps,     clean12
                                         while fclk (69.9 ps) and pclk (46.0 ps) meet it
   live switching, routed delays         dclk low phase of 453 ps at SS and 473 ps at FF at the  clean12
                                         flip-flops in every high-rate cycle (471 and 484 ps at
                                         the mux output), against 500 ps. 100 switches a
                                         corner, with 112 frames compared and no mismatch
   four-state netlist simulation         passes three starts. With dpll_clk stopped high, which  clean12
                                         the specification excludes, ``strm_ready`` reads
                                         unknown from 495.118 ns
   hold at FF, smallest slack            +2.4 ps in high and low, into the write data of tile    sign-off of
                                         1's coefficient macro, and +1.4 ps in shift from        clean12
                                         ``pix_line_start``; the top's own wires on the block's
                                         ports count against the models' early figures
   SRAM views                            typical only, standing in at SS and FF                  every run
   timing models, outputs                up to 1.4 ps early against the block (ahb_hrdata[9]),   hand-off of
                                         because the output tables take the load as lumped       clean12
   timing models                         no on-chip variation, scalar setup and hold checks,     hand-off of
                                         port wires fitted to the sign-off driver                clean12
   ====================================  ======================================================  ===================

In clean12's sign-off run setup at SS has +8.4 ps of slack in high, hold in
shift at SS +28.8 ps, the worst slew is 296.4 ps at SS against 320 ps, and the
clock-pin slew passes (48.3 ps at TT against 60 ps). The dclk port registers
lie within 20.1 ps of their clock's mean arrival against the limit of 50 ps
(26.0 ps over every clock), the die aspect is 2.02, and the hand-off carries
the switching result.

Every figure that rests on the typical-only SRAM view is an estimate: the
block's internal setup and hold through the macros (timed with twice the
on-chip derate), the macros' clock pin loads within the models' clock-tree
figures, the block's power, and its IR drop. The port budgets and the models'
port arcs do not depend on the SRAM views.
