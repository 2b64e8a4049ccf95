Run table
==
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
   * - ``phys`` (3 lanes, second pass)
     - RTL of ``7e91855``, layout scripts of this change, tree script of ``db2d654``
     - routed GDS and ECO
     - +0.037 / +0.579 / +1.340 / +7.961
     - 0.00
     - +0.113 (fast), +0.414 (slow)
     - none over capacity
     - 0
     - 105,583 synthesized, 129,699 final, 2.13 mm2 of cells
     - 62% floorplan, 65% final
   * - ``clock2/run2`` (3 lanes)
     - clock scripts of ``14b450e`` on the placement of ``build/clock``
     - clock tree
     - -0.223 / +0.241 / +1.094 / +7.251 (divider gate enables)
     - -1.3
     - -0.72 (scan link)
     - not routed
     - not routed
     - not counted
     - 64.6% after the tree
   * - ``build/marmot_fbc`` (3 lanes, matched trunks)
     - ``82aaf99``
     - detailed route
     - -0.242 / +0.428 / +1.027 / +8.056 (global route)
     - 
     - +0.435 slow, +0.152 fast (global route)
     - none over real capacity
     - 0
     - 105,405 synthesized
     - 62% floorplan, 65% after the tree
   * - ``build/marmot_fbc`` (first whole sign-off)
     - ``7061efb``, ECO of that commit
     - routed GDS, ECO, whole sign-off
     - sign-off: setup -0.059 (func, slow)
     - 
     - sign-off: -0.493 (shift), -0.040 (func, fast)
     - none over real capacity
     - 0 (sign-off drc and routing pass)
     - 105,402 synthesized, 129,433 placed
     - 64.9% final
   * - ``build/run_b`` (tree and stitch fixes)
     - RTL of ``880bd92``, flow of ``4246b1b``
     - routed GDS, ECO
     - -1.118 at the tree (divider gate enables); ECO +0.035 / +0.331 / +1.166 / +7.839
     - 
     - shift mode closed by the ECO (-0.220 before)
     - none over real capacity
     - 0
     - not counted
     - not counted
   * - ``build/run_c``
     - RTL of ``49c6434``, flow of ``00fb5d5``
     - routed GDS, ECO, whole sign-off
     - -0.020 / +0.448 / +0.795 / +8.000 (global route); sign-off setup -0.093, recovery -0.066
     - 
     - sign-off: -0.035 (shift, fast)
     - none over real capacity
     - 0 (sign-off drc and routing pass)
     - 104,844 synthesized, 130,866 placed
     - 65.2% final
   * - ``build/run_d``, and the release run (clean clone)
     - RTL of ``49c6434``, flow of ``2581a47``; release run on ``fda5453``, same layout
     - routed GDS, ECO, whole sign-off
     - -0.014 after the ECO (flow); sign-off setup -0.104, recovery -0.066
     - 
     - closed in both modes at sign-off
     - none over real capacity
     - 0
     - see the release run
     - see the release run
   * - ``build/run_base`` (sign-off's slack check on the release layout)
     - layout of ``fda5453``
     - sign-off slack only
     - sign-off setup -0.104, recovery -0.066; the flow with sign-off's library and extraction -0.105
     - 
     - +0.019 (sign-off)
     - 
     - 
     - 
     - 
   * - ``build/run_e``
     - RTL of ``49c6434``, flow of ``d3278d7`` (sign-off's corners and extraction, gated branches balanced)
     - routed GDS, ECO, sign-off slack, electrical, clocks
     - flow +0.044 (slow, func); sign-off +0.043, recovery +0.293
     - 0
     - +0.131 flow, +0.136 sign-off (fast, func)
     - none over capacity
     - 0
     - 
     - 
   * - ``build/run_f``
     - RTL with the reset pipeline and read fixes (``a5c5915`` less the clock fix), flow of ``80cecd8``
     - routed GDS, ECO, whole sign-off
     - flow +0.042; sign-off +0.042, recovery +0.278; clock slew 431.6 ps on 5 pins (failed)
     - 0
     - +0.129 sign-off (fast, func)
     - none over capacity
     - 0 (sign-off drc and routing pass)
     - 105,240 synthesized
     - 62.15% floorplan
   * - ``build/run_g``
     - flow of ``a5c5915`` (far registers of a tree-less gate buffered)
     - routed GDS, ECO, sign-off slack, electrical, clocks
     - flow +0.058; sign-off +0.094; port skew 0.561 ns at 3 registers (failed)
     - 0
     - +0.127 sign-off
     - none over capacity
     - 0
     - 
     - 
   * - Release 1.0 (clean clone of ``265bc66``)
     - flow of ``265bc66``
     - routed GDS, ECO, views, whole sign-off (``--record``), own checks
     - flow +0.112; sign-off +0.112, recovery +0.410
     - 0
     - +0.129 sign-off (fast, func)
     - none over capacity
     - 0 (sign-off drc, lvs and routing pass)
     - 105,239 synthesized, 131,449 after the ECO
     - 62.15% floorplan
   * - Cell revision 0.1.4 (copy of release 1.0's ``7_eco``)
     - scripts of ``a7e2d25``, final timing with ``LIBERTY_REVISION=0.1.4``
     - timing analysis only (run record Cell Liberty revision 0.1.4 on the release layout)
     - -0.222 (slow, func); +0.112 on 0.1.3
     - 
     - -0.094 (fast, func), -0.031 (fast, shift)
     - 
     - 
     - 
     - 
   * - Views of 1.0.1 (release 1.0's ``7_eco``, flow stages not rerun)
     - scripts of ``efd15ca``
     - views, views check and both demonstrations (run record Timing models that bound the block)
     - models within 0.0001 ns of flat port slack at both corners
     - 
     - 
     - 
     - 
     - 
     - 
   * - Release 1.0.1 (clean clone of ``60c5a80``)
     - flow of ``60c5a80``, the same layout as release 1.0
     - routed GDS, ECO, views, whole sign-off (``--release``), own checks
     - flow +0.112; sign-off +0.112, recovery +0.410
     - 0
     - +0.129 sign-off (fast, func)
     - none over capacity
     - 0 (sign-off drc, lvs and routing pass)
     - 105,239 synthesized
     - 62.15% floorplan
   * - ``exp_g1`` (gated RTL, first tree for the gates)
     - flow of ``570a08d``
     - routed GDS, ECO; sign-off power only
     - list divider gate enable -0.197 (clock report)
     - 
     - 
     - 
     - 
     - 77,810 synthesized, 453 clock gates
     - 58.95% floorplan (frozen outline)
   * - ``exp_c1``, ``exp_c2`` (wider trunk; ``exp_c2`` with gate copies)
     - flows before ``943c6a0``, and ``943c6a0``
     - routed GDS, ECO; ``exp_c2`` sign-off equiv, rtl, electrical, slack, gatesim
     - enable -0.004 (``exp_c1``), +0.062 (``exp_c2``); ``exp_c2`` electrical failed on ``scan_out[1]``
     - 
     - 
     - 
     - 
     - 77,810 synthesized
     - 58.95% floorplan (frozen outline)
   * - ``run1``
     - flow of ``89a9505``
     - routed GDS, ECO, clock report, equivalence; then whole sign-off (``--record``) and own checks on a
       clean clone of ``811c945`` (run ``rel11``, the same layout): SIGNOFF PASS, 29 checks
     - +0.071 / +0.420 / +0.461 / +7.836; sign-off +0.071
     - 0
     - +0.133 (fast, func); sign-off +0.119
     - 416 gcell edges over the adjusted capacity, all with free tracks
     - 0 (sign-off drc, lvs and routing pass on ``rel11``)
     - 77,799 synthesized (sign-off's count), 129,796 placed
     - 58.95% floorplan (frozen outline)
   * - ``t2``
     - ``run1``'s placement, trunk of ``6dc1f49``
     - routed GDS, ECO, clock report
     - -0.074 (list divider gate enable) / +0.307 / +0.520 / +7.787
     - 
     - +0.121 (fast, func)
     - 
     - 0
     - 
     - 
   * - ``t3``
     - flow of ``c20b1f9``
     - routed GDS, ECO, clock report, sign-off electrical and slack, equivalence, revision 0.1.4 timing
     - +0.135 / +0.175 / +1.102 / +8.155 (final timing's worst +0.175)
     - 0
     - +0.113 (fast, func)
     - 416 gcell edges over the adjusted capacity, all with free tracks
     - 0
     - 77,810 synthesized
     - 58.95% floorplan (frozen outline)
   * - Cell revision 0.1.4 (``t3``'s ``7_eco``)
     - ``make revision-timing`` of ``c20b1f9``
     - timing analysis only
     - -0.287 (slow, func); recovery +0.156
     - 
     - -0.140 (fast, func), -0.099 (fast, shift); removal +0.020
     - 
     - 
     - 
     - 
   * - Release 1.1 (clean clone of ``be04e9e``, run ``rel11b``)
     - flow of ``be04e9e``; final DEF equal to ``t3``'s
     - routed GDS, ECO, views, whole sign-off (``--record``), own checks
     - flow as ``t3``; sign-off +0.170 (slow, func)
     - 0
     - sign-off +0.131 (fast, func)
     - as ``t3``
     - 0 (sign-off drc, lvs and routing pass)
     - 77,799 synthesized (sign-off's count), 127,207 placed
     - 58.95% floorplan (frozen outline)
   * - ``x1c`` (clusters of 100 um, two-cell gated branches, trunks held to Metal5; run record Insertion within
       the limit)
     - flow of ``d3ebb96`` on ``t3``'s placement
     - routed GDS, ECO, clock report
     - +0.228 / +0.481 / +1.229 / +8.122 (after ECO)
     - 0
     - 
     - 
     - 0
     - 77,810 synthesized
     - 58.95% floorplan (frozen outline)
   * - Release 1.1.1 (clean clone of ``d3ebb96``, run ``rel111``)
     - flow of ``d3ebb96``; routed database equal to ``x1d``'s
     - routed GDS, ECO, views, whole sign-off (``--record``), own checks, revision 0.1.4 timing
     - flow +0.138 (a gate enable, slow, func); sign-off +0.172 (slow, func)
     - 0
     - sign-off +0.132 (fast, func); flow +0.133
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 77,799 synthesized (sign-off's count), 131,352 placed
     - 58.95% floorplan (frozen outline)
   * - ``q1`` (4 lanes; run record Four-lane synthesis and outline)
     - RTL of ``65ff8bf``, flow of ``d80260b``
     - routed GDS and ECO, floorplan check
     - flow +0.339 (slow, func, a lane skid register)
     - 0
     - +0.134 (fast, func), +0.104 (fast, shift)
     - none over capacity
     - 0
     - 95,233 synthesized, 21,021 flops
     - 61.92% floorplan (four-lane outline)
   * - ``spare1`` (4 lanes, spare cells)
     - flow of ``26140a0`` on the four-lane floorplan of ``d80260b``
     - routed GDS, ECO, own checks, early check; sign-off structure, crossings, equiv, rtl, constrained,
       electrical, placement, slack, clocks, routing and gatesim pass (``--only``), sign-off setup +0.151 ns
       (recovery into lane 1's retiming flop, slow), hold +0.129 ns
     - +0.160 / +0.236 / +1.002 / +7.830 after ECO (the same floorplan without spares: +0.338 / +0.356 /
       +0.691 / +7.910)
     - 0
     - +0.128 (fast, func)
     - 80 gcell edges over the adjusted capacity at placement, each with free tracks (88 without spares)
     - 0
     - 137,545 design cells and 2,484 spare cells (41,064 um2) placed
     - 61.92% floorplan (frozen outline)
   * - ``exp1`` (spare groups kept 8 rows off the trunk line)
     - ``spare1``'s flow with that rule added, not committed
     - clock tree
     - +0.178 / +0.504 / +1.106 / +7.559 at the clock tree; mean register arrival 2.513 / 2.494 /
       2.550 ns against 2.488 / 2.488 / 2.455 on ``spare1`` and 2.354 / 2.354 / 2.357 without spares, so the
       rule was dropped
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``trunk3`` (4 lanes, drawn trunks; run record Clock trunks drawn)
     - flow of ``a36d566`` on ``q1``'s placement
     - routed GDS, ECO, clock report; sign-off parasitics, routing, slack, clocks and electrical pass (``--only``)
     - flow +0.216 (slow, func, the bank divider gate's enable)
     - 0
     - +0.104 (fast, func), +0.134 (fast, shift)
     - 
     - 0
     - 95,233 synthesized
     - 61.92% floorplan (frozen outline)
   * - ``grp2`` (4 lanes, gated groups kept together, copies of up to 8; run record Gated groups at placement)
     - flow of ``0e6e4f3`` on the four-lane floorplan of ``d80260b``
     - routed GDS, ECO, clock report, equivalence; sign-off power, slack, clocks and electrical pass
       (``--only``), 182.7 mW
     - flow +0.244 (slow, func)
     - 0
     - +0.127 (fast)
     - 
     - 0
     - 95,233 synthesized
     - 61.92% floorplan (frozen outline)
   * - ``rev`` (ECO rounds on cell revision 0.1.4)
     - flow of ``q1`` with the two revision rounds of ``3d29b91``
     - routed GDS, ECO, revision timing
     - flow +0.284 (slow, func); on revision 0.1.4 -0.064
     - 0
     - +0.135 (fast, func), +0.142 (fast, shift); on revision 0.1.4 -0.057 and +0.127
     - 
     - 0
     - 95,233 synthesized
     - 61.92% floorplan (frozen outline)
   * - ``q3`` (4 lanes, spares, drawn trunks, gated groups, revision rounds)
     - flow of ``b3a1b61`` (the release flow)
     - routed GDS, ECO, route check, clock report, floorplan check, equivalence
     - +0.204 / +0.579 / +0.642 / +8.090 (flow after ECO; worst +0.165 at slow, func)
     - 0
     - +0.132 (fast, func), +0.143 (fast, shift)
     - 
     - 0
     - 95,233 synthesized, 135,971 design cells and 2,484 spare cells placed
     - 61.92% floorplan (frozen outline)
   * - First build of release 2.0 (clean clone of ``b3a1b61``, run ``rel20``; run record Release 2.0)
     - flow of ``b3a1b61``; final netlist equal to ``q3``'s
     - routed GDS, ECO, views, whole sign-off (``--record``), own checks, revision 0.1.4 timing
     - flow +0.165 (slow, func, the ``lane_valid[2]`` input path); sign-off +0.178 (slow, func)
     - 0
     - sign-off +0.131 (fast, func), +0.143 (fast, shift)
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 95,222 synthesized (sign-off's count), 160,651 placed with 2,484 spare cells
     - 61.92% floorplan (frozen four-lane outline), 72.13% final
   * - ``x1`` (revision shift-mode round padding to 0.03 ns)
     - flow of ``fbac9f0`` with that round's margin at 0.03 ns (``b1988af``), from ``rel20``'s ``7_3_revision``
     - the last two ECO rounds, final timing on both revisions
     - +0.313 / +0.580 / +0.666 / +8.090 (flow after ECO; worst +0.273 at slow, func); on revision 0.1.4 -0.009
     - 0
     - +0.132 (fast, func), +0.138 (fast, shift); on revision 0.1.4 +0.031 and +0.078
     - 
     - 
     - 157,093 placed, 6,547 hold buffers (``rel20``: 160,662 and 10,116)
     - 
   * - ``x2`` (revision rounds swapped: shift-mode hold at 0.03 ns first, functional after)
     - flow of ``fbac9f0`` with the two revision rounds swapped, from ``rel20``'s ``7_2_setup``
     - the last three ECO rounds, final timing on both revisions
     - +0.280 / +0.534 / +0.659 / +8.090 (flow after ECO; worst +0.257 at slow, func); on revision 0.1.4 -0.017
     - 0
     - +0.132 (fast, func), +0.140 (fast, shift); on revision 0.1.4 +0.026 and +0.064
     - 
     - 
     - 157,118 placed, 6,571 hold buffers
     - 
   * - Release 2.0 (clean clone of ``6c90aec``, run ``rel20b``; run record Release 2.0)
     - flow of ``6c90aec``; final netlist equal to ``x1``'s
     - routed GDS, ECO, views, whole sign-off (``--record``), own checks, revision 0.1.4 timing and paths
     - flow +0.273 (slow, func, the ``lane_valid[2]`` input path); sign-off +0.287 (slow, func); on revision
       0.1.4 -0.009
     - 0
     - sign-off +0.131 (fast, func), +0.138 (fast, shift)
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 95,222 synthesized (sign-off's count), 157,082 placed with 2,484 spare cells
     - 61.92% floorplan (frozen four-lane outline), 71.78% final
   * - ``rel20br`` (release check of 2.0)
     - clean clone of ``dc82977`` on ``rel20b``'s build
     - ``signoff run --release``: SIGNOFF PASS marmot_fbc, 30 passed
     - sign-off +0.287 (slow, func)
     - 0
     - sign-off +0.131 (fast, func), +0.138 (fast, shift)
     - 
     - 0
     - 95,222 synthesized (sign-off's count)
     - 
   * - ``ci20c`` (CI rehearsal)
     - clean clone of ``6c90aec``, empty ``HOME``, ``.ci/run``
     - ``make ci`` through the ECO stage, route and floorplan checks, equivalence: exit 0 in 25 min 2 s
     - 
     - 
     - 
     - 
     - 
     - final netlist equal to ``rel20b``'s
     - 
   * - ``ci20d`` (CI rehearsal)
     - clean clone of ``84c0d15``, empty ``HOME``, ``.ci/run``, alone on the machine
     - ``make ci`` through the ECO stage, route and floorplan checks, equivalence: exit 0 in 22 min 24 s
     - 
     - 
     - 
     - 
     - 
     - final netlist equal to ``rel20b``'s
     - 
   * - ``m1`` to ``m14`` (metal ECO stage trials, run record Release 2.1)
     - ``flow/metal_eco.tcl`` of its day on a copy of ``rel20b``'s base database
     - metal ECO and its timing; ``m11`` also signed off for equiv, rtl, structure and frozen
     - flow +0.273 (slow, func) in every run that routed
     - 0
     - +0.132 (fast, func)
     - 
     - 0 router violations in every run that routed but ``m5`` (6) and ``m6`` (2,529)
     - release 2.0's cells, 23 to 25 spares rewired
     - 
   * - Release 2.1 (clean clone of ``a95a7ba``, run ``rel21``; run record Release 2.1)
     - flow of ``a95a7ba``; base equal to ``rel20b``'s by checksum
     - base rebuilt, metal-only ECO, views, whole sign-off (``--record``), own checks, revision 0.1.4 timing and
       paths
     - flow +0.273 (slow, func); sign-off +0.287 (slow, func); on revision 0.1.4 -0.009
     - 0
     - sign-off +0.132 (fast, func), +0.138 (fast, shift)
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 95,238 synthesized from release 2.1's RTL (sign-off's count), 157,082 placed, 25 spares in use
     - 61.92% floorplan, 71.78% final, release 2.0's
   * - ``ci21a`` (CI rehearsal)
     - clean clone of ``20e2225``, empty ``HOME``, ``.ci/run``, beside ``rel21``'s sign-off
     - ``make ci`` through the metal ECO, base, route and floorplan checks, equivalence: exit 0 in 25 min 51 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rel21r`` (release check of 2.1)
     - clean clone of ``f9cb503`` on ``rel21``'s build
     - ``signoff run --release``: SIGNOFF PASS marmot_fbc, 31 passed (lock, frozen and record included)
     - sign-off +0.287 (slow, func)
     - 0
     - sign-off +0.132 (fast, func), +0.138 (fast, shift)
     - 
     - 0
     - 95,238 synthesized (sign-off's count)
     - 
   * - ``ci21b`` (CI rehearsal)
     - clean clone of ``f0694e8``, empty ``HOME``, the lock beside it, ``.ci/run``, alone on the machine
     - ``make ci`` through the metal ECO, base, route and floorplan checks, equivalence: exit 0 in 27 min 11 s
     - 
     - 
     - 
     - 
     - 
     - base equal to ``rel20b``'s by checksum
     - 
   * - ``t1`` (release 2.2's first repair with the hold from the window's leave condition)
     - RTL before ``a2db64f``, flow of ``bb784dc``
     - global route, then stopped (run record Release 2.2)
     - -0.622 / +0.107 / +0.796 / +7.512 (global route)
     - 
     - 
     - 
     - 
     - 95,348 synthesized
     - 
   * - ``t2`` (release 2.2's first repair, registered hold)
     - RTL of ``a2db64f``, flow of ``bb784dc``
     - routed GDS, ECO; ``signoff run --only slack,electrical``
     - +0.104 / +0.340 / +0.818 / +7.547 (global route); flow +0.102 (slow, func) after the ECO; sign-off
       +0.127
     - 0
     - flow +0.090 (fast, func); sign-off +0.126
     - 
     - 
     - 
     - 72.2% final
   * - Release 2.2 (clean clone of ``42c9136``, run ``rel22``; run record Release 2.2)
     - flow of ``42c9136``
     - routed GDS, ECO, views, whole sign-off (``--record``, lock beside), own checks, revision 0.1.4 timing
       and paths
     - +0.349 (flow, slow, func); sign-off +0.350; on revision 0.1.4 setup +0.044
     - 0
     - sign-off +0.133 (fast, func), flow +0.138 (fast, shift); on revision 0.1.4 -0.030 (fast, func)
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 95,324 synthesized (sign-off's count)
     - 61.97% floorplan (frozen four-lane outline)
   * - ``ci22`` (CI rehearsal)
     - clean clone of ``22d6411``, empty ``HOME``, the lock beside it, ``.ci/run``, beside ``rel22``'s sign-off
     - ``make ci``: exit 0 in 37 min 13 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rel22r`` (release check of 2.2)
     - clean clone of ``2cd9434`` on ``rel22``'s build
     - ``signoff run --release``: SIGNOFF PASS marmot_fbc: 30 passed
     - sign-off +0.350 (slow, func)
     - 0
     - sign-off +0.133 (fast, func)
     - 
     - 0
     - 95,324 synthesized (sign-off's count)
     - 
   * - ``ci23`` (CI rehearsals of release 2.3, clean clones, empty ``HOME``, the lock beside them)
     - ``44fdb9b``, ``0c4c37a``, ``3b092c5``, ``7e7c41b``
     - ``.ci/run``: stopped at the docutils install (``44fdb9b``), at the design check (14 bench runs,
       ``0c4c37a``), at the floorplan check (62.46%, ``3b092c5``); ``7e7c41b`` stopped by hand after its
       mutants check left survivor 96
     - 
     - 
     - 
     - 
     - 
     - 
     - 62.46% floorplan
   * - Release 2.3 (clean clone of ``42ca481``, run ``rel23``; run record Release 2.3)
     - flow of ``42ca481``
     - routed GDS, ECO, views, whole sign-off (``--record``, lock beside), own checks (scan demonstration
       failed, see ``rel23b``), revision 0.1.4 timing and paths
     - +0.273 (flow, slow, func); sign-off +0.245; on revision 0.1.4 setup -0.089
     - 0
     - sign-off +0.117 (fast, func), flow +0.139 (fast, shift); on revision 0.1.4 +0.014 (fast, func)
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 97,308 synthesized (sign-off's count)
     - 62.46% floorplan, 72.9% final
   * - ``rel23b`` (own checks of release 2.3 again)
     - ``1df6c10`` on ``rel23``'s build
     - every own check and demonstration: exit 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``ci23`` (CI rehearsal of release 2.3's flow commit)
     - clean clone of ``42ca481``, empty ``HOME``, the lock beside it, ``.ci/run``, beside ``rel23``'s layout
     - ``make ci``: exit 0 in 36 min 45 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rel23r`` (release check of 2.3)
     - clean clone of ``f2b72ea`` on ``rel23``'s build
     - ``signoff run --release``: SIGNOFF PASS marmot_fbc: 30 passed
     - sign-off +0.245 (slow, func)
     - 0
     - sign-off +0.117 (fast, func)
     - 
     - 0
     - 97,308 synthesized (sign-off's count)
     - 
   * - Release 2.3.1 (clean clone of ``6e9a13c``, run ``rel231``; run record Release 2.3.1)
     - flow of ``6e9a13c`` (release 2.3's RTL and flow, the bench's neighbour-count trials)
     - routed GDS, ECO, views, whole sign-off (``--record``, lock beside), own checks (exit 0), revision 0.1.4
       timing and paths
     - +0.273 (flow, slow, func); sign-off +0.245; on revision 0.1.4 setup -0.089
     - 0
     - sign-off +0.117 (fast, func), flow +0.139 (fast, shift); on revision 0.1.4 +0.014 (fast, func)
     - 
     - 0 (sign-off drc, lvs and routing pass)
     - 97,308 synthesized (sign-off's count)
     - 62.46% floorplan, 72.9% final
   * - ``ci231`` (CI rehearsal of release 2.3.1's flow commit)
     - clean clone of ``6e9a13c``, empty ``HOME``, the lock beside it, ``.ci/run``, beside ``rel231``
     - ``make ci``: exit 0 in 32 min 26 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rel231r`` (release check of 2.3.1)
     - clean clone of ``984810a`` on ``rel231``'s build
     - ``signoff run --release``: SIGNOFF PASS marmot_fbc: 30 passed
     - sign-off +0.245 (slow, func)
     - 0
     - sign-off +0.117 (fast, func)
     - 
     - 0
     - 97,308 synthesized (sign-off's count)
     - 
   * - ``ci231b`` (CI rehearsal of the commit that names release 2.3.1)
     - clean clone of ``8284d4d``, empty ``HOME``, the lock beside it, ``.ci/run``
     - ``make ci``: exit 0 in 32 min 17 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
