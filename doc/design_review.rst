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

====  =========================================================  ========  ================================================  ===================================
ID    Failing case                                               Severity  Fix                                               Covered by
====  =========================================================  ========  ================================================  ===================================
F1    History banks deadlock at a row start: the last block of   high      Columns 0 to width-1 only, x clamped into the     workload (4 x 3, two frames),
      a row holds three banks while the next row's columns             frame, round-robin banks, two-column refill       stalls (1 x 3 frame), watchdog,
      need two more; a frame one block wide hangs too                  lead (specification 3, 4.5)                       assertion on bank writes
F2    One history word a cycle makes a column take 112 cycles,   high      Slot of 112 cycles, one beat in two cycles        workload prints
      so the refill sets the slot and leaves no spare cycle            behind a one-beat skid, back-to-back bank         FIGURE block_cycles; assertion
                                                                       writes (specification 4.5)                        of 112 write cycles a column
F3    A registered in_ready cannot fall exactly after the 64th   high      Next value of in_ready takes in_valid from the    stalls (in_valid dropped on each
      pixel                                                            pin (specification 4.3)                           of the last four beats)
F4    A frame's last block waits for the next frame              high      Rotation does not wait for a receive block of a   drain (one frame then stop, and a
                                                                       newer frame (specification 4.2)                   long gap between frames)
F5    One configuration cannot serve three blocks of two frames  high      Pending copy and one snapshot per frame           commit (4 x 2 then 1 x 3 frame,
                                                                       (specification 7.2)                               write while pending)
F6    A port takes one more transfer as a reset asserts          medium    Reset assertion synchronized; handshake outputs   resets (each alone at every beat,
                                                                       cleared a cycle before the logic (8.2)            both together)
F7    The first stage plan breaks the 180 ps stage balance       high      First stage carries macro read, bank select and   stage-delay script after
                                                                       d; split multiplies, radix-4 divider, five        placement and on the routed
                                                                       copies of K (specification 6.6)                   database
F8    80 ps of skew lets port registers spread past the 44 ps    medium    Port registers on three edges balanced within     clock script after the tree;
      that sign-off allows                                             30 ps of the mean; own leaf buffers for macros    sign-off clocks check
====  =========================================================  ========  ================================================  ===================================

3 Lesser findings
=================

The findings below were settled in the specification.

====  =========================================================  ========  ================================================  ===================================
ID    Case                                                       Severity  Settlement                                        Covered by
====  =========================================================  ========  ================================================  ===================================
L1    The first frame has no valid history, and Pp = 4095 gives  medium    A history word with VALID clear is replaced by    corner cases, workload first frame
      K = 1024 only for R of 2 or less                                 the current pixel, so the output equals it (6.1)
L2    A frame size of 0                                          low       Stores 1 (interface 3)                            corner cases
L3    A core reset alone loses a commit that APB saw complete    medium    CONFIGURED clears and every ready stays low       resets
                                                                       until the next commit (7.3, 8.4)
L4    An APB access whose setup fell inside the APB reset        low       The first access phase seen out of reset is       resets (access in the first cycle
                                                                       performed (8.4)                                   after release)
L5    Clock insertion is tight for an LVT tree                   medium    Tree on M5 and M6 wire settings with strong       clock script after the tree
                                                                       buffers; SLVT clock buffers within the 25% share
L6    The history bank cluster draws about 6.9 W/mm2             medium    Denser grid over the macro clusters               sign-off ir check
====  =========================================================  ========  ================================================  ===================================

4 Second reading
================

The cases below were found by a second reading of the plan. Each held for the
plan as it stood.

====  =========================================================  ========  ================================================  ===================================
ID    Failing case                                               Severity  Fix                                               Covered by
====  =========================================================  ========  ================================================  ===================================
R1    In a 2 x 2 frame the next frame's first window needs the    high      A receive block of a newer frame is exempt from   small frames (fabric releases a
      previous frame's last block, which cannot leave the              the rotation rule; older blocks advance without   window only after the blocks it
      search role until that window arrives                            it (specification 4.2)                            covers are output)
R2    Releasing all three banks at a block's last read lets a     high      Column c is released after the last read of       bank hold (long pixel pause with
      refill overwrite a column that the next block needs              block c+1, or of c at a row's end (4.5)           the fabric running)
R3    The refill side and the input side take the frame size at   high      One snapshot per frame at its first beat on any   commit
      different moments, so one frame runs with two                    port, carried through every unit (7.2)
      configurations
R4    An asynchronously asserted reset drops ready inside the     high      Reset assertion synchronized; registered          resets
      neighbours' setup window and reaches synchronous-reset           handshake outputs cleared first, logic a cycle
      flops untimed; a mid-commit APB reset mixes a                    later, no AND gates; crossing data in holding
      configuration                                                    registers without reset (8.2, 8.5)
R5    A configuration write while the core is held in reset       high      pready is never held for the crossing; a write    apb busy
      stalls APB forever                                               while BUSY ends with pslverr (7.1)
R6    At 8 units a column the requirement calls for 64 cycles a   medium    The design uses 4 units (first synthesis count);  run record of the first synthesis
      block, which the refill cannot feed                              8 is rejected at elaboration (5.2)
====  =========================================================  ========  ================================================  ===================================
