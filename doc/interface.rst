==========================================
Astilbe-TNR Interface
==========================================

1 Ports
=======

Every port belongs to one clock and one edge of the outline. Every input is
captured in a register at its pin and every output comes from a register at its
pin. The one exception is ``in_valid``, which also enters the next value of
``in_ready`` straight from the pin (section 3.1).

===============  =====  =====  ==========  ========================================
Port             Dir    Width  Clock       Function
===============  =====  =====  ==========  ========================================
clk              in     1                  core clock, 1.125 GHz
rst_n            in     1      async       core reset, active low
pclk             in     1                  APB clock, 200 MHz
presetn          in     1      async       APB reset, active low
in_valid         in     1      clk         block input beat valid
in_ready         out    1      clk         block input beat accepted
in_pixel         in     46     clk         pixel, R 11:0, G 23:12, B 35:24, NIR 45:36
win_valid        in     1      clk         window beat valid
win_ready        out    1      clk         window beat accepted
win_data         in     192    clk         24 search bytes of one window row
hist_valid       in     1      clk         history beat valid
hist_ready       out    1      clk         history beat accepted
hist_data        in     128    clk         two history words, order in section 2.4
out_valid        out    1      clk         output word valid
out_data         out    64     clk         updated history word
psel             in     1      pclk        APB select
penable          in     1      pclk        APB enable
pwrite           in     1      pclk        APB write
paddr            in     12     pclk        APB byte address
pwdata           in     32     pclk        APB write data
prdata           out    32     pclk        APB read data
pready           out    1      pclk        APB ready
pslverr          out    1      pclk        APB error
scan_en          in     1      clk, pclk   scan shift enable
scan_in          in     16     clk, pclk   scan chain inputs
scan_out         out    16     clk, pclk   scan chain outputs
===============  =====  =====  ==========  ========================================

The port groups sit on the outline's edges as follows: block input on the west,
window and history refill on the south, output on the east, and APB, clocks,
resets and test on the north.

2 Transfers
===========

2.1 Valid and ready
-------------------

On the block input, the window input and the history input a beat transfers at
a rising edge of ``clk`` where both valid and ready are high. The source may
raise or drop valid at any cycle and must hold the data stable only in the
cycle of the transfer. Ready never depends combinationally on valid.

2.2 Output
----------

A block's 64 words come in 64 consecutive cycles with ``out_valid`` high, one
word a cycle in raster order of the block's pixels, unless a core reset cuts
the block. Consecutive blocks may follow with no gap, so ``out_valid`` can stay
high across blocks. There is no back-pressure. The first word of a block follows its slot's
start by 18 cycles.

2.3 APB
-------

The APB slave follows the AMBA APB protocol with ``pready`` and ``pslverr``.
Because the inputs are registered, every transfer takes one wait state: the
setup cycle, one access cycle with ``pready`` low, and one with ``pready`` high.
The exception is the first transfer after an APB reset, whose ``pready`` can
wait until the sixth ``pclk`` edge after ``presetn`` rises, or the seventh
where the reset synchronizer takes an extra edge (specification, section 8.4).
``prdata`` and ``pslverr`` are valid in the cycle with ``pready`` high.

2.4 History beats
-----------------

A frame of N = width x height blocks has N history block columns, numbered in
block raster order (column g = width x by + bx). Each column holds 112 words,
word w = 8r + c for row r = 0 to 13 (block row -3 to +10) and pixel column c = 0
to 7. The fabric sends a frame as N + 1 steps of 56 beats, step j = 0 to N,
beat m = 0 to 55, laid out as shown in the table below.

=======  ===========================================  ===================================
Bits     Contents of beat m of step j                 Step 0 / step N
=======  ===========================================  ===================================
63:0     word 56 + m of column j - 1                  ignored in step 0 (send 0)
127:64   word m of column j                           ignored in step N (send 0)
=======  ===========================================  ===================================

Steps and beats are sent in order, so the frame's beats run j = 0, m = 0 to 55,
then j = 1, and so on. A frame's last step never carries the next frame's
column 0, which comes in the next frame's step 0. A row change needs no extra
step, because the column numbering runs across rows.

3 Ordering and conflicts
========================

Requests can meet on one address or resource in the cases below. The outcome
of each is fixed.

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
Pixel offered with no input buffer free          Not accepted. ``in_ready`` falls after a block's 64th pixel when
                                                 the next block's input buffer or current-NIR bank is not free,
                                                 or the block's window is not complete, and rises once they are.
Window beat offered after the block's 14th       Not accepted until the block's 64th pixel is in and the next
                                                 block's input buffer and window buffer are free.
History step whose bank is not yet free          Not accepted. Once the previous step has 55 beats in, ``hist_ready``
                                                 is low in every other cycle until its 56th transfers, and then
                                                 stays low until the bank is released (specification, section 4.5).
Refill against compensated read                  Never on one bank: a bank is written only when free, and freed only
                                                 after the last read of the last block that uses it.
Configuration write while BUSY                   Completes with ``pslverr``. No register changes.
COMMIT write while BUSY                          Completes with ``pslverr``. No commit is started.
Commit during a frame                            Applies from the next frame whose first beat comes later.
Two commits before a frame starts                The later one applies, to the whole frame.
Write of 0 to ``a``                              Stores 1.
Frame width or height of 0                       Stores 1.
Frame width above 480 or height above 270        Stores 480 or 270.
Write to a read-only or unmapped address         Completes with ``pslverr``. No register changes.
Read of an unmapped address                      Returns 0 with ``pslverr``.
Beat offered while not configured                Not accepted: every ready is low until a commit reaches the core.
A fifth frame in flight                          Its first beat waits until the oldest frame's last word is out.
==============================================  ===============================================================

