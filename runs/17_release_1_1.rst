Release 1.1 power recovery
==========================

Release 1.1 puts the registers of the block behind clock gates, one for each register group that loads under
one condition, for the reason that the run record Power of release 1.0.1 by group and unit gives: half of
release 1.0.1's 246.3 mW went to its registers and a quarter to the clock network, while most register groups
loaded on a few percent of the workload's edges. The job's own target is at most 200 mW on ``test=workload``
(a ``[[goal]]`` on ``power_mw`` in ``signoff/marmot_fbc.toml``), with every limit of the specification held.
The plan gives the groups, the enable budget, the scan and reset behaviour and the electrical targets (Marmot-FBC
plan, Clock gating and Electrical targets); the review table holds the findings R20 to R26 on that plan.

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``be04e9e`` (empty
``build/``, empty ``HOME``), called ``rel11b`` below. Its final DEF equals that of run ``t3`` byte for byte,
so the clock report and the revision 0.1.4 timing of ``t3`` are those of the release layout. That run ended
``SIGNOFF PASS marmot_fbc: 29 passed`` and passed every own check and demonstration
(``runs/excerpts/signoff_release_1.1.txt`` and ``own_checks_release_1.1.txt``). A whole sign-off of the layout
of ``run1`` (the same flow before the trunk and enable-placement changes, run ``rel11`` on a clean clone of
``811c945``) had ended SIGNOFF PASS as well, at 142.7 mW.

The records commit ``b251c48`` adds that run's ``runs/signoff.csv`` and the release documents to ``be04e9e``,
and beside them only two Makefile targets that no stage uses (``gate-duty``, ``layout-picture``) with their
script. ``signoff run signoff/marmot_fbc.toml --release`` on a clean clone of ``b251c48``, with the lock
beside it and an empty ``HOME``, on the build of ``rel11b``, ended ``SIGNOFF PASS marmot_fbc: 30 passed``, the
record check included (``runs/excerpts/signoff_release_1.1_release.txt``). Release 1.1 is commit ``b251c48``.

Before and after
----------------

