Release 2.3
===========

Release 2.3 repairs two faults that release 2.2 shows at its ports, at ``LANES`` = 4 and 2, each on inputs that
the Marmot-FBC interface allows. One is in the lanes and gives wrong and missing fault records after a long
hold of the result port, and the other is in the fabric's handshake and gives a second flush and a second
FLUSH_DONE for one write. The RTL is repaired and the block is laid out anew from it with the flow of release
2.2.

The faults
----------

The window and both merge buffers read an age only for their tail, as the 16-bit difference between the
lane's cycle count and the time stamp taken at entry. Release 2.2 held the tail's old flag across the
count's wrap, but while the oldest cell waits for room in a full cell-event queue, the cells behind it wait
too, and the age hold keeps every merge entry. One that reached the tail more than 65,536 - ``AGE`` fast
cycles after it entered read as young. With ``AGE`` 20000 and the result port held 66,000 fast cycles, a due
cell Y2 stayed in the window and counted a later neighbour Z (CLUSTER count 1 instead of SINGLE), the repeat
of Y2 was lost as a duplicate, and the row and column entries of a 20-fail record stayed open and dropped the
later cells X and W. A hold of 30,000 cycles gave the records that the rules give.

A core reset clears the control unit's acknowledge. A FLUSH word still raised on the configuration handshake
when the reset came was therefore loaded again after it, and the fabric, which had ended the flush when it
saw the reset, showed ``CTRL.FLUSH`` rising with no write and set FLUSH_DONE a second time. Of 32 resets
falling 0 to 7.75 ``hclk`` cycles after the write, the 12 from 0 to 2.75 cycles did so.

The repair
----------

Every window cell and merge entry counts the wraps of the low 15 bits of the cycle count since it entered,
up to three (two flops each, behind one clock gate in each of the three buffers of a lane). At the tail, two
wraps with the 16-bit age's top bit clear, or three, mean past any ``AGE``, and one or none leaves the age
exact, so a cell or entry is read exactly however long it waited. The fabric withdraws a FLUSH word whose
acknowledge it has not seen when ``STATUS.CORE_RESET`` rises and sends it again once that bit has fallen; the
200 ns minimum reset keeps the core in reset until the request has fallen, so the core loads the word once,
after the reset, and the one flush runs once the core is ready. The interface states both rules (Counting,
Lanes; Flush), and the plan derives them (Lanes; Flush).

Tests
-----

Each fault has a test in the bench. ``test=cells`` ends with two age-wrap trials on every lane but the one
that stops the classifier, each holding the result port for 66,000 fast cycles at ``AGE`` 20000 with waiting
cells in every window slot and waiting lines in every merge slot, then probing a young line and a young cell
in the emptied buffers beside slots that have aged. ``test=core_reset`` ends with 32 trials of a 250 ns core
reset falling 0 to 7.75 ``hclk`` cycles after a ``CTRL.FLUSH`` write, a quarter cycle apart, each reading
``IRQ_STATUS`` and ``CTRL`` in turn for up to 28 us. Both fail on release 2.2's RTL and pass on release 2.3's
(session runs of ``tb/run.sh``):

.. code-block:: text

   release 2.2   test=cells       FAIL  ERROR cells: age count wrap, result port held 66000 cycles: lane 0's
                                        cell on E1's row left as nothing, expected SINGLE, since the entry
                                        was past its age (and lanes 2 and 3; Y cells left as CLUSTER count 1)
   release 2.2   test=core_reset  FAIL  ERROR core_reset: FLUSH word at a core reset, rst_n falls 0.00 fabric
                                        cycles after the write: FLUSH_DONE set 2 times for one write of
                                        CTRL.FLUSH (and CTRL.FLUSH read 1 again; 12 trials, 0 to 2.75 cycles)
   release 2.3   12 passed, 0 failed
   release 2.3   core_reset: 21 flushes ended at the reset, 11 ran once the core was ready

