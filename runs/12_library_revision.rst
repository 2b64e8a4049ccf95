Cell Liberty revision 0.1.4 on the release layout
=================================================

Sign-off and the flow time the standard cells with the flow platform's Liberty, revision 0.1.3. The kit ships
revision 0.1.4 of the same cells, and a chip team may time the block with it. This record times the final
layout of release 1.0 (``7_eco`` of ``265bc66``, with the flow's own extracted parasitics, scaled per
corner) on 0.1.4 in both modes and at both corners. The layout was not changed, the SRAM views are the same
files on both revisions, and no figure here is a sign-off figure.

Runs
----

The release build's ``7_eco.odb``, ``7_eco.def`` and ``7_eco_{slow,fast}.spef`` were copied into a build of
their own, and the make targets of commit ``a7e2d25`` ran on them at 4 threads:

::

    make revision-timing revision-paths revision-liberty revision-demo THREADS=4

``revision-timing`` runs the flow's final timing session (the same SPEF, constraints and derates as the
eco target) once per mode and corner with ``LIBERTY_REVISION=0.1.4``. As a baseline, the same four sessions
ran on the copy without ``LIBERTY_REVISION``, and their reports equal the release build's
``7_eco_timing_*`` reports byte for byte, although the release ran at 8 threads. The 0.1.3 column below is
therefore the flow's release figure on the same inputs.

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - 0.1.3 (release flow)
     - 0.1.4
     - Change
   * - Setup, func, slow
     - +0.112 ns
     - **-0.222 ns**
     - -0.334 ns
   * - Recovery, func, slow
     - +0.408 ns
     - +0.209 ns
     - -0.199 ns
   * - Hold, func, slow
     - +0.361 ns
     - +0.187 ns
     - -0.174 ns
   * - Removal, func, slow
     - +0.631 ns
     - +0.417 ns
     - -0.214 ns
   * - Setup, func, fast
     - +1.370 ns
     - +1.084 ns
     - -0.286 ns
   * - Recovery, func, fast
     - +2.870 ns
     - +2.688 ns
     - -0.182 ns
   * - Hold, func, fast
     - +0.123 ns
     - **-0.094 ns**
     - -0.217 ns
   * - Removal, func, fast
     - +0.222 ns
     - +0.008 ns
     - -0.214 ns
   * - Setup, shift, slow
     - +24.410 ns
     - +24.090 ns
     - -0.320 ns
   * - Hold, shift, slow
     - +0.361 ns
     - +0.172 ns
     - -0.189 ns
   * - Setup, shift, fast
     - +27.402 ns
     - +27.260 ns
     - -0.142 ns
   * - Hold, shift, fast
     - +0.137 ns
     - **-0.031 ns**
     - -0.168 ns

The shift mode holds the resets by case analysis, so it has no recovery or removal check. On 0.1.3 no endpoint
fails (counts of ``revision-paths``). On 0.1.4, setup at slow fails at 169 clk_fast endpoints (153 of them on paths from input ports,
-9.808 ns in all) and 2 clk_bank endpoints (-0.135 ns). Hold at fast fails at 318 clk_fast endpoints (316
from input ports, -12.423 ns), 45 clk_bank endpoints (-0.535 ns) and, in the shift mode, 49 scan_clk
endpoints (47 of them on paths from registers, -0.604 ns).

Each script stops on a broken input, and ``make revision-demo`` passes only when
``scripts/revision_paths.tcl`` stops on a path list that names a pin the layout lacks, when
``scripts/compare_paths.py`` stops on a report with one line made unreadable, and when
``scripts/compare_liberty.py`` stops on a DEF with one component removed. By hand, the Liberty comparison
also stopped on a revision that ``flow/libraries.tcl`` does not name, its parser on a truncated Liberty file,
and the path comparison on a missing report.

Worst paths
-----------

``revision-paths`` finds the worst path of each path group on 0.1.4, at the slow corner for setup and
recovery and at the fast one for hold and removal, and times the same pins and edges again on 0.1.3.

