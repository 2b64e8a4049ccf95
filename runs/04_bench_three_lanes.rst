Testbench at three lanes and the flush ordering fault
=====================================================

The testbench was first written for four lanes. At ``LANES`` = 3 every run failed, first because lane 3 was
driven without a design lane behind it, and then with records reported for lines that had no fails. The
second symptom came from the simulator: Verilator 5.046 sends a ``push_back`` or ``pop_front`` on a queue
element of a fixed array whose size is not a power of two to an empty temporary, so each lane queue of the
bench and the model's per-lane update queues held at most one entry. The bench now keys the lane queues by
lane and the model goes through a local handle, each with a one-line comment. At four lanes the array size
was a power of two, which is why the fault had not shown.

The workload then gave 91%. Its line replacements and threshold crossings came in bursts, in step on every
lane, which filled the bank event queues. They are now spread one in 32 visits and the lanes are offset in
phase, with half of the records still coalescing and cell events at about one in 60 records a lane.

One run still failed on the RTL: ``test=flush``, flush during traffic. A lane drained its window while two
records taken before ``lane_ready`` fell still waited in the skid buffer behind a full cell queue, so a cell
was decided against lines that those records had not yet reached. The window now drains only once the skid
buffer and the first stage are empty (commit ``4365de6``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing (``tb/run.sh``)
     - 0 of 12, then 11 of 12
     - 12 of 12
   * - ``FIGURE lane_rate_pct``
     - 91
     - 100
   * - All runs together
     - 
     - about 9 s, plus a 24 s build

Each kind of check was seen to fail once on a mutated RTL copy outside the repository: bank count
wrapping, a one-cycle ERROR response, a result register that does not hold, a wrong LINE_MIN reset value,
an undercounting statistic, ``lane_ready`` at half rate and ``lane_ready`` high during the clear sweep.

Not covered: ``test=ahb`` makes no ERROR response (``test=core_reset`` does), ``scan_out`` and
``test_mode`` are not exercised, and cells are checked only loosely where the age rule acts.
