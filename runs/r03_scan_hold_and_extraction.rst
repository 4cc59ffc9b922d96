============================================
r03: Hold at the Scan Inputs and Extraction
============================================

1 Run
=====

The first sign-off timing (``--only slack,electrical``) ran on the final layout
of the RTL of commit 0567bac after the ECO stage. It failed hold on one path,
and found that the ECO stage had judged hold on no wires at all.

2 Hold at the scan inputs
=========================

Sign-off reported one hold miss in both modes, at TT and FF.

::

    fail hold/func/FF: -0.006648 ns (at least 0), scan_in[0] to u_input.in_pixel_q[45]$_DFF_P_/SI
    fail hold/shift/TT: -0.003663 ns (at least 0), scan_in[0] to u_input.in_pixel_q[45]$_DFF_P_/SI

The functional constraints hold ``scan_en`` at 0, and under that case analysis
the router's timer drops the hold checks at the flops' SI pins, which sign-off
still makes. Hold is now repaired once more with ``scan_en`` free, in the clock
tree stage and in every ECO round. This also covers the shift mode, whose
clocks differ from the functional ones only in period.

3 Extraction
============

The ECO stage counted the violations after ``extract_parasitics``, which in the
router hands nothing to the timer unless ``-for_timing`` is given. Its count
(+3.4 ps hold) was taken on estimates, and a fresh session on the same database
found -12.5 ps at ``u_window.u_win0.u_ram/wd_in[188]``. The count now uses the
extracted wires, and the stage repairs in rounds (at most three) until nothing
is left, saving the database before each count.

4 Results
=========

The figures before and after are given in the table below. Sign-off's worst
slack is over both modes, and the ECO count is over SS and FF with ``scan_en``
free.

==========================  ====================  ====================
Item                        Before                After
==========================  ====================  ====================
Sign-off setup, SS          +37.4 ps              pass
Sign-off hold, TT and FF    -3.7 and -6.6 ps      pass
Sign-off electrical         pass                  pass
ECO count, setup            +28.9 ps              +31.9 ps
ECO count, hold             +3.4 ps (no wires)    +10.5 ps
==========================  ====================  ====================

5 Not checked
=============

Only slack and electrical were run. The rest of sign-off followed in r04.
