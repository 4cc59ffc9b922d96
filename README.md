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

The specification's targets are given against release 1.3 in the table below.
The figures come from the release run r20 on commit 6ae644b, which rebuilt the
layout of the record run r19h byte for byte. The figures of releases 1.0 to
1.2 are given in the [release note](doc/release.rst), section 11.

| Target | Specification | Release 1.3 | Source |
|---|---|---|---|
| Throughput | one block per 64 cycles at eight units | 64 cycles a block, frame changes within the bench's bound of 128 | bench `test=workload` (FIGURE block_cycles) |
| Bit-exact output | against the model | 12 of 12 bench runs, RTL and both netlists | sign-off bench and gatesim |
| Latency | constant, at most 20 cycles | 18 cycles, held by an assertion | assertion in `tnr_update` over every bench run |
| Reset release at power-up | any order, `pclk` may start late | 104 power-ups from inside a COMMIT in each resets run, every order at all eight phases of each stop; none took a commit, and the first STATUS snapshot came within its bound in each | bench `test=resets`, verification plan 7 and 9 |
| STATUS after an APB reset | 0 until a snapshot taken after the release, shown by the later of the 4th `pclk` edge after the 21st `clk` edge and the 8th `pclk` edge | proved with 1 to 6 `clk` edges a `pclk` period and late synchronizers; 164 APB resets in traffic over the two resets runs, none showing an older value | `make proof-status`, bench `test=resets`, verification plan 9 |
| Setup, `clk` at SS | 889 ps, 5% OCV, 27 ps uncertainty | +47.9 ps worst slack, TNS 0 (estimate) | sign-off slack |
| Hold at SS and FF, both modes | 10 ps uncertainty | +4.478 ps worst slack at FF (estimate), 0.001 ps below 1.2 | sign-off slack |
| Clock insertion | at most 350 ps at SS and FF | 209.8 ps SS, 125.2 ps FF | `scripts/check_clock.tcl` |
| Clock skew | at most 80 ps at SS and FF | 24.1 ps SS, 15.0 ps FF | `scripts/check_clock.tcl` |
| Port registers from the mean | within 30 ps (sign-off: 44 ps) | 15.5 ps SS, 9.0 ps FF | `scripts/check_clock.tcl` |
| Clock pin slew | at most 60 ps at TT | 27.7 ps TT (38.7 SS, 22.8 FF) | `scripts/check_clock.tcl` |
| Fanout in search and update | at most 24 sinks after placement | 20, no clone needed | `scripts/check_fanout.tcl`, clone pass |
| Update stage balance | within 180 ps | 107 ps (slowest s11, 718.7 ps) | `scripts/check_stages.tcl` |
| SLVT share | at most 25% of cells | 0.03% (9 cells) | `scripts/check_slvt.py` |
| Starting utilization | 53% | 53.0% | `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, wide side horizontal; die at most 21,667 um2 (locked goal) | die 179.118 x 120.960 um = 21,666 um2 | sign-off placement and goals |
| IR drop | at most 3% per rail, of which the block takes 2.0% | 1.48% VDD, 1.53% VSS, drawn from `power_mw`, which counts the SRAMs twice, so pessimistic | sign-off ir |
| Power at TT on the workload | at most 83.01 mW of `power_mw` (ECO 3 goal) | 53.00 mW with the SRAMs counted once; `power_mw` 83.0006 mW | sign-off power, less the 30 mW that the limits state for the SRAMs |
| Leakage at SS on the workload | at most 1.3995 mW (ECO 3) | 1.3993 mW | `scripts/check_leakage.tcl` |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | sign-off decks and routing |
| ECO 3 frozen figures | added at most 19, removed 0, moved 0, resized 0, rerouted nets at most 50 | 7 added, 0 removed, 0 moved, 0 resized, 19 nets rerouted | sign-off frozen and goals |
| Scan | full scan, 16 chains | 15 `clk` chains of 547 to 548 flops and one `pclk` chain of 258, each shifted through | `scripts/check_scan.tcl`, `make scan-shift` |
| Control outputs after reset | never unknown | known from the third edge into each reset, on RTL and netlist | `make four-state` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20; six hand-made mutants of ECO 3's logic, five caught by the main testbench and the sixth, after the release, by a unit testbench case and the status proof (run r21) | sign-off mutants, verification plan 9.3 |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | sign-off coverage |
| Cells | planned about 48,000, corrected to about 34,000 | 30,725 synthesized, 34,346 placed | sign-off size |

## 2 Status

Release 1.3 is commit 6ae644b, judged by run r20 (`make signoff
SIGNOFF_ARGS=--release` from a clean clone). It gives `SIGNOFF PASS` at
`tnr_eco3`, as releases 1.0 and 1.1 do at `tnr` and `tnr_eco1`, so 1.0, 1.1
and 1.3 are signed off. Release 1.2 gives `SIGNOFF FAIL` at `tnr_eco2` on its
power goal alone and is not signed off.

The rows of `signoff/pending` stay open:

- `tnr_eco2:goals:power_mw`: 1.2's `power_mw` of 83.00 mW misses its goal of 82.90 mW.
- `tnr_eco2.check-leakage`: 1.2's leakage at SS of 1.3992 mW misses its bound of 1.395 mW.
- `tnr.proof-first-snapshot`, `tnr_eco1.proof-first-snapshot`, `tnr_eco2.proof-first-snapshot`: in 1.0 to 1.2 the first STATUS snapshot after an APB reset can be one from before it, the miss that ECO 3 fixes.
- `tnr_eco3.hold-held`: 1.3's hold slack at FF is 0.001 ps below 1.2's.

Every other check of sign-off and of the project passes on the 1.3 layout.

## 3 Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst). The test command is
`make ci`. `make` without `LEVEL` builds release 1.0, and `LEVEL=tnr_eco1`,
`tnr_eco2` and `tnr_eco3` build 1.1, 1.2 and 1.3, each byte for byte as
released. The main targets are given in the table below.

| Command | Result |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutants, the flow through detailed placement, equivalence, sign-off's early check, the floorplan and scan check, each ECO's synthesis and early check, ECO 3's bench and the status proofs |
| `make place` | synthesis and layout through detailed placement in `build/tnr` |
| `make signoff` | every level rebuilt to GDS with its hand-off set, then each level's sign-off run and the project's own checks, judged against `signoff/pending` (`SIGNOFF_ARGS=--release` for the release bars) |
| `make LEVEL=tnr_eco3 eco` | the patched sources, their synthesis and the ECO stage on the released database, ending with equivalence |
| `make LEVEL=tnr_eco3 proof-status` | the status crossing's proof on the level's RTL |
| `make views`, `make handoff` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, and the hand-off set with its read-back |
| `make checks`, `make check-clock` | the project's fanout, stage, SLVT, floorplan, scan and clock checks |
| `make test-*` | each of the project's checks seen to fail on a spoiled input |

Other targets give the commit gate's slack (`commit-gate`), power and leakage
tables (`power-summary`, `check-leakage`), port timing (`port-timing`), the
scan shift and four-state runs (`scan-shift`, `four-state`), hold buffers
(`hold-table`), IR feed points (`power-sources`), the status crossing against
a hand-made mutant (`proof-miter`), ECO 2's picture
(`picture-changes`), the four-unit workload (`workload-4`) and ECO 3's bench on
1.2 and 1.3 (`test-eco3-bench`). The [integration notes](doc/integration.rst)
give a top the block's power, pins, clocks, port timing and hand-off views. The
block is one flat level, so its timing is already flat.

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
