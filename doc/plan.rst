Finch-DEC specification
=======================

Finch-DEC is the layer decoder of a display controller. It takes one layer of a
compressed ARGB8888 surface from the fetch unit, decodes it, and sends raster
pixels to the blender at two pixels a cycle. Surfaces are coded lossy at a fixed
4:1 ratio, so every block of 16x2 pixels takes exactly 256 bits and can be
fetched and decoded on its own. The controller has four such decoders, one for
each layer pipe. This document is the specification that the RTL, the reference
model and the testbench are written from. The ports and registers are in the
interface specification (Finch-DEC interface specification).

The block is implemented flat in ASAP7 as one level, ``finch_dec``, with about
76,000 placed instances, twelve SRAM macros and one dclk tree that runs at
1.0 GHz from the display PLL or at 500 MHz from fclk. The first estimate was
50,000 instances. The first synthesis gave 71,623 cells with eight lanes, the
count that the 2,000-pixel throughput goal sets. full2 synthesized to 70,708
cells, and its final database holds 87,379 instances without fill, 15,246 of
them hold cells and the rest mostly clock-tree cells and repair buffers. The
clock tree of runs record 10, with the scan chains reordered by clock leaf,
brings the hold cells to 3,039, and the release database (full4) holds 75,750
instances without fill. The cell ceiling stays at 100,000.

Data flow
---------

The fetch unit streams blocks on fclk as four 64-bit beats. An asynchronous FIFO
takes them into the dclk domain, where the dispatcher hands whole blocks to
eight parser lanes in strict rotation. A lane unpacks one coefficient a cycle
into its half of a coefficient macro. Each pair of lanes shares one transform
pipe, which dequantizes the coefficients, undoes the wavelet and the color
transform, and writes the 32 pixels of the block into a four-slot line buffer.
A reader turns completed block rows into lines and pushes two pixels a cycle
into an asynchronous FIFO, from which the output stage sends each line on pclk
a fixed four cycles after the blender's line strobe.

.. table:: Units

   =================  ==========  =====  ===============================================
   Unit               Clock       Count  Work
   =================  ==========  =====  ===============================================
   Register file      fclk        1      AHB-Lite slave: control, width, height, status
   Input FIFO         fclk, dclk  1      16 entries of 64 bits and a start-of-frame bit
   Dispatcher         dclk        1      Counts beats into blocks, tags and deals them
   Parser lane        dclk        8      Two block registers, one coefficient a cycle
   Coefficient store  dclk        4      One 128x64 1R1W macro for each pair of lanes
   Transform pipe     dclk        4      Dequantizer, inverse 5/3 lifting, inverse RCT
   Line buffer        dclk        1      Write arbiter, pairs, reader, eight macros
   Output FIFO        dclk, pclk  1      16 entries of 64 bits and three marker bits
   Output stage       pclk        1      Line and frame strobes, fixed start
   Clock and reset    all         1      dclk glitch-free mux, test muxes, resets
   =================  ==========  =====  ===============================================

A lane and its pipe form a tile. Tile t holds lanes 2t and 2t+1, coefficient
macro t and pipe t. The parameter ``LANES`` (even, 6 to 12) sets the number of
lanes, and tiles follow at two lanes a tile.

Surface and stream
------------------

A surface is ``width`` pixels wide and ``height`` lines high, with width a
multiple of 16 from 16 to 3,840 and height a multiple of 2 from 2 to 2,160. It
is cut into block rows of two lines, and each block row into width/16 blocks. A
frame is sent as its blocks in raster order (block row 0 from left to right,
then block row 1, and so on), each block as four beats, beat 0 first. Beat b of
a block carries bits 64b+63 down to 64b of the block.

``strm_sof`` is 1 on the first beat of every frame. After a reset, or while the
decoder is disabled, the dispatcher drops beats until it sees ``strm_sof``. It
takes exactly (width/16)·(height/2)·4 beats as the frame, and ignores
``strm_sof`` inside a frame. Beats after a frame's last beat and before the next
``strm_sof`` are accepted and dropped.

Block format
------------

A block holds a 20-bit header and then the payload, read from bit 0 upwards. A
field of n bits at position p has its least significant bit at p.

.. table:: Header

   ======  =====  ============================================
   Bits    Name   Meaning
   ======  =====  ============================================
   3:0     Q      quantizer level
   7:4     P0     count prediction for plane 0 (A)
   11:8    P1     count prediction for plane 1 (Y)
   15:12   P2     count prediction for plane 2 (Cb)
   19:16   P3     count prediction for plane 3 (Cr)
   ======  =====  ============================================

The payload holds the four planes in order A, Y, Cb, Cr. Each plane is 32
coefficients in eight groups of four. A group is a prefix code that gives its
count n (0 to 15), then four coefficients of n bits each in two's complement,
least significant bit first. A count of zero means four zero coefficients and
no payload bits. The prefix codes the count against a prediction, which is the
count of the previous group of the same plane, and for group 0 the header's
prediction for that plane. Bits are listed in stream order (lowest position
first):

