Release 2.1
===========

Release 2.1 is a metal revision of release 2.0. ``ID`` reads 0x46424302, and ``IRQ_STATUS`` and
``IRQ_ENABLE`` get bit 2, CORE_RESET_RISE (Marmot-FBC interface, Registers and Interrupt). The change is made
by the metal-only ECO stage (``make metal``, ``flow/metal_eco.tcl``) on release 2.0's routed layout, which make
rebuilds first, with 25 of its spare cells and every cell of release 2.0 in its place. The plan's section
Metal-only ECO of release 2.1 gives the mapping, and the review table R37 to R44 its review.

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``a95a7ba`` (empty ``build/``,
empty ``HOME``), called ``rel21`` below. It rebuilt release 2.0's layout, synthesized release 2.1's RTL, ran the
ECO stage, wrote the views and signed off in 78 minutes, and ended ``SIGNOFF PASS marmot_fbc: 29 passed`` with
every own check and demonstration passed (``own checks and sign-off: exit 0``;
``runs/excerpts/signoff_release_2.1.txt`` and ``own_checks_release_2.1.txt``). The lock was not beside that
clone, so its lock check was not applicable there. The records commit ``f9cb503`` adds this record,
``runs/signoff.csv``, the excerpts, the pictures and the release documents to ``a95a7ba``; no file that a flow
stage reads differs. ``signoff run signoff/marmot_fbc.toml -j 6 --release`` on a clean clone of ``f9cb503``,
with the lock beside it and an empty ``HOME``, on ``rel21``'s build (run ``rel21r``), ended ``SIGNOFF PASS
marmot_fbc: 31 passed`` in 44 minutes, the lock, frozen and record checks included
(``runs/excerpts/signoff_release_2.1_release.txt``). Release 2.1 is commit ``f9cb503``. ``make
revision-timing``, ``make revision-paths``, ``make power-groups`` and ``make gate-duty`` ran on the same build
after it, and the layout pictures were drawn from its final DEF.

The base
--------

``make base-check`` in ``rel21`` found the rebuilt base, ``7_eco.v`` and ``7_eco.def``, equal to the checksums
of release 2.0's run ``rel20b`` (``7_eco.v: OK``, ``7_eco.def: OK``), and its demonstration failed on a netlist
with one cell renamed, as it must. The base is synthesized from release 2.0's ``fbc_ahb.v``, kept in
``eco/base/``, and release 2.1's RTL is synthesized apart for the equivalence reference and the netlist runs.

What the ECO changed
--------------------

