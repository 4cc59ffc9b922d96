==========================================
Astilbe-TNR Release Notes
==========================================

Release 1.3 is release 1.2 with ECO 3, a functional ECO on the routed 1.2
database, at commit 6ae644b (Astilbe-TNR Specification, section 13). After an
APB reset alone, the first snapshot that STATUS shows is now one that the core
took after the release, where 1.2 could show one from before the reset. Run
r20 built all four releases from a clean clone of that commit, with the locked
limits beside it and an empty build folder: 1.0, 1.1 and 1.2 byte for byte,
then ECO 3 on 1.2's final database. ``make signoff SIGNOFF_ARGS=--release``
gave ``SIGNOFF PASS`` at ``tnr``, ``tnr_eco1`` and ``tnr_eco3``, and at
``tnr_eco2`` the verdict of release 1.2, ``SIGNOFF FAIL`` on its listed power
goal. Release 1.3 is signed off at the release bars, and every project check
passes on its layout. Its hold slack at FF is 0.001 ps below 1.2's, the one
figure of 1.2 that it does not hold (section 3).

Release 1.2 is release 1.1 with ECO 2, a power recovery on the routed 1.1
database, at commit aa83338 (Astilbe-TNR Specification, section 12). Run r18
built all three releases from a clean clone of that commit, with the locked
limits beside it and an empty build folder: 1.0 and 1.1 byte for byte, then
ECO 2 on 1.1's final database. ``make signoff SIGNOFF_ARGS=--release`` gave
``SIGNOFF PASS`` at ``tnr`` and ``tnr_eco1``, and ``SIGNOFF FAIL`` at
``tnr_eco2`` on its power goal alone, an item listed in ``signoff/pending``.
Release 1.2 is therefore not signed off at the release bars. It misses its
power goal (sign-off's ``power_mw`` of 83.00 mW at TT against 82.90 mW) and
its leakage bound (1.3992 mW at SS against 1.395 mW), both listed with their
causes. Every other check of sign-off and of the project passes on its layout,
and its hand-off set was built and read back.

Release 1.1 is release 1.0 with ECO 1, at commit 8e36beb, signed off at both
its levels by run r14 and again by r17 and r18. Release 1.0 is at commit 464b381
(run r12).

1 Changes in release 1.3
========================

The change from 1.2 is given in the table below. Nothing else differs.

=====================  ======================================================================
Item                   Change
=====================  ======================================================================
Function               while the core's synchronizer of ``presetn`` reads the APB side in
                       reset, the status crossing's request and launch register are held
                       clear and its hold-off at 15, so the first snapshot shown after an
                       APB reset was taken after the release. STATUS reads 0 from the
                       fourth ``pclk`` edge of the reset until that snapshot, which arrives
                       by the later of the fourth ``pclk`` edge after the 21st ``clk`` edge
                       and the eighth ``pclk`` edge after the later release: 8 edges (40 ns)
                       at the operating clocks, 25 at worst with 1 to 6 ``clk`` edges a
                       ``pclk`` period. A core reset alone keeps its outcome, and the
                       commit rule is unchanged (``eco/tnr_eco3.rtl.patch``)
Layout                 seven cells added in fill sites beside the status registers: an
                       inverter, four OR2x2 and two AND2x2, one gate in front of the D pin
                       of each of the six registers. No cell is removed, moved or resized,
                       no register is added, and the clock tree is 1.2's. The 14 changed
                       nets are routed at three times the minimum spacing, and the router
                       moved five neighbours, 19 nets in all. Cell area 5,841.1 to
                       5,841.6 um2
Timing                 worst slack as in 1.2 at every corner and mode, but hold at FF,
                       4.478 ps against 4.479 ps. The commit gate's setup slack falls from
                       421.3 to 387.5 ps at SS, its hold slack stays at 148.8 ps (SS) and
                       61.7 ps (FF)
Power                  53.00 mW at TT on the workload, the SRAMs counted once (sign-off's
                       ``power_mw`` 83.0005 to 83.0006 mW); leakage at SS 1.3992 to
                       1.3993 mW
Timing models          arcs of ``scan_in[7]``, ``scan_in[11]``, ``presetn``, ``psel`` and
                       ``penable`` and the ``pclk`` minimum period move by at most 0.11 ps;
                       the port timing table is unchanged at 0.1 ps (integration notes,
                       section 5.2)
Testbench              ECO 3's bench patch: APB resets in traffic at every phase of the
                       status handshake, at the operating and equal clocks, every STATUS
                       read judged against the core's history, and the first-snapshot
                       bound in every power-up (``eco/tnr_eco3.tb.patch``, verification
                       plan 9)
=====================  ======================================================================

Software that times a commit by STARTED after an APB reset can read STATUS
from the release on: it reads 0 until the first fresh snapshot, and every
nonzero value is one that the core held after the release (Astilbe-TNR
Interface, section 4). ``make LEVEL=tnr_eco3 handoff`` builds the 1.3 hand-off
set into ``build/tnr_eco3/handoff/``, with the same files as 1.0's (section
10.1). 1.0, 1.1 and 1.2 stay buildable, each byte for byte as released.

2 Checks run on release 1.3
===========================

The release run r20 ran the checks given in the table below on the 1.3
layout, besides repeating every check of 1.0, 1.1 and 1.2 on theirs.

=====================================  ==========================================================
Check                                  Result in r20 on release 1.3
=====================================  ==========================================================
Sign-off, release bars                 ``SIGNOFF PASS tnr_eco3``: 30 checks passed
Frozen figures                         7 cells added, 0 removed, moved or resized, 19 nets
                                       rerouted (targets at most 19, 0, 0, 0 and 50)
Goals                                  ``power_mw`` 83.0006 within 83.01 mW
Equivalence in the ECO stage           the final netlist equal to the patched RTL
Leakage at SS                          1.3993 mW within 1.3995 mW
Floorplan and scan structure           pass; ``clk`` chains of 547 and 548 flops, as in 1.2
Fanout, stage balance, SLVT            pass; stages 107 ps from the slowest (s11, 718.7 ps),
                                       9 SLVT cells
Clock at SS, FF and TT                 pass, the figures of 1.2
Scan shift simulation                  pass, 16 of 16 chains
Four-state simulation                  pass, RTL and netlist
IR feed points                         pass
Hand-off read-back                     pass, 9 sessions
Mutants and coverage                   29 of 30 and 20 of 20; 99.8% of lines, 99.7% of branches
Status proof                           ``make LEVEL=tnr_eco3 proof-status`` passes its eight
                                       tasks, the first-snapshot task among them; on 1.0 to 1.2
                                       the first-snapshot task fails, a listed miss of each
=====================================  ==========================================================

Every ``make test-*`` self-test ran for 1.3 on the record run's layout, which
r20 rebuilt byte for byte, and each check failed on its spoiled input as
expected: ``test-checks`` (19 cases, the power sources and the clone pass
among them), ``test-sim-checks``, ``test-handoff``, ``test-clock-check`` and
``test-bench-checks`` at ``LEVEL=tnr_eco3``, ``test-leakage-check`` at
``LEVEL=tnr_eco2``, ``test-proof`` (five cases), ``test-eco2-stage``,
``test-eco3-stage``, ``test-eco3-bench`` and ``test-pending``. The ECO 1
stage's case of ``test-checks`` had stopped on a missing database since the
levels took their base by name in 1.2, and passes again (runs record r20).

3 Release 1.3 checks not run and limitations
============================================

Every item of sections 6, 9 and 10.4 to 10.5 holds for 1.3 too, except where
the list below settles it.

- Hold slack at FF is 4.478 ps in both modes, 0.001 ps below 1.2's 4.479 ps,
  against the target that every figure of 1.2 is held. The new D net of
  ``quiet_q[2]`` runs beside the clock leaf of the status registers and adds
  0.004 fF to it. Six ways of placing and routing the changed nets were tried,
  and three times the minimum spacing came closest (runs record r19).
