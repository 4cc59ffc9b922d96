==========================================
Astilbe-TNR Temporal Noise Reducer
==========================================

------------------------------------------
Specification
------------------------------------------

1 Overview
==========

Astilbe-TNR is the motion-compensated temporal noise reducer of the camera SoC's
main 4K stream. The current frame arrives in 8x8 blocks of 46-bit pixels (R, G
and B 12-bit linear, NIR 10-bit). For each block the motion against the previous
frame's NIR is searched over 17 horizontal and 7 vertical offsets, the
motion-compensated history is read, and every pixel is blended with it by a
per-pixel Kalman gain. One 64-bit updated history word per cycle is sent to the
write DMA and the tone mapper.

The block is one flat ASAP7 hard macro with ten SRAMs. The core clock ``clk``
runs at 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. The APB register file runs on
its own asynchronous clock ``pclk`` at 200 MHz.

The headline figures are given in the table below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Block slot                         112 cycles of ``clk``
Pixel rate                         64 / 112 x 1.125 GHz = 643 Mpixel/s
4K rate                            3840 x 2160 = 480 x 270 blocks, 77.5 frames/s
Update latency L                   18 cycles, equal for every pixel
Absolute-difference units          ``AD_PER_COL`` = 4 a column, 68 in total
SRAMs                              5 x 128x64 history, 3 x 128x64 input, 2 x 64x256 window
=================================  ==========================================

A 4K frame takes 129,600 slots, which is 12.9 ms at 1.125 GHz, so 60 frames/s
(498 Mpixel/s) leaves 22% margin.

2 Data formats
==============

A pixel, a history word and a window beat are laid out as follows.

==============  =========  ================================================
Field           Bits       Contents
==============  =========  ================================================
pixel R         11:0       12-bit linear red
pixel G         23:12      12-bit linear green
pixel B         35:24      12-bit linear blue
pixel NIR       45:36      10-bit near infrared
history R/G/B   35:0       as in a pixel
history NIR     45:36      as in a pixel
history P       57:46      12-bit error variance
history flags   63:58      see section 7.4
window byte m   8m+7:8m    NIR bits 9:2 of pixel x = 8bx - 8 + m, m = 0..23
history beat    63:0       word of the even column
history beat    127:64     word of the odd column
==============  =========  ================================================

The top 8 bits of a NIR value (bits 9:2) are its search byte.

3 Frame and block order
=======================

A frame is ``width`` by ``height`` blocks, 1 to 480 by 1 to 270, and blocks
are numbered in raster order. Every block after reset gets a sequence number k,
counted over all frames, which selects its buffers: input buffer k mod 3,
current-NIR bank and window buffer k mod 2, history bank k mod 5.

For each block the sources deliver, in their own order and at their own pace:

- 64 pixels on the block input, in raster order within the block;
- 14 window beats, rows -3 to +10 of the block row, each beat 24 search bytes
  covering x = 8bx - 8 to 8bx + 15 of the previous frame. The memory fabric
  replicates edge pixels for rows and columns outside the frame;
- one history block column, rows -3 to +10 of the block row and x = 8bx to
  8bx + 7, as 56 beats: row by row from row -3, two words a beat from the left.
  The fabric replicates the top and bottom rows.

History columns are sent for columns 0 to ``width`` - 1 of each block row, in
order, so column k and block k correspond one to one.

4 Block schedule
================

4.1 Roles and the slot
----------------------

Three blocks are in flight. In a slot block n is updated and output (update
role), block n+1 is searched (search role) and block n+2 is received (receive
role). A slot lasts at least 112 cycles. The slot counter starts at 0 when the
roles rotate and stops counting at 112.

============  ==========  ========================================================
Role          Slot cycle  Work
============  ==========  ========================================================
search        0 to 111    one window row read and 4 x 17 absolute differences a cycle
search        up to 123   column sums, per-column best and the 17-way pick
update        16 to 79    one current pixel and one history word read a cycle
update        34 to 97    64 output words, one a cycle (L = 18 after each read)
receive       any         pixels and window beats accepted into the receive buffers
============  ==========  ========================================================

