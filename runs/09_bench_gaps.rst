Testbench gaps: interrupted transfers, exact age and held handshake data
=========================================================================

The testbench had four known gaps. Resets during configuration transfers came only after the transfer had
landed, age eviction was never timed exactly, one compact-cluster section changed ``LINE_MIN`` after its
records were queued, and nothing checked that the data held over the fabric and core handshakes stayed
stable. Four mutants also survived sign-off's mutant check. Each gap is now covered by a section of an
existing run, so that sign-off runs it. The new sections found three faults in the RTL of ``49c6434``. Their
checks stay in and fail, and the two runs that fail on the RTL are listed in ``signoff/pending``.

The runs below were made on the RTL of ``49c6434`` with the bench of this branch, in Verilator through
``tb/run.sh`` and in the simulator for ``test=ahb``, ``test=core_reset`` and ``test=fabric_reset``.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Gap
     - Covered by
     - Result
   * - Resets during transfers
     - reset sweeps in ``test=core_reset`` (``rst_n``), ``test=fabric_reset`` (``ahb_hresetn``) and
       ``test=resets`` (both)
     - fails on faults 1 and 2
   * - Age eviction timed exactly
     - exact-age section at the end of ``test=cells``
     - passes, with a lag of two fast cycles that the interface does not state
   * - Compact cluster checked exactly
     - compact-cluster section of ``test=cells``
     - passes, the 20 cell records of the epoch exactly as listed
   * - Held handshake data
     - ``tb/fbc_hold_checker.sv``, in every run of ``tb/run.sh`` and in an extra bench of sign-off
     - fails on faults 3 and 1
   * - Surviving mutants
     - exact-age section, reset sweeps
     - two caught, two that the ports cannot show

Reset sweeps
------------

Each sweep places one reset of the specified minimum length (``rst_n`` low for 200 ns, ``ahb_hresetn`` low
for four fabric cycles, or both at once) a whole number of fabric cycles after the address phase of one
transfer. The transfers are a write of ``ROW_LINE_THRESH``, swept from 0 to 10 cycles (the idle handshake
ends 8 cycles after the address phase), and a readback of a counter word with a known count, swept until the
reset lands three cycles after the read has ended. Sweeps with ``rst_n`` also meet readbacks issued during
the clear sweep of an earlier core reset. ``rst_n`` falls at a random point inside its fabric cycle.

Every trial starts from up to 300 random records in flight and a random ``res_ready`` rate. During a fabric
reset the master writes ``CLUSTER``, which must not be taken. In the first fabric cycle after each reset the
master writes ``COL_LINE_THRESH`` and reads it back, and after a core reset it reads ``STATUS`` and makes a
core read, which must end with ERROR. After the reload, lines with threshold - 1 and threshold fails show
through their reported flags that the core holds the row and column thresholds that the host reads. An
interrupted readback must end with ERROR, or with OKAY and the right word when its data phase ended before
the reset began or within three fabric cycles after ``rst_n`` fell, while the fabric's synchronizer can still
hold ``rd_ack``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trials, Verilator, seed 1
     - ``rst_n``
     - ``ahb_hresetn``
     - both
   * - Writes ended before the reset / after it began / cut by the bus reset
     - 9 / 2 / 0
     - 9 / 0 / 2
     - 9 / 0 / 2
   * - Readbacks ended before the reset / ERROR / OKAY after it began / cut
     - 6 / 5 / 2 / 0
     - 3 / 0 / 0 / 9
     - 3 / 0 / 0 / 9
   * - Readbacks in the clear sweep: before / ERROR / OKAY after it began / cut
     - 5 / 4 / 3 / 0
     - none
     - 4 / 0 / 0 / 8

The two readbacks that ended OKAY after ``rst_n`` fell returned the right word within the synchronizer's
three cycles. The interface says that a read that a core reset interrupts ends with ERROR, and does not say
whether a read already answered counts as interrupted, so the bench accepts the word there.

Fault 1. A core read during the clear sweep, met by a second core reset 3 to 5 fabric cycles after its address
phase, ends OKAY with data 0. The core has answered with ``rd_ack`` and ``rd_error`` = 1. The reset clears
``u_control.rd_error`` to 0 while ``rd_ack`` is already in the fabric's synchronizer, and the fabric sees
``rd_ack`` before ``core_in_reset``. The interface gives ERROR for a read while the core is clearing and for a
read that a core reset interrupts. Verilator shows it at delays 3, 4 and 5, the simulator at delay 3::

    ERROR [611045000] core reset 3 cycles into a counter readback in the clear sweep: readback during the clear sweep ended OKAY with 00000000

