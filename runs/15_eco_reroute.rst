Timing ECO with a full re-route: eco7 and eco8
==============================================

full4 missed three sign-off classes by a few picoseconds (record 13): setup at
SS in high (-4.9 ps, 7 lane parse-loop endpoints), hold at FF in every mode
(-16.7 ps, 7 line-buffer macro inputs) and 14 pins over the 320 ps slew limit
at SS. These are what the ECO stage's repair fixes, but its routing of the
changed nets among the kept wires needed more memory than a full route
(record 09), so the repair was off.

We now route the whole block again after the repair. The repair and the
incremental global route are unchanged, then every signal wire is destroyed
and ``detailed_route`` runs with the route stage's arguments and antenna
repair. The unchanged nets keep the guides of full4's global route, the changed
nets get the incremental global route's, and the stage stops if any net is
left without guides. The stage's session preloads jemalloc where it is
installed, and its router runs at eight threads (``ECO_THREADS``), fixed
because the router's result depends on the thread count. Both runs started
from full4's routed database (``ECO_INPUT``), so the flow's stages were not
run again.

eco7
----

``make flow-eco ECO_REPAIR=1 FLOW_THREADS=8`` at commit 68ddfaf, with the
margins of record 09 (setup, hold and slew 10 ps). The repair inserted 34
slew buffers and 87 hold buffers and swapped 3 cells to SLVT: 121 new cells,
240 nets changed. The stage took 63.9 minutes, 55 of them in detailed routing
(27,184 violations after the first pass, 0 after the ninth), with a peak of
32.5 GB; the machine showed at most 33.7 GB in use. The wire length is
647,672 um against full4's 647,728 um.

.. table:: full4 and eco7, sign-off run on each database (worst slack in ps)

   ====================================  ==========  ==========
   Figure                                full4       eco7
   ====================================  ==========  ==========
   setup SS, high / low / shift          -4.9 /      +12.2 /
                                         +261.0 /    +258.9 /
                                         +794.7      +794.2
   hold FF, every mode                   -16.7       +2.1
   hold SS, high and low / shift         +23.4 /     +23.2 /
                                         +13.2       +23.2
   slew pins over 320 ps at SS           14          0
   clock pins over 60 ps at TT           2 (76.6)    2 (79.3)
   router violations, DRC                0, clean    0, clean
   cell area                             11,853 um2  11,862 um2
   power                                 107.6 mW    107.6 mW
   IR drop                               1.51%       1.51%
   ====================================  ==========  ==========

The sign-off run on eco7 passed slack, electrical, routing, DRC, LVS, power,
IR drop and the rest, and failed only on the three pending rows for the slack
and slew misses, which had nothing left to hold, and on the two clock pins of
the dpll leg's synchronizer (79.3 ps at TT, pending). The size, equiv and
gatesim checks first failed because the scratch checkout had no synthesized
netlist, and passed once it was given full4's (``signoff run --only
size,equiv,gatesim``). The worst hold path at FF ends on a line-buffer macro's
write-data input (``wd_in[239]``).

The repair's own figures, on global routes for the changed nets, were setup
+10.4 ps at SS and hold +10.1 ps at FF. After the re-route and extraction the
hold slack at FF was 8 ps lower, which is why eco8 aims higher.

The project checks on eco7 gave the same results as on full4: clock insertion
and skew fail as before (dclk 373.9/106.5 ps in low, test_clk 378.7/109.4 ps),
the floorplan, Vt mix, scan flush, zero-delay switching and four-state RTL
checks pass, the four-state netlist check fails only in the start with
dpll_clk stopped high, and the timed switching fails on duty cycle (shortest
dclk phase 449 ps at SS, 471 ps at FF, 112 frames without a mismatch).

eco8
----

eco8 ran ``make flow-eco ECO_REPAIR=1`` at commit 62a2fcc on full4's database,
with two changes to eco7:

- A leaf buffer (BUFx2, SLVT) beside the dpll leg's two synchronizer
  flip-flops, which drives only their clock pins, so that the 91 um net from
  the dpll_clk port buffer ends on the buffer's input instead of on two
  register clock pins.
- A hold margin of 15 ps in place of 10.

Five starts stopped before routing and were fixed in turn: ``insert_buffer``
refused the two corners' copies of the cell (STA-0116), then the held clock
net (ODB-1202, since the clock-tree stage sets every clock net dont_touch),
then crashed in its own legalization (signal 8 in
``dpl::Opendp::pointOffMacro``). The buffer is now built in the database, with
the port net released while its pins move (ODB-0372 otherwise). Built before
``global_route -start_incremental``, its net had no guides, so the
incremental global route now starts before any edit, as in the usual ECO
sequence.

