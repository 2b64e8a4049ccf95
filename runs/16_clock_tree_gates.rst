Clock tree for the register-group gates
=======================================

Release 1.1 puts 450 clock gates in the RTL (plan, Clock gating), so most registers of the block hang behind
a gate. This record first diagnoses the tap padding of release 1.0, then gives the runs that built a tree
for the gates and what limits their insertion. Insertion, skew and enable slack come from ``make
clock-report`` (extracted, slow corner) unless a row says the clock tree log, whose mean arrivals use
placement estimates and read lower.

Tap padding of release 1.0
--------------------------

The trunks end in eight taps, one for each eighth of the core length, and ``flow/cts.tcl`` pads every tap of
a clock to the mean arrival of its latest tap, and then every clock to the latest clock. In release 1.0 the
latest tap was ``clk_fast_trunk_tap3_net`` at 2.560 ns in the clock tree log, while the other seven came to
2.03 to 2.30 ns before padding, so each of them got two to four pad buffers. ``scripts/tap_report.tcl`` on the
release's ``4_cts`` shows why:

::

    tap                           sinks  gated levels   first    mean    last   width  height
    clk_fast_trunk_tap0_net        1030      0   3-3    2.850   2.858   2.867     632     522
    clk_fast_trunk_tap2_net        1243      0   4-4    2.832   2.841   2.850     672     658
    clk_fast_trunk_tap3_net        3004     49   4-7    2.794   2.859   2.942     713    1176
    clk_fast_trunk_tap6_net        1748      0   5-5    2.873   2.884   2.898     637     926

Tap 3 covers x 2,025 to 2,696 um, where lane 1 sits on both sides of the spill buffer and enters through gaps
1 and 2. It held 3,004 of the 11,332 ``clk_fast`` sinks, spread over the full height of the block into both
gaps, and 49 of them sat behind the skid gates that synthesis inferred, seven levels down. Its tree was the
deepest and widest, and the padding rule then set the whole clock to its arrival. The taps follow the length
and not the sinks, so a dense eighth sets the insertion. With the repair targets of this release and no gates
(run ``exp_base``), placement spread the lanes differently and the latest tap came to 2.382 ns.

Trees for the gates
-------------------

A net behind a gate gets a tree only when the tree builder is given it, and built with its tap's tree it is
not balanced against the tap's registers. Every run below therefore builds the gated subtrees first and the
tap trees after them, which balance the gated branches, the time behind each gate included.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - clk_fast mean, tree log
     - Insertion fast / bank / list
     - Skew fast / bank / list
     - Gate enable setup
   * - first try on ``exp_g1``
     - gates as plain sinks of the taps, no subtree
     - taps reached their gates up to 3.3 ns before their last registers
     - not routed
     -
     -
   * - ``exp_g1`` (``570a08d``)
     - one subtree for each gate
     - 2.925 ns
     - 3.401 / 3.439 / 3.263 ns
     - 0.265 / 0.365 / 0.205 ns
     - -0.197 ns (list divider gate)
   * - ``exp_k1``
     - a gate copy for every 8 registers
     - 2.91 ns
     - not routed
     -
     -
   * - ``exp_e1`` to ``exp_e6``
     - trunk at 1, 3, 4 and 6 times the width (2 before)
     - 3.22, 2.83, 2.78, 2.73 ns
     - not routed
     -
     -
   * - ``exp_c1``
     - trunk 4 times as wide, a repeater every eighth of the core
     - 3.040 ns
     - 3.476 / 3.553 / 3.680 ns
     - 0.294 / 0.438 / 0.300 ns
     - -0.004 ns
   * - ``exp_c2``
     - as ``exp_c1``, and a gate copy for every 24 registers
     - 2.921 ns
     - 3.411 / 3.435 / 3.436 ns
     - 0.208 / 0.329 / 0.186 ns
     - +0.062 ns
   * - ``exp_c3``
     - as ``exp_c2``, subtrees built by size class
     - 3.016 ns
     - not routed
     -
     -
   * - ``run1`` (``89a9505``)
     - the flow of ``exp_c2``, scan port buffers held at their pins
     - 2.813 ns
     - 3.428 / 3.409 / 3.335 ns
     - 0.360 / 0.515 / 0.174 ns
     - +0.071 ns (list divider gate)
   * - ``t2``
     - as ``run1`` on its placement, the run from the centre to each half repeated at its middle
     - 2.727 ns
     - 3.308 / 3.300 / 3.265 ns
     - 0.248 / 0.277 / 0.151 ns
     - -0.074 ns (list divider gate)
   * - ``t3`` (``c20b1f9``)
     - as ``t2``, with the divider gates' enable logic held beside the gates at placement
     - 2.803 ns
     - 3.327 / 3.258 / 3.227 ns
     - 0.286 / 0.396 / 0.068 ns
     - +0.284 ns (bank divider gate)
   * - ``t4``
     - as ``t3`` on its placement, a gate copy for every 8 registers that drives them without a subtree
     - 2.870 ns
     - not routed
     -
     -

The runs from ``exp_c1`` on used ``exp_g1``'s RTL and a new synthesis and placement, so part of the spread
between them is placement. ``t3`` is the flow of release 1.1. Its ratio-path skew is at most 0.278 ns at
slow and 0.198 ns at fast, and at the fast corner every insertion is under 1.75 ns and every skew under
0.24 ns (``make clock-report`` on ``t3``).

