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
Three unit testbenches check the cycles that the ports do not show, the status
hold-off, the commit take and the search's row hold, each on its own unit
(section 4.2).

The reference model, ``model/tnr_model.py``, takes a frame as the block sees
it: the configuration snapshot, 64 pixels and 14 window beats per block, and the
frame's history beats, N + 1 steps of 56. The beat order of the interface
(section 2.4) is built and read back in one place, the model's two history step
functions, which the generator uses for the stimulus and the model for its own
reads. The model runs the motion search with its tie rule, reads the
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
from the scene one time step earlier. The wide run is an exception: its only
frame gets an earlier picture of the scene as history, with VALID set and a
random P, so that the full update arithmetic runs across 480 blocks. The first
six frames of the small run are another: each is a sequence of one block, with
an earlier picture as history (VALID set, P from 64 to 1023) and as window, so
that the fabric can send them without waiting for any output. The files of a
run are listed below.

==================  ======  =====================================================
File                Width   Contents, one line each
==================  ======  =====================================================
RUN.frames.hex      32      16 words a frame: size, written and stored register
                            values, sequence number, commit flag; a zero record ends
RUN.pix.hex         46      pixels in block order
RUN.win.hex         192     window beats, 14 a block
RUN.hist.hex        128     history beats, N + 1 steps of 56 a frame
RUN.out.hex         64      expected output words
RUN.blocks.hex      32      expected winner of each block (for messages only)
==================  ======  =====================================================

The vectors are rebuilt by ``python3 tests/cases/gen_cases.py`` in about 11 s.
They take about 7.8 MB in all, 4.3 MB of it for the wide run.

2 Sources and fabric model
==========================

