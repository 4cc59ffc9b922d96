==========================================
Astilbe-TNR Design Review
==========================================

1 Scope
=======

The plan was reviewed against the requirements before design work, in passes
that each looked for one kind of failure: ordinary operation, limits and mode
changes, and the budgets. A second reading of the plan added the cases R1 to R6.
The change to eight absolute-difference units a column and a 64-cycle slot was
reviewed twice more: once on the plan (G1 to G5) and once on the changed
specification by a reviewer who had only the requirements, the specification
and the interface (C1 to C12), as section 5 records. ECO 1, which lets the
resets be released in any order, was reviewed on its plan (H1 to H4) and then,
as a change, by a reviewer who had only the requirements, the specification and
the change (J1 to J4), as section 6 records.
Each row below gives the failing case, its severity, the fix now in the
specification, and the bench run or flow step that covers it. Bench runs are
named as in the verification plan.

2 Findings fixed before the RTL
===============================

The findings that changed the plan are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - History banks deadlock at a row start: the last block of a row holds three banks while the next row's columns need two more, and a frame one block wide hangs the same way
     - high
     - Columns 0 to width-1 only, x clamped into the frame, round-robin banks and a two-column refill lead (specification 3, 4.5)
     - workload (two frames), stalls (1 x 3 frame), watchdog, bank-write assertions
   * - F2
     - One history word a cycle makes a column take 112 cycles, so the refill sets the slot and leaves no spare cycle
     - high
     - Superseded at eight units: each history beat carries a word of each of two consecutive columns, so a step of 56 beats completes one column and the slot is 64 cycles (3, 4.5)
     - workload prints FIGURE block_cycles 64; bank-state assertions in the history unit
   * - F3
     - A registered in_ready cannot fall exactly after the 64th pixel
     - high
     - The next value of in_ready takes in_valid from the pin (4.3)
     - stalls (in_valid dropped on each of the last four beats)
   * - F4
     - A frame's last block waits for the next frame
     - high
     - The rotation does not wait for a receive block of a newer frame (4.2)
     - drain (one frame then stop, and a long gap between frames)
   * - F5
     - One configuration cannot serve three blocks of two frames
     - high
     - Pending copy and one snapshot per frame (7.2)
     - commit (4 x 2 then 1 x 3, write while pending)
   * - F6
     - A port takes one more transfer as a reset asserts
     - medium
     - Reset assertion synchronized, handshake outputs cleared a cycle before the logic (8.2)
     - resets (each alone in traffic, both together)
   * - F7
     - The first stage plan breaks the 180 ps stage balance
     - high
     - The first stage carries the macro read, bank select and d; split multiplies, radix-4 divider, copies of K (6.6)
     - stage-delay script after placement and on the routed database
   * - F8
     - 80 ps of skew lets port registers spread past the 44 ps that sign-off allows
     - medium
     - Port registers on three edges balanced within 30 ps of the mean, macros on leaf buffers of their own
     - clock script after the tree; sign-off clocks check

3 Lesser findings
=================

The findings below were settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Case
     - Severity
     - Settlement
     - Covered by
   * - L1
     - The first frame has no valid history, and Pp = 4095 gives K = 1024 only for R of 2 or less
     - medium
     - A history word with VALID clear is replaced by the current pixel, so the output equals it (6.1)
     - corners, first frame of every run
   * - L2
     - A frame size of 0
     - low
     - Stores 1 (interface 3)
     - corners
   * - L3
     - A core reset alone loses a commit that APB saw complete
     - medium
     - CONFIGURED clears and every ready stays low until the next commit (7.3, 8.4)
     - resets
   * - L4
     - An APB access whose setup fell inside the APB reset
     - low
     - The first access phase seen out of reset is performed (8.4)
     - resets (access in the first cycle after release)
   * - L5
     - Clock insertion is tight for an LVT tree
     - medium
     - Tree on M5 and M6 wire settings with strong buffers, SLVT clock buffers within the 25% share
     - clock script after the tree and on the routed layout (insertion 200.8 ps at SS)
   * - L6
     - The history bank cluster draws about 6.9 W/mm2
     - medium
     - Denser grid over the macro clusters
     - sign-off ir check (1.75% on VDD)

