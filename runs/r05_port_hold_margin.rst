==========================================
r05: Hold at the Input Port Registers
==========================================

1 Run
=====

The second whole sign-off ran on the RTL of commit 10979e6 (26,777 cells
synthesized, 7,862 registers), with the fixes of r04. Every check passed but
slack, and the record check wrote the first ``runs/signoff.csv``. The
project's own checks passed, with the fanout check now clean (largest fanout 23).

2 Failure
=========

Thirty-two input port paths missed hold at FF in both modes.

::

    fail hold/func/FF: -0.001536 ns (at least 0), in_pixel[11] to u_input.in_pixel_q[11]$_DFF_P_/D;
    32 of 16544 endpoints miss, by 0.02509 ns in all

The input delay counts from the register nearest the mean clock arrival, and
the ``in_pixel`` registers are clocked about 24 ps after it on the late side at
FF. The ECO stage had repaired these paths to +5 ps on its own extraction, in
one session with both corners, and sign-off found them 6.5 ps worse in a
session of FF alone. The hold margin of the clock-tree and ECO repairs is
raised from 5 to 12 ps, which added about 1,000 hold buffers.

3 Results
=========

The figures before and after are given in the table below. After the fix,
slack alone was run on a second build (``build/be2``); r06 is the whole run.

====================  ====================  ====================
Item                  Before                After
====================  ====================  ====================
Setup, SS             +67.4 ps              +68.0 ps
Hold, worst corner    -1.5 ps               +4.8 ps
Hold buffers          about 2,800           about 3,800
Power, TT             79.9 mW               see r06
Cell area             5,256 um2             see r06
====================  ====================  ====================
