Clock trunks drawn
==================

Each stage of the three clock trunks is now drawn by the flow as one straight Metal5 wire, and the router
never chooses its shape. The trunk cells of a clock are fixed on their clock's row at the clock tree stage,
with the trunks of ``clk_bank`` and ``clk_list`` 30 and 60 um east of ``clk_fast``'s from the first repeater
on, and each cell is moved east until its pins are 2 um clear of the TopMetal1 straps. At routing
(``flow/clock_trunks.tcl``, ``hold_trunk_wires``) every stage gets a track of its own at the middle of a
row, 1 um clear of the rail via stacks, in a row that holds no Metal5 strap. A pin reaches its track
through a stack of single cuts from Metal1 to Metal4 (vias with stretched pads, for the minimum area) and a
Metal4 jog. The stages are held as special wiring while the router works, in the routing stage and in
every ECO round, and are then given back as ordinary routed wires with the trunk rule
(``release_trunk_wires``), so that extraction and sign-off read them like any other net. The tap nets
are still routed by the router.

The stages of one clock fold back over each other along the band, since the run to the centre passes over
the half and quarter runs. The layout therefore needs 15 tracks for the 44 stages. The most constrained
stages are placed first, and each one takes the free track nearest to its driver's row. Jogs are up to
30 um long.

All figures below come from the four-lane placement of the current flow, whose stages up to placement
were copied into this run's build folder. Run ``m4`` is the four-lane build of the current flow (final
layout copied before any change). Runs ``trunk1`` to ``trunk3`` restart from its placement with the drawn
trunks. Insertion, skew, resistance and wire delay come from ``make clock-report`` (with the trunk table
that the report now prints) on the extracted final layout.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - ``m4``
     - current flow, trunks left to the router and held to Metal5 with ``set_net_routing``
     - 0 router violations, the trunk stages jog through Metal4 (8 to 45 cuts a stage)
   * - ``trunk1``
     - stages drawn on one track per clock, trunk cells fixed on their row
     - stopped after routing: 77 Metal5 shorts between stages of the same clock
   * - ``trunk2``
     - a track per stage, all trunk cells of ``clk_bank`` and ``clk_list`` moved 30 and 60 um east
     - stopped in the clock tree stage: a root pad of ``clk_list`` moved the arrival by -0.011 ns, because
       its gate then drove 60 um to the moved gate buffer
   * - ``trunk3``
     - as ``trunk2``, with the gate buffer and root inverter left beside their gate
     - 0 router violations, 0 unrouted nets in every round, the stage wiring of ``7_eco`` equal to that of
       ``5_route``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``m4``
     - ``trunk3``
   * - Stage resistance fast / bank / list, slow (sum of extracted resistors)
     - 11,503 / 11,059 / 8,655 ohm
     - 8,042 / 8,123 / 5,886 ohm
   * - Stage capacitance fast / bank / list, slow
     - 1.323 / 1.351 / 1.020 pF
     - 1.571 / 1.549 / 1.190 pF
   * - Cuts in a stage
     - 8 to 45
     - 8 or 12
   * - Arrival at the tap inverter outputs, ``clk_fast``, slow
     - 1.697 to 1.820 ns
     - 1.525 to 1.550 ns
   * - Arrival at the tap inverter outputs, ``clk_bank``, slow
     - 1.669 to 1.760 ns
     - 1.491 to 1.533 ns
   * - Insertion fast / bank / list, slow (limit 3.0 ns, target 2.6)
     - 2.843 / 2.727 / 2.614 ns
     - 2.724 / 2.707 / 2.663 ns
   * - Insertion fast / bank / list, fast corner
     - 1.494 / 1.401 / 1.338 ns
     - 1.334 / 1.308 / 1.284 ns
   * - Skew fast / bank / list, slow (limit 0.6 ns)
     - 0.275 / 0.329 / 0.085 ns
     - 0.218 / 0.293 / 0.149 ns
   * - Skew fast / bank / list, fast corner
     - 0.155 / 0.140 / 0.032 ns
     - 0.124 / 0.129 / 0.057 ns
   * - Worst ratio-path skew, slow / fast (limit 0.6 ns)
     - 0.257 / 0.154 ns
     - 0.200 / 0.087 ns
   * - Setup, flow's final timing, func slow
     - +0.339 ns
     - +0.216 ns (``u_clkgen.u_bank_gate.u_cell/GATE``)
   * - Hold, flow's final timing, func / shift fast
     - +0.134 / +0.104 ns
     - +0.104 / +0.134 ns
   * - Router violations, unrouted nets (``make route-check``)
     - 0, 0
     - 0, 0

