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
Absolute-difference units          ``AD_PER_COL`` = 8 a column, 136 in total
Block slot T                       max(448 / 8, 64) = 64 cycles of ``clk``
Pixel rate                         64 / 64 x 1.125 GHz = 1.125 Gpixel/s
4K rate                            3840 x 2160 = 480 x 270 blocks, 135 frames/s
Update latency L                   18 cycles, equal for every pixel
SRAMs                              5 x 128x64 history, 3 x 128x64 input, 2 x 64x256 window
=================================  ==========================================

A 4K frame takes 129,600 slots, which is 7.4 ms at 1.125 GHz, so 60 frames/s
(498 Mpixel/s) uses 44% of the block's rate.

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
history flags   63:58      see section 6.4
window byte m   8m+7:8m    NIR bits 9:2 of pixel x = 8bx - 8 + m, m = 0..23
==============  =========  ================================================

The top 8 bits of a NIR value (bits 9:2) are its search byte. A history beat
carries two history words of two consecutive columns in the order that the
interface gives (Astilbe-TNR Interface, section 2.4).

3 Frame and block order
=======================

A frame is ``width`` by ``height`` blocks, 1 to 480 by 1 to 270, and blocks
are numbered in raster order. Every block after reset gets a sequence number k,
counted over all frames, which selects its resources: input buffer k mod 3,
current-NIR bank, window buffer and winner entry k mod 2, and history bank
k mod 5.

For each block the sources deliver, in their own order and at their own pace:

- 64 pixels on the block input, in raster order within the block;
- 14 window beats, rows -3 to +10 of the block row, each beat 24 search bytes
  covering x = 8bx - 8 to 8bx + 15 of the previous frame. The memory fabric
  replicates edge pixels for rows and columns outside the frame;
- one history block column, rows -3 to +10 of the block row and x = 8bx to
  8bx + 7, 112 words numbered w = 8r + c for row r (0 to 13, from row -3) and
  column c (0 to 7). The fabric replicates the top and bottom rows.

History columns are numbered like the blocks, g = width x by + bx, so column g
and block g correspond one to one. The fabric sends a frame's columns as one
stream of N + 1 steps of 56 beats, where N = width x height. Step j carries the
second half (words 56 to 111) of column j - 1 and the first half (words 0 to 55)
of column j, so the stream runs across row changes without a break. Step 0 has
no second half to carry and step N no first half. A frame's last step never
carries the next frame's first column, which starts with its own step 0, because
the next frame may not have begun when the last step is due. The exact beat
layout is given once, in Astilbe-TNR Interface, section 2.4.

4 Block schedule
================

4.1 Slot and roles
------------------

The block works in slots of T = max(448 / ``AD_PER_COL``, 64) cycles, 64 at
eight units. A slot counter starts at 0 when the update moves to a new block and
counts up to T - 1, where it stays. In a sustained stream three blocks are in
flight at once, as shown in the table below.

=========  ===============  ===================================================
Block      Work             Cycles
=========  ===============  ===================================================
n          update           reads at slot cycles 0 to 63, output 18 to 81
n + 1      search           ends before the slot ends, winner ready for slot 0
n + 2      receive          64 pixels and 14 window beats, and the start of its
                            search once its window is in
=========  ===============  ===================================================

The update of block n issues one current-pixel read and one history read a
cycle at slot cycles 0 to 63, and loads ``out_data`` L = 18 cycles after each
read, so a sustained stream keeps ``out_valid`` high across blocks.

Throughout this specification an SRAM access is issued in cycle t when its
enable, address and data stand at the macro's pins during cycle t, so that the
macro takes it at the clock edge that ends cycle t. A beat transfers in cycle t
when valid and ready are both high during cycle t.

4.2 Update rotation
-------------------

The update moves from block n to block n + 1 at the end of slot cycle T - 1, or
later, in the first cycle in which:

- block n + 1's search has delivered its winner; and
- block n + 1's own history column is full and, unless block n + 1 is the last
  of its block row, so is the next column.

When no block is being updated, the update starts on block n + 1 as soon as
both hold. Nothing on the input side holds the rotation, so the last block of a
frame is updated and output without waiting for the next frame, and a late
first block of a new frame never holds back the blocks of the older one.

4.3 Receive block and input handshake
-------------------------------------

One block at a time is the receive block. It takes pixels and window beats, and
it stops being the receive block once it has all 64 pixels and all 14 window
beats. The next block then becomes the receive block as soon as its resources
are free:

- input buffer k mod 3 is free for a pixel transferred in cycle t when block
  k - 3's last update read is issued in cycle t or earlier. The pixel is
  written in cycle t + 1, so the read and the write never meet on the buffer;
- current-NIR bank and window buffer k mod 2 are free from the cycle after
  block k - 2's last search read is issued.

The block input accepts a pixel only for the receive block, while it has fewer
than 64 pixels and its input buffer and current-NIR bank are free. The next
value of ``in_ready`` is computed from registered state and from ``in_valid``
at the pin, as follows.

- While the receive block has fewer than 63 pixels counted, or 63 and no pixel
  transfers in the current cycle, ``in_ready`` stays high, once it has risen for
  the block.
- When the block's 64th pixel transfers in the current cycle, or the block
  already has all 64, and its 14 window beats had all transferred before the
  current cycle, the next block becomes the receive block and ``in_ready``
  is high in the next cycle exactly when the next block's input buffer and
  current-NIR bank are free for a pixel transferred then.
- Otherwise ``in_ready`` is low in the next cycle. It rises once the next
  block is the receive block and its resources are free.

``in_ready`` therefore falls only after a block's 64th pixel, never inside a
block (a core reset aside). At T = 64 a sustained source transfers one pixel
every cycle, and block k + 3's first pixel transfers in the cycle in which block
k's last update read is issued and is written in the next cycle.

The receive block's pixels are written into input buffer k mod 3 at addresses 0
to 63, and each pixel's search byte into current-NIR bank k mod 2, a 64-byte
register array in the search unit, in the cycle after the transfer.

4.4 Window ping-pong
--------------------

The receive block's 14 window beats are written into window buffer k mod 2, rows
0 to 13 at addresses 0 to 13, in the cycle after each transfer. The window input
accepts a beat only for the receive block, while it has fewer than 14 beats and
its input buffer and window buffer are free (section 4.3). Because ``win_ready``
is a plain register, it counts a beat in every cycle in which it is high: it
falls after the cycle that could have carried the 14th beat, and rises again the
cycle after the beat count shows that the 14th had not transferred. It never
takes a 15th beat.

4.5 History banks
-----------------

The column of block k, where k is the block's sequence number since reset
(section 3), is written into history bank k mod 5, word w at address w, so the
banks continue round robin across frames. Beat m of step j writes word 56 + m of column j - 1 into its bank and word m of column j
into its bank in the same cycle, so the refill writes two different banks at
once and completes one column every step. A bank is free, filling or full. It
starts filling with the first word of its column and is full when word 111 has
been written.

