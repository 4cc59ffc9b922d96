==========================================
r18: Release 1.2 sign-off
==========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
aa83338, placed beside the locked limits so that sign-off compared them, with
an empty build folder, an empty HOME and four threads, in 89 minutes 27 seconds. The
command exited 2, since one level fails the release bars. It rebuilt releases
1.0 and 1.1 byte for byte (final DEF md5 f3fb733b and c12292e7, as in r14 and
r17), ran the ECO 2 stage on 1.1's final database (final DEF md5 c0344730, as
in r17), and judged the three levels:

::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL tnr_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The one failing item of ``tnr_eco2`` is its goal on ``power_mw``, listed in
``signoff/pending``:

::

    fail power_mw: 83 (at most 82.9) [open: 83.00 mW at TT against the goal of 82.90 mW ...]

Without ``--release`` the same layout gives ``SIGNOFF OPEN tnr_eco2: 28
passed; open: goals`` (the record run before r18, at commit 9ddfeac, whose
rows aa83338 committed). The record check, which stopped r17, passed.
Every project check passed on the three final layouts, but the leakage check
on 1.2 (1.3992 mW against 1.395 mW), a listed miss: floorplan and scan
structure, fanout, stages, SLVT, clock at SS, FF and TT, scan shift, four-state
on the RTL and the netlist, the IR feed points and the hand-off read-back (9
sessions each). The status proof passed (tasks ratio1, ratio3, ratio5 and
cover). CI on the same commit, from another fresh clone with an empty HOME
while the release run loaded the machine, passed 13 of 13 parts in 17 minutes
55 seconds, the proof's listed miss among them.

2 ECO 2 stage
=============

The stage's log on the rebuilt 1.1 database reads, as in trial r16e:

::

    tnr_eco2_select: candidates 24572, leakage_before 1414.71, threshold_tried 4560, threshold_taken 2707,
        threshold_returned 1853, drive_tried 623, drive_taken 437, drive_returned 186, changes 3111,
        leakage_after 1399.56
    tnr_eco2_check_1_*: faults 7, 1, 14, 14, 33, 33 (SS, TT, FF in func and shift), left 0
    tnr_eco2_stages_1: slowest_stage 769.2, faults 24, left 0, back 47
    tnr_eco2_revert_1: reverted 102
    tnr_eco2_check_2_*: faults 0 at every corner and mode; leakage 1399.93
    tnr_eco2_stages_2: slowest_stage 725.6, faults 0
    eco: 3009 cells changed in master
    Verdict: EQUIVALENT (exit 0)

3 Before and after
==================

Release 1.1 is ``tnr_eco1`` and release 1.2 is ``tnr_eco2`` of this run.
Setup, hold, power, IR drop and DRC are sign-off's; the groups, leakage by
corner and cell classes are the power tables (``make power-summary``, both
layouts read with the 1.2 sign-off run's workload activity, at commit
9ddfeac on a build with the same final layouts); leakage at SS is the
project's check; the stage figures are the stage check's.

Power at TT on the workload, by group, in mW:

====================================  ======  ======
Group                                 1.1     1.2
====================================  ======  ======
clock tree buffers and gates          4.606   4.606
registers (clock pins and internals)  11.404  11.398
combinational logic                   4.982   4.918
hold buffers                          0.388   0.388
port drivers                          0.130   0.130
SRAMs, Liberty                        31.556  31.556
SRAMs, stated in the limits           30.000  30.000
total, power tables                   83.066  82.996
sign-off ``power_mw`` (goal 82.90)    83.071  83.000
====================================  ======  ======

The combinational logic's internal power fell from 1.646 to 1.606 mW, its
switching power from 3.332 to 3.309 mW and its leakage at TT from 4.6 to
3.1 uW.

The other figures are given in the table below.

==================================  ==============================  ==============================
Figure                              1.1                             1.2
==================================  ==============================  ==============================
Leakage at SS, check (bound 1.395)  1.4136 mW                       1.3992 mW
Leakage, all cells SS / TT / FF     1413.6 / 1300.3 / 1295.8 uW     1399.2 / 1298.7 / 1295.1 uW
Standard cells' leakage at SS       124.6 uW                        110.2 uW
Logic and hold cells SLVT/LVT/RVT   11 / 4,708 / 19,853             9 / 2,075 / 22,488
Logic and hold cells x1 / x2        16,451 / 6,629                  16,842 / 6,238
All cells SLVT / LVT / RVT          11 / 6,103 / 28,225             9 / 3,470 / 30,860
SLVT share                          0.03%                           0.03%
Setup func SS / TT / FF (ps)        +47.3 / +254.7 / +283.5         +47.9 / +232.1 / +280.7
Setup shift SS / TT / FF (ps)       +705.7 / +769.5 / +802.6        +705.7 / +769.5 / +802.6
Hold func and shift SS / TT / FF    +20.4 / +11.8 / +4.5            +20.4 / +11.8 / +4.5
Stage spread (slowest s11)          107.0 ps, 718.7 ps              107.0 ps, 718.7 ps
Stages that moved                   -                               s1 646.3 to 676.0, s4 653.3
                                                                    to 701.5, s6 632.9 to 660.6,
                                                                    s10 699.5 to 715.5, s13
                                                                    674.9 to 697.8, s14 696.6
                                                                    to 708.4, s15 683.8 to
                                                                    703.8 ps
Clock insertion, skew, port regs    209.8, 24.1, 15.5 ps (SS)       the same
Cell area                           5,846.8 um2                     5,841.1 um2
IR drop VDD / VSS                   1.484% / 1.528%                 1.484% / 1.528%
DRC markers, router violations      0, 0                            0, 0
Smallest port budget margin         166.7 ps setup, block           112.3 ps setup, block
                                    input at SS                     input at SS
Frozen figures                      -                               0 added, 0 removed, 0 moved,
                                                                    3,009 resized, 0 rerouted
                                                                    (targets 0, 0, 0, 7,755,
                                                                    9,100)
==================================  ==============================  ==============================

Setup at TT and FF in ``func`` is lower in 1.2, since the swaps slow paths
that had slack to spare. At SS, where the margin of 60 ps binds, the worst
path is the same in both (``u_sequencer.upd_next_seq_q[1]`` to
``u_update.hist_rd_bank[2]``), and its slack rose by 0.6 ps; the cause of that
rise was not traced. Hold did not move at any corner or mode.