.. table:: Prefix codes

   ===============  ====  =========================================
   Bits             Size  Count
   ===============  ====  =========================================
   0                1     prediction
   1 0 s            3     prediction + 1 (s = 0) or - 1 (s = 1)
   1 1 0 s          4     prediction + 2 (s = 0) or - 2 (s = 1)
   1 1 1 c0..c3     7     c (c0 is the least significant bit)
   ===============  ====  =========================================

Counts are taken modulo 16, so a prediction of 15 with the code for +1 gives 0.
The decoder reads bits past position 255 as zeros. Every 256-bit value is
therefore a block that decodes to a defined image, and the RTL and the model
agree on all of them, not only on blocks from the encoder.

The encoder in the reference model takes the change modulo 16 and uses the
shortest code, so the escape only for a change of more than 2 either way. It
puts the first group's count into the header's prediction, tries Q = 0, 1, 2
and so on and takes the first level at which the block fits in 256 bits, and
fills the unused bits with zeros. At Q = 15 every coefficient of an 8-bit image
quantizes to zero, so a level always exists. The count of a group is the smallest n for
which every value v of the group lies in -2^(n-1) <= v < 2^(n-1) (n = 0 for four
zeros), and quantized values are clamped to -16384..16383 so that 15 bits always
suffice. Coefficients of 8-bit images stay below about 1,340 in magnitude, so
encoder counts never exceed 12, and the clamp and the counts 13 to 15 only
complete the format.

Coefficient order
~~~~~~~~~~~~~~~~~

Within a plane, coefficient i (0 to 31) is i = 16v + j. v is the vertical band
(0 low, 1 high) and j the position in the row after three horizontal levels,
stored in place from coarse to fine:

.. table:: Row positions and subbands

   ========  =================  =====  ====================
   j         Coefficients       h      bias (v = 0, v = 1)
   ========  =================  =====  ====================
   0, 1      s3[0], s3[1]       0      4, 3
   2, 3      d3[0], d3[1]       1      3, 2
   4 to 7    d2[0] to d2[3]     2      2, 1
   8 to 15   d1[0] to d1[7]     3      1, 0
   ========  =================  =====  ====================

h numbers the subband within the line (0 for s3, 1 for d3, 2 for d2, 3 for
d1), and bias = 4 - h - v. The subband shift is s = max(0, Q - bias). Group g of a plane holds coefficients
4g to 4g+3.

Arithmetic
~~~~~~~~~~

All coefficient and sample values are 16-bit two's complement. Every addition
and subtraction that writes a value is taken modulo 2^16. A predictor term such
as (a + b) >> 1 is formed exactly from its 16-bit operands and then shifted;
>> is an arithmetic shift (floor division). For blocks from the encoder no
value leaves the 16-bit range, so the wrap only defines arbitrary input.

Dequantization, with q the coded value and s the subband shift::

    r = 0                                      if q = 0
    r = sign(q) * ((|q| << s) + 2^(s-1))       if q != 0 and s > 0
    r = q                                      if s = 0

taken modulo 2^16. This is midpoint reconstruction, since the encoder
truncates toward zero::

    q = sign(c) * (abs(c) >> s)

Inverse vertical level, for each position j, with L the coefficient j and
H the coefficient 16 + j::

    x0 = L - ((H + H + 2) >> 2)
    x1 = H + x0

x0 belongs to line 0 of the block, x1 to line 1.

Inverse horizontal levels on each line, level 3 (two s and two d values), then
level 2 (four and four), then level 1 (eight and eight). For one level with s[n]
and d[n], n = 0 to M-1, giving x[0] to x[2M-1]::

    x[2n]   = s[n] - ((d[n-1] + d[n] + 2) >> 2)     with d[-1] = d[0]
    x[2n+1] = d[n] + ((x[2n] + x[2n+2]) >> 1)       with x[2M] = x[2M-2]

The output x of level 3 is the s input of level 2, and so on. The 16 outputs of
level 1 are the samples of the line, pixel 0 first.

Inverse reversible color transform for each pixel, with planes A, Y, Cb, Cr::

    G = Y - ((Cb + Cr) >> 2)
    R = Cr + G
    B = Cb + G

Each of A, R, G, B is then clamped to 0..255, reading the 16-bit value as
signed. The forward transform of the encoder is the exact inverse of these
steps: Y = (R + 2G + B) >> 2, Cb = B - G, Cr = R - G, then level 1 on the 16
samples of each line, level 2 on its eight s values and level 3 on their four
(d first, then s, with the same boundary rules), then H = x1 - x0 and
L = x0 + ((H + H + 2) >> 2).

A pixel is 32 bits, A in bits 31:24, R in 23:16, G in 15:8 and B in 7:0. A
64-bit pixel pair carries the left (even) pixel in bits 31:0.

Dispatcher and block tags
-------------------------

The dispatcher counts beats into blocks and columns into block rows using the
dclk copies of width and height, which it takes when the synchronized enable
rises. It deals blocks to the lanes in strict rotation, lane 0 to lane LANES-1,
continuing across frames, so that each pipe receives the blocks of its two lanes
alternately. It broadcasts each beat to the lanes with a one-hot lane select
and waits while the chosen lane has no free block register.

