Run table
=========

Every row names the folder of the run and the commit whose files it used. Slack is the worst of the slow
corner for setup and of both corners for hold, in ns, from the flow's own timing unless the row says sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_fast / clk_bank / clk_list / hclk
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - ``synth1`` (4 lanes)
     - RTL before ``8f8c217``
     - synthesis
     - -1.14 / -1.70 / +0.23 / +7.01 (estimate)
     - -1952.8
     - 
     - 
     - 
     - 140,287
     - 
   * - ``real3`` (4 lanes)
     - layout scripts of ``db2d654`` on ``synth1``
     - routed GDS
     - -0.871 (one scan link; next +0.10) / +0.588 / +1.283 / +7.583
     - 
     - -0.03 (same link; next +0.05)
     - none over capacity
     - 0
     - 140,287 synthesized
     - 62% floorplan, 65% final
