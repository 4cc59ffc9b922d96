==========================================
Astilbe-TNR Integration
==========================================

1 Power
=======

1.1 Supply pins
---------------

The block has one supply, VDD, and its ground, VSS. Both are brought out as
vertical M7 straps of 0.544 um at a pitch of 10.8 um across the whole core,
VSS at 4.86 um and VDD at 10.26 um from the die's west edge, and from 2.15 um
to 2.15 um below the die's north edge. The block uses no metal above M7, so M8
and M9 are free for the top's grid.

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

1.3 Budget
----------

The block's power on the sign-off workload is 83.1 mW at TT, at the full
``clk`` rate of 1.125 GHz (run r10). The requirement bounds the static drop to 3% of the
supply on each rail, and because the drops of the block and the top add, that
3% is shared between them. The block takes its drop from the M8 feed points
down to the cell rails, and the rest is left to the top's M8 and M9 grid and
its bumps. The figures are given in the table below.

=========================  ===================  ==================
Item                       Share                Measured
=========================  ===================  ==================
Power, TT                                       83.1 mW
Drop on VDD, block         1.75% of the supply  1.48%
Drop on VSS, block         1.53% of the supply  1.53%
Drop on VDD, top grid      1.25% of the supply  not part of the block
Drop on VSS, top grid      1.47% of the supply  not part of the block
=========================  ===================  ==================

The pitch of 21.6 um was chosen from this power. The block draws about 3.8
W/mm2 on average, and the history banks draw more than the rest, so the grid
over the macros is denser (section 10.4 of the specification). A top grid at a coarser pitch moves the feed points apart and must be checked
against the 3% again.
