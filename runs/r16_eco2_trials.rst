==========================================
r16: ECO 2 stage trials
==========================================

1 Runs
======

Each trial ran ``make LEVEL=tnr_eco2 eco`` on the 1.1 final database that
make had rebuilt, in a build folder of its own. A trial's figures are those
that its stage log printed; the logs stayed in the build folders. Leakage is
read at SS on the workload's activity; power at TT is the cells' figure plus
the limits' 30 mW for the SRAMs, read as sign-off's power step reads it.

=====  ======================  ===============================================  ============================================
Run    Commit                  Form                                             Outcome
=====  ======================  ===============================================  ============================================
r16a   7ad0b80                 threshold swaps and every drive step at the      stopped: hold at FF -4.2 ps, faults on
                               same origin, the resized cells' nets routed      paths with no changed cell
                               again
r16b   7ad0b80                 as r16a, drive steps kept off paths near the     stopped: faults with no changed cell on
                               hold floor                                       their paths
r16c   between 7ad0b80 and     drive steps only where the wires are kept        first form: 290 shorts in extraction;
       69ce049 (not                                                             second form: faults that side inputs'
       committed)                                                               slews explain
r16d   69ce049                 the committed form, batches of 1,000             converged in two rounds, 2,851 cells
                                                                                changed, EQUIVALENT
r16e   69ce049 with batches    batches of 250, as committed in 5e62ea3          3,009 cells changed, lowest leakage
       of 250
r16f   69ce049 with the        each candidate weighed by its saving alone       leakage 0.01 uW above r16e; not kept
       weight changed (not
       committed)
r16g   5e62ea3 with the        as r16e, setup margin 47.3 ps in place of 60     3,296 cells changed, leakage 1.5 uW below
       margin changed (not                                                      r16e and 3.4 uW above the bound; not kept
       committed)
=====  ======================  ===============================================  ============================================

2 r16a and r16b: rerouted nets move the port reference
======================================================

With the resized cells' nets routed again, the router moved wires beside
them, and at FF hold fell to -4.2 ps on paths that no changed cell was on.
Keeping the drive steps off paths near the hold floor (r16b) did not remove
the faults. Their cause was found in the constraints' helper for the port
latency, which takes the register whose clock arrival is nearest the mean as
the reference for every port: any rerouted wire changes the clock nets'
coupling, the reference moved from ``nir_q[27]`` to ``ad_q[32]``, whose early
latency differs by 1.1 ps, and every input port's hold moved by 1.14 ps. From
then on no net is routed again.

3 r16c: pins that move
======================

Drive steps were kept to masters of the same width and pin shapes. The first
form still stepped INVx2 cells placed FN or S; a new master keeps the
placement's origin, which for those orientations is the right edge, so the
pins moved off their wires and extraction stopped on 290 shorts (design
review, section 7, K5). With flipped cells left out, faults remained whose
cause was the slew of a side input of a cell on the path, which the timer
gives the output as the slowest of all its input arcs; the fault tracing now
covers loads and side inputs.

4 r16d to r16g: three orderings and a margin
============================================

==============================  ============  ============  ============  ============
Figure                          r16d          r16e          r16f          r16g
==============================  ============  ============  ============  ============
Batch                           1,000         250           250           250
Weight                          saving over   saving over   saving        saving over
                                delay         delay                       delay
Setup margin (ps)               60            60            60            47.3
Threshold swaps tried at SS     -             4,560         -             4,649
Threshold swaps back at SS      -             1,853         -             1,685
Cells changed                   2,851         3,009         -             3,296
Leakage at SS (mW)              1.3999        1.39993       1.39994       1.39842
Power at TT (mW)                83.00         -             -             -
Rounds                          2             2             -             2
==============================  ============  ============  ============  ============

A dash marks a figure that the trial's log did not give or that was not read.
In r16d the LVT logic fell from 4,708 cells to 2,233 and 440 INVx2 became
INVx1, and equivalence with the 1.1 RTL passed. The three orderings end
within 0.1 uW of each other, so the order does not limit the change. r16g ran
the form of r16e with the setup margin at 47.3 ps, sign-off's worst slack of
1.1, in the ECO's reading: 1,685 threshold swaps still went back at SS, and
leakage fell by only 1.5 uW more, to 3.4 uW above the bound. The LVT cells
that are left lie on paths with too little slack at SS for their swap. The
stage keeps the form of r16e, with its margin of 60 ps. r16e's figures were
repeated exactly by the stage in the release runs r17 and r18 on the rebuilt 1.1
database. The leakage
bound (1.395 mW) and the power goal (82.90 mW) are missed; both stand in
``signoff/pending`` with these figures.
