==================
Synthesis warnings
==================

Synthesis of the RTL of release 1.0 prints three classes of warning. They were read from the log of
``make synth THREADS=4`` on commit ``65b496b``, whose ``1_synth.v`` equals that of release 1.0 byte for byte,
and traced in that netlist and in the final netlist ``7_eco.v`` of release 1.0. None of them shows a fault,
so every class stands and the RTL is unchanged. The message codes, the log lines and the way to list every
warning are in the synthesis log excerpt in ``tools/``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 38 30

   * - Class
     - Warnings
     - Points at
     - Covered by
   * - test_mode at the core's clear pins
     - 147
     - every register that a unit's retiming bypass clears, 1,317 flops in 17 units and the divider
     - four-state reset check, test_mode cases
   * - Reset bypass multiplexers
     - 1
     - the synchronizer's bypass and the 18 retiming bypasses, 19 two-input multiplexer cells
     - four-state reset check, test_mode cases, and ``test=resets`` in sign-off's gate-level runs
   * - Hash arbiter index
     - 1
     - the read ``request[candidate]`` of the round-robin pick, ``fbc_hash.v`` line 175, in each of the
       eight bank arbiters
     - ``fbc_hash_tb``, and the testbench at three lanes

test_mode at the core's clear pins
==================================

Every unit and the divider clear their registers through their own retiming bypass,
``test_mode ? rst_sync_n : released``, and ``rst_sync_n`` is itself the synchronizer's bypass,
``test_mode ? rst_n : stage2``. A change of ``test_mode`` therefore reaches each clear pin in two ways: at
the select of the unit's bypass, and through the synchronizer's bypass at its other arm and at the clear of
the retiming flop. Synthesis names the registers behind these pins, one warning for each (130 source
lines, because the hash unit's generated registers are named one by one). Both netlists keep this structure,
with these loads on the 18 bypasses:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers named
     - Flops cleared through the bypass, each instance
   * - ``g_lane[k].u_lane``, 3 instances
     - 32 (lane 10, merge 10, window 10, queue 2)
     - 211
   * - ``g_bank[b].u_bank``, 8 instances
     - 15
     - 33
   * - ``u_hash``
     - 20
     - 34
   * - ``u_spill``
     - 11
     - 38
   * - ``u_control``
     - 32, and 2 of the two-flop synchronizer
     - 252
   * - ``u_classify``
     - 10
     - 19
   * - ``u_list``
     - 15
     - 67
   * - ``u_result``
     - 7
     - 7
   * - ``u_clkgen`` (phase counter)
     - 3
     - 3

The 18 retiming flops are cleared by the synchronizer's bypass, and the two synchronizer stages by ``rst_n``
alone. ``test_mode`` also reaches the clock pin of all 17,184 flops and of the eleven SRAMs, through the test
enables of the three divider gates and through the fabric clock mux.

The two ways can only act against each other when ``test_mode`` changes while ``rst_n`` is high. The
interface lets it change only while ``rst_n`` and ``ahb_hresetn`` are both asserted, and holds both for
their minimum times afterwards. While ``rst_n`` is low, both synchronizer stages and every retiming flop are
cleared, so every arm of the 19 bypasses is low and the change only moves a select between two low inputs.
No clear pin can rise. The divider gates are enabled during a core reset, so their test enables change no
core clock. The fabric clock mux can give a short edge when it switches, and that edge meets the fabric
registers with ``ahb_hresetn`` asserted. The 38 fabric flops without a reset can take a value on it, as on
any other edge during the reset. The shift mode holds ``test_mode`` high throughout, and the functional mode
holds it low.

Reset bypass multiplexers
=========================

Synthesis asks for a choice in front of a clear pin to be built as an AND-OR of three pairs, whose
consensus term holds the output when the select turns between equal arms. The kit has no such cell, so each
bypass is a two-input multiplexer cell (``sg13g2_mux2_1`` or ``_2``), which may glitch when its select and an
arm turn together. The log names no cell. A case of a few lines, the synchronizer and its bypass in front of
one register's clear, gives this warning alone, and with a retiming bypass behind it the first class as
well. So the warning points at the 19 bypasses listed above, which are the only choices in front of a clear
pin or a synchronizer's first flop in either netlist.

No use that the interface allows turns a select and an arm together. In the functional mode the select is
static. In test mode only ``rst_n`` turns, and the multiplexers pass it as an arm. A change of
``test_mode`` happens with every arm low, as above. The four-state reset check changes the select with both
resets asserted. Sign-off's gate-level ``test=resets`` releases ``rst_n`` in test mode on both netlists, and
passed in release 1.0 (24 of 24 gate-level runs). It was not run again here.

Hash arbiter index
==================

Each bank arbiter picks the first request after ``last_winner``. The pointer is two bits, is reset to
``LANES - 1`` and is loaded only with a winner below ``LANES``, so at three lanes the code 3 comes only from
scan data. The pick adds each offset from 1 to ``LANES`` to the pointer and wraps the sum twice, so every
pointer code gives a candidate below ``LANES``. At three lanes the largest sum is 3 + 3 = 6, which wraps to 3
and then to 0. The second wrap was added for the unused code in ``ef8894e``.

Synthesis counts the bits of the integer ``candidate``, not its range, and warns that a read past the end
would be unknown in simulation and free in the netlist. The equivalence reference marks the read as unknown,
and the equivalence check lets it match any value. No register state reaches that case, so the proof of the
arbiter is not weakened. The warning is printed once, for bank 0, and holds for all eight arbiters.

``fbc_hash_tb`` runs the arbiter at four lanes (round robin, one bank shared by four lanes, random bank
stalls). Run here in the simulator on ``fbc_hash.v`` and ``fbc_rst_retime.v`` alone, it passed with 2,959
updates delivered. The testbench runs it at three lanes. No bench loads the pointer code 3, so that case
rests on the range above, which was enumerated for all four codes at three and four lanes.

test_mode changed under reset
=============================

The four-state reset check covers the class test_mode at the core's clear pins. Besides its two starts, it
now raises and lowers ``test_mode`` after both resets are asserted (``test_toggle``), and starts in test mode
with both resets low and leaves it (``test_leave``). The changes are 40 ns apart, and both resets are then
held for their minimum times from the last one. Each run must release without an unknown control output or
``scan_out`` bit on the netlists, and ``lane_ready`` must rise at fast edge 2060.

Runs of ``make reset-check -o build/marmot_fbc/1_synth.v -o build/marmot_fbc/7_eco.odb`` and
``make reset-check-demo``, with ``SIM_THREADS=4``, on the RTL of this branch and the two netlists of
release 1.0 copied into ``build/marmot_fbc``:

.. code-block:: text

    reset check: marmot_fbc.7_eco.test_toggle
      [92000] reset check: test_mode 1 with both resets asserted
      [132000] reset check: test_mode 0 with both resets asserted
      [332000] reset check: both resets released
      [25332000] reset check: lane_ready rose 9.54 us after the release, after fast edge 2060 of rst_n
      reset check: 6650 samples, 0 with an unknown control output
    reset check: 12 passed, 0 failed
    reset check break demo: PASS, all 4 runs on the broken RTL failed

.. list-table::
   :header-rows: 1

   * - Design
     - Release 1.0
     - This branch
   * - RTL
     - 2 of 2 pass
     - 4 of 4 pass
   * - Synthesized netlist ``1_synth.v``
     - 2 of 2 pass
     - 4 of 4 pass
   * - Final netlist ``7_eco.v``
     - 2 of 2 pass
     - 4 of 4 pass
   * - Broken RTL, reset of ``res_valid`` removed
     - both runs fail
     - all 4 runs fail

``lane_ready`` rose at fast edge 2060, 9.54 us after the release, in all 12 runs.

Not checked
===========

The simulator runs the cells without delays, so it cannot show a pulse from two paths of unequal delay. The
test_mode cases show that a change under reset leaves nothing behind after the release, and the low arms
above rule out the pulse itself. No broken design was made that only the test_mode cases would catch,
because such a fault has to keep a value through the reset that follows the change. The layout was not
rebuilt and sign-off was not run.
