==========================================
r01: First Synthesis and Placement
==========================================

1 Run
=====

The first full-size synthesis and placement ran on the RTL of commit 567cc47
with the flow of commit d0a08b0 (``make place``, four threads, about 40 s in
all). It decided the number of absolute-difference units and found the first
faults of the update pipeline.

2 Cell count and the number of units
====================================

Synthesis at SS gave 23,702 cells, 7,568 of them registers, and placement
through detailed placement gave 28,061 standard cells. The plan had estimated
about 48,000 placed cells at four units a column.

The count at eight units was estimated by synthesizing one search column alone
at both values: 378 cells at four units and 596 at eight. Seventeen columns
then add about 3,700 cells, or about 4,000 with the wider row and current-byte
registers, which gives about 28,000 synthesized and 32,000 placed cells.
Neither value comes near the planned size. ``AD_PER_COL`` stays at 4, because
eight units would only shorten the search to 56 cycles while the history
refill holds the slot at 112, and the requirement's 64-cycle slot would need a
different refill beat order. The planned size in the specification is
corrected to the measured count.

3 Placement
===========

The outline came out at 167.8 by 112.0 um of core (aspect 1.50) from 3,963 um2
of cells and 6,001 um2 of macros at 53.0% starting utilization. Detailed
placement ended at 57.3% utilization with no SLVT cell. The worst setup paths
are given in the table below.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
   * - ``u_update.s12_rem[9]``
     - +27.8
   * - ``u_update.s1_d[9]``
     - +33.2
   * - ``u_update.s16_step[51]``
     - +33.4
   * - ``u_update.s13_rem[8]``
     - +37.9

The divider's remainder stages are limited by logic, since each is a ripple
chain of eleven full adders taking about 460 ps of an 800 ps path.

4 Project checks
================

The floorplan, scan and SLVT checks passed. Two checks failed:

- fanout: 14 registers of ``tnr_update`` reach more than 24 sinks, the SRAM
  word selects (``ram_hist_sel``, ``ram_pix_sel``, up to 32) and two copies of
  K (``s14_gain_b[0]``, ``s14_gain_r[0]``, 25);
- stage balance: ``s7_pp`` at 578.6 ps lies 216 ps under the slowest stage
  (``s1``, 794.9 ps), against the 180 ps allowed.

Both are fixed in the RTL, with the selects and K copies replicated by
consumer and the remainder stages sped up.

5 Not checked
=============

Hold, the clock tree, routing, IR drop and timing in ``shift`` were not run at
this stage.