4 Second reading
================

The cases below were found by a second reading of the plan. Each held for the
plan as it stood, and each is fixed in the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a 2 x 2 frame the next frame's first window needs the previous frame's last block, which cannot leave the search role until that window arrives
     - high
     - A receive block of a newer frame is exempt from the rotation rule, and older blocks advance without it (4.2)
     - small (the fabric releases a window only after the blocks it covers are output)
   * - R2
     - Releasing all three banks at a block's last read lets a refill overwrite a column that the next block needs
     - high
     - Column c is released after the last read of block c+1, or of c at a row's end (4.5)
     - bankhold (long pixel pause with the fabric running), bank-write assertions
   * - R3
     - The refill side and the input side take the frame size at different moments, so one frame runs with two configurations
     - high
     - One snapshot per frame at its first beat on any port, carried through every unit (7.2)
     - commit
   * - R4
     - An asynchronously asserted reset drops ready inside the neighbours' setup window and reaches synchronous-reset flops untimed, and a mid-commit APB reset mixes a configuration
     - high
     - Reset assertion synchronized, registered handshake outputs cleared first and logic a cycle later, no AND gates, crossing data in holding registers without reset (8.2, 8.5)
     - resets
   * - R5
     - A configuration write while the core is held in reset stalls APB forever
     - high
     - pready is never held for the crossing, and a write while BUSY ends with pslverr (7.1)
     - apbbusy
   * - R6
     - At 8 units a column the requirement calls for 64 cycles a block, which the refill cannot feed
     - medium
     - Superseded: the first synthesis put 8 units nearest the planned size, and the two-column step order of section 4.5 feeds one block per 64 cycles (section 5 below)
     - workload (FIGURE block_cycles 64), run record r08

5 Change to eight units a column
================================

