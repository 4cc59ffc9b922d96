==========================================
Astilbe-TNR Integration
==========================================

The block is the hard macro ``tnr``, one flat ASAP7 layout of 179.118 by
120.960 um with ten SRAMs, on the core clock ``clk`` at 1.125 GHz and the APB
clock ``pclk`` at 200 MHz. Run r12 signed off release 1.0 at the release bars,
with the layout of runs r10 and r11 rebuilt byte for byte, and the layout
figures below are of that layout. Release 1.1 is that layout with ECO 1, six
cells added in fill sites (Astilbe-TNR Specification, section 11). Its pins,
outline, power grid and clock tree are those of 1.0, and the figures below hold
for it except where a 1.1 figure is given. Release 1.2 is 1.1's layout with
ECO 2, which changes the masters of 3,009 logic cells in place and nothing
else (section 12 of the specification). Its figures are 1.1's except for the
port timing of section 5.2 and the power of section 1.4. Its leakage at SS is
1.3992 mW against 1.4136 mW in 1.1, and its power at TT on the workload
53.00 mW against 53.07 mW (run r18), so the drop figures of section 1.3 hold
for it unchanged. Release 1.3 is 1.2's layout with ECO 3, seven gates added in
fill sites beside the status crossing (section 13 of the specification), which
changes what STATUS shows after an APB reset (Astilbe-TNR Interface, section
4). Its figures are 1.2's, with the port timing of section 5.2 and the power of
section 1.4 measured again (run r19h).

1 Power
=======

1.1 Supply pins
---------------

The block has one supply, VDD, and its ground, VSS. Both are brought out as
vertical M7 straps of 0.544 um at a pitch of 10.8 um across the whole core,
VSS at 4.86 um and VDD at 10.26 um from the die's west edge, and from 2.15 um
above the die's south edge to 2.15 um below its north edge. The block uses no
metal above M7, so M8 and M9 are free for the top's grid.

1.2 Feed points
---------------

The top feeds the block from horizontal M8 straps at a pitch of 21.6 um for
each net. VDD straps lie 10.8 um above the die's south edge and every 21.6 um
above it, and VSS straps 10.8 um above each VDD strap. Each M8 strap is joined
to every M7 pin of its own net that it crosses, which gives 96 feed points for
VDD and 80 for VSS on the present outline. These points are the sources that
sign-off uses for the block's static drop. They are generated from the
power-grid layout by ``scripts/power_sources.py``, which holds the M8 pitch and
offsets given here.

1.3 Drop budget
---------------

The requirement bounds the static drop to 3% of the supply on each rail. The
drops of the block and of the top add, so the 3% is shared between the two
levels, in the same way for VDD and VSS. The block takes two thirds (2.0% of
the supply) and the top one third (1.0%). Between the bumps and the cells the
top owns only the two thick upper layers, M8 and M9. The block owns the seven
thinner ones with their via stacks down to the M1 rails, where most of the
grid's resistance lies.

The block's drop from the feed points of section 1.2 to its cell rails is
compared with its share in the table below. The figures are those of run r10
on the sign-off workload at TT and the full ``clk`` rate, and runs r12, r14
and r18 measured the same. Sign-off drew them from its ``power_mw`` of
83.1 mW, so they are pessimistic (section 1.4).

=====  =============  =============  ===========
Rail   Block's share  Measured, r10  Margin
=====  =============  =============  ===========
VDD    2.0%           1.48%          0.52 points
VSS    2.0%           1.53%          0.47 points
=====  =============  =============  ===========

The top must keep its own drop over the block within 1.0% of the supply on
each rail, measured at the feed points of section 1.2. A top grid with other
M8 straps gives other feed points, and the block's drop must then be checked
against its share again.

1.4 Power
---------

The block's power at TT on the sign-off workload, in the functional mode at
the full ``clk`` rate, is given for each release in the table below. The first
figure counts the SRAMs once and is the one that the top should take for the
block. Sign-off's ``power_mw`` is given beside it, since the power goals of
releases 1.2 and 1.3 are set on it. ECO 3's seven gates add 0.0001 mW.

