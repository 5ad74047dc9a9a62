Finch-DEC interface specification
=================================

This is what Finch-DEC shows at its ports and registers, in enough detail to
verify it from outside. The block format, the transform and the unit structure
are in the Finch-DEC specification.

Ports
-----

.. table:: Ports

   =================  ===  =====  ========  ==================================================
   Port               Dir  Width  Clock     Function
   =================  ===  =====  ========  ==================================================
   fclk               in   1      -         fabric clock, 500 MHz
   dpll_clk           in   1      -         display PLL decode clock, 1.0 GHz
   pclk               in   1      -         pixel clock, 594 or 297 MHz
   test_clk           in   1      -         scan shift clock, 100 MHz
   dclk_rst_n         in   1      async     decode domain reset, active low
   pclk_rst_n         in   1      async     pixel domain reset, active low
   test_mode          in   1      static    1 in scan modes
   scan_en            in   1      test_clk  scan shift enable
   scan_in            in   16     test_clk  scan chain inputs
   scan_out           out  16     test_clk  scan chain outputs (0 until scan is inserted)
   strm_valid         in   1      fclk      beat valid
   strm_sof           in   1      fclk      first beat of a frame
   strm_data          in   64     fclk      beat
   strm_ready         out  1      fclk      beat accepted when valid and ready
   ahb_hresetn        in   1      fclk      AHB reset, active low, released on fclk
   ahb_hsel           in   1      fclk      AHB-Lite slave select
   ahb_haddr          in   12     fclk      byte address
   ahb_htrans         in   2      fclk      transfer type
   ahb_hwrite         in   1      fclk      write
   ahb_hsize          in   3      fclk      transfer size
   ahb_hwdata         in   32     fclk      write data
   ahb_hready         in   1      fclk      bus ready
   ahb_hrdata         out  32     fclk      read data
   ahb_hreadyout      out  1      fclk      slave ready (always 1)
   ahb_hresp          out  1      fclk      response (always 0, OKAY)
   pix_frame_start    in   1      pclk      frame strobe from the blender
   pix_line_start     in   1      pclk      line strobe from the blender
   pix_valid          out  1      pclk      pixel pair valid
   pix_data           out  64     pclk      pixel pair, left pixel in bits 31:0
   =================  ===  =====  ========  ==================================================

All ports are sampled and driven on the rising edge of their clock. In scan
shift the scan ports take 2.0 ns of the 10 ns test_clk period each way. In the
functional modes they carry no transfer, since ``scan_en`` deselects every scan
input and nothing reads ``scan_out``; on dclk, ``scan_in`` is given a quarter
and ``scan_out`` half a dclk period.

Stream port
-----------

A beat moves at a rising fclk edge with ``strm_valid`` and ``strm_ready`` both
1. ``strm_ready`` comes from flip-flops and does not depend on ``strm_valid`` in
the same cycle, and a source may hold or withdraw a beat that was not taken.
``strm_ready`` is 0 from the fclk edge that first samples ``ahb_hresetn`` low,
and a beat taken at that edge is dropped. ``strm_ready`` is 0 while CTRL.ENABLE
is 0, while the dclk domain is in reset (a pclk reset alone does not stop the
stream), and while the FIFO is full. Frames and the use of ``strm_sof`` are
given in the specification's section on the surface and stream.

AHB-Lite slave
--------------

The slave has no wait states and never gives an error. A transfer is taken
when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at an fclk edge
(address phase); a write's data is taken at the next edge, and a read's data is
on ``ahb_hrdata`` in the cycle after the address phase. A read returns the
registers as they stand after its address-phase edge. ``ahb_haddr[11:2]``
selects the register and bits 1:0 are ignored. Only word transfers
(``ahb_hsize`` = 2) write; narrower writes are ignored. Reads always return the
whole word. Unmapped addresses read 0 and ignore writes. ``ahb_hrdata`` is 0
when no read is in its data phase.

.. table:: Registers

   =======  ======  ====  =======  =================================================
   Address  Name    Bits  Reset    Function
   =======  ======  ====  =======  =================================================
   0x000    CTRL    0     0        ENABLE: decoder enabled
                    1     0        LOW_RATE: dclk from fclk
   0x004    WIDTH   11:4  0xF0     surface width / 16 (bits 3:0 read 0)
   0x008    HEIGHT  11:1  0x438    surface height / 2 (bit 0 reads 0)
   0x00C    STATUS  0     0        ACTIVE: dclk or pclk still holds the enable
                    1     0        FCLK_LEG: dclk runs from fclk
                    2     0        DPLL_LEG: dclk runs from dpll_clk
                    3     0        UNDERFLOW: sticky, write 1 to clear
   0x010    PERF    15:0  0        pixels written to the line buffer in the last
                                   throughput window
   =======  ======  ====  =======  =================================================

Register bits not listed read 0 and ignore writes, and PERF ignores writes.
The reset values of WIDTH and HEIGHT are 3,840 and 2,160. Writes to WIDTH and
HEIGHT are ignored while CTRL.ENABLE or STATUS.ACTIVE is 1, so their values are
stable whenever another domain can see the enable. Legal widths are 16 to 3,840
and legal heights 2 to 2,160. STATUS bits 0 to 2 are read only.

STATUS.ACTIVE rises once both dclk and pclk have taken the enable and falls
once both have seen it cleared, and reads 0 from the first cycle after an AHB
reset. It follows a change of CTRL.ENABLE within 16 fclk cycles of the write,
or of the moment at which the dclk and pclk logic have left reset if that is
later. A reset of dclk or pclk alone drops only that domain's acknowledge, so
ACTIVE stays 1 while the other domain still holds the enable. Once CTRL.ENABLE
is cleared, software sets it again only after STATUS.ACTIVE reads 0.

