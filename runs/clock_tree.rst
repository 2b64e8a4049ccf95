========================
Clock trunks, first runs
========================

The clock stage was rebuilt around three matched trunks from the divider gates (clk_core, clk_bank and
clk_list, the GCLK nets of ``u_clkgen``). Each trunk has one ``sg13g2_buf_16`` beside its gate, two
repeaters to the centre, and a balanced split into halves, quarters and eight taps, with every buffer
at the same x for the three clocks. The tree builder then builds the leaf trees below the taps with
``-max_skew 0.3``, and each early tap, each early clock root and the divider flops are padded to the
latest arrival. All runs start from the same placed database of the clock build (105,583 cells after
synthesis at ``LANES`` = 3), with placement estimates at the slow corner.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - clk_fast insertion / skew (ns)
     - clk_bank insertion / skew (ns)
     - clk_list insertion / skew (ns)
     - Worst ratio skew, slow / fast (ns)
     - Verdict
   * - stock
     - tree builder from the gate outputs
     - 2.476 / 0.253
     - 2.439 / 0.234
     - 2.404 / 0.163
     - 0.187 / not run
     - PASS
   * - 1
     - trunk step of one eighth, slgcp_1 driving 673 um
     - stopped in padding
     -
     -
     -
     - not run
   * - 3
     - trunk step of one quarter, buffer beside the gate
     - 3.335 / 0.510
     - 3.275 / 0.419
     - 4.845 / 0.167
     - 1.854 / not run
     - FAIL
   * - 5
     - root pads of ``sg13g2_buf_2``
     - 3.331 / 0.510
     - 3.088 / 0.419
     - 3.022 / 0.167
     - 0.183 / 0.269
     - FAIL

Run 1 placed the first trunk buffer one eighth of the core from the gate. The gate then drove 673 um of
wire and its output slew was 0.67 ns (GCLK arrival 0.906 ns against 0.205 ns at CLK). From run 3 on, a
root buffer stands beside each gate, and the repeaters are a quarter of the core apart, which took the
quarter nodes from 2.42 ns to 1.87 ns.

In run 3 the root pad of clk_list took 23 buffers and moved its sinks from 2.370 to 4.537 ns, so every
ratio path with clk_list missed by about 1.2 ns. A ``sg13g2_buf_8`` behind the weak gate only sharpened
the edge (run 4 measured -0.009 ns for one pad and stopped on the pad check). Run 5 pads the roots with
``sg13g2_buf_2``, and every ratio path is within 0.27 ns at both corners::

    clk_fast to clk_bank skew (slow)     0.164 ns   limit 0.60   target 0.25   pass
    clk_bank to clk_fast skew (slow)     0.183 ns   limit 0.60   target 0.25   pass
    clk_fast to clk_list skew (slow)     0.105 ns   limit 0.60   target 0.25   pass
    clk_fast to clk_bank skew (fast)     0.269 ns   limit 0.60   target 0.25   pass
    clk_fast to clk_list skew (fast)     0.230 ns   limit 0.60   target 0.25   pass

Open
====

Insertion misses the specification's 3.0 ns on all three clocks in run 5. The quarter nodes are
reached at 1.87 ns, the leaf trees add 0.45 to 1.0 ns, and padding every tap to the slowest one
(clk_fast tap 3, with 2,773 sinks) adds up to 0.36 ns more. The stock tree reaches 2.48 ns with the
same placement, so the trunk costs about 0.85 ns. The next run should split the largest taps and use a
shorter run from the gate to the centre before the trunk is judged again.

Skew within clk_fast is 0.510 ns, inside the limit and over the 0.3 ns target. The spread comes from
the leaf trees of different taps after timing repair, because padding matches only the mean of each
tap.

Hold at the slow corner misses by 1.08 ns at ``g_lane[1].u_lane.u_row_merge.stage_hit_vector[1]``/SCD,
which a scan chain link from an hclk flop feeds. That link crosses between the fabric and the core,
which the functional constraints forbid for the chains, and it belongs to scan stitching.

Nothing was routed. Every figure above rests on placement estimates, and the extracted report is still
to be run on a routed database.

The report was seen to fail on the placed database, whose clocks have no tree (clk_fast insertion
410.5 ns, exit 1), and on run 3 (seven misses, exit 1).
