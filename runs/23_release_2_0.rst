Release 2.0
===========

Release 2.0 is the block at four lanes, its planned lane count, in the outline sized from the four-lane
netlist, with the clock trunks drawn by the flow, the gated register groups kept together at placement and
spare cells for metal-only ECOs. Function, interface per lane, clocks, modes and limits are those of release
1.1.1, which stays the previous, three-lane hand-off (commit ``f141a2f``).

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``6c90aec`` (empty ``build/``,
empty ``HOME``, the lock beside it), called ``rel20b`` below. It rebuilt the block from synthesis to GDS and the
views in 72 minutes, ended ``SIGNOFF PASS marmot_fbc: 29 passed`` and passed every own check and demonstration
(``own checks and sign-off: exit 0``; ``runs/excerpts/signoff_release_2.0.txt`` and
``own_checks_release_2.0.txt``). ``make revision-timing`` and ``make revision-paths`` ran on the same build beside
its sign-off, and ``make power-groups``, ``make gate-duty`` and ``make layout-picture`` after it. The records
commit adds this record, ``runs/signoff.csv``, the excerpts, the layout picture and the release documents to
``6c90aec``; it changes no file that a flow stage reads. ``signoff run signoff/marmot_fbc.toml -j 6 --release``
on a clean clone of the records commit ``dc82977``, with the lock beside it and an empty ``HOME``, on the build of
``rel20b`` (run ``rel20br``), ended ``SIGNOFF PASS marmot_fbc: 30 passed``, the record check included, in 37
minutes (``runs/excerpts/signoff_release_2.0_release.txt``). Release 2.0 is commit ``dc82977``. ``.ci/run`` on a
clean clone of ``6c90aec`` with an empty ``HOME`` (rehearsal ``ci20c``) exited 0 after 25 minutes 2 seconds,
with the ``--release`` run beside it for its last 16 minutes; its final netlist has the checksum of ``rel20b``'s,
and it left 7.9 GB in ``build/``.

The first build
---------------

The first build of release 2.0 was run ``rel20``: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``b3a1b61``, 79 minutes, ``SIGNOFF PASS marmot_fbc: 29 passed``, every own check passed; ``signoff run
--release`` on a clean clone of its records commit ``17bfa89`` ended ``SIGNOFF PASS marmot_fbc: 30 passed``. Its
CI run stopped after 1,369 s in the ECO stage with ``no space left on device``: the machine's disk was full of
earlier builds, while a clean ``make ci`` writes 8.0 GB. That build therefore never became the release. The
earlier builds were removed, ``.ci/run`` now reads the free space first and stops with its figure below 12 GB
(``6c90aec``), and before the release was built again the revision's shift-mode ECO round was changed
(``b1988af``, section Cell revision 0.1.4 below). ``rel20b`` differs from ``rel20`` only from the round
``7_4_revision_shift`` on: its ``7_3_revision`` netlist has the same checksum, and its final netlist equals that
of run ``x1``.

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
* The ECO stage repairs in two more rounds on cell revision 0.1.4 (``3d29b91``, run ``rev`` in the run table),
  and the second of them, shift-mode hold, pads to 0.03 ns instead of 0.1 ns (``b1988af``).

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
     - Release 2.0 (``rel20b``)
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
     - 157,082 / 2,806,156 um2, spares included
   * - Die / core
     - 5,391.20 x 1,361.90 um (7,342,275 um2) / 5,371.20 x 1,341.90 um
     - 5,486.72 x 1,388.36 um (7,617,543 um2) / 5,466.72 x 1,368.36 um
     - as ``q1``
   * - Utilization at the floorplan / final (sign-off)
     - 58.95% (of the outline frozen at 62%) / 67.98%
     - 61.92% / not measured
     - 61.92% / 71.78%
   * - Signal pins, north / south / west
     - 393: 198 / 191 / 4
     - 459: 264 / 191 / 4
     - 459: 264 / 191 / 4
   * - Power on ``test=workload`` (goal 200 mW, then 220 mW)
     - 165.129 mW
     - 205.817 mW
     - 182.808 mW
   * - Registers / clock network / macros / combinational
     - 37.136 / 67.338 / 49.483 / 11.173 mW
     - 45.779 / 88.398 / 57.524 / 14.116 mW
     - 45.836 / 65.732 / 57.523 / 13.717 mW
   * - Lanes together / bank pipelines / clock trunks and shared tree / top-level repair buffers
     - 62.676 (20.9 a lane) / 15.743 / 19.226 / 7.549 mW
     - not measured
     - 68.507 (17.1 a lane) / 15.767 / 19.667 / 9.553 mW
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
     - +0.287 / +26.236 ns
   * - Hold, worst, sign-off, func fast / shift fast
     - +0.132 / +0.135 ns
     - not measured
     - +0.131 / +0.138 ns
   * - Recovery / removal, flow's final timing, slow / fast
     - +0.441 / +0.143 ns
     - +0.806 / +0.155 ns
     - +0.851 / +0.132 ns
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
     - -0.009; +0.031 / +0.078; +0.093 ns

The ``q1`` power and IR figures come from a sign-off run of its layout that was stopped before its end and a
second one with the remaining checks (``so_q1`` and ``so_q1b`` under the build area); its other columns come
from ``make clock-report``, the flow's final timing and ``make revision-timing`` on its build.

Reading the table
-----------------

Four lanes cost 17.7 mW over release 1.1.1, well within the goal of 220 mW (55 mW a lane). A lane now
draws 17.1 mW against 20.9 mW at three lanes, because its gated groups sit together and need fewer copies.
Kept together at placement, the groups need 3,541 copies against 5,225 on the four-lane placement of the old
flow, and the clock network draws 65.7 mW against 88.4 mW there and 67.3 mW at three lanes. The macros draw
8.0 mW more, as the banks take more updates on the four-lane workload.

Insertion fell on every clock although the block is 95 um longer. On one placement the drawn trunks reached
the taps of ``clk_fast`` 0.17 to 0.27 ns earlier than the routed ones (run record Clock trunks drawn), and on
the release layout they reach them at 1.551 to 1.627 ns against 1.697 to 1.820 ns on ``q1``. Their stages carry
about 30% less resistance, since a stage now has 8 or 12 cuts instead of up to 45. The plan's 2.6 ns target
is still missed on all three clocks, by 0.064, 0.167 and 0.019 ns: the tap trees and their padding, not the
trunks, now set the insertion (run record Clock trunks drawn). ``clk_bank``'s skew (0.387 ns) is over the
0.3 ns target and within the 0.6 ns limit.

Cell revision 0.1.4
-------------------

On ``rel20`` the two ECO rounds on revision 0.1.4 brought hold, recovery and removal within their limits at
both corners there, and setup missed by 0.119 ns on the path from the ``lane_valid[2]`` port to
``g_lane[2].u_lane.accepted_count[0]``. ``make revision-paths`` found three ``clk_fast`` endpoints that miss on
0.1.4, all on paths from ports. The path ended in three ``sg13g2_buf_1`` hold buffers (0.33 ns at slow) that the
round ``7_4_revision_shift`` had put there: a shift-mode session times the functional D pins for hold, since
the scan flop's Liberty checks D whatever its SCE, but it cannot see functional setup. At a margin of 0.1 ns
that round padded 3,635 ends. Three ECO orders were tried, each from ``rel20``'s databases, with the flow's
final timing read on both revisions:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Run
     - Setup func slow, 0.1.4 / 0.1.3 (flow)
     - Hold func / shift fast, 0.1.4
     - Hold buffers in the final layout
   * - Functional round, then shift-mode hold at 0.1 ns (the first build)
     - ``rel20``
     - -0.119 / +0.165 ns
     - +0.031 / +0.106 ns
     - 10,116
   * - Shift-mode hold at 0.03 ns first, then the functional round
     - ``x2``
     - -0.017 / +0.257 ns (a lane skid entry)
     - +0.026 / +0.064 ns
     - 6,571
   * - Functional round, then shift-mode hold at 0.03 ns (the release)
     - ``x1``, ``rel20b``
     - -0.009 / +0.273 ns
     - +0.031 / +0.078 ns
     - 6,547

The release keeps the third, the smallest change to the flow, with the best figures on both revisions. At
0.03 ns the shift-mode round pads 56 ends, yet still puts two buffers on the ``lane_valid[2]`` path, whose
shift-mode hold on 0.1.4 lay under 0.03 ns. In the second attempt the functional round after the shift-mode
round could not mend setup either, because the same lane inputs carry hold buffers that the functional mode
needs at the fast corner (one of them on the ``lane_valid[0]`` port net).

What is left is the port budget on 0.1.4 (``runs/excerpts/revision_paths_release_2.0.txt``). The path report
times the reference register's clock late (2.598 ns on 0.1.3, derated) and this register's early (2.308 ns);
without the 5% derates both lie near the mean arrival of 2.460 ns, and sign-off's port-skew check puts every
port register of ``clk_fast`` within 0.06 ns of it. On 0.1.4 the capture clock arrives 0.179 ns earlier and the
reference 0.067 ns later, because that revision gives input capacitance as a range that the timer takes at the
top for late and at the bottom for early arrivals (integration notes, Cell library revision); the data path
grows by 0.035 ns. ``make revision-paths`` on ``rel20b`` finds two ``clk_fast`` endpoints from ports that miss
on 0.1.4, by 0.011 ns at worst in its session, and nothing else in either mode at either corner. A
shift-mode round that could see functional setup (both modes in one session, which the router's timer
offers as scenes) or a later clock on the lane input registers are the next steps; neither was tried. The
block is signed off on revision 0.1.3, and ``signoff/pending`` holds the target with these figures.

Not checked
-----------

* Clock power at the gate-copy level was not split further than ``make power-groups`` gives it.