.. list-table::
   :header-rows: 1

   * - Group, check, mode, corner
     - Path
     - 0.1.3
     - 0.1.4
   * - clk_fast, setup, func, slow
     - ``lane_valid[2]`` to ``g_lane[2].u_lane.u_skid.entry[0][14]``
     - +0.189 ns
     - -0.222 ns
   * - clk_bank, setup, func, slow
     - ``g_lane[0].u_lane.lane_idle`` to ``u_control.dwell[0]``
     - +0.215 ns
     - -0.126 ns
   * - clk_list, setup, func, slow
     - ``g_lane[0].u_lane.u_cell.entry[0][36]`` to ``u_classify.captured_data[36]``
     - +1.341 ns
     - +1.068 ns
   * - recovery, func, slow
     - ``g_lane[0].u_lane.u_rst_retime.released`` to ``g_lane[0].u_lane.u_cell.valid[0]``
     - +0.408 ns
     - +0.209 ns
   * - clk_fast, hold, func, fast
     - ``lane_data[59]`` to ``g_lane[0].u_lane.u_skid.entry[1][59]``
     - +0.125 ns
     - -0.094 ns
   * - clk_bank, hold, func, fast
     - ``g_lane[0].u_lane.u_row_merge.u_queue.entry[0][16]`` to ``u_hash.g_capture[0].tail_key[8]``
     - +0.223 ns
     - -0.031 ns
   * - removal, func, fast
     - ``g_bank[4].u_bank.u_rst_retime.released`` to ``g_bank[4].u_bank.sweep_index[8]``
     - +0.236 ns
     - +0.008 ns
   * - scan_clk, hold, shift, fast
     - ``scan_in[7]`` to ``g_lane[1].u_lane.u_window.cell_die[8][0]`` (SCD)
     - +0.190 ns
     - -0.031 ns
   * - scan_clk, output setup, shift, slow
     - ``g_lane[0].u_lane.now[0]`` to ``scan_out[1]``
     - +24.410 ns
     - +24.090 ns

The comparison splits each path into launch clock, data, capture clock and check. On the three worst
functional paths the data hardly moves, while the two clock arrivals move apart:

.. list-table::
   :header-rows: 1

   * - Path, 0.1.3 to 0.1.4
     - Launch clock
     - Data
     - Capture clock
     - Library check
   * - ``lane_valid[2]``, setup, slow
     - 2.813 to 2.970 ns
     - 1.603 to 1.676 ns
     - 2.555 to 2.376 ns
     - -0.341 to -0.342 ns
   * - ``lane_idle`` to ``dwell[0]``, setup, slow
     - 2.924 to 3.041 ns
     - 3.365 to 3.433 ns
     - 2.491 to 2.336 ns
     - -0.337 to -0.338 ns
   * - ``lane_data[59]``, hold, fast
     - 1.320 to 1.224 ns
     - 0.248 to 0.242 ns
     - 1.480 to 1.597 ns
     - -0.087 to -0.086 ns

Roughly half of each clock change lies in the trunk wires and half in the trunk inverters and buffers. The
stages that moved most are the trunk nets into the ``sg13g2_inv_16`` stages (the capture side of
``clk_fast_trunk_centre_half1/A`` -0.029 ns at slow, the launch side of ``clk_fast_trunk_centre_half0/A``
+0.019 ns at slow and -0.028 ns at fast) and the trunk gate buffer (-0.013 ns). No data stage moved by
more than 0.019 ns. The excerpt Path comparison on revision 0.1.4 holds the stage lists of the clk_fast and
clk_bank paths.

Cells
-----

``revision-liberty`` compares the two revisions' tables for the 61 cell types that the final layout uses
(351,505 instances, the 11 SRAMs aside). Only six cell types have other timing tables, and those differ by
little:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Largest delay change, slow / fast
     - Largest transition change, slow / fast
   * - ``sg13g2_a22oi_1``
     - 20,917
     - -0.0041 / -0.0008 ns
     - +0.0094 / -0.0063 ns
   * - ``sg13g2_o21ai_1``
     - 7,909
     - +0.0009 / -0.0003 ns
     - +0.0059 / -0.0012 ns
   * - ``sg13g2_nand4_1``
     - 2,034
     - -0.0014 / -0.0008 ns
     - -0.0064 / +0.0024 ns
   * - ``sg13g2_a21oi_1``
     - 1,613
     - -0.0031 / +0.0003 ns
     - +0.0147 / +0.0066 ns
   * - ``sg13g2_a21oi_2``
     - 395
     - -0.0042 / -0.0012 ns
     - -0.0101 / -0.0037 ns
   * - ``sg13g2_nor4_2``
     - 30
     - -0.0036 / -0.0014 ns
     - -0.0089 / +0.0018 ns

The other 55 cell types (318,607 instances) have the same delay, transition and constraint tables on both
revisions, the inverters and buffers of the clock trunks, both scan flops and the clock gate among them. The
setup and hold tables of the flops in use are also the same. What 0.1.4 changes for nearly every cell is
the input capacitance range. On 0.1.3 each range is the pin's single capacitance, and on 0.1.4 it spreads
both ways:

