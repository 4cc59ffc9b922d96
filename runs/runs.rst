==========================================
Astilbe-TNR Run Log
==========================================

1 Runs
======

Every run that decided something is listed below, failed ones too. Timing is
at SS in ``func`` with 5% derates and 27 ps of uncertainty, and with ideal
clocks before the clock tree. A dash marks a figure that the run's stage does
not give.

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

2 Records
=========

.. toctree::

   r01_first_placement