The search of a block started at cycle 0 of slot s gives its winner by cycle 124
after its start, which is before the update of that block reads at cycle 16 of
slot s+1.

4.2 Rotation rule
-----------------

The roles rotate at the first cycle with the slot counter at 112 in which all of
the following hold:

- the block that moves to the update role (the search role's block, if any) has
  its own history column and, unless it is the last of its block row, the next
  column complete in their banks;
- the receive role's block is complete (64 pixels and 14 window beats), or it is
  exempt.

The receive block is exempt when its frame is newer than the frame of the block
in the search role, or of the block in the update role if the search role is
empty. An exempt block that is not complete stays in the receive role, and the
search role is left empty for the next slot. If no block is in the search or
update role, the roles rotate as soon as the receive block is complete.

This gives three properties. A frame's last block is updated and output without
waiting for the next frame's first pixel, so the pipeline drains after every
frame. The first block of a frame never holds back the previous frame's last
blocks, whose output the memory fabric may need before it can send the new
frame's windows. Inside a frame the receive role holds the slot, so a short
source stall costs only its own length.

4.3 Triple buffer and input handshake
-------------------------------------

The receive block's pixels are written into input buffer k mod 3 at addresses 0
to 63 in raster order. The block input accepts a pixel only while the receive
block has fewer than 64 pixels. ``in_ready`` falls in the cycle after a block's
64th pixel is accepted, unless the roles rotate in the same cycle, and rises in
the cycle after the rotation. The source may drop ``in_valid`` at any beat.
Each pixel's search byte is also written into current-NIR bank k mod 2, a
64-byte register array in the search unit.

4.4 Window ping-pong
--------------------

The receive block's 14 window beats are written into window buffer k mod 2, rows
0 to 13 at addresses 0 to 13. The window input accepts a beat only while the
receive block has fewer than 14. The search role reads the other buffer.

4.5 History banks
-----------------

Column k is written into history bank k mod 5, the word of row r (0 to 13) and
column c (0 to 7) at address 8r + c. A bank is free, filling or full. The
refill writes column k only when bank k mod 5 is free, one word a cycle, so a
column takes 112 cycles. The history input accepts at most one beat every two
cycles, behind a one-beat skid register, and the bank writes run back to back
across column changes while the fabric is always valid.

A column is used by the blocks beside it in its block row. Column c is released
after the last history read of block c+1 is issued, or after that of block c
when c is the last column of its row. A refill never writes a bank that a later
read still needs. With the read set of the block being updated at three banks
and a refill lead of two columns, five banks give one bank of slack for gaps in
the fabric's delivery. The refill can run up to four columns ahead of the update
at a row's end.

4.6 Sequence across rows and frames
-----------------------------------

The sequencer counts the receive block and the history column against the size
of their frame, so that row and frame changes cost no slot. The throughput is
one block per 112 cycles across rows and frames when every source is always
valid.

5 Motion search
===============

5.1 Cost and tie rule
---------------------

For the block at (bx, by), with current search bytes c(i, j) for row i and
column j (0 to 7), the cost of offset (dx, dy), dx from -8 to 8 and dy from -3
to 3, is

    SAD(dx, dy) = sum over i, j of abs(c(i, j) - w(i + dy + 3, j + dx + 8))

where w(r, m) is byte m of window row r. SAD is at most 16,320 (14 bits). The
winner has the least SAD. A tie goes to the smallest abs(dx) + abs(dy), then to the
smallest dy, then to the smallest dx.

5.2 Schedule
------------

Column dx holds ``AD_PER_COL`` = 4 absolute-difference units. The search takes
112 cycles, ordered by dy (-3 to 3), then row i (0 to 7), then half row h (0,
1). In each cycle window row i + dy + 3 is read and broadcast to all columns,
and unit k of column dx compares c(i, 4h + k) with w(i + dy + 3, 4h + k + dx + 8).
Each column accumulates 16 cycles for one dy and keeps its best under the key
(SAD, abs(dy), dy). After the last dy a pipelined tree picks the winner over the 17
columns under the full key.

``AD_PER_COL`` takes only 4 in this design, and other values stop elaboration.
At 8 the search would take 56 cycles and the requirement would call for a slot
of 64 cycles, which the history refill at one word per cycle per column cannot
reach without a different beat order. The first synthesis at 4 units is
recorded in the run log, with the choice.

6 Update arithmetic
===================

6.1 Inputs
----------

For pixel (i, j) of block (bx, by) with winner (dx, dy), the compensated history
word is read at

    x = clamp(8bx + j + dx, 0, 8 width - 1),  row r = i + dy + 3

from the bank of column x div 8 (block column bx - 1, bx or bx + 1), at address
8r + (x mod 8). z is the current pixel and x_h the history word. If the history
word's VALID flag is clear, every history channel is replaced by the current
pixel's channel before the arithmetic (x_h = z), so that the output equals the
current pixel.

6.2 Steps
---------

All quantities are unsigned unless stated. Every sum saturates at its field
width.

========  ==========================================  ===============  ==================
Step      Formula                                     Width            Saturation
========  ==========================================  ===============  ==================
d         z.NIR - x_h.NIR                             11 bits, signed  not needed
R         a + ((b x z.G) >> 8)                        12 bits          4095
Q         (c x d^2) >> 8                              12 bits          4095
Pp        P + Q, or 4095 when forced                  12 bits          4095
S         Pp + R                                      13 bits          not needed
K         floor((2048 Pp + S) / (2 S))                11 bits          0 to 1024
e_ch      z.ch - x_h.ch                               13 bits, signed  not needed
y_ch      x_h.ch + ((K e_ch + 512) >>> 10)            channel width    clamp to 0..max
P'        ((1024 - K) Pp + 512) >> 10                 12 bits          not needed
========  ==========================================  ===============  ==================

K is Pp x 1024 / (Pp + R) rounded half up. Because a is at least 1, S is at
least 1 and K is at most 1024. The channel ch is R, G, B (max 4095) and NIR
(max 1023). ``>>>`` is an arithmetic shift, which rounds toward minus infinity.

Pp is forced to 4095 when abs(d) > ``d_thr``, when the block's winning SAD >
``sad_thr``, or when the history word's VALID flag is clear.

6.3 Output word
---------------

The output word holds y_R, y_G, y_B and y_NIR in the pixel fields, P' in 57:46
and the flags in 63:58.

6.4 Flags
---------

=====  ==========  ==========================================================
Bit    Name        Set in an output word when
=====  ==========  ==========================================================
58     VALID       always (the word holds filtered history)
59     MOTION      abs(d) > ``d_thr``
60     REJECT      the block's winning SAD > ``sad_thr``
61     FIRST       the history word read had VALID clear
62     (zero)      never
63     (zero)      never
=====  ==========  ==========================================================

On the first frame after reset the fabric sends history words with VALID clear
(it may send all zeros). The output is then the current pixel, P' follows from
Pp = 4095, and the next frame finds valid history.

6.5 Pipeline and latency
------------------------

The update pipeline reads one current pixel and one history word each cycle for
64 cycles and loads ``out_data`` exactly L = 18 cycles after the read is issued
to the SRAMs, for every pixel. An assertion in ``tnr_update`` holds that
distance. The stage list with each stage's SS estimate is in section 6.6.

6.6 Stage list
--------------

A pixel's read registers are loaded at its read edge and the macros take the
address at the next edge. The registers of stage k are named ``s<k>_...`` and
are loaded k + 1 edges after the read edge, so stage 17, which is ``out_data``
itself, is loaded at edge 18. The first stage carries the macro read (218 ps,
240 ps derated) and the word select. It registers the NIR channels as the two
terms z | ~x_h and z & ~x_h, whose sum is z + ~x_h, so that d and -d are formed
in stage 2. Every stage must land within 180 ps of the slowest.

Carry chains that do not fit a stage are built as parallel-prefix or
carry-select adders (``tnr_update_add``) whose inner nets are kept through
synthesis, because synthesis would otherwise trade the spare time for area and
rebuild them as ripple chains. The word selects of stage 1 are registered once
for every byte of the selected words, and each half of every product row takes
its own copy of K or 1024 - K, which keeps every register within 24 sinks.

The stages are listed in the table below. Each figure is the worst path into
the stage after placement at SS and 889 ps, with ideal clocks and the 5%
derate, launch included. Stage 1 rests on the macro's typical view, so its
figure is an estimate. Stages 2 to 14 also carry the base word and the errors
in ``s<k>_chan`` and the flags in ``s<k>_first`` and ``s<k>_motion``.

=====  =====================================  =====================================================  =======
Stage  Registers                              Contents                                               SS (ps)
=====  =====================================  =====================================================  =======
1      ``s1_base``, ``s1_nir_or``             word select, x_h = z when VALID is clear, NIR terms    623
2      ``s2_d_abs``, ``s2_noise``             e_ch, d, abs d, MOTION, forcing of Pp, R rows to two   683
3      ``s3_square``, ``s3_noise_low``        rows of d^2 to two, bits 10:0 of R's sum               678
4      ``s4_dsq``, ``s4_r``                   d^2, bits 20:11 of R's sum and saturation              682
5      ``s5_var_sum``, ``s5_r3``              rows of c d^2 + 256 P to two, 3R                       643
6      ``s6_var_low``                         bits 11:0 of c d^2 + 256 P                             654
7      ``s7_pp``                              bits 27:12 and saturation, Pp                          669
8      ``s8_s``, ``s8_s3``, ``s8_even``       S, 3S, which of S, 2S and 3S end in two zero bits      603
9-13   ``s9_rem`` to ``s13_rem``              one radix-4 digit of 1024 Pp / S each                  675-683
14     ``s14_gain_low`` to ``s14_keep_high``  rounding, two copies of K and 1024 - K per product     671
15     ``s15_product``                        rows of K e_ch + 512 and (1024 - K) Pp + 512 to three  653
16     ``s16_step``, ``s16_p``                last row level, products, bits 23:10, and P'           599
17     ``out_data``                           y_ch = x_h.ch + step, output word                      657
=====  =====================================  =====================================================  =======

Because Pp is below S, K is formed from the quotient of 1024 Pp by S, five
radix-4 digits in stages 9 to 13, and the rounding bit (twice the remainder at
least S) in stage 14. Each digit compares 4 rem with S, 2S and 3S in three
adders at once. The two low bits of 4 rem are 0, so only their borrow, known
from stage 8, enters those adders. The blend lies between x_h and z, so stage
17 needs no clamp.

7 Configuration and frames
==========================

7.1 Commit
----------

Software writes the configuration registers in the ``pclk`` domain and then
writes COMMIT. The commit copies the registers into a holding register and
starts a four-phase request and acknowledge to the core. The core copies the
holding register into its pending copy as soon as the request arrives and
acknowledges at once. The status bit BUSY is set from the COMMIT write until the
acknowledge has fallen again. A configuration or COMMIT write while BUSY is set
completes at once with ``pslverr`` and leaves every register unchanged, so the
bus is never held by the crossing.

7.2 Frame snapshot
------------------

Each frame takes one snapshot of the pending copy, at its first accepted beat on
any of the block input, the window input and the history input. The frame
carries it through the input, refill, search and update, so one frame never runs
with two configurations. A commit takes effect at the next frame whose first
beat comes after the core took the commit. A commit while the block is idle
therefore applies to the next frame at once.

The core holds four snapshots. A port that would start a fifth frame in flight
waits (its ready stays low) until the oldest frame's last word has been output.

7.3 Not configured
------------------

After a core reset the pending copy returns to its defaults and the status shows
CONFIGURED clear. Until a commit has reached the core, every ready output stays
low. The first block after a commit must be the first block of a frame, with its
window and history column 0 of block row 0.

8 Clocks and resets
===================

8.1 Clocks
----------

``clk`` drives everything but the register file and the ``pclk`` side of the
crossings. Both clocks run during and after reset.

8.2 Reset synchronization
-------------------------

Each reset pin goes through a two-flop synchronizer in its own domain, so both
its assertion and its release are synchronous. The synchronized reset first
clears the registered handshake outputs (``in_ready``, ``win_ready``,
``hist_ready``, ``out_valid`` in the core, ``pready`` and ``pslverr`` on APB)
and resets the logic behind them one cycle later. Release reaches both in the
same cycle. No flop has an asynchronous reset, because ASAP7 has no scan flop
with one.

A handshake therefore never completes into logic that is in reset. The
handshake outputs change only at clock edges, so a neighbour's flops never see
an untimed edge.

8.3 Minimum reset lengths
-------------------------

=========  ==========================  =====================================================
Reset      Minimum length              Covers
=========  ==========================  =====================================================
rst_n      8 cycles of ``clk``         synchronizer (2), handshake stage (1), margin
presetn    4 cycles of ``pclk``        synchronizer (2), handshake stage (1), margin
=========  ==========================  =====================================================

Neither reset needs to cover the other domain, because each side of a crossing
comes out of reset waiting for the other side's handshake signal to fall (section
8.5).

8.4 A reset alone
-----------------

=============  ==============================================================================
Reset          Outcome
=============  ==============================================================================
rst_n alone    Every block in flight and every word not yet output is dropped. The pending
               copy returns to its defaults, CONFIGURED clears and the block accepts no
               input until a commit reaches the core. A commit whose request was still up
               when the core left reset is taken then. Registers on APB are unchanged.
presetn alone  The APB registers return to their reset values. The core keeps its pending
               copy and goes on. A commit in flight either reached the core before the
               reset or is lost; BUSY reads set until the core's acknowledge has fallen.
both           As after power-up.
=============  ==============================================================================

An APB transfer whose setup phase fell inside the ``pclk`` reset is answered once
the reset ends: the first access phase seen out of reset is performed and gets
``pready``.

8.5 Crossings
-------------

Configuration crosses from ``pclk`` to ``clk``, and status from ``clk`` to
``pclk``, each by a four-phase request and acknowledge through two-flop
synchronizers. The data of each crossing stands in a holding register on the
sending side that has no reset and changes only while both request and
acknowledge are low, so a reset of either side never changes data that the
other side may be sampling. After its reset, the sending side waits for the
returning acknowledge to read low before it raises a new request, and its
acknowledge synchronizer resets to 1 for that reason.

The core sends a status snapshot continuously: CONFIGURED, IDLE and the frame
count. The APB side shows the last snapshot received.

9 Test
======

The design is full scan with 16 chains, stitched by placement. The ``pclk``
flops form chains of their own. A chain never ends on a synchronizer's first
stage. Clock gates are ASAP7 ICG cells behind ``tnr_clock_gate``, with SE on
``scan_en``. They gate the current-NIR banks, the search columns between
blocks, and the configuration registers. Each SRAM wrapper holds its chip
enable off while ``scan_en`` is high. Shift runs at 100 MHz on both clocks.

10 Floorplan
============

10.1 Size and outline
---------------------

The design was first planned at about 48,000 placed cells. The first full-size
synthesis gave 23,702 cells and placement 28,061 standard cells before the
clock tree, and eight units a column would add only about 4,000 (see the run
log). The planned size is therefore corrected to about 32,000 placed cells
after the clock tree and repair, with ``AD_PER_COL`` = 4. The sign-off ceiling
of 96,000 cells is unchanged.

The outline follows from the synthesized netlist at the floorplan, as shown in
the table below.

=================================  =====================================
Item                               Value
=================================  =====================================
Standard-cell area (synthesized)   3,963 um2
Macro area                         8 x 361.2 + 2 x 1,556.1 = 6,001 um2
Starting utilization               53%
Core area                          (3,963 + 6,001) / 0.53 = 18,800 um2
Core, 1.5:1                        167.8 x 112.0 um
Die (2.16 um margin)               172.1 x 116.3 um
=================================  =====================================

10.2 Macros
-----------

The macros follow the data flow from west to east. The three input buffers are
stacked against the north-west corner, mirrored so that their pins face east
into a 19.4 um channel. The two window SRAMs stand on a 10.8 um strip of rows
along the south edge, left of centre, with their pins facing each other across
a 17.3 um channel that holds the read registers. The five history banks stand
in two columns at the south-east with their pins facing a 19.4 um channel, with
the update pipeline above them and the output registers on the east edge.

Every macro has a 2.16 um halo. Stacked macros stand 2.16 um apart, because
the lowest pin of a macro abutting another can't be reached on M4 beside the
lower one's obstruction. The channels in front of the pins are held to
60% density during placement, to keep room for the hold buffers that every
SRAM input needs (about 50 ps at every corner, five buffers an input). Rows
shorter than 5.4 um beside a macro are cut.

10.3 Pins
---------

Each pin group lies on one stretch of edge over its target logic, with
standard-cell rows behind it, as given in the table below.

==================  =====  ===========  ===========================================
Group               Edge   Layers       Stretch
==================  =====  ===========  ===========================================
Block input         west   M4, M6       south strip to the input buffers' halo
Window refill       south  M5, M7       under the window SRAMs
History refill      south  M5, M7       under the history banks
Output              east   M4, M6       above the history banks
Test                north  M5, M7       15% to 45% of the width
Clocks and resets   north  M5, M7       middle of the edge
APB                 north  M5, M7       55% to 90% of the width
==================  =====  ===========  ===========================================

