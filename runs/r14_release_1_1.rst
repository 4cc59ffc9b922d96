==========================================
r14: Release 1.1 sign-off
==========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 8e36beb,
placed beside the locked limits so that sign-off compared them, with an empty
build folder, an empty HOME and four threads, in 101 minutes 23 seconds. The
command exited 0. It rebuilt release 1.0, ran the ECO 1 stage on its final
database, and signed off both levels at the release bars:

::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project check passed on both final layouts: floorplan and scan
structure, fanout, stages, SLVT, clock at SS, FF and TT, scan shift, four-state
on the RTL and the netlist, the IR feed points and the hand-off read-back (9
sessions each). CI on the same commit, from another fresh clone with an empty
HOME while the release run loaded the machine, passed 8 of 8 parts in 20
minutes 36 seconds.

2 Results
=========

The released final DEF was rebuilt byte for byte (md5 f3fb733b, as in r10 to
r12), and the ECO's final DEF equals that of the trial builds of r13 (md5
c12292e7). The ECO stage took 24 s, placed six cells, removed 37 fill cells
and refilled the sites left open, and no corner needed a repair:

::

    eco: 6 cells added, 37 fill cells removed
    tnr_eco1_fast_1: hold 5.3, misses 0, setup 283.3, electrical 0, inserted 0
    tnr_eco1_typical_1: hold 12.7, misses 0, setup 255.0, electrical 0, inserted 0
    tnr_eco1_slow_1: hold 23.3, misses 0, setup 36.1, electrical 0, inserted 0
    Verdict: EQUIVALENT (exit 0)

The frozen figures of ``tnr_eco1`` against the targets of the specification,
section 11.3, are given in the table below. Sign-off's goals check passed 7 of
7.

==============  ======  ======
Figure          Target  r14
==============  ======  ======
cells_added     24      6
cells_removed   103     0
cells_moved     0       0
cells_resized   0       0
nets_rerouted   50      15
==============  ======  ======

The figures of both levels are given in the table below. Setup and hold are
sign-off's worst slack over both modes, with 5% derate and the uncertainties of
the specification, and rest on the SRAMs' typical view (estimates).

================================  =======================  =======================
Figure                            1.0 (``tnr``)            1.1 (``tnr_eco1``)
================================  =======================  =======================
Synthesized cells                 30,502                   30,509
Placed cells                      34,333                   34,339
Registers                         8,472                    8,474
Setup slack SS / TT / FF (ps)     +47.3 / +254.7 / +283.7  +47.3 / +254.7 / +283.5
Hold slack SS / TT / FF (ps)      +21.3 / +11.9 / +4.9     +20.4 / +11.8 / +4.5
Clock insertion SS, FF (ps)       209.8, 125.2             209.8, 125.2
Clock skew SS, FF (ps)            24.1, 15.0               24.1, 15.0
Port registers from mean SS (ps)  15.5                     15.5
``clk`` chains (flops)            9 of 548, 6 of 547       11 of 548, 4 of 547
IR drop VDD, VSS                  1.48%, 1.53%             1.48%, 1.53%
Power (mW)                        83.07                    83.07
DRC markers, router violations    0, 0                     0, 0
Crossings                         102                      103
Mutants, all and control          29 of 30, 19 of 20       29 of 30, 20 of 20
Coverage, lines and branches      99.8%, 99.7%             99.8%, 99.7%
================================  =======================  =======================

The clock figures are those of the project's clock check, which counts the
register clock pins. At ``tnr_eco1`` the draw of mutants is that of 1.0, with
the survivor in ``tnr_search`` left (verification plan, section 7.5). The
survivor of 1.0 in ``tnr_cfg_sync``, a commit taken one cycle late, is caught
by the take window of the ECO's testbench. No mutant of the draw fell on the
logic that ECO 1 adds.

3 Not run
=========

The spoiled-input checks were not part of the release run. ``make
test-checks`` ran after it at commit 8e36beb on a build of the same layouts and
passed, each check failing as expected on its bad input, the ECO stage's guard
case among them (``flow_unmet_hold: tnr_eco1 fails as expected (violations
left after 3 rounds)``). ``make test-sim-checks``, ``test-handoff`` and
``test-clock-check`` were not run for release 1.1. DRC ran on 47 of the die's
234 windows, at both levels.