Release 1.0.1's figures are those of its release record; release 1.1's come from ``rel11b`` unless the row
says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Power on ``test=workload`` (goal 200 mW)
     - 246.277 mW
     - 139.655 mW (-43.3%)
   * - Registers
     - 124.602 mW
     - 37.157 mW
   * - Clock network
     - 60.420 mW (3,107 cells)
     - 41.742 mW (7,083 cells)
   * - Macros
     - 49.488 mW
     - 49.483 mW
   * - Combinational
     - 11.767 mW
     - 11.273 mW
   * - Synthesized cells (sign-off's count)
     - 105,239
     - 77,799
   * - Cell area
     - 2,151,650 um2
     - 2,290,078 um2
   * - Flops behind a register-group gate
     - 26 gates that synthesis inferred on the skid entries; the flops behind them were not counted in the
       release run
     - 14,031 of 17,184 behind 450 group gates (synthesized netlist), and 442 copies of them in the layout
   * - Insertion fast / bank / list, slow corner (limit 3.0 ns)
     - 2.945 / 2.848 / 2.771 ns
     - 3.327 / 3.258 / 3.227 ns (over the limit, listed in ``signoff/pending``)
   * - Skew within fast / bank / list, slow corner (limit 0.6 ns)
     - 0.198 / 0.353 / 0.036 ns
     - 0.286 / 0.396 / 0.068 ns
   * - Worst ratio-path skew, slow / fast
     - 0.217 / 0.153 ns
     - 0.278 / 0.198 ns
   * - Clock gate enable setup / hold, slow corner
     - sign-off's gating check passed (+0.18 ns on the divider gates)
     - +0.284 / +0.859 ns (894 of 895 gates timed; the fast divider gate's enable is a constant)
   * - Setup, worst, slow corner (sign-off)
     - +0.112 ns
     - +0.170 ns (func); shift +25.417 ns
   * - Hold, worst, fast corner (sign-off)
     - +0.129 ns
     - +0.131 ns (func); shift +0.140 ns
   * - Static IR drop
     - 0.146%
     - 0.110% (1.33 mV)
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 99.8% / 99.28%
     - 99.8% / 99.2%

By unit, three lanes together, in mW (``make power-groups POWER_RUN=<run>``; release 1.1's output is in
``runs/excerpts/power_release_1.1.txt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.0.1
     - Release 1.1
   * - Lanes, three
     - 126.775
     - 44.578
   * - Counter bank pipelines, eight
     - 27.915
     - 14.258
   * - Counter bank SRAMs, eight
     - 48.424
     - 48.431
   * - Clock trunks and shared tree
     - 22.933
     - 13.381
   * - Repair buffers between units
     - 6.824
     - 7.624
   * - Result stage
     - 3.458
     - 1.347
   * - Hash
     - 2.487
     - 2.516
   * - Control, spill, classifier, list, fabric, divider, reset
     - 6.232
     - 6.237
   * - List and spill SRAMs, three
     - 1.229
     - 1.186

The lanes fell from 126.8 to 44.6 mW: their window, merge and queue entries, which loaded on 0.07 to 23% of
edges, now see a clock edge only when they load. Within the lanes the row merge buffer draws 9.5 mW, the
column merge buffer 8.3, the window 7.4, the skid buffer (on the free clock, as the plan keeps it) 5.4 and the
queues 5.0. The clock trunks and shared tree fell from 22.9 to 13.4 mW because the tap trees now drive gates
rather than every register.

Activity on the gated netlist
-----------------------------

Sign-off's power check annotated 421,230 of 421,230 pins with the toggle rates of the workload run
(``power/unannotated.txt`` of ``rel11b`` is empty), the gated clock nets and the gate copies included, so the
figure above sees the gated clocks. ``make gate-duty POWER_RUN=<run>`` (``scripts/gate_duty.py``) divides each
gate's output toggle rate by its input's. On ``rel11b`` the 453 gates pass 12.0% of their clock edges on
average:

::

    453 gates, copies left out; mean duty 12.0%
    gate                                                             count     duty
    g_bank[*].u_bank.g_queue[*].u_gate.u_cell                           64    0.28%
    g_bank[*].u_bank.u_gate_f1.u_cell                                    8   67.18%
    g_bank[*].u_bank.u_gate_f2.u_cell                                    8   67.17%
    g_bank[*].u_bank.u_gate_read.u_cell                                  8   67.62%
    g_bank[*].u_bank.u_gate_readback.u_cell                              8    0.00%
    g_bank[*].u_bank.u_gate_s1.u_cell                                    8   67.61%
    g_bank[*].u_bank.u_gate_s2.u_cell                                    8   67.19%
    g_bank[*].u_bank.u_gate_sweep.u_cell                                 8   12.69%
    g_lane[*].u_lane.u_cell.g_entry[*].g_gated.u_gate.u_cell            12    0.32%
    g_lane[*].u_lane.u_col_merge.g_entry[*].u_gate_count.u_cell         48    4.61%
    g_lane[*].u_lane.u_col_merge.g_entry[*].u_gate_key.u_cell           48    2.29%
    g_lane[*].u_lane.u_col_merge.u_gate_out.u_cell                       3   73.82%
    g_lane[*].u_lane.u_col_merge.u_gate_stage.u_cell                     3   73.76%
    g_lane[*].u_lane.u_col_merge.u_queue.g_entry[*].g_gated.u_gate.u_cell    24    4.65%
    g_lane[*].u_lane.u_gate_decide.u_cell                                3    1.20%
    g_lane[*].u_lane.u_gate_final.u_cell                                 3    1.20%
    g_lane[*].u_lane.u_gate_first.u_cell                                 3   73.76%
    g_lane[*].u_lane.u_row_merge.g_entry[*].u_gate_count.u_cell         48    4.61%
    g_lane[*].u_lane.u_row_merge.g_entry[*].u_gate_key.u_cell           48    2.29%
    g_lane[*].u_lane.u_row_merge.u_gate_out.u_cell                       3   73.82%
    g_lane[*].u_lane.u_row_merge.u_gate_stage.u_cell                     3   73.76%
    g_lane[*].u_lane.u_row_merge.u_queue.g_entry[*].g_gated.u_gate.u_cell    24   22.74%
    g_lane[*].u_lane.u_window.g_cell[*].u_gate_data.u_cell              48    0.07%
    g_lane[*].u_lane.u_window.u_gate_pending.u_cell                      3    1.20%
    g_lane[*].u_lane.u_window.u_gate_stage.u_cell                        3    1.20%
    u_clkgen.u_bank_gate.u_cell                                          1   50.10%
    u_clkgen.u_fast_gate.u_cell                                          1  100.00%
    u_clkgen.u_list_gate.u_cell                                          1   25.15%
    u_result.u_gate_list_record.u_cell                                   1    6.51%
    u_result.u_gate_skid_data.u_cell                                     1    0.00%
    u_result.u_gate_spill_record.u_cell                                  1    6.17%

The divider gates read 100%, 50.1% and 25.2%, as the divider makes them, which checks the method. The window
entries load on 0.07% of edges and the merge entries on 2.3% (key) and 4.6% (count), as the duty counters of
release 1.0.1 gave; the bank pipeline stages run at about 67% of the bank clock and the merge compare stage
and outgoing word at about 74% of the fast clock, so those gates save a third or a quarter. The gates of the bank
readback registers and of the result skid word pass no edge through the workload.

The clock tree copied gates (run record Clock tree for the register-group gates): run ``exp_g1``, one subtree
for each gate and no copies, drew 133.6 mW with 36.1 mW in the clock network, against ``rel11b``'s 139.7 and
41.7 mW. The difference lies in the clock network, where release 1.1 has the 442 gate copies with their
subtrees and a trunk four times as wide; the two were not measured apart. Against ``exp_c1``, the same trunk
without copies, the copies took 0.07 ns off the insertion.

Electrical targets
------------------

The flow repairs to a design transition of 0.45 ns and keeps 80% of each capacitance limit in hand (plan,
Electrical targets). The flow's final timing lists every pin over that transition (``report_check_types
-max_slew -violators`` into ``7_eco_timing_<mode>_<corner>_slew.rpt``), and on the release layout all four
reports, both modes at both corners, are empty: no data path exceeds the target. The worst setup path of the
design (group ``clk_bank``, +0.175 ns) and that of group ``clk_fast`` are in
``runs/excerpts/worst_paths_release_1.1.txt`` with their transitions; the largest on them is 0.233 ns (an
``sg13g2_buf_2`` driving 71 fF), where release 1.0's worst path had 1.17 ns on an ``sg13g2_nand4_1``.

Closure
-------

The flow closed with its own ECO stage: the final timing of ``rel11b`` is +0.135 / +0.175 / +1.102 / +8.155 ns
of setup on clk_fast / clk_bank / clk_list / hclk, and sign-off's slack check passes at every corner in both
modes (figures above).

Cell revision 0.1.4 (``make revision-timing`` on ``t3``, the release layout, as an analysis): setup
-0.287 ns (functional, slow), hold -0.140 ns (functional, fast) and -0.099 ns (shift, fast); recovery +0.156
and removal +0.020 ns. Release 1.0 read -0.222 / -0.094 / -0.031 ns. The gated tree has more levels below
the taps, so the range of input capacitance that revision 0.1.4 gives spreads the late and early arrivals
further, and the trunk redesign of this release did not remove that cause. Release 1.1 therefore does not
meet revision 0.1.4 either, and the risk stands in the README and the integration notes with these figures.

Mutants that keep a gate open
-----------------------------

The mutants check of ``rel11b`` left five survivors of 30 mutants (27 of 30 caught, 18 of 20 in the control
logic, against bars of 85% and 70%). One of them only changes when a gate is open: ``~clear_done`` inverted in
the enable of each bank's read-register gate. It keeps the gate open whenever the clear sweep is done, and
during the sweep opens it exactly at the edges that end a read in stage 1. The read register feeds only stage
2 entries, which load it at those same edges, and the SRAM read data change only at a read, so no port can
tell the mutant apart and the locked bench cannot catch it. It stands in ``signoff/pending`` with that
argument. The other survivors are not gate enables; they are listed in the README as bench weaknesses, and the
bench is locked.

What is open
------------

* Insertion exceeds the specification's 3.0 ns on all three synchronous clocks (3.327 / 3.258 / 3.227 ns),
  after five tree designs; the causes and the attempts are in the run record Clock tree for the
  register-group gates, and the rows in ``signoff/pending``. Sign-off's own checks do not measure insertion,
  so its verdict does not show this miss.
* The 2.6 ns insertion target of the plan is missed by more.
* Cell revision 0.1.4 is missed as above.
* No mode times the ``scan_en`` tree to the scan flops and the gates' test enables, nor its change between
  shift and capture, because the specification names no capture mode (review finding R24, open).
