Testbench at four lanes
=======================

The block runs four fail lanes (``LANES`` = 4 in the top and in the reference model). The testbench keeps
its twelve runs, the workload's record mix and fractions, the measurement of ``lane_rate_pct`` and every
existing check. At four lanes, sign-off's mutant check caught 27 of 30 mutants and 18 of 20 control mutants,
above its bars of 26 and 14. This record covers the five survivors. Two of them can be told apart at the
ports and now fail ``test=resets``. For the other three, no port sequence can show a difference. Each of those
three has its argument below.

Every figure comes from ``signoff run signoff/marmot_fbc.toml`` with ``--only`` and ``-j 4`` on this branch,
or on the named commit where a row says so. The out folders are ``so_bench_0``, ``so_bench_1`` and
``so_mut_1`` under ``/var/cache/bench``, and the mutant run of the four-lane commit is
``/var/cache/m4/so_mut``.

Bench and model changes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Commit
     - Change
     - Reason
   * - ``65ff8bf``
     - ``LANES`` = 4 in the reference model
     - four lanes in the top. No other bench change
   * - ``cb8a0a1``
     - clock hold for ``clk_fast``, and a core reset in test mode with the clock stopped and records held at
       the blocked result port (``test=resets``)
     - mutant 14, ``u_result.list_held`` without reset (``fbc_result.v`` line 67)
   * - ``32bdb20``
     - core resets in test mode with the clock stopped, 0 to 13 fast cycles after a write of
       ``ROW_LINE_THRESH`` (``test=resets``)
     - mutant 16, ``u_control.u_sync_cfg_req.stage1`` without reset (``fbc_sync.v`` line 14)

Stopped-clock resets
--------------------

In test mode ``rst_n`` bypasses the reset synchronizer and the retiming stage and acts directly, and the
interface gives an asynchronous core reset. A core reset in test mode therefore needs no ``clk_fast`` edge.
In functional mode the synchronizer holds every unit in reset for at least two fast edges after ``rst_n``
rises, and ``clk_bank`` runs at the fast rate through the reset. That is why mutants 14 and 16 had survived
every reset of the earlier sweeps (run record Testbench gaps). Both new sections hold ``clk_fast`` low after
a falling edge, pulse ``rst_n`` for 200 ns and then restart the clock.

The first section blocks the result port until a list record waits, then resets. The existing quiet check
(``res_valid`` low through the core reset and the clear sweep), a count of the records after the reset and
``STAT_FAULTS`` must show nothing from before the reset. Under mutant 14 the held list record left the core
in the clear sweep::

    ERROR [665966000] res_valid high during the core reset or the clear sweep
    ERROR [679999000] 1 records left the core after the stopped-clock reset

The second section writes ``ROW_LINE_THRESH`` and stops the clock 0 to 13 fast cycles later. After each
reset the core must become ready with ``lane_ready`` high, and the fabric must return the value written.
Under mutant 16, at 8 cycles the fabric had just withdrawn a request that the core had already taken. The
first synchronizer stage still held that request through the reset, so the core took the word again and
raised an acknowledge that the fabric never asked for. The fabric's reload then ran ahead of the core::

    ERROR [729845000] stopped-clock reset 8 cycles into a transfer: lane_ready 0000 with the core ready

On an RTL copy with that reset removed, the hold checker reported that the fabric changed its held word
(RELOAD_START 8/00000007 to 0/00000030) before the core's acknowledge. In a longer exploratory run,
``STATUS`` stayed at RELOAD_BUSY.

