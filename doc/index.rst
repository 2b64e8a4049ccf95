Marmot-FBC documents
====================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - Marmot-FBC plan
     - units and pipelines, clocks and resets, unit interfaces, floorplan, clock and power structure, test,
       timing budgets
   * - Marmot-FBC interface
     - ports, records, counting rules, registers, flush, resets
   * - Marmot-FBC design review
     - faults found in review, their fixes and the runs that cover them
   * - Marmot-FBC integration notes
     - ports by edge, clocks, budgets, reset sequencing, test, power, hand-off views
