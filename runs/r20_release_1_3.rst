==========================================
r20: Release 1.3 sign-off
==========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit
6ae644b, placed beside the locked limits so that sign-off compared them, with
an empty build folder, an empty HOME and four threads, in 109 minutes 34 seconds. The command
exited 2, since release 1.2 fails the release bars on its listed power
goal. It rebuilt releases 1.0, 1.1 and 1.2 byte for byte (final DEF md5
f3fb733b, c12292e7 and c0344730, as in r18), ran the ECO 3 stage on 1.2's
final database (final DEF md5 5c1c3fcc, as in the record run r19h), and judged
the four levels:

::

    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL tnr_eco2 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tnr_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record rows of ``tnr_eco3`` came from run r19h, ``make LEVEL=tnr_eco3
signoff-level SIGNOFF_ARGS=--record`` on the same layout at commit e85603c,
which gave ``SIGNOFF PASS tnr_eco3: 29 passed`` with the record check not
applicable; ed155d6 committed them. Every project check passed on the four
final layouts but the listed misses of 1.0 to 1.2: the first-snapshot task of
the status proof on 1.0, 1.1 and 1.2 (``LEVEL.proof-first-snapshot``) and the
leakage check on 1.2 (1.3992 mW against 1.395 mW). On 1.3 the status proof
passed its eight tasks and the leakage check passed at 1.3993 mW against
1.3995 mW.

2 Before and after
==================

The figures of release 1.2 (run r18) and of 1.3 (runs r19h and r20, the same
layout) are given in the table below. Slack is sign-off's, in ps; the commit
gate's is ``make commit-gate`` on each level's final layout and views.

==============================================  ================  ================
Figure                                          1.2               1.3
==============================================  ================  ================
cells added, removed, moved, resized            0, 0, 0, 3,009    7, 0, 0, 0
nets rerouted                                   0                 19
placed cells, cell area (um2)                   34,339, 5,841.1   34,346, 5,841.6
setup ``func`` SS, TT, FF                       47.9, 232.1,      47.9, 232.1,
                                                280.7             280.7
setup ``shift`` SS, TT, FF                      705.7, 769.5,     705.7, 769.5,
                                                802.6             802.6
hold ``func`` and ``shift`` SS, TT              20.4, 11.8        20.4, 11.8
hold ``func`` and ``shift`` FF                  4.479             4.478
TNS                                             0                 0
commit gate setup SS, TT, FF                    421.3, 569.4,     387.5, 547.4,
                                                655.5             640.3
commit gate hold SS, TT, FF                     148.5, 94.1,      148.8, 94.3,
                                                61.6              61.7
insertion SS, FF                                209.8, 125.2      209.8, 125.2
skew SS, FF                                     24.1, 15.0        24.1, 15.0
port registers from the mean SS, FF             15.5, 9.0         15.5, 9.0
clock pin slew TT                               27.7              27.7
scan chains, ``clk`` and ``pclk``               547 to 548, 258   the same
stage spread, slowest stage                     107, 718.7        107, 718.7
SLVT cells                                      9                 9
``power_mw`` at TT                              83.0005           83.0006
leakage at SS (mW)                              1.3992            1.3993
IR drop VDD, VSS                                1.48%, 1.53%      the same
DRC markers, router violations                  0, 0              0, 0
==============================================  ================  ================

The commit gate's net gained ECO 3's inverter and two AND gates as loads, so
its setup slack fell by up to 34 ps and stays above 387 ps. Hold at FF lost
0.001 ps through coupling onto the status registers' clock leaf (runs record
r19, section 2).

3 Self-tests
============

Every ``make test-*`` target ran on the layouts of the record run's build at
commits e85603c to 6ae644b, and each passed: its check failed on every spoiled
input as expected. The lines below are from their logs, some shortened to the
failing assertion or STATUS value.