The first synthesis put eight absolute-difference units a column nearest the
planned size, so the slot became 64 cycles and two history banks are written at
once. The plan's review of that change found the cases G1 to G5. The changed
specification was then reviewed again by a reviewer who worked concrete cases
through it (C1 to C12). The cases and their settlement are listed in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Two current-NIR banks serve three input buffers: with the next frame's first window 200 cycles late behind a sustained pixel source, a third block's bytes overwrite the first block's before it is searched
     - high
     - A block is received only while its input buffer and its current-NIR bank are free, and a bank is free from the cycle after its block's last search read (4.3)
     - drain (first window held 200 cycles after the frame's first pixel), assertion in the search on a bank overwritten before its search
   * - G2
     - The 64th pixel is seen a cycle late, so in_ready drops for a cycle at every block boundary and a block takes 65 cycles
     - high
     - The next value of in_ready counts the pixel at the pin, and the update's buffer counts free for a pixel that transfers in the cycle of its last read (4.3)
     - workload (in_ready never low in a sustained stream after start-up, FIGURE block_cycles 64), assertion on in_ready at a block boundary in the input unit
   * - G3
     - The search tail after the last window read does not fit the slot's spare cycles, so the winner comes a cycle late
     - medium
     - The search starts once its window is in, before the block's last pixel, and holds a read whose row is not yet in; the tail's stages are listed (5.2, 5.3, 4.7)
     - workload and stalls, assertion in the sequencer that the winner is there when the update moves to a block
   * - G4
     - The plan's data formats kept the old history beat layout
     - medium
     - The beat order is given once, in the interface (section 2.4), and the model and the bench's fabric build it from there
     - every run (model's history steps), workload
   * - G5
     - At T = 64 the update is never empty, so a frame change gives the older frame's last pixels the new noise model
     - medium
     - Two copies of the block parameters in the update, selected by a bit that each pixel carries (6.5)
     - commit (back-to-back frames with c, both thresholds and the size changed, 13 pixels of the old frame in the stages at the change), assertions in the update
   * - C1
     - The input buffer's last read and the next block's first write could be read as meeting at one edge of the single-port macro
     - medium
     - The specification defines an access issued in cycle t as one that the macro takes at the edge ending t; the first write comes a cycle after the last read (4.1, 4.3)
     - assertion on read and write in one cycle in the input unit, workload (exact 18-cycle distance from block k + 3's first pixel to block k's last word)
   * - C2
     - Two readings of the history bank number: within the frame or since reset
     - high
     - The bank is the block's sequence number since reset, modulo 5 (3, 4.5)
     - commit and drain (frames whose block count is not a multiple of 5, back to back)
   * - C3
     - A receiving side that waits for the request to fall after its reset would hang the crossing
     - medium
     - A receiving side acknowledges a request that it finds high (8.3)
     - resets (reset sweep across the commit and status transfers)
   * - C4
     - Software running frames back to back cannot tell which frame a commit reaches
     - high
     - STATUS.STARTED counts frames that have taken their snapshot, and the interface states when a commit applies (interface 4)
     - every run (STARTED read at the end), small (STARTED 4 while the fifth frame waits), commit
   * - C5
     - The exact cycles of the ready outputs were not given
     - medium
     - One rule for the next value of in_ready, and the registered behaviour of win_ready and hist_ready (4.3, 4.4, 4.5)
     - workload, stalls, checks on every transfer in the bench
   * - C6
     - The current-NIR bank was freed at two different cycles in two sections
     - medium
     - One statement (4.3), referred to from 5.2
     - drain, assertion in the search
   * - C7
     - The floorplan section was still sized for four units
     - medium
     - Section 10.1 redone from the synthesis at eight units
     - floorplan check in CI (starting utilization 53%)
   * - C8
     - The tail figures of 4.7 and 5.3 disagreed
     - low
     - One set of figures, from the RTL (4.7, 5.3)
     - assertion that the winner is there at the rotation
   * - C9
     - out_valid and in_ready rules had no exception for a core reset
     - low
     - Exception added (interface 2.2, 3.1)
     - resets
   * - C10
     - A write of 0 to CTRL while BUSY had two outcomes
     - low
     - It completes without error; a write of 1 completes with pslverr (7.1)
     - apbbusy
   * - C11
     - The status lag was given as "about 10 cycles"
     - low
     - An upper bound counted from the synchronizer stages, nine pclk and eight clk periods (interface 4)
     - derivation only: no run times the lag
   * - C12
     - "The first block after a commit" read as applying to every commit
     - low
     - Applies to the first commit after a core reset (7.3)
     - commit, resets
   * - P1
     - At power-up with both resets at their minimum lengths, the core leaves reset before the pclk side's flops are reset, and an arbitrary configuration request can reach it
     - high
     - At power-up rst_n is released no earlier than presetn (8.3, interface 5); found by the project's four-state simulation
     - four-state simulation of the RTL and of the netlist


6 ECO 1
=======

ECO 1 adds a synchronizer of ``presetn`` in ``clk`` that gates the core's
commit take, so that the resets can be released in any order at power-up
(specification, sections 8.3 to 8.5 and 11). One pass on the plan found H1 to
H4. A reviewer then worked concrete cases through the changed specification,
the RTL patch and the layout script, with simulations of their own of the
patched crossing, and found J1 to J4. The cases and their settlement are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - With pclk running and presetn released while clk is still stopped, no core flop has been reset: STATUS can take the core's arbitrary snapshot, an arbitrary acknowledge holds BUSY, and the core's unsettled acknowledge can withdraw a commit once clk starts
     - high
     - clk must run while rst_n is low for its minimum length before presetn is released; only pclk may start late (8.3, interface 5, integration notes 4)
     - resets runs: the power-ups start pclk late and never clk (verification plan, section 7.1)
   * - H2
     - Two new flops on one chain break the chains' balance of one flop
     - low
     - One new flop on each of two chains of 547 flops, at least ten flops from either end (11.2)
     - scan check and scan shift simulation on the ECO's final netlist
   * - H3
     - A presetn pulse that the pclk side misses loses a commit in flight silently, with CONFIGURED already 1 on the APB side's view
     - low
     - The acknowledge does not rise while the synchronizer reads low, so the request waits and is taken afterwards (8.4, 8.5)
     - resets runs: short presetn pulses at every offset of a commit, and a pulse through the commit of the traffic segment (verification plan, section 7.1)
   * - H4
     - Section 8.4 said that a commit whose request is up when the core leaves reset is acknowledged but not taken; the RTL and the reset sweep take it
     - medium
     - The specification states the outcome that the RTL and the bench have, for both releases (8.4)
     - resets runs: the reset sweep's outcome rules, cited from 8.4 (verification plan, section 7.2)
   * - J1
     - The leaf buffer was chosen by net name, and nets below the pending copy's clock gate (pend_clk) and the holding register's (hold_clk, on pclk) match the name pattern. From pend_clk the synchronizer stops with the core's reset, the take never opens, and every rst_n-first power-up hangs
     - high
     - The leaf is the nearest buffer that clocks scan flops and reaches the clk port through buffers alone (11.2); the run takes clknet_leaf_35_clk, the request synchronizer's own leaf
     - ECO stage log (clknet_leaf_35_clk), scan check (chain clocks), the resets runs' power-ups on the final netlist in sign-off's gate-level runs
   * - J2
     - With the acknowledge held low whenever the synchronizer reads low, a presetn pulse that no pclk edge samples makes an acknowledged request's acknowledge fall and rise, BUSY reads clear, set and clear, and a commit written in the gap trips the holding register's assertion and gets pslverr
     - low
     - The acknowledge rises only while the synchronizer reads high and, once up, follows the request alone (8.4, 8.5); one more gate in the ECO
     - resets runs: short presetn pulses with BUSY read, and the holding register's assertion on; a second take itself does not show at the ports (verification plan, section 8)
   * - J3
     - A cell placed on the site grid can split a fill cell at both edges, so the added-cell bound did not hold for even-width cells
     - low
     - Each new cell's left edge is put on a fill cell's edge, so only its right edge can split one (11.2); the bounds were derived again for six cells (11.3)
     - sign-off's frozen figures against the goals
   * - J4
     - The ECO stage wrote the final database with violations left after its rounds
     - low
     - The stage stops with an error and keeps the work database
     - make test-checks (flow_unmet_hold: a hold bound that no repair may meet)

7 ECO 2
=======

ECO 2 recovers power on the routed 1.1 database by threshold swaps and
smaller drives of logic cells, with the clock tree, placement and function
frozen (specification, section 12). One pass on the plan found K1 to K4. A
second pass worked concrete cases through the specification's section 12, the
sign-off configuration and the stage as first written, with trials of its own
in the timer on the 1.1 database, and found K5 to K10. The cases and their
settlement are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - XOR2x1 and XNOR2x1 (0.648 um) are wider than their x2 (0.594 um), and the flow bars the xp drives, so a drive step at the same origin overlaps the right neighbour, and legalization would move it
     - high
     - A drive step only where the new master is no wider (12.1); the trials narrowed this to steps that keep the pin shapes
     - sign-off's frozen figures of tnr_eco2 (cells_moved 0); the stage changes masters only and places no cell again
   * - K2
     - Hold is judged in the ECO's timing, which read 1.1 at +5.3, +12.7 and +23.3 ps (FF, TT, SS) where sign-off read +4.5, +11.8 and +20.4 ps, so a step that passes the ECO's rule can fail sign-off's figure
     - medium
     - No endpoint below 1.1's sign-off worst plus 5.2 ps at that corner and mode, and an endpoint already below keeps its 1.1 slack (12.4)
     - sign-off's slack check of tnr_eco2 at each corner and mode, against the release record's table
   * - K3
     - Sign-off measures power at TT only, where leakage is under 0.1% of its ``power_mw`` of 83.1 mW, so the leakage aim had no check
     - medium
     - A project script reads leakage at SS on the final netlist and parasitics with the workload's activity and fails above 1.395 mW (12.5)
     - make check-leakage in make signoff; make test-leakage-check fails it on 1.1's layout (1.4136 mW)
   * - K4
     - A swap on s11's worst path can keep the setup margin and still lengthen the slowest stage from 718.7 ps to about 749 ps
     - low
     - No update stage above 1.1's slowest, as the stage check's way of timing reads it in the ECO's tool (725.6 ps there) (12.4)
     - the stage's stage session each round; the project's stage check on the tnr_eco2 layout
   * - K5
     - A new master keeps the placement's origin, which for FN and S cells is the right edge: XOR2x2 to XOR2x1 placed FN went from 2160-2754 to 2106-2754, so a narrower or wider flipped cell moves, overlaps its left neighbour or leaves its pins off the wires; 505 of the drive candidates were FN or S
     - high
     - Drive steps only on cells placed N or FS, with the same pin shapes and no wider master, so that no cell moves and no wire changes (12.1)
     - trial r16c's first run stopped in extraction on 290 shorts at flipped inverters before this rule; sign-off's frozen figures, DRC and LVS on 1.2
   * - K6
     - With every candidate changed at once and no slack rule, the timer on the 1.1 database reads 52.909 mW of cells at TT, 0.157 mW less (0.108 by threshold, 0.049 by drive), which gives 82.91 mW, above the goal of 82.90; section 12.3 had counted 5,170 drive candidates and halved input capacitances that in fact grow for BUFx4 to BUFx3 and XOR2x2 to XOR2x1
     - high
     - Section 12.3 is corrected. The goal was set before the first ECO run and stands; it is listed as missed with its best figure, and leakage at SS is the aim
     - signoff/pending (tnr_eco2:goals:power_mw) and the release record's power figure
   * - K7
     - The order weighed a cell's own power, not what its step saves: XOR2x2 to XOR2x1 saves 0.060 mW of internal power at TT and costs as much in switching, and raises leakage at SS by 1.28 uW, yet ranked near the top
     - medium
     - Each candidate is weighed by its power times the share that its pair of masters saves, read by trying the pair, over its delay; pairs that save nothing are dropped (12.4)
     - the stage log lists the share that each pair keeps
   * - K8
     - The power table matched no synchronizer because names keep the DEF's escaped brackets, and dropped the tie cells, so 7 inverters between synchronizer stages counted as logic
     - low
     - The pattern takes escaped brackets and the table keeps every cell with a timing view; run r15 repeated
     - section 12.2's tables (7 synchronizer inverters, 321 tie cells)
   * - K9
     - Section 12 gave 30.2 uW for the LVT logic (30.7 makes the sum), 5.9 ps to spare on the setup margin where the ECO's own timing reads 1.1's worst at 36.1 ps (1.5 ps), drive steps for hold buffers that the stage refuses, and only cells on a path as sent back
     - low
     - Section 12 corrected
     - the specification's text
   * - K10
     - Six sessions of two threads each ran at once, twelve threads against the flow's pinned four
     - low
     - Each session of the stage runs on one thread, seven at most at once
     - flow/tnr_eco2.tcl

8 ECO 3
=======

ECO 3 holds the status crossing's ``clk`` side clear while the core's
synchronizer of ``presetn`` reads the APB side in reset, as a functional ECO on
the routed 1.2 database (specification, section 13). One pass on the plan found
L1 to L4, and the plan was fixed before the RTL patch was written. A second
pass read only the requirements, the specification and the patched RTL, and
worked the change through a cycle model of the two synchronizers and the
crossing, from random start states, at the operating clocks and with 1 to 6
``clk`` edges in each ``pclk`` period, with metastable first stages, an APB
reset at each phase of the handshake, a core reset alone, both resets in
either order, power-up with ``pclk`` starting late and short ``presetn`` pulses.
It found no fault of the RTL within the specification's limits, confirmed that
the bound of section 13.3 is reached (25 ``pclk`` edges at one ``clk`` edge a
period, 8 at the operating clocks), and found M1 to M7 in the documents around
it. The cases and their settlement are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - At 1.125 GHz and 200 MHz, periods of 5 and 6 ``clk`` edges alternate; a proof at fixed ratios of 1, 3 and 5 never builds a six-edge period or the drift between them, and gives the interface no bound at the operating clocks
     - medium
     - The proof lets each ``pclk`` period hold 1 to 6 ``clk`` edges, chosen afresh, with one extra edge at each synchronizer, and one worst-case bound is stated (13.3)
     - the status proof on 1.3's RTL; bench runs at the operating clocks and at equal clocks
   * - L2
     - With ``rst_n`` released first and ``presetn`` 40 ``pclk`` periods later, 1.2 shows STATUS about six ``pclk`` edges after the release and 1.3 about 8 at the operating clocks and 22 at equal clocks
     - low
     - The bound counts from the later release, and both resets no longer claim 1.2's timing (13.3)
     - the power-up runs of the ECO's bench
   * - L3
     - The new gates load ECO 1's synchronizer output, so that net changes and the configuration unit gains an output; a hold-delay cell on the shared trunk would slow the commit gate
     - low
     - Repair buffers go on the new branch, the stage checks that the commit gate keeps its driver, and the commit gate's slack is reported beside 1.2's (13.2, 13.5)
     - the stage's check in every corner session; make commit-gate on 1.2 and 1.3
   * - L4
     - A flop added to a chain of 548 breaks the one-flop balance, and a new sink on a kept leaf moves insertion and skew by chance
     - low
     - A needed flop would go on a chain of 547 with its leaf as an excepted change; none was needed (13.5)
     - the project's scan and clock checks on the 1.3 layout
   * - M1
     - At one ``clk`` edge a ``pclk`` period the request rises at ``clk`` edge 19 and the first load is at ``pclk`` edge 22, after the sixteenth-edge figure and the lag bound that section 12.7 proves for 1.0 to 1.2, so those tasks fail on 1.3
     - medium
     - Section 12.7 says its figures hold for 1.0 to 1.2; the interface states the bound after an APB reset, and the proof of 1.3 checks that bound
     - the status proof on 1.3's RTL
   * - M2
     - Trial r16e read 1.39993 mW of leakage while the bound of 13.6 starts from 1.3992 mW; if r16e's figure were 1.2's, the bound would be missed before any cell is added
     - medium
     - 13.6 names its source: the leakage check of release run r18 on 1.2's own sign-off workload, where r16e had 1.1's
     - make check-leakage on the 1.3 layout
   * - M3
     - Section 11.3 counted fill in ECO 1's cells removed (103), while 13.6 sets 0 for the same kind of change
     - medium
     - 13.6 rests on sign-off's own count, which left ECO 1's 37 removed fill cells out in run r13
     - sign-off's frozen figures of tnr_eco3
   * - M4
     - Above six ``clk`` edges a ``pclk`` period, the request rises before the ``pclk`` side leaves reset, and the first load comes at the seventh ``pclk`` edge, later than the fourth edge after the 21st ``clk`` edge
     - low
     - The clock range is stated, and the bound is the later of the two terms (13.3, interface)
     - the specification's text; the proof covers 1 to 6 edges
   * - M5
     - STATUS clears at the fourth ``pclk`` edge of an APB reset, not the third; and at one ``clk`` edge a period a commit written after both resets can reach the core before the first snapshot, which then shows CONFIGURED set where 1.2 showed 0
     - low
     - 13.3 and 13.4 corrected
     - the specification's text
   * - M6
     - A ``presetn`` pulse that no ``pclk`` edge samples makes the core drop a request that the ``pclk`` side may still take, and reload while its acknowledge synchronizer reads high, which breaks the assertion ``a_request_idle`` (7 of 3,000 model pulses)
     - low
     - Outside the specification, and it cannot be closed without a register; 13.4 states both effects
     - the specification's text; the commit runs' ``presetn`` pulses that no ``pclk`` edge samples pass on 1.3, but they are aimed at the commit, not at the status handshake, and never met this case
   * - M7
     - The commit gate's net gains the new loads and their wire, while 13.2 said it kept its 1.2 wire
     - low
     - 13.2 says the driver is kept and reports the slack beside 1.2's
     - make commit-gate
