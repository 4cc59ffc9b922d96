==========================================
Astilbe-TNR Verification
==========================================

------------------------------------------
Test plan
------------------------------------------

1 Testbench
===========

The block is verified at its ports by one self-checking testbench,
``tb/tnr_tb.sv``, against a bit-exact reference model written from the
specification and the interface document. Nothing inside ``dut`` is read.

The reference model, ``model/tnr_model.py``, takes a frame as the block sees
it: the configuration snapshot, 64 pixels and 14 window beats per block, and 56
history beats per column. It runs the motion search with its tie rule, reads the
compensated history with x clamped into the frame, and applies the update
arithmetic with every saturation, the flags and the rule for history with VALID
clear. It also holds the register write rules (a of 0 stores 1, frame sizes
clamped to 1..480 and 1..270) and the memory fabric's edge replication.

The generator, ``tests/cases/gen_cases.py``, builds each run's pictures, feeds
them through the fabric and the model, and writes the vectors read by
``$readmemh``. Every file starts with a line that names its generator. The
history of a frame is the model's output of the frame before, and its windows
are the search bytes of that output. The first frame of a sequence gets history
with VALID clear (random other bits, or all zeros in the workload) and windows
from the scene one time step earlier. The files of a run are listed below.

==================  ======  =====================================================
File                Width   Contents, one line each
==================  ======  =====================================================
RUN.frames.hex      32      16 words a frame: size, written and stored register
                            values, sequence number, commit flag; a zero record ends
RUN.pix.hex         46      pixels in block order
RUN.win.hex         192     window beats, 14 a block
RUN.hist.hex        128     history beats, 56 a column
RUN.out.hex         64      expected output words
RUN.blocks.hex      32      expected winner of each block (for messages only)
==================  ======  =====================================================

The vectors are rebuilt by ``python3 tests/cases/gen_cases.py``. They take
about 3.1 MB in all, half of it for the search run.

2 Sources and fabric model
==========================