=======  ====  =========================  =====================
Release  Run   Block, SRAMs counted once  Sign-off ``power_mw``
=======  ====  =========================  =====================
1.0      r12   53.07 mW                   83.07 mW
1.1      r14   53.07 mW                   83.07 mW
1.2      r18   53.00 mW                   83.00 mW
1.3      r19h  53.00 mW                   83.00 mW
=======  ====  =========================  =====================

Sign-off's power step reads the SRAMs' power from the kit's Liberty model and
then adds the 30 mW that the limits state for them (5 mW for each of the two
``fakeram7_64x256`` and 2.5 mW for each of the eight ``fakeram7_128x64``), so
``power_mw`` counts the SRAMs twice. The block's figure is ``power_mw`` less
those 30 mW. The SRAMs take 31.56 mW of it in 1.1 and 1.2 by their Liberty
model (power tables of run r18). The kit gives that model at the typical
corner only, so this share is an estimate.

The IR drop of section 1.3 rests on the sum, the cells with the SRAMs' Liberty
power and the stated 30 mW on top of it, so the drop figures are pessimistic.

2 Pins
======

2.1 Outline and layers
----------------------

The abstract is a macro of class BLOCK, 179.118 by 120.960 um, with its origin
at the die's south-west corner. The core lies 2.16 um inside each edge. The ten
SRAMs stand where the specification places them (Astilbe-TNR Specification,
section 10.2), with the history banks, which have the highest power density,
at the south-east.

The block uses M1 to M7, and the abstract obstructs these layers with the
block's drawn shapes. M8 and M9 are left free for the top's power grid and for
its signals over the block. The obstructions follow the shapes and do not cover
each layer whole, so the abstract alone does not keep a router out of the gaps
on M2 to M7. The top must route over the block on M8 and M9 only.

2.2 Signal pins
---------------

Each interface is a group of pins on one stretch of one edge (Astilbe-TNR
Specification, section 10.3), on two layers that alternate from pin to pin.
Their positions in the layout of run r10 are given in the table below, as pin
centres in um. They are counted from the die's south edge on the west and east
edges, and from its west edge on the north and south edges.

==================  =====  ======  ====  =================  ==========
Group               Edge   Layers  Pins  Centres (um)       Mean pitch
==================  =====  ======  ====  =================  ==========
Block input         west   M4, M6    48  13.31 to 47.18     0.72 um
Window refill       south  M5, M7   194  21.80 to 105.17    0.43 um
History refill      south  M5, M7   130  124.28 to 176.78   0.41 um
Output              east   M4, M6    65  84.49 to 118.52    0.53 um
Test                north  M5, M7    33  29.20 to 80.03     1.59 um
Clocks and resets   north  M5, M7     4  85.64 to 93.52     2.63 um
APB                 north  M5, M7    81  98.70 to 159.08    0.75 um
==================  =====  ======  ====  =================  ==========

Each pin is snapped to a track of its layer, so a single spacing differs from
the mean by up to one track pitch. M4 and M5 pins are 0.024 um wide and 0.084
um deep, M6 and M7 pins 0.032 um wide and 0.070 um deep, and each pin touches
the die edge.

Within a group the pins run from south to north on the west and east edges,
and from west to east on the north and south edges, in the order given below.
Bus bits run from 0 upward, and the first pin of each group is on the lower
layer.

==================  ======================================================================
Group               Order
==================  ======================================================================
Block input         ``in_valid``, ``in_ready``, ``in_pixel``
Window refill       ``win_valid``, ``win_ready``, ``win_data``
History refill      ``hist_valid``, ``hist_ready``, ``hist_data``
Output              ``out_valid``, ``out_data``
Test                ``scan_en``, ``scan_in``, ``scan_out``
Clocks and resets   ``clk``, ``rst_n``, ``pclk``, ``presetn``
APB                 ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
                    ``pready``, ``pslverr``
==================  ======================================================================

3 Clocks
========

3.1 Clocks and modes
--------------------

``clk`` and ``pclk`` are asynchronous to each other, and both enter at the
middle of the north edge. The block's function is specified for clocks that
give every ``pclk`` period from 1 to 6 ``clk`` edges, so the top must never run
``pclk`` faster than ``clk`` (Astilbe-TNR Specification, section 8.1). The
block is timed in a functional mode and a scan shift mode, with the clocks
given in the table below.