- A ``presetn`` pulse shorter than its minimum that only the core side sees can
  show one torn STATUS value and breaks the simulation assertion
  ``a_request_idle``; the specification leaves such pulses open (section 13.4).
  The commit runs' short pulses pass on 1.3, but they are aimed at the commit
  and not at the status handshake.
- The proof's synchronizer model lets a first stage keep its old value whenever
  its input differs from it, which also covers an input that has been stable
  since before a reset. The bound's eighth ``pclk`` edge rests on that model
  and may be one edge pessimistic.
- One hand-made mutant of the new logic, the launch register not held,
  survived the release's tests. After the release, a miter showed that it is
  not equivalent to 1.3: at power-up it can show, for one ``pclk`` period
  inside the APB reset, a snapshot loaded while the synchronizer read the pin
  low, though never while a read can be answered. A unit testbench case and
  two proof tasks added after the release catch it, and pass on 1.3's
  unchanged RTL (run r21, verification plan 9.3). The hold-off mutants are
  caught at equal clocks only.
- ``make test-eco3-bench`` takes about 20 minutes, almost all of it two
  Verilator builds, and runs outside CI.
- CI runs the benches of 1.3 and 1.0 but no longer those of 1.1 and 1.2, whose
  sources are locked; ``make signoff`` runs them.

4 Changes in release 1.2
========================

The change from 1.1 is given in the table below. Nothing else differs.

=====================  ======================================================================
Item                   Change
=====================  ======================================================================
Layout                 3,009 logic cells change master in place: 2,618 to the next higher
                       threshold (LVT to RVT, SLVT to LVT) and 391 INVx2 to INVx1. No cell
                       is added, removed or moved, no net is routed again, and the clock
                       tree, registers, synchronizers, SRAMs, port drivers and tie cells
                       keep their masters. Cell area 5,846.8 to 5,841.1 um2
Function               none: the RTL is 1.1's, and the stage proves its final netlist
                       equal to it
Power                  53.07 to 53.00 mW at TT on the workload, the SRAMs counted once.
                       Sign-off's ``power_mw`` counts them twice and gives 83.07 to
                       83.00 mW (integration notes, section 1.4). Leakage at SS 1.4136
                       to 1.3992 mW, the standard cells' 124.6 to 110.2 uW
Timing models          threshold swaps on port paths raise the block input's setup at SS by
                       54.4 ps and some clock to output arcs by up to 25.8 ps (integration
                       notes, section 5.2); every interface meets its budgets
Testbench              ECO 2's bench patch: the acknowledge rule of the commit crossing at
                       its ports, and power-ups of every order at every phase
                       (``eco/tnr_eco2.tb.patch``, verification plan 8)
=====================  ======================================================================

The SRAMs, registers, clock tree and port drivers, which the change may not
touch, take 47.70 mW of the 53.07 mW that 1.1 draws at TT (run r15,
Astilbe-TNR Specification, section 12.2). The change therefore lowers power at
TT by 0.07 mW only, and leakage at SS by 14.4 uW, 12% of the standard cells'.
The changed cells are shown on the 1.2 layout in the figure below, which
``make picture-changes`` draws from the build's change list on the final
layout of runs r17 and r18.

.. figure:: tnr_eco2_changes.png
   :width: 60%

   ECO 2's changed cells on the 1.2 layout, threshold swaps in green and drive
   steps in yellow

``make LEVEL=tnr_eco2 handoff`` builds the 1.2 hand-off set into
``build/tnr_eco2/handoff/``, with the same files as 1.0's (section 10.1). 1.0 and
1.1 stay buildable, each byte for byte as released.

5 Checks run on release 1.2
===========================

The release run r18 ran the checks given in the table below on the 1.2
layout, besides repeating every check of 1.0 and 1.1 on theirs.

=====================================  ==========================================================
Check                                  Result in r18 on release 1.2
=====================================  ==========================================================
Sign-off, release bars                 ``SIGNOFF FAIL tnr_eco2``: 29 checks passed, goals failed
                                       on ``power_mw`` (83.00, at most 82.90), a listed item
Sign-off, ordinary bars                ``SIGNOFF OPEN tnr_eco2`` (the record run on the same
                                       layout, before r18): 28 passed, goals open
Frozen figures                         0 cells added, removed or moved, 3,009 resized, 0 nets
                                       rerouted (targets 0, 0, 0, 7,755 and 9,100)
Equivalence in the ECO stage           the final netlist equal to 1.1's RTL
Leakage at SS                          1.3992 mW against 1.395 mW: fails, a listed miss
Floorplan and scan structure           pass, as in 1.1
Fanout, stage balance, SLVT            pass; stages 107 ps from the slowest (s11, 718.7 ps),
                                       9 SLVT cells
Clock at SS, FF and TT                 pass, the figures of 1.1
Scan shift simulation                  pass, 16 of 16 chains
Four-state simulation                  pass, RTL and netlist
IR feed points                         pass
Hand-off read-back                     pass, 9 sessions
Mutants and coverage                   29 of 30 and 20 of 20; 99.8% of lines, 99.7% of branches
Status proof                           ``make proof-status`` passes; the first-snapshot task
                                       fails, a listed miss
=====================================  ==========================================================

``make test-sim-checks``, ``make test-handoff``, ``make test-clock-check``,
``make test-bench-checks``, ``make test-proof`` and ``make test-leakage-check``
ran on the same 1.2 layout after a build from commit a830fab and passed: each
check failed on its spoiled input as expected. ``make ci`` passed 13 of 13
parts on commit aa83338 in 17 minutes 55 seconds, from another fresh clone
with an empty HOME while r18 loaded the machine.

6 Release 1.2 checks not run and limitations
============================================

Every item of sections 9 and 10.4 to 10.5 holds for 1.2 too, except where the
list below settles it.

- Power goal and leakage bound missed, listed in ``signoff/pending``
  (specification, sections 12.3 and 12.6).
- The first STATUS snapshot after an APB reset can predate the reset, a design
  miss found by the proof and listed as ``tnr_eco2.proof-first-snapshot``; it is
  fixed in 1.3 (specification, sections 12.7 and 13). On 1.2, software should
  take the second snapshot after releasing ``presetn`` before trusting STATUS.
- The resets runs still fail in the four-state simulator from an unknown start;
  the proof shows this is the simulator's pessimism (verification plan 8.2).
- Leakage rests on the SRAMs' typical model, which gives them the same
  1.289 mW at every corner, 92% of the total at SS.
- One mutant survives sign-off's mutant check in 1.2, as in 1.1, within its
  bars. It reads a completing row in the search one cycle late, which changes
  no output, and the unit testbench of the search catches it on a modified
  copy. The other survivor of section 10.5, a commit taken one ``clk`` cycle
  late, is caught at the ports by ECO 1's take window (verification plan,
  sections 6.3 and 7.5).
- The hand-made copy of section 9 that withdraws the acknowledge during a short
  ``presetn`` pulse fails ECO 2's unit testbench check (``make
  test-bench-checks``, verification plan 8.1). The bench of 1.1 still passes
  it.
- ``make test-checks`` was not run for 1.2. The ECO 2 stage's stop on a fault
  left has a case of its own, ``make test-eco2-stage``: on a copy of 1.1's
  database whose most loaded INVx1 is an INVxp33 of the same footprint, the
  stage stops (``eco: 34 faults with no changed cell on their paths``). It was
  written and run after r18, at the commit that adds it.

7 Changes in release 1.1
========================

The change from 1.0 is given in the table below. Nothing else differs.

=====================  ======================================================================
Item                   Change
=====================  ======================================================================
Power-up               ``rst_n`` may be released before ``presetn``, and ``pclk`` may start
                       late; ``clk`` must run through the core's reset (specification 8.3)
RTL                    ``tnr_cfg_sync``: a synchronizer of ``presetn`` in ``clk``; the commit
                       take and the acknowledge's rise wait for it (``eco/tnr_eco1.rtl.patch``)