Every block carries a tag: its column (0 to 239), its row number (4 bits), and a
flag for the first block row of a frame. Row numbers count block rows modulo 16
continuously across frames and restart at 0 only at a dclk reset or disable.
Four bits are enough because the pipes' oldest blocks always lie within nine
consecutive rows (at width 16 the rows in flight at the pipe heads range from
the row a pair collects minus one to that row plus seven), and the line buffer
compares the full four bits.

Parser lane
-----------

A lane has two 256-bit block registers, one being parsed while the other loads.
It decodes the header as the block loads, and then spends exactly 128 cycles on
the block, one coefficient a cycle, whatever its content. The loop that sets
the lane's throughput is the bit window over the block register, the prefix
decode at the start of a group and the position add, and it is one cycle by
design. The value extraction and the sign extension of the coefficient are
registered after it, outside the loop.

A lane packs four 16-bit coefficients (sign-extended q values, coefficient 4k in
bits 15:0) into one 64-bit word every four cycles and writes word k (0 to 31) to
address {lane in tile, buffer, k} of its tile's coefficient macro. Each lane has
two 32-word buffers, which the pipe frees after its last read. The lane keeps Q
and the tag of each buffer beside it for the pipe.

Transform pipe
--------------

A pipe takes one block every 64 cycles, alternating between its two lanes in
dispatch order, and reads the block's 32 words from the coefficient macro. It
dequantizes, undoes the vertical level, the three horizontal levels and the
color transform, clamps, and produces four 256-bit words of eight pixels: line
0 pixels 0 to 7, line 0 pixels 8 to 15, line 1 pixels 0 to 7, line 1 pixels 8
to 15. Pixel 0 of a word is in bits 31:0.

The pipe works to a fixed schedule with an initiation interval of 64 cycles and
a fixed latency, so its control is a cycle counter and a table. The schedule was
found as a latency-constrained scheduling problem (Latency-constrained
scheduling, sections Definition and Bounds): the latency bound is fixed by the
64-cycle interval, and the operations of each kind are spread over the steps so
that the fewest adders serve them. The derivation and the resulting unit counts
are in the section on the transform schedule below.

Each output word goes into a holding register that drains to the line buffer
when the write arbiter grants it. The schedule stops only when a new word is due
and the holding register is still full.

Transform schedule
------------------

A pipe runs one fixed schedule of 64 cycles a block, and a 6-bit cycle counter
is its only control. Each block is read twice from the coefficient macro, once
for each line, and every line passes its planes A, Y, Cb and Cr in turn through
the same units, eight cycles a plane. We found the schedule as a
latency-constrained scheduling problem (Latency-constrained scheduling,
sections Definition and Bounds, and the variant for loops with a target
initiation interval in section Variants).

Operations
~~~~~~~~~~

.. table:: Operations of one block

   ==================  ==================================================  =========
   Operation           Form                                                Per block
   ==================  ==================================================  =========
   Dequantize          decrement if negative and s > 0, shift by s,        256
                       set bit s-1 if q is not 0
   Vertical step       x0 = L + ~(H >> 1) + (1 - H[0]),                    128
                       x1 = L + (H >> 1)
   Even lifting step   (4s + 3 + ~a + ~b) >> 2 over 18 bits                112
   Odd lifting step    (4d + 2a + 2b) >> 2 over 18 bits                    112
   Green               (4Y + 3 + ~Cb + ~Cr + 2) >> 2 over 18 bits          32
   Red, blue           Cr + G, Cb + G                                      64
   Clamp               0 if bit 15, 255 if any of bits 14:8, else 7:0      128
   ==================  ==================================================  =========

All of these are exact forms of the specification's arithmetic. Because
H - ((H + 1) >> 1) = H >> 1 for every integer H, the line 1 sample is
x1 = L + (H >> 1) modulo 2^16, so each line needs one add for each position and
the two lines are independent. We therefore read L and H again for line 1
instead of keeping the 64 line 1 samples of the block, which would cost 1,024
flip-flops. A lifting step is a single three-operand sum (one carry-save row and
an 18-bit adder), and bits 17:2 of the sum are the 16-bit result with the
specified wrap. For example, an even step with s = 100, a = 7 and b = 9 forms
400 + 3 - 8 - 10 = 385, and 385 >> 2 = 96 = 100 - ((7 + 9 + 2) >> 2).

One plane pass is a chain of six lifting ranks: the even and then the odd steps
of level 3, level 2 and level 1. An even step x[2n] needs s[n], d[n-1] and d[n],
and an odd step x[2n+1] needs d[n], x[2n] and x[2n+2]. The green step of a pixel
needs its Y, Cb and Cr samples, red and blue need green, and the clamps come
last.

Bound
~~~~~

The read port returns one word a cycle, so the 64 reads of the two passes fill
the interval exactly. At count c the pipe reads word 8p + 4h + g of line c[5],
with plane p = c[4:3], group g = c[2:1] and half h = c[0], so each plane
receives its low and high words of a group back to back, and a plane pass gets
its eight words in eight consecutive cycles. The work of the eight passes of a
block therefore repeats every eight cycles, which is the loop form of the
problem with an interval of 8, and units are counted modulo 8.