The port checks are disarmed over each stopped-clock reset and armed again at the first falling edge. The
reason is that Verilator 5.046 judged the held-record assertion of the result port at the next clock edge as
if the reset in between had not happened. The second section does not probe counts, because in test mode the
bank clock runs at every fast edge. A threshold probe there read twice the expected count (0x4E against 0x27
at a threshold of 40), on the unmutated design as well.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before (``d80260b``)
     - After (``32bdb20``)
   * - Bench runs, ``--only design,bench``
     - 12 of 12 pass, 30 s (``so_bench_0``)
     - 12 of 12 pass, 28 s (``so_bench_1``, with ``lock``)
   * - ``lane_rate_pct`` on ``test=workload``
     - 100 (min and max 100)
     - 100 (min and max 100)
   * - Simulated time of ``test=resets``
     - 661 us
     - 751 us
   * - Coverage, lines / branches
     - 99.797% / 99.223% (``so_mut``)
     - 99.797% / 99.223% (``so_mut_1``)
   * - Mutants, all
     - 27 of 30, 90.0% (``so_mut``)
     - 29 of 30, 96.7% (``so_mut_1``)
   * - Mutants, control
     - 18 of 20, 90.0%
     - 18 of 20, 90.0%
   * - Coverage and mutant check time
     - 112 s and 288 s
     - 123 s and 320 s

The other eleven runs end at the same simulated time before and after, so the clock hold changes nothing
while it is off. The twelve runs also pass through ``tb/run.sh`` with the hold checker bound. The bench
check's time varies by a few seconds with the machine's load.

Survivors that stay
-------------------

Mutant 4 (all) inverts ``~clear_done`` in ``s1_valid | ~clear_done``, the enable of bank 1's read-register
gate (``fbc_bank.v`` line 231). The read register feeds only ``stored_word``, and that word is used only in a
cycle with ``s2_valid`` high: by the spill and line events, the write data and ``rb_data``. ``s2_valid`` is
``s1_valid`` one edge later, and both enables contain ``s1_valid``. Both designs therefore load the read
register from the same SRAM output at every edge whose value is later used. They differ only at edges whose
value is never read, from any start state, through any reset and with ``scan_en`` at either level. The
argument in the pending list holds. Note that during the clear sweep ``s1`` holds clear entries, which read
nothing, as well as reads.

Mutant 90 (control) ties the load condition of ``u_control.rb_index`` to 1 (``fbc_control.v`` line 313), so
the register copies ``rd_addr[11:2]`` at every bank edge. The banks read ``rb_index`` only as the issue index
of a readback, in the one cycle in which ``rb_valid`` is high and ``readback_busy`` is low. ``rb_valid``
still rises only at an edge where the original condition holds, and that edge loads the same value in both
designs. ``readback_busy`` is always low when ``rb_valid`` rises. It clears at the edge after ``rb_valid``
falls, while ``rd_ack`` blocks a new read for at least two edges. The issue at the next edge then sets
``readback_busy``, so the value of ``rb_index`` at any other time reaches no port. This applies whatever the
fabric does with ``rd_addr``, so the guess that the bench never changes the read address during a read does
not explain this survivor.

Mutant 97 (control) ties the second ``candidate >= LANES`` wrap of bank 5's round-robin winner to 0
(``fbc_hash.v`` line 172). ``last_winner`` is two bits, so ``candidate`` = ``last_winner`` + ``offset`` lies
between 1 and 7 for ``offset`` 1 to 4. After the first wrap it lies between 0 and 3, below ``LANES`` = 4, so
the second compare is false for every value of ``last_winner``, reachable or not. The mutant changes no
signal, and coverage agrees: lines 172 and 173 of ``fbc_hash.v`` are the only lines never run. At
``LANES`` = 3 the second wrap served only the unused winner code 3.

Not checked
-----------

* Gate-level runs of the new sections were not made, because this worktree has no netlists. Sign-off's
  gatesim check repeats the twelve runs on each netlist, and ``test=resets`` now simulates 90 us more.
* The four-state simulator was not run on the new sections.
* Only seed 1 was run, as sign-off does. The catch of mutant 16 depends on the transfer's cycle timing in test
  mode, which is the same for every seed, and the sweep covers 14 cycles around the 8 at which it showed.
* Traffic in test mode was used only to place records at the result port. Counts and classification in test
  mode are not checked, because the bank clock runs at every fast edge.