Layout                 six cells in fill sites beside the crossing: two scan flops, two
                       inverters, an AND2 and an AOI21; no released cell moved, resized or
                       removed, 15 nets rerouted, no repair buffer needed
Scan                   chains 9 and 10 gain one flop each, 548 flops
Timing models          a setup arc of ``presetn`` to ``clk``
Testbench              power-up, release order, short pulse and take window tests in the
                       resets runs (``eco/tnr_eco1.tb.patch``, verification plan 7)
=====================  ======================================================================

``make LEVEL=tnr_eco1 handoff`` builds the 1.1 hand-off set into
``build/tnr_eco1/handoff/``, with the same files as 1.0's (section 10.1). 1.0
stays buildable: ``make`` without ``LEVEL`` builds it, byte for byte as
released, and the ECO stage starts from that database.

8 Checks run on release 1.1
===========================

The release run r14 ran the checks given in the table below on the 1.1
layout, besides repeating every check of 1.0 (section 10.3).

=====================================  ==========================================================
Check                                  Result in r14 on release 1.1
=====================================  ==========================================================
Sign-off, release bars                 ``SIGNOFF PASS tnr_eco1``, 30 checks passed, 4 not
                                       applicable; frozen and goals among those passed
Frozen figures                         6 cells added, none removed, moved or resized, 15 nets
                                       rerouted (targets 24, 103, 0, 0 and 50)
Equivalence in the ECO stage           the final netlist equal to the patched RTL
Floorplan and scan structure           pass (the released floorplan; 16 chains of 547 to 548
                                       and 258 flops)
Fanout, stage balance, SLVT            pass, as in 1.0
Clock at SS, FF and TT                 pass, the figures of 1.0
Scan shift simulation                  pass, 16 of 16 chains
Four-state simulation                  pass, RTL and netlist, ``rst_n`` released first and
                                       ``pclk`` started late
IR feed points                         pass
Hand-off read-back                     pass, 9 sessions
Mutants and coverage                   29 of 30 and 20 of 20; 99.8% of lines, 99.7% of branches
=====================================  ==========================================================

9 Release 1.1 checks not run and limitations
============================================

Every item of sections 10.4 and 10.5 holds for 1.1 too. ``make test-checks``
ran after r14 and passed, the ECO stage's guard case among its cases, and the
other spoiled-input checks were not run for 1.1. In addition:

- No mutant of the draw fell on the logic that ECO 1 adds. Two hand-made copies
  stand for it (verification plan, section 7.4): one is caught, and one, an
  acknowledge withdrawn during a short ``presetn`` pulse, passes every test,
  because a second take of the same configuration does not show at the ports.
- The power-ups with ``presetn`` first and with both resets together run at
  one phase each, and only those with ``rst_n`` first at all eight.
- Both resets runs fail in the four-state simulator from their unknown start,
  a listed miss of that simulator (verification plan, section 8). Sign-off runs
  them in Verilator from random and all-ones starts, where they pass.
- Sign-off counts no fill in the frozen figures, so the bound on removed cells
  (103) is looser than its basis in the specification.

10 Release 1.0
==============

Release 1.0 is the block ``tnr`` at eight absolute-difference units a column,
one block per 64 cycles, at commit 464b381. Run r12 built it from a clean
clone of that commit, with the locked limits beside it and an empty build
folder, and ``make signoff SIGNOFF_ARGS=--release`` gave ``SIGNOFF PASS`` with
nothing open, every project check passing and the hand-off set built and read
back. The RTL is that of the freeze at commit ebef99e, and the layout is the
one signed off in runs r10 and r11, rebuilt byte for byte.

10.1 Hand-off set
-----------------

``make handoff`` builds the set below into ``build/tnr/handoff/`` from the
final layout, with ``files.txt`` listing each file's size and SHA-256 sum and
the commit. The views are described in the integration notes, section 8.

