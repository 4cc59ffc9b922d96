==========================================
r15: Power analysis of release 1.1
==========================================

1 Run
=====

``make LEVEL=tnr_eco1 power-summary`` read the 1.1 final database that make
had rebuilt (ECO 1's final DEF as in r14), with the flow's extraction at SS,
TT and FF, one corner and mode a session, and the pin activity of the
sign-off workload that the 1.1 sign-off run wrote
(``signoff/activity/activity.tcl`` in its run folder). Sign-off's power step
was read first, its script and command line in its run folder, so that the
corner (TT) and the activity are the same. The first run, at commit 508eb4c,
counted no synchronizer and left out the tie cells (design review, section 7,
K8); the run was repeated at bf32b38 with both fixed, and the specification's
section 12.2 gives the repeated run's tables. No ECO had run, and no target of
section 12.5 had been read against a changed layout.

2 Results
=========

The cells sum to 53.07 mW at TT, as sign-off's power step reads them, and the
limits' 30 mW for the SRAMs gives sign-off's 83.07 mW. The groups that an ECO
on a frozen tree and placement can reach are given in the table below.

=====================  =====  =======  =====
Group                  Cells  mW, TT   Share
=====================  =====  =======  =====
combinational logic    23278  4.982    6.0%
hold buffers           1294   0.388    0.5%
all that is out of     9777   77.696   93.5%
reach (SRAMs,
registers, clock
tree, port drivers,
synchronizers, ties)
=====================  =====  =======  =====

Leakage at SS is 1413.6 uW, of which the SRAMs' typical model gives
1289.0 uW at every corner, the standard cells 124.6 uW and the logic and hold
buffers 54.4 uW. The 4,719 logic cells in LVT or SLVT leak 30.7 uW of that.
Of the logic and hold cells, 42 have less than 47.3 ps of setup slack at SS
as the flow's extraction reads it, and 161 less than 60 ps.

3 What followed
===============

The analysis set the candidate cells, the setup margin and the targets of the
specification's section 12.5 before the first ECO run. The estimate of reach
that the power goal came from was corrected afterwards (section 12.3): every
candidate at once, in the timer on the same database, reaches 82.91 mW, above
the goal of 82.90 mW.