10.4 Power grid
---------------

The grid has M1 and M2 rails on every row, M5 and M6 straps at 5.4 um and M7
straps of 0.544 um at 10.8 um, which are the block's power pins. Over the
macros the M5 and M6 straps are denser (2.16 and 2.7 um), because the history
bank cluster draws about 6.9 W/mm2 against about 2.5 W/mm2 for the block. M8
and M9 are left to the top. Signals route on M2 to M7 and clocks on M4 to M7.

10.5 Clock plan
---------------

The clock enters at the middle of the north edge. The ``clk`` tree is built of
LVT buffers, BUFx24 at the root and BUFx8 to BUFx16f below, with its wires
estimated on M5 (19 ohm/um, against the platform's 51 for clock wire) and its
skew bounded to 40 ps. SLVT is held back for the tree and would be used only if
LVT missed the insertion target. The port registers of the west, south and
east edges are sinks of the same balanced tree, so they stay near the mean
arrival without a tree of their own. ``pclk`` has a tree of its own, built the
same way. ``scan_en`` is given a buffer tree by the fanout limit of 24.

The SRAMs are taken off the clock before the tree is built, because the tree
builder would otherwise give them a tree of their own that arrives well ahead
of the registers. Each SRAM is then clocked by a buffer of its own, driven from
the input of the leaf buffer nearest its clock pin, so that it is clocked with
the registers around it.

After the tree, the constraints are read again so that the port budgets count
from the mean arrival, and setup and hold are repaired at SS and FF together.
Hold is repaired once more with ``scan_en`` free, since sign-off times the scan
inputs of the flops in both modes. The targets and the results on the final
layout (extracted, one corner a session) are given in the table below.

================================  ===========  ============  ============
Item                              Target       SS            FF
================================  ===========  ============  ============
Insertion, ``clk`` registers      <= 350 ps    179 to 201    105 to 124
Skew, ``clk`` registers           <= 80 ps     21.8          18.9
Port registers from the mean      <= 30 ps     8.8           6.9
================================  ===========  ============  ============

The slew at the register clock pins is at most 60 ps at TT, and was 32.5 ps.
The insertion and skew count the register clock pins only, without the clock
gates and SRAMs, whose clock pins are sinks of the same tree.
