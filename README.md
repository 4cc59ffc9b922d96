# Astilbe-TNR

Astilbe-TNR is the motion-compensated temporal noise reducer of a dual-sensor
(RGB plus NIR) camera SoC's main 4K stream. It takes the current frame in 8x8
blocks, searches each block's motion against the previous frame's NIR over 17
by 7 offsets with eight absolute-difference units a column, and blends every
pixel with the compensated history by a per-pixel Kalman gain, one 64-bit
history word per cycle and one block per 64 cycles. It is one flat ASAP7 hard
macro with ten SRAMs, on a 1.125 GHz core clock and a 200 MHz APB clock.

![Routed layout](doc/tnr_routed.png)

**Release 1.0** is commit 464b381. Run r12, a `make signoff
SIGNOFF_ARGS=--release` from a clean clone of that commit with the locked
limits beside it and an empty build folder, gave `SIGNOFF PASS` with nothing
open, every project check passed, and the hand-off set was built and read back
in the same run. It rebuilt the layout of runs r10 and r11 byte for byte, so
every layout figure below stands. The release note is
[doc/release.rst](doc/release.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst). The SRAMs have only a typical
timing view and no layout in the kit, so every figure that rests on them is an
estimate.

## Targets and results

Every figure below names its run. Run r10 used the RTL of commit ebef99e and
the flow of commit 22aae77; r11 repeated it from a clean checkout of d940f0a,
and r12 from a clean checkout of 464b381 with the release bars, each with the
same layout and figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 64 cycles at eight units | 64, every interval inside frames and across rows; frame changes 92 cycles (limit 128) | r10, bench `test=workload` (FIGURE block_cycles) |
| Bit-exact output | against the model | 12 of 12 bench runs, RTL and both netlists | r10, sign-off bench and gatesim |
| Latency | constant, at most 20 cycles | 18 cycles, held by an assertion | r10, assertion in `tnr_update` over every bench run |
| Setup, `clk` at SS | 889 ps, 5% OCV, 27 ps uncertainty | +47.3 ps worst slack, TNS 0 (estimate) | r10, sign-off slack |
| Hold at SS and FF, both modes | 10 ps uncertainty | +4.9 ps worst slack (estimate) | r10, sign-off slack |
| Clock insertion | at most 350 ps at SS and FF | 209.8 ps SS, 125.2 ps FF | r10, `scripts/check_clock.tcl` |
| Clock skew | at most 80 ps at SS and FF | 24.1 ps SS, 15.0 ps FF | r10, `scripts/check_clock.tcl` |
| Port registers from the mean | within 30 ps (sign-off: 44 ps) | 15.5 ps SS, 9.0 ps FF | r10, `scripts/check_clock.tcl` |
| Clock pin slew | at most 60 ps at TT | 27.7 ps TT (38.7 SS, 22.8 FF) | r10, `scripts/check_clock.tcl` |
| Fanout in search and update | at most 24 sinks after placement | 20, no clone needed | r10, `scripts/check_fanout.tcl`, clone pass |
| Update stage balance | within 180 ps | 107 ps (slowest s11, 718.7 ps) | r10, `scripts/check_stages.tcl` |
| SLVT share | at most 25% of cells | 0.03% (11 cells) | r10, `scripts/check_slvt.py` |
| Starting utilization | 53% | 53.0% | r10, `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, wide side horizontal; die at most 21,667 um2 (locked goal, the outline at freeze) | core 174.8 x 116.6 um; die 179.118 x 120.960 um = 21,666 um2 | r12, sign-off placement and goals |
| IR drop | at most 3% per rail, of which the block takes 2.0% | 1.48% VDD, 1.53% VSS at 83.1 mW (TT) | r10, sign-off ir |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | r10, sign-off decks and routing |
| Scan | full scan, 16 chains | 15 `clk` chains of 547 to 548 flops and one `pclk` chain of 258, each shifted through | r10, `scripts/check_scan.tcl`, `make scan-shift` |
| Control outputs after reset | never unknown | known from the third edge into each reset, RTL and netlist | r10, `make four-state` |
| Hold buffers | with a cause | 1,307 (3.8% of cells), against 4,526 with the old margin | r10, `make hold-table` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, main testbench alone | r12, sign-off mutants |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r12, sign-off coverage |
| Cells | planned about 48,000, corrected to about 34,000 (locked ceiling 68,000) | 30,502 synthesized, 34,333 placed | r12 |

## Status

RTL freeze: the RTL is frozen at commit ebef99e, the eight-unit design. From
there on an RTL change needs a reason from a report, a review or a failing
test.

Closed: everything in the table above, the hand-off set and its read-back
(`make handoff`, `make handoff-check`), the integration notes, and the status
lag bound of the interface, which the testbench now asserts in every run that
reads STATUS (largest lag 35.4 ns against 52.1 ns). Nothing is pending, so
`signoff/pending` does not exist.

Open and not checked:

- Two mutants survive sign-off's mutant check, within its bars: a commit taken
  one `clk` cycle late, and a search read of a completing row one cycle late.
  Unit testbenches written for them (`tb/tnr_cfg_sync_tb.sv`,
  `tb/tnr_search_tb.sv`) fail on copies of the RTL with either change, but the
  mutant check changes only the flattened top, so it cannot count them, and a
  release counts no extra bench at all (`doc/verification.rst`, section 6.3).
  The third survivor of r11, the status hold-off length, is now caught at the
  ports.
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
| `make ci` | sign-off's lock, design, bench, coverage and mutants, the flow through detailed placement, equivalence, sign-off's early check, and the floorplan and scan check |
| `make place` | synthesis and layout through detailed placement in `build/tnr` |
| `make signoff` | every stage to GDS and the hand-off set, then the full sign-off run and the project's own checks with the read-back (`SIGNOFF_ARGS=--release` for the release bars) |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode |
| `make handoff`, `make handoff-check` | the hand-off set with sizes and checksums in `build/tnr/handoff/`, and its read-back |
| `make port-timing` | port timing of the models beside the routed layout, as a table |
| `make checks` | the project's fanout, stage, SLVT, floorplan and scan checks (`make check-clock` for the clock figures on the final layout) |
| `make scan-shift`, `make four-state` | the scan shift simulation through every chain, and the four-state run after reset, on the final netlist |
| `make hold-table` | hold buffers of the final layout by endpoint class |
| `make power-sources` | the IR feed points in `signoff/tnr.toml`, generated from the power grid |
| `make workload-4` | the workload run at four units a column, outside sign-off |
| `make test-checks`, `make test-sim-checks`, `make test-handoff` | each of the project's checks seen to fail on a spoiled input |

The block is one flat level, so its timing is already flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan, release note |
| `rtl/` | the RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors and their generator |
| `constraints/` | SDC by clock, interface and mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table, a record of each run that decided something, and sign-off's figures |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts |
