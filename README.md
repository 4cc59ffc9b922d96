# Astilbe-TNR

Astilbe-TNR is the motion-compensated temporal noise reducer of a dual-sensor
(RGB plus NIR) camera SoC's main 4K stream. It takes the current frame in 8x8
blocks, searches each block's motion against the previous frame's NIR over 17
by 7 offsets with eight absolute-difference units a column, and blends every
pixel with the compensated history by a per-pixel Kalman gain, one 64-bit
history word per cycle and one block per 64 cycles. It is one flat ASAP7 hard
macro with ten SRAMs, on a 1.125 GHz core clock and a 200 MHz APB clock.

![Routed layout of release 1.2, run r18, the same as 1.1's](doc/tnr_routed.png)

**Release 1.2** is commit aa83338, built and judged by run r18: a `make
signoff SIGNOFF_ARGS=--release` from a clean clone with the locked limits
beside it and an empty build folder rebuilt 1.0 and 1.1 byte for byte, ran
ECO 2 on 1.1's final database and judged all three levels. `tnr` and
`tnr_eco1` give `SIGNOFF PASS`. `tnr_eco2` gives `SIGNOFF FAIL` at the release
bars on one item alone, its power goal, which stands in `signoff/pending`
(29 passed); at the ordinary bars the same layout gave `SIGNOFF OPEN` in the
record run before r18 (28 passed, the goal open). Release
1.2 is therefore **not signed off at the release bars**: its power at TT on the
workload is 83.00 mW against the goal of 82.90 mW, and its leakage at SS is
1.3992 mW against the bound of 1.395 mW, the project's check of that bound
being a listed miss too (specification, section 12.6). Every other check and
project check passes on the 1.2 layout.

ECO 2 is a power recovery on the routed 1.1 database that changes the masters
of 3,009 logic cells in place (2,618 to a higher threshold, 391 INVx2 to
INVx1) and nothing else: no cell is added, removed or moved, no net is routed
again, and the clock tree, registers, SRAMs and port drivers keep their
masters. Its RTL is 1.1's, and equivalence with it is the stage's last step.
It lowers leakage at SS by 14.4 uW (standard cells 124.6 to 110.2 uW, 12%
lower) and power at TT by 0.07 mW; the SRAMs, registers and clock tree, which
it may not touch, take 93.5% of the power (specification, section 12).

![ECO 2's changed cells on the 1.2 layout: threshold swaps green, drive steps yellow](doc/tnr_eco2_changes.png)

**Release 1.1** is commit 8e36beb, signed off by run r14 at both its levels.
ECO 1 lets the top release `rst_n` and `presetn` in any order at power-up,
with `pclk` starting late (specification, sections 8.3 to 8.5 and 11). It adds
a synchronizer of `presetn` in `clk` and two gates to the configuration
crossing, six cells placed in fill sites of the released layout. The release
note is [doc/release.rst](doc/release.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). The SRAMs have only a typical
timing view and no layout in the kit, so every figure that rests on them is an
estimate.

**Release 1.0** is commit 464b381 (run r12). All three stay buildable: `make`
without `LEVEL` builds 1.0, `LEVEL=tnr_eco1` 1.1 and `LEVEL=tnr_eco2` 1.2. The
1.0 RTL, bench and design file are locked, and the ECOs change them only
through the patches in `eco/`, which make applies to a copy in
`build/LEVEL/src/`.

## Targets and results

Every figure below names its run. The layout of release 1.0 is that of runs
r10 to r12, rebuilt byte for byte each time; release 1.1 is that layout with
ECO 1, from run r14, rebuilt byte for byte in r17 and r18; release 1.2 is
1.1's layout with ECO 2, from run r18 (the same layout as r17). "The same" means the same as the column to its right.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|---|
| Throughput | one block per 64 cycles at eight units | the same | 64 (FIGURE block_cycles), frame changes within the bench's bound of 128 | 64; frame changes 92 cycles (r10) | bench `test=workload` (FIGURE block_cycles) |
| Bit-exact output | against the model | the same | 12 of 12 bench runs, RTL and both netlists | the same | sign-off bench and gatesim |
| Latency | constant, at most 20 cycles | the same | 18 cycles, held by an assertion | the same | assertion in `tnr_update` over every bench run |
| Reset release at power-up | (1.1) any order, `pclk` may start late | 104 power-ups from inside a COMMIT in each resets run, every order at all eight phases of each stop; none took a commit. The acknowledge rule checked at the commit unit's ports (20 pulses) | 82 power-ups over the two resets runs (64 with `rst_n` first and `pclk` started late, at eight phases), none took a commit; the 1.0 RTL fails them | `rst_n` no earlier than `presetn` | bench `test=resets`, verification plan 7 |
| Setup, `clk` at SS | 889 ps, 5% OCV, 27 ps uncertainty | +47.9 ps worst slack, TNS 0 (estimate) | +47.3 ps worst slack, TNS 0 (estimate) | +47.3 ps | sign-off slack |
| Hold at SS and FF, both modes | 10 ps uncertainty | +4.5 ps worst slack (estimate) | +4.5 ps worst slack (estimate) | +4.9 ps | sign-off slack |
| Clock insertion | at most 350 ps at SS and FF | the same | 209.8 ps SS, 125.2 ps FF | the same | `scripts/check_clock.tcl` |
| Clock skew | at most 80 ps at SS and FF | the same | 24.1 ps SS, 15.0 ps FF | the same | `scripts/check_clock.tcl` |
| Port registers from the mean | within 30 ps (sign-off: 44 ps) | the same | 15.5 ps SS, 9.0 ps FF | the same | `scripts/check_clock.tcl` |
| Clock pin slew | at most 60 ps at TT | the same | 27.7 ps TT (38.7 SS, 22.8 FF) | the same | `scripts/check_clock.tcl` |
| Fanout in search and update | at most 24 sinks after placement | the same | 20, no clone needed | the same | `scripts/check_fanout.tcl`, clone pass |
| Update stage balance | within 180 ps | 107 ps (slowest s11, 718.7 ps; s10 715.5 ps) | 107 ps (slowest s11, 718.7 ps) | the same | `scripts/check_stages.tcl` |
| SLVT share | at most 25% of cells | 0.03% (9 cells) | 0.03% (11 cells) | the same | `scripts/check_slvt.py` |
| Starting utilization | 53% | the same | 53.0% (released floorplan) | 53.0% | `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, wide side horizontal; die at most 21,667 um2 (locked goal) | the same | die 179.118 x 120.960 um = 21,666 um2 | the same | sign-off placement and goals |
| IR drop | at most 3% per rail, of which the block takes 2.0% | 1.48% VDD, 1.53% VSS at 83.0 mW (TT) | 1.48% VDD, 1.53% VSS at 83.1 mW (TT) | the same | sign-off ir |
| Power at TT on the workload | (1.2) goal 82.90 mW | **83.00 mW, goal missed** (listed) | 83.07 mW | 83.07 mW | sign-off power |
| Leakage at SS on the workload | (1.2) at most 1.395 mW | **1.3992 mW, bound missed** (listed); standard cells 110.2 uW | 1.4136 mW; standard cells 124.6 uW | - | `scripts/check_leakage.tcl` |
| DRC, LVS, routing | clean | the same | 0 markers, LVS pass, 0 router violations | the same | sign-off decks and routing |
| ECO 1 frozen figures | (1.1) added at most 24, removed 103, moved 0, resized 0, rerouted nets 50 | the same (ECO 1 unchanged) | 6 added, 0 removed, 0 moved, 0 resized, 15 nets rerouted | - | sign-off frozen and goals |
| ECO 2 frozen figures | (1.2) added 0, removed 0, moved 0, resized at most 7,755, rerouted nets at most 9,100 | 0 added, 0 removed, 0 moved, 3,009 resized, 0 nets rerouted | - | - | sign-off frozen and goals |
| Scan | full scan, 16 chains | the same | 15 `clk` chains of 547 to 548 flops (11 of 548) and one `pclk` chain of 258, each shifted through | 547 to 548 (9 of 548) | `scripts/check_scan.tcl`, `make scan-shift` |
| Control outputs after reset | never unknown | the same, on 1.2's netlist | known from the third edge into each reset, RTL and netlist, `rst_n` released first | known, both released together | `make four-state` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20, main testbench alone | 29 of 30, 20 of 20, main testbench alone | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | the same | 99.8% and 99.7% | the same | sign-off coverage |
| Cells | planned about 48,000, corrected to about 34,000 (locked ceiling 68,000) | the same (30,509 and 34,339) | 30,509 synthesized, 34,339 placed | 30,502 and 34,333 | sign-off size |

## Status

Closed: everything in the table above for releases 1.0 and 1.1 (runs r12 and
r14, and again in r17 and r18), and for release 1.2 all but its power goal and
leakage bound; ECO 1 and ECO 2 with their reviews (design review, sections 6
and 7); the hand-off sets of all three releases and their read-back (`make
handoff`, `make handoff-check`, with `LEVEL=tnr_eco1` or `LEVEL=tnr_eco2`);
the regenerated port timing of 1.2 and the integration notes. CI passed on
commit aa83338 from a fresh clone with an empty HOME, 13 of 13 parts in 17.9
minutes, on a machine that the release run was loading.

Not signed off, listed in `signoff/pending`:

- `tnr_eco2:goals:power_mw`: 83.00 mW at TT against the goal of 82.90 mW.
  Every candidate of the change at once reaches only 82.91 mW; the goal was
  set before the first ECO run from an estimate that proved too high
  (specification, sections 12.3 and 12.6). This fails `tnr_eco2` at the
  release bars.
- `check-leakage`: 1.3992 mW at SS against the bound of 1.395 mW. Four
  attempts (three orderings and a smaller setup margin) ended between 1.3984
  and 1.3999 mW; the LVT cells left lie on paths with too little slack at SS
  for their swap (specification, section 12.6).
- `proof-first-snapshot`: the first STATUS snapshot after an APB reset can be
  one that the core took before `presetn` fell (proof counterexample at step
  158); STATUS is fresh from the twelfth `pclk` edge after the release. The fix
  is planned for a later functional ECO (specification, section 12.7).

Open and not checked:

- One mutant survives sign-off's mutant check at 1.1 and 1.2, within its bars:
  a search read of a completing row one cycle late, which changes no output and
  which the unit testbench `tb/tnr_search_tb.sv` catches on a modified copy. At
  1.0 a second survives, a commit taken one `clk` cycle late; the ECO's take
  window catches it at the ports (`doc/verification.rst`, sections 6.3 and
  7.5). No mutant of the draw fell on the logic that ECO 1 adds. A hand-made
  copy of it, an acknowledge withdrawn during a short `presetn` pulse, passes
  every test of 1.1; ECO 2's unit testbench check fails it (`make
  test-bench-checks`), and 1.1's bench keeps the gap.
- Both resets runs of the ECO's testbench fail in the four-state simulator from
  their unknown start, a listed miss of that simulator; sign-off runs them in
  Verilator from random and all-ones starts, where they pass. The two-state
  proof of the status crossing's recovery (`make proof-status`) shows that the
  four-state failure is pessimism of an unknown held in the handshake loop.
- ECO 2's threshold swaps on port paths raise the models' block-input setup
  at SS by 54.4 ps and some clock-to-output arcs by up to 25.8 ps against 1.1;
  every interface still meets the budgets of the interface specification, with
  112.3 ps of setup at the block input at SS as the smallest margin
  (integration notes, section 5.2).
- The SRAMs are black boxes in the GDS, so DRC and LVS check only their pins
  and the metal around them. Their timing is the kit's typical view with a 10%
  derate at every corner. DRC checks 47 of the die's 234 windows.
- The kit has no antenna rules and one set of extraction rules, so the three
  SPEF files are the same.
- The timing models leave out the crossing bounds, and their clock to output
  arcs carry no derate, so a top must apply its own (integration notes,
  section 5.2).
- `AD_PER_COL` = 4 builds and runs the workload at 112 cycles (`make
  workload-4`), outside sign-off.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst). The test command is
`make ci`.

| Command | Result |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutants, the flow through detailed placement, equivalence, sign-off's early check, and the floorplan and scan check; for ECO 1 and ECO 2, synthesis of the level's RTL, sign-off's lock, design and bench, and its early check on that netlist; the status crossing's proof and its listed miss |
| `make place` | synthesis and layout through detailed placement in `build/tnr` |
| `make signoff` | for release 1.0, then ECO 1 and ECO 2: every stage to GDS and the hand-off set of each level, then each level's full sign-off run and the project's own checks with the read-back (the leakage check on 1.2), and the status proof (`SIGNOFF_ARGS=--release` for the release bars) |
| `make LEVEL=tnr_eco1 eco` | the patched sources, their synthesis, the released final database and the ECO stage on it, ending with equivalence, in `build/tnr_eco1` (any target below takes `LEVEL=tnr_eco1` too) |
| `make LEVEL=tnr_eco2 eco` | the same for ECO 2 on 1.1's final database, in `build/tnr_eco2` |
| `make LEVEL=tnr_eco2 power-summary`, `make LEVEL=tnr_eco2 check-leakage` | power by group, threshold, drive and slack at each corner; leakage at SS against its bound |
| `make proof-status`, `make proof-first-snapshot` | the status crossing's recovery after an APB reset, proved; the first snapshot's age, a listed miss |
| `make picture-changes` | the picture of ECO 2's changed cells |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode |
| `make handoff`, `make handoff-check` | the hand-off set with sizes and checksums in `build/tnr/handoff/`, and its read-back |
| `make port-timing` | port timing of the models beside the routed layout, as a table |
| `make checks` | the project's fanout, stage, SLVT, floorplan and scan checks (`make check-clock` for the clock figures on the final layout) |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state run after reset, on the final netlist |
| `make hold-table` | hold buffers of the final layout by endpoint class |
| `make power-sources` | the IR feed points in each level's sign-off configuration, generated from the power grid |
| `make workload-4` | the workload run at four units a column, outside sign-off |
| `make test-checks`, `make test-sim-checks`, `make test-handoff`, `make test-clock-check`, `make test-bench-checks`, `make test-proof`, `make test-leakage-check`, `make test-eco2-stage` | each of the project's checks seen to fail on a spoiled input, the ECO stages' among them |

The block is one flat level, so its timing is already flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan, release note |
| `rtl/` | the RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors and their generator |
| `constraints/` | SDC by clock, interface and mode |
| `flow/` | one layout script per stage, the ECO stage among them |
| `scripts/` | the project's own checks, power tables and pictures, and the CI driver |
| `formal/` | the status crossing's proof |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `eco/` | each ECO's patches of the released RTL and bench, and its design file |
| `runs/` | the run table, a record of each run that decided something, and sign-off's figures |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts |
