==========================================
r12: Release 1.0 sign-off
==========================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 464b381,
placed beside the locked limits so that sign-off compared them, with an empty
build folder, an empty HOME and four threads, in 43 minutes 46 seconds. The
command exited 0. Sign-off gave ``SIGNOFF PASS`` at the release bars with 29
checks passed and nothing open. Frozen, antenna, rebuilt, levels and faults
were not applicable. Every project check passed, and the hand-off set was built
(``make handoff``) and read back (``make handoff-check``, 9 sessions, 0
failed) in the same run.

Against r11 the commit adds the renewed lock (cell ceiling 68,000 and the die
area goal), the hand-off set and its read-back, the shift-mode constraints
view, the STATUS lag check and its reads in the testbench, and three unit
testbenches. The RTL and the layout scripts are unchanged but for the route
stage's printout. A trial of the release bars at commit b93ef58, before the
testbench change, also passed with the same layout.

2 Results
=========

The final DEF is byte-identical to those of r10 and r11, so no layout figure
moved: setup +47.3 ps at SS, hold +4.9 ps, IR drop 1.48% on VDD and 1.53% on
VSS, no DRC marker, 34,333 placed cells and 30,502 synthesized. Power on the
workload read 83.07 mW against 83.08 mW in r11, because the workload run now
reads STATUS during its frames. Every figure lies within the record's 2%, so
``runs/signoff.csv`` was not renewed. The two goals read as below.

::

    goals bench_block_cycles pass 64 (at most 64)
    goals die_area_um2 pass 21666 (at most 21667)

The function checks gave the results in the table below. At a release only the
design's own testbench counts for coverage and mutants.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Bench                       12 of 12 runs, FIGURE block_cycles 64
STATUS lag                  35.4 ns at most (bankhold run), bound 52.1 ns
Gate-level runs             24 of 24
Coverage                    99.8% of lines, 99.7% of branches
Mutants                     29 of 30; 19 of 20 in control logic
==========================  ==================================================

The status hold-off mutant that survived r11 is caught by the apbbusy run's
timed STATUS read. Two survivors remain, as the notes of the report give them:

::

    survivor 30 (all): rtl/tnr_search.sv:181: u_search.read_bank stuck at 0 in
        'nir_wr_bank == read_bank', in the logic of u_search.row_ready
    survivor 93 (control): rtl/tnr_cfg_sync.sv:108: '~ack_q' inverted, in the
        logic of u_cfg_sync.take

The unit testbenches fail on copies of the RTL with either change
(verification plan, section 6.2), but the mutant check changes only the
flattened top and cannot run a unit testbench on its mutants, and a release
counts no extra bench.

The verdict lines of the sign-off report, without its notes, were:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  placement    4 of 4 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 215 s
    PASS  parasitics   3 of 3 items passed, 469 s
    PASS  electrical   13 of 13 items passed, 470 s
    PASS  slack        36 of 36 items passed, 471 s
    PASS  corners      11 of 11 items passed, 471 s
    PASS  crossings    6 of 6 items passed, 753 s
    PASS  grid         7 of 7 items passed, 767 s
    PASS  power        4 of 4 items passed, 1219 s
    PASS  routing      5 of 5 items passed, 1282 s
    PASS  rtl          6 of 6 items passed, 1372 s
    PASS  exceptions   3 of 3 items passed, 1459 s
    PASS  constrained  19 of 19 items passed, 1459 s
    PASS  clocks       16 of 16 items passed, 1459 s
    PASS  sdc          21 of 21 items passed, 1460 s
    PASS  bench        16 of 16 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  coverage     3 of 3 items passed, 1506 s
    PASS  macros       11 of 11 items passed, 1564 s
    PASS  gatesim      24 of 24 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  mutants      4 of 4 items passed, 2047 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3 Project checks and hand-off
=============================

The project's checks gave the lines below.

::

    floorplan check: 0 failed
    scan check: 0 failed
    fanout check: 0 registers over 24 sinks
    stage check: 0 stages more than 180 ps below the slowest (718.650757 ps)
    ok SLVT share 0.0% (limit 25%)
    clock check SS: 0 failed
    clock check FF: 0 failed
    clock check TT: 0 failed
    scan shift: pass, 16 of 16 chains shift, longest 548 flops
    rtl  four-state: pass, 608 cycles of clk and 108 of pclk, 0 failures
    netlist  four-state: pass, 608 cycles of clk and 108 of pclk, 0 failures
    handoff check: 9 sessions, 0 failed

The hand-off set's list, as ``make handoff`` wrote it:

::

    tnr hand-off set of build/tnr, commit 464b381
    file                    bytes  sha256
    tnr.gds              58819608  e939f742d8bf5c3cbe9a6ce466bb04914df7a57a4a2ea883d9a115ffbfd90681
    tnr.lef               1259696  3117990d33174eea4151809e312bd0b65373c212afdb5cca2812b9c88af8da91
    tnr.v                14690953  3f81b0117e3159f4de7c9ad2f216be33533e357800f2e6fd069196e0895741b8
    tnr_SS.lib            1423408  df1d6271ca25774543523b35e7e8875f33436baf6f6531ff0203190861836fc5
    tnr_SS.spef          34900903  8935a68110cc83dde6053193b4f6e04d22d6e8719727cea9dd1480ccb11d0f26
    tnr_TT.lib            1417333  51b2d7e3ed0641b79949f0a3f5dc171a48cf243c35a1e433c5eaaa875c40829d
    tnr_TT.spef          34900903  8935a68110cc83dde6053193b4f6e04d22d6e8719727cea9dd1480ccb11d0f26
    tnr_FF.lib            1439109  fd1732711d29c6d69632857195e34dcf710c8756079b9786d993749d564703b0
    tnr_FF.spef          34900903  8935a68110cc83dde6053193b4f6e04d22d6e8719727cea9dd1480ccb11d0f26
    tnr_func.sdc           286031  f90f48b5ca051a6e7b474753460974e182d33566c1593978e5eaf8371dcb0e23
    tnr_shift.sdc          286504  965c0c5abd946b1fa8964fa4b1159dfddc73285d6d0eb1dc28e7677c9755dcb8

``make port-timing`` was run on the same build after the sign-off run, and
gave the table of the integration notes, section 5.2.

4 Not run or not judged
=======================

- DRC ran on 47 of the die's 234 windows of 10 um, the share that the deck
  checks on a die of this size, and found no marker outside the stock classes.
- LVS traced metal and vias to the cells' pins, since the kit has no LVS deck.
  The SRAMs are black boxes in DRC and LVS.
- Antennas: the kit has no rules.
- The unit testbenches ran as extra benches, which a release does not count.
- ``make test-checks``, ``make test-sim-checks``, ``make test-handoff`` and ``make
  workload-4`` are not part of ``make signoff`` and were not run here. The
  first three, with ``make test-clock-check``, ran afterwards on a build of the
  same layout in 6 minutes 47 seconds, and each spoiled input failed as
  expected. ``make workload-4`` then printed FIGURE block_cycles 112 and
  passed.