The first versions of the two tests (``f89f232``, the issue's inputs on one cell and one line of each kind)
also ran at ``LANES`` = 2 on a scratch copy of the bench and model, which is not in the repository: they
failed on release 2.2 and passed on release 2.3 there. The later trials ran at four lanes only.

The bench changed three times on the way:

* Sign-off allows twelve bench runs, and the two tests first stood as runs of their own. A CI rehearsal on
  ``0c4c37a`` failed the design check (``bench/runs: 14 runs (at most 12)``), so the trials moved into
  ``test=cells`` and ``test=core_reset`` (``45e43fe``), and the bench's watchdog became 2,500 us.
* The mutants check of the rehearsal on ``3b092c5`` left two survivors in the new logic: lane 3's column
  buffer reading entry 0's epoch for a tail in slot 2 (survivor 27), and lane 2's window slot 10 whose count
  never advances (survivor 96). With one waiting cell and one line of each kind, entries two slots apart held
  equal counts and most slots held nothing that waited. ``7e7c41b`` fills every slot and adds the young
  probes; ``e55947a`` makes both trials wait past the wrap, because in the one long trial slot 10 held the
  first due cell, whose held flag never reads the count. Scratch copies of the RTL with the column buffers'
  epoch read at ``k ^ 2``, the row buffers' at ``k ^ 1``, the window's at ``t ^ 2``, and window slot 5, 10
  or 12 never counting each fail ``test=cells``.
* Survivor 27 still survives: the trials reach a tail whose slot neighbours differ in age only where the
  young probe falls, and a test for every slot needs young entries to enter while the aged ones drain one by
  one, which the lane's input rule and the push-out from a full buffer do not allow in order. It stands in
  ``signoff/pending``.

A review of the repair (review table R52 to R56) ran scratch benches of one window and one merge buffer
(1,559 trials over 12 values of ``AGE``, waits to 200,000 cycles) and of the fabric and control unit (2,534
trials with one or two core resets, ``test_mode`` and fabric resets) with no miss on release 2.3's RTL. Its
findings changed the interface's wording, the RTL comments and the fabric hold checker, which now closes the
window of a withdrawn word only for a FLUSH word at the first edge after the reset is seen; a scratch fabric
that withdraws every word at a core reset fails ``test=core_reset`` on it.

Utilization
-----------

The age epochs add two flops, their clock gates and the count logic to each of the 192 window cells and merge
entries of the four lanes. The floorplan check of the rehearsal on ``3b092c5`` failed:

.. code-block:: text

   FAIL  utilization at the floorplan: 62.46% of the frozen outline (sized at 62%, within 0.25 points)

Sizing the outline again at 62% would need a die of about 7,674,000 um2, over the specification's die-area
goal of 7,620,000 um2, so the outline stays frozen and the requirements' 62% stands open in
``signoff/pending`` (``target_floorplan_utilization_62pct``). The floorplan check now reports the
utilization as open only at the figure that the pending row gives, 62.46%, and fails any other; its
demonstration still fails the sparse netlist (59.64%).

CI
--

The first rehearsal on ``44fdb9b``, with the system Python first on ``PATH``, stopped at once: pip refused
to install docutils into an externally managed environment. ``.ci/run`` now falls back to the distribution's
``python3-docutils`` (``0c4c37a``), and the later rehearsals installed it that way.

Release runs
------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``42ca481`` (empty ``build/``
and ``HOME``, the lock beside it), called ``rel23``. It synthesized the RTL, laid the block out, wrote the views
and signed off in 135 minutes, and ended ``SIGNOFF PASS marmot_fbc: 29 passed``
(``runs/excerpts/signoff_release_2.3.txt``). Every own check and demonstration passed but ``make
scan-shift-demo``, so the run ended ``own checks and sign-off: exit 1`` (``own_checks_release_2.3.txt``). The
demonstration moves one flop's scan data net into another's ``SCD`` pin, and at that chain position this
layout has an escaped net name, which the edit wrote without the space that ends it:

.. code-block:: text

   broken.v:370285: error: syntax error: expected an expression, found .
   scan shift break demo: FAIL, the check missed chains [0, 1, 2]

``1df6c10`` ends an escaped name with its space. Every own check and demonstration then ran again on
``rel23``'s build at ``1df6c10`` (run ``rel23b``) and passed, the scan demonstration failing the broken copy on
chains 0, 1 and 2 as it must (``own_checks_rerun_release_2.3.txt``). ``rel23b`` wrote the clock report and
views check logs in the build again before ``make excerpts`` read them, so the clock report and views check
excerpts, which name ``rel23``, come from ``rel23b``'s files; their insertion, skew, ratio-path and gate enable
lines and their views check lines equal those that ``rel23``'s make log holds for the same layout. No clean ``make signoff`` of
``1df6c10`` was run. Its figures against release 2.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (``rel22``)
     - Release 2.3 (``rel23``)
   * - Sign-off setup / hold, ns
     - +0.350 / +0.133
     - +0.245 / +0.117
   * - Synthesized cells, scan flops
     - 95,324 / 21,028
     - 97,308 / 21,437
   * - Utilization at the floorplan
     - 61.97%
     - 62.46%
   * - Power on the workload
     - 182.771 mW
     - 188.192 mW
   * - Static IR drop on VDD
     - 0.200%
     - 0.109%
   * - Insertion fast / bank / list, slow
     - 2.696 / 2.700 / 2.643 ns
     - 2.597 / 2.649 / 2.478 ns
   * - Skew fast / bank / list, slow
     - 0.278 / 0.340 / 0.077 ns
     - 0.248 / 0.360 / 0.101 ns
   * - Cell revision 0.1.4
     - hold -0.030 ns (from ``res_ready``), setup +0.044 ns
     - setup -0.089 ns (32 ``clk_fast`` endpoints, 30 from ports), hold +0.014 ns
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The CI rehearsal ``ci23`` (``.ci/run`` on a clean clone of ``42ca481``, empty ``HOME``, the system Python
first on ``PATH``, the lock beside it) exited 0 in 36 minutes 45 seconds, with ``rel23``'s layout running
beside it, and left 8.1 GB in ``build/``. Its mutants check left the same four survivors as ``rel23``.
Release 2.3 is commit ``f2b72ea``, which adds this record, ``runs/signoff.csv``, the excerpts, the picture and
the release documents. The flow files that its stages read are those of ``42ca481``, and the own-check scripts
those of ``1df6c10``, with ``scripts/excerpts.py`` of ``e721463``. ``signoff run signoff/marmot_fbc.toml -j 6
--release`` on a clean clone of ``f2b72ea``, with the lock beside it and an empty ``HOME``, on ``rel23``'s build
(run ``rel23r``), ended ``SIGNOFF PASS marmot_fbc: 30 passed`` in 71 minutes
(``runs/excerpts/signoff_release_2.3_release.txt``).

What was not run
----------------

The age trials run at one ``AGE`` and never reach the third epoch or a cell entering in the cycle of a wrap;
the FLUSH-at-reset trials use one reset, never two or ``test_mode``; the review's scratch benches cover these
outside the repository (review finding R56). No clean ``make signoff`` ran on ``1df6c10``, whose only change to
a file that ``make signoff`` reads is the scan demonstration's edit.
