==========================================
r08: First synthesis and layout at eight units
==========================================

1 Run
=====

The first full-size synthesis had counted 23,702 cells at four
absolute-difference units a column and about 27,700 estimated at eight,
against a plan of 48,000. The sizing parameter was therefore set to eight, the
value of its range nearest the planned size, and the block was rebuilt at a
64-cycle slot. This record covers the first synthesis of that RTL and a first
pass of the unchanged flow from synthesis to GDS and sign-off, run in a
scratch build on an intermediate state of the search unit while its RTL was
still being finished.

2 Synthesis
===========

The committed RTL of commit ebef99e synthesized as shown in the table below,
next to the last build at four units.

=======================  ==============  ==============
Item                     4 units (r06)   8 units
=======================  ==============  ==============
Cells                    26,767          30,512
Registers                7,862           8,472
Standard-cell area       3,963 um2       4,804 um2
Core at 53%              170.0 x 113.1   174.8 x 116.6
=======================  ==============  ==============

The search alone went from 11,290 to 14,396 cells. The remaining cells are the
update's second parameter copy (about 220) and the new control. The block stays
far below the plan's 48,000 cells, and nothing was padded to reach it: the
specification's planned size is corrected to the routed count instead (r10).

3 First pass of the flow
========================

The unchanged flow reached GDS in about four minutes, and the sign-off run
showed four findings besides the bench, which could not build yet because its
reset-sweep include was still missing:

- ``check_fanout``: the window-row selects of the intermediate search drove up
  to 32 sinks. The finished search copies them per 16 selected bits, and the
  largest fanout on the committed RTL is 20.
- sign-off's ``rtl`` check: 356 window-row registers of the intermediate search
  had next states that differed from the RTL. The finished search RTL was
  checked again in r10.
- ``ir``: 3.59% on VDD, 25.1 mV at the north-west input buffer, with the typed
  feed points of the old outline. Several of them no longer lay on an M7 strap
  of their net. The feed points are now generated from the power-grid DEF
  (``scripts/power_sources.py``), 96 for VDD and 80 for VSS on the new die.
- ``record``: every area figure and the setup slack moved, as expected.

Setup was +39.3 ps and hold +13.5 ps at sign-off, with the old hold margin of
12 ps.

4 Not checked
=============

The scratch run's bench, coverage, mutants, gatesim and power results are not
figures of the design, because the bench did not build. They were run on the
finished RTL in r10.