A step is accepted only when the bank of its column j, if the step has one, is
free. The history input may hold ``hist_ready`` low for one cycle at a step
boundary while the next step's bank is not yet known to be free, because its
ready output is a register. Within a step it accepts one beat a cycle. Once 55
beats of a step are in, the ready register cannot see whether the 56th
transfers in the current cycle. While the next step's bank is not free, or the
next step would start a fifth frame in flight, ``hist_ready`` is therefore low
in the cycle after every cycle that could have carried the 56th beat, whether
or not it did. A source that holds back the 56th beat then sees ``hist_ready``
read 1, 0, 1, 0 until the beat transfers or the bank is released. No beat is
lost, and a steady source loses no cycle.

Column c is released after the last update read of block c + 1 is issued, or
after that of block c when c is the last column of its block row. The read set
of the block being updated is the banks of columns bx - 1, bx and bx + 1 that
exist in its row. At T = 64 the three columns of the read set and the two
columns being written take all five banks. During the update of block b the
refill runs step b + 3, which completes column b + 2 and starts column b + 3
in the bank that column b - 2 released at the end of block b - 1's reads. A
refill never writes a bank that a later read still needs, and a late release
stalls the refill and then the rotation, never a read.

4.6 Rows and frames
-------------------

The sequencer counts the receive block and the history steps against the size
of their frame. A row change costs nothing: at a row's last block both of its
columns are released, and the next row's first block releases none, so the
refill runs one step further ahead over the change and then waits one step.

A frame change costs at most one slot. The extra half-used steps N of the old
frame and 0 of the new one delay the new frame's first block column by one step
of 56 beats, which the refill then wins back at 8 cycles a slot. With every
source always valid and frames sent back to back, the first output words of two
consecutive blocks are exactly 64 cycles apart inside a frame and across row
changes, and at most 128 cycles apart across a frame change, provided that
each frame's configuration has reached the core before the frame's first beat
(section 7.2). Frames of one block need two steps a block and run at one block
per 112 cycles.

4.7 Latency of the schedule
---------------------------

In a sustained stream the search of block n + 2 starts at slot cycle 48 of the
slot in which n + 2 is received, in the cycle of the previous search's last
read. It follows the block's rows as they arrive, and issues its last read at
slot cycle 48 of the next slot. The search's tail (section 5.3) delivers the
winner 9 cycles later, at slot cycle 57, and the sequencer registers that the
next block is ready by slot cycle 59, ahead of the rotation at the end of slot
cycle 63. An assertion in the sequencer holds that the winner is there whenever
the update moves to a block.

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

Column dx holds ``AD_PER_COL`` = 8 absolute-difference units. The search takes
56 cycles, ordered by dy (-3 to 3), then row i (0 to 7). In each cycle window
row i + dy + 3 is read and broadcast to all columns, and unit k of column dx
compares c(i, k) with w(i + dy + 3, k + dx + 8). Each column accumulates 8
cycles for one dy and keeps its best under the key (SAD, abs(dy), dy). After
the last dy a pipelined tree picks the winner over the 17 columns under the full
key. The winner is written into winner entry k mod 2, from which the update
takes it when it moves to the block.

The search of block k starts when its 14 window beats are in, the previous
search has issued its last read, and the update of block k - 2 has started (so
that winner entry k mod 2 is free). Its pixels may still be arriving: a read of
block row i waits until that row's 8 search bytes are in, which can only happen
in the first dy pass. A block's current-NIR bank and window buffer are freed
as section 4.3 states.

With ``AD_PER_COL`` = 4 the same schedule runs over half rows (two cycles a
row, unit k comparing c(i, 4h + k) for half h), the search takes 112 cycles
and T = 112. That build is only simulated. Values from 5 to 7 would split a row
across cycles and are rejected at elaboration.

5.3 Search tail
---------------

The stages after a block's last window read are listed in the table below. The
cycle numbers count from the cycle in which the last read is issued.

=====  ==========================================================
Cycle  Stage
=====  ==========================================================
0      last window read issued
1      window row out of the SRAM
2      window row and current bytes registered in each column group
3      absolute differences
4      row sum of the eight differences
5      accumulator
6      column best
7      pick over groups of three column keys (17 to 6)
8      pick over groups of three (6 to 2)
9      last pick, winner registered, ``srch_done``
=====  ==========================================================

5.4 Row hold
------------

A block row counts as in from the cycle in which its eighth search byte is
written into the block's current-NIR bank, which is the cycle after the row's
last pixel transfers at the block input. A search read of that row that is
waiting for it is issued in the next cycle, in either bank. With the pixel of
column 7 of row i transferred in cycle t, the waiting read of row i (first dy
pass) is therefore issued in cycle t + 2, neither earlier nor later.

At the search unit's boundary (``tnr_search``) the same rule reads as follows.
When ``nir_wr_en`` presents byte 8i + 7 (``nir_wr_idx``) of bank b
(``nir_wr_bank``) in cycle u, and the search of bank b is waiting to read block
row i, ``win_rd_en`` is high in cycle u + 1 with ``win_rd_buf`` = b and
``win_rd_row`` = i + dy + 3. A read of a row that was complete before cycle u
never waits. The rule holds for both banks, because a row that is completing
counts as in only for the bank that it is written into.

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

