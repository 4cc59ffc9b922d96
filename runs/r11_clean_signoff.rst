==========================================
r11: Clean-checkout sign-off at eight units
==========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit d940f0a,
which adds only the tightened fifth-frame case of the ``small`` run to the
design of r10, with four threads, in 39 minutes 46 seconds. The command exited
0. Sign-off gave ``SIGNOFF PASS`` with 27 checks passed. Lock, frozen,
antenna, rebuilt, levels, faults and record were not applicable: the clone has
no lock beside it, and the record was being written, into the
``runs/signoff.csv`` that is committed with this record. Every project check
passed.

2 Results
=========

The final DEF is byte-identical to that of r10, so every layout figure of r10
stands: setup +47.3 ps at SS, hold +4.9 ps, 83.1 mW and 1.48% and 1.53% of IR
drop, no DRC marker or router violation, 34,333 placed cells, clock insertion
209.8 and 125.2 ps at SS and FF. Synthesis gave 30,502 cells. The outline is a
core of 174.8 by 116.6 um (20,388 um2) in a die of 179.118 by 120.960 um
(21,666 um2), from 53.0% starting utilization.

The function checks gave the results in the table below.

==========================  ========================================
Item                        Value
==========================  ========================================
Bench                       12 of 12 runs, FIGURE block_cycles 64
Gate-level runs             24 of 24, from three random starts and ones
Coverage                    99.8% of lines, 99.7% of branches
Mutants                     28 of 30; 19 of 20 in control logic
==========================  ========================================

The tightened ``small`` run now catches the history input's next-frame room
mutant that survived r10. Three survivors remain, each described in the
verification plan (section 6.1): the status hold-off length, a commit taken
one ``clk`` cycle late, and the search's row-ready bank compare.

3 Not checked
=============

The two lines of ``tnr_update`` that coverage misses belong to an assertion's
helper function. DRC ran on 47 of the die's 234 windows, as the deck does by
default.