For each pass we take a latency bound of 16 cycles from its first vertical pair
to its last sample pair. That lets the samples leave one pair a cycle in pixel
order, which the sample stores below depend on. With unlimited units a pass
could end after 10 cycles, but it would need five lifting steps in one cycle.
The window bound over one interval gives the lower bounds below, and the
schedule meets them.

.. table:: Units

   ===============  ==============  ======  ===========  ======  ==========
   Unit             Operations      Window  Lower bound  Chosen  Busy
   ===============  ==============  ======  ===========  ======  ==========
   Dequantizer      32 per pass     8       4            4       8 of 8
   Vertical adder   16 per pass     8       2            2       8 of 8
   Lifting unit     28 per pass     8       4            4       28 of 32
   Green unit       16 per line     8       2            2       8 of 32
   Red, blue adder  32 per line     8       4            4       8 of 32
   Clamp            16 A, 48 RGB    8       2, 6         8       8 of 32
   ===============  ==============  ======  ===========  ======  ==========

The four lifting units are one for level 3 (busy in four phases of eight), one
for level 2 and one each for the even and the odd steps of level 1. The color
transform can only run while the Cr samples of a line leave the lifting units,
which is one window of 8 cycles in every 32, so its units are busy a quarter of
the time. Spreading it over the line would save one green unit and two adders
but needs about 128 more flip-flops to hold Cr and the stores longer, which
costs more than it saves.

Cycle table
~~~~~~~~~~~

T counts cycles from ``blk_take`` (count 0), pass (l, p) is line l and plane p,
and n runs from 0 to 7.

.. table:: Block schedule

   =====================  ====================================================
   T                      Work
   =====================  ====================================================
   0 to 63                read word 8p + 4h + g as above, ``blk_take`` at 0
   T + 1                  four dequantizers on the word read at T
   32l + 8p + 4 + i       vertical pair i (positions 2i, 2i+1) of the pass
   32l + 8p + 12 + n      sample pair n (pixels 2n, 2n+1) of the pass
   32l + 12 + n           A, clamped, into the A store
   32l + 20 + n           Y into the Y store
   32l + 28 + n           Cb into an 8-cycle delay
   32l + 36 + n           Cr meets A, Y and Cb, green
   32l + 37 + n           red, blue, clamps, pair into the word assembly
   40, 44, 72, 76         words 0, 1, 2 and 3 into the holding register
   64                     ``blk_free``, the cycle after the last read
   =====================  ====================================================

Words 2 and 3 of a block are due at counts 8 and 12 of the next block's slot,
so two blocks are in the pipe at once. Word 3 is offered from T = 77, which is
the latency of the pipe.

Within a pass, tau = T - 32l - 8p - 4 counts from the first vertical pair.
Each unit's operations at tau and tau + 8 fall on the same phase
(count + 4 modulo 8) and belong to consecutive passes, so every column holds at
most one operation per phase.

.. table:: Plane pass

   ===  ============  =========  =========  ===========  ==========  ===========
   tau  Vertical      Level 3    Level 2    Level 1      Level 1     Samples
        pair                                even         odd
   ===  ============  =========  =========  ===========  ==========  ===========
   0    s3[0], s3[1]
   1    d3[0], d3[1]  y3[0]
   2    d2[0], d2[1]  y3[2]      y2[0]
   3    d2[2], d2[3]  y3[1]      y2[4]
   4    d1[0], d1[1]  y3[3]      y2[2]
   5    d1[2], d1[3]             y2[1]      x[0]
   6    d1[4], d1[5]             y2[3]      x[2]
   7    d1[6], d1[7]             y2[6]      x[4]         x[1]
   8                             y2[5]      x[6]         x[3]        x[0], x[1]
   9                             y2[7]      x[8]         x[5]        x[2], x[3]
   10                                       x[10]        x[7]        x[4], x[5]
   11                                       x[12]        x[9]        x[6], x[7]
   12                                       x[14]        x[11]       x[8], x[9]
   13                                                    x[13]       x[10], x[11]
   14                                                    x[15]       x[12], x[13]
   15                                                                x[14], x[15]
   ===  ============  =========  =========  ===========  ==========  ===========

Here y3 is the output of level 3 (the s input of level 2) and y2 the output of
level 2. Level 2 runs in the order y2[0], y2[4], y2[2], y2[1], y2[3], y2[6],
y2[5], y2[7], so that level 1 finds y2[n] by tau = 5 + n. The d1 values arrive
two a cycle and are used one a cycle, so they pass through a short queue.

Storage
~~~~~~~

.. table:: Flip-flops of one pipe

   ==================================  ======
   Group                               Bits
   ==================================  ======
   Dequantized words                   160
   Vertical pair                       32
   Lifting operands and results        336
   Cb delay                            256
   Y store                             256
   A store (clamped)                   128
   Color transform stage               80
   Word assembly                       192
   Holding register, word, tag         272
   Counter, phase, slot state, shifts  58
   Total                               1,770
   ==================================  ======

