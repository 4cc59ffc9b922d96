==========================================
r07: Rebuild from a Clean Checkout
==========================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit a313df0 with an empty home
folder and an empty build folder, four threads, in about 37 minutes. It
rebuilt every stage from synthesis to GDS and the views, ran the whole
sign-off and the project's own checks, and exited 0.

2 Results
=========

The final DEF is byte for byte the one of run r06. Sign-off ended as follows,
with the record check now comparing against ``runs/signoff.csv``::

    figures: bench_block_cycles=112 synth_cells=26767 die_area_um2=20479 core_area_um2=19237
             cell_area_um2=5345.9 power_mw=80.011 period_ns=0.889 setup_slack_ns=0.068008
             hold_slack_ns=0.004815
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks gave the same figures as r06, among them::

    ok   starting utilization 53.0% (53 +-1)
    ok   clk chains balanced: 507 to 508 flops
    ok SLVT share 0.0% (limit 25%)
    ok   SS insertion                    200.8 ps (limit 350)
    ok   SS port registers from mean       8.8 ps (limit 30)
    ok   TT clock pin slew                32.5 ps (limit 60)

3 Not checked
=============

The run shows that the committed files rebuild the signed-off layout on this
machine. The SRAM figures rest on the kit's typical-only view, as in r06.