=====  ==========  ==================  ==================  =================  ===========
Clock  Mode        Period              Uncertainty, setup  Uncertainty, hold  Scan chains
=====  ==========  ==================  ==================  =================  ===========
clk    functional  889 ps (1.125 GHz)  27 ps               10 ps
pclk   functional  5 ns (200 MHz)      150 ps              10 ps
clk    shift       10 ns (100 MHz)     27 ps               10 ps              0 to 14
pclk   shift       10 ns (100 MHz)     150 ps              10 ps              15
=====  ==========  ==================  ==================  =================  ===========

3.2 Insertion delay
-------------------

The ``clk`` tree was measured on the final layout with extracted parasitics,
one corner a session, over the clock pins of its 8,214 registers. Clock gates
and SRAMs, whose clock pins are leaves of the same tree, are left out. The
figures are given in the table below. The specification's targets are in
Astilbe-TNR Specification, section 10.5.

=========================  ========  ============  ========
Item                       SS        TT            FF
=========================  ========  ============  ========
Earliest register          185.7 ps  137.7 ps      110.2 ps
Mean arrival               193.6 ps  143.4 ps      115.5 ps
Latest register            209.8 ps  155.5 ps      125.2 ps
Skew                       24.1 ps   17.8 ps       15.0 ps
Port registers from mean   15.5 ps   not measured  9.0 ps
Clock pin slew             38.7 ps   27.7 ps       22.8 ps
=========================  ========  ============  ========

The latest register, the skew at SS and FF, the port registers and the slew
are given in the record of run r10. The earliest register and the mean are read
from the clock check logs of run r11, whose other figures match that record,
and the TT skew is the difference of the two TT latencies. The check judges the
port registers at SS and FF only.

The 437 registers behind the block input, refill and output ports are leaves of
the same tree, within the figure above of the mean arrival. The port budgets
count from the mean (section 5.1), so the top balances its tree against it. The
top's registers at these ports should see the clock later than the block's
``clk`` pin by the mean arrival, 193.6 ps at SS, 143.4 ps at TT and 115.5 ps at
FF.

The Liberty models include the insertion delay in their arcs, because they are
written from the routed layout with propagated clocks, and they give the clock
tree path of ``clk`` and ``pclk`` at each corner. The top therefore sets no
latency for the block's clock pins. The ``pclk`` tree is built like the ``clk``
tree, but the project's clock check does not measure it, and its insertion is
known only through the models.

4 Resets
========

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pin. Each pin enters a two-flop
synchronizer in its own domain, so that assertion and release both reach the
logic at a clock edge, and no flop has an asynchronous reset (Astilbe-TNR
Specification, section 8.2). The top can therefore assert and release either
reset at any phase of its clock. The requirements on the top are given in the
table below.

========  =================================================================  ==========================
Item      Requirement                                                        Stated in
========  =================================================================  ==========================
rst_n     low for at least 8 cycles of ``clk``, with ``clk`` running         Specification, section 8.3
presetn   low for at least 4 cycles of ``pclk``, with ``pclk`` running       Specification, section 8.3
Power-up  both asserted; ``clk`` runs through the minimum length of          Specification, section 8.3
          ``rst_n`` before ``presetn`` is released; ``pclk`` may start late
Release   1.1: in any order and at any phase. 1.0: ``rst_n`` no earlier      Specification, section 8.3
          than ``presetn``
========  =================================================================  ==========================

From the third edge of its clock after a reset pin falls, the handshake
outputs of that domain are low until the reset is released (Astilbe-TNR
Interface, section 5). A core reset can therefore cut a block's 64 output words
short.

Until ``presetn`` has reached them, the ``pclk`` flops hold arbitrary values,
and the configuration crossing's request and holding register are among them.
In release 1.1 the core samples ``presetn`` through a synchronizer of its own in
``clk`` and takes no commit while it reads the pin low, so a top whose APB clock
starts after the core clock, or whose reset controller releases ``rst_n`` first,
needs no sequencing of its own. ``clk`` must still run while ``rst_n`` is low,
before ``presetn`` is released, because the core's own crossing flops are
arbitrary until then. A top that takes release 1.0 must release ``rst_n`` no
earlier than ``presetn``, or a core that leaves reset first can take an
arbitrary request as a commit of an arbitrary configuration.

