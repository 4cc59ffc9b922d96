# Astilbe-TNR

Astilbe-TNR is the motion-compensated temporal noise reducer of a dual-sensor
(RGB plus NIR) camera SoC's main 4K stream. It takes the current frame in 8x8
blocks, searches each block's motion against the previous frame's NIR over 17
by 7 offsets, and blends every pixel with the compensated history by a
per-pixel Kalman gain, one 64-bit history word per cycle. It is one flat ASAP7
hard macro with ten SRAMs, on a 1.125 GHz core clock and a 200 MHz APB clock.

![Routed layout](doc/tnr_routed.png)

The block is **signed off**: run r06 gave `SIGNOFF PASS` (28 checks passed,
five not applicable) on the routed layout of the RTL of commit 10979e6, with
the flow of commit a313df0, and the project's own checks passed on the same
layout. Run r07 rebuilt the same layout byte for byte from a clean checkout
of commit a313df0 and passed again. The SRAMs have only a typical timing view and no layout in the kit, so
every figure that rests on them is an estimate (section 5).

## Targets and results

Every figure below names its run. Run r06 used the RTL of commit 10979e6 and
the flow as committed in a313df0; r07 repeated it from a clean checkout of
a313df0 with the same figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 112 cycles | 112, every interval, across rows and frames | r06, bench `test=workload` (FIGURE block_cycles) |
| Bit-exact output | against the model | 12 of 12 bench runs, RTL and both netlists | r06, sign-off bench and gatesim |
| Latency | constant, at most 20 cycles | 18 cycles, held by an assertion | r06, assertion in `tnr_update` over every bench run |
| Setup, `clk` at SS | 889 ps, 5% OCV, 27 ps uncertainty | +68.0 ps worst slack, TNS 0 (estimate) | r06, sign-off slack |
| Hold at SS and FF, both modes | 10 ps uncertainty | +4.8 ps worst slack (estimate) | r06, sign-off slack |
| Clock insertion | at most 350 ps at SS and FF | 200.8 ps SS, 124.0 ps FF | r06, `scripts/check_clock.tcl` |
| Clock skew | at most 80 ps at SS and FF | 21.8 ps SS, 18.9 ps FF | r06, `scripts/check_clock.tcl` |
| Port registers from the mean | within 30 ps (sign-off: 44 ps) | 8.8 ps SS, 6.9 ps FF | r06, `scripts/check_clock.tcl` |
| Clock pin slew at TT | at most 60 ps | 32.5 ps | r06, `scripts/check_clock.tcl` |
| Fanout in search and update | at most 24 sinks | 23 | r06, `scripts/check_fanout.tcl` |
| Update stage balance | within 180 ps | 85 ps (slowest s15, 684.5 ps) | r06, `scripts/check_stages.tcl` |
| SLVT share | at most 25% of cells | 0% | r06, `scripts/check_slvt.py` |
| Starting utilization | 53% | 53.0% | r06, `scripts/check_floorplan.tcl` |
| Outline | 1.5:1, wide side horizontal | core 170.0 x 113.1 um, die 174.4 x 117.5 um | r06, sign-off placement |
| IR drop | at most 3% per rail | 1.75% VDD, 1.27% VSS at 80.0 mW (TT) | r06, sign-off ir |
| DRC, LVS, routing | clean | 0 markers, LVS pass, 0 router violations | r06, sign-off decks and routing |
| Scan | full scan, 16 chains | 15 `clk` chains of 507 to 508 flops and one `pclk` chain of 250 | r06, `scripts/check_scan.tcl` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | r06, sign-off mutants |
| Coverage | 90% of lines and branches | 100% and 100% | r06, sign-off coverage |
| Cells | planned about 48,000, corrected to about 32,000 | 26,767 synthesized, 32,950 placed | runs r01, r06 |

## Status

RTL freeze: the RTL is frozen at commit 10979e6. From there on an RTL change
needs a reason from a report, a review or a failing test.

Closed: everything in the table above. Nothing is pending, so `signoff/pending`
does not exist.

Open and not checked:

- The SRAMs are black boxes in the GDS, so DRC and LVS check only their pins
  and the metal around them. Their timing is the kit's typical view with a 10%
  derate at every corner.
- The kit has no antenna rules and one set of extraction rules, so the three
  SPEF files are the same.
- The timing models leave out the crossing bounds, which are exceptions with
  `-to`.
- `AD_PER_COL` = 8 is rejected at elaboration (specification, section 5.2).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst). The test command is
`make ci`.

| Command | Result |
|---|---|
| `make ci` | sign-off's lock, design, bench, coverage and mutants, the flow through detailed placement, equivalence, sign-off's early check, and the floorplan and scan check |
| `make place` | synthesis and layout through detailed placement in `build/tnr` |
| `make signoff` | every stage to GDS and the hand-off views, then the full sign-off run and the project's own checks |
| `make views` | LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make checks` | the project's fanout, stage, SLVT, floorplan and scan checks (`make check-clock` for the clock figures on the final layout) |
| `make test-checks` | each of the project's checks seen to fail on a spoiled layout |

The block is one flat level, so its timing is already flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | the RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors and their generator |
| `constraints/` | SDC by clock, interface and mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the run table, a record of each run that decided something, and sign-off's figures |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts |
