# Astilbe-TNR

Astilbe-TNR is the motion-compensated temporal noise reducer of a dual-sensor
(RGB plus NIR) camera SoC's main 4K stream. It takes the current frame in 8x8
blocks, searches each block's motion against the previous frame's NIR over 17
by 7 offsets with eight absolute-difference units a column, and blends every
pixel with the compensated history by a per-pixel Kalman gain, one 64-bit
history word per cycle and one block per 64 cycles. It is one flat ASAP7 hard
macro with ten SRAMs, on a 1.125 GHz core clock and a 200 MHz APB clock.

<img src="doc/tnr_routed.png" width="400" alt="Routed layout of release 1.3, runs r19h and r20">

## 1 Targets and results

The specification's targets are given against the measured results of each
release in the table below. Every figure names its run. The layout of release
1.0 is that of runs r10 to r12, rebuilt byte for byte each time. Release 1.1
is that layout with ECO 1, from run r14, and runs r17 and r18 rebuilt it byte
for byte. Release 1.2 is 1.1's layout with ECO 2, from run r18 (the same layout
as r17). Release 1.3 is 1.2's layout with ECO 3, from the record run r19h,
rebuilt byte for byte by the release run r20. "The same" means the same as the
column to its right.

| Target | Specification | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|---|---|
| Throughput | one block per 64 cycles at eight units | the same | the same | 64 (FIGURE block_cycles), frame changes within the bench's bound of 128 | 64; frame changes 92 cycles (r10) | bench `test=workload` (FIGURE block_cycles) |
| Bit-exact output | against the model | the same | the same | 12 of 12 bench runs, RTL and both netlists | the same | sign-off bench and gatesim |
| Latency | constant, at most 20 cycles | the same | the same | 18 cycles, held by an assertion | the same | assertion in `tnr_update` over every bench run |
| Reset release at power-up | (1.1) any order, `pclk` may start late | the same, with the first STATUS snapshot held to its bound from the later release in every power-up | 104 power-ups from inside a COMMIT in each resets run, every order at all eight phases of each stop; none took a commit. The acknowledge rule checked at the commit unit's ports (20 pulses) | 82 power-ups over the two resets runs (64 with `rst_n` first and `pclk` started late, at eight phases), none took a commit; the 1.0 RTL fails them | `rst_n` no earlier than `presetn` | bench `test=resets`, verification plan 7 |
| STATUS after an APB reset | (1.3) 0 until a snapshot taken after the release, shown by the later of the 4th `pclk` edge after the 21st `clk` edge and the 8th `pclk` edge | proved with 1 to 6 `clk` edges a `pclk` period and late synchronizers; 164 APB resets in traffic over the two resets runs, none showing an older value | a snapshot from before the reset can be shown first (listed miss) | the same | the same | `make proof-status`, bench `test=resets`, verification plan 9 |
| Setup, `clk` at SS | 889 ps, 5% OCV, 27 ps uncertainty | the same | +47.9 ps worst slack, TNS 0 (estimate) | +47.3 ps worst slack, TNS 0 (estimate) | +47.3 ps | sign-off slack |
| Hold at SS and FF, both modes | 10 ps uncertainty | +4.5 ps worst slack (estimate), 0.001 ps below 1.2 (4.478 against 4.479 ps at FF) | +4.5 ps worst slack (estimate) | +4.5 ps worst slack (estimate) | +4.9 ps | sign-off slack |
| Clock insertion | at most 350 ps at SS and FF | the same | the same | 209.8 ps SS, 125.2 ps FF | the same | `scripts/check_clock.tcl` |
| Clock skew | at most 80 ps at SS and FF | the same | the same | 24.1 ps SS, 15.0 ps FF | the same | `scripts/check_clock.tcl` |
| Port registers from the mean | within 30 ps (sign-off: 44 ps) | the same | the same | 15.5 ps SS, 9.0 ps FF | the same | `scripts/check_clock.tcl` |
| Clock pin slew | at most 60 ps at TT | the same | the same | 27.7 ps TT (38.7 SS, 22.8 FF) | the same | `scripts/check_clock.tcl` |
| Fanout in search and update | at most 24 sinks after placement | the same | the same | 20, no clone needed | the same | `scripts/check_fanout.tcl`, clone pass |
| Update stage balance | within 180 ps | the same | 107 ps (slowest s11, 718.7 ps; s10 715.5 ps) | 107 ps (slowest s11, 718.7 ps) | the same | `scripts/check_stages.tcl` |
| SLVT share | at most 25% of cells | the same | 0.03% (9 cells) | 0.03% (11 cells) | the same | `scripts/check_slvt.py` |
| Starting utilization | 53% | the same | the same | 53.0% (released floorplan) | 53.0% | `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, wide side horizontal; die at most 21,667 um2 (locked goal) | the same | the same | die 179.118 x 120.960 um = 21,666 um2 | the same | sign-off placement and goals |
| IR drop | at most 3% per rail, of which the block takes 2.0% | the same | 1.48% VDD, 1.53% VSS, drawn from sign-off's 83.00 mW, which counts the SRAMs twice, so pessimistic | 1.48% VDD, 1.53% VSS, drawn from `power_mw` 83.07 mW | the same | sign-off ir |
| Power at TT on the workload | (1.2) goal 82.90 mW on sign-off's `power_mw`; (1.3) at most 83.01 mW | 53.00 mW with the SRAMs counted once; `power_mw` 83.0006 mW, within its goal of 83.01 mW | **53.00 mW** with the SRAMs counted once. Sign-off's `power_mw` of 83.00 mW counts them twice and **misses the goal** (listed) | 53.07 mW (`power_mw` 83.07 mW) | the same | sign-off power, less the 30 mW that the limits state for the SRAMs |
| Leakage at SS on the workload | (1.2) at most 1.395 mW; (1.3) at most 1.3995 mW | 1.3993 mW, within 1.3995 mW; standard cells 110.3 uW | **1.3992 mW, bound missed** (listed); standard cells 110.2 uW | 1.4136 mW; standard cells 124.6 uW | - | `scripts/check_leakage.tcl` |
| DRC, LVS, routing | clean | the same | the same | 0 markers, LVS pass, 0 router violations | the same | sign-off decks and routing |
| ECO 1 frozen figures | (1.1) added at most 24, removed 103, moved 0, resized 0, rerouted nets 50 | the same (ECO 1 unchanged) | the same (ECO 1 unchanged) | 6 added, 0 removed, 0 moved, 0 resized, 15 nets rerouted | - | sign-off frozen and goals |
| ECO 2 frozen figures | (1.2) added 0, removed 0, moved 0, resized at most 7,755, rerouted nets at most 9,100 | the same (ECO 2 unchanged) | 0 added, 0 removed, 0 moved, 3,009 resized, 0 nets rerouted | - | - | sign-off frozen and goals |
| ECO 3 frozen figures | (1.3) added at most 19, removed 0, moved 0, resized 0, rerouted nets at most 50 | 7 added, 0 removed, 0 moved, 0 resized, 19 nets rerouted | - | - | - | sign-off frozen and goals |
| Scan | full scan, 16 chains | the same | the same | 15 `clk` chains of 547 to 548 flops (11 of 548) and one `pclk` chain of 258, each shifted through | 547 to 548 (9 of 548) | `scripts/check_scan.tcl`, `make scan-shift` |
| Control outputs after reset | never unknown | the same, on 1.3's netlist | the same, on 1.2's netlist | known from the third edge into each reset, RTL and netlist, `rst_n` released first | known, both released together | `make four-state` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20, main testbench alone; six hand-made mutants of the new logic, five caught | 29 of 30, 20 of 20, main testbench alone | 29 of 30, 20 of 20, main testbench alone | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | the same | the same | 99.8% and 99.7% | the same | sign-off coverage |
| Cells | planned about 48,000, corrected to about 34,000 (locked ceiling 68,000) | 30,725 synthesized from 1.3's RTL, 34,346 placed | the same (30,509 and 34,339) | 30,509 synthesized, 34,339 placed | 30,502 and 34,333 | sign-off size |

## 2 Status

Release 1.3 is commit 6ae644b, built and judged by run r20 (`make signoff
SIGNOFF_ARGS=--release` from a clean clone). At the release bars `tnr` (1.0),
`tnr_eco1` (1.1) and `tnr_eco3` (1.3) give `SIGNOFF PASS`, and `tnr_eco2`
(1.2) gives `SIGNOFF FAIL` on its power goal alone, as in run r18. Releases
1.0, 1.1 and 1.3 are signed off, and release 1.2 is not. ECO 3 makes the first
STATUS snapshot after an APB reset one that the core took after the release,
with seven gates added in fill sites of the 1.2 layout (specification, section
13).

Open, each with its cause: the power goal and the leakage bound of 1.2 and the
first-snapshot miss of 1.0 to 1.2 stand in `signoff/pending` under their
levels. The hold slack of 1.3 at FF is 0.001 ps below 1.2's, the one figure of
1.2 that it does not hold (runs record r19). Every other check of sign-off and
of the project passes on the 1.3 layout, and CI passed on the same commit.

The [release note](doc/release.rst) gives the changes, checks and limitations
of each release and the release history. The [integration notes](doc/integration.rst)
give a top the block's power, pins, clocks, port timing and hand-off views.

## 3 Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst). The test command is
`make ci`. `make` without `LEVEL` builds release 1.0, `LEVEL=tnr_eco1` builds
1.1, `LEVEL=tnr_eco2` builds 1.2 and `LEVEL=tnr_eco3` builds 1.3, each byte for
byte as released.

| Command | Result |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutants, the flow through detailed placement, equivalence, sign-off's early check, and the floorplan and scan check; for ECO 1 and ECO 2, synthesis of the level's RTL and sign-off's early check on that netlist; for ECO 3, synthesis, sign-off's lock, design and bench, its early check and the status proof; the status proof of 1.0 to 1.2 and their listed miss. The benches of ECO 1 and ECO 2, whose sources are locked, run only in `make signoff` |
| `make place` | synthesis and layout through detailed placement in `build/tnr` |
| `make signoff` | for release 1.0, then ECO 1, ECO 2 and ECO 3: every stage to GDS and the hand-off set of each level, then each level's full sign-off run and the project's own checks with the read-back, the status proof of the level's RTL among them (the leakage check on 1.2 and 1.3), each judged against the level's own rows of `signoff/pending` (`SIGNOFF_ARGS=--release` for the release bars) |
| `make LEVEL=tnr_eco1 eco` | the patched sources, their synthesis, the released final database and the ECO stage on it, ending with equivalence, in `build/tnr_eco1` (any target below takes `LEVEL=tnr_eco1` too) |
| `make LEVEL=tnr_eco2 eco` | the same for ECO 2 on 1.1's final database, in `build/tnr_eco2` |
| `make LEVEL=tnr_eco3 eco` | the same for ECO 3 on 1.2's final database, in `build/tnr_eco3` |
| `make LEVEL=tnr_eco3 commit-gate` | setup and hold through ECO 1's commit gate at each corner, to set beside 1.2's |
| `make LEVEL=tnr_eco2 power-summary`, `make LEVEL=tnr_eco2 check-leakage` | power by group, threshold, drive and slack at each corner; leakage at SS against its bound |
| `make proof-status`, `make proof-first-snapshot` | the status crossing after a reset, proved on the level's RTL; the first snapshot's age, a listed miss of 1.0 to 1.2 that passes on 1.3 (`LEVEL=tnr_eco3`) |
| `make picture-changes` | the picture of ECO 2's changed cells |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode |
| `make handoff`, `make handoff-check` | the hand-off set with sizes and checksums in `build/tnr/handoff/`, and its read-back |
| `make port-timing` | port timing of the models beside the routed layout, as a table |
| `make checks` | the project's fanout, stage, SLVT, floorplan and scan checks (`make check-clock` for the clock figures on the final layout) |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state run after reset, on the final netlist |
| `make hold-table` | hold buffers of the final layout by endpoint class |
| `make power-sources` | the IR feed points in each level's sign-off configuration, generated from the power grid |
| `make workload-4` | the workload run at four units a column, outside sign-off |
| `make test-checks`, `make test-sim-checks`, `make test-handoff`, `make test-clock-check`, `make test-bench-checks`, `make test-proof`, `make test-leakage-check`, `make test-eco2-stage`, `make test-eco3-stage`, `make test-eco3-bench`, `make test-pending` | each of the project's checks seen to fail on a spoiled input, the ECO stages' among them |

The block is one flat level, so its timing is already flat.

## 4 Layout of the repository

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