The three sources run on their own. Each offers the next beat of its stream
once the run has opened the beat's frame, and drives random data while valid
is low. The fabric offers the window of block (bx, by) of a frame only after
the previous frame's blocks in rows by-1 to by+1 and columns bx-1 to bx+1
(clamped to that frame's size) have been output, because it builds them from
that output. History step j carries columns j-1 and j, so it is offered only
when the fabric could build both. Stalls and pauses are set per run. A run
can hold a frame's first window until a given number of cycles after the
frame's first pixel, and can hold the pixel source until it releases it.

A frame is opened after the frame before it has taken its first beat, and after
the commit of its own configuration where that changes. Its registers are
written and read back before that, so only the COMMIT write and the wait for
BUSY to clear stand between two frames.

The APB master waits for ``pready`` for at most 24 cycles of ``pclk`` and
checks ``pslverr`` on every transfer. ``clk`` has the period given by
``+period_ns`` (0.889 ns by default) and ``pclk`` runs at 5 ns. The slot T that
the bench expects follows from ``+ad_per_col`` (8 by default, T = 64, or 4,
T = 112).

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
Output runs                                        ``out_valid`` rises only at a block's first  interface 2.2
                                                   word and falls only after whole blocks
In-block ready                                     ``in_ready`` high from a block's first to    spec 4.3,
                                                   its 64th pixel                               interface 3.1
Receive block                                      a pixel of block k only once block k-1 has   spec 4.3, 4.4
                                                   its 14 window beats, and a window beat of
                                                   block k only once block k-1 has its 64
                                                   pixels, both counted before the cycle
Input buffer free                                  a pixel of block k only in the cycle of      spec 4.3
                                                   block k-3's last update read or later
Window buffer and current-NIR bank free            the first window beat and the first pixel    spec 4.3,
                                                   of block k at least one search length        4.4, 5.2
                                                   (448 / ``AD_PER_COL`` cycles) after block
                                                   k-2's 14th window beat
History bank free                                  a step that starts column k only in the      spec 4.5
                                                   cycle of the last read of block k-4, or of
                                                   k-5 when k-5 ends its row, or later
Update inputs                                      the first word of block k only after its     spec 4.2
                                                   pixels, its window and the steps that
                                                   complete columns k and k+1 (k alone at a
                                                   row end)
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
Frames in flight                                   the first beat of frame f, on any port,      spec 7.2,
                                                   only once frame f-4 has output its last      interface 3
                                                   word, counted before the cycle; frames
                                                   dropped by a core reset do not count
STATUS lag                                         every STATUS read shows in CONFIGURED,       interface 4,
                                                   IDLE, STARTED and FRAMES a value held no     spec 8.5
                                                   earlier than the field's last change due
                                                   by then, and no change made after the read
                                                   took its data
STATUS at the end                                  CONFIGURED 1, BUSY 0, IDLE 1, and STARTED    interface 4
                                                   and FRAMES equal to the frames output since
                                                   the last core reset
=================================================  ===========================================  ============

The ports do not show when a read is issued, so the bench infers it from the
output. A word read in cycle t is in ``out_data`` in cycle t + L, and a block's
64 reads take consecutive cycles, so block k has issued its last read in cycle
t or earlier exactly when 45 of its words were out before cycle t. The input
buffer and history bank checks use this rule with no margin. The search reads
are not seen at all, so the window buffer check uses the shortest time in which
the search of block k-2 can run once its window is in.

The bound of the STATUS lag check is the interface's, nine ``pclk`` periods and
eight ``clk`` periods, 52.1 ns at the nominal clocks. The bench times each
change at the ports: STARTED at a frame's first accepted beat, FRAMES at a
frame's last word, IDLE falling at a beat taken while the block is idle and
rising at a frame's last word when no beat of a later frame has been taken, and
CONFIGURED rising between a COMMIT write and the STATUS read that shows BUSY
clear. A read's data is judged two ``pclk`` edges before the bench sees
``pready``, which is the edge that samples its setup phase in every transfer but
the first after an APB reset. After ``rst_n`` the core logic leaves reset at the
third ``clk`` edge, loads its first snapshot 15 cycles later at the 18th edge
and raises the request at the 19th, so IDLE 1, STARTED 0 and FRAMES 0 may be
shown from the third ``pclk`` edge after that and are due 19 ``clk`` periods
after ``rst_n`` rises plus the bound. A reset pulled low again before its state
can be shown leaves those fields open. CONFIGURED is left open after every core
reset, because a commit in flight may or may not be taken. Reads that start
while ``presetn`` is low, or within the bound after it rises, are not judged.
Every run prints the number of reads judged and the largest lag measured, the
time from a change with an exact time at the ports to the edge at which a read
that did not yet show it took its data. A run that judges no read fails.

Only the history input can meet the limit of four frames in flight. A block's
first pixel waits for the last read of the block three before it, and its first
window beat for the 64th pixel of the block before it, so by then every frame
four back has been output. The bench counts the cycles in which a beat is
offered and refused for a frame that would be the fifth, and prints the count at
the end of every run.

The runs with every source always valid (workload and wide, and the workload
run at four units) add the checks below.

==========================  ======================================================  ==============
Check                       Rule                                                    Source
==========================  ======================================================  ==============
Block interval              first words of consecutive blocks of one frame exactly  spec 4.1, 4.6
                            T cycles apart, row changes included
Frame change                first words of a frame's last block and of the next     spec 4.6
                            frame's first block at most 2T cycles apart
Sustained ready             ``in_ready`` low for at most T cycles before a block's  spec 4.3
                            first pixel; at T = 64 it falls only before block 3
                            at start-up and before the first four blocks of a
                            new frame
Latency                     at T = 64, the last word of block k in ``out_data``     spec 4.3, 6.5
                            exactly L = 18 cycles after the cycle in which block
                            k+3's first pixel is taken, for every block
==========================  ======================================================  ==============

The latency check holds the update's fixed latency against the input at the one
point where the specification ties them: with a sustained source, block k+3's
first pixel is taken in the cycle of block k's last read. Since the reads of a
block follow its slot's start by a fixed count, this also holds the first word
of every block at a fixed distance from its slot.

4 Runs
======

A run is chosen by ``+test=NAME``. ``+seed=N`` seeds the bench's own random
stalls and reset points. The ``bench`` section of ``design.json`` makes twelve
runs of eleven kinds, the resets run with two seeds. The stalls run plays its
pattern twice, with seed N and then N + 1, which used to take two runs, and
the drain and commit runs each play a second scenario after their own. The runs
are given in the table below, with the review cases of the design review that
each one covers.

=========  ===============================================================  ================  ===========
Run        Stimulus and checks beyond those of section 3                    Specification     Review
=========  ===============================================================  ================  ===========
workload   three frames of 6 x 3 blocks, every source always valid, at the  4.1 to 4.6        F1, F2, L1
           SDC period; prints ``FIGURE block_cycles N``, the longest
           interval between the first words of consecutive blocks of one
           frame; STATUS in traffic shows IDLE 0
stalls     4 x 3 frames with ``in_valid`` dropped for 1 to 3 cycles before  4.3, 7.2          F1, F3
           pixel 61, 62, 63 or 64 of each block, then random stalls on
           every port (30, 40 and 25 percent), then two 1 x 3 frames after
           a commit; the whole pattern again with the next seed
drain      one 3 x 2 frame then nothing, until every word is out, and       4.2, 4.3,         F4, G1
           STATUS then shows FRAMES 1 and IDLE 1; later a frame after a     interface 4
           2500-cycle gap, checked to find the frame before it fully
           output when its first pixel is offered; then a frame whose
           pixels start 700 cycles after its fabric beats, and at once a
           frame whose first window is held until 200 cycles after its
           first pixel while its pixels keep coming; the frame before must
           be fully output before that window is taken
small      six 1 x 1 frames on history of their own (REJECT in every        4.2, 7.2,         R1, R3
           other one), with the pixel source held from the start until 300  interface 3, 4
           cycles after frame 4's first history beat, so that frames 0 to
           3 take their snapshots on the history input before any output;
           each frame but frame 4 is committed before its first beat with
           its own c, ``d_thr`` and ``sad_thr``, and frame 4 keeps the
           registers of frame 3, so its first history beat must be offered
           in the cycle after frame 3's last; while frame 4 waits, six
           STATUS reads must show STARTED 4 and FRAMES 0; then three 2 x 2
           frames, two 1 x 1, one 2 x 1 and one 1 x 2, each next frame's
           first window waiting for the previous frame's last block
commit     a commit replaced by a second before the first frame; a commit   6.5, 7.1, 7.2,    F5, G5, R3
           in the last block row of a 4 x 2 frame changing c, both          interface 3
           thresholds and the size to 1 x 3, followed at once by a THRESH
           write that must end with ``pslverr``; registers read back
           unchanged; then a commit during the 1 x 3 frames that changes
           c, both thresholds and the size to 3 x 2; every new frame must
           follow the one before with no gap in the pixel source, so that
           the update holds both configurations at once
resets     the reset sweep (``xreset_sweep`` with the run's seed) first;    8.2 to 8.5, 7.3   F6, L3, L4,
           ``rst_n`` alone (8 cycles) in mid-frame: registers unchanged,                      R4
           CONFIGURED clears, beats offered in the first cycle after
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
wide       one frame of 480 x 2 blocks, every source always valid, on       3, 4.6, 6.1
           filtered history, with a row change at full width
=========  ===============================================================  ================  ===========

The workload, drain, bankhold, apbbusy and wide runs read STATUS back to back
while their frames run, because they write no register then. Two reads are placed
at exact edges. The resets run reads STATUS with its data taken at the ``pclk``
edge from which the state after its first ``rst_n`` alone is due, and must find
CONFIGURED 0, IDLE 1, STARTED 0 and FRAMES 0. The apbbusy run reads it one edge
before the first snapshot after power-up can be shown, and must find nothing but
BUSY. Together they hold the status hold-off to its length at the ports.

``make workload-4`` runs the workload run in the four-state simulator on a
build with ``TNR_AD_PER_COL`` = 4 and ``+ad_per_col=4``, outside CI. It passes
only when the run ends with ``BENCH PASS`` and prints ``FIGURE block_cycles
112``. Review cases F7, F8, L5 and L6 concern timing, the clock tree and the
power grid, and are left to the flow's own checks.

4.1 Reset sweep
---------------

The resets run starts with a sweep of both resets across the two crossings
(``xreset_sweep`` in ``tb/tnr_tb_xreset.svh``), before its own traffic. The
sweep starts from the random start state with both resets at their minimum
lengths and ends the same way, so the traffic that follows finds the block as
after power-up. Every input valid stays low, so no beat is offered and no word
is due.

Each trial pulls ``rst_n`` low to clear CONFIGURED, writes a legal
configuration that differs from the reset value in every register, and writes
COMMIT. The commit crosses to the core and back until BUSY reads clear, and the
status snapshot that it changes crosses to ``pclk`` until STATUS shows
CONFIGURED 1, so every trial falls in both transfers. One reset starts at a
given offset from the ``pclk`` edge at which the bench raises ``penable`` for
the COMMIT write, and is held for exactly its minimum length (specification,
section 8.3). For both resets together the two pins fall at the same moment,
part of a ``pclk`` cycle after the edge and clear of any ``clk`` edge.

The sweep first times both transfers with back-to-back STATUS reads after six
undisturbed commits and keeps the longest. BUSY reads clear 9 ``pclk`` cycles
(51 ``clk`` cycles) after the edge, and STATUS shows CONFIGURED 1 after 11 (62).
The offsets run from a few cycles before the access phase to a few cycles past
the later of the two, as given in the table below.

===========  ============  ==========  ======  ================  ================
Reset        Step          Offsets     Trials  Commit transfer   Status transfer
===========  ============  ==========  ======  ================  ================
``rst_n``    ``clk``       -6 to 68    75      64                75
``presetn``  ``pclk``      -3 to 13    17      15                17
both         ``pclk``      -3 to 13    17      15                17
===========  ============  ==========  ======  ================  ================

After each reset the sweep makes the checks in the table below, and reports
every failure with the reset and its offset.

======================  ==========================================================  ===============
Check                   Rule                                                        Source
======================  ==========================================================  ===============
Handshake outputs       every ready output and ``out_valid`` low from the third     spec 8.2,
                        ``clk`` edge after ``rst_n`` falls to the second after it   interface 5
                        rises, and ``pready`` and ``pslverr`` the same on ``pclk``
COMMIT write            answered by the third ``pclk`` edge after ``presetn``       spec 8.4
                        falls or else after it rises, and without ``pslverr``
                        when answered before
First access            a read set up in the first ``pclk`` cycle after the reset   spec 8.4
                        ends completes without ``pslverr`` and returns the value
                        that the next row gives
Registers               reset values after ``presetn``, the written values after    spec 8.4,
                        ``rst_n`` alone                                             interface 4
BUSY                    clear within twice the undisturbed commit transfer after    spec 7.1, 8.4
                        the reset or the COMMIT write ends
STATUS                  BUSY 0, IDLE 1 and FRAMES 0 once settled                    interface 4
Not configured          no ready output rises after a core reset when CONFIGURED    spec 7.3
                        then reads 0
Snapshot after presetn  CONFIGURED never reads 1 and later 0                        interface 4
New commit              a further COMMIT completes and STATUS shows CONFIGURED 1    spec 7.1
No output               ``out_valid`` never high                                    interface 2.2
======================  ==========================================================  ===============

The first access reads FRAME, NOISE_A, NOISE_BC, THRESH, CTRL and STATUS in
turn, and STATUS at every even offset of the ``pclk`` resets. It is left out
where the COMMIT write still holds the bus when the reset ends, so 103 of the
109 trials make it.

CONFIGURED after a trial depends on where the reset fell. The specification
fixes it at the ends of the range and allows either value between them (section
8.4), and the sweep holds the outcomes, in order of offset, to the rules in the
table below.

===========  ==============================================================================
Reset        CONFIGURED over the offsets
===========  ==============================================================================
``rst_n``    1 while the request can still be up when the core leaves reset, then 0. One
             run of 1 from the first offset, and 0 at the last.
``presetn``  Where the COMMIT write was answered before the reset, 0 while the commit is
             lost, then 1, and 1 at the last offset.
both         Where the COMMIT write was answered before the reset, at most one run of 1,
             and 0 at the last offset.
===========  ==============================================================================

A COMMIT write answered after ``presetn`` without ``pslverr`` must give
CONFIGURED 1. For both resets the specification gives the state after
power-up, which the sweep reads as the registers at their reset values and the
core not configured, except that a request still up when the core leaves reset
is taken as for ``rst_n`` alone. At the minimum lengths the core can leave reset
before ``presetn`` has cleared the request on the ``pclk`` side.

On the committed RTL both seeds pass. The sweep takes 34 us of the run's 40 us
of simulated time, and each resets run takes 0.3 to 0.6 s in Verilator.
CONFIGURED reads 1 after ``rst_n`` at offsets -6 to 11 and 0 from 12, after
``presetn`` 0 only at -2, where the COMMIT write is answered at the third edge
and lost, and after both 1 at -1 to 1. At -3 the COMMIT write is answered after
``presetn``. BUSY clears at most 10 ``pclk`` cycles after a reset.

The sweep was seen to fail on copies of the committed RTL with one defect each,
as shown in the table below.

===================================================  ====================================================
Defect                                               First report of the sweep
===================================================  ====================================================
Handshake outputs cleared with the logic, one edge   ready outputs high after ``clk`` edge 3 of ``rst_n``
late
``pready`` cleared with the logic, and a transfer    ``pready`` high after ``pclk`` edge 3 of ``presetn``
started during the reset
CONFIGURED not cleared by ``rst_n``                  STATUS shows CONFIGURED 1 after ``rst_n``
STATUS register not cleared by ``presetn``           CONFIGURED shown 1 after both resets, then 0
===================================================  ====================================================

An acknowledge synchronizer that resets to 0 instead of 1 passes in either
crossing, because its reset value never reaches the ports at these clock rates.
After ``presetn`` the core drops its acknowledge 3 ``clk`` cycles after the
request falls at the third ``pclk`` edge, long before the register file takes a
transfer again. After ``rst_n`` the status crossing's hold-off of 15 cycles
covers the same case. Removing that hold-off stops the run on the status
crossing's own assertion, and passes with assertions left out, because every
snapshot that STATUS shows is still one that the core held.

4.2 Unit testbenches
--------------------

Three units are verified on their own as well, each by a testbench that
instantiates it once as ``dut`` and drives only its ports. They are sign-off's
extra benches, built in Verilator as the main bench is, and they also run in the
four-state simulator. Each stops on a watchdog and prints ``BENCH PASS`` as its
last line only when every check passed. The half periods of both clocks are whole
even picoseconds, ``clk`` starting on an even one and ``pclk`` on an odd one, so
the edges of the two never coincide, and a bench that finds them coinciding stops
with ``BENCH FAIL``. A counter of ``clk`` edges drives every status input, so the
value that the ``pclk`` side shows names the edge at which its snapshot was
loaded. The cases and checks of each testbench are given in the table below.

======================  ====================================  ============================================  ==============
Testbench               Cases                                 Checks                                        Source
======================  ====================================  ============================================  ==============
``tnr_status_sync_tb``  power-up; core resets of 8 and 40     snapshot loaded at the 16th ``clk`` edge out  spec 8.5,
                        cycles released in each eighth of     of reset, or at the third after a high        interface 4
                        the ``pclk`` period, with the         acknowledge falls when that is later, and
                        acknowledge low; two ``presetn``;     shown from exactly the third ``pclk`` edge
                        four core resets at a ``clk`` of      after the request; no snapshot loaded during
                        2.004 ns; at a ``pclk`` of 23, 13.7   the reset or hold-off is shown; all fields
                        and 9.636 ns, core resets 2 to 8      of one snapshot; the lag bound between
                        ``clk`` edges after a snapshot was    resets; 0 after ``presetn`` until the next
                        taken, so that the acknowledge is     snapshot
                        still high when the hold-off ends,
                        and one long reset
``tnr_cfg_sync_tb``     17 commits: one in each eighth of     pending copy and CONFIGURED change exactly    spec 7.1, 8.5,
                        the ``clk`` period at the nominal     at the third ``clk`` edge after the request   interface 4
                        clocks, one after a core reset, four  rises, one ``pclk`` edge after the commit is
                        at a ``clk`` of 2.004 ns and four at  sampled, to the values sampled with it, and
                        a ``pclk`` of 13.7 ns                 never otherwise; defaults and CONFIGURED 0
                                                              after a core reset; BUSY high from the
                                                              request until the acknowledge can have
                                                              fallen, and low by the fourth ``pclk`` edge
                                                              after it must have
``tnr_search_tb``       12 blocks, banks 0 and 1 in turn:     the cycle, buffer and row of every read: in   spec 5.1 to
                        every row in before the start; rows   the first pass a waiting read is issued in    5.4
                        one a cycle after the start; random   the cycle after its row's last byte is
                        and long gaps; the row after the      written, a row in before never waits, and
                        rows already in completed one cycle   the other reads follow in consecutive
                        before, in the cycle of, or one       cycles; ``srch_done`` 9 cycles after the
                        cycle after the read before it, and   last read with the winner of a reference
                        row 0 at or one cycle after the       search
                        first read
======================  ====================================  ============================================  ==============

The search testbench learns the delay from ``srch_start`` to the first read from
its first block, whose rows are all in before the start, because the
specification does not fix it, and holds every later block to the same delay (1
cycle). Each testbench runs in under 0.1 s.

5 Readings of the specification
===============================

Where the specification leaves a choice, the bench takes the reading below.

- A transfer in cycle t is sampled at the rising edge that ends cycle t, and a
  read issued in cycle t gives its word in ``out_data`` in cycle t + L. Block
  k+3's first pixel is therefore taken exactly L cycles before block k's last
  word is seen.
- The window of a frame carries the search bytes of the history that the
  fabric sends with it, which is the block's output of the frame before.
- A history step is sent only when the fabric could build both of its columns.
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
- A frame is in flight from its first accepted beat until its last word has
  been in ``out_data``. A fifth frame's first beat in the same cycle as that
  last word is counted as too early.
- The acknowledge of a crossing follows its synchronized request, so it falls at
  the third edge of the receiving clock after the request falls, as it rises at
  the third after the request rises. The sending side then acts at the third
  edge of its own clock after the acknowledge falls.
- ``rst_n`` passes a two-flop synchronizer, so the core logic is out of reset
  from the third ``clk`` edge after the pin rises.
- The register file takes a read's data from the status snapshot as it stands
  after the ``pclk`` edge that samples the setup phase.
- IDLE rises at a frame's last word when no beat of a later frame has been
  taken, and falls at any beat taken while it is 1.
- BUSY may read 1 after ``presetn`` until the acknowledge synchronizer, which
  resets to 1, has seen the core's acknowledge low.

6 Results
=========

The runs were made on the eight-unit RTL in Verilator 5.046 (``--binary
--timing``), from a zero start, from all ones (``+verilator+rand+reset+1``) and
from a random start state (``+verilator+rand+reset+2``, seeds 1 to 3), in the
four-state simulator, and through sign-off's bench check. Every run passed in
each, as the table below shows. The twelve runs of ``design.json`` took 3.8 to
4.7 s together in sign-off's bench check, and 4.3 s once the STATUS lag check
and its reads were added (4.0 s just before, with the same sign-off).

=========  ==========  ==========  ==========  ==============================================
Run        Zero start  Random      Four-state  Note
=========  ==========  ==========  ==========  ==============================================
workload   pass        pass        pass        ``FIGURE block_cycles 64``, every interval 64,
                                               frame changes 92 and 92 cycles
stalls     pass        pass        pass        seeds 1 to 5 from a zero start
drain      pass        pass        pass        late window taken 201 cycles after the first
                                               pixel, the frame before fully out
small      pass        pass        pass        frame 4 refused for 606 cycles from the cycle
                                               after frame 3's last history beat, first beat
                                               2 cycles after frame 0's last word
commit     pass        pass        pass        frame changes 69, 141, 189 and 197 cycles
resets     pass        pass        pass        seeds 1 and 2
corners    pass        pass        pass
bankhold   pass        pass        pass        refill up to 4 columns ahead of the output
apbbusy    pass        pass        pass
search     pass        pass        pass
wide       pass        pass        pass        every interval 64, 1.5 s, the longest run
=========  ==========  ==========  ==========  ==============================================

In the small run frames 0 to 3 start on the history input. Frame 4 needs no
commit, so its first history beat is offered in cycle 979, the cycle after frame
3's last beat, and is refused from then until frame 0's last word is out. STATUS
reads 0x0000_0401 in all six reads of the wait. In the four-state simulator the
offer again follows frame 3's last beat by one cycle, the wait is 640 cycles,
and the first beat follows frame 0's last word by 2 cycles.

Once frame 4 was made to follow frame 3 in this way, every run was repeated in
Verilator from a zero start and from all ones, and the small run also from a
random start (seeds 1 to 3) and in the four-state simulator. All of them passed.
The other runs were not repeated from a random start or in the four-state
simulator, since the bench changed for them only in what it records.

In the commit run the update takes the first 1 x 3 block 69 cycles after the
last block of the 4 x 2 frame, so the last 13 pixels of one frame and the first
of the next are in the update stages together, each with its own noise model
and thresholds. The other frame changes of that run wait for the fabric.

``make workload-4`` passed with ``FIGURE block_cycles 112``, every interval 112
and frame changes of 112 cycles. Every other run also passed on the four-unit
build in Verilator, with ``+ad_per_col=4``.

The bench was seen to fail on bad inputs, each made on a copy of the bench, the
vectors or the RTL outside the repository. The table below gives the first error
of each.

==================================================  ==================================================
Bad input                                           First error
==================================================  ==================================================
``in_ready`` seen low for 3 cycles at the start of  in_ready low for 4 cycles before block 10 in a
block 10 of the workload                            sustained stream
``out_valid`` and ``out_data`` one cycle late       pixel 0 of block 3 taken before block 0 issued
                                                    its last read, then last word of block 0 19
                                                    cycles after the first pixel of block 3
``in_ready`` forced high before block 0's last      pixel 0 of block 3 taken before block 0 issued
read                                                its last read
``hist_ready`` forced high while the refill waits   history step 6 of frame 0 started column 6
for a bank (bankhold)                               while block 2 still reads bank 1
``win_ready`` forced high inside block 2            window beat 0 of block 3 taken while block 2
                                                    has 40 of 64 pixels
the two halves of every history beat swapped        frame 1 block 18 word 0 differs in R G B NIR
                                                    flags
the eight-unit build run with ``+ad_per_col=4``     block intervals inside a frame from 64 to 64
                                                    cycles, expected 112
``make workload-4`` on an eight-unit build          exit 1, FIGURE block_cycles 64
the sequencer's snapshot room forced true (small)   frame 4 started on the history input while frame
                                                    0 has 0 of 64 words out, a fifth frame in flight
the sequencer's open condition for the history      frame 4 started on the history input while frame
input's next frame inverted (small)                 0 has 0 of 64 words out, a fifth frame in flight
frame 4 committed with registers of its own         frame 4 first offered a history beat in cycle
(small)                                             1070 and frame 3 took its last in cycle 978,
                                                    expected the next cycle
==================================================  ==================================================

With the snapshot room forced true, the run also reads STATUS 0x0000_0501
(STARTED 5) in every read of the wait, and frame 0's words differ from the
model because frame 4's snapshot has replaced its own. The RTL's own assertion
on the snapshot count stops that build one cycle after the bench's first error,
so the run was repeated with assertions left out to see the bench's checks
alone. The inverted open condition was built with assertions left out, as the
mutant check builds it, and fails in the same way. Its first error falls in the
cycle after frame 3's last history beat, and only the small run fails. The last
bad input is the small run's former vectors, in which frame 4 is committed with
its own registers and its first beat comes 92 cycles after frame 3's last.

6.1 STATUS lag
--------------

Once the STATUS lag check and its reads were added, all twelve runs were made
again in Verilator from a zero start (through sign-off's bench check), from all
ones and from a random start (seeds 1 to 3), and in the four-state simulator.
Every run passed in each. The reads judged and the largest lag measured in each
run are given in the table below, against the bound of 52.1 ns.

=========  =====================  ======================  ========================
Run        Reads judged           Largest lag, Verilator  Largest lag, four-state
=========  =====================  ======================  ========================
workload   224                    34.9 ns                 37.0 ns
stalls     13                     30.7 ns                 26.1 ns
drain      340                    32.4 ns                 24.1 ns
small      34                     32.2 ns                 27.7 ns
commit     11                     none measured           none measured
resets     577 and 576            31.1 and 30.6 ns        26.0 and 26.3 ns
corners    44                     33.0 ns                 29.3 ns
bankhold   617                    35.4 ns                 28.2 ns
apbbusy    55                     22.3 ns                 12.4 ns
search     10                     15.5 ns                 none measured
wide       3,657                  32.9 ns                 28.2 ns
=========  =====================  ======================  ========================

The largest lag is 35.4 ns, in the bankhold run, so the bound holds with 16.7 ns
to spare. A lag is measured only where a read found a field that had not yet
caught up, which no read of the commit run did. The reads at exact edges after
``rst_n`` found the state as the specification gives it: nothing but BUSY one
edge before the first snapshot of the apbbusy run, and the core's reset state at
the edge from which it is due in the resets run.

The check was seen to fail on the bad inputs in the table below, made on copies
of the bench and the RTL outside the repository.

==================================================  ==================================================
Bad input                                           First error
==================================================  ==================================================
the bound cut to four ``pclk`` and three ``clk``    STATUS read at 273.611 ns shows IDLE 1, but IDLE
periods (22.7 ns)                                   0 is due since 253.372 ns (workload); 9 of the 12
                                                    runs fail
the status hold-off ending after 7 cycles           STATUS 0x00000103 one pclk edge before the core's
(``tnr_status_sync``, bit 1 of the counter stuck    first snapshot can be shown (apbbusy); the other
at 0), built with assertions left out               runs pass
==================================================  ==================================================

6.2 Unit testbenches
--------------------

The three unit testbenches passed in Verilator from a zero start, from all ones
and from a random start (seeds 1 to 3), in the four-state simulator, and in
sign-off's coverage and mutant checks. The status testbench measured a lag of at
most 182.1 ns between resets, against a bound of 214.1 ns at a ``pclk`` of 23 ns.
Each testbench was seen to fail on a copy of its unit's RTL with the change that
sign-off's mutant check had left alive, as the table below shows.

====================================  ==============================================================
Copy of the RTL                       First error
====================================  ==============================================================
``tnr_status_sync``, bit 1 of the     power-up: pclk edge 16 shows count 62, expected count 70 of
hold-off counter stuck at 0           the snapshot loaded at clk edge 71
``tnr_cfg_sync``, take on             pending copy 3c10e0102040ffffff configured 0 after clk edge
``~ack_q`` inverted                   106, expected 2300174626f2adbbaf configured 1
``tnr_search``, row-ready bank        block 1 (bank 1): read 0 (row 0) not issued in cycle 142
match stuck at 0
====================================  ==============================================================

Each copy fails from the first case that meets its change on: the status copy
shows the snapshot after a core reset with the acknowledge low 8 counts early,
the commit copy takes each commit one ``clk`` edge late, and the search copy
issues each waiting read of bank 1 one cycle late.

6.3 Mutants
-----------

The sign-off mutant check draws 30 mutants over the whole RTL and 20 more in its
control logic. Its score on the four-unit RTL, before and after the search run,
the power-up STATUS reads and the c d^2 sweep were added, and on the eight-unit
RTL before (run r10) and after (run r11) the fifth-frame case of the small run
was tightened, is given in the table below. The last two columns are the
eight-unit RTL once the unit testbenches were added (unit), and once the STATUS
lag check and its reads were added as well (lag), each from sign-off's mutant
check run on its own (``--only mutants``).

=========  ============  ============  ============  ============  ============  ============  =====
Draw       Four, before  Four, after   Eight, r10    Eight, r11    Eight, unit   Eight, lag    Bar
=========  ============  ============  ============  ============  ============  ============  =====
all        23 of 30      28 of 30      28 of 30      28 of 30      28 of 30      29 of 30      26
control    17 of 20      18 of 20      18 of 20      19 of 20      19 of 20      19 of 20      14
=========  ============  ============  ============  ============  ============  ============  =====

Before, the bench never made column dx = -4 or dx = +8 win with a SAD close to
``sad_thr``, nor dx = +1 win with a negative dy, so a wrong half-row sum, a wrong
current byte, a column best that never updates and a wrong dy in the pick all
passed. The search run now catches each of them. The STATUS reads at power-up
catch a status request raised with the unset data of the crossing. The c d^2
sweep of the corners run catches a wrong propagate term in the upper part of the
c d^2 + 256 P adder, which shows only when bit 27 of the sum is set alone above
bit 19, so that Pp must saturate on that bit.

The unit testbenches changed no verdict. The mutant check changes only the
block's top as it reads it, flattened, and an extra bench whose ``dut`` is a
unit is built from that unit's own source, unchanged, so no unit testbench can
meet a mutant there. The copies of section 6.2 show that each unit testbench
catches its change. The survivors on the eight-unit RTL and their outcome are
given in the table below. The last row survived r10 and is caught from r11 on,
the first is caught from the STATUS reads on, and the other two stand as listed
misses of the mutant check.

====================================  ================================================
Mutant                                Outcome
====================================  ================================================
``tnr_status_sync``, bit 1 of the     The hold-off after a core reset ends after 7
hold-off counter stuck at 0           cycles instead of 15, and the first snapshot
                                      after ``rst_n`` arrives 8 ``clk`` cycles sooner,
                                      inside the lag that the interface allows. The
                                      apbbusy run now reads STATUS one ``pclk`` edge
                                      before that snapshot can be shown, and fails.
                                      The status testbench catches it as well.
``tnr_cfg_sync``, take on             The core takes a commit one ``clk`` cycle after
``~ack_q`` inverted                   the request arrives. The latency from the COMMIT
                                      write to the take is not specified at the ports,
                                      so only the commit testbench can tell, and it
                                      fails on this change. Survives the mutant check.
``tnr_search``, row-ready bank        A row of bank 1 that completes in a cycle is
match stuck at 0                      read one cycle late. The search's winner is
                                      still ready before the rotation in every run,
                                      so no output and no interval changes. The
                                      search testbench fails on this change. Survives
                                      the mutant check.
``tnr_sequencer``, history frame      The ready for the cycle after a frame's last
open condition inverted               history beat was never used, because no run
                                      offered the next frame's first beat in that
                                      cycle. The small run now does, and fails on this
                                      change (section 6).
====================================  ================================================

7 ECO 1
=======

Release 1.1 is release 1.0 with ECO 1, which lets the two resets be released in
any order at power-up (specification, section 8.3). The ECO level is verified by
the released testbenches with the ECO's patch of ``tb/``, applied with the RTL
patch to the copy of the sources that the level builds. The twelve runs are
those of release 1.0, and the new tests sit in the two resets runs, beside the
reset sweep. The commit testbench gains the new input of ``tnr_cfg_sync``, and
the four-state testbench releases the resets in the new order.

7.1 Tests
---------

``pclk`` can now be stopped low between two cycles and started again with its
first rising edge at a chosen phase after a ``clk`` edge. Phase n puts that edge
n + 1/2 eighths of the ``clk`` period after the ``clk`` edge, so the eight
phases cover the ``clk`` period. The new tests are given in the table below.

=================  =========================================================  ==========================  ===========
Test               Stimulus and checks                                        Run                         Source
=================  =========================================================  ==========================  ===========
Start state        ``pclk`` held from time 0, ``rst_n`` released after 8 to   resets, both seeds, first   spec 7.3,
                   16 ``clk`` cycles, ``pclk`` started 16 to 48 cycles                                    8.3
                   later at phase seed mod 8, ``presetn`` released after 4
                   to 6 ``pclk`` edges; the registers read their reset
                   values, no ready output rises, and every STATUS read
                   shows CONFIGURED 0 until the core's state has been shown
                   with BUSY clear and twice the status lag bound has passed
Inside a COMMIT    the core held in reset, a new legal configuration, and a   resets, both seeds, in the  spec 8.3,
                   COMMIT write with ``pclk`` stopped after edge 0 to 3 of    reset sweep                 8.4
                   the write, counted from the edge that samples its setup
                   phase; ``presetn`` pulled low with ``pclk`` stopped and
                   ``clk`` run 8 to 16 cycles; then ``rst_n`` first with
                   ``pclk`` started late, at each stop and each of the eight
                   phases (32 trials), ``presetn`` first (4) and both pins
                   released at one moment clear of both clocks' edges (4),
                   at one phase each; the checks of the start state, then a
                   FRAME write and a COMMIT that must end with CONFIGURED 1
                   and BUSY 0
Take window        ``presetn`` alone at its minimum length during a COMMIT,   resets, both seeds, in the  spec 8.4,
                   falling halfway to the first ``clk`` edge after the        reset sweep                 8.5
                   ``pclk`` edge at which the bench sees the write answered
                   (offset 0), or half a ``clk`` period after the first,
                   second or third ``clk`` edge after it (offsets 1 to 3);
                   the checks of the ``presetn`` trials of section 4.1 and
                   the take rule of section 7.2
Short pulses       after a core reset and a new configuration, a COMMIT       resets, both seeds, in the  spec 8.4
                   write with ``presetn`` low inside one ``pclk`` cycle, at   reset sweep
                   every offset from -1 to one past the BUSY transfer, in
                   five shapes: falling halfway to the first ``clk`` edge
                   after the ``pclk`` edge and rising 0.3 ns before the next
                   ``pclk`` edge or 1.3 ns later, or falling half a ``clk``
                   period after the first, second or third ``clk`` edge
                   after it and rising 1.3 ns later; the write completes
                   without ``pslverr``, STATUS shows CONFIGURED 1 with BUSY
                   0 no later than the sweep's BUSY limit plus two cycles
                   after the write and the pulse, and the registers keep
                   the written configuration
Pulse in traffic   the first commit after both resets, for segment 2's 2 x 2  resets, both seeds, in the  spec 8.4
                   frames with their own noise model and thresholds, gets a   traffic
                   pulse 0.05 ns after a ``pclk`` edge, 4.4 ns long one edge
                   after the write is answered (seed 1) or 2.4 ns long at
                   the answer (seed 2); STATUS shows CONFIGURED 1, and the
                   segment's frames are output bit-exact
=================  =========================================================  ==========================  ===========

The COMMIT write of the power-up trials is driven at falling edges of ``pclk``,
so that each simulator samples its phases at the next rising edge. Its stops
leave the pclk side with the commit yet to be sampled (0), with the commit flag
and the holding register set (1), and with the request up (2 and 3, the second
once the write is answered). A ready output seen high after the core left reset
and before the new COMMIT fails the trial, as does a STATUS read with
CONFIGURED 1.

The commit testbench drives the ``presetn`` pin of ``tnr_cfg_sync`` as well. At
power-up the pin rises three ``pclk`` edges before the ``pclk`` side's reset
ends, and the released cases run with it high. The cases that it adds at the
nominal clocks are given in the table below. The pin falls early, at the edge
that raises the request, or late, inside the cycle after the first ``clk`` edge
after it. The edge that takes an undisturbed commit, the third, is then the
third or the second after the fall.

=================  ==================================================================  ===========
Case               Check                                                               Source
=================  ==================================================================  ===========
Pulse, late fall   8 cases, one a phase, pin low 1 to 4 ``clk`` edges: taken at the    spec 8.4,
                   third ``clk`` edge after the request, and BUSY high and low at      8.5
                   the edges of an undisturbed commit counted from the take
Pulse, early fall  8 cases: nothing taken while the pin is low, taken at exactly the   spec 8.4,
                   third ``clk`` edge after the pin rises, and BUSY as above           8.5
Reset, late fall   3 cases, the ``pclk`` side reset from its third edge for four       spec 8.4
                   cycles: taken at the third ``clk`` edge after the request
Reset, early fall  3 cases: lost, the pending copy and CONFIGURED unchanged, and BUSY  spec 8.4
                   clear within 8 ``pclk`` edges of the reset's end
=================  ==================================================================  ===========

The four-state testbench now releases ``rst_n`` at ``clk`` edge 8 and starts
``pclk`` at edge 48, so the core runs with the pclk side unknown. ``presetn`` is
released at the fourth ``pclk`` edge, and the ``pclk`` outputs are judged from
the third. The first commit is seen at BUSY and at ``in_ready``. The status
crossing's launch flop loads from the acknowledge of a pclk side that was
unknown, so four states keep it unknown, and STATUS stays 0 until a core reset.
After a core reset of 8 cycles with both clocks running, a second commit must be
shown at STATUS as before.

7.2 Reset sweep rules
---------------------

The sweep's rules follow the outcomes of the specification, section 8.4, for
release 1.1. Two of them changed, as the table below shows. Every other check
of the sweep is kept as in section 4.1, the rule that a COMMIT write answered
after ``presetn`` gives CONFIGURED 1 among them.

===========  =====================================================  =========================================================
Reset        Release 1.0 rule                                       Release 1.1 rule
===========  =====================================================  =========================================================
``presetn``  0 while the commit is lost, then 1, and 1 at the last  as in 1.0, and the take rule below, which judges the
             offset                                                 trials of the take window as well
both         at most one run of 1, and 0 at the last offset         0 at every offset where the COMMIT write was answered
                                                                    before the reset
===========  =====================================================  =========================================================

The request rises at the ``pclk`` edge at which the bench sees the COMMIT write
answered, and the core takes it at the third ``clk`` edge after that. The take
rule holds CONFIGURED at 1 where that edge is no later than the second ``clk``
edge after ``presetn`` falls, and at 0 where it is later, for every ``presetn``
trial whose COMMIT write was answered before the reset. A trial with a ``clk``
edge within 2 ps of either moment is not judged by this rule.

One released check was corrected. The reset synchronizer and its handshake
stage release the core logic at the third ``clk`` edge after ``rst_n`` rises,
so the logic runs from the fourth and the first status request rises at the
20th edge, not the 19th of section 3. The STATUS read at the exact edge after
``rst_n`` alone was therefore one ``clk`` period early. That shows only where a
``pclk`` edge falls between the two ``clk`` edges, which the released runs did
not meet. With ``pclk`` restarted at a new phase, the resets run with seed 1
read STATUS 0x0001_0201 at that edge on the patched RTL. The count is 20 now,
for the exact reads of the resets and apbbusy runs and for the times of the
STATUS lag check.

7.3 Results
-----------

The twelve runs passed on the patched RTL in sign-off's bench check of the ECO
level (``--only design,bench``), and took 5.3 s together. The resets runs took
1.28 and 1.16 s and ran 69 and 68 us of simulated time, against 0.3 to 0.6 s and
40 us before. The reset sweep found the outcomes below, in order of offset.

=================  ===============================================  ===============================================
Trials             Seed 1                                           Seed 2
=================  ===============================================  ===============================================
``rst_n``          75, CONFIGURED 1 at -6 to 10, 0 from 11          75, the same
``presetn``        18, answered after the reset at -3, 0 at -2 to   17, the same
                   0, 1 from 1
take window        4, 0 at 0, 1 at 1 to 3                           4, the same
both               18, answered after the reset at -3, 0 at -2 to   17, answered after the reset at -3, 0 at -2 to
                   14                                               13
short pulses       65 (offsets -1 to 11), every commit taken,       60 (offsets -1 to 10), the same
                   CONFIGURED 1 and BUSY clear at most 9 ``pclk``
                   cycles after the write and the pulse
power-ups          40, no commit taken, every new commit taken      40, the same
=================  ===============================================  ===============================================

The commit testbench passed, with its 18 undisturbed commits, the 16 pulse
cases and the 3 late resets taken, and the 3 early resets lost, in under 0.1 s.
``make LEVEL=tnr_eco1 four-state`` passed on the patched RTL and on the ECO's
synthesized netlist, with every control output known from the third edge of its
clock.

In the four-state simulator, on the patched RTL, ten of the twelve runs passed.
Both resets runs fail at their start (``BENCH FAIL STATUS read at 191.181 ns
shows IDLE 0, but IDLE 1 is due since 83.014 ns``, seed 1), for the reason given
for the four-state testbench in section 7.1. Their unknown start leaves the
status crossing's launch flop unknown once the core has run ahead of the pclk
side, so STATUS stays 0. The failure stays, as a listed miss (section 8). The
Verilator runs start from random and all-ones states instead, in which the
crossing recovers.

7.4 Release 1.0
---------------

The same testbenches were run on the released RTL, from a copy of the sources
with the testbench patch alone. The resets runs failed, and the other ten runs
passed. The first errors are given in the table below.

==================  ==========================================================================
Run                 First error
==================  ==========================================================================
resets, seed 1      ``BENCH FAIL handshake output high before a commit (in 1 win 1 hist 1
                    out 0) (40 errors, stopped)``, at 20.0 ns, the random start holding a
                    request that the core took
resets, seed 2      ``BENCH FAIL reset sweep, presetn at pclk offset -1: CONFIGURED reads 1,
                    but the take's clk edge at 23709.195 ns comes after the second after
                    presetn falls at 23697.776 ns (40 errors, stopped)``
resets, all ones    handshake output high before a commit, at 20.9 ns (seed 2, started from
                    all ones)
four-state          ``unknown in_ready = x after clk edge 15``, and the same for
                    ``win_ready`` and ``hist_ready``, 142 cycles each, on the synthesized
                    netlist of release 1.0
commit testbench    ``pending copy 25d7198d6d303f98d7 configured 1 after clk edge 3538,
                    expected 1f0a3afc05e2f4add8 configured 1``, at the first early pulse,
                    with 1.0's ``tnr_cfg_sync`` given an unused ``presetn`` input
==================  ==========================================================================

With the error limit lifted, the resets runs on 1.0 fail every one of the 32
power-ups with ``rst_n`` first, at each stop and each phase, in both seeds, each
with ``STATUS 0x00000005 shows CONFIGURED with no commit written`` and ``a ready
output rose with no commit written``. The power-ups with ``presetn`` first or
both together pass, as release 1.0 allows them. The sweep finds CONFIGURED 1
after ``presetn`` at -1 and 0 and in the take window at 0, and after both resets
at -1 to 1, each a failure of a rule of section 7.2. The short pulses pass,
since the 1.0 core does not see the pin. The four-state RTL run of 1.0 passes,
because an unknown take leaves CONFIGURED and the ready outputs unchanged in the
RTL's if statements, where the netlist's gates pass the unknown on.

Two copies of the patched ``tnr_cfg_sync`` were tried as well. With the
acknowledge following the request alone, so that it rises while the take is
held off, the commit testbench fails (``pending copy 1f0a3afc05e2f4add8
configured 1 after clk edge 3539, expected 25d7198d6d303f98d7 configured 1``),
and both resets runs fail on the two short pulses that fall before the first
``clk`` edge after the request rises (``reset sweep, presetn pulse of 4.61 ns
from 0.09 ns after the edge at pclk offset 1: STATUS 0x00000004, expected
CONFIGURED 1 BUSY 0``, seed 1). With the acknowledge dropped whenever the
synchronizer reads the pin low, every test passes. Such a core takes the same
holding register a second time after a pulse, which shows neither at the ports
nor at the unit's outputs, and BUSY moves by less than the bounds allow.

7.5 Mutants
-----------

Sign-off's mutant check was run on the ECO level first before the take window
was added, when the short pulses were still timed from the ``pclk`` edge alone,
and last with the testbench as described here. Its score is given in the table
below. A run in between, with the take window and four pulse shapes, gave the
same score as the last. The draw placed no mutant on the new synchronizer, the
gate or the acknowledge's new term, so the copies of section 7.4 stand for them.

=========  ============================  ============================  =====
Draw       Without the take window       With it                       Bar
=========  ============================  ============================  =====
all        29 of 30                      29 of 30                      26
control    19 of 20                      20 of 20                      14
=========  ============================  ============================  =====

Every run reached 99.8% of the RTL's lines and 99.7% of its branches. The
survivors and their outcome are given in the table below.

====================================  ================================================
Mutant                                Outcome
====================================  ================================================
take on ``~ack_q`` inverted           In ``tnr_cfg_sync`` the core takes a commit one
                                      ``clk`` cycle late, after its acknowledge has
                                      risen. Where ``presetn`` falls so that the third
                                      ``clk`` edge after the request is the second
                                      after the fall, the late take meets the
                                      synchronizer reading low, the acknowledge stays
                                      up with the request, and the ``pclk`` side's
                                      reset clears the request, so a commit that the
                                      specification takes is lost. The take window
                                      shows this at the ports, and both resets runs
                                      now fail at its offset 1 (``CONFIGURED reads 0,
                                      but the take's clk edge at 28928.514 ns is no
                                      later than the second after presetn falls at
                                      28927.181 ns``, seed 2). Caught from the run
                                      with the take window on.
row-ready bank match stuck at 0       In ``tnr_search``, as in release 1.0 (section
                                      6.3): no output and no interval changes, and
                                      the search testbench fails on it. Survives the
                                      mutant check.
====================================  ================================================

8 ECO 2
=======

Release 1.2 is release 1.1 with ECO 2, which changes the masters of logic cells
in place and no function (specification, section 12). Its RTL is 1.1's, and
the level's bench patch, applied after ECO 1's to the copy of the sources that
the level builds, only adds checks.

8.1 Tests
---------

The additions are given in the table below.

===================  ========================================================  ==========================  ===========
Test                 Stimulus and checks                                       Run                         Source
===================  ========================================================  ==========================  ===========
Acknowledge held     ``tnr_cfg_sync_tb``: a COMMIT is taken, and ``presetn``   unit testbench, 20 pulses   spec 11.1
                     pulses low for four ``clk`` edges, starting 0 to 19
                     ``clk`` edges after the take at a drawn point of the
                     period and at each of the eight ``pclk`` phases in turn.
                     An acknowledge that follows the request alone leaves
                     the handshake as it was, so BUSY must clear after
                     exactly the second ``pclk`` edge after the acknowledge
                     falls, three ``pclk`` and three ``clk`` edges after the
                     take; the bench also counts the 20 pulses
Power-up orders      the reset sweep's power-ups from inside a COMMIT with     resets, both seeds          spec 8.3,
                     ``presetn`` first and with both pins together now run                                 8.4
                     at each of the eight phases of every stop as well, 104
                     power-ups a run where 1.1 had 40
===================  ========================================================  ==========================  ===========

``make test-bench-checks`` runs the unit testbench on the released
``tnr_cfg_sync`` and on a copy (``tests/cases/sim_dropped_ack.py``) whose
acknowledge drops whenever the ``presetn`` synchronizer reads low, the
behaviour before the fix of design review section 6, J2. The released unit
passes, and the copy fails on the exact BUSY edge of the new check. Before the
check, that copy passed every test.

8.2 Status after an APB reset
-----------------------------

The status crossing's recovery after ``presetn`` is released was proved in
two-state logic (``make proof-status``; specification, section 12.7). The
proof covers any start state of the ``pclk`` side with the core out of reset,
and ``clk`` at one, three and five edges a ``pclk`` period. It shows that the
four-state failure of the resets runs (section 7.3) is pessimism of an
unknown held in the handshake loop. The proof's task first_snapshot fails
(``make proof-first-snapshot``): the first snapshot after the release can be
one that the core took before ``presetn`` fell. That is a design miss, listed
in ``signoff/pending`` as ``proof-first-snapshot``, with its fix planned for a
later functional ECO. ``make test-proof`` sees the proof fail on each of three
bad inputs: a first-load bound one edge short, a freshness bound one edge
short, and a copy of the unit whose load no longer waits for the acknowledge
synchronizer.

8.3 Results
-----------

In the release run r18, sign-off's bench check of ``tnr_eco2`` passed its 16
items with the bench patch applied, both resets runs among them, each making
104 power-ups from inside a COMMIT; the netlist runs passed 24 of 24. Its
mutant check caught 29 of 30 (control 20 of 20), with the search's row-ready
survivor of section 6.3 left, and the main testbench reached 99.8% of the
RTL's lines and 99.7% of its branches. ``make test-bench-checks`` and ``make
test-proof`` were run on the same RTL at commit a830fab and passed: the unit
testbench failed the dropped-acknowledge copy (``BUSY clears after pclk edge
1154, but an acknowledge that follows the request alone clears it after pclk
edge 1156``), and the proof failed each of its three bad inputs.

9 ECO 3
=======

Release 1.3 is release 1.2 with ECO 3, which holds the status crossing's
``clk`` side clear while the core's synchronizer of ``presetn`` reads the APB
side in reset (specification, section 13). The level's bench patch applies
after ECO 1's and ECO 2's, and its RTL patch after ECO 1's. Sign-off allows 12
bench runs, so the new checks run inside the existing ones.

9.1 Tests
---------

The additions are given in the table below.

=====================  ========================================================  ==========================  ===========
Test                   Stimulus and checks                                       Run                         Source
=====================  ========================================================  ==========================  ===========
APB resets in traffic  82 trials a run, 53 at the operating clocks and 29 at     resets, both seeds          spec 13.3,
                       equal clocks at eight phases. Each trial adds a frame                                 13.4
                       and lets ``presetn`` fall a set number of ``clk`` edges
                       before its last word, so that FRAMES and STARTED change
                       while it is low. An earlier APB reset, released 12 to
                       64 ``clk`` edges before each fall, places the fall at a
                       different cycle of the status handshake in each trial.
                       Seed 1 holds ``presetn`` low for its minimum, seed 2
                       for 5 to 16 ``pclk`` cycles. Every STATUS read after the
                       release must show 0, or values that the core held at or
                       after the release, judged against a timed history of
                       the core's status. A read at the bound's ``pclk`` edge
                       must show a fresh snapshot, and no read before the third
                       ``pclk`` edge after the 19th ``clk`` edge may show one.
Power-up bound         every power-up of the reset sweep (``rst_n`` first with   resets, both seeds          spec 13.3
                       ``pclk`` late, ``presetn`` first, both together, at
                       every stop and phase, 104 a run) and the power-up at
                       the start of the run check the first snapshot against
                       the bound from the later release; it must show IDLE
                       alone
Hold in the unit       ``tnr_status_sync_tb`` drives the new input through a     unit testbench, 64 cases    spec 13.2
                       model of the synchronizer, and drops the pin at every
                       ``clk`` edge 0 to 47 after a take (0 to 15 at equal
                       clocks), at the minimum length and longer. Each case
                       must show exactly the snapshot loaded at the 18th
                       ``clk`` edge after the release
Synchronizer at        8 cases at the operating clocks, one at each phase bin    unit testbench, 8 cases     spec 13.2
power-up               of a 40-edge core reset. The pin falls just before the
                       core's first load after the hold-off, with the model
                       synchronizer's stages set to low and high, as they can
                       power up, so that it reads low at that load and high
                       at the next edge. In every case, STATUS may never show
                       a snapshot that the core loaded at a ``clk`` edge where
                       the synchronizer read the pin low
=====================  ========================================================  ==========================  ===========

The bench's earlier quiet window after ``presetn`` is widened where the bound
of section 13.3 is longer than the lag bound, since the lag check would
otherwise flag reads of 0 at equal clocks. The largest frame count of the
bench goes from 64 to 128 to hold the added frames.

``make test-eco3-bench`` builds the top-level testbench with 1.2's RTL and
with 1.3's and runs both resets runs on each. On 1.2 both fail on a STATUS read
that shows a value from before the release, as below, and on 1.3 both pass.

::

    ERROR 101000.326 ns cycle 113611: presetn for 4 pclk cycles at clk 0.889 ns,
    12 clk edges after the release of the one before: STATUS 0x00020301 read at
    pclk edge 7 after the release shows STARTED 3, which the core left at
    100937.514 ns, before the release at 100956.412 ns

9.2 Proof
---------

The status proof (``make LEVEL=tnr_eco3 proof-status``) runs on 1.3's RTL with
every ``pclk`` period holding 1 to 6 ``clk`` edges, chosen afresh, or the exact
operating ratio at any phase, and with each synchronizer allowed one extra
edge (specification, sections 12.7 and 13.3). From any start state of both
sides, and with ``rst_n`` pulsed too in either order, the first snapshot that
STATUS loads after the release is fresh, STATUS reads 0 until then after an
APB reset, and the load comes by the bound. Covers reach each figure of the
bound, and the same proof with any figure one edge shorter fails. The tasks
low_snapshot and low_power_up show that no request follows a snapshot that the
core loaded while the synchronizer read the pin low, from any start state and
from power-up. On 1.0 to 1.2 the first-snapshot task fails, and that miss is
listed for those levels alone. ``make test-proof`` sees the proof fail on six
bad inputs, among them copies of 1.3's unit whose request or launch register
is not held clear by the synchronizer, and sees the miter of section 9.3 fail
on the first copy.

9.3 Mutants
-----------

Sign-off's mutant check on 1.3 caught 29 of 30 mutants (control 20 of 20) in
runs r20 and r21, the search's row-ready survivor of section 6.3 being the one
left. No mutant of the draw fell on the new hold, so six were made by hand and
both resets runs were run on each, with the results in the table below.

===================================================  ===========================================
Mutant                                               Result
===================================================  ===========================================
request not held (``restart_hs = rst_hs``)           caught, stale STARTED
``restart_hs`` with AND in place of OR               caught, stale STARTED
``restart`` on the inverted synchronizer output      caught, STATUS never shows a snapshot
hold-off and launch not held (``restart = rst``)     caught at equal clocks only, by the check
                                                     that no fresh read comes too early
hold-off alone not held                              caught at equal clocks only, by the same
                                                     check
launch register alone not held                       survives both resets runs; caught by the
                                                     unit testbench's power-up case and the
                                                     proof's tasks low_snapshot and
                                                     low_power_up
===================================================  ===========================================

The two hold-off mutants are not caught at the operating clocks, where the
``pclk`` side leaves reset late enough that even an early snapshot is shown no
sooner than the check allows.

The launch mutant, whose launch register is cleared by the core reset alone
(``tests/cases/proof_launch_not_held.sed``), was settled by a miter
(``make LEVEL=tnr_eco3 proof-miter``). It runs 1.3's unit and the mutant side
by side on the same inputs, with the status proof's clock model (1 to 6
``clk`` edges a ``pclk`` period) and synchronizer model, one late-settling
choice for each pair of synchronizers, and both reset pins low at power-up
and then free, each low for at least its minimum length each time it falls.
The task equal, which compares STATUS in every step, fails (counterexample at
step 8). At power-up, with both pins low, the synchronizer of ``presetn``
comes up with its first stage high, so it reads the pin low at one ``clk``
edge, high at the next and low from then on. The mutant launches the snapshot
that it loaded at the low edge, and its request rises at the high edge. The
``pclk`` side, which its own reset has not yet reached, takes that request at
its third edge, and STATUS differs from 1.3's for one ``pclk`` period inside
the APB reset, until the reset clears it. The task readable compares STATUS
only while ``presetn`` is high and the ``pclk`` side is out of reset, and
passes by PDR (run r21). The mutant is therefore not equivalent, although no
APB read can tell it from 1.3. It breaks the rule of specification section
13.2 that no request follows a load taken while the synchronizer reads low.

That counterexample became two tests, each of which fails on the mutant and
passes on 1.3. The proof's tasks low_snapshot and low_power_up assert the rule
and fail at step 3 (``make test-proof``, case launch_not_held). The unit
testbench's power-up case of section 9.1 fails at two of its eight phases, on
a snapshot loaded where the synchronizer read the pin low (``make
test-status-bench``). The two proof tasks take a few seconds and run in CI
with the status proof. The miter takes two to three and a half minutes and is
a check on a hand-made copy rather than on the design, so it runs in ``make
signoff`` with 1.3's other checks and not in CI. The main testbench's resets
runs still do not catch this mutant, because they never start the
synchronizer in that state.

10 Not covered
==============

The scan ports are held idle (``scan_en`` low) and ``scan_out`` is not checked.
``out_data`` and ``prdata`` are not checked outside valid and ready cycles,
because the interface leaves them free there. The fifth-frame limit is reached
only in the small run, on the history input while the pixel source is held
back, and no other run is refused a snapshot. Frames higher than 10 blocks are
not played, so the largest heights are checked only as stored register values.
The search reads are not seen at the ports, so the release of a window buffer
and a current-NIR bank is checked only against the shortest search.

At a slot of 112 cycles the current-NIR bank, not the input buffer, holds back
block k+3, so the exact latency and sustained ready checks are made only at 64.
The late-window check of the drain run also assumes a slot of 64, since at 112
the older frame's last word is due after the 200-cycle hold. ``make
workload-4`` runs outside CI, so the four-unit build is not checked at every
landing.

The commit take and the search's row hold are checked only by the unit
testbenches, whose changes the mutant check cannot reach (section 6.3). The
search testbench is written for eight units a column and ends with ``BENCH
FAIL`` on a four-unit build. The STATUS lag check leaves CONFIGURED open after a
core reset, does not judge the reset sweep's own timed accesses, and is loosest
where reads are few: the stalls, small, commit and search runs judge only the
reads that their commits make, and the commit run measures no lag at all.

For ECO 1, the power-ups with ``presetn`` first and with both resets together
are made at one phase for each stop, and only those with ``rst_n`` first at all
eight; ECO 2's bench patch makes all three orders at every phase. ``presetn`` pulses that a ``pclk`` edge samples but that are shorter than
the minimum length are not played, since the specification gives no outcome for
them. A second take of the same holding register after a short pulse shows
neither at the ports nor at the commit unit's outputs, so in 1.1 the rule that
an acknowledge already up stays up is checked only through BUSY, within its
bounds; ECO 2's unit testbench checks it at the exact BUSY edge (section 8.1). A commit taken one ``clk`` cycle late is caught at the ports only
through the take window (section 7.5). The commit testbench plays its
``presetn`` cases at the nominal clocks only. Both resets runs fail in the
four-state simulator from their unknown start (section 7.3); the proof of
section 8.2 shows that this is the simulator's pessimism, and the runs stay in
as a listed miss of that simulator.

For ECO 3, STATUS reads take three ``pclk`` edges each, so between the release
and the bound only every third edge is sampled, and the earlier reset's own
bound edge was read in 21 of 82 trials. The commit runs' ``presetn`` pulses
that no ``pclk`` edge samples pass on 1.3, but they are aimed at the commit and
not at the status handshake, whose short-pulse effects the specification
leaves open (section 13.4). The new checks ran in Verilator, as sign-off runs the
bench, and not in the four-state simulator.