The stage from the second repeater to the centre shows the change best::

    m4      clk_fast_trunk_centre_2_net   stage  933.5  856.9  76.7  45  1328.5  0.1243  0.171
    trunk3  clk_fast_trunk_centre_2_net   stage  890.8  890.5   0.4  12   632.9  0.1156  0.071

The columns are length, Metal5 length and other length in um, cuts, R in ohm, C in pF and the wire delay
from the driver pin to the latest load pin in ns. Along one path of ``clk_fast`` the stage wires took
0.580 ns on ``m4`` and take 0.347 ns now (the path to taps 0 and 1), and the eight taps of ``clk_fast`` are reached within 25 ps of each
other instead of 123 ps.

What limits the insertion
-------------------------

The trunk now reaches the taps 0.17 to 0.27 ns earlier, but the insertion of ``clk_fast`` fell only by
0.12 ns and that of ``clk_bank`` by 0.02 ns. ``clk_list`` came 0.05 ns later, because its root is padded
to the other two clocks. The rest went into the tap trees and the tap padding. The padding works on
placement estimates and in steps of one ``sg13g2_buf_8`` (0.13 to 0.18 ns), and on ``trunk3`` it gave six of
the eight ``clk_fast`` taps a pad and overshot its target by up to 0.05 ns (clock tree log). The plan's
2.6 ns target is still not met, and the next gain lies in the tap trees and their padding, not in the trunk.

Extraction prices a trunk wire as if it had the default width. The extraction rules of the kit give Metal5
one width (0.2 um) and 0.44 ohm/um, so a stage of 880 um reads 387 ohm of wire however wide it is drawn,
and its two via stacks add 160 ohm. The trunk rule's four-fold width therefore lowers no resistance that the
flow or sign-off sees. Double cuts in the via stacks were not tried.

Checks
------

``signoff run signoff/marmot_fbc.toml --only parasitics,routing,slack,clocks,electrical`` on the final
layout of ``trunk3``, in a folder of its own under the build area::

    PASS  electrical   19 of 19 items passed, 630 s
    PASS  parasitics   3 of 3 items passed, 636 s
    PASS  slack        36 of 36 items passed, 637 s
    PASS  routing      6 of 6 items passed, 907 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       13 of 13 items passed, 1244 s
    figures: wire_length_um=1.0482e+07 period_ns=4.629 setup_slack_ns=0.21728 hold_slack_ns=0.11049

The second note applies to the drawn trunks. While they are held as special wiring, the router keeps the
LEF's spacing to them (0.24 um beside a wide wire), not the trunk rule's 0.42 um.

``make clock-report-demo`` drops the wire of ``clk_fast_trunk_centre_1_net`` from the final DEF and shows that
the clock report then fails on the trunk table. No whole sign-off was run, and DRC, LVS, power and IR drop
were not checked on this layout. The ``clk_bank`` divider gate's enable now sets the worst setup path of the
flow (+0.216 ns), where the worst gate enable of ``m4`` had +0.474 ns.

The tracks are found anew at routing from the places of the trunk cells and the grid. Where a placement
leaves a stage no free track, ``hold_trunk_wires`` stops the routing stage and names the stage, and the
clock tree stage would then have to place the trunk cells differently.