The repair with a 15 ps hold margin found 1,046 hold endpoints under the
margin and added 976 hold buffers (BUFx2, LVT), besides the leaf buffer and
the 34 slew buffers and 3 SLVT swaps that eco7's repair also made: 1,011 new cells and
2,020 nets changed, with setup +10.4 ps at SS and hold +15.0 ps at FF on
global routes. The stage took 60.5 minutes with a peak of 32.6 GB, and the
routed block has 648,504 um of wire with no router violation.

The leaf buffer took the synchronizer's clock pins from 79.3 ps to 9.6 ps of
slew at TT (OpenSTA on each database's extracted wires), and the dpll leg's
clock gate, which keeps the long net, from 80.9 ps to 42.4 ps, since the net
now carries a lighter load. The faster gate shortened dclk's insertion in high,
which runs through the dpll leg, by 15.6 ps; in low dclk runs through the fclk
leg and did not change.

.. table:: eco7 and eco8 (sign-off runs; clock figures from ``make flow-check-clocks``, SS)

   ====================================  ============  ============
   Figure                                eco7          eco8
   ====================================  ============  ============
   setup SS, high / low / shift          +12.2 /       +9.1 /
                                         +258.9 /      +256.2 /
                                         +794.2 ps     +787.2 ps
   hold FF, high and low / shift         +2.1 /        +9.4 /
                                         +2.1 ps       +3.6 ps
   hold SS                               +23.2 ps      +30.3 ps
   slew pins over 320 ps at SS           0             0
   clock pins over 60 ps at TT           2 (79.3 ps)   0
   dclk insertion / skew, high           364.1 /       348.5 /
                                         105.8 ps      102.3 ps
   dclk insertion / skew, low            373.9 /       373.6 /
                                         106.5 ps      105.4 ps
   fclk insertion / skew                 311.1 /       312.2 /
                                         90.7 ps       91.6 ps
   test_clk insertion / skew, shift      378.7 /       377.4 /
                                         109.4 ps      108.5 ps
   dpll_clk insertion / skew             51.9 / 8.8    62.8 / 9.6
   ====================================  ============  ============

Sign-off and project checks on eco8
-----------------------------------

``signoff run signoff/finch_dec.toml -j 6 -D final=<eco8>/results --record``,
with the slack, slew and clock-slew rows removed from ``signoff/pending``,
ended::

   SIGNOFF PASS finch_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 58 minutes and wrote its main figures to ``runs/signoff.csv``.
The release run on the same database (``signoff run --release -j 8``, 39
minutes) then ended ``SIGNOFF PASS finch_dec: 29 passed``, the record check
among them.
Among the passed checks: slack in every mode and corner (setup +9.1 ps at SS
in high, hold +3.6 ps at FF in shift, on a line-buffer macro's write-data
input), clocks (no clock pin over 60 ps at TT, worst 47.0 ps; dclk port
registers within 26.2 ps), electrical (worst slew 291.4 ps at SS), routing
(648,504 um, no violation), DRC (145 of 722 windows), LVS, equivalence,
gate-level simulation (24 of 24 items), IR drop (1.51% on VDD, 1.49% on VSS)
and power (107.6 mW).

.. table:: Project checks of ``make signoff`` on eco8

   =================================  ======  ===========================================
   Check                              Result  Figure
   =================================  ======  ===========================================
   ``make flow-check-clocks``         FAIL    see the table above
   ``make check-floorplan``           pass    aspect 2.02, utilization 52.32%
   ``make check-vt``                  pass    SLVT 8.0% (6,768 of 84,970 instances)
   ``make scan-flush``                pass    16 chains, 1,285 cycles
   ``make four-state-netlist``        FAIL    dpll_stopped_high only, ``strm_ready``
                                              unknown from 495.118 ns
   ``make switching-netlist``         FAIL    shortest dclk phase 451 ps at SS, 473 ps
                                              at FF, 112 frames without a mismatch
   switching-netlist-zero-delay       pass    100 switches, shortest phase 500 ps
   four-state and switching (RTL)     pass    RTL unchanged
   handoff and handoff-check          pass    twelve worst slacks equal sign-off's,
                                              model outputs up to 1.3 ps early
   =================================  ======  ===========================================

Not done
--------

- The delay-cell step for hold endpoints that the repair leaves calls
  ``insert_buffer -location``, the same legalization that crashed on the leaf
  buffer. The repair has never left such an endpoint, so the step has not run.
- The windowed routing of record 09 is not used; its patch stays in
  ``patches/``.
- ``make signoff`` was not run again from a clean checkout. eco7 and eco8
  started from full4's routed database, whose stages the ECO commits do not
  change, so a clean run at ``FLOW_THREADS=6`` should rebuild full4 and then
  eco8, but that has not been shown.
- The hold margin of 15 ps cost 889 more hold buffers than eco7's 10 ps and
  gained 1.5 ps at FF in shift and 7.3 ps in high and low.
