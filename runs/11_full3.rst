full3: the 2.02:1 outline and the repair after hold repair, with the old tree
=============================================================================

full3 is ``make signoff FLOW_THREADS=6 CORES=8`` on a clean clone of commit
4a1fa84: the reshaped die, the dclk mux at the middle of its sinks and
``grt_finish.tcl`` (record 08), but still the clock-tree scripts of full2. It
shows what the outline and the mux position give on their own, before the new
tree of record 10.

The first attempt was killed by the kernel's out-of-memory handler 45 minutes
into detailed routing, at 33.3 GB, while trials of other stages ran beside it
on the same 47 GB machine::

    Out of memory: Killed process 10332 (openroad.bin) total-vm:33703940kB, anon-rss:33009204kB

``make signoff`` was started again in the same folder and went on from the
global-route database, so detailed routing ran twice at the same thread count.
A flat run of this block needs the machine's memory to itself during detailed
routing (34.4 GB peak here).

Stages
------

.. table:: full3 by stage

   ================  =========  ============================================================
   Stage             Time       Result
   ================  =========  ============================================================
   clock tree        22 min     7,876 hold cells; hold repair stopped at -95.0 ps on
                                ``u_out_fifo.u_rd_pointer_sync.stage[0][1]/D``
   global route      77 min     no overflow (12.51%); the stage's hold repair gave up at
                                -25.2 ps (RSZ-0064, 240 cells); the new hook then reached
                                setup +1.3 ps, hold +15.0 ps, no slew violation (44 cells)
   detailed route    80 min     0 violations, 567,244 um of wire, peak 34.4 GB
   ================  =========  ============================================================

The endpoint that held the clock-tree and global-route hold repairs is a
synchronizer's first stage in shift: the pclk tree's ``rd_gray[1]`` launches at
322 ps and the dclk tree captures at 533 ps, both on test_clk, a probe read
-99.8 ps at FF with placement parasitics. In the functional modes the path is a
crossing without hold check. The stage's own repair spent its 51 minutes there
and kept only 240 cells; the second repair in ``grt_finish.tcl``, on the same
database, fixed every endpoint with 44 cells. Hold cells in all: 8,160, against
full2's 15,246.

Clocks
------

.. table:: make flow-check-clocks on full3's final database (extracted, SS; insertion / skew, ps)

   ==========  ===============  ===============  ==========
   Clock       full2            full3            Limit
   ==========  ===============  ===============  ==========
   dclk high   470.9 / 236.6    433.3 / 209.5    350 / 80
   dclk low    506.1 / 240.8    474.7 / 214.6    350 / 80
   fclk        319.9 / 137.1    314.9 / 137.0    350 / 80
   pclk        265.7 / 76.0     282.8 / 88.5     350 / 80
   test_clk    570.0 / 247.9    506.9 / 217.4    350 / 80
   ==========  ===============  ===============  ==========

Moving the mux took about 40 ps of insertion and 27 ps of skew off dclk and
63 and 31 ps off test_clk. The old tree's structure still dominates: the tree
builder's root buffer stands in channel A east of the mux and its second level
back west of it (the layout picture in the README shows the same shape as
full2's), so the rest of the gap is what record 10's structure addresses. pclk
now fails its skew by 8.5 ps.

Floorplan and Vt
----------------

::

    PASS  die 377.460 x 186.840 um, aspect 2.0202 within 2.0 to 2.5, long side west to east
    PASS  utilization 53.51% (cells and taps 12975 um2, macros 23468 um2) within 52 +- 2
    PASS  SLVT 6241 of 93779 instances, 6.7% (at most 25%)

Sign-off run
------------

``signoff run`` on full3's database (``-D final=build/eco/results``, eight
cores, 36 minutes) ended::

    SIGNOFF FAIL finch_dec (not signed off): 24 passed; failed: drc, slack, electrical, record; open: clocks

.. table:: full3 against full2 at sign-off

   ===========================  =========================  =========================
   Figure                       full2                      full3
   ===========================  =========================  =========================
   setup, SS (high/low/shift)   -56.9 / +134.2 / +786.6    +5.3 / +158.2 / +781.2
   hold, FF (every mode)        -8.2 ps (6 to 10 ends)     -7.1 ps (5 ends)
   hold, SS in shift            -3.0 ps                    -16.4 ps
   slew pins over 320 ps, SS    70                         0
   clock pins over 60 ps, TT    103 (worst 256.5 ps)       271 (worst 119.9 ps)
   dclk port registers          93 ps from the mean        63.6 ps
   wire                         584,735 um                 567,245 um
   IR drop                      1.53%                      1.77%
   DRC                          clean                      2 markers of M7.W.3
   ===========================  =========================  =========================

Setup and slew pass for the first time, and the pending rows for them were
removed (the sign-off run asked for it: "nothing fails under the pending row").
The ``electrical`` and ``slack`` checks fail only on those stale rows and the
hold misses, and ``record`` on the figures that moved, which a ``--record``
run of the changed checks renewed. The shift hold miss at SS moved to
``scan_in[13]`` into ``u_output.slot_left[3]/SI``: the first scan input of the
pclk chain, whose port budget counts from the test_clk register nearest the
mean while the old tree clocks the pclk chain later in shift.

DRC found two markers of M7.W.3 (an M7 width that is an even multiple of the
minimum width) at (363.28, 0.51) um, the pclk pin. The clock pins were 0.064 um
wide, and M7's width table allows 0.032, 0.160, 0.288 um and so on; the
floorplan now draws them 0.032 um wide. full2's deck ran on other windows and
did not see its pins.