The stage found the five free spare groups nearest the fabric's register file, 30.5 to 169.5 um from the
centre of the cells that the change connects, and passed over group 2's mux2 and inverter, whose outputs
held Metal2 wires cross, for group 6's. It rewired 25 cells, clocked the three flops from ``hclk`` leaf nets
that had 7 loads, reset them from fabric reset nets with a free load, joined them to scan chain 7, and
routed the 66 nets whose pins changed: 25 new nets, 19 nets that lost a pin (tie nets, the old nets of the
moved register inputs and a scan link) and 22 that only gained one. 2,109 neighbouring nets and the clock trunks were held
while the router worked, and every net outside the change kept its wire (the stage's own check).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Group (rank)
     - Cells
     - Kinds used
   * - ``spare_south_centre_1`` (1)
     - 7
     - flop, mux2, nor2, inv, and2, nand2, buf
   * - ``spare_south_centre_7`` (2)
     - 4
     - flop, nand2, nor2, and2
   * - ``spare_south_centre_0`` (3)
     - 2
     - and2, mux2
   * - ``spare_south_centre_2`` (4)
     - 6
     - flop, mux2, nand2, and2, nor2, inv
   * - ``spare_south_centre_6`` (5)
     - 3
     - nand2, and2, mux2
   * - ``spare_south_centre_8`` (6)
     - 3
     - mux2, inv, buf
   * - all
     - 25
     - 3 flops, 5 mux2, 5 and2, 4 nand2, 3 nor2, 3 inv, 2 buf

.. image:: images/spares_in_use.png
   :alt: The south centre of release 2.1's layout with the 25 spare cells in use marked

The picture is ``make layout-picture-spares`` on ``rel21``'s final layout: the spare cells in use are marked
in their own colour, with 60 um round them. Groups 1, 2 and 6 lie on the lower row, groups 3, 4 and 5 on the
upper one, and lane 1 and the hash and spill units show at the top left.

Before and after
----------------

Release 2.0's figures come from run ``rel20b``, release 2.1's from ``rel21``. Sign-off figures are from each
run's ``runs/signoff.csv`` and report, the others from the own checks and the ECO stage's log.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cells added, removed, resized, moved (sign-off frozen)
     - 
     - 0, 0, 0, 0
   * - Nets routed again (sign-off frozen ``nets_rerouted``)
     - 
     - 66, the stage's changed nets
   * - Layers with changed shapes (nets)
     - 
     - Metal2 (66), Via1 (66), Via2 (62), Metal3 (60), Via3 (6), Metal4 (5), Metal5 (3), Via4 (3)
   * - Masks remade
     - 
     - 9: Metal1 to Metal5 and Via1 to Via4 (a Via1 cut brings its Metal1 enclosure); TopVia1, TopMetal1,
       TopVia2 and TopMetal2 unchanged (sign-off frozen, 0 changes)
   * - Wire length (sign-off)
     - 1.01742e7 um
     - 1.01793e7 um
   * - Synthesized cells (sign-off, ``files.synth``)
     - 95,222
     - 95,238 (release 2.1's RTL)
   * - Setup, slow, func (sign-off / flow)
     - +0.287 / +0.273 ns
     - +0.287 / +0.273 ns
   * - Hold, fast (sign-off / flow, func and shift)
     - +0.131 / +0.132 and +0.138 ns
     - +0.132 / +0.132 and +0.138 ns
   * - Recovery / removal (flow)
     - +0.851 / +0.132 ns
     - +0.851 / +0.132 ns
   * - Changed paths, worst setup and hold (ECO stage, both corners loaded)
     - 
     - setup +6.87 ns (max-delay group, ``ahb_hrdata[1]``), +7.93 ns (``hclk``); hold +0.17 ns
   * - Power on ``test=workload``
     - 182.808 mW
     - 182.818 mW
   * - ``hclk`` sinks, arrival at slow (clock report)
     - 195, 0.685 to 0.695 ns
     - 198, 0.685 to 0.699 ns; the three spare flops 0.695, 0.698 and 0.699 ns, within 0.001 ns of their
       leaves' other sinks
   * - Hold at the spare flops' pins and the pins they reach (clock report)
     - 
     - +0.533 / +0.510 / +0.533 ns at slow, +0.186 / +0.177 / +0.183 ns at fast
   * - Insertion, slow, fast / bank / list
     - 2.664 / 2.767 / 2.619 ns
     - 2.664 / 2.767 / 2.619 ns
   * - Scan chains (``make scan-shift``)
     - 21,021 flops, 1,314 in chains 0 to 12, 1,313 in 13 to 15
     - 21,024 flops, chain 7 1,317, 16 of 16 pass
   * - Design transition over 0.45 ns (flow's slew report, slow)
     - none
     - two branches, 0.86 and 0.52 ns (``signoff/pending``)

Developing the ECO stage
------------------------

The stage was developed on a copy of run ``rel20b``'s base database, in runs ``m1`` to ``m14``, each one run of
``flow/metal_eco.tcl``. Each run's routed nets were compared with the base DEF net by net and shape by shape
by a session script that is not in the repository, and sign-off's equiv, rtl and frozen checks and the
project's equivalence check were run on ``m11``'s layout (all passed, ``nets_rerouted`` 64 there).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result
   * - ``m1``
     - 23 spares mapped, the changed nets routed with a Metal2 to Metal3 range, no net held
     - 0 violations and timing as release 2.0's, but one unchanged net (``_0499_``) moved on Metal2, and the
       range took the Metal4 and Metal5 wires off five nets that only gained a pin
   * - ``m2``
     - every other net near the change held as special wiring
     - stopped: the held wires shut in the output of group 2's mux2 (DRT-0073)
   * - ``m3``
     - a cell under another net's Metal2 wire passed over, no range on the nets that only gained pins
     - 0 violations and no unchanged net moved, but the new branches climbed to Metal4 on 14 nets and to Metal5
       on 9, where the held wires fill Metal2 and Metal3
   * - ``m4``
     - Metal4 and Metal5 closed to global routing over the change
     - no effect (13 and 8 nets), since the detailed router leaves its guides' layers; taken out in ``m11``
   * - ``m5``, ``m6``
     - Metal4 and Metal5 blocked for the detailed router, with gaps round the changed nets' own wires
     - ``m5``: 6 violations left and about 150 unchanged nets routed again outside the held box; ``m6``, with
       the blockages inside the held box: 2,529 violations counted against held wires and the changed nets'
       upper wires taken off. Both dropped
   * - ``m7``
     - the range on every net routed anew and on every gaining net with no wire above Metal3, none on the
       seven with upper wires
     - 0 violations, no unchanged net moved; Metal4 on 5 nets and Metal5 on 3
   * - ``m8``
     - the range on those seven too, set after global routing
     - their upper wires taken off again; dropped
   * - ``m9``, ``m10``
     - the spare flops joined to the nearest scan chain link of the fabric
     - all three on chain 7, which grows to 1,317; a variant that gave each flop another chain found no fabric
       link on the others, since the fabric's registers all lie on chain 7
   * - ``m11``
     - the closure of ``m4`` taken out
     - as ``m7``; 64 changed nets and 64 nets differing from the base; four new branches over the 0.45 ns
       design transition, worst 1.02 ns on the ``IRQ_ENABLE`` write decode from an ``sg13g2_nor3_1``
   * - ``m12``
     - two spare buffers repeat the ``IRQ_ENABLE`` decode and group 6's mux2 output; a pin counts as shut in
       only where a wire crosses it from side to side, so group 1's buffer serves
     - two branches left over 0.45 ns, 0.86 ns on the ``IRQ_STATUS`` decode and 0.52 ns on the complement
       of the old ``ahb_hrdata[1]`` input
   * - ``m13``
     - the stage compares every unchanged net's wire with the base and fails on a difference
     - failed on the clock trunk's root and gate-buffer nets, whose wires the trunk procedures draw anew with
       the same shapes; trunk stages are since compared by their shapes
   * - ``m14``
     - no clock leaf behind a clock gate for a spare flop
     - passes its own checks; the stage of the release

A mapping with a penalty on drive-1 nets over 90 um was also tried on the base's placement with a session
script (simulated annealing over the six groups, no layout run). Its best still gave drive-1 branches of 178
to 192 um, so the repeating buffers were used instead.

What failed or went unchecked
-----------------------------

* The aim to leave Metal4 and above untouched is missed: 9 masks are remade (``signoff/pending``,
  ``target_eco_upper_masks_untouched``).
* Two new branches exceed the flow's 0.45 ns design transition (``signoff/pending``,
  ``target_eco_design_transition_0p45_ns``). The kit's limits, which sign-off's electrical check holds,
  are met.
* The layer and net comparisons against the base DEF were made by a session script; sign-off's frozen check
  gives the layers that it holds and the count of nets routed again, not each layer's changes.
* The bench does not sweep the release of ``ahb_hresetn`` against the end of a core reset (R40), and no run
  writes ``IRQ_ENABLE`` and reads it in the next transfer (R41).
* The clock report's new spare-flop lines have no demonstration of their own on a broken layout; the
  report's demonstrations cover its other failures.