.. list-table::
   :header-rows: 1

   * - Cell
     - Instances
     - Upper bound, slow / fast
     - Lower bound, slow / fast
   * - ``sg13g2_inv_16`` (trunks and tree)
     - 367
     - +19.5% / +27.0%
     - -26.5% / -25.5%
   * - ``sg13g2_inv_8``
     - 987
     - +16.8% / +25.3%
     - -16.7% / -11.6%
   * - ``sg13g2_buf_16``
     - 184
     - +6.4% / +8.6%
     - -7.9% / -9.7%
   * - ``sg13g2_buf_8``
     - 801
     - +6.2% / +8.4%
     - -7.2% / -9.2%
   * - ``sg13g2_sdfrbpq_1``
     - 15,859
     - +10.9% / +12.9%
     - -11.5% / -15.4%
   * - ``sg13g2_slgcp_1``
     - 55
     - +64.6% / +55.2%
     - -13.2% / -15.1%

The figures are the largest over the cell's inputs, against 0.1.3's capacitance of the same pin.

Cause
-----

The timer takes the upper bound of a capacitance range for late arrivals and the lower bound for early
ones. Each trunk net is loaded by ``sg13g2_inv_16`` inputs, so on 0.1.4 the same trunk arrives later on the
late side and earlier on the early side, both in the inverters, through their load, and in the wires,
through the pin capacitance at their ends. For setup at slow, launches from the core clocks arrive 0.117 to 0.157 ns later
and captures 0.139 to 0.179 ns earlier. For hold at fast, launches arrive 0.096 to 0.131 ns earlier and
captures 0.097 to 0.117 ns later. hclk, on its own short tree, moves by a quarter of that. The data paths
take 0.015 to 0.105 ns more at slow through the larger loads and at most 6 ps less at fast.

Clock reconvergence pessimism gives back the part of a trunk that launch and capture share, and only where
one clock launches and captures from registers. The recovery path's credit rose from 0.084 to 0.158 ns, and
most register paths keep their margin, although those between far branches of a trunk keep the spread below
the branch point (16 clk_fast endpoints at slow and 2 at fast, and 47 scan_clk endpoints). The input ports get no
credit, because their budgets count from a reference register's clock arrival, and neither do paths from
clk_fast to clk_bank. These take the whole spread. Of the 583 failing endpoints, 471 are on paths from input
ports and 47 are clk_bank endpoints, whose worst paths both start on clk_fast.

The lane input paths also count from another reference register on each revision
(``g_lane[1].u_lane.accepted_count[0]`` for the worst setup path on 0.1.3,
``g_lane[0].u_lane.u_row_merge.entry_key[14][12]`` on 0.1.4), because the register nearest the mean clock
arrival is chosen with the loaded Liberty. Their launch side therefore moved by 0.157 ns where register
launches moved by 0.117 ns.

The record Flow timing against sign-off put the 0.36 ns that revision 0.1.4 cost on its worst path down to
the trunk inverters, the flops and the clock gate being timed slower. Their tables are the same on both
revisions. They are slower on the late side because of the loads that the capacitance ranges give them.

Risk for the chip
-----------------

Three figures are negative on 0.1.4, and each is a risk for a chip that times the block on the kit's
revision. Functional setup at slow is -0.222 ns, mostly on paths from input ports (worst from
``lane_valid[2]``), and -0.126 ns on the clk_fast to clk_bank path from ``g_lane[0].u_lane.lane_idle`` to
``u_control.dwell[0]``. Functional hold at fast is -0.094 ns, mostly on paths from input ports (worst from
``lane_data[59]``), and -0.031 ns on clk_bank endpoints (worst from a lane's row merge queue to the hash
capture). Scan shift hold at fast is -0.031 ns at 49 scan_clk endpoints. Removal at fast keeps 8 ps. The
cause of each is the wider spread between early and late arrival in the block's clock trunks under 0.1.4's
capacitance ranges, which clock reconvergence pessimism does not give back on paths from ports, between
clocks or between far branches of a trunk.

Not checked
-----------

Sign-off was not run on 0.1.4, because it reads the platform's revision, so every figure is the flow's final
timing. The clock report, the views and the timing models were not made on 0.1.4. Only the worst path of each
group was traced stage by stage. Hold at slow and setup at fast are figures only. The share of the lane
inputs' launch change that comes with the other reference register was not measured apart from the trunk's.
Power tables, which also differ in some cells, were not compared. Whether the kit means its capacitance
ranges to be read as early and late bounds, as the timer does, was not checked.