The A, Y and Cb stores are the price of taking the planes one after the other,
and A comes first because it is stored after its clamp, in 8 bits.

Stalls and idle slots
~~~~~~~~~~~~~~~~~~~~~

A new block is taken only at count 0. If no block is offered there and the
previous slot was empty, the counter waits at 0. Nothing valid is in flight
then, so the datapath keeps running and ``blk_valid`` reaches only the counter
and the slot registers.

The schedule stops for one cycle whenever a word is due (counts 8, 12, 40 and
44, for a valid block) and the holding register is full at the start of that
cycle. The counter and every datapath register hold, and the read of that cycle
is not issued, so the macro keeps its last output. Because the stall enables
every datapath register, it is registered one cycle ahead from the next count
and the next holding state, and ``wr_ready`` of the due cycle itself is not
used. A word whose predecessor drains in the due cycle therefore waits one
cycle. With ``wr_ready`` high the pipe never stops and takes one block
every 64 cycles. Words 0 and 1 (and 2 and 3) are 4 cycles apart, so a word that
waits three cycles or more for the write arbiter delays the next one.

Line buffer
-----------

Four line slots of 3,840 pixels hold two block rows. A slot is two macros,
pixels 0 to 2047 in the first and 2048 to 3839 in the second, at eight pixels a
word, so pixel x of a slot is in word x/8 mod 256 of macro x/2048. Slots 0 and 1
form pair 0 and slots 2 and 3 pair 1, and block row r goes to pair r mod 2. A
pair is owned by the writer or the reader. While the writer owns it, it records
the row number (4 bits) that it collects and the row's first-of-frame flag. A
pipe's word is written only when its pair is owned by the writer and collecting
that block's row number; otherwise it waits. A pair goes to the reader once all
width/16 blocks of its row are written (4·width/16 words), and back to the
writer, collecting the row two ahead, once its second line has been read.

The write arbiter grants at most one word a cycle to each pair, round robin over
the pipes, and registers the word before the macro write.

The reader takes the pairs in row order. For each line it reads width/8 words
and pushes width/2 entries into the output FIFO, one a dclk cycle while the FIFO
has room. Each entry carries a pixel pair and three marker bits:

.. table:: Output FIFO entry

   =====  ====================================================
   Bits   Meaning
   =====  ====================================================
   63:0   pixel pair
   64     first entry of a frame (first entry of its first line)
   65     first entry of a line
   66     last entry of a line
   =====  ====================================================

An entry with bits 65 and 66 both set and bit 64 clear is a resync marker,
which carries no pixels. No line is shorter than eight entries, so a real entry
never has both line markers.

The line buffer also counts the pixels it writes for the throughput figure. A
measurement window opens 256 dclk cycles after the first write of a block row,
when no window is open, and closes 2,048 cycles later. The count of pixels
written during the window (eight for each word) is then held in the PERF
register until the next window closes.

Output stage
------------

The output stage knows the width (its pclk copy, taken when its synchronized
enable rises) and counts width/2 valid cycles for every line. While the decoder
is enabled, every ``pix_line_start`` produces one line: ``pix_valid`` is 1 for
exactly width/2 consecutive pclk cycles, the first of them the fourth cycle
after the strobe (see the interface specification for the exact edges). The
line carries decoded pixels when the stage is synchronized and its data is
ready, and zeros otherwise.

The stage is synchronized after a ``pix_frame_start`` at which the FIFO head is
the first entry of a frame. While it is not synchronized it pops and drops
entries until the head is the first entry of a frame, and every line is sent as
zeros. In a synchronized frame, a line strobe expects a first-of-line entry at
the head (first-of-frame too for the frame's first line, not for the others).
Finding anything else, or an empty FIFO during the line, is an underflow. The
rest of the line is sent as zeros, the sticky status bit UNDERFLOW is set, and
the stage leaves synchronization. If the head is the first entry of a frame,
which is what a line strobe after the frame's last line finds, the frame in
progress has been sent whole. Nothing is then dropped and the reader gets no
event, so that next frame stays at the head and is shown at the next
``pix_frame_start``. Every other underflow also sends an event to the reader,
and the stage drops entries up to and including the next resync marker, and
after that up to the next first entry of a frame, where it waits for
``pix_frame_start``. A flush of the output FIFO removes any marker with the
rest of the entries, so a flush also ends the drop up to the marker.

The stage also leaves synchronization while the output FIFO flushes. After a
dclk reset every line is therefore sent as zeros, without an underflow, until a
frame strobe finds a frame decoded after the reset. A line in progress when the
flush of a dclk reset reaches the stage runs out of data, so it is completed
with zeros and sets UNDERFLOW.

On the event the reader pushes a resync marker, then stops pushing until the
first entry of the next frame. It still takes each row of the skipped frame
from the writer and hands the pair back at once, so decoding carries on at full
rate. The marker follows the words already read down the read pipeline.
If the event finds the reader in the first row of a frame before that frame's
first entry has been pushed, the output stage cannot have seen that frame, so
the reader restarts the row behind the marker and keeps the frame.

Clocks and modes
----------------

.. table:: Clocks by mode (periods in ns)

   ========  =====================================  ======  ======  ========
   Clock     Source                                 high    low     shift
   ========  =====================================  ======  ======  ========
   fclk      port ``fclk``                          2.000   2.000   2.000 (1)
   dpll_clk  port ``dpll_clk``                      1.000   1.000   1.000 (1)
   dclk      glitch-free mux                        1.000   2.000   test_clk
   pclk      port ``pclk``                          1.683   3.366   test_clk
   test_clk  port ``test_clk``                      -       -       10.000
   ========  =====================================  ======  ======  ========

(1) In shift mode fclk and dpll_clk drive only the legs of the dclk mux. In low
rate the dpll_clk leg is stopped and its definition only keeps the leg's few
flip-flops timed.

The dclk mux has one clock gate on each source and an OR of the two gated
clocks, and the final gate merges the test clock select. Each gate's enable is
synchronized in its own clock, and a leg is enabled only after the other leg's
enable is seen low, so no high or low phase is cut short. ``ahb_hresetn``
clears both legs' flip-flops asynchronously, the synchronizers included (to
"dpll not selected" and "fclk leg off"), because dpll_clk may be stopped. The
flip-flops on dpll_clk take that clear from an fclk register copy of
``ahb_hresetn`` rather than from the port, because the port's 1,100 ps input
budget would leave nothing of the 1.0 ns bound on a crossing into dpll_clk.
After the reset the fclk leg opens through the normal handshake.

