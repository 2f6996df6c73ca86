Runs
====

Each row is a run that decided something. Figures are at the slow corner (SS,
0.63 V, 100 C) unless a column says otherwise. The SRAM Liberty is typical only,
so every slack through a macro is an estimate. Runs before the first landing were
made on working copies of the RTL; the commit column names the first commit that
holds the same RTL, or "pre" where the RTL was still being edited.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01 first synthesis
     - pre
     - 4
     - synthesis
     - 166,985
     - -282 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 62,904
   * - r01 first synthesis
     - pre
     - 2
     - synthesis
     - 98,738
     - -145 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 54,107
   * - r02 first placement
     - pre
     - 4
     - global route
     - 214,566 placed
     - -555
     - -1,394
     - 7.2 (placed, ideal clocks)
     - 19,521
     - not routed
     - 62,643 (synthesis)

Records
-------

* ``r01_first_synthesis.rst``: the cell count that set ``LANES``.
* ``r02_first_placement.rst``: the first full-size placement and global route.
