==========================================
r06: Sign-off
==========================================

1 Run
=====

The third whole sign-off (``make signoff SIGNOFF_ARGS=--record``) ran on the
RTL of commit 10979e6 with a hold margin of 12 ps in the clock-tree and ECO
repairs, four threads, in about 34 minutes from synthesis to the last project
check. Sign-off passed (28 checks, five not applicable), and so did the
project's own checks. ``runs/signoff.csv`` holds the figures of this run.

2 Layout
========

Synthesis gave 26,767 cells, 7,862 of them registers. The outline is 170.0 by
113.1 um of core at 53.0% starting utilization, and the final layout holds
32,950 placed cells (5,346 um2, 59.4% utilization with the macros). The
``clk`` tree has 298 buffers and ``pclk`` 19. The repairs added about 3,800
hold buffers, most of them at the SRAM inputs, the port registers and the scan
inputs. The router left no violation, and the ECO stage needed one round.

3 Results
=========

The sign-off figures are given in the table below.

==========================  ====================
Item                        Value
==========================  ====================
Setup, SS                   +68.0 ps
Hold, worst corner          +4.8 ps
Clock latency, SS           188 ps (mean)
Clock skew                  23.1 ps
Port registers from mean    9.6 ps
Clock pin slew, TT          31.6 ps
Power, TT                   80.0 mW
IR drop, VDD and VSS        1.75% and 1.27%
DRC and router violations   0 and 0
Wire length                 190,108 um, M2 to M7
==========================  ====================

The project's checks on the final layout gave a starting utilization of
53.0%, 16 chains of 507 to 508 flops (``pclk`` 250), a largest fanout of 23,
stages within 85 ps of the slowest (s15, 684.5 ps), no SLVT cell, and the
clock figures below.

=========================  ============  ============  ============
Item                       SS            FF            TT
=========================  ============  ============  ============
Insertion                  200.8 ps      124.0 ps
Skew                       21.8 ps       18.9 ps
Port registers from mean   8.8 ps        6.9 ps
Clock pin slew                                         32.5 ps
=========================  ============  ============  ============

4 Not checked
=============

The SRAMs have no layout in the kit and stand in the GDS as black boxes, so
the decks check only their pins and the metal around them. Their timing is the
kit's typical view with a 10% derate at every corner. The kit has no antenna
rules.