Once both domains have been reset, each reset can be used alone. A core reset
drops the blocks in flight and the words not yet output, returns the core's
configuration to its defaults and keeps the ready outputs low until software
commits again. The APB registers keep their values. An APB reset returns the
APB registers to their reset values, and the core goes on with the
configuration it holds. The outcomes for a commit in flight are given in
Astilbe-TNR Specification, section 8.4.

5 Port timing
=============

5.1 Budgets
-----------

The specification gives the top a share of each port's period, as an input or
output delay counted from the mean clock arrival at the block's registers
(section 3.2). The block was signed off with the delays given in the table
below, with each input driven by a BUFx4_ASAP7_75t_R and each output loaded
with 5 fF. Cell and net delays are derated by 5%, and the SRAMs by 10%
(section 8.3).

=========================  ========================================  =====  ===========  ============
Interface                  Ports                                     Clock  Input delay  Output delay
=========================  ========================================  =====  ===========  ============
Block input                ``in_valid``, ``in_pixel``, ``in_ready``  clk    0 to 356 ps  0 to 400 ps
Window and history refill  ``win_*``, ``hist_*``                     clk    0 to 489 ps  0 to 400 ps
Output                     ``out_valid``, ``out_data``               clk                 0 to 400 ps
APB                        ``psel`` to ``pslverr``                   pclk   0 to 2.5 ns  0 to 2.5 ns
Test, functional mode      ``scan_en``, ``scan_in``, ``scan_out``    clk    0 to 356 ps  0 to 400 ps
Every port, shift mode     all                                       both   0 to 2.0 ns  0 to 2.0 ns
=========================  ========================================  =====  ===========  ============

In the functional mode ``scan_in[15]`` and ``scan_out[15]`` count from
``pclk``, and the other test ports from ``clk``. In the shift mode each port
counts from the clock of its interface or chain.

5.2 Port timing of the models and the layout
--------------------------------------------

The table below gives the port timing of each interface, worst over its bits,
from the Liberty models of the hand-off set and from the routed layout's own
timing with its parasitics. Setup and hold are the times that the data must
arrive before the clock edge and stay after it, and clock to output is the
output's delay after the edge, each counted from the edge at the ``clk`` or
``pclk`` pin, so the clock insertion is in every figure. Each input is driven
by a BUFx4_ASAP7_75t_R and each output carries 5 fF. The layout is timed with
propagated clocks, without derate or uncertainty, one corner a session. Diff is
the model's figure less the layout's. All times are in ps. The table is
release 1.3's, generated by ``scripts/port_timing.py`` (``make LEVEL=tnr_eco3
port-timing``) at commit 6ae644b on the final layout of run r19h. Release
1.2's own run of the script gives the same figure in every entry. ECO 3 moved
the models' arcs of ``scan_in[7]``, ``scan_in[11]``, ``presetn``, ``psel``
and ``penable`` and the ``pclk`` minimum period by at most 0.11 ps, through
the coupling of its new wires, which no entry shows at 0.1 ps.

ECO 2's threshold swaps lie on some port paths, behind the port drivers that
it keeps. Against release 1.1 they move the figures given in the table below,
in the model, and nothing else; the layout's figures move by as much within
2.6 ps.

==============  ====================  ======  ======  ======
Interface       Figure                SS      TT      FF
==============  ====================  ======  ======  ======
Block input     setup                 +54.4   +30.3   +17.0
Block input     clock to output, max  +25.8   +15.0   +8.5
Block input     clock to output, min  +21.9   +12.4   +6.9
Window refill   setup                 +6.7    +5.2    +3.0
Window refill   clock to output, max  +16.3   +9.8    +5.9
Window refill   clock to output, min  +16.7   +10.0   +6.1
==============  ====================  ======  ======  ======

A top that was closed against 1.1's models, rather than against the budgets of
section 5.1, must time these paths again. Release 1.0's table was generated
at commit 464b381 (run r12); 1.1's differed from it only at the test ports,
whose setup in the layout was 0.1 ps lower at each corner and whose hold at FF
was 0.6 ps higher.