Blocks follow each other with no gap, so when block n + 1's first pixel is read
up to 17 pixels of block n are still in the stages, and the two blocks may
belong to different frames with different noise models and thresholds. The
update therefore holds two copies of every block parameter that a stage after
the read uses (a, b, c, ``d_thr`` and the block's REJECT decision). They are
loaded alternately when the update moves to a block, and every pixel carries
the bit that selects its block's copy through every stage. An assertion holds
that two blocks in the stages at once use different copies.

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
derate, launch included, from the stage script on the placed layout of run
r10. Stage 1 rests on the macro's typical view, so its figure is an estimate.
The stage script covers stages 1 to 16; the figure of stage 17 is from the
four-unit layout of run r06. Every stage also carries the bit that selects its
block's parameter copy (``s<k>_copy``), and stages 2 to 14 carry the base word
and the errors in ``s<k>_chan`` and the flags in ``s<k>_first`` and
``s<k>_motion``.

=====  =====================================  =====================================================  =======
Stage  Registers                              Contents                                               SS (ps)
=====  =====================================  =====================================================  =======
1      ``s1_base``, ``s1_nir_or``, ``s1_a``   word select, x_h = z when VALID is clear, NIR terms,   729
                                              the block's copy of a, b, ``d_thr`` and REJECT
2      ``s2_d_abs``, ``s2_noise``             e_ch, d, abs d, MOTION, forcing of Pp, R rows to two   647
3      ``s3_square``, ``s3_noise_low``        rows of d^2 to two, bits 10:0 of R's sum               664
4      ``s4_dsq``, ``s4_r``, ``s4_c``         d^2, bits 20:11 of R's sum and saturation, copy of c   702
5      ``s5_var_sum``, ``s5_r3``              rows of c d^2 + 256 P to two, 3R                       645
6      ``s6_var_low``                         bits 11:0 of c d^2 + 256 P                             661
7      ``s7_pp``                              bits 27:12 and saturation, Pp                          677
8      ``s8_s``, ``s8_s3``, ``s8_even``       S, 3S, which of S, 2S and 3S end in two zero bits      614
9-13   ``s9_rem`` to ``s13_rem``              one radix-4 digit of 1024 Pp / S each                  662-696
14     ``s14_gain_low`` to ``s14_keep_high``  rounding, two copies of K and 1024 - K per product     686
15     ``s15_product``                        rows of K e_ch + 512 and (1024 - K) Pp + 512 to three  675
16     ``s16_step``, ``s16_p``                last row level, products, bits 23:10, and P'           600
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
acknowledge has fallen again. A configuration write, or a write of 1 to COMMIT,
while BUSY is set completes with ``pslverr`` after the usual wait state and leaves
every register unchanged, so the bus is never held by the crossing. A write of
0 to CTRL does nothing and completes without error, BUSY or not.

7.2 Frame snapshot
------------------

Each frame takes one snapshot of the pending copy, at its first accepted beat on
any of the block input, the window input and the history input. The frame
carries it through the input, refill, search and update, so one frame never runs
with two configurations. The update takes a block's noise model and thresholds
from its frame's snapshot into one of its two copies (section 6.5), so the last
pixels of one frame and the first of the next are each computed with their
own.

A commit takes effect at the next frame whose first beat comes after the core
took the commit. A first beat that transfers at the ``clk`` edge that takes the
commit counts as after it, because the pending copy loads at that edge and the
frame's snapshot is written one edge later. A commit while the block is idle
therefore applies to the next frame at once.

The core holds four snapshots. A port that would start a fifth frame in flight
waits (its ready stays low) until the oldest frame's last word has been output.

7.3 Not configured
------------------

After a core reset the pending copy returns to its defaults and the status shows
CONFIGURED clear. Until a commit has reached the core, every ready output stays
low. The first block after the first commit that follows a core reset must be the first block of a frame, with its
window and history column 0 of block row 0.

8 Clocks and resets
===================

8.1 Clocks
----------

``clk`` drives everything but the register file and the ``pclk`` side of the
crossings. Both clocks run during and after reset, except that ``pclk`` may
start late at power-up (section 8.3). The specification covers clocks for which
every ``pclk`` period holds from 1 to 6 ``clk`` edges, so ``pclk`` is never
faster than ``clk``. The operating clocks give 5 or 6.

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

Once both domains have been reset, neither reset needs to cover the other
domain. A sending side leaves reset with its request low and raises a new
request only after it has seen the acknowledge low. A receiving side leaves
reset with its acknowledge low and serves a request that it finds high, so no
handshake can hang (section 8.5).

At power-up both resets are asserted, and the rules in the table below apply.
Once they are met, the two resets can be released in any order and at any
phase between the clocks.

=====  ==========================================================================
Rule   Power-up requirement
=====  ==========================================================================
1      ``clk`` runs while ``rst_n`` is low for at least its minimum length, and
       this happens before ``presetn`` is released.
2      ``pclk`` runs while ``presetn`` is low for at least its minimum length,
       before ``presetn`` is released. ``pclk`` may start after ``clk`` and after
       ``rst_n`` has been released.
=====  ==========================================================================

Until ``presetn`` has reached them at the third ``pclk`` edge, the ``pclk``
side's flops hold arbitrary values, and the configuration request, the commit
flag and the holding register are among them. The core therefore samples the
``presetn`` pin through a two-flop synchronizer of its own in ``clk``, and takes
no commit while that synchronizer reads the pin low (section 8.5). A request
that is up when ``presetn`` is released has been cleared by then, because the
``pclk`` side clears it at the third ``pclk`` edge of its reset, at least one
``pclk`` period before the release.

Rule 1 is needed because the core's own flops are arbitrary until ``rst_n`` has
reached them. With ``pclk`` running and ``presetn`` released while ``clk`` is
still stopped, the status crossing could deliver the core's arbitrary snapshot
(CONFIGURED 1 before any commit), an arbitrary acknowledge could hold BUSY set,
and once ``clk`` started the core's acknowledge could withdraw a commit that
software had written.

Release 1.0 has no synchronizer of ``presetn`` in ``clk``. It needs a third
rule: ``rst_n`` is released no earlier than ``presetn``. A 1.0 core that leaves
reset first can take an arbitrary request as a commit of the arbitrary holding
register, set CONFIGURED and accept input with a random noise model.

8.4 A reset alone
-----------------

The outcome of each reset is given in the table below for release 1.1.

=============  ==============================================================================
Reset          Outcome
=============  ==============================================================================
rst_n alone    Every block in flight and every word not yet output is dropped. The pending
               copy returns to its defaults, CONFIGURED clears and the block accepts no
               input until a commit reaches the core. A commit whose request is still up
               when the core leaves reset is taken then, as any request that the core finds
               high: the pending copy loads the holding register, CONFIGURED is set and the
               acknowledge rises. Registers on APB are unchanged.
presetn alone  The APB registers return to their reset values. The core keeps its pending
               copy and goes on. A commit in flight is taken if the core takes it no later
               than the second ``clk`` edge after ``presetn`` falls, and is lost otherwise,
               because the core then holds its acknowledge low and the ``pclk`` side clears
               the request. BUSY reads set until the core's acknowledge has fallen.
both           As after power-up, in either release order: the APB registers hold their
               reset values, CONFIGURED is clear and no commit that was in flight is taken.
=============  ==============================================================================

Release 1.0 differs in two outcomes. After ``presetn`` alone its core can take
a commit in flight until it sees the request fall, two ``clk`` edges after the
``pclk`` side clears it at the third ``pclk`` edge of the reset. After both
resets a 1.0 core that leaves reset while the request is still up takes it as
after ``rst_n`` alone, because at the minimum lengths the core can leave reset
before the ``pclk`` side has cleared the request. The outcome after ``rst_n``
alone is the same in both releases.

A pulse on ``presetn`` shorter than its minimum length is not a supported
reset. One that no ``pclk`` edge samples low leaves the ``pclk`` side as it was,
and delays a commit in flight without losing it. While the core's synchronizer
reads the pin low, the acknowledge does not rise, so a request waits, and it is
taken once the synchronizer reads high again. An acknowledge that has already
risen stays up until the request falls, so nothing is taken twice and BUSY
clears once, as after an undisturbed commit.

The ``pclk`` side leaves reset at the third ``pclk`` edge after ``presetn``
rises and takes no transfer in its next two cycles, because its acknowledge
synchronizer still reads its reset value (BUSY) then. A transfer whose setup
phase is sampled before the fifth ``pclk`` edge after the release therefore gets
``pready`` at the sixth edge (the seventh where the reset synchronizer takes an
extra edge) and completes at the next, which is two wait states for a setup
phase sampled at the fourth. A transfer whose setup phase fell inside the reset
is answered in the same way: the first access phase seen out of reset is
performed. Every later transfer takes one wait state.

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

The cycles of the two crossings are fixed as follows, counting rising edges of
each clock, with the edges of the two clocks never taken as coincident. A
request is seen by the receiving side at its second edge after the request
rises, and the transfer is taken at the third.

- Commit (``tnr_cfg_sync``). The ``pclk`` edge that samples the one-cycle
  commit loads the holding register, and the next ``pclk`` edge raises the
  request. The core takes the commit at the third ``clk`` edge after the
  request rose. That edge loads the pending copy, sets CONFIGURED and raises the
  acknowledge, so the commit is taken in the first ``clk`` cycle in which the
  synchronized request reads high.
- APB reset seen by the core (``tnr_cfg_sync``, release 1.1). The ``presetn``
  pin enters a two-flop synchronizer in ``clk`` that has no reset and no gate in
  front of it, as the reset synchronizers do. The core takes a commit, and
  raises its acknowledge, only while that synchronizer reads the pin high. An
  acknowledge that is up falls with the request alone. The synchronizer reads a
  change of the pin from the second ``clk`` edge after it, so the third ``clk``
  edge after ``presetn`` rises is the first that can take a commit, and the
  last edge that can take one after ``presetn`` falls is the second.
- Status (``tnr_status_sync``). After the core logic leaves reset, no snapshot
  is taken for 15 ``clk`` cycles. Counting from the first ``clk`` edge at which
  the core logic is out of reset, the snapshot register is loaded at the 16th
  edge if the returning acknowledge reads low by then, else at the first edge
  after it does, and the request rises at the next edge. The ``pclk`` side shows
  the snapshot from its third edge after the request rose.

The hold-off keeps the snapshot register unchanged while a request that a core
reset dropped can still be taken. The ``pclk`` side can take such a request up
to three ``pclk`` edges after it fell, and one more ``pclk`` period is allowed
for the unknown phase between the clocks, 20 ns at 200 MHz. The request falls
when the core's reset asserts, at least 8 ``clk`` cycles (the minimum length of
``rst_n``) before the core logic leaves it. 8 + 15 = 23 ``clk`` cycles (20.4
ns) is the shortest sum that spans the 20 ns, so 15 is the shortest hold-off.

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
synthesis gave 23,702 cells at four absolute-difference units a column and
about 27,700 estimated at eight, so ``AD_PER_COL`` was set to 8, the value of
its range nearest the plan. Synthesis at eight units gives 30,512 cells, and
the routed layout holds 34,333 placed cells with the clock tree, hold
buffers and repair, without taps and fillers. The planned size is therefore
corrected to about 34,000 placed cells. The design is neither padded nor
cut to the plan. The sign-off ceiling of every level is 68,000 cells, twice the
corrected size.

