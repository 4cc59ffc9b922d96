==========================================
r09: Hold repair at each corner
==========================================

1 Cause
=======

About 3,800 hold buffers (11.7% of the placed cells in r06) came from a global
hold margin of 12 ps in the clock-tree and ECO stages. That margin had been
added in r05 because the flow's timer did not see the fast corner's misses on
port paths that sign-off found. The cause was found in this run. The flow
timed hold with SS and FF loaded together, and the constraints put the port
budgets on the register nearest the mean clock arrival, which depends on the
corners loaded. The two-corner session picked a register about 10.7 ps later at
FF than a session with FF alone, so port paths read about 10 ps better than at
sign-off, while register-to-register paths read exactly the same. The margin
covered that gap everywhere. Two more sources of buffers without a cause were
the repair's padding of endpoints that already met the margin, and a second
repair with ``scan_en`` free, which padded only scan-enable pins.

2 Fix
=====

The clock-tree and ECO stages now start one session per corner (FF, TT, SS),
each with that corner's libraries and parasitics loaded before the
constraints, and repair only the endpoints below a 5 ps margin. The margin is
the largest difference seen between the flow's and sign-off's hold figures on
the routed layout (5.2 ps, within 3 ps near failing). After the repair, every
hold buffer whose removal leaves at least 5 ps at all three corners is removed.
``make hold-table`` classifies the hold buffers by the endpoint that they
serve.

3 Figures
=========

The hold buffers of the four-unit RTL of r06, before and after, are given in the
table below.

=============  ===================  ===================
Class          Before (r06 flow)    After
=============  ===================  ===================
SRAM inputs    671                  192
Port registers 1,052                977
Scan hops      2,011                410
Other          80                   0
Total          3,814 (11.7%)        1,579 (5.2%)
=============  ===================  ===================

Sign-off's hold slack on that layout went from +4.81 to +3.94 ps at FF, and the
flow's own FF figure now lies within about 1.5 ps of sign-off's, where it was
11 ps off. On the eight-unit RTL of ebef99e, in a scratch build, the final
count fell from 4,526 with the old flow to 1,307, with sign-off hold +4.88 ps at
FF and setup +47.3 ps at SS.

4 Not checked
=============

Delay cells (HB) were tried for hold repair. They halved the clock-tree stage's
count, but the repair then put weak delay cells on SRAM nets and broke the slew
limit at SS on 159 pins, so they stay barred.