=================  ==============================================================
File               Contents
=================  ==============================================================
``tnr.gds``        layout, top cell ``tnr``, 179.118 by 120.960 um, SRAM cells empty
``tnr.lef``        abstract, 555 signal pins on M4 to M7, VDD and VSS on M7
``tnr_SS.lib``     timing model at SS, 0.63 V, 100 C
``tnr_TT.lib``     timing model at TT
``tnr_FF.lib``     timing model at FF
``tnr.v``          netlist of the final layout
``tnr_SS.spef``    parasitics for SS
``tnr_TT.spef``    parasitics for TT (the same values, one rule set)
``tnr_FF.spef``    parasitics for FF (the same values, one rule set)
``tnr_func.sdc``   constraints of the functional mode
``tnr_shift.sdc``  constraints of the scan shift mode
``files.txt``      sizes and SHA-256 sums
=================  ==============================================================

10.2 Tools
----------

The tools and their versions are listed in the tool notes (``tools/README.rst``,
section 1). Sign-off is the installed ``signoff`` command, version 1.6d. The
project's own checks run in OpenROAD 26Q2, KLayout 0.30.8 and the four-state
simulator of the tool notes.

10.3 Checks run
---------------

The release run r12 ran the checks given in the table below.

=====================================  ==========================================================
Check                                  Result in r12
=====================================  ==========================================================
Sign-off, release bars                 ``SIGNOFF PASS``, 29 checks passed, 5 not applicable
Floorplan and scan structure           pass (53.0% start, 1.50 aspect, 16 chains of 547 to 548
                                       and 258 flops)
Fanout in search and update            pass, 20 sinks at most
Update stage balance                   pass, 107 ps from the slowest stage
SLVT share                             pass, 11 cells
Clock at SS, FF and TT                 pass, insertion 209.8 and 125.2 ps, skew 24.1 and 15.0 ps,
                                       slew 27.7 ps at TT
Scan shift simulation                  pass, 16 of 16 chains
Four-state simulation                  pass, RTL and netlist
IR feed points                         pass, the committed points match the power grid
Hand-off read-back                     pass, 9 sessions
=====================================  ==========================================================

10.4 Checks not run
-------------------

The following were not run or not judged in r12.

- Antenna rules: the kit has none. Sign-off marks the check not applicable.
- Frozen, rebuilt, levels and faults: the configuration freezes nothing, lists no
  committed view to compare, holds no hardened sub-block and lists no planted
  fault, so sign-off marks them not applicable.
- DRC ran on 47 of the die's 234 windows of 10 um, which is what the deck checks
  on a die of this size.
- LVS traced the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device was extracted.
- The SRAMs are black boxes in DRC and LVS, and only their pins and the metal
  around them are checked.
- The unit testbenches are extra benches, which a release does not count, so the
  mutant and coverage figures of r12 are those of the main testbench alone.
- ``make workload-4`` (the build at four units, FIGURE block_cycles 112) and
  ``make test-checks``, ``make test-sim-checks``, ``make test-handoff`` and
  ``make test-clock-check`` (the project's checks on spoiled inputs) ran after
  the release run on the same RTL and layout, and passed.

10.5 Known limitations
----------------------

- The SRAMs have only a typical timing view, derated by 10% at every corner, so
  setup (+47.3 ps) and hold (+4.9 ps) and every figure that rests on them are
  estimates. Sign-off's power and IR drop count the SRAMs twice, by their
  Liberty model and again by the 30 mW that the limits state for them, so
  both are pessimistic (integration notes, section 1.4).
- The three SPEF files hold the same values, since the kit has one extraction
  rule set.
- The Liberty models do not carry the crossing bounds between ``clk`` and
  ``pclk``, and their clock to output arcs carry no derate (integration notes,
  sections 5.2 and 8.3).
- Two mutants survive sign-off's mutant check, within its bars: a commit taken
  one ``clk`` cycle late, and a search read of a completing row one cycle late.
  The unit testbenches catch both on modified copies, but the check cannot run
  them on its mutants (verification plan, section 6.3).

11 Release history
==================

The releases are given in the table below, each with its commit and the run
that judged it at the release bars.

=======  =======  ===  ==============================================  ==========================================
Release  Commit   Run  Change                                          Verdict at the release bars
=======  =======  ===  ==============================================  ==========================================
1.0      464b381  r12  the block ``tnr`` at eight units a column       ``SIGNOFF PASS``, nothing open
                       (section 10)
1.1      8e36beb  r14  ECO 1: ``rst_n`` and ``presetn`` released in    ``SIGNOFF PASS`` at ``tnr`` and
                       any order at power-up, ``pclk`` may start       ``tnr_eco1``, again in r17 and r18
                       late, six cells added in fill sites
                       (section 7)
1.2      aa83338  r18  ECO 2: a power recovery that changes the        ``SIGNOFF FAIL`` at ``tnr_eco2`` on its
                       masters of 3,009 logic cells in place           listed power goal, so not signed off
                       (section 4)
1.3      6ae644b  r20  ECO 3: the first STATUS snapshot after an APB   ``SIGNOFF PASS`` at ``tnr_eco3``
                       reset is one that the core took after the
                       release, seven gates added in fill sites
                       (section 1)
=======  =======  ===  ==============================================  ==========================================

The findings of each ECO's review are given in the Astilbe-TNR Design Review,
sections 6 to 8. Each release stays buildable byte for byte. ``make`` without
``LEVEL`` builds 1.0, ``LEVEL=tnr_eco1`` builds 1.1, ``LEVEL=tnr_eco2`` builds
1.2 and ``LEVEL=tnr_eco3`` builds 1.3. The 1.0 RTL, bench and design file are locked, and each ECO
changes them only through its patches in ``eco/``, which make applies to a
copy in ``build/LEVEL/src/``. Run r17, the first release run of 1.2 at commit
5e62ea3, rebuilt 1.0 and 1.1 byte for byte and judged the three levels, but
``tnr_eco2`` failed its record check as well, since sign-off's record held no
rows for it. The rows were written on the same layout, committed in aa83338
and the run repeated as r18.

11.1 Figures by release
-----------------------

The measured figures of releases 1.0 to 1.2 are given in the table below, each
from the release run named in its heading, against the targets of the
Astilbe-TNR Specification. Release 1.3's figures are in the README. The layout
of 1.0 is that of runs r10 to r12, rebuilt byte for byte each time, and r17
and r18 rebuilt 1.1's. The slack figures rest on the SRAMs' abstract timing
model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Figure
     - Release 1.2 (r18)
     - Release 1.1 (r14)
     - Release 1.0 (r12)
   * - Throughput
     - 64 cycles a block, frame changes within the bench's bound of 128
     - 64 cycles a block, frame changes within the bench's bound of 128
     - 64 cycles a block, frame changes 92 cycles (r10)
   * - Bit-exact output
     - 12 of 12 bench runs, RTL and both netlists
     - 12 of 12 bench runs, RTL and both netlists
     - 12 of 12 bench runs, RTL and both netlists
   * - Latency
     - 18 cycles
     - 18 cycles
     - 18 cycles
   * - Reset release at power-up
     - 104 power-ups from inside a COMMIT in each resets run, every order at all eight phases of each stop, none took a commit; the acknowledge rule checked at the commit unit's ports (20 pulses)
     - 82 power-ups over the two resets runs (64 with ``rst_n`` first and ``pclk`` started late, at eight phases), none took a commit; the 1.0 RTL fails them
     - ``rst_n`` no earlier than ``presetn``
   * - STATUS after an APB reset
     - a snapshot from before the reset can be shown first (listed miss)
     - the same as 1.2
     - the same as 1.2
   * - Setup, ``clk`` at SS
     - +47.9 ps worst slack, TNS 0 (estimate)
     - +47.3 ps worst slack, TNS 0 (estimate)
     - +47.3 ps
   * - Hold at SS and FF, both modes
     - +4.479 ps worst slack at FF (estimate)
     - +4.5 ps worst slack (estimate)
     - +4.9 ps
   * - Clock insertion
     - 209.8 ps SS, 125.2 ps FF
     - 209.8 ps SS, 125.2 ps FF
     - 209.8 ps SS, 125.2 ps FF
   * - Clock skew
     - 24.1 ps SS, 15.0 ps FF
     - 24.1 ps SS, 15.0 ps FF
     - 24.1 ps SS, 15.0 ps FF
   * - Port registers from the mean
     - 15.5 ps SS, 9.0 ps FF
     - 15.5 ps SS, 9.0 ps FF
     - 15.5 ps SS, 9.0 ps FF
   * - Clock pin slew
     - 27.7 ps TT (38.7 SS, 22.8 FF)
     - 27.7 ps TT (38.7 SS, 22.8 FF)
     - 27.7 ps TT (38.7 SS, 22.8 FF)
   * - Fanout in search and update
     - 20, no clone needed
     - 20, no clone needed
     - 20, no clone needed
   * - Update stage balance
     - 107 ps (slowest s11, 718.7 ps; s10 715.5 ps)
     - 107 ps (slowest s11, 718.7 ps)
     - 107 ps (slowest s11, 718.7 ps)
   * - SLVT share
     - 0.03% (9 cells)
     - 0.03% (11 cells)
     - 0.03% (11 cells)
   * - Starting utilization
     - 53.0%
     - 53.0% (released floorplan)
     - 53.0%
   * - Outline
     - die 179.118 x 120.960 um = 21,666 um2
     - die 179.118 x 120.960 um = 21,666 um2
     - die 179.118 x 120.960 um = 21,666 um2
   * - IR drop
     - 1.48% VDD, 1.53% VSS, drawn from ``power_mw`` of 83.00 mW, which counts the SRAMs twice, so pessimistic
     - 1.48% VDD, 1.53% VSS, drawn from ``power_mw`` of 83.07 mW
     - 1.48% VDD, 1.53% VSS, drawn from ``power_mw`` of 83.07 mW
   * - Power at TT on the workload
     - 53.00 mW with the SRAMs counted once; ``power_mw`` 83.00 mW misses its goal of 82.90 mW (listed)
     - 53.07 mW (``power_mw`` 83.07 mW)
     - 53.07 mW (``power_mw`` 83.07 mW)
   * - Leakage at SS on the workload
     - 1.3992 mW, bound of 1.395 mW missed (listed); standard cells 110.2 uW
     - 1.4136 mW; standard cells 124.6 uW
     - not measured
   * - DRC, LVS, routing
     - 0 markers, LVS pass, 0 router violations
     - 0 markers, LVS pass, 0 router violations
     - 0 markers, LVS pass, 0 router violations
   * - ECO 1 frozen figures
     - as in 1.1
     - 6 added, 0 removed, 0 moved, 0 resized, 15 nets rerouted
     - none
   * - ECO 2 frozen figures
     - 0 added, 0 removed, 0 moved, 3,009 resized, 0 nets rerouted
     - none
     - none
   * - Scan
     - 15 ``clk`` chains of 547 to 548 flops and one ``pclk`` chain of 258, each shifted through
     - 15 ``clk`` chains of 547 to 548 flops (11 of 548) and one ``pclk`` chain of 258, each shifted through
     - ``clk`` chains of 547 to 548 flops (9 of 548)
   * - Control outputs after reset
     - known from the third edge into each reset, on 1.2's netlist
     - known from the third edge into each reset, RTL and netlist, ``rst_n`` released first
     - known, both released together
   * - Mutants
     - 29 of 30, 20 of 20, main testbench alone
     - 29 of 30, 20 of 20, main testbench alone
     - 29 of 30, 19 of 20
   * - Coverage
     - 99.8% and 99.7%
     - 99.8% and 99.7%
     - 99.8% and 99.7%
   * - Cells
     - 30,509 synthesized, 34,339 placed
     - 30,509 synthesized, 34,339 placed
     - 30,502 synthesized, 34,333 placed