The outline follows from the synthesized netlist at the floorplan, as shown in
the table below.

=================================  =====================================
Item                               Value
=================================  =====================================
Standard-cell area (synthesized)   4,804 um2
Macro area                         8 x 361.2 + 2 x 1,556.1 = 6,001 um2
Starting utilization               53%
Core area                          (4,804 + 6,001) / 0.53 = 20,388 um2
Core, 1.5:1                        174.8 x 116.6 um
Die (2.16 um margin)               179.1 x 121.0 um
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
bank cluster draws about 6.9 W/mm2 by the plan's estimate, against about 2.5
W/mm2 for the block as a whole (53.1 mW over the die in run r10). M8 and M9
are left to the top. Signals route on M2 to M7 and clocks on M4 to M7.

The grid was checked again at eight units, where the update runs in every
cycle. With the SRAMs counted once, the block draws 53.1 mW at TT on the
workload in run r10 (50.0 mW at four units), of which about 31.6 mW is the
SRAMs' (section 12.2), an estimate on the kit's typical-only model. The
logic's share grew by about 3 mW and the macro clusters still set the grid. With the feed points
that the top's M8 straps give on the new outline (``scripts/power_sources.py``,
integration notes section 1.2), the static drop is 1.48% on VDD and 1.53% on
VSS (run r10), within the block's share of 2.0% of the 3% limit (integration
notes section 1.3), so the pitches stand.

The grid was checked and the drop drawn on sign-off's ``power_mw``, 83.1 mW in
run r10 (80.0 mW at four units). That figure adds the 30 mW that the limits
state for the ten SRAMs (5 mW for each 64x256 and 2.5 mW for each 128x64) to
their Liberty power, so it counts the SRAMs twice, and the drop
figures above are pessimistic. On ``power_mw`` the block's average would read
3.8 W/mm2.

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
from the mean arrival, and setup is repaired at SS and FF together. Hold is
repaired in one session per corner (FF, TT, SS), each with that corner's
libraries and parasitics loaded before the constraints, because the register
that the port budgets count from depends on the corners loaded, and a session
with two corners read port paths about 10 ps better than sign-off does. Only
endpoints under a 5 ps margin are repaired, and every hold buffer whose removal
leaves 5 ps at all three corners is removed again. The ECO stage repeats this on
the routed layout with extracted parasitics. The targets and the results on the
final layout (extracted, one corner a session) are given in the table below.

================================  ===========  ==============  ==============
Item                              Target       SS (ps)         FF (ps)
================================  ===========  ==============  ==============
Insertion, ``clk`` registers      <= 350 ps    185.7 to 209.8  110.2 to 125.2
Skew, ``clk`` registers           <= 80 ps     24.1            15.0
Port registers from the mean      <= 30 ps     15.5            9.0
================================  ===========  ==============  ==============

The figures are those of run r10. The slew at the register clock pins is at
most 60 ps at TT, and was 27.7 ps.
The insertion and skew count the register clock pins only, without the clock
gates and SRAMs, whose clock pins are sinks of the same tree.

11 ECO 1
========

11.1 Change
-----------

Release 1.1 is release 1.0 with ECO 1, which lets the two resets be released in
any order at power-up (section 8.3). The RTL change lies in ``tnr_cfg_sync``: a
two-flop synchronizer of the ``presetn`` pin in ``clk``
(``u_apb_release_sync``), a gate that passes the synchronized request to the
commit take only while that synchronizer reads high, and an acknowledge that
rises only then and, once up, follows the request alone. Every other part of
the block is as released.

The released layout has no spare cells, so the change is made on every layer.
It is made on the released final database, which the released scripts rebuild,
and it touches nothing of that database but fill. The netlist change is given
in the table below. ASAP7's scan flop has only an inverted output, so each
stage's output goes through an inverter, as synthesis does for the other
synchronizers.

=====================  ========================  ===============================================
Cell                   Type                      Connection
=====================  ========================  ===============================================
first stage            ``SDFHx1_ASAP7_75t_R``    D from ``presetn`` after its input buffer
inverter               ``INVx1_ASAP7_75t_R``     first stage to second
second stage           ``SDFHx1_ASAP7_75t_R``    D from the inverter
inverter               ``INVx1_ASAP7_75t_R``     second stage to the gate
gate                   ``AND2x2_ASAP7_75t_R``    synchronized request and synchronizer, to the
                                                 commit take (pending copy's clock gate and
                                                 CONFIGURED)
acknowledge gate       ``AOI21x1_ASAP7_75t_R``   (synchronizer or acknowledge) and request, from
                                                 the three registers' inverted outputs, to the
                                                 acknowledge's next state in place of the request
=====================  ========================  ===============================================

11.2 Placement, clock and scan
------------------------------

Each new cell goes into the fill sites nearest the last stage of the request
synchronizer, in the row's orientation, with its left edge on a fill cell's
edge, so that only its right edge can split a fill cell. The fill that it
covers is removed, and the site it leaves open is filled again after routing.
Both flops are clocked from the nearest leaf buffer that clocks scan flops and
reaches the ``clk`` port through buffers alone, so never from below a clock
gate or from ``pclk``, and take scan enable from the nearest scan flop's net.

The 15 ``clk`` chains hold 547 or 548 flops. Each new flop joins a different
chain of 547 flops, between two neighbours that the placer joined directly and
at least ten flops from either end, where it adds the least wire. All chains
then hold 548 flops but the four that held 547 and took none, and the ports'
first and last flops stay as released.

