Release 2.0
===========

Release 2.0 is the block at four lanes, its planned lane count, in the outline sized from the four-lane
netlist, with the clock trunks drawn by the flow, the gated register groups kept together at placement and
spare cells for metal-only ECOs. Function, interface per lane, clocks, modes and limits are those of release
1.1.1, which stays the previous, three-lane hand-off (commit ``f141a2f``).

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``b3a1b61`` (empty ``build/``,
empty ``HOME``, the lock beside it), called ``rel20`` below. It rebuilt the block from synthesis to GDS and the
views in 79 minutes, ended ``SIGNOFF PASS marmot_fbc: 29 passed`` and passed every own check and demonstration
(``own checks and sign-off: exit 0``; ``runs/excerpts/signoff_release_2.0.txt`` and
``own_checks_release_2.0.txt``). Its routed database is the one of run ``q3`` (the final netlist has the same
checksum), so the clock report, equivalence and floorplan check of ``q3`` hold for it too. ``make
revision-timing``, ``make power-groups`` and ``make gate-duty`` ran on the same build after it.

The records commit ``17bfa89`` adds this record, ``runs/signoff.csv``, the excerpts, the layout picture and the
release documents to ``b3a1b61``; it changes no file that a flow stage reads. ``signoff run
signoff/marmot_fbc.toml --release`` on a clean clone of ``17bfa89``, with the lock beside it and an empty
``HOME``, on the build of ``rel20``, ended ``SIGNOFF PASS marmot_fbc: 30 passed``, the record check included, in
40 minutes (``runs/excerpts/signoff_release_2.0_release.txt``). Release 2.0 is commit ``17bfa89``. ``.ci/run``
on a clean clone of ``b3a1b61`` with an empty ``HOME`` ran ``make ci`` to its last target in 23 minutes 42
seconds while the release run shared the machine, and its log shows no failed step. On a clean clone of
``12081eb``, the README commit after the release, it exited 0 after 25 minutes 13 seconds, with ``make
revision-paths`` beside it for its first minutes.

What changed
------------

* ``LANES`` = 4 in the top and the reference model, with no other RTL change (run record Four-lane synthesis and
  outline). The outline was sized at 62% and 4:1 from the four-lane cells with scan flops and frozen.
* The bench gained two stopped-clock core resets in test mode for two surviving mutants (run record Testbench
  at four lanes). No other bench or model change was needed at four lanes.
* The clock trunk stages are drawn as straight Metal5 wires on tracks of their own and kept out of the
  router's hands (run record Clock trunks drawn).
* Each register-group gate's clock net weighs 4 in global placement, and gate copies serve up to 8 registers
  (run record Gated groups at placement).
* Spare cells, 276 groups of nine cells, are added after global placement (the plan, Spare cells).
* The ECO stage repairs in two more rounds on cell revision 0.1.4 (``3d29b91``, run ``rev`` in the run table).

Before and after
----------------

