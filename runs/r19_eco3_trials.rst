==========================================
r19: ECO 3 stage trials
==========================================

1 Runs
======

Each trial ran ``make LEVEL=tnr_eco3 eco`` on the 1.2 final database that make
had rebuilt, and then sign-off's extraction and slack check
(``signoff run signoff/tnr_eco3.toml --only parasitics,slack``) or a whole
sign-off run. The stage's own figures are those that its log printed, and the
logs stayed in the build folder. Hold at FF is sign-off's, in both modes; 1.2
reads 4.479 ps there (run r18).

=====  ========================  ================================================  ============================================
Run    Commit                    Form                                              Outcome
=====  ========================  ================================================  ============================================
r19a   46b01e2                   seven cells in fill beside their registers,       7 cells added, 14 nets rerouted, no repair
                                 changed nets at the router's default spacing      buffer, EQUIVALENT; whole sign-off run: 27
                                                                                   checks passed, and coverage, mutants and the
                                                                                   record rows failed (unit bench not yet
                                                                                   patched, rows not yet written); hold at FF
                                                                                   4.466 ps, 0.013 ps below 1.2
r19b   46b01e2 with the spacing  changed nets at twice the minimum spacing         hold at FF 4.477 ps
       rule (not committed)
r19c   a70dab8                   changed nets at three times the minimum spacing   hold at FF 4.478 ps, 19 nets rerouted (five
                                                                                   neighbours); kept
r19d   a70dab8 with the gates    each gate sought from its register's own row      the gate of quiet_q[2] stayed in the row
       sought by row (not                                                          above, hold at FF 4.478 ps; not kept
       committed)
r19e   a70dab8 at four times     changed nets at four times the minimum spacing    the router moved more neighbours, hold at FF
       (not committed)                                                             4.413 ps; not kept
r19f   a70dab8 with layers M2    global route of the changed nets on M2 and M3     no effect: the detailed router left the
       to M3 (not committed)     alone                                             guides and used M4 and M5 as before
r19g   as r19f, detailed route   detailed route up to M3                           stopped: the SRAM pins on M4 had no access
       to M3 (not committed)                                                       point (DRT-0073)
=====  ========================  ================================================  ============================================

2 Coupling onto the status registers' clock leaf
================================================

The worst hold path at FF, in both modes, runs from ``scan_in[7]`` to the scan
input of the configuration request synchronizer's first stage, whose clock
comes from ``clknet_leaf_35_clk``, the leaf that also clocks the status
registers. That leaf's load grew from 28.1836 to 28.2104 fF in r19a, so its
clock reached the capture flop later and the path lost 0.013 ps.
The net's own wires were unchanged; the extraction showed new coupling to the
rerouted D nets of ``launch_q`` and ``quiet_q[2]``, which ran on the tracks
beside the leaf's M4 trunk along the row edge above the status registers.

::

    clknet_leaf_35_clk at FF, r18 (1.2)       total 4.96528 fF
    clknet_leaf_35_clk at FF, r19c            total 4.96896 fF
      coupling to eco3_quiet_hold_2_d         0.00000 -> 0.01958 fF
      coupling to _08216_ (a neighbour)       0.00888 -> 0.01858 fF
      ground                                  3.92297 -> 3.90193 fF

Wider spacing cut the new coupling, and at three times the minimum the path
lost 0.001 ps. At four times the router had to move more neighbours, among
them the leaf's, and the path lost 0.066 ps. The gate of ``quiet_q[2]`` could
not be placed in its register's row, since that row has no free sites near
it, so its D net must cross the row edge where the leaf's trunk runs. The
stage keeps three times the spacing, and the 0.001 ps stands as a miss of the
target that every figure of 1.2 is held (specification, section 13.6).
