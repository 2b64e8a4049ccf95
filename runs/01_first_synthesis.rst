First full synthesis and the choice of LANES
============================================

The first synthesis of the whole RTL ran at ``LANES`` = 4, mapped to the slow corner's Liberty with the
SRAMs' slow views, with every register kept so that the sign-off's RTL comparison can follow them. The RTL was
that of the unit commits up to ``8f8c217``, before that commit's change to the clock generator's gate enables
(which adds two cells). The run folder was ``build/flow_a/synth1``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``fbc_lane`` x 4
     - 102,524
     - 15,752
   * - ``fbc_bank`` x 8
     - 26,422
     - 6,024
   * - ``fbc_hash``
     - 3,298
     - 488
   * - ``fbc_spill``
     - 1,701
     - 294
   * - ``fbc_classify``, ``fbc_list``, ``fbc_result``
     - 3,970
     - 799
   * - ``fbc_control``, ``fbc_ahb``
     - 2,191
     - 478
   * - clock and reset generators, top
     - 181
     - 7
   * - total
     - 140,287
     - 23,842

Cell area was 2.26 mm2, and 4.82 mm2 with the eleven SRAMs. A lane came to 25,631 cells against the plan's
estimate of 16,000. Most of the difference is the per-entry allocation time that the age rule needs (16 bits
in each of 48 entries) and the compare of every cell leaving the window against the lane's 32 line entries.

The sizing rule sets ``LANES`` to the value that comes nearest 110,000 cells. Removing one lane removes about
25,600 cells, so ``LANES`` = 3 gives about 114,700 and ``LANES`` = 4 gave 140,287. The block is built with
``LANES`` = 3 from commit ``30d81e0`` on. The floorplan keeps its five north macros and four gaps, and the middle
lane takes the two gaps beside the spill buffer.

Synthesis estimated its own worst slack at -1.14 ns on ``clk_fast`` (the lanes' 16-bit cycle counter, by
fanout-based wires before any repair) and -1.70 ns on ``clk_bank`` (a bank's event-queue write from its
update-stage index). A four-lane layout of this netlist, taken to routed GDS, ended with ``clk_fast`` at +0.10
ns on every path but one scan link that the constraints did not yet bound, so these estimates were not
acted on in the RTL.

Not run here: equivalence of this netlist, gate-level simulation, and any sign-off check.
