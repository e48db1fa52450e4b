Runs
====

Each row is one flow run that decided something, failed runs too. A run
is named by its level and a number, and its record (``runs/NAME.rst``)
gives the tool's lines, the diagnosis and the fix that followed. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Figures that rest on the typical-only
SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Utilization