The run from the centre to each half was the slowest trunk stage of ``run1``: one ``sg13g2_inv_16`` drove
1,344 um of wire in 0.40 ns, where a stage of 620 um took 0.11 to 0.15 ns. ``t2`` repeats it at its middle and
takes one stage off the run from the gate to the centre, so that every tap keeps an even count of inverters.
The trunk itself did not get faster: from the gate buffer to the tap it took 1.266 ns on ``run1``, 1.268 ns on
``t2`` and 1.260 ns on ``t3``, because the three longer stages to the centre (825 um each) gave back what the
split gained. The gain of ``t2`` over ``run1`` on the same placement lies below the taps: the latest tap's mean
came 0.07 ns earlier in the clock tree log, so fewer pad buffers went on the other taps, and the skew within
each clock fell by 0.11 to 0.24 ns. ``t2`` also moved the list divider gate's enable logic: synthesis flattens
that logic into cells without the divider's prefix, so the west guide missed them, and the placer pulled the
enable cell 0.7 mm east towards the reset bypass, which cost 1.3 ns of data path between a synchronizer at
the west end and a gate beside it. ``t3`` holds every combinational cell between the registers and a divider
gate's enable at the gate during the second placement; the enable then has 0.284 ns in hand.

What limits the insertion
-------------------------

The latest register of ``t3`` (``g_lane[0].u_lane.u_window.cell_col[10][1]``) shows the parts, as the timer
reports its capture clock at the early derate (the insertion that ``make clock-report`` gives is the late
arrival, 1.05 / 0.95 times these figures):

::

    0.057    0.111    0.065    4.694 ^ clk_fast (in)
    0.013    0.101    0.209    4.903 ^ u_clkgen.u_fast_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.045    0.094    0.199    5.102 ^ clk_fast_trunk_gate_buffer/X (sg13g2_buf_4)
    ...      (eight trunk inverters)
    0.009    0.035    0.080    6.362 ^ clk_fast_trunk_tap1/Y (sg13g2_inv_16)
    0.146    0.133    0.154    6.516 ^ clock_pad_368374/X (sg13g2_buf_8)
    ...
    0.074    0.049    0.150    6.865 ^ clkbuf_leaf_3_clk_fast_trunk_tap1_net/X (sg13g2_buf_16)
    0.046    0.297    0.319    7.184 ^ g_lane[0].u_lane.u_window.g_cell[10].u_gate_data.u_cell_copy2/GCLK (sg13g2_slgcp_1)
    ...
    0.013    0.029    0.135    7.639 ^ clkbuf_leaf_1_g_lane_0__u_lane__00055__copy2/X (sg13g2_buf_16)

Of 3.011 ns from the clock edge at the pin, the pin, the divider's always-open fast gate and the buffer
behind it take 0.47 ns, the
trunk 1.26 ns, the tap tree with its pad 0.50 ns, the gate copy 0.32 ns and the subtree behind it 0.46 ns.
On ``run1`` the same parts were 0.48, 1.27, 0.74, 0.33 and 0.29 ns. The gate has drive 1, so every gated
register pays the gate and at least one buffer level in its clock path, where a free register of release 1.0
paid one leaf buffer; that is the 0.38 ns by which release 1.1 exceeds release 1.0's 2.945 ns. The trunk
spans the 5.0 mm from the pin to the far taps, and its delay did not move with width (``exp_e1`` to
``exp_e6``) or with where its repeaters stand (``t2``). The misses stand in ``signoff/pending``.

The enable slack of the divider's list gate follows the insertion, as review finding R19 foresaw: its enable
is launched by ``u_rstgen.u_rst_sync.stage2`` at the leaf latency and captured at the gate beside the pin.
With the enable logic beside the gate it has 0.28 ns in hand on ``t3``, so 0.28 ns more insertion would
break it.

``t4`` was meant to take the subtree's 0.46 ns off the gated branch: 1,865 copies, each driving its up to
eight registers itself. At the tree stage its latest tap came 0.06 ns later than ``t3``'s, not earlier. A
cluster of eight registers of one group still spans more than 100 um in 528 of the gates and copies, whose
registers then went behind one strong buffer each, padded to their tap's mean as the clock tree script does
for gates without a tree, and the tap trees had twice as many gate sinks to balance. The run was stopped
after the tree stage.

Not tried
---------

Moving the gates up to the taps, with their subtrees spanning to their groups, and a clock gate cell of
higher drive, which the kit does not have. Neither was built, so their effect is not known.

Equivalence with gate copies
----------------------------

The reference has one gate for each register group, and the equivalence checker pairs neither the copies nor
their latches: on ``exp_c2`` it ended with no answer on 456 unpaired registers, whichever of its options for
cloned or enabling gates was set. The equivalence job (``tools/equiv.sh``) therefore merges each copy into
its gate before the check (``tools/merge_gate_copies.py``), once it has shown that the copy's clock, enable
and test enable trace back through buffers and inverters to the same nets as its gate's, with the same
parity. Timing repair can clone the logic in front of an enable: on ``t3`` two copies of the result skid
gate took a ``nand3`` and an inverter for their gate's ``and3``. Such an enable is compared by the truth
table of both cones back to registers and ports, at most 16 leaves. On ``t3`` all 442 copies merged into 316
gates, two of them by function, and the checker then proved the final netlist equal to the RTL. ``make
equiv-merge-demo`` shows the merge refusing a copy given another gate's enable and a copy given one input of
its gate's enable cell.