Release 1.1.1's figures come from run ``rel111`` (``runs/excerpts/*_release_1.1.1.txt``). The column "four
lanes before the layout work" is run ``q1``, the three-lane flow on the four-lane outline (sign-off power and
clock report on its layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (``rel111``)
     - Four lanes before the layout work (``q1``)
     - Release 2.0 (``rel20``)
   * - Lanes, lane rate on ``test=workload``
     - 3, 100
     - 4, 100
     - 4, 100
   * - Synthesized cells, sign-off's count (synthesis report) / flops
     - 77,799 (77,810) / 17,184
     - the netlist of release 2.0
     - 95,222 (95,233) / 21,021
   * - Spare cells
     - none
     - none
     - 2,484 in 276 groups, 41,064 um2
   * - Placed cells / cell area (sign-off)
     - 131,352 / 2,335,824 um2
     - not measured
     - 160,651 / 2,832,077 um2, spares included
   * - Die / core
     - 5,391.20 x 1,361.90 um (7,342,275 um2) / 5,371.20 x 1,341.90 um
     - 5,486.72 x 1,388.36 um (7,617,543 um2) / 5,466.72 x 1,368.36 um
     - as ``q1``
   * - Utilization at the floorplan / final (sign-off)
     - 58.95% (of the outline frozen at 62%) / 67.98%
     - 61.92% / not measured
     - 61.92% / 72.13%
   * - Signal pins, north / south / west
     - 393: 198 / 191 / 4
     - 459: 264 / 191 / 4
     - 459: 264 / 191 / 4
   * - Power on ``test=workload`` (goal 200 mW, then 220 mW)
     - 165.129 mW
     - 205.817 mW
     - 182.946 mW
   * - Registers / clock network / macros / combinational
     - 37.136 / 67.338 / 49.483 / 11.173 mW
     - 45.779 / 88.398 / 57.524 / 14.116 mW
     - 45.836 / 65.750 / 57.523 / 13.837 mW
   * - Lanes together / bank pipelines / clock trunks and shared tree / top-level repair buffers
     - 62.676 (20.9 a lane) / 15.743 / 19.226 / 7.549 mW
     - not measured
     - 68.518 (17.1 a lane) / 15.771 / 19.671 / 9.672 mW
   * - Register-group gates / copies / leaf buffers
     - 450 / 3,757 / 4,463
     - 559 / 5,225 / 5,963
     - 559 / 3,541 / 4,100
   * - Insertion fast / bank / list, slow corner (limit 3.0 ns, target 2.6 ns)
     - 2.807 / 2.918 / 2.680 ns
     - 2.843 / 2.727 / 2.614 ns
     - 2.664 / 2.767 / 2.619 ns
   * - Insertion, fast corner
     - 1.435 / 1.485 / 1.355 ns
     - 1.494 / 1.401 / 1.338 ns
     - 1.288 / 1.330 / 1.279 ns
   * - Skew within fast / bank / list, slow; fast corner (limit 0.6 ns)
     - 0.184 / 0.340 / 0.044; 0.114 / 0.162 / 0.042 ns
     - 0.275 / 0.329 / 0.085; 0.155 / 0.140 / 0.032 ns
     - 0.145 / 0.387 / 0.063; 0.074 / 0.173 / 0.036 ns
   * - Worst ratio-path skew, slow / fast (limit 0.6 ns)
     - 0.253 / 0.153 ns
     - 0.257 / 0.154 ns
     - 0.191 / 0.085 ns (``clk_bank`` to ``clk_fast``, ``clk_fast`` to ``clk_bank``)
   * - Trunk stage wire resistance fast / bank / list, slow (sum of extracted resistors)
     - not reported
     - 11,503 / 11,059 / 8,655 ohm (run ``m4``, the same layout)
     - 8,057 / 8,123 / 5,870 ohm
   * - Arrival at the tap inverter outputs, ``clk_fast``, slow
     - not reported
     - 1.697 to 1.820 ns (run ``m4``)
     - 1.551 to 1.627 ns
   * - Clock gate enable setup / hold, slow
     - +0.138 / +0.722 ns
     - +0.474 / +0.664 ns
     - +0.506 / +0.657 ns
   * - Setup, worst, sign-off, func slow / shift slow
     - +0.172 / +25.897 ns
     - not measured
     - +0.178 / +26.236 ns
   * - Hold, worst, sign-off, func fast / shift fast
     - +0.132 / +0.135 ns
     - not measured
     - +0.131 / +0.143 ns
   * - Recovery / removal, flow's final timing, slow / fast
     - +0.441 / +0.143 ns
     - +0.806 / +0.155 ns
     - +0.849 / +0.132 ns
   * - Static IR drop
     - 0.107% (1.28 mV)
     - 0.119% (1.43 mV)
     - 0.119% (1.43 mV)
   * - Mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 99.8% / 99.2%
     - 27 of 30 / 18 of 20; 99.8% / 99.2%
     - 29 of 30 / 18 of 20; 99.8% / 99.2%
   * - Cell revision 0.1.4 (analysis): setup func slow; hold func / shift fast; removal fast
     - -0.143; -0.034 / -0.034; -0.003 ns
     - -0.060; -0.105 / -0.084; +0.005 ns
     - -0.119; +0.031 / +0.106; +0.093 ns

The ``q1`` power and IR figures come from a sign-off run of its layout that was stopped before its end and a
second one with the remaining checks (``so_q1`` and ``so_q1b`` under the build area); its other columns come
from ``make clock-report``, the flow's final timing and ``make revision-timing`` on its build.

Reading the table
-----------------

Four lanes cost 17.8 mW over release 1.1.1, well within the job's goal of 220 mW (55 mW a lane). A lane now
draws 17.1 mW against 20.9 mW at three lanes, because its gated groups sit together and need fewer copies.
Kept together at placement, the groups need 3,541 copies against 5,225 on the four-lane placement of the old
flow, and the clock network draws 65.8 mW against 88.4 mW there and 67.3 mW at three lanes. The macros draw
8.0 mW more, as the banks take more updates on the four-lane workload.

Insertion fell on every clock although the block is 95 um longer. On one placement the drawn trunks reached
the taps of ``clk_fast`` 0.17 to 0.27 ns earlier than the routed ones (run record Clock trunks drawn), and on
the release layout they reach them at 1.551 to 1.627 ns against 1.697 to 1.820 ns on ``q1``. Their stages carry
about 30% less resistance, since a stage now has 8 or 12 cuts instead of up to 45. The plan's 2.6 ns target
is still missed on all three clocks, by 0.064, 0.167 and 0.019 ns: the tap trees and their padding, not the
trunks, now set the insertion (run record Clock trunks drawn). ``clk_bank``'s skew (0.387 ns) is over the
0.3 ns target and within the 0.6 ns limit.

On cell revision 0.1.4 the two ECO rounds on that revision bring hold, recovery and removal within their
limits at both corners. Setup still misses by 0.119 ns on the path from the ``lane_valid[2]`` port to
``g_lane[2].u_lane.accepted_count[0]`` (``runs/excerpts/revision_timing_release_2.0.txt``). ``make
revision-paths`` on the same build finds three ``clk_fast`` endpoints that miss on revision 0.1.4, all on paths
from ports, and nothing else in either mode at either corner (``runs/excerpts/revision_paths_release_2.0.txt``).
The input budget counts from the mean clock arrival, and this register's clock comes 0.29 ns before that mean
on revision 0.1.3 (2.309 against 2.598 ns) and 0.54 ns before it on revision 0.1.4 (2.129 against 2.665 ns),
where the tree's cells are faster into their loads. The data path itself grows by only 0.037 ns, so the repair
could not mend it; a later clock for the port registers would. The block is signed off on revision 0.1.3.

Not checked
-----------

* Clock power at the gate-copy level was not split further than ``make power-groups`` gives it.