The three sources run on their own. Each offers the next beat of its stream
once the run has opened the beat's frame, and drives random data while valid
is low. The fabric offers the window and history of block (bx, by) of a frame
only after the previous frame's blocks in rows by-1 to by+1 and columns bx-1 to
bx+1 (clamped to that frame's size) have been output, because it builds them
from that output. A frame is opened after the frame before it has taken its
first beat, and after the commit of its own configuration where that changes.
Stalls and pauses are set per run.

The APB master waits for ``pready`` for at most 24 cycles of ``pclk`` and
checks ``pslverr`` on every transfer. ``clk`` has the period given by
``+period_ns`` (0.889 ns by default) and ``pclk`` runs at 5 ns.

3 Checks
========

The checks below run in every cycle of every run. A failed check prints the
cycle and the values seen, and the run ends with ``BENCH FAIL`` and the first
reason. ``BENCH PASS`` is printed as the last line only when no check failed.

=================================================  ===========================================  ============
Check                                              Rule                                         Source
=================================================  ===========================================  ============
Output words                                       every word equal to the model, bit for bit;  spec 5, 6
                                                   the message names frame, block, pixel,
                                                   differing fields and the expected winner
No unexpected word                                 no ``out_valid`` beyond the expected words   interface 2.2
Output runs                                        ``out_valid`` high for exactly 64 cycles     interface 2.2
In-block ready                                     ``in_ready`` high from a block's first to    spec 4.3,
                                                   its 64th pixel                               interface 3.1
Input buffer free                                  a pixel or window beat of block k only       spec 4.3, 4.4
                                                   after block k-3's last word
History bank free                                  the first beat of column k only after block  spec 4.5
                                                   k-4 (k-5 at a row end) has 40 of 64 words
                                                   out, that is its last read issued (L = 18)
Reset                                              no ready or ``out_valid`` from the fourth     spec 8.2,
                                                   ``clk`` edge after ``rst_n`` falls, and no    interface 5
                                                   ``pready`` or ``pslverr`` from the fourth
                                                   ``pclk`` edge after ``presetn`` falls
Not configured                                     every ready and ``out_valid`` low after a     spec 7.3
                                                   core reset until software writes COMMIT
APB bounded                                        ``pready`` within 24 ``pclk`` cycles         spec 7.1
Progress                                           no run goes 4000 cycles without a beat or    spec 4.2
                                                   word while work is owed, and no run lasts
                                                   past 400 us
STATUS at the end                                  CONFIGURED 1, BUSY 0, IDLE 1 and FRAMES      interface 4
                                                   equal to the frames output since the last
                                                   core reset
=================================================  ===========================================  ============

The history check allows 6 cycles beyond the 18-cycle latency, because the
ports show only when a word leaves and not when its read was issued.

4 Runs
======

A run is chosen by ``+test=NAME``. ``+seed=N`` seeds the bench's own random
stalls and reset points. The ``bench`` section of ``design.json`` makes twelve
runs of ten kinds, stalls and resets each with two seeds. The runs are
given in the table below, with the review cases of the design review that each
one covers.

=========  ===============================================================  ================  ===========
Run        Stimulus and checks beyond those of section 3                    Specification     Review
=========  ===============================================================  ================  ===========
workload   three frames of 6 x 3 blocks, every source always valid, at the  4.1, 4.2, 4.6     F1, F2, L1
           SDC period; prints ``FIGURE block_cycles N``, the longest
           interval between the first words of consecutive blocks, and
           requires every interval to be equal; STATUS in traffic shows
           IDLE 0
stalls     4 x 3 frames with ``in_valid`` dropped for 1 to 3 cycles before  4.3, 7.2          F1, F3
           pixel 61, 62, 63 or 64 of each block while the input is full,
           then random stalls on every port (30, 40 and 25 percent), then
           two 1 x 3 frames after a commit
drain      one 3 x 2 frame then nothing, until every word is out, and       4.2,              F4
           STATUS then shows FRAMES 1 and IDLE 1; later a frame after a     interface 4
           2500-cycle gap, checked to find the frame before it fully
           output when its first pixel is offered; then a frame whose
           pixels start 700 cycles after its fabric beats
small      three 2 x 2 frames, two 1 x 1, one 2 x 1 and one 1 x 2, each     4.2               R1
           next frame's first window waiting for the previous frame's last
           block
commit     a commit replaced by a second before the first frame; a commit   7.1, 7.2,         F5, R3
           in the last block row of a 4 x 2 frame changing c, both          interface 3
           thresholds and the size to 1 x 3, followed at once by a THRESH
           write that must end with ``pslverr``; registers read back
           unchanged; both frames after it use the new configuration
resets     ``rst_n`` alone (8 cycles) in mid-frame: registers unchanged,    8.2 to 8.5, 7.3   F6, L3, L4,
           CONFIGURED clears, beats offered in the first cycle after                          R4
           release are not taken before a new commit; ``presetn`` alone (4
           cycles) inside a read and again with a read set up in the first
           ``pclk`` cycle after release, reset values read back and
           traffic still bit-exact; both resets together; ``rst_n`` at a
           random point of a commit crossing, ``presetn`` at a random
           point of another; every reset at its minimum length from a
           random start state (``+verilator+rand+reset+2``)
corners    power-up with ``presetn`` released first and ``rst_n`` released  5.1, 6, 7.3,      L1, L2
           eight times, once in each eighth of the ``pclk`` period, each    8.5,
           time pulled low again after 5 cycles, before the core can send   interface 4
           a status snapshot; STATUS is read throughout and must show
           CONFIGURED 0 and FRAMES 0; then the
           register map with reset values, refused writes to STATUS and
           unmapped addresses, reads of unmapped addresses, stored values
           of oversize, zero and all-ones writes, COMMIT of 0; search ties
           at periodic pictures (tie broken by abs(dx) + abs(dy), by dy
           and by dx, and all offsets equal); K = 1024 with a written as 0
           and b = 0; K = 0 from P = 0 and c = 0; R, Q and Pp saturated;
           thresholds at a winning SAD and at 0, with 10 percent of the
           history VALID clear; two 1 x 1 frames from a FRAME write of 0;
           over a flat window, c = 255 and d chosen at each pixel so that
           c d^2 + 256 P falls just below or at a power of two from 2^20
           to 2^27
bankhold   two 7 x 2 frames with the pixel source paused 3000 and 2000      4.5               R2
           cycles in mid-row and at a row end, a window pause and a
           history pause, while the other sources run on
apbbusy    ``rst_n`` held low while software writes the configuration and   7.1, 8.4          R5
           COMMIT: BUSY reads 1, a THRESH write, a NOISE_A write and a
           second COMMIT end with ``pslverr`` in bounded time, nothing
           changes; on release the pending request is taken and two frames
           run bit-exact
search     three 12 x 10 frames of random texture. In the first two every   5.1, 5.2, 6.2,
           one of the 119 offsets wins alone at some block, whose current   6.4
           bytes are cut from its window at that offset and moved by a few
           steps in both directions: SAD 0 or 1 against ``sad_thr`` = 0
           with history VALID clear, then SAD 37 or 38 against 37 with the
           winner choosing the history read. The third frame holds exact
           ties that fall to each rule of the key (abs(dx) + abs(dy), dy
           in one column and across columns, dx) and near ties, where the
           offset that the key prefers costs 1 or 2 more and loses
=========  ===============================================================  ================  ===========

Review cases F7, F8, L5 and L6 concern timing, the clock tree and the power
grid, and are left to the flow's own checks.

5 Readings of the specification
===============================

Where the specification leaves a choice, the bench takes the reading below.

- The window of a frame carries the search bytes of the history that the
  fabric sends with it, which is the block's output of the frame before.
- When the frame size changes, the fabric's previous frame is cut or extended
  by edge replication to the new size, and the fabric waits on the previous
  frame's own blocks (clamped to its size).
- FRAMES counts frames output since the last core reset, so it reads 0 after
  ``rst_n``.
- The output of a pixel whose history word has VALID clear equals the current
  pixel whatever the other bits of that word hold, so the first frame of each
  sequence sends random bits there.
- Addresses other than the six registers are unmapped, including 0x018 to
  0xFFC.
- A reset's "third clock edge" is counted from the first rising edge after the
  pin falls, so a handshake may still complete at the first three edges.
- From power-up until the first commit, STATUS shows either 0 or a snapshot of
  the core in reset (CONFIGURED 0, IDLE 1, FRAMES 0). The unset contents of the
  status crossing are never shown.
- ``rst_n`` has no minimum high time, so it may be released and pulled low
  again before the core has sent its first status snapshot.

6 Results
=========

The runs were last made on the RTL in Verilator 5.046 (``--binary --timing``),
from a zero start, from all ones (``+verilator+rand+reset+1``) and from a random
start state (``+verilator+rand+reset+2``, seeds 1 to 3), and in the four-state
simulator. Every run passed in each, as the table below shows. The twelve runs
of ``design.json`` take 1.9 s together in Verilator.

=========  ==========  ==========  ==========  ==============================================
Run        Zero start  Random      Four-state  Note
=========  ==========  ==========  ==========  ==============================================
workload   pass        pass        pass        ``FIGURE block_cycles 112``, every interval 112
stalls     pass        pass        pass        seeds 1 to 5 from a zero start
drain      pass        pass        pass
small      pass        pass        pass
commit     pass        pass        pass
resets     pass        pass        pass        seeds 1 and 2
corners    pass        pass        pass
bankhold   pass        pass        pass        refill up to 4 columns ahead of the output
apbbusy    pass        pass        pass
search     pass        pass        pass        0.8 s, the longest run
=========  ==========  ==========  ==========  ==============================================

The bench was also seen to fail on bad inputs: a flipped bit in an expected
word, ``in_ready`` dropped for one cycle inside a block, ``win_ready`` forced
high during reset, a 65-cycle output run and ``in_ready`` forced high with the
input buffers full each end the run with ``BENCH FAIL`` and the right reason.

6.1 Mutants
-----------

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in its
control logic. Its score before and after the search run, the power-up STATUS
reads and the c d^2 sweep were added is given in the table below.

=========  ===========  ===========  =====
Draw       Before       After        Bar
=========  ===========  ===========  =====
all        23 of 30     28 of 30     26
control    17 of 20     18 of 20     14
=========  ===========  ===========  =====

Before, the bench never made column dx = -4 or dx = +8 win with a SAD close to
``sad_thr``, nor dx = +1 win with a negative dy, so a wrong half-row sum, a wrong
current byte, a column best that never updates and a wrong dy in the pick all
passed. The search run now catches each of them. The STATUS reads at power-up
catch a status request raised with the unset data of the crossing. The c d^2
sweep of the corners run catches a wrong propagate term in the upper part of the
c d^2 + 256 P adder, which shows only when bit 27 of the sum is set alone above
bit 19, so that Pp must saturate on that bit.

The survivors left are given in the table below, with the reason each is hard
to catch at the ports.

====================================  ================================================
Mutant                                Why it survives
====================================  ================================================
``tnr_status_sync``, bit 1 of the     The hold-off after a core reset ends after 7
hold-off counter stuck at 0           cycles instead of 15. The first status snapshot
                                      after ``rst_n`` then arrives up to 8 ``clk``
                                      cycles sooner, inside the lag that the interface
                                      allows, and every value shown is still a
                                      snapshot of the core.
``tnr_cfg_sync``, take on             The core takes a commit one ``clk`` cycle after
``req & ack`` instead of              the request arrives. No latency of the commit
``req & ~ack``                        crossing is specified, so the ports cannot tell.
                                      The one other difference is a request seen for a
                                      single cycle as the core leaves reset, which the
                                      ports cannot place against the release.
``tnr_search``, bank 0 entry load     Each entry of the current-NIR bank also reloads
enable stuck at 1                     while it fills. The bank is read only by the
                                      search of a complete block and is refilled only
                                      after that search, so no output changes.
``tnr_search_pick``, result gate      The winner registers load in every cycle. The
SE stuck at 1                         pick tree holds its result between searches and
                                      the update samples it once, at its start, so no
                                      output changes.
====================================  ================================================

7 Not covered
=============

The scan ports are held idle (``scan_en`` low) and ``scan_out`` is not checked.
``out_data`` and ``prdata`` are not checked outside valid and ready cycles,
because the interface leaves them free there. The fifth-frame limit of
specification 7.2 is not reached by any run. Frame sizes above 12 blocks wide or
10 blocks high are not played, so the largest sizes are checked only as stored
register values.
