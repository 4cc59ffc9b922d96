==========================================
r10: Sign-off at eight units
==========================================

1 Run
=====

``make signoff`` ran on commit 22aae77, the first commit with the eight-unit RTL
of ebef99e, the generated feed points, the clone pass and the hold repair by
corner, with four threads, in about 38 minutes from synthesis to the last
project check. Sign-off passed 28 checks, five were not applicable, and only
``record`` failed, because every recorded figure of the four-unit design had
moved. The project's own checks all passed.

2 Layout
========

Synthesis gave 30,502 cells, 8,472 of them registers. The outline is 174.8 by
116.6 um of core (179.1 by 121.0 um die) at 53.0% starting utilization. The
clone pass copied no register, since none drives more than 24 sinks. The final
layout holds 34,333 standard cells without taps and fillers (5,846 um2 by
sign-off's count), 1,307 of them hold buffers (3.8%). The router left no
violation, and the ECO stage's repair needed one round.

The hold buffers by endpoint class, against the old flow on the same RTL in a
scratch build, are given in the table below.

=============  ===================  ===================
Class          Old flow             This run
=============  ===================  ===================
SRAM inputs    837                  227
Port registers 1,328                787
Scan hops      2,286                293
Other          75                   0
Total          4,526 (12.2%)        1,307 (3.8%)
=============  ===================  ===================

3 Results
=========

The sign-off figures are given in the table below.

==========================  ====================
Item                        Value
==========================  ====================
Setup, SS                   +47.3 ps
Hold, worst corner          +4.9 ps
Power, TT                   83.1 mW
IR drop, VDD and VSS        1.48% and 1.53%
DRC and router violations   0 and 0
Wire length                 228,042 um, M2 to M7
Bench                       block_cycles 64
Mutants                     28 of 30, 18 of 20 in control
Coverage                    99.8% lines, 99.7% branches
Gate-level runs             24 of 24
==========================  ====================

The project's checks on the final layout gave a starting utilization of
53.0%, 15 ``clk`` chains of 547 to 548 flops and a ``pclk`` chain of 258, each
shifted through in the scan shift simulation, no unknown control output in the
four-state runs of the RTL and the netlist, a largest fanout of 20, stages
within 107 ps of the slowest (s11, 718.7 ps), 11 SLVT cells (0.03%), and the
clock figures below.

=========================  ============  ============  ============
Item                       SS            FF            TT
=========================  ============  ============  ============
Insertion                  209.8 ps      125.2 ps      155.5 ps
Skew                       24.1 ps       15.0 ps
Port registers from mean   15.5 ps       9.0 ps
Clock pin slew             38.7 ps       22.8 ps       27.7 ps
=========================  ============  ============  ============

4 Mutant survivors
==================

Four mutants survived, and the bars were met with them:

- ``tnr_status_sync``, one bit of the hold-off counter's decrement stuck at 0:
  the hold-off after a core reset becomes shorter. It guards against the pclk
  side taking a request that a short core reset dropped while the snapshot
  data changes, which a zero-delay simulation cannot show.
- ``tnr_cfg_sync``, the take condition's acknowledge term inverted: the core
  takes a commit one clk cycle later. The specification does not fix the
  crossing's latency to the cycle, so no port check tells the two apart.
- ``tnr_search``, the bank compare of a row completing in the current cycle
  stuck at bank 0: a search of bank 1 then misses a row that completes in the
  current cycle and reads it one cycle later. The winner still comes before the
  rotation, which has four cycles of margin, so no port shows it.
- ``tnr_sequencer``, the room term of the history input's next-frame check
  inverted: the fifth-frame case of the ``small`` run offered the fifth frame's
  first history beat only long after the previous frame's last one, so the one
  cycle where the term decides was never reached. The case was tightened after
  this run.

5 Not checked
=============

``record`` compares with the figures of the four-unit design and needs renewing
with ``SIGNOFF_ARGS=--record``, which the next run does.