The display PLL holds its decode output low while it is powered down, and the
dpll leg relies on that: the leg's clock gate latches its enable only while its
clock is low, so a clock stopped high would leave the latch, and dclk, at its
power-up value.

The rate select is CTRL.LOW_RATE on fclk. To go to low rate, software writes
the bit in vertical blanking, waits until STATUS.FCLK_LEG is 1, and only then
powers down the PLL's decode output. To go back, the PLL is locked first, then
the bit is cleared, and software waits for STATUS.DPLL_LEG. pclk changes rate in
the same vertical blanking, and runs at 594 MHz only while dclk runs from
dpll_clk, because the reader pushes one entry a dclk cycle and 500 MHz cannot
keep up with 594 MHz pops. The dclk domain keeps its state across a switch and
only sees a longer low phase. test_clk may run while ``test_mode`` is 0, and is
then ignored.

In shift mode ``test_mode`` is 1 and test_clk drives every tree: through a test
mux at the roots of the fclk and pclk trees, and through the dclk mux's output
gate. The mux's own flip-flops and the reset synchronizers are not on chains.
Functional clock gates take ``scan_en`` on their test enable.

Resets
------

.. table:: Resets

   ==============  =======================================  ================================
   Port            Clears                                    Release
   ==============  =======================================  ================================
   ahb_hresetn     fclk domain, the dclk mux, the dclk       synchronous to fclk (system)
                   domain, both FIFOs
   dclk_rst_n      dclk domain, both FIFOs                   asynchronous, synchronized
   pclk_rst_n      pclk domain, the output FIFO              asynchronous, synchronized
   ==============  =======================================  ================================

``ahb_hresetn`` is released synchronously to fclk by the system, is timed like
the other AHB inputs, and is used directly by the register file, so a transfer
in the first cycle after it rises completes. Its fclk register copy also asserts
the dclk domain's reset asynchronously, one fclk edge after the port. That reset
is released by a four-stage synchronizer on dclk, so the dclk logic leaves reset
only after four clean dclk edges from the restarted fclk leg, whatever a cut
dclk pulse did to it. In test mode the copy's input is held at 1, so the copy
stays released through scan: test_mode holds the dpll leg cleared by itself, the
dclk domain then takes its reset from ``dclk_rst_n`` alone, and the AHB port,
which is a test_clk input in shift, has no path into fclk.

``dclk_rst_n`` and ``pclk_rst_n`` are asserted asynchronously and released by
synchronizers in their own domains. Logic behind a reset uses it synchronously,
so every functional flip-flop can be a scan flip-flop. A FIFO is flushed on
both sides when either of its domains resets, and the flush also clears the
event toggles at both ends, so that a reset of one side makes no false event.
A reset that comes while the previous flush is still being acknowledged waits
for the acknowledge to fall, and meanwhile a second level from that side keeps
the other side flushing. The fclk side of the input FIFO therefore sees any
dclk reset at most three fclk cycles late in high rate and four in low rate,
and beats it accepts in that window are flushed. Registers keep their values
through a dclk or pclk reset. After any reset, decoding restarts at the next
``strm_sof`` and output at the next ``pix_frame_start`` at which a frame is
ready. No port accepts a transfer while the logic behind it is in reset.

While CTRL.ENABLE is 0 the dclk and pclk domains are held as if in reset, with
the same FIFO flushes; width and height are copied when the synchronized enable
rises.

Crossings
---------

