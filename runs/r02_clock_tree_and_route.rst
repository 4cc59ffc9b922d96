==========================================
r02: First Clock Tree and Route
==========================================

1 Run
=====

The clock tree, routing and ECO stages ran for the first time on the RTL of
commit 0567bac (23,702 cells synthesized), four threads, in the build folder
``build/be``. The run decided the gap between stacked macros and the filler
cells.

2 Clock tree
============

The ``clk`` tree was built of LVT buffers (BUFx24 root, BUFx8 to BUFx16f) on M5
wire estimates with 40 ps of skew allowed, with the SRAM clock pins taken off
first. It reached 7,318 register sinks with 357 buffers in five levels, at
198 to 224 ps and 26 ps of skew at SS on the tree builder's estimate. ``pclk``
got 16 buffers for 250 sinks (101 to 105 ps). Each SRAM was then hung on a
buffer of its own fed beside the nearest leaf buffer (6 to 52 um away). Setup
and hold repair at SS and FF together ended at +21.9 ps setup and +5.0 ps hold,
with 1,858 hold buffers, most of them at the SRAM inputs and the port registers.

3 Route
=======

Global routing ended with no gcell over capacity. Detailed routing left nine
violations on M4 that no iteration removed, all at the lowest pin of a macro
stacked directly on another.

::

    Violations left: 5 Metal Spacing on M4, 4 Short on M4.
      3 at ( 152.06 34.56 ) - ( 152.14 34.63 ): pins or wires hemmed in by obstructions or supply wires
    srcs: net:_07633_ inst:u_history.u_bank1.u_ram
    srcs: net:_07633_ net:VSS

The pin ``rd_out[0]`` of fakeram7_128x64 lies 48 nm above the macro's lower
edge, and the macro below it blocks M4 up to that edge, so the access wire can
keep neither its spacing nor clear of the lower macro's VSS bar. Stacked macros
(input buffers and history banks) now stand 2.16 um apart, one step of the
macro grid. The filler step then stopped on rows of LVT cells (DPL-0050), so
the filler list names the LVT, RVT and SLVT fillers.

4 Results
=========

The results before and after the fixes are given in the table below (SS,
``func``, on global-route estimates).

======================  ====================  ====================
Item                    Before                After
======================  ====================  ====================
Router violations       9                     0
Global-route overflow   none                  none
Worst setup             not reached           +24.4 ps
Worst hold              not reached           -6.3 ps
Cell area, with taps    4,911 um2             4,911 um2
======================  ====================  ====================

The remaining hold misses are left to the ECO stage, which repairs them on
extracted wires.

5 Not checked
=============

Sign-off timing, the GDS and the decks were not run on this layout.