Release 1.3's port timing is given in the table below.

==============  ====================  ========  =========  =======  ========  =========  =======  ========  =========  =======
Interface       Figure                SS model  SS layout  SS diff  TT model  TT layout  TT diff  FF model  FF layout  FF diff
==============  ====================  ========  =========  =======  ========  =========  =======  ========  =========  =======
Block input     setup                 192.8     169.3      +23.6    117.1     101.0      +16.0    74.7      63.2       +11.5
Block input     hold                  145.5     128.9      +16.7    110.4     97.6       +12.8    93.0      82.2       +10.8
Block input     clock to output, max  449.3     447.1      +2.2     319.8     317.4      +2.4     245.2     242.5      +2.7
Block input     clock to output, min  424.7     423.0      +1.7     302.9     301.2      +1.7     233.1     231.2      +2.0
Window refill   setup                 -25.1     -40.1      +15.0    -31.9     -42.7      +10.9    -32.6     -40.9      +8.3
Window refill   hold                  130.2     114.1      +16.1    105.3     93.3       +12.0    93.0      82.8       +10.2
Window refill   clock to output, max  459.6     457.5      +2.2     326.3     324.2      +2.1     249.4     246.9      +2.5
Window refill   clock to output, min  430.4     428.5      +1.9     308.4     306.6      +1.8     237.7     235.6      +2.1
History refill  setup                 -29.7     -42.2      +12.5    -39.0     -47.1      +8.1     -37.7     -43.5      +5.8
History refill  hold                  135.0     119.5      +15.5    107.9     96.8       +11.1    93.2      83.4       +9.7
History refill  clock to output, max  424.1     421.9      +2.2     295.1     292.9      +2.2     223.7     221.2      +2.5
History refill  clock to output, min  388.4     386.5      +1.9     275.6     273.7      +1.9     211.2     209.1      +2.1
Output          clock to output, max  454.0     451.8      +2.2     312.9     310.8      +2.2     235.1     232.7      +2.5
Output          clock to output, min  328.4     326.5      +2.0     234.6     232.7      +1.9     182.1     180.0      +2.1
APB             setup                 26.2      18.3       +7.9     10.9      5.7        +5.2     3.3       -0.7       +4.1
APB             hold                  43.0      34.9       +8.1     39.1      33.4       +5.8     34.0      29.5       +4.5
APB             clock to output, max  348.8     348.1      +0.6     233.1     232.6      +0.5     169.1     168.8      +0.4
APB             clock to output, min  238.2     237.9      +0.3     165.3     165.0      +0.3     124.4     124.2      +0.2
Test            setup                 40.0      31.6       +8.3     21.6      15.7       +5.9     8.2       3.7        +4.5
Test            hold                  134.7     119.3      +15.4    106.3     94.7       +11.6    92.4      82.2       +10.2
Test            clock to output, max  470.6     468.4      +2.2     327.0     324.8      +2.2     246.0     243.4      +2.6
Test            clock to output, min  265.4     265.0      +0.4     183.3     183.0      +0.3     136.8     136.6      +0.2
==============  ====================  ========  =========  =======  ========  =========  =======  ========  =========  =======

The two sources differ for the reasons below.

- The models are written from the constraints with their 5% derates, and their
  setup and hold arcs carry the derate. They are therefore 4 to 21 ps more
  pessimistic than the plain layout, most at SS, where the port paths and the
  clock insertion are longest. With the derates applied to the layout as well,
  setup and hold matched the model within 3 ps at SS.
- The clock to output arcs are written without the derate, and lie within 0.2
  to 2.7 ps of the plain layout, the rest being interpolation in the models'
  tables. A top that times the block by its models must apply its own 5% derate
  to these arcs, or its setup and hold at the block's outputs are about 5% too
  optimistic.
- The refill inputs show a negative setup time because their registers see the
  clock about 190 ps after the pin at SS, so data may arrive after the edge at
  the pin.
- No port path reaches an SRAM, so the SRAMs' typical-only view does not enter
  these figures.

The read-back of section 8.2 also places each model in a top and times its
ports against the budgets of section 5.1, with the clock uncertainties and the
top's port registers at the mean of the model's clock path. Every interface
meets its budgets there at SS, TT and FF. In releases 1.2 and 1.3 the smallest
margins are 112.3 ps of setup (block input, SS; 166.7 ps in 1.0 and 1.1) and
10.0 ps of hold (APB, FF).