Setup, hold and the slew, load and fanout limits are judged at FF, TT and SS,
each extracted in a session of its own as in the released flow's last stage.
A miss is repaired by new buffers only, each placed in fill sites in the same
way, and the changed nets are routed again. Equivalence with the patched RTL is
the stage's last step.

11.3 Targets
------------

The ECO is judged against the released final database. Ports, pin shapes,
pin order, outline and placement are kept, as is the clock tree but for its
two new sinks. Its own targets are given in the table below, with the reason
for each bound.

==============  =====  ============================================================
Figure          Bound  Basis
==============  =====  ============================================================
cells_added     24     the six cells of the change and up to six repair buffers,
                       one for each endpoint whose paths the change makes new (the
                       second stage, the two spliced scan inputs, the acknowledge,
                       CONFIGURED and the pending copy's clock gate), each with at
                       most one fill cell for the site it leaves open
cells_removed   103    fill only, and each removed fill cell covers at least one
                       site of a new cell: the change takes 73 sites, and six
                       buffers of up to five sites take 30 more
cells_moved     0      no released cell moves
cells_resized   0      repair adds buffers and sizes no released cell
nets_rerouted   50     about 14 nets that the change touches (the new nets, the
                       request, ``presetn``, the clock leaf, scan enable and two
                       chain links), two for each repair buffer, and neighbours
                       that the router reroutes beside the new cells
==============  =====  ============================================================

12 ECO 2
========

12.1 Change
-----------

Release 1.2 is release 1.1 with ECO 2, a power recovery on the routed 1.1
database. It changes the masters of logic cells in place and nothing else, so
the function, the placement, the wires and the clock tree are those of 1.1. The
RTL and the testbench are 1.1's, and the level's bench patch only adds checks.

The two kinds of change are given in the table below. Both apply to the
combinational logic, and the threshold swap to the hold buffers too.

=========  ===================================================================
Change     Rule
=========  ===================================================================
threshold  SLVT to LVT or LVT to RVT. The kit's twins have the same footprint
           and pins, so no wire changes.
drive      one step down to the next smaller drive of the same function and
           threshold that the flow allows (x1 and up), only where the new
           master is no wider, has the same pin shapes, and the cell is placed
           N or FS. A new master keeps the placement's origin, which for FN and
           S is the cell's right edge, so a narrower cell placed so would move
           and take its pins away from the wires. In the kit only INVx2 to
           INVx1 has the same pin shapes. The site that the narrower cell frees
           is filled again.
=========  ===================================================================

The clock tree (its buffers, gates and nets), the registers, the synchronizer
stages and the inverters between them, the SRAMs, the port drivers (every cell
on a port's net) and the tie cells keep their masters. Hold buffers take no
drive step, because a smaller buffer is faster at their light loads. No cell is
added, removed or moved, and no net is routed again.

The drive steps were first planned more widely, to every smaller drive at the
same origin with its nets routed again. Section 12.6 gives the trials that
narrowed them.

12.2 Where the power goes
-------------------------

The figures below were measured on the 1.1 final database in run r15
(``make LEVEL=tnr_eco1 power-summary``), with the pin activity of the sign-off
workload from the 1.1 sign-off run, the flow's extraction at each corner and
one corner and mode a session. The cells sum to 53.07 mW at TT, as sign-off's
own power step reads them. Sign-off's ``power_mw`` adds the 30 mW that the
limits state for the ten SRAMs, which gives 83.07 mW. The SRAM figures rest on
the kit's typical-only model and are estimates.

Power at TT on the workload is given by group in the table below, in mW. The
shares are of ``power_mw``, the sum that counts the SRAMs twice, since the goal
of section 12.5 is set on it.

====================================  =====  ========  =========  =======  ======  =====
Group                                 Cells  Internal  Switching  Leakage  Total   Share
====================================  =====  ========  =========  =======  ======  =====
clock tree buffers and gates          414    1.677     2.927      0.0021   4.606   5.5%
registers (clock pins and internals)  8474   10.237    1.163      0.0043   11.404  13.7%
combinational logic                   23278  1.646     3.332      0.0046   4.982   6.0%
hold buffers                          1294   0.221     0.167      0.0001   0.388   0.5%
port drivers                          551    0.078     0.052      0.0001   0.130   0.2%
synchronizer inverters                7      0.000     0.000      0.0000   0.000   0.0%
tie cells                             321    0.000     0.000      0.0000   0.000   0.0%
SRAMs, Liberty                        10     30.267    0.000      1.2890   31.556  38.0%
SRAMs, stated in the limits                                                30.000  36.1%
total                                 34349                                83.066  100%
====================================  =====  ========  =========  =======  ======  =====

The SRAMs, the registers, the clock tree and the port drivers take 77.70 mW
(93.5% of ``power_mw``), and an ECO on a frozen tree and placement cannot reach
them. The combinational logic and the hold buffers take 5.37 mW (6.5%). With
the SRAMs counted once, the block draws 53.07 mW, of which the same groups take
47.70 mW (89.9%) and the logic and hold buffers 10.1%.

Leakage by corner is given in the table below, in uW. The SRAMs' typical model
gives them the same leakage at every corner.

====================================  ======  ======  ======
Group                                 SS      TT      FF
====================================  ======  ======  ======
clock tree buffers and gates          21.3    2.1     1.1
registers (clock pins and internals)  48.0    4.3     2.7
combinational logic                   52.4    4.6     2.9
hold buffers                          2.0     0.1     0.1
port drivers                          0.9     0.1     0.0
SRAMs, Liberty                        1289.0  1289.0  1289.0
all cells                             1413.6  1300.3  1295.8
====================================  ======  ======  ======

The standard cells leak 124.6 uW at SS, of which the logic and the hold buffers
take 54.4 uW. The 4,719 logic cells in LVT or SLVT take 30.7 uW of that, and
the 19,853 in RVT 23.7 uW. Every hold buffer is RVT already.

The logic and hold cells are counted by threshold and by drive in the table
below.

=========  =====  =======  =====
Threshold  Cells  Drive    Cells
=========  =====  =======  =====
SLVT       11     x1       16451
LVT        4708   x2       6629
RVT        19853  x3       500
                  x4       930
                  x5       45
                  x6, x6f  14
                  x8       3
=========  =====  =======  =====

Synthesis and repair left most of the logic in RVT, the kit's highest
threshold, and at x1, the smallest drive that the flow allows. 4,719 cells can
change by threshold and 3,357 have a smaller drive, 321 of them both. Of those
3,357, 789 are INVx2, the one master whose smaller drive keeps its pin shapes.

The setup slack of the logic and hold cells at SS in ``func``, as the flow's
extraction reads it, is spread as shown in the table below.

==============  =====
Setup slack ps  Cells
==============  =====
below 47.3      42
47.3 to 60      119
60 to 100       998
100 to 200      7048
200 to 400      9920
400 and more    6445
==============  =====

The hold slack of the same cells at each corner and mode is spread as shown in
the table below.

============  =======  ========  =======  ========  =======  ========
Hold slack    SS func  SS shift  TT func  TT shift  FF func  FF shift
============  =======  ========  =======  ========  =======  ========
below 10 ps   0        0         0        0         182      176
10 to 20      0        0         55       63        1295     1069
20 to 50      275      265       2859     2312      4796     3234
50 to 100     3726     2826      7564     3475      12907    5020
100 and more  20571    21481     14094    18722     5392     15073
worst         21.8     21.6      12.7     12.3      5.3      5.4
============  =======  ========  =======  ========  =======  ========

12.3 Reach
----------

The targets of section 12.5 were set from the estimate in the next paragraph,
which proved too high. Its corrected figures follow it.

As estimated before the first ECO run, a threshold step lowers a cell's
internal power at TT by about 3% and its leakage at SS by 3.5 to 7.7 times, and
a drive step lowers internal power by about 35% (INVx2 to INVx1) and was taken
to halve the input capacitance. The two kinds of change were estimated to save
about 0.3 mW at TT, 0.4% of ``power_mw`` (0.6% of the block's 53.07 mW), which
is less than 2%, so the power goal was set at
what that estimate supported and the main aim is leakage at SS.

The estimate counted 5,170 drive candidates where section 12.2 has 3,357, and
the input capacitance does not halve for the commonest steps (BUFx4 to BUFx3
raises it from 0.54 to 0.63 fF, and XOR2x2 to XOR2x1 from 0.92 to 1.52 fF).
Trying every candidate in the timer at once on the 1.1 database, with no slack
rule, saves 0.157 mW at TT (0.108 mW by threshold, 0.049 mW by drive) and gives
a ``power_mw`` of 82.91 mW, above the goal (design review, section 7, K6). The goal of 82.90 mW is therefore out of reach of this change, and it is
listed as missed (section 12.6). Every candidate at once saves 27.3 uW of
leakage at SS, so the leakage bound needs about 68% of that.

12.4 Rules
----------

The candidates are the cells of section 12.2 that section 12.1 allows to
change. Each candidate is weighed by the power that its new master saves at SS
over its delay, since the slack that a step uses grows with the delay. The
saving is the cell's power times the share that its pair of masters saves,
read by trying the pair on its first cell, and a pair that saves nothing is
dropped. Candidates are taken in that order, all threshold swaps first, in
batches of 250, and each batch is timed at SS in ``func`` with the flow's
extraction. A cell of the batch that breaks a rule there goes back, the lightest
first and one at a time, while its fault stands. Every corner and mode is then
timed with fresh extraction, one a session, with the stage balance in a session
of its own, and every changed cell on a path that breaks a rule there goes back
too, after which all are timed again.

A cell counts as on a path where it is on it, loads one of its nets (its input
capacitance changes the driver's delay), or drives a side input of a cell on it
(the timer gives an output the slowest slew of all its inputs' arcs).

A change stands only where every rule in the table below holds after it.

=============  ===================================================================
Rule           Bound, as the ECO's own timing reads it
=============  ===================================================================
setup          every path through a changed cell keeps 60 ps at SS in ``func``,
               and an endpoint under 60 ps keeps its 1.1 slack. The ECO's timing
               reads 1.1's worst path at 36.1 ps where sign-off reads 47.3 ps,
               so the margin lies 1.5 ps above sign-off's worst in its terms.
stage          no update stage's worst register-to-register delay rises above
               1.1's slowest, as the stage check's way of timing reads it in the
               ECO's tool (725.6 ps; the project's stage check reads 718.7 ps)
hold           no endpoint falls below 1.1's sign-off worst plus 5.2 ps, which
               is 9.7 ps at FF, 17.0 ps at TT and 25.6 ps at SS, in both modes.
               An endpoint that 1.1 leaves below that floor keeps its 1.1 slack.
electrical     slew, capacitance and fanout within their limits at every corner
=============  ===================================================================

An endpoint keeps its slack within 0.05 ps. The stage fails where a miss is
left after three rounds, or where a fault has no changed cell on its path
(seen on a bad input by ``make test-eco2-stage``).
Equivalence with the 1.1 RTL is its last step.

12.5 Targets
------------

Every figure of 1.1 that the change does not aim at is held to 1.1's value or
better: worst setup and hold slack at each corner and mode, TNS 0, clock
insertion, skew and port registers, stage balance, fanout, SLVT share, IR drop
and DRC. The change's own targets were set before the first ECO run and are
given in the table below, with the reason for each bound.

==============  =========  ==========================================================
Figure          Bound      Basis
==============  =========  ==========================================================
power_mw        82.90      1.1's 83.07 mW less about half of the 0.3 mW estimated
                           to be in reach (section 12.3), at TT on the sign-off
                           workload
leakage at SS   1.395 mW   1.1's 1.4136 mW less 18.6 uW, three quarters of what the
                           LVT logic with slack was estimated to save. The
                           standard cells then leak at most 106 uW, 15% below 1.1.
                           Read by the project's leakage check on the final netlist.
cells_added     0          no cell is added
cells_removed   0          no cell is removed, fill aside
cells_moved     0          no cell moves
cells_resized   7755       each candidate changes at most once in master
nets_rerouted   9100       the drive candidates have 8,274 signal pins, one net each
                           at most, and about 10% more for neighbours that the
                           router rips up beside them
==============  =========  ==========================================================

The bound on rerouted nets was set for the first form of the change, in which
the drive steps rerouted the nets of every resized cell. The trials of section
12.6 dropped that form, and the released stage reroutes no net.

12.6 Trials
-----------

Seven trial runs of the stage on the 1.1 final database decided its form. The
figures below are those that each trial printed; the trials' logs were kept in
their build folders only.

=====  ==============================================  ===========================================
Trial  Form                                            Result
=====  ==============================================  ===========================================
r16a   threshold swaps, and drive steps to every       rerouting a resized cell's nets moved its
       smaller drive at the same origin, their nets    neighbours' wires; hold at FF fell to
       routed again                                    -4.2 ps and the stage did not converge
r16b   as r16a, with drive steps kept off paths        faults stayed on paths with no changed
       near the hold floor                             cell. Any rerouted wire changes the clock
                                                       nets' coupling, so the constraints'
                                                       mean-arrival reference register for the
                                                       ports moved (nir_q[27] to ad_q[32], whose
                                                       early latency differs by 1.1 ps) and every
                                                       input port's hold moved by 1.14 ps. No net
                                                       is routed again since
r16c   drive steps only where the wires are kept       first form: INVx2 cells placed FN or S
                                                       stepped down and their pins left the wires
                                                       (290 shorts in extraction, design review
                                                       section 7, K5); second form: faults from
                                                       side inputs' slews that the first tracing
                                                       missed
r16d   section 12.1 and 12.4, batches of 1,000         converged in two rounds; 2,851 cells
                                                       changed (LVT logic 4,708 to 2,233, 440
                                                       INVx2 to INVx1), equivalent to the 1.1 RTL;
                                                       leakage at SS 1.3999 mW, ``power_mw``
                                                       83.00 mW at TT
r16e   as r16d, batches of 250                         3,009 cells changed; leakage at SS
                                                       1.39993 mW, the lowest of the three
r16f   as r16e, each candidate weighed by its saving   leakage at SS 1.39994 mW
       alone, without its delay
r16g   as r16e, with a setup margin of 47.3 ps, the    3,296 cells changed; leakage at SS
       figure of 1.1's worst slack at sign-off         1.39842 mW; at SS 1,685 of 4,649 threshold
                                                       swaps still went back on the margin
=====  ==============================================  ===========================================

The stage keeps the form of r16e. The three orderings of r16d to r16f end within
0.1 uW of each other, so the order does not limit the change. The margin does
only in small part: at 47.3 ps (r16g) the stage saved 1.5 uW more and still
missed the bound by 3.4 uW, because the LVT cells that are left lie on paths
with too little slack at SS for their swap. The margin stays at 60 ps, which
keeps sign-off's worst slack clear of 1.1's. The leakage bound of 1.395 mW and
the power goal of 82.90 mW are missed, and both stand in ``signoff/pending``
with their best figures.

12.7 Status after an APB reset
------------------------------

The status crossing is proved in two-state logic with SymbiYosys (``make
proof-status``; ``formal/tnr_status_reset.sby``, PDR for proofs and bounded
model checking for covers), with the core out of reset, any start state of
both sides and ``presetn`` falling for at least four ``pclk`` edges and then
rising for good. Every ``pclk`` period holds any number of ``clk`` edges in a
range, chosen afresh in each period, and the first stage of each two-flop
synchronizer may keep its old value for one edge whenever its input differs
from it, never at two edges in a row (``formal/tnr_sync_late.sv``, read in
place of ``tnr_sync``). The results on the RTL of releases 1.0 to 1.2, whose
status crossing is the same, are given in the table below, counting edges
after the release.

============  =================  ===========  ===========  =========================
Task          clk edges a pclk   First load   All loads    First load by
              period             by pclk      fresh from
============  =================  ===========  ===========  =========================
ratio1        1 to 6             17th         23rd         10th pclk after 8th clk
ratio3        3 to 6             8th          18th
ratio5        5 to 6             8th          16th
============  =================  ===========  ===========  =========================

No task loads before the sixth ``pclk`` edge, and a cover task reaches the
first load, a stale first load and the bounds. The four-state failure of the
resets runs is therefore pessimism of an unknown held in the handshake loop of
the request and its launch register, not a fault of the design.

The same proof finds one miss (task first_snapshot, ``make
proof-first-snapshot``): from the idle state after both resets, a snapshot
that the core took before ``presetn`` fell, and that was in flight when it
fell, is still the first that STATUS shows after the release, at the sixth
``pclk`` edge after it in the shortest trace. The length of the counterexample
that PDR returns varies from run to run. The miss stands in ``signoff/pending``
for releases 1.0, 1.1 and 1.2 alone, each under its own level. It is fixed in
release 1.3 by ECO 3 (section 13). In 1.3 the first load after an APB reset
comes later than the figures above and follows the bound of section 13.3.

13 ECO 3
========

13.1 Miss
---------

Release 1.2 misses one rule of the interface. After an APB reset alone, with
the core running, STATUS is to read 0 until the next snapshot arrives. The
proof of section 12.7 found that a snapshot that the core took before
``presetn`` fell, and whose request was in flight when it fell, can still be
the first that STATUS loads after the release (task first_snapshot, from the
idle state after both resets). The ``pclk`` side clears its synchronizer and
acknowledge, but the core's request stays up, so the ``pclk`` side takes it
once it leaves reset. In 1.2 only snapshots loaded from the 16th to the 23rd
``pclk`` edge after the release, depending on the clocks, are sure to be
fresh. Software that times a commit
by STARTED right after an APB reset can read a frame count from before the
reset and aim the commit at the wrong frame.

13.2 Change
-----------

Release 1.3 is release 1.2 with ECO 3, a functional ECO on the routed 1.2
database. The core side of the status crossing treats the APB side's reset as
its own. ``tnr_cfg_sync`` brings out the output of its synchronizer of
``presetn`` in ``clk`` (``u_apb_release_sync``, section 8.5), and
``tnr_status_sync`` holds its request and launch register clear and its
hold-off counter at 15 while that synchronizer reads the pin low. Nothing is
launched until the hold-off has run out after the synchronizer reads the
release, so the first snapshot that STATUS loads after an APB reset is one
that the core took after the release.

The rest is kept. The snapshot register has no reset, the commit rule of
section 8.5 is unchanged, and a core reset alone has the outcome of section
8.4. The snapshot register can load once while the synchronizer reads low,
because its load term is not gated, but no request follows that load, and the
next launch loads it again.

In the netlist each of the six registers of the change (``quiet_q[3:0]``,
``launch_q`` and ``req_q`` of ``u_status_sync``) gets one gate in front of its
D pin that forces the value that D takes while the core is in reset. The
registers are scan flops with an inverted output, and synthesis may store a
register inverted, so the forced value is read from the layout itself, with
the core reset's synchronizer set to reset by case analysis. The cells are
given in the table below.

============  ========================  ===============================================
Cell          Type                      Connection
============  ========================  ===============================================
inverter      ``INVx1_ASAP7_75t_R``     synchronizer output to an APB-in-reset net
OR gate       ``OR2x2_ASAP7_75t_R``     D and APB in reset, for a register whose D is 1
                                        in reset
AND gate      ``AND2x2_ASAP7_75t_R``    D and synchronizer output, for a register whose
                                        D is 0 in reset
============  ========================  ===============================================

The synchronizer's output net (``eco1_apb_released``, the output of the
inverter after its second stage) gains the new inverter and AND gates as
loads beside the commit gate of ECO 1. The new cells go into fill sites
nearest their registers, and the changed nets are routed incrementally. Hold is
repaired on the new paths only, at FF, TT and SS, each a session of its own,
with every 1.2 cell held as it is. A repair buffer goes after the branch point,
on the new branch, so the commit gate keeps its 1.2 driver. Its net gains the
new loads and their wire, so the setup and hold slack through the commit gate
are reported beside 1.2's (``make commit-gate``). No register is added. Equivalence with the patched RTL is the stage's last
step.

13.3 Bound
----------

Counting edges after the later release of the two reset pins, the first fresh
snapshot passes the steps given in the table below. The nominal column counts
each two-flop synchronizer at two edges, and the worst column gives each one
edge more, as a metastable first stage can take.

=================================================  ==============  ==============
Step                                               Nominal         Worst
=================================================  ==============  ==============
``presetn`` later, release read in ``clk``         clk edge 2      clk edge 3
``presetn`` later, hold-off run and request up     clk edge 19     clk edge 20
``rst_n`` later, core logic out of reset           clk edge 3      clk edge 4
``rst_n`` later, hold-off run and request up       clk edge 20     clk edge 21
``pclk`` side out of reset after ``presetn``       pclk edge 3     pclk edge 4
request seen in ``pclk``, snapshot loaded          3rd pclk edge   4th pclk edge
                                                   after request   after request
=================================================  ==============  ==============

The request therefore rises by the 20th ``clk`` edge after a ``presetn``
release and by the 21st after a ``rst_n`` release. The ``pclk`` side leaves
reset by its fourth edge after ``presetn`` rises and samples the request from
the next edge on. It loads the snapshot at the second edge after the first
edge that samples the request high, which is the third ``pclk`` edge after the
request rises, or the fourth with an extra edge. STATUS therefore shows a
snapshot that the core took after the later release by the later of the
fourth ``pclk`` edge after the 21st ``clk`` edge and the eighth ``pclk`` edge
after the release. The second term governs where the request rises before the
``pclk`` side has left reset, which can happen at the operating clocks.

The worst case over the clock range of section 8.1, with each period chosen
afresh, is the 24th ``pclk`` edge after an APB reset alone and the 25th after
both resets, where every period holds one ``clk`` edge. At the operating clocks,
45 ``clk`` edges fall in 8 ``pclk`` periods, so periods of 5 and 6 edges
alternate, the 21st ``clk`` edge comes by 18.7 ns and the snapshot by the 8th
``pclk`` edge (40 ns). The proof of section 13.7 shows each of these figures and
shows that one edge less fails.

The bound holds after an APB reset alone, after both resets in either order,
and at power-up with ``rst_n`` released first as section 8.3 allows. After both
resets at the operating clocks, STATUS shows the values of 1.2, since no commit
is taken while ``presetn`` is low and the first snapshot is loaded before a
commit written after the release can reach the core. Where ``clk`` is much
slower, such a commit can reach the core first, and the first snapshot then
shows CONFIGURED set. With ``rst_n`` released 40 ``pclk`` periods before
``presetn``, 1.2 shows STATUS about six ``pclk`` edges after ``presetn`` rises,
and 1.3 about 8 at the operating clocks and 22 where the clocks are equal.

13.4 Resets in release 1.3
--------------------------

The outcomes of section 8.4 hold in release 1.3 with the changes in the table
below.

=================  ===============================================================================
Reset              Status in release 1.3
=================  ===============================================================================
presetn alone      STATUS reads 0 from the fourth ``pclk`` edge of the reset (the fifth with an
                   extra synchronizer edge) until the first fresh snapshot, which the core took after the release and which arrives by the bound
                   of section 13.3. A request in flight when the core's synchronizer reads the pin
                   low is dropped.
rst_n alone        as in 1.2: STATUS keeps its last value until the first snapshot after the
                   hold-off
both, power-up     as in 1.2, with the first snapshot by the bound counted from the later release
=================  ===============================================================================

A pulse on ``presetn`` shorter than its minimum length is outside the
specification. If the ``pclk`` side does not sample it, STATUS keeps its value,
and a request that the core drops may still be taken by the ``pclk`` side up to
three ``pclk`` edges after it fell. The core side restarts its hold-off at the
same time, so the next snapshot follows 16 ``clk`` edges (14.2 ns) after the
synchronizer reads the pin high again, which can fall inside those three edges.
STATUS may then show, for one snapshot, a value whose fields mix the snapshot in
flight and the next one, and the core can load its next snapshot while its
acknowledge synchronizer still reads the dropped request's acknowledge high,
which breaks the simulation assertion ``a_request_idle`` of ``tnr_status_sync``.
That request is then up for one ``clk`` cycle only and can be missed by the
``pclk`` side. The following snapshot, within the lag bound of the interface,
is whole. If the ``pclk`` side samples the pulse for fewer than its minimum
cycles, STATUS may read 0, its last value, or 0 followed by the snapshot in
flight, until the next snapshot. A test of such pulses must expect both
effects.

13.5 Frozen figures
-------------------

The ECO is judged against the 1.2 final database. Ports, pin shapes, pin order,
outline, placement and the clock tree are kept, with no exception, since no
register is added. The logic is kept but for the next-state logic of the six
registers of the change, which sign-off's logic item names by register and
which the sign-off configuration excepts by name with its reason. That item
compares next-state logic, so the synchronizer's output net, which gains loads,
and the configuration unit's new output show no change there, and they are not
listed, since an exception that matches no change fails. If a register had proved
needed, it would have been a scan flop on the nearest ``clk`` chain of 547
flops, clocked from the nearest leaf buffer, with its leaf net an excepted
clock-tree change and insertion, skew and the port registers measured against
1.2.

13.6 Targets
------------

Every figure of 1.2 is held to its 1.2 value or better: setup and hold slack at
each corner and mode, TNS 0, clock insertion, skew and port registers, stage
balance, fanout, SLVT share, IR drop, DRC and the scan chains (16 chains of 546
to 548 flops, as in 1.2). The commit gate's setup and hold slack are reported
beside 1.2's. Power at TT on the workload and leakage at SS are reported beside
1.2's and may rise only by the new cells' own share. The change's own targets
were set before the first ECO run and are given in the table below, with the
reason for each bound.

==============  ==========  ==========================================================
Figure          Bound       Basis
==============  ==========  ==========================================================
cells_added     19          the seven cells of the change and up to two hold-delay
                            cells on each of the six new paths, from a synchronizer
                            output to a register of the same clock, fill aside
cells_removed   0           fill only, which sign-off does not count (ECO 1's 37
                            removed fill cells read as 0 in run r13)
cells_moved     0           no 1.2 cell moves
cells_resized   0           repair adds buffers and sizes no 1.2 cell
nets_rerouted   50          14 nets that the change touches (seven new, six D nets
                            and the synchronizer's output), two for each repair
                            buffer, and neighbours that the router reroutes beside
                            the new cells, as in ECO 1 (15 rerouted for 14 touched)
power_mw        83.01       1.2's 83.0005 mW plus 0.01 mW for the new cells, which
                            switch with the snapshots' launch and request only
leakage at SS   1.3995 mW   1.2's 1.3992 mW, as the project's leakage check read
                            it in run r18 on the 1.2 sign-off workload, plus
                            0.3 uW for up to 19 new cells, read by the same check
==============  ==========  ==========================================================

13.7 Proof
----------

The status proof of section 12.7 runs on 1.3's RTL with the ``clk``
synchronizer of ``presetn`` beside the unit, as ``tnr_cfg_sync`` holds it, and
with the same clock and synchronizer model. Its tasks are given in the table
below. Each proof task starts from any state of both sides, and ``rst_n`` is
pulsed for at least its minimum length where the task says so, released before
or after ``presetn``.

===============  ==================================  ================================================
Task             Clocks                              Shows
===============  ==================================  ================================================
first_snapshot   5 or 6 ``clk`` edges a period       from the idle state after both resets, the first
                                                     snapshot loaded after an APB reset is fresh
apb_reset        1 to 6 ``clk`` edges a period       APB reset alone: first load fresh, STATUS 0 until
                                                     it, request by ``clk`` edge 20, load by the bound
                                                     of section 13.3 and by ``pclk`` edge 24, never
                                                     before ``pclk`` edge 6
both_resets      1 to 6 ``clk`` edges a period       both resets in either order: the same, with the
                                                     request by ``clk`` edge 21 and the load by
                                                     ``pclk`` edge 25; the unit's ``a_request_idle``
                                                     holds
operating        45 ``clk`` edges in 8 periods, any  load fresh by ``pclk`` edge 8, never before 6
                 phase
low_snapshot     1 to 6 ``clk`` edges a period       both resets: no request follows a snapshot loaded
                                                     while the synchronizer read ``presetn`` low
                                                     (section 13.2)
low_power_up     1 to 6 ``clk`` edges a period       the same, from power-up with both pins low
four covers      one ``clk`` edge a period, the      each figure above is reached (cover_bound,
                 operating ratio, and six edges a    cover_resets, cover_operating, cover_floor)
                 period
===============  ==================================  ================================================

Each figure fails with one edge less. The proof leaves out ``pclk`` starting
late, a second reset, pulses shorter than the minimum, more than six ``clk``
edges in a period and the commit crossing, which only its synchronizer of
``presetn`` stands for. A core reset alone after an APB reset keeps 1.2's
outcome: its first load can be the snapshot of a request that the core dropped
between the two releases, as section 8.4 allows.