STATUS.FCLK_LEG is the fclk leg's enable, and DPLL_LEG is read through a
synchronizer from the dpll leg. Both are 0 for the few fclk cycles of a switch.
After a write of LOW_RATE, with both sources running, STATUS shows the new leg
within 16 fclk cycles. After an AHB reset the fclk leg opens at the first fclk
edge, so FCLK_LEG can read 1 from the first transfer. With LOW_RATE at 0 the
mux then moves to the dpll leg.

STATUS.UNDERFLOW reads 1 within 16 fclk cycles of the line strobe or pixel pair
at which an underflow occurs.

Where requests meet on one register:

- A write to an address and a read of it in the next transfer: the read returns
  the new value.
- Writing 1 to STATUS.UNDERFLOW with its data taken at the edge at which a new
  underflow sets the bit: the bit stays 1 (the new event wins).
- A write to WIDTH or HEIGHT in the transfer after the write that sets
  CTRL.ENABLE: ignored.
- PERF changes in one fclk cycle, so a read returns either the old or the new
  count, never a mix.

Pixel port
----------

The blender sends ``pix_frame_start`` for one pclk cycle at the start of each
frame, and ``pix_line_start`` for one cycle at the start of each of its lines.
The frame strobe may come with the frame's first line strobe or any number of
cycles before it, never during a line. Line strobes that start lines are at
least width/2 + 16 cycles apart.

Take the rising pclk edge that samples ``pix_line_start`` = 1 as edge 0. While
the decoder is enabled, ``pix_valid`` is 1 after edges 4 to 4 + width/2 - 1 and
0 after edge 4 + width/2, so the first pixel pair leaves exactly four cycles
after the strobe on every line. ``pix_data`` carries the line's pixel pairs in
order from the left, or zeros for a line that is not ready. ``pix_data`` is 0
whenever ``pix_valid`` is 0, and both are 0 while the decoder is disabled or the
pclk domain is in reset. A line or frame strobe sampled at edges 1 to
3 + width/2 of a line is ignored.

A frame strobe synchronizes the output when the decoded frame that comes next
is ready to be sent (its first entry is at the head of the output FIFO). The
frame's lines then carry decoded pixels. With the line buffer empty, a frame is
ready at most 600 dclk cycles after the last beat of its first block row is
taken. A frame strobe that finds nothing ready leaves the output
unsynchronized, even when it was synchronized for the previous frame. While
the output is unsynchronized every line is sent as zeros, and this is not an
underflow. Decoded frames are sent in the order in which they were decoded,
and a decoded frame that meets no synchronizing frame strobe waits for one.

An underflow is a line strobe in a synchronized frame whose line is not ready,
or a line whose data runs out before its end. The line is then completed with
zeros, STATUS.UNDERFLOW is set, the rest of the frame is sent as zeros, and the
decoded frame in progress is dropped. Output carries on with the next decoded
frame at the next frame strobe at which it is ready. A line cut short by a dclk
reset is such a line, so it also sets STATUS.UNDERFLOW.

A line strobe after the frame's last line is an underflow too. When it finds
the next frame's first entry at the head, its line is sent as zeros and sets
STATUS.UNDERFLOW, but nothing is dropped, because the frame in progress has
been sent whole. That next frame stays at the head and is shown at the next
frame strobe.

A write that clears CTRL.ENABLE, or an AHB reset, cuts the line in progress.
``pix_valid`` and ``pix_data`` are then 0 within five pclk cycles of the fclk
edge at which ENABLE clears, and UNDERFLOW is not set. The exception is a write
that clears ENABLE while pclk runs at 297 MHz and dclk from dpll_clk, which can
also set UNDERFLOW.

Resets
------

.. table:: Reset lengths and first transfers

   ============  ====================================  ===============================================
   Reset         Minimum length                        First transfer after release
   ============  ====================================  ===============================================
   ahb_hresetn   4 fclk cycles                         AHB: the first edge after release;
                                                       stream: after strm_ready rises
   dclk_rst_n    8 cycles of the slowest of fclk,      stream: after strm_ready rises;
                 dclk and pclk                         pixel: the next synchronizing frame strobe
   pclk_rst_n    8 cycles of the slowest of pclk       pixel strobes sampled from the fourth pclk
                 and dclk                              edge after release
   ============  ====================================  ===============================================

``ahb_hresetn`` is asserted and released synchronously to fclk. During it the
registers take their reset values, the dclk mux stops both legs, and the dclk
domain is reset and stays so until four dclk edges after the fclk leg has
restarted. ``dclk_rst_n`` and ``pclk_rst_n`` may be asserted and released at
any time. The dclk logic leaves reset after the fifth dclk edge from the release
of its reset, and the pclk logic after the third pclk edge. ``pix_valid`` and
``pix_data`` are 0 from the first pclk edge after ``pclk_rst_n`` falls.
``strm_ready`` can stay 1 for up to three fclk cycles after ``dclk_rst_n``
falls in high rate and four in low rate, and beats taken then are dropped. With
every reset released, the decoder enabled and dclk running, ``strm_ready``
rises within 16 fclk cycles. After any reset the dispatcher waits for the next
``strm_sof``, and the output for the next synchronizing frame strobe, which
after a dclk reset must find a frame decoded after the reset. The pclk side
sees a dclk reset up to four pclk cycles after ``dclk_rst_n`` falls, and a line
started before it does so is completed with zeros and sets UNDERFLOW. A pclk
reset drops the frame on show, and the next frame too if its first entry had
reached the output FIFO. Registers keep their values through a dclk or pclk
reset.