Fault 2. Counter readbacks during the reload that follows a fabric reset alone end with ERROR. The reload
holds ``u_control.core_ready`` low through ``reload_busy``, and the core answers every read with
``rd_error`` = ``~core_ready``. The interface gives ERROR only while the core is in reset or clearing, or for
a read that a core reset interrupts, and a fabric reset alone lets the core go on. A readback of a second
known word, four fabric cycles after ``ahb_hresetn`` rose, ended with ERROR in every trial (23 of 23 in
Verilator, 24 of 24 in the simulator). The check also stands guard against the fabric taking the stale answer
of the read that the reset cut short, which would show as OKAY with the other word, and that was never seen.

Fault 3. ``u_ahb`` loads ``cfg_addr`` and ``cfg_data`` at every fabric edge while ``ahb_hresetn`` is low.
``reload_active`` resets to 1 and ``cfg_req`` and ``cfg_ack_seen`` to 0, so ``send_reload`` is high in reset
and the held word becomes RELOAD_START (``cfg_addr`` 8, ``cfg_data`` 7). A write whose request was still high
when the fabric reset began (delays 4 and 5 with ``ahb_hresetn``, 4 to 6 with both) then changes under the
core, which may still load it for up to three bank cycles through its synchronizer. This is the mixed word of
design review item R4, which the held registers without reset were meant to prevent. The ports showed the
right thresholds in every trial, because the reload repeats every register, and only the hold check fails::

    %Error: fbc_hold_checker.sv:37: ... hold: u_ahb.cfg_addr/cfg_data changed from 0/000000bc to 8/00000007 before cfg_ack was seen, in a fabric reset

The sweeps passed every other rule: no write during a fabric reset was taken, every first-cycle write was
taken with no wait state, every first-cycle core read after a core reset ended with ERROR, ``STATUS`` showed
the core not ready, and the probed thresholds matched the host's registers after every reset.

Exact age
---------

The section times cell exits and merge-entry evictions on all three lanes at once. A cell that leaves the
window by age is dropped when a record of ``LINE_MIN`` fails reopens its row no later than ``AGE`` + 2 fast
cycles after the cell was taken, and is sent as a SINGLE when the row opens one cycle later. A cell that a
17th cell pushes out is dropped while its row, opened by an earlier record, is younger than ``AGE`` + 2 cycles
at the 17th cell, and is sent otherwise. Each trial sits one cycle inside or one cycle outside the bound, and
the bench checks that every record was taken in its planned cycle. At ``AGE`` = 32 there are 32 window trials,
which place the cell in every window slot on each side, and 64 merge trials, which place the row in every
row entry on each side with its allocation time at two phases 2 cycles apart. ``AGE`` = 211 and 1000 add two
trials of each kind. After each ``AGE`` the epoch's cell records are compared with an exact list (3,216, 102
and 102 records), and all matched.

Both rules hold with a lag of exactly two fast cycles for every ``AGE``, slot and lane, because the age
compare is registered in two stages. The section fails with a lag of 1 or 3. The interface says that a cell
leaves the window "when it is ``AGE`` fast cycles old", so read literally it expects no lag, and this section
would then fail. The bench holds the lag in ``AGE_LAG``. Either the interface states the two cycles, or the
compare loses a stage and ``AGE_LAG`` becomes 0.

Held handshake data
-------------------

``tb/fbc_hold_checker.sv`` binds one checker into ``fbc_ahb`` and one into ``fbc_control``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Held signals
     - Clock
     - Window
   * - ``u_ahb.cfg_addr``, ``cfg_data``
     - fabric
     - from ``cfg_req`` rising until ``cfg_ack_seen``, or through a fabric reset until its release
   * - ``u_ahb.rd_addr``
     - fabric
     - from ``rd_req`` rising until ``rd_ack_seen``, until the fabric withdraws ``rd_req`` for a core reset, or
       through a fabric reset until its release
   * - ``u_control.rd_data``, ``rd_error``
     - bank
     - from ``rd_ack`` rising until ``rd_req`` falls, through a core reset

A fabric reset keeps the fabric windows open because the core can still load a word whose request the reset
dropped. The read window also ends when the fabric withdraws a read with ERROR for a core reset, because the
core is then in reset and never loads that address. A change in a window is an ``$error``, which stops a
Verilator run unless ``+verilator+error+limit`` is given, as ``tb/run.sh`` does.