::

    power_stale_sources: check-power-sources fails as expected
    flow_wrong_clone: equiv fails as expected (register copies: exit 2)
    flow_open_output: floorplan fails as expected (endpoints: 65 timing endpoints are unconstrained)
    flow_lost_register: floorplan fails as expected (constraints: 2 warnings)
    flow_moved_macros: global_place fails as expected (macros: 3 placement faults)
    flow_open_supply: global_place fails as expected (supply: 1 supply pins are unconnected)
    flow_unmet_hold: tnr_eco1 fails as expected (violations left after 3 rounds)
    flow_flipped_buffer: check-floorplan fails as expected
    flow_broken_chain: check-floorplan fails as expected
    flow_wide_fanout: check-fanout fails as expected
    flow_far_stage: check-stages fails as expected
    flow_slvt_heavy: check-slvt fails as expected
    flow_swapped_gate: equiv fails as expected
    short_load: proof fails as expected (\g_loaded.a_loaded, step 101)
    short_fresh: proof fails as expected (\g_fresh.a_fresh, step 181)
    late_load: proof fails as expected (\g_fresh.a_fresh, step 191)
    short_bound: proof fails as expected (\g_bound.a_bound, step 56)
    open_request: proof fails as expected (\g_first_snapshot.a_first_fresh, step 32)
    sim_cut_link: scan-shift fails as expected (FAIL chain 7: u_status_sync.quiet_q[0]$_DFFE_PP_ reaches no scan input after 12 flops)
    sim_gate_off: scan-shift fails as expected (mismatch chain 15 edge 258: scan_out x, expected 1)
    sim_lost_reset: four-state fails as expected (netlist  unknown pready = x after pclk edge 3)
    sim_held_valid: four-state fails as expected (rtl  unknown out_valid = x after clk edge 12)
    handoff_spoiled: handoff-check fails as expected
    flow_late_port_clock: check-clock fails as expected
    sim_dropped_ack: tnr_cfg_sync_tb fails as expected (BUSY clears after pclk edge 1154, but an acknowledge
      that follows the request alone clears it after pclk edge 1156)
    leakage_released: check-leakage fails as expected
    flow_weak_driver: tnr_eco2 fails as expected (eco: 34 faults with no changed cell on their paths)
    flow_loose_reset: tnr_eco3 fails as expected (eco: u_rst_sync.delay_q$_DFF_P_ has no constant D in reset)
    resets seed 1: fails on 1.2 as expected (STATUS 0x00020301 at pclk edge 7 shows STARTED 3 from before the release)
    resets seed 2: fails on 1.2 as expected (STATUS 0x00020301 at pclk edge 8 shows STARTED 3 from before the release)
    resets seed 1: passes on 1.3
    resets seed 2: passes on 1.3
    pending_listed_pass: fails as expected (pass, but listed in signoff/pending under tnr_eco2.check-leakage: remove the row)
    pending_unlisted_fail: fails as expected (FAIL (exit 1))

``make test-checks`` first failed on its ECO 1 stage case: the case ran the
stage with the frozen build unset, which had pointed at the released build
before 1.2 gave each level its base by name, and the stage stopped on a
missing database (``build//final.odb does not exist``). The case now names the
released build (commit after ed155d6), and all 19 cases fail as expected.

4 CI
====

``.ci/run`` on another fresh clone of 6ae644b with an empty HOME, while r20
loaded the machine, passed 15 of 15 parts in 16 minutes 48 seconds:

::

    function                   502 s   SIGNOFF PARTIAL
    place                       21 s   pass
    equiv                        8 s   pass
    early                       73 s   SIGNOFF PARTIAL
    check-floorplan              5 s   pass
    eco1-synth                   6 s   pass
    eco1-early                  41 s   SIGNOFF PARTIAL
    eco2-synth                   6 s   pass
    eco2-early                  39 s   SIGNOFF PARTIAL
    eco3-synth                   6 s   pass
    eco3-function              113 s   SIGNOFF PARTIAL
    eco3-early                  41 s   SIGNOFF PARTIAL
    eco3-proof                 107 s   pass
    proof-status                36 s   pass
    first-snapshot               4 s   listed miss: release 1.0 only: ...
    total                     1008 s   pass

The benches of 1.1 and 1.2 left CI in this commit, to keep it near 20
minutes with ECO 3's bench and proof added; the proof took 107 s here and
up to 411 s in an earlier run on a more loaded machine.

After the release documents were committed, CI on a fresh clone of 05440e8,
with the machine otherwise idle, passed 15 of 15 parts in 19 minutes 52
seconds (eco3-proof 114 s).
