==========================================
Astilbe-TNR Design Review
==========================================

1 Scope
=======

The plan was reviewed against the requirements before design work, in passes
that each looked for one kind of failure: ordinary operation, limits and mode
changes, and the budgets. A second reading of the plan added the cases R1 to R6.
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
     - Slot of 112 cycles, one beat in two cycles behind a one-beat skid, back-to-back bank writes (4.5)
     - workload prints FIGURE block_cycles; assertion of 112 write cycles a column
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
     - The design uses 4 units, chosen by the first synthesis count, and 8 is rejected at elaboration (5.2)
     - run record of the first synthesis
