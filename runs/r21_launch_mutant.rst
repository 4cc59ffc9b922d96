==========================================
r21: ECO 3's launch mutant settled
==========================================

1 Cause
=======

One hand-made mutant of ECO 3 survived both resets runs of release 1.3 (run
r20): the launch register of ``tnr_status_sync`` cleared by the core reset
alone instead of also by the synchronizer of ``presetn`` reading low. It had
been taken to be equivalent by argument. A miter of the status crossing
(``formal/tnr_status_miter.sv``, ``make LEVEL=tnr_eco3 proof-miter``) ran 1.3's
unit and the mutant side by side, with the status proof's clock model of 1 to
6 ``clk`` edges a ``pclk`` period, its synchronizer model with one late choice
for each pair of synchronizers, and both reset pins low at power-up and free
after it at their minimum lengths. The same miter with an unchanged copy
passes the task equal in 6 s.

::

    equal: FAIL at step 8, expected FAIL
    readable: PASS, expected PASS
    proof-miter: build/tnr_eco3/src/rtl against proof_launch_not_held.sed, exit 0 in 139 s

The counterexample starts at power-up with both pins low. The synchronizer of
``presetn`` comes up with its first stage high, so it reads the pin low at one
``clk`` edge, high at the next and low from then on. The core loads a snapshot
at the low edge, the mutant launches it and raises its request at the high
edge, and the ``pclk`` side, which its own reset has not yet reached, takes it
at its third edge. STATUS differs from 1.3's for one ``pclk`` period, until the
APB reset clears it. The task readable, which compares STATUS only while
``presetn`` is high and the ``pclk`` side is out of reset, passes by PDR, so no
APB read can tell the two apart. The mutant is not equivalent, and it breaks
the rule of the specification's section 13.2 that no request follows a load
taken while the synchronizer reads low.

2 Fix
=====

The design is unchanged (``git diff 6ae644b -- rtl flow constraints
design.json 'eco/*.rtl.patch' 'eco/*.json'`` is empty). Two tests were added,
each seen to fail on the mutant and to pass on 1.3:

- the status proof's tasks low_snapshot (any start state) and low_power_up
  (from power-up), which assert that rule, in ``make proof-status`` and so in
  CI;
- a power-up case of ECO 3's unit testbench, eight phase bins of a 40-edge
  core reset, with the model synchronizer set to read low and then high for
  one edge at the core's first load after the hold-off, in ECO 3's bench patch.

::

    launch_not_held: proof fails as expected (failed assertion
      tnr_status_reset.\g_no_low_request.a_low_request at tnr_status_reset.sv:437.17-437.55 step 3)
    miter_request: miter fails as expected (readable: FAIL at step 77, expected PASS)
    tnr_status_sync_tb: passes on 1.3 (95 cases, 283 snapshots shown, status lag up to 182.139 ns over 1190 checks)
    launch_not_held: tnr_status_sync_tb fails as expected (snapshot loaded at clk edge 7855, where the
      synchronizer read presetn low)

The mutant fails the unit testbench at phase bins 5 and 6 of 8. ``make
LEVEL=tnr_eco3 proof-status`` passed its ten tasks in 107 s, the two new ones
in a few seconds each, and ``make test-proof`` saw the proof fail on all six
of its bad inputs and the miter fail on the copy whose request is not held.

3 Sign-off
==========

Sign-off's function checks ran on ``tnr_eco3`` with the new bench patch, as
``signoff run -j 4 signoff/tnr_eco3.toml --only
lock,design,bench,coverage,mutants --out build/signoff/r21_eco3``, at commit
933a9cc with 1.3's RTL:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 609 s
    PASS  coverage     3 of 3 items passed, 615 s
    PASS  mutants      4 of 4 items passed, 749 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 30 (all): .../tnr_search.sv:181: u_search.read_bank stuck at 0 in
              'nir_wr_bank == read_bank', in the logic of u_search.row_ready
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL tnr_eco3 (not signed off): 5 passed; not run: gatesim, size, ...

The figures equal r20's: 29 of 30 mutants and 20 of 20 in control, with the
search's row-ready survivor of the verification plan's section 6.3, and 99.8%
of lines and 99.7% of branches. The unit testbenches count for coverage alone
in sign-off's mutant check, so the new case does not move its figures.

4 CI
====

``.ci/run`` on a fresh clone of 6053a14 with an empty HOME, with the machine
otherwise idle, passed 15 of 15 parts in 21 minutes 35 seconds, over the aim of
20 minutes. The parts that this run changed took what they took before within
the machine's spread: ECO 3's function part, whose bench now holds the unit
testbench's new case, 181 s, and ECO 3's proof, with its two new tasks, 137 s.
The first part, sign-off's function checks of ``tnr``, which nothing here
touched, took 610 s against 502 s in the CI run of r20.

::

    function                   610 s   SIGNOFF PARTIAL
    eco3-function              181 s   SIGNOFF PARTIAL
    eco3-proof                 137 s   pass
    total                     1295 s   pass

An earlier CI run on 3eaacee, while sign-off's mutant check of this run loaded
the machine, passed 15 of 15 in 22 minutes 14 seconds.

Sign-off's function checks of ``tnr`` read only the RTL and the bench, so
commit 8c4babe runs them in the background beside the other parts. On a fresh
clone of 8c4babe with an empty HOME and the machine otherwise idle, CI passed
15 of 15 parts in 12 minutes 40 seconds:

::

    function                   573 s   SIGNOFF PARTIAL
    eco3-function              175 s   SIGNOFF PARTIAL
    eco3-proof                 198 s   pass
    total                      760 s   pass

Commit bcbf5bd then moved the clock model that the status proof and the miter
both wrote out into one module, with the proofs' results unchanged. CI on a
fresh clone of it passed 15 of 15 parts in 12 minutes 57 seconds (ECO 3's
proof 265 s, the function part 520 s in the background).

5 Not checked
=============

The main testbench's resets runs still do not catch the mutant, because they
never start the synchronizer in that state. The miter takes any number of
resets of either pin, but like the status proof it leaves out ``pclk``
starting late, pulses shorter than the minimum and more than six ``clk`` edges
in a period. No
layout was built or signed off in this run, since no file that a level's
build reads changed.
