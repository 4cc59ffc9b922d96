==========================================
Astilbe-TNR Run Log
==========================================

1 Runs
======

Every run that decided something is listed below, failed ones too. Timing is
at SS in ``func`` with 5% derates and 27 ps of uncertainty, and with ideal
clocks before the clock tree. From r02 on, hold is the worst over SS and FF
(over every corner and mode at sign-off), and setup and hold come from
sign-off where it ran. Cell area is sign-off's, without taps and filler. A
dash marks a figure that the run's stage does not give.

.. list-table::
   :header-rows: 1
   :widths: 6 14 14 10 10 8 9 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - d0a08b0
     - detailed placement
     - +27.8
     - 0
     - -
     - -
     - -
     - 4,639 (23,702 cells synthesized, 28,061 placed)
   * - r02
     - 0567bac
     - routing
     - +24.4
     - 0
     - -6.3
     - none
     - 9, then 0
     - 4,911 (after the clock tree, with taps)
   * - r03
     - 0567bac
     - ECO, sign-off slack
     - +37.4
     - 0
     - -6.6
     - none
     - 0 (router)
     - -
   * - r04
     - before 10979e6
     - sign-off
     - +37.2
     - 0
     - +7.1
     - none
     - 1
     - 5,302
   * - r05
     - 10979e6
     - sign-off
     - +67.4
     - 0
     - -1.5
     - none
     - 0
     - 5,256
   * - r06
     - 10979e6
     - sign-off
     - +68.0
     - 0
     - +4.8
     - none
     - 0
     - 5,346
   * - r07
     - a313df0
     - sign-off, clean checkout
     - +68.0
     - 0
     - +4.8
     - none
     - 0
     - 5,346
   * - r08
     - ebef99e (scratch)
     - sign-off, first pass at eight units
     - +39.3
     - 0
     - +13.5
     - none
     - 0
     - 6,084 (30,592 cells synthesized)
   * - r09
     - d689b22
     - sign-off, hold by corner (four units)
     - +67.4
     - 0
     - +3.9
     - none
     - 0
     - 5,170
   * - r10
     - 22aae77
     - sign-off, eight units
     - +47.3
     - 0
     - +4.9
     - none
     - 0
     - 5,846 (30,502 cells synthesized, 34,333 placed)
   * - r11
     - d940f0a
     - sign-off, clean checkout, record renewed
     - +47.3
     - 0
     - +4.9
     - none
     - 0
     - 5,846
   * - r12
     - 464b381
     - sign-off at the release bars, clean checkout, hand-off set read back
     - +47.3
     - 0
     - +4.9
     - none
     - 0
     - 5,846
   * - r13a
     - e6140aa
     - ECO 1 stage; trial sign-off stopped at the netlist (a name held twice)
     - -
     - -
     - -
     - none
     - 0 (router)
     - -
   * - r13c
     - 2fc7333
     - ECO 1 after review, trial sign-off without function checks
     - +47.3
     - 0
     - +4.5
     - none
     - 0
     - 5,847 (30,509 cells synthesized, 34,339 placed)
   * - r14
     - 8e36beb
     - release 1.1: both levels signed off at the release bars, clean checkout
     - +47.3
     - 0
     - +4.5
     - none
     - 0
     - 5,847 (30,509 cells synthesized, 34,339 placed)
   * - r15
     - bf32b38
     - power analysis of release 1.1 at SS, TT and FF, no change
     - +47.3
     - 0
     - +4.5
     - none
     - 0
     - 5,847 (30,509 cells synthesized, 34,339 placed)
   * - r16a-g
     - 7ad0b80 to 5e62ea3
     - ECO 2 stage trials: two stopped on faults, one on shorts, four converged
     - -
     - -
     - -
     - none
     - -
     - -
   * - r17
     - 5e62ea3
     - first release run of 1.2: tnr and tnr_eco1 signed off, tnr_eco2 fails the release bars on its listed power goal and on its missing record rows, clean checkout
     - +47.9
     - 0
     - +4.5
     - none
     - 0
     - 5,841 (30,509 cells synthesized, 34,339 placed)
   * - r18
     - aa83338
     - release 1.2 again with the record rows of tnr_eco2: tnr and tnr_eco1 signed off, tnr_eco2 fails the release bars on its listed power goal alone, clean checkout
     - +47.9
     - 0
     - +4.5
     - none
     - 0
     - 5,841 (30,509 cells synthesized, 34,339 placed)
   * - r19a-g
     - 46b01e2 to a70dab8
     - ECO 3 stage trials on the 1.2 final database: seven cells, no repair buffer; routing spacing of the changed nets against coupling onto a clock leaf
     - +47.9
     - 0
     - +4.4 to +4.5
     - none
     - 0
     - 5,842 (30,725 cells synthesized, 34,346 placed)
   * - r19h
     - e85603c
     - record run of tnr_eco3 on the final ECO 3 layout: SIGNOFF PASS, every project check passing
     - +47.9
     - 0
     - +4.5
     - none
     - 0
     - 5,842 (30,725 cells synthesized, 34,346 placed)
   * - r20
     - 6ae644b
     - release 1.3: tnr, tnr_eco1 and tnr_eco3 signed off, tnr_eco2 fails the release bars on its listed power goal as in r18, clean checkout
     - +47.9
     - 0
     - +4.5
     - none
     - 0
     - 5,842 (30,725 cells synthesized, 34,346 placed)
   * - r21
     - 933a9cc
     - ECO 3's launch mutant: miter, two proof tasks and a unit testbench case; sign-off's function checks of tnr_eco3 pass (29 of 30 mutants, 20 of 20), no layout built
     - -
     - -
     - -
     - -
     - -
     - -

2 Records
=========

Each run that decided something has a record of its own:

- ``r01_first_placement.rst``
- ``r02_clock_tree_and_route.rst``
- ``r03_scan_hold_and_extraction.rst``
- ``r04_first_signoff.rst``
- ``r05_port_hold_margin.rst``
- ``r06_signoff.rst``
- ``r07_clean_rebuild.rst``
- ``r08_eight_units.rst``
- ``r09_hold_by_corner.rst``
- ``r10_signoff_eight_units.rst``
- ``r11_clean_signoff.rst``
- ``r12_release.rst``
- ``r13_eco1_trials.rst``
- ``r14_release_1_1.rst``
- ``r15_eco2_analysis.rst``
- ``r16_eco2_trials.rst``
- ``r17_release_1_2_first.rst``
- ``r18_release_1_2.rst``
- ``r19_eco3_trials.rst`` (with the record run r19h in ``r20_release_1_3.rst``)
- ``r20_release_1_3.rst``
- ``r21_launch_mutant.rst``
