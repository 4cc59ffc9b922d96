# Astilbe-TNR

Astilbe-TNR is the motion-compensated temporal noise reducer of a dual-sensor
(RGB plus NIR) camera SoC's main 4K stream. It takes the current frame in 8x8
blocks, searches each block's motion against the previous frame's NIR over 17
by 7 offsets, and blends every pixel with the compensated history by a
per-pixel Kalman gain, one 64-bit history word per cycle. It is one flat ASAP7
hard macro with ten SRAMs, on a 1.125 GHz core clock and a 200 MHz APB clock.

![Placed layout](doc/tnr_placed.png)

The block is **not signed off**. It is placed, not yet routed; the open items
are listed below.

## Targets and results

The figures below come from run r01 (RTL of commit 567cc47, flow of commit
d0a08b0) and from the bench and sign-off runs named in the table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | one block per 112 cycles | 112 cycles, every interval, across rows and frames | bench `test=workload`, FIGURE block_cycles |
| Bit-exact output | against the model | 11 of 11 bench runs pass | `signoff --only bench` |
| Latency | constant, at most 20 cycles | 18 cycles, held by an assertion | `tnr_update` |
| Core clock at SS, placed | 889 ps, 5% OCV, 27 ps uncertainty | worst slack +27.8 ps, TNS 0 (ideal clocks) | r01 |
| Starting utilization | 53% | 53.0% (core 167.8 x 112.0 um) | r01 |
| Outline | 1.5:1, wide side horizontal | 1.50 | r01 |
| SLVT share | at most 25% of cells | 0% | r01 |
| Cells | about 48,000 planned | 28,061 placed before the tree; plan corrected to about 32,000 | r01 |
| Fanout in search and update | at most 24 sinks | 32 (14 registers over) | r01, being fixed |
| Update stage balance | within 180 ps | 216 ps (s7) | r01, being fixed |
| Insertion, skew | 350 ps, 80 ps at SS and FF | not built yet | |
| IR drop | 3% per rail | not run yet | |

## Closed and open

Closed: the specification and interface, the review table, the reference model
and testbench, the full-size RTL with ten SRAMs, constraints by mode, the flow
through detailed placement with its guards, equivalence of the placed netlist
to the RTL, and the floorplan and scan check.

Open: see `signoff/pending` for each miss with its figure. The clock tree,
routing, GDS, the full sign-off run and the hand-off views are not built yet.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants, the flow through detailed placement, equivalence, sign-off's early check and the floorplan and scan check |
| `make place` | synthesis and layout through detailed placement in `build/tnr` |
| `make checks` | the project's own fanout, stage, SLVT, floorplan and scan checks |
| `make equiv` | equivalence of the placed netlist to the RTL |

The block is one flat level, so its timing is already flat.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, verification plan |
| `rtl/` | the RTL, one module per file, and the SRAM simulation models |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated vectors and their generator |
| `constraints/` | SDC by clock, interface and mode |
| `flow/` | one layout script per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer: make include, synthesis and equivalence scripts |
