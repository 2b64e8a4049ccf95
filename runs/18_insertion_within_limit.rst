Insertion within the limit
==========================

Release 1.1 was handed over with its insertion over the specification's 3.0 ns limit: 3.327 / 3.258 /
3.227 ns on clk_fast / clk_bank / clk_list at the slow corner (``make clock-report`` on run ``t3``, whose
final DEF is the release's). This record diagnoses the cause on that layout, gives the runs that followed on
its placement, and ends with the release that brings all three clocks under the limit. Unless a row says the
clock tree log, insertion, skew and enable slack come from ``make clock-report`` on the routed, extracted
layout at the slow corner; the clock tree log and the branch figures below use placement estimates and read
lower.

Every run below starts from the synthesis, floorplan and placement of ``t3`` (the flow of ``c20b1f9``, whose
stages up to placement the later commits leave as they are) and reruns the stages from the clock tree on.
The runs used the build folders ``x1``, ``x2`` and ``x3`` under the project's build area, one after another;
the letter after a run's name gives its order in its folder.

Diagnosis
---------

**The latest gated branch of each tap sets the tree.** The tap trees balance every register of a tap to its
latest one, the time behind each gate included, and the taps are then padded to the latest tap of their
clock. A session script over ``t3``'s clock tree database (not in the repository) timed, for each of the 892
gates and copies, the latest of its registers against the gate's own clock pin:

::

    t3 (copies for every 24 registers, the tree builder's subtree below each)
    branch max 0.837  regs 22  g_lane[2].u_lane.u_gate_final.u_cell_copy1
    branch max 0.834  regs 13  g_lane[0].u_lane.u_window.g_cell[15].u_gate_data.u_cell_copy2
    branch max 0.808  regs 13  g_lane[0].u_lane.u_window.g_cell[10].u_gate_data.u_cell_copy2
    gates 892 mean branch 0.640

The longest branches belong to groups whose registers lie far apart, the lane's decide and final registers and
the window entries' data, where a cluster of 24 by count alone spans several hundred microns. The tap tree
clocks those gates early (their clock pins at 2.02 ns against 2.33 ns for a gate with a 0.68 ns branch), but
no tap can clock a gate earlier than its trunk and its first levels allow, so the latest branch sets each
tap's arrival and, through the padding, the clock's.

**The trunks weave.** In the clock report's extracted SPEF, summed by a session script that is not in the
repository, a trunk stage of 825 um carries about 1,300 ohm (``clk_fast_trunk_centre_1_net``
on ``t3``: 0.122 pF, 1,309 ohm), where 825 um of Metal5 at four times the width would have about 110 ohm. Its
Metal5 wire jogs through Metal4 about every 37 um, at the rail via stacks under the TopMetal1 straps, and each
jog adds two cuts of 20 ohm (the kit's Via4 resistance). The three trunks together carried 37.3 kohm on
``t3``. From the gate buffer to the tap the trunk took 1.26 ns of the latest register's 3.01 ns (early
derate).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Gates and copies
     - clk_fast mean, tree log
     - Insertion fast / bank / list
     - Skew fast / bank / list
   * - ``t3`` (release 1.1)
     - copies for every 24 registers, tree builder's subtrees
     - 892
     - 2.803 ns
     - 3.327 / 3.258 / 3.227 ns
     - 0.286 / 0.396 / 0.068 ns
   * - ``x1a``
     - as ``t3``, but one ``sg13g2_buf_8`` for every up to 8 registers of a gate, driven by the gate, in place
       of the subtrees
     - 892
     - 2.889 ns
     - not routed
     -
   * - ``x2a``
     - as ``x1a`` with ``sg13g2_buf_4`` leaves
     - 892
     - 2.864 ns
     - not routed
     -
   * - ``x1b``
     - as ``x1a``, and a copy's cluster also cut to at most 100 um wide plus high; trunk nets held to Metal5
       from the clock tree stage
     - 4,207
     - 2.519 ns
     - 2.784 / 2.927 / 2.700 ns
     - 0.179 / 0.354 / 0.068 ns
   * - ``x2b``
     - as ``x1b`` with clusters of at most 200 um
     - 2,370
     - 2.684 ns
     - not routed
     -
   * - ``x3a``
     - clusters of 100 um with the tree builder's subtrees
     - 4,207
     - stopped: the subtree step took 49 GB and was ended by the kernel for want of memory
     -
     -
   * - ``x2c``
     - as ``x1b``, trunk nets left to Metal4 and Metal5
     - 4,207
     - 2.519 ns
     - 2.877 / 3.109 / 2.905 ns
     - 0.205 / 0.397 / 0.074 ns
   * - ``x1c``
     - as ``x2c``, trunk stages held to Metal5 and to 1.1 times their straight length before global routing
       (``flow/route.tcl``)
     - 4,207
     - 2.519 ns
     - 2.807 / 2.918 / 2.680 ns
     - 0.184 / 0.340 / 0.044 ns
   * - ``x1d``
     - as ``x1c``, and the trunk nets routed first (``detailed_route -first_nets``)
     - 4,207
     - 
     - the routed database came out byte for byte as ``x1c``'s, so the option was dropped
     -
   * - ``x2d``
     - as ``x1c`` with clusters of at most 60 um
     - 5,999
     - 2.506 ns
     - 2.871 / 2.826 / 2.793 ns
     - 0.248 / 0.307 / 0.134 ns

``x1a`` and ``x2a`` shortened the mean branch (0.640 to 0.556 ns on ``x1a``) but lengthened the longest: a gate
of drive 1 driving three leaf buffers spread over the same few hundred microns took 1.14 ns to its last
register, and every tap followed it. The cut by extent is what moved the insertion; the hand-built leaves keep
the branch at two cells where the tree builder, given 4,207 nets, could not finish. On ``x1b`` the gated
branch of the latest bank register is 0.31 ns (gate 0.175, leaf 0.134 ns at the early derate).

Holding the trunks to Metal5 is kept only in part by the router: 40 of the 44 trunk nets still leave Metal5
somewhere (DRT-9860), but the three trunks' resistance fell from 36.5 kohm on ``x2c`` to 30.4 kohm on
``x1c`` (11% to 21% a clock), and the latest bank register came 0.19 ns earlier. ``x2d`` brought the bank
clock down by another 0.09 ns, but clk_fast 0.06 ns later and 13.6 mW more power (178.9 mW, ``signoff run
--only power,slack`` on ``x2d``) than ``x1e`` (165.3 mW, the same tree, see below), so the release keeps 100 um.

On ``x1c`` the ratio-path skew is at most 0.253 ns at slow and the gate enables have +0.138 ns of setup at
slow (``u_result.u_gate_skid_data.u_cell_copy2``), +1.362 ns at fast.

Folder ``x1`` was then rebuilt by mistake from the clock tree stage on without the Metal5 hold, after the
hold had been taken out of its route script to try the committed form (``x1e``; its final DEF equals that of
``x2e``, the rerun of ``x2c`` below, byte for byte). The following checks ran on ``x1e``, so they stand for
the tree of the release but not for its trunk routes, and the commit that brought the tree (``d3ebb96``)
gives them as ``x1``'s without saying so: ``signoff run --only power,slack,clocks,electrical``
passed all four, with power 165.3 mW, setup +0.144 ns and hold +0.132 ns; ``make equiv-final`` passed once the
gate-copy merge cut large enable cones at their shared nets (commit ``a98aef4``); ``make scan-shift`` shifted
all 16 chains; the divider gates' enables, which review finding R19 watched, had +0.923 ns (bank) and +0.995 ns
(list) at slow, against +0.284 ns on ``t3``. The release run below repeats all of these on the release layout.

What limits the insertion
-------------------------

The 2.6 ns target of the plan is not met. The trunks still jog, and from the pin to a tap they remain the
largest part of the insertion. Two changes that would take the jogs out were not built: wires drawn straight
on Metal5 by script before routing, and a band along the trunks clear of rail via stacks, which would leave
the rails in that band without a feed unless the power grid is redesigned. The gates keep drive 1, which the
kit's only clock gate cells have. Their effect is not known.

The price of the copies is clock power: the clock network draws 67.4 mW on ``x1e`` against 41.7 mW on
release 1.1, because the tap trees now clock 4,207 gates instead of 892. A rerun of the committed clock tree
stage without the Metal5 hold (``x2e``) gave ``x2c``'s insertion to the picosecond, so the tidied script
builds the same tree. The power goal of 200 mW still
holds.

Release 1.1.1
-------------

Commit ``d3ebb96`` carries the tree of ``x1c``. The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean clone of ``d3ebb96`` (empty ``build/``, empty ``HOME``), called ``rel111`` below. It rebuilt the block
from synthesis to GDS and the views; its routed database equals ``x1d``'s (the route DEF's checksum is the
same) and ``make clock-report`` gave ``x1c``'s figures to the picosecond. Sign-off ended ``SIGNOFF PASS
marmot_fbc: 29 passed`` and every own check and demonstration passed (``runs/excerpts/signoff_release_1.1.1.txt``
and ``own_checks_release_1.1.1.txt``). RTL, synthesis, floorplan, placement, pins and grid are release 1.1's.

The records commit ``f141a2f`` adds this record, ``runs/signoff.csv``, the excerpts, the layout picture and the
release documents to ``d3ebb96``, and takes the three insertion rows out of ``signoff/pending``; it changes no
file that a flow stage reads. ``signoff run signoff/marmot_fbc.toml --release`` on a clean clone of ``f141a2f``,
with the lock beside it and an empty ``HOME``, on the build of ``rel111``, ended ``SIGNOFF PASS marmot_fbc: 30
passed``, the record check included (``runs/excerpts/signoff_release_1.1.1_release.txt``). Release 1.1.1 is
commit ``f141a2f``. ``.ci/run`` on a clean clone of ``f141a2f`` with an empty ``HOME`` ran ``make ci`` to its last
target in 18 minutes, and its log shows no failed step (its exit status was not kept).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``rel11b``)
     - Release 1.1.1 (``rel111``)
   * - Power on ``test=workload`` (goal 200 mW)
     - 139.655 mW
     - 165.129 mW
   * - Registers / clock network / macros / combinational
     - 37.157 / 41.742 (7,083 cells) / 49.483 / 11.273 mW
     - 37.136 / 67.338 (10,498 cells) / 49.483 / 11.173 mW
   * - Lanes, three / bank pipelines, eight / clock trunks and shared tree
     - 44.578 / 14.258 / 13.381 mW
     - 62.676 / 15.743 / 19.226 mW
   * - Synthesized cells (sign-off's count) / placed cells
     - 77,799 / 127,207
     - 77,799 / 131,352
   * - Cell area
     - 2,290,078 um2
     - 2,335,824 um2
   * - Gates in the layout
     - 450 group gates and 442 copies
     - 450 group gates and 3,757 copies, 4,463 leaf buffers below them
   * - Insertion fast / bank / list, slow corner (limit 3.0 ns)
     - 3.327 / 3.258 / 3.227 ns, over the limit
     - 2.807 / 2.918 / 2.680 ns
   * - Insertion, fast corner
     - 1.745 / 1.688 / 1.679 ns
     - 1.435 / 1.485 / 1.355 ns
   * - Skew within fast / bank / list, slow / fast (limit 0.6 ns)
     - 0.286 / 0.396 / 0.068 ns; 0.174 / 0.233 / 0.062 ns
     - 0.184 / 0.340 / 0.044 ns; 0.114 / 0.162 / 0.042 ns
   * - Worst ratio-path skew, slow / fast (limit 0.6 ns)
     - 0.278 / 0.198 ns
     - 0.253 / 0.153 ns (``clk_fast`` to ``clk_bank``, ``clk_bank`` to ``clk_fast``)
   * - Clock gate enable setup / hold, slow corner
     - +0.284 / +0.859 ns
     - +0.138 / +0.722 ns (4,209 of 4,210 gates timed; the fast divider gate's enable is a constant)
   * - Divider gates' enable setup, slow (review finding R19)
     - +0.284 ns (bank gate)
     - +0.923 ns (bank gate), +0.995 ns (list gate)
   * - Mean arrival at the registers, ``clk_fast``, slow / fast
     - 3.064 / 1.586 ns
     - 2.588 / 1.304 ns (``hclk`` 0.613 / 0.274 ns)
   * - Setup, worst, slow corner (sign-off), func / shift
     - +0.170 / +25.417 ns
     - +0.172 / +25.897 ns
   * - Hold, worst, fast corner (sign-off), func / shift
     - +0.131 / +0.140 ns
     - +0.132 / +0.135 ns
   * - Static IR drop
     - 0.110% (1.33 mV)
     - 0.107% (1.28 mV)
   * - Mutants, all / control; coverage, lines / branches
     - 27 of 30 / 18 of 20; 99.8% / 99.2%
     - 27 of 30 / 18 of 20 (the same survivors); 99.8% / 99.2%
   * - Cell revision 0.1.4 (analysis): setup func slow; hold func / shift fast; removal fast
     - -0.287; -0.140 / -0.099; +0.020 ns
     - -0.143; -0.034 / -0.034; -0.003 ns

The divider gates' enable slacks of the release row were timed on the release layout's extracted parasitics
with a report to each gate's enable pin, by a session script that is not in the repository (the divider row of release 1.1 is the clock report's worst gate on ``t3``). The worst gate
enable of the release is ``u_result.u_gate_skid_data.u_cell_copy2``, fed from the ``res_ready`` port: a copy's
clock pin comes about 0.6 ns before the mean arrival that the port budget counts from, so the copies beside the
result stage now set the worst setup path of the flow's final timing (+0.138 ns, ``runs/excerpts/
worst_paths_release_1.1.1.txt``). Sign-off's worst setup (+0.172 ns) lies elsewhere.

Sign-off's power check annotated every pin with the workload's toggle rates (``power/unannotated.txt`` of
``rel111`` is empty). The lanes' clock network rose from 18.1 to 36.2 mW and the shared tree from 13.4 to 19.2
mW: the 3,757 copies see every edge of their tap tree, and their leaf buffers every edge that they pass
(``runs/excerpts/power_release_1.1.1.txt``). On cell revision 0.1.4 the release layout misses less than release
1.1 did, but misses still, and the fast corner's removal now misses by 3 ps at ``g_bank[6].u_bank.queue_count[1]``
(``runs/excerpts/revision_timing_release_1.1.1.txt``); the block stays signed off on revision 0.1.3.

The comment above the Metal5 hold in ``flow/route.tcl`` gave its effect on the trunks' resistance as 11 to 18%;
the list trunk fell by 21%, so the range is 11 to 21%. The release commit keeps the old comment; a later commit
corrects it.