.. table:: Clock-domain crossings

   ========  ===============  =========================================  ============================
   From      To               Signals                                    Scheme
   ========  ===============  =========================================  ============================
   fclk      dclk             input FIFO write pointer                   Gray code, 2-stage sync
   dclk      fclk             input FIFO read pointer                    Gray code, 2-stage sync
   fclk      dclk             enable; width, height                      sync; held while enabled
   fclk      pclk             enable; width                              sync; held while enabled
   dclk      fclk             enable acknowledge, PERF update            sync; PERF held
   dclk      pclk             output FIFO write pointer                  Gray code, 2-stage sync
   pclk      dclk             output FIFO read pointer, resync event     Gray code; toggle
   pclk      fclk             enable acknowledge, underflow              sync; level until acknowledged
   each way  FIFO sides       flush request, acknowledge, pending level  sync; levels until seen
   fclk      mux legs         rate select, leg enables                   sync in each leg
   ports     dclk, pclk       ``dclk_rst_n``, ``pclk_rst_n``             reset synchronizer
   ========  ===============  =========================================  ============================

Every crossing keeps a bound of at most 1.0 ns in every functional mode.

Memories
--------

.. table:: Macros

   =================  ====================  =====  ==============  ==========================
   Use                Macro                 Count  Size (um)       Ports
   =================  ====================  =====  ==============  ==========================
   Coefficient store  fakeregfile_128x64    4      8.36 x 33.60    one read, one write, dclk
   Line buffer        fakeram7_256x256      8      33.25 x 84.00   single port, dclk
   =================  ====================  =====  ==============  ==========================

Both read one cycle after the address edge and write at the edge. Each sits
behind a wrapper, and the project has its own simulation models for them.

Throughput
----------

Eight lanes at 32 pixels in 128 cycles decode 2.0 pixels a dclk cycle in either
rate mode. A line needs 2 pixels a pclk cycle while it is out, which is 1.19
pixels a dclk cycle at 594/1000 MHz and also at 297/500 MHz.

.. table:: Throughput figures

   ===============================================  ================  ===============
   Figure                                           High rate         Low rate
   ===============================================  ================  ===============
   dclk                                             1.0 GHz           500 MHz
   Decode capacity                                  2.0 px/cycle      2.0 px/cycle
   One 3,840-pixel block row (240 blocks)           3,840 cycles      3,840 cycles
   Two line times (2 x 2,200 pclk cycles)           7,407 cycles      7,407 cycles
   Input, 4 fclk beats a block                      8 cycles/block    4 cycles/block
   ===============================================  ================  ===============

A 3840x2160 layer at 120 Hz needs 1.19 Gpixel/s, and a block row must be
decoded within two output line times. A row takes 3,840 dclk cycles against the
7,407 that two line times give, so the decoder has nearly a factor of two in
hand. The lanes need one block every 16 dclk cycles, so the stream port is
never the limit.

The throughput figure is the PERF register: pixels written to the line buffer
in a window of 2,048 dclk cycles (32 pipe periods) that opens 256 cycles after
the first line-buffer write of a block row. With ``LANES`` lanes each of the
``LANES``/2 pipes writes 128 words in the window, so PERF reads 512·LANES with
no cycle lost (4,096 at eight lanes, or 2,000 pixels a kilocycle). That holds
at 3,840 pixels. At 1,280 pixels, 10 and 12 lanes lose cycles to the reader
between block rows. The specification's goal is at least 2,000, so at eight
lanes the goal means that no cycle is lost.

Floorplan
---------

Data flows west to east, and so does the floorplan::

    north edge: ahb_*
   +---------------------------------------------------------------------------+
   | in   | regs      |C0|      |  LB  |   |  LB  |  LB  |   |  LB  | out   |
   | FIFO | lanes 0,1 |  |pipe 0|  c0  | A |  c1  |  c2  | B |  c3  | FIFO  |
   | disp | lanes 2,3 |C1|pipe 1| (FN) |   | (N)  | (FN) |   | (N)  | and   |
   | atch | lanes 4,5 |C2|pipe 2|      |   |      |      |   |      | pclk  |
   |      | lanes 6,7 |C3|pipe 3|      |   |      |      |   |      | stage |
   +---------------------------------------------------------------------------+
    west: strm_*      south edge: clocks, resets, test         east: pix_*

The eight line-buffer macros stand in four columns of two. Their pins are all
on the west edge, so the two macros of a column abut, and column c0 and c2 are
mirrored to face c1 and c3 across the channels A and B. Pair 0 (slots 0 and 1)
sits around channel A and pair 1 (slots 2 and 3) around channel B, so each
channel has its own write-data register and first read mux, and block rows
alternate between the channels. The coefficient macros stand in one column,
mirrored so that their pins face the pipes, with the lanes to the west.

Every macro pin is a 24 nm square on M4, and the pins repeat every three M4
tracks. The detailed router cannot leave a pin that lies off the track grid, so
each macro is moved by less than one track pitch from its planned position until
its pins are centred on the M4 tracks in y and on the M5 tracks in x. The move
goes south, and in x toward the pin edge, so the back-to-back columns c1 and c2
never overlap.

