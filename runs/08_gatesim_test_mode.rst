========================================
Gate-level test mode of ``test=resets``
========================================

Sign-off's gatesim check failed ``test=resets`` on both netlists of the release run, and only in the section
that runs with ``test_mode`` high. The RTL passed the same run. The synthesized netlist of commit ``5f0c5be``
(RTL of ``49c6434``) was rebuilt and run through sign-off's gatesim check alone, and it failed in the same way
from every start::

    fail synth/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL
    [145525000] resets: test mode
    ERROR [159833000] test mode: core not ready, STATUS 0000000c
    ERROR [159851000] CORE_READY_RISE in test mode: register 000c read 00000000, expected 00000002 (mask 00000002)
    [159953000] resets: core reset in test mode
    ERROR [174061000] after a core reset in test mode: core not ready, STATUS 0000000c

STATUS 0x0C reads CORE_RESET and RELOAD_BUSY, so the fabric ran on ``clk_fast`` as it should and saw the
core's ``core_in_reset`` stay high.

Waveform
========

The gate-level bench was built again with the command that sign-off wrote beside its log, with tracing
added and a dump window of 8 us bound into the bench from a file in ``build/``. The trace of seed 1 shows:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - Event
   * - 145,525.1
     - ``rst_n`` falls with ``test_mode`` low. The three bypass mux outputs of ``u_rstgen`` (``rst_fast_n``,
       ``rst_bank_n``, ``rst_list_n``) fall with it.
   * - 145,625.1
     - ``test_mode`` rises.
   * - 145,935.64
     - ``rst_n`` rises. In test mode each mux selects ``rst_n``, but all three outputs stay low.
   * - 145,939.915 and 145,944.545
     - the two synchronizer stages rise, so ``clk_core`` runs and the stages leave reset.
   * - to the end
     - the flop of ``u_control.core_in_reset`` is never set, although ``clk_bank`` runs at the fast rate.

A mux output that ignores its selected input points at the simulation, not at the netlist. The same
netlist passes ``test=resets`` in the project's own simulator, in four states and in two states from a
random start.

Diagnosis
=========

In the C++ that Verilator generated, the term ``rst_n & test_mode``, which the three muxes share, is a
variable of its own that is assigned only in the time-zero settle. Each mux output is recomputed when the
flop beside it updates, but always from that stale term. Verilator schedules combinational logic after a
write from a module process, and the bench wrote both pins from class code. A case of a few lines with two
such muxes reproduces it: with the pins written from a class task the outputs stay low, and written from
an ``initial`` block they follow. With one mux, or with the RTL's ``?:``, the term is not shared and the
output is correct, which is why the RTL passes. In the functional mode the term is 0 whatever ``rst_n``
does, and every reset reaches the flops through the synchronizer, so only the test-mode section showed it.

The RTL is correct, and it does what the interface's Resets section states for ``test_mode``. The bench is
wrong for the simulator that sign-off uses, so the fix is in the bench.

Fix
===

Commit ``87b3d30`` adds a module process that sets ``rst_n`` and ``test_mode`` from two bench variables on an
event, and a class task that sets them. The test-mode section enters test mode, releases ``rst_n`` and
pulses the core reset through it. The other sections still write ``rst_n`` from class code, which is safe
while ``test_mode`` is low.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Sign-off gatesim, ``synth/test=resets``
     - fails from seed1, seed2, seed3 and ones
     - passes from seed1, seed2, seed3 and ones
   * - Sign-off gatesim, all twelve runs on the synthesized netlist
     - 11 of 12
     - 12 of 12
   * - ``test=resets`` on the synthesized netlist in the project's simulator, two states from random
       starts 1 to 3 and from all ones
     - random start 1 passes (the others were not run)
     - 4 of 4 pass
   * - RTL bench, ``tb/run.sh``
     - 12 of 12
     - 12 of 12
   * - Core-in-reset flop after ``rst_n`` rises in test mode (trace)
     - never set
     - set at the first ``clk_bank`` edge, 4.3 ns after ``rst_n`` rises

Not run here: the final netlist, because this work has no layout. Its gatesim row in ``signoff/pending``
stays until the next whole run reads it. A bench section that drives a netlist's purely combinational path
from class code would meet the same fault, and none other is known.
