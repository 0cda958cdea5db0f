Runs
====

Each row is one run of the flow that decided something. Figures are at the slow corner
(1.08 V, 125 C) in ``func`` with placement parasitics and ideal clocks, unless the record
says otherwise. Hold, overflow after global routing and DRC need a routed database and
are not available yet.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 13 9 9 8 12 9 8

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Placement overflow
     - DRC
     - Area
   * - 01
     - bdf8057
     - ``rdet_part``
     - synthesis
     -
     -
     -
     -
     -
     - 28,834 cells (8 templates)
   * - 02
     - 1744bea
     - ``rdet_part``
     - placement
     - +0.30
     - 0.00
     - not run
     - 4.8% of tiles
     - not run
     - 50.4% of 1.476 mm2
   * - 02
     - 1744bea
     - ``rdet_top``
     - placement
     - +0.02
     - 0.00
     - not run
     - 29.9% of tiles
     - not run
     - 7.42 mm2 core

Records: :doc:`01_first_synthesis`, :doc:`02_placement`, :doc:`03_mutants`.
