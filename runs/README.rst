Runs
====

Each run below that decided something has a record beside this table. Timing is at SS (0.63 V,
100 C) under the functional constraints, with ideal clocks and wires estimated from the placement.
The RAMs have typical views only, so figures on paths through them are estimates. Hold at
placement is under ideal clocks and is judged only once the clock tree is built. No run has reached
detailed routing yet, so there is no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area
     - Cells
   * - `001 <001_first_placement.rst>`_
     - fb24621
     - 72add28
     - placement
     - +23.8
     - 0
     - +24.4
     - 0
     - 15,132 um2, 71.5% of the core
     - 62,955 synthesized, 68,697 placed
   * - `002 <002_reset_bound.rst>`_, before
     - fb24621
     - 72add28, varied
     - synthesis
     - -206 (estimate)
     -
     -
     -
     - 13,033 um2 with the RAMs
     - 60,773
   * - `002 <002_reset_bound.rst>`_, after
     - fb24621
     - 72add28
     - synthesis
     - -78 (estimate)
     -
     -
     -
     - 13,178 um2 with the RAMs
     - 62,955
   * - `003 <003_threshold_voltage.rst>`_, SLVT free in repair
     - fb24621
     - 72add28, varied
     - placement
     - +21.1
     - 0
     -
     -
     - 70.2% of the core
     - 67,803 placed, 26.1% SLVT
   * - `003 <003_threshold_voltage.rst>`_, threshold held
     - fb24621
     - 72add28
     - placement
     - +23.8
     - 0
     - +24.4
     - 0
     - 71.5% of the core
     - 68,697 placed, 9.7% SLVT

The picture of run 001 is ``placed.png``, made by ``make picture``: RAM rows on the north edge with
their pin channels, the west and east pin bands and the south pins. The power grid is left out of
it so that the cells show.