6 Scan
======

The design is full scan with 16 chains, stitched by placement (Astilbe-TNR
Specification, section 9). Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. The chains of the layout of run r10 are given in the table
below.

========  =====  ==========  =====  ==========  =====
Chains    Clock  1.0 flops   Total  1.1 flops   Total
========  =====  ==========  =====  ==========  =====
0 to 8    clk    548         4,932  548         4,932
9 to 10   clk    547         1,094  548         1,096
11 to 14  clk    547         2,188  547         2,188
15        pclk   258         258    258         258
========  =====  ==========  =====  ==========  =====

All 8,472 registers of 1.0 and 8,474 of 1.1 are on a chain, and no chain ends
on the first stage of a synchronizer. The range of 547 to 548 flops and the
``pclk`` chain of 258 are given in the record of run r10, and the split between
the two lengths is read from the scan check log of run r11. ECO 1 put one new
flop on each of chains 9 and 10, twelve and ten flops from their scan inputs
(run r13).

To shift, ``scan_en`` is held high and both clocks run at 100 MHz, ``clk`` for
chains 0 to 14 and ``pclk`` for chain 15. While ``scan_en`` is high the clock
gates are open and each SRAM's chip enable is held off. A load takes 548 shift
cycles. Each chain was shifted through in the scan shift simulation on the
final netlist (run r10).

In functional mode the top or the tester must hold ``scan_en`` low, which is
how the functional constraints and sign-off take it. ``scan_in`` may take any
value, because it reaches only the scan inputs of the first flops, which
``scan_en`` low deselects. ``scan_out`` follows the last flop of each chain and
has no meaning.

7 Latency and throughput
========================

The write DMA and the tone mapper take the output as the interface gives it
(Astilbe-TNR Interface, section 2.2). A block's 64 words come in 64
consecutive cycles with ``out_valid`` high, and the output has no
back-pressure, so both must take a word in each cycle in which ``out_valid``
is high. The schedule that they are sized against is given in the table below.

===================  ================================================  ===============================
Item                 Value                                             Stated in
===================  ================================================  ===============================
Update latency       18 cycles from a pixel's read to its word on      Specification, section 6.5
                     ``out_data``, so a block's first word follows
                     its slot's start by 18 cycles
Block interval       one block per 64 cycles inside a frame and        Specification, section 4.6
                     across row changes
Frame change         at most 128 cycles between the first words of     Specification, section 4.6
                     consecutive blocks
Pixel rate           1.125 Gpixel/s, of which a 4K stream at 60        Specification, section 1
                     frames/s uses 44%
===================  ================================================  ===============================

The intervals hold with each source always valid and frames sent back to
back. The frame change bound also needs each frame's configuration to reach
the core before the frame's first beat (Astilbe-TNR Specification, section
7.2). A source that stalls widens the gaps between blocks, but does not split
a block's 64 words, which only a core reset cuts.

In run r10 the workload bench measured 64 cycles for each interval inside
frames and across rows, and 92 cycles across frame changes. An assertion held
the latency of 18 cycles over all bench runs.

8 Hand-off
==========

8.1 Views
---------

``make handoff`` builds the hand-off set from the final layout into
``build/tnr/handoff/``, ``make LEVEL=tnr_eco1 handoff`` builds release
1.1's into ``build/tnr_eco1/handoff/``, ``make LEVEL=tnr_eco2 handoff``
release 1.2's into ``build/tnr_eco2/handoff/`` and ``make LEVEL=tnr_eco3
handoff`` release 1.3's into ``build/tnr_eco3/handoff/``. Each set holds the
views given in the table below.

============  ===========  ===============================================================
View          Corners      Contents
============  ===========  ===============================================================
GDS                        final layout, top cell ``tnr`` of 179.118 by 120.960 um,
                           database unit 0.25 nm, with the kit's cell layouts merged and
                           the two SRAM cells empty, since the kit has no layout of them
Abstract LEF               macro ``tnr`` of class BLOCK, its 555 signal pins, the supply
                           pins of section 1.1 and obstructions on M1 to M7
