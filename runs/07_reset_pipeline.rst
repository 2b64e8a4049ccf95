======================
Reset release pipeline
======================

The release run's sign-off (``make signoff`` on a clean clone of ``fda5453``, RTL of ``49c6434``) missed
reset recovery in the functional mode at the slow corner::

    fail recovery/func/slow_1p08V_125C: -0.065669 ns (at least 0),
        u_rstgen.u_rst_sync.stage2$_DFF_PN0_/Q to g_lane[2].u_lane.u_col_merge.u_queue.valid[2]$_DFF_PN0_/RESET_B;
        6 of 1477 endpoints miss, by 0.3707 ns in all

All six endpoints are in lane 2, at the east end of the 5.4 mm x 1.3 mm block. The core reset left the
synchronizer at the west end, passed the test bypass mux and 29 buffers (30 cells, 3.85 ns from the
synchronizer's output to the pin), and had to reach the recovery check within one fast period:

.. code-block:: text

     2    5.5712    0.0671    0.3312    2.7244 ^ u_rstgen.u_rst_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    9.2023    0.0691    0.1969    2.9212 ^ u_rstgen._06_/X (sg13g2_mux2_2)
     ...
     6   41.0191    0.0380    0.1428    6.5731 ^ load_slew48788/X (sg13g2_buf_16)
                    0.0380    0.0023    6.5754 ^ g_lane[2].u_lane.u_col_merge.u_queue.valid[2]$_DFF_PN0_/RESET_B
                                        6.5097   data required time
                                       -0.0657   slack (VIOLATED)

Design
======

Commit ``5e967f5`` adds a release stage. Every unit and the divider hold a retiming flop of their own
(``fbc_rst_retime``, instance ``u_rst_retime``) on ``clk_core``, with its input tied high and its clear on the
synchronizer's output. The net across the block now carries a synchronized level to 18 flops and two gate
enables, and each unit's reset tree starts beside the unit. Assertion is still asynchronous through the
whole chain. Every unit leaves reset at the third ``clk_fast`` edge after ``rst_n`` rises, where the fast
units used to leave at the second, the bank units at the fourth and the list units at the sixth. In test
mode each flop is bypassed, so ``rst_n`` acts directly and a retiming flop's scan data cannot reset its
unit. The plan's Resets section lists the flops and derives the figures, and the interface states them.

The divider gate enables keep the synchronizer's own output (``rst_gate_n``, from ``49c6434``). The gates
therefore close one fast edge before the phase counter leaves reset with the units, so no divided edge falls
on the release, and the first ``clk_bank`` and ``clk_list`` edges come two and four fast edges after it.
``lane_ready`` rises at the 2060th fast edge after ``rst_n`` rises, against the 2061st before, because the
bank units now leave reset ahead of the first bank edge rather than at it. The minimum low time of ``rst_n``
stays 200 ns, because the assertion path is unchanged and the release only comes later.

The ``[[crossing]]`` entries of the sign-off configuration are unchanged. In the functional mode ``rst_n``
still reaches only the two synchronizer stages, and the retiming flops are in the fast clock's domain, which
the crossings check confirmed.

Checks
======

Unless the row says otherwise, every run used the RTL of ``5e967f5``, the tests of ``c5ef9c5`` and the
synthesized netlist of that RTL. The placed netlist is the flow's own ``3_place`` stage in this work, which
stood in for a final netlist, because no routed layout exists yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Testbench on the RTL, twelve runs, in Verilator (``tb/run.sh``) and in the four-state simulator
     - 12 of 12 pass in each
   * - Unit benches under ``tests/unit``, four-state simulator
     - 10 of 10 pass. ``fbc_classify_tb`` and ``fbc_list_tb`` had not built since ``880bd92`` and now pass.
       ``fbc_hash_tb`` now waits out the retiming edge before its first traffic.
   * - ``marmot_fbc_reset_tb``, releases at four phases of the fast clock
     - 18 of 18 checks. Every unit leaves reset after fast edge 3, and ``lane_ready`` rises after edge 2060.
       On the RTL of ``49c6434`` the units left reset after edges 2 to 6 and ``lane_ready`` rose after 2061.
   * - The same bench on broken copies of the RTL
     - fails with the spill collector retimed on ``clk_bank`` (4 checks) and without the test bypass (1 check)
   * - Four-state reset check, RTL, synthesized and placed netlists, both starts, ``scan_out`` checked on
       the netlists (tests of ``bc22d92``)
     - 6 of 6 pass, ``lane_ready`` after fast edge 2060 of ``rst_n`` (9.54 us). The broken-RTL
       demonstration fails as it must, and a copy of the RTL with a second retiming stage fails both runs
       at edge 2061.
   * - Scan shift on the placed netlist
     - 16 of 16 chains (1,073 to 1,074 flops), every retiming flop in a chain. The broken-chain
       demonstration fails as it must.
   * - Sign-off gatesim, twelve runs from seed1, seed2, seed3 and ones, on the synthesized and the placed
       netlist
     - 24 of 24
   * - ``test=resets`` on the synthesized netlist in the simulator, two states from random starts 1 to 3
       and from all ones
     - 4 of 4 pass
   * - Sign-off design, bench, coverage and mutants
     - pass. Lines 99.80%, branches 99.27%, mutants 26 of 30 and 20 of 20 in control logic, with the same
       four survivors as the release run. A stuck retiming flop in a bank was drawn and caught.
   * - Sign-off crossings, structure and rtl on the placed netlist
     - pass. rtl proves 55,026 of 55,031 compare points, and 5 lane window counter bits rest on 20,000
       random cycles.

Synthesis gives 105,865 cells and 17,182 flops, against 104,855 and 17,166 on the RTL of ``49c6434``. The
flops are 18 retiming flops more and the two divided-domain release flops less. All 18 retiming flops are
separate cells under their units' instance names.

Layout
======

Measured by sign-off's slack check on the layout of run ``run_f`` (flow of ``80cecd8``, RTL with this
pipeline and the read fixes of ``d9698ad``), extracted, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Release run (RTL of ``49c6434``)
     - ``run_f``
   * - Recovery at slow, worst
     - -0.066 ns, ``stage2`` to lane 2 through 30 buffers
     - +0.278 ns, ``u_hash.u_rst_retime`` to ``u_hash.g_capture[3].ready``
   * - Recovery at slow, synchronizer to a retiming flop
     - 
     - +0.469 ns, to ``g_bank[7].u_bank.u_rst_retime``
   * - Removal at fast, worst
     - 
     - +0.235 ns, ``g_bank[3].u_bank.u_rst_retime`` to ``rb_done``

In the shift mode the resets are held by the bypass, and no recovery or removal check exists.

The whole sign-off of ``run_f`` also passed gatesim, equiv, rtl, crossings and structure on that final
netlist. The unit benches, ``marmot_fbc_reset_tb`` among them, are not part of
``make ci`` or ``make signoff``, so only the reset check's edge count runs there.