3.1 Input ready
---------------

``in_ready`` is a register. Its next value counts the beat that ``in_valid`` and
``in_ready`` transfer in the current cycle, so ``in_ready`` never falls inside a
block, a core reset aside. At a block boundary it stays high when the next block
can be received at once, and otherwise falls after the block's 64th pixel
(specification, section 4.3, gives the exact rule). A sustained source then
transfers one pixel every cycle. The other ready outputs are plain registers,
whose exact cycles section 4.4 and 4.5 of the specification give.

4 Registers
===========

The register file sits on ``pclk``. Addresses are byte offsets, and every
register is 32 bits wide. Bits not listed read 0 and ignore writes.

=======  ===========  ======  =========================================================
Offset   Name         Access  Contents
=======  ===========  ======  =========================================================
0x000    CTRL         W       bit 0 COMMIT: write 1 to send the configuration to the core
0x004    STATUS       R       bit 0 CONFIGURED, bit 1 BUSY, bit 2 IDLE, 15:8 STARTED, 31:16 FRAMES
0x008    FRAME        RW      8:0 width in blocks, 24:16 height in blocks
0x00C    NOISE_A      RW      11:0 a
0x010    NOISE_BC     RW      7:0 b, 15:8 c
0x014    THRESH       RW      9:0 d_thr, 29:16 sad_thr
=======  ===========  ======  =========================================================

CTRL reads 0. A write of 0 to COMMIT does nothing and completes without error.

The reset values are given in the table below.

===========  ===================  ================================================
Register     Reset value          Meaning
===========  ===================  ================================================
FRAME        0x010E_01E0          480 x 270 blocks
NOISE_A      0x0000_0010          a = 16
NOISE_BC     0x0000_4020          b = 32, c = 64
THRESH       0x3FFF_03FF          d_thr = 1023, sad_thr = 16383, nothing forced
===========  ===================  ================================================

The core's pending copy has the same defaults after a core reset.

STATUS fields are shown in the table below.

===========  =================================================================
Field        Meaning
===========  =================================================================
CONFIGURED   the core has taken a commit since its last reset
BUSY         a commit is in flight; configuration writes are refused
IDLE         no block is in flight and no beat of a new block has been taken
STARTED      count of frames that have taken their configuration snapshot at their first beat since the core's last reset, modulo 256
FRAMES       count of frames whose last word has been output since the core's last reset, modulo 65,536
===========  =================================================================

CONFIGURED, IDLE, STARTED and FRAMES come from the core's last status snapshot,
which lags the core by at most nine periods of ``pclk`` and eight of ``clk``,
about 11 ``pclk`` periods at the nominal clocks: a change that just misses a
snapshot waits for the previous four-phase handshake to finish and for its own
to reach ``pclk``, each synchronizer taking up to three edges. IDLE clears in
the ``clk`` cycle after a frame's first beat transfers, and STARTED counts the
frame one ``clk`` cycle later, so one snapshot can show IDLE clear while
STARTED does not yet count the new frame.

After an APB reset alone, in release 1.3, these fields read 0 from the fourth
``pclk`` edge of the reset until the first snapshot that the core took after the
release arrives. It arrives by the later of the fourth ``pclk`` edge after the
21st ``clk`` edge and the eighth ``pclk`` edge after ``presetn`` rises. That is
at most the 8th ``pclk`` edge (40 ns) at the operating clocks, and at most the
24th (25th after both resets) over the clock range of section 5, where every
``pclk`` period holds one ``clk`` edge. After both resets, and at power-up in
either release order, the same bound counts from the later release. After a core
reset alone the fields keep their last values until the next snapshot. Releases
1.0 to 1.2 can show one snapshot that the core took before ``presetn`` fell as
the first after an APB reset, and their fields are fresh only from the 16th to
the 23rd ``pclk`` edge after the release, depending on the clocks
(specification, sections 12.7 and 13).

A commit applies to the first frame whose first beat on any port comes after the
core took the commit, and a first beat at the ``clk`` edge that takes the commit
counts as after it (specification, section 7.2). Software that runs frames back
to back aims a commit at frame F + 1 by writing it once STARTED shows that frame
F has started, and early enough to reach the core before frame F + 1's first
beat. The fabric sends a frame's first history step up to three steps (about
three slots) before the previous frame's last output word.

5 Resets
========

Every figure and rule of this document holds for clocks that give every
``pclk`` period from 1 to 6 ``clk`` edges, so ``pclk`` is never faster than
``clk`` (specification, section 8.1). The operating clocks give 5 or 6.

The reset behaviour and the minimum lengths are specified in the specification,
section 8. In short, ``rst_n`` must be held low for at least 8 cycles of ``clk``
and ``presetn`` for at least 4 cycles of ``pclk``, with the clock of each
running. At power-up both are asserted, ``clk`` runs through the minimum length
of ``rst_n`` before ``presetn`` is released, and ``pclk`` through the minimum
length of ``presetn``, so ``pclk`` may start late. In release 1.1 the two resets
can then be released in any order and at any phase. Release 1.0 also needs
``rst_n`` released no earlier than ``presetn``.

The core takes a commit only while its own synchronizer of ``presetn`` reads
the pin high (release 1.1), so the first ``clk`` edge that can take a commit is
the third after ``presetn`` rises (specification, section 8.5). The outcome of
each reset alone and of both, for each release, is given in the specification,
section 8.4.
Every handshake output (``in_ready``, ``win_ready``, ``hist_ready``,
``out_valid``, ``pready``, ``pslverr``) is low from the third clock edge after
its domain's reset pin falls until the reset has been released, and the logic
behind it is reset one edge later, so no transfer completes into logic that is
in reset.
