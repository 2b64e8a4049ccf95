=========================
Clock insertion, trunk v2
=========================

The first trunks (see "Clock trunks, first runs") missed the specification's 3.0 ns insertion on all
three clocks. The tree of run 5 was read stage by stage at the slow corner, and four causes were found.

.. list-table::
   :header-rows: 1

   * - Cause
     - Figure in run 5
     - Fix
   * - The clk_fast port net ran 1,231 um to the first repeater of the hclk test run.
     - 0.27 ns and 0.378 ns slew at the divider gates' CLK pins
     - A buffer beside the clk_fast pin takes the test run off the port net.
   * - Every trunk stage was an ``sg13g2_buf_16``, and the centre repeater drove both halves (2,700 um).
     - 1.14 ns from the root buffer to the tap inputs, 0.23 ns slew at the half nodes
     - The trunk is built of ``sg13g2_inv_16`` with one driver per branch. Each path from a gate to a tap
       has six inverters, and the stage refuses an odd count.
   * - The tree builder clusters the lanes' clock gates with the registers, so the gate and its own
       buffer come on top of the leaf arrival.
     - 128 gated registers at 3.28 to 3.33 ns against 2.89 to 3.00 ns for the rest of their taps
     - After the leaf trees, each gate is moved up its leaf tree while that brings its registers nearer
       to the mean of its tap.
   * - The trunk rule was set after padding, so the final timing saw slower trunk wires than the pads
       were timed on, and a pad could overshoot its target by a whole pad.
     - tap means 2.79 ns at padding, 2.89 to 3.05 ns at the report
     - The rule goes on the trunk above the taps before the leaf trees, and a pad that passes the target
       by more than it was short is taken out again.

The divider gate drives a small ``sg13g2_buf_4`` ahead of the root inverter. Driving the 41 fF of
``sg13g2_inv_16`` directly made a root pad speed the clock up (run 1 stopped on the pad check with
-0.069 ns on clk_bank).

Both runs start from the placed database of the clock build, with the flow's timing and placement
estimates. The report is ``scripts/clock_report.tcl``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (``build/clock/run5``)
     - Run 2 (``build/clock2/run2``)
   * - clk_fast insertion / skew (ns)
     - 3.331 / 0.510
     - 2.698 / 0.407
   * - clk_bank insertion / skew (ns)
     - 3.088 / 0.419
     - 2.708 / 0.313
   * - clk_list insertion / skew (ns)
     - 3.022 / 0.167
     - 2.618 / 0.109
   * - Worst ratio-path skew, slow / fast (ns)
     - 0.183 / 0.269
     - 0.336 / 0.526
   * - Setup WNS after repair, clk_fast (ns)
     - +0.011
     - -0.223
   * - Hold WNS after repair (ns), hold buffers
     - -0.98, 551
     - -0.72, 894
   * - Pads on the divider and reset flops
     - 23
     - 20

The slow report of run 2::

    clk_fast insertion                   2.698 ns   limit 3.00   target 2.60   pass
    clk_bank insertion                   2.708 ns   limit 3.00   target 2.60   pass
    clk_list insertion                   2.618 ns   limit 3.00   target 2.60   pass
    clk_fast to clk_bank skew (slow)     0.336 ns   limit 0.60   target 0.25   pass
    clk_fast to clk_list skew (fast)     0.499 ns   limit 0.60   target 0.25   pass
    clk_fast to clk_bank skew (fast)     0.526 ns   limit 0.60   target 0.25   pass

All three clocks now meet the limit with placement estimates. They are still 0.02 to 0.11 ns over the
2.6 ns design target.

Open
====

Setup after the tree is worse. The worst ends are the GATE pins of the bank and list divider gates
(-0.235 ns after repair, 13 ends). Their CLK pins are now reached 0.18 ns earlier, while the divider
flops are still padded to the leaf arrival, and ``bank_tick`` reaches the gate through a chain of
repair inverters that serves its loads across the die. A session with the slow corner alone times the
same path at +0.09 ns, so part of the miss comes from the two-corner session of the flow.

The worst ratio-path skew rose to 0.526 ns at the fast corner, against 0.6 ns. Every such pair has a
divider or reset flop at one end. Their 20 ``sg13g2_buf_8`` pads track the inverter trunk and leaf
trees differently between corners. Clocking ``phase``, ``bank_tick``, ``list_tick`` and the reset
synchronizer from ``clk_core`` in the RTL would put them on the trunk and remove the pad chain.

The registers behind the lane 0 clock gates now arrive 0.12 to 0.17 ns before the rest of their tap,
because the moves go a whole tree level at a time. This adds to the hold buffers (894 against 551).

The large taps were not split, so the leaf trees of clk_fast taps 2 and 3 are still the slowest, and
nothing was routed. Every figure above rests on placement estimates. The route stage and the report
with extracted parasitics are still to be run on this tree.

The trunk phase check was seen to fail on an odd count (7 inverting stages refused).