Rows beside a macro that are shorter than 14 um get no taps, so every such
strip is a hard placement blockage. Signals route on M2 to M7. The grid has
followpins on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9, which carry
only power; the block's supply pins are its M9 straps.

Sizes and margins
-----------------

The macro area is 23,468 um2 from the LEF outlines (eight line-buffer macros of
33.25 x 84.00 um and four coefficient macros of 8.36 x 33.60 um). The standard
cells were estimated at 11,500 um2 after scan, hold cells, clock tree and
repair, so 52% utilization needs a core of about 67,000 um2, or 367 x 183 um at
an aspect of 2.0. A line-buffer column is 168 um tall, so it fits any core of
that aspect with more than about 6,000 um2 of cells. The placed count corrects
these figures (see the run table).

The frozen netlist at 52% needs a core of about 68,100 um2. The die, not the
core, is the outline that the block's abstract gives to integration, and the
eight-row margin (2.16 um) on each side lowers the aspect, so the core is
shaped at 2.04: 373.140 x 182.520 um in a die of 377.460 x 186.840 um, an
aspect of 2.02 and 70,525 um2. The first frozen outline, a core of 370.116 x
184.140 um at 2.01, gave a die of 1.987:1, under the 2:1 that the outline
needs, so it was reshaped at the same area. The line-buffer column of 168 um
still fits with 14 um to spare.

On a 1.0 ns dclk cycle the budget is 30 ps of uncertainty, about 110 ps for
clock-to-output and setup, and about 800 ps of logic and wire, derated by 5%.
The macros read 218 ps after their clock (240 ps with the 10% derate for their
typical-only view) and need 50 ps of setup and 50 ps of hold at every corner.
The parse loop and the macro read paths are the paths to watch.

Insertion delay is at most 350 ps for each clock, measured for dclk from the
source port through the mux. We split it into 30 ps from port to mux, 50 ps
through the mux and 260 ps of tree. The tree has up to eight cells in series below the mux. Every
register and macro clock pin hangs on one leaf cell (a clock gate copy, a leaf
buffer or a macro buffer) that drives at most 16 pins within 30 um, so gated,
free and macro sinks sit at the same depth. Leaf cells are grouped into taps
of at most 80 within one region between the line-buffer columns, and the tree
builder builds the level between each tap and its leaf cells. The taps hang on
stops along a spine at the mux's height, one stop for each region and 60 um
column, chained outward from a root buffer beside the mux. Delay cells in front
of the taps then line up each tree's latest registers.

The table gives the stages of dclk's slowest path at SS (run f1, placement
estimate with clock wires on M5, late arrivals with the 5% derate). The path
runs to channel B, below the line-buffer columns.

.. table:: dclk stages at SS (ps)

   ==========================================  ======  ========
   Stage                                       Budget  Measured
   ==========================================  ======  ========
   port driver and port buffer to clock gate   30      59
   clock gate and OR (mux)                     50      40
   root buffer                                 \-      25
   spine (two stops, 64 and 87 um)             \-      89
   tap feed, tap balance cell and tap          \-      72
   builder level                               \-      44
   leaf cell (clock gate copy, 11 registers)   \-      37
   tree in all                                 260     267
   total (10 ps of the 350 held back)          340     366
   ==========================================  ======  ========

Skew is at most 80 ps in each domain with the macro clock pins counted. It is
taken from the latest late arrival to the earliest early one, and the 5%
derates alone part those by 10% of the underated insertion (35 ps at 366 ps
late), so the tree's own spread has to stay under about 45 ps. In full2 skew, not the
macros' hold, caused nearly all of the 15,000 hold cells (runs record 08), so
the tree's spread is also what sets the hold cell count. Macros hang on leaf
cells like their registers, with no clock lead, since a 30 ps lead on top of
the derates and the tree's spread would take the skew past 80 ps. Their 50 ps
hold is closed with delay cells on the macro inputs. The clock-tree stage of run f1
placed 4,045 hold cells, and its global route 6,254 more. In shift mode all three trees form
one test_clk domain. Each test mux stands at the middle of its tree, and delay
cells on its test_clk input bring the middle of its tree's span to the dclk
tree's.

The mux is the root of the dclk tree, so it stands at the middle of the tree's
sinks, which reach from the lanes at the west edge to the output FIFO at the
east edge. That middle falls inside line-buffer column c0, so the mux stands
10 um west of the column at half the core height, and the clock ports sit on
the south edge below it. At the centroid of the flip-flops (x of about 140 um,
among the pipes) the east-most sinks were 230 um away against 138 um for the
west edge, and the east half of the tree arrived 100 to 150 ps late (run
full2). The port-to-mux stage is still 29 ps over its budget, because the
91 um port net is shared with the dpll leg's flip-flops, and the tree's total
of 366 ps is 16 ps over the limit (run f1, runs record 10). Routed and
extracted, the tree reads 362.6 ps of insertion and 104.7 ps of skew in high
(run full4, runs record 13): insertion is 13 ps over the limit, and extraction
adds about 15 ps to the tree's spread.