Sign-off's design check rejects a main bench that reaches inside the design, and it failed on the two
binds. The same bench also runs on the netlists, which have no such modules. The checker therefore runs in
every run of ``tb/run.sh`` and in an extra bench of ``signoff/marmot_fbc.toml`` on ``test=ahb``,
``core_reset``, ``fabric_reset`` and ``resets``, which counts for coverage and mutants but not at a release
and never on a netlist. It was seen to fail on faults 3 and 1 above and, for ``rd_addr``, on a copy of the
RTL outside the repository that loads ``rd_addr`` in every cycle. It runs in the simulator as well.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Survivor of run ``build/signoff/mutants``
     - Test
     - Result
   * - 0, bit 1 of the lane-0 row merge tail time inverted
     - exact-age merge trials
     - caught, missing and unexpected SINGLE records at ``AGE`` = 32
   * - 20, bit 15 of the time written into lane 2's window, slot 11
     - exact-age window trials
     - caught, the cell leaves at once and is sent where it should be dropped
   * - 12, ``u_result.list_held`` without reset
     - core reset with records held at the blocked result port, reset sweeps
     - survives
   * - 15, ``u_control.u_sync_cfg_req.stage1`` without reset
     - every core reset of the sweeps
     - survives

Mutants 0 and 20 were run with the bench of this branch on sign-off's own mutant build, and ``test=cells``
failed on each. Mutant 12 cannot reach the ports. While the core is in reset ``list_drain_ready`` and
``spill_held`` are reset, so the next state of ``list_held`` is 0, and the fast clock runs through every core
reset, which lasts at least two fast edges after ``rst_n`` rises. The flop is therefore cleared at the first
fast edge inside any reset, from any start state. Mutant 15 makes the core see a ``cfg_req`` that was high
during its reset one bank cycle earlier after the release. At every core reset of the sweeps the fabric's
RELOAD_START request was high when the core left reset, and the core loaded the same word one bank cycle
sooner. That latency is not defined at the ports, because the request crosses between unrelated clocks. The
logs of ``test=core_reset``, ``fabric_reset`` and ``resets`` under mutants 12 and 15 were identical to those
of the unmutated design.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - All
     - Control
     - Coverage, lines / branches
   * - ``build/signoff/mutants``, bench of ``5f0c5be``
     - 26 of 30
     - 20 of 20
     - 99.8% / 99.28% (release run)
   * - ``build/signoff/bench``, this branch
     - error, runs fail
     - error, runs fail
     - error, runs fail
   * - ``build/signoff/scratch``, this branch with the three failing checks printing instead of failing
     - 28 of 30
     - 20 of 20
     - 99.8% / 99.279%

Sign-off's coverage and mutant checks need every run to pass on the RTL. On this branch ``test=core_reset``
and ``test=fabric_reset`` fail on faults 1 and 2, and the extra bench fails on faults 1 and 3, so both checks
stop with an error and give no figure, and ``make ci`` fails. The last run, ``signoff run
signoff/marmot_fbc.toml --only bench,coverage,mutants`` on commit ``3a8d48d``, ended::

    OPEN  bench        14 of 16 items passed, 66 s
    ERROR coverage     1 of 2 items passed, 68 s
            error run: run test=core_reset of marmot_fbc_tb does not pass: BENCH FAIL, ...
    ERROR mutants      0 of 1 items passed, 72 s
    SIGNOFF FAIL marmot_fbc (not signed off): 0 passed; failed: coverage, mutants; open: bench; ...

The figures of ``build/signoff/scratch`` come from a copy of the bench outside the repository in which the three failing checks print their finding and
do not fail. They show what the checks give once the faults are mended, and are not the branch's result.

Run time
--------

The twelve runs take 8.2 s in Verilator on the bench machine, up from 5.0 s, with a build of about 16 s.
``test=core_reset`` now simulates 753 us, ``test=resets`` 640 us, ``test=fabric_reset`` 289 us and
``test=cells`` 295 us, so the watchdog's default is 1,200 us.

Not checked
-----------

* Gate-level simulation was not run, because this worktree has no netlists. The longer reset runs add about
  1 ms of simulated time to every gate-level start, and the two failing runs will fail there too.
* The hold checks bind nothing on a netlist and run only on the RTL.
* The test-mode section of ``test=resets`` was left as it was, and no traffic runs in test mode.
* Sign-off runs seed 1 only. Seeds 2 and 3 of ``test=cells``, ``core_reset``, ``fabric_reset`` and
  ``resets`` were run in Verilator and showed the same three faults and no other failure.
