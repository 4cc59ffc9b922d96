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

The verdict lines of the sign-off report, without its notes, were:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (reason shortened here: no lock lies beside the clean clone)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  placement    4 of 4 items passed, 319 s
    PASS  crossings    6 of 6 items passed, 348 s
    PASS  grid         7 of 7 items passed, 511 s
    PASS  rtl          6 of 6 items passed, 573 s
    PASS  equiv        6 of 6 items passed, 609 s
    PASS  parasitics   3 of 3 items passed, 678 s
    PASS  electrical   13 of 13 items passed, 678 s
    PASS  slack        36 of 36 items passed, 679 s
    PASS  corners      11 of 11 items passed, 679 s
    PASS  bench        16 of 16 items passed, 752 s
    PASS  routing      5 of 5 items passed, 801 s
    PASS  power        4 of 4 items passed, 881 s
    PASS  coverage     3 of 3 items passed, 901 s
    PASS  macros       11 of 11 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  exceptions   3 of 3 items passed, 1364 s
    PASS  clocks       16 of 16 items passed, 1364 s
    PASS  constrained  19 of 19 items passed, 1364 s
    PASS  sdc          21 of 21 items passed, 1365 s
    PASS  gatesim      24 of 24 items passed, 1551 s
    PASS  drc          3 of 3 items passed, 1730 s
    PASS  mutants      4 of 4 items passed, 1870 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

3 Not checked
=============

The two lines of ``tnr_update`` that coverage misses belong to an assertion's
helper function. DRC ran on 47 of the die's 234 windows, as the deck does by
default.