Liberty       SS, TT, FF   timing model of the functional mode, written from the routed
                           layout with propagated clocks
Netlist                    Verilog of the final layout with the kit's cells and the SRAMs,
                           fillers and taps included, without supply connections
SPEF          SS, TT, FF   extracted parasitics of every net
SDC           func, shift  the block's constraints of each mode as it was signed off
File list                  each file of the set with its size and checksum
============  ===========  ===============================================================

8.2 Read-back
-------------

``make handoff-check`` reads each view of the set back in the kind of tool
that takes it, and fails on any error and on every warning but two kinds that
it names and counts (the kit's SIMPLE libraries' STA-1212 and ORD-2011 for
fillers and taps, which have no signal pins). ``make signoff`` runs it. The
steps are given in the table below, with the results of run r12. On release
1.1's set in run r14 every step passed as well, with 38,449 of 38,753 driven
nets annotated and the same 312 drivers without a load, and so it did on 1.2's
set in run r18. On 1.3's set in run r19h every step passed, with 38,456 of
38,760 driven nets annotated and the same 312 drivers without a load.

===========================  ============================================  ==========================================
View                         Read back as                                  Result
===========================  ============================================  ==========================================
LEF and Liberty, each        a macro placed in a small top, its ports      555 pins in LEF, Liberty and netlist, no
corner                       timed against the budgets of section 5.1      mismatch, every budget met
Netlist and SPEF, each       linked against the kit's cells and the SRAM   38,443 of 38,747 driven nets annotated
corner                       models, every net annotated                   (99.22%); the other 312 drive no load
SDC, func and shift          read on the netlist at SS                     no constraint matches nothing, no
                                                                           unconstrained endpoint
GDS                          read in KLayout                               one top cell ``tnr`` of the LEF's size,
                                                                           only the SRAM cells empty
===========================  ============================================  ==========================================

``make test-handoff`` spoils a copy of the set (a pin dropped from the LEF, a
Liberty pin renamed, a net cut from a SPEF, a constraint on a missing port, the
output delays lost and a stray top cell in the GDS) and shows the read-back
failing on each.

With ``scan_en`` held at 1, as the shift constraints hold it, OpenSTA takes the
ICG cells' clock arcs as disabled, and the 6,673 registers behind the 44 clock
gates then read as unclocked. The read-back therefore holds scan enable at the
scan flops' SE pins instead of at the port, and prints both counts. A top that
times shift mode in OpenSTA meets the same effect.

8.3 Caveats
-----------

The hand-off set has the limits listed below.

- The SRAMs have a typical timing view only, which is derated by 10% at each
  corner. Any figure that rests on them is an estimate, including the block's
  setup slack of +47.3 ps at SS and hold slack of +4.9 ps (run r10).
- The kit has one set of extraction rules, so the three SPEF files hold the
  same values, and the corners differ only in their cell libraries.
- The crossings between ``clk`` and ``pclk`` are bounded in the block's
  constraints by ``set_max_delay`` exceptions to the synchronizers' first
  stages and to the capture registers, and the Liberty models do not carry
  them. The top must not time through the block's crossings, and relies on
  the block's own sign-off for them (runs r11 and r12).
- The bound on the wire from each reset pin to its synchronizers appears in the
  models as a setup arc of ``rst_n`` to ``clk`` and of ``presetn`` to
  ``pclk``, and in release 1.1 of ``presetn`` to ``clk`` as well. The resets
  are asynchronous at the pin (section 4), so the top can treat these arcs as
  false paths.
- The clock to output arcs of the models carry no derate (section 5.2), so a
  top must derate them itself.
- The Liberty models are of the functional mode, in which ``scan_en`` is held
  low, so ``scan_en`` has no arc and shift is not modelled. ``pwdata[31:30]``
  have no arc either, since no register field reads them. Shift timing at the
  top rests on the netlist, the SPEF and the shift SDC.
- The SRAMs are black boxes in DRC and LVS, so only their pins and the metal
  around them are checked.
- The kit has no antenna rules, and no antenna check was made.
- Sign-off's DRC in runs r11 and r12 covered 47 of the die's 234 windows, as its deck
  does by default.
