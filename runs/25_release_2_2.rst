Release 2.2
===========

Release 2.2 repairs three faults that release 2.1 shows at its ports, at ``LANES`` = 4 and 2, each on inputs
that the Marmot-FBC interface allows. Two are in the lanes and give wrong or missing fault records, and one is
in the fabric's status and interrupt logic. The RTL is repaired, and the block is laid out anew from it with
the flow of release 2.0, so release 2.1's metal-only ECO is no longer in the build (its files stay in
``eco/release_2_1/`` and run at commit ``e26e14e``).

The faults
----------

``STATUS.CORE_READY`` after a fabric reset alone read 1, 0 and 1 again. The fabric's synchronizer of the core's
``core_ready`` is cleared by the fabric reset and passes the core's level, still 1, two ``hclk`` edges after
the release, while the fabric's own reload has not yet reached the core. STATUS read 0x4, 0x4, 0x5, 0x5, 0x5,
then 0x4 for about 60 reads, 0x5 once and then 0x1, and CORE_READY_RISE was set about 1.2 us before the
reload had ended. ``STATUS.CORE_READY`` and the CORE_READY_RISE event now come from the synchronized level
gated by the RELOAD_BUSY view (the reload request seen, or the fabric's reload active or ending).

A flush reported a cell that an open line entry covered when the flush began. The windows give up one cell
at a time, each when its cell-event queue has room, and take a few hundred fast cycles to drain, while the
merge buffers went on evicting entries by age. A cell whose line aged out during the drain left as SINGLE,
and its fail was counted twice, in its line and in the record.

While a lane's cell-event queue was full, a cell past its age stayed in the window undecided. A record from
the input buffer took each freed queue slot ahead of the waiting cell, the entries that covered the cell left
by age meanwhile, and records taken after its age met it as a neighbour and as a duplicate. With the result
port held, the cell X left as SINGLE, though a row line of 20 fails covered it at its age, and the repeat of a
cell Y was lost. Both lane faults have this cause: a cell's decision waits for room in the queue, while
nothing else in the lane waits for it.

The repair
----------

The window's old-tail flag now stays set until the tail cell leaves, also across the wrap of the 16-bit age
count, and it is carried over a tail change until the next tail's age has been read (``tail_due``). A record
leaves the input buffer only if a cell-event slot stays free for a due cell, so that cell takes the next free
slot. The merge buffers' age eviction is held while a window cell is due or a flush runs (``lane_drain``),
and an old merge entry, too, stays old until it leaves. ``AGE`` 0 clears both held flags. The interface
states the rules in Counting, Lanes and Flush, and the plan in Lanes.

The first repair (``a2db64f``) dropped the hold for the two cycles in which the next tail's age is read, so a
second waiting cell could still lose its line. A review of that commit found it by simulating one lane alone
(review table R45 to R51), and the bench's second-cell case (``6b00907``) fails on it. ``299c8d0`` adds the
carried-over due state and the ``AGE`` 0 rule. The mutants check of a CI rehearsal on ``5a36411`` left lane 1's
``lane_drain`` in the age hold as a survivor, because the flush test used lane 0 alone; the lane tests now run
on every lane (``08cbdbe``).

Each fault has a test in the bench (``ab132f4``, ``08cbdbe``, ``6b00907``), and each fails on release 2.1's RTL
(``e26e14e``) and passes on release 2.2's (``299c8d0``). The first lines of each failing run on release 2.1:

.. code-block:: text

   release 2.1   test=cells         FAIL  ERROR cells: full cell queue, cell on an open row line: X left as SINGLE,
                                          though its row line held 20 fails (LINE_MIN 17) when X reached its age
                 (same run)               ERROR cells: full cell queue, repeat of a cell past its age: Y left as
                                          CLUSTER count 1, expected SINGLE at its age and then CLUSTER count 1
   release 2.1   test=flush         FAIL  ERROR flush: cell on a column line open at the flush: X left as SINGLE,
                                          though its column line held 21 fails (LINE_MIN 17) when the flush began
   release 2.1   test=fabric_reset  FAIL  ERROR fabric_reset: fabric reset of 4 cycles, STATUS back to back:
                                          STATUS read 00000005 with RELOAD_BUSY in cycle 3 after the release
                 (same run)               ERROR cells: full cell queue, second waiting cell on a line, lane 3 stopped:
                                          lane 0's C2 left as SINGLE, though its column line held 9 fails (LINE_MIN 4)
   a2db64f       test=cells         FAIL  (the same second-cell errors, lanes 0 to 3)
   release 2.2   12 passed, 0 failed
   release 2.2   fabric_reset: ... RELOAD_BUSY fell in cycle 68 and CORE_READY rose in cycle 68 after the release
   release 2.2   flush: cell on a column line open at the flush: 60 cell records expected, 0 unexpected, 0 missing

Every reset length from 4 to 9 ``hclk`` cycles fails on release 2.1, back to back and with STATUS and
``IRQ_STATUS`` read in turn. The first four new tests (on one lane, as in ``ab132f4``) were also run, as a session check,
on a scratch copy of the bench and model built at ``LANES`` = 2: they failed on release 2.1 and passed on
``a2db64f`` there. The later cases were not run at two lanes. The
scratch copy is not in the repository, and the run ``cells`` cannot run whole at two lanes, because its
allocation section sends records to lane 2.

Layout trials
-------------

The first trial (``t1``) took the slot rule and the age hold from the window's leave condition, which
combines the old flag, the flush drain (``lane_drain`` and the input buffer's and first stage's valid bits)
and the window's occupancy. That condition then fed the input buffer's release, which feeds the merge
buffers' eviction credit, eviction and hit compare, already the deepest fast logic. At global routing
``clk_fast`` missed by 0.622 ns, on the paths from the input buffer to ``first_single`` and to the row merge
buffer's ``stage_hit`` and ``out_key``. The second trial (``t2``, RTL of ``a2db64f``) takes both from the registered old
flag alone, and covers the flush by ``lane_drain``, a register too; an old flag implies a window that is not
empty, so nothing is lost. Its layout was rebuilt byte for byte by a clean build of ``5a36411``, whose
sign-off run was stopped for the bench changes above. The release's RTL adds one more register to the flag
(``due_follow``).

.. list-table::
   :header-rows: 1

   * - Setup, slow corner, ns (flow)
     - ``t1``
     - ``t2``
   * - Placement, clk_fast / clk_bank
     - -1.615 / -0.555
     - -0.337 / +0.567
   * - Clock tree, clk_fast / clk_bank
     - +0.132 / +0.414
     - +0.087 / +0.725
   * - Global route, clk_fast / clk_bank
     - -0.622 / +0.107
     - +0.104 / +0.340
   * - After the ECO rounds, worst (func)
     - stopped
     - +0.102 setup at slow, +0.090 hold at fast (``lane_ready[3]``)

The placement figures of ``t1`` include a recovery path timed on ideal clocks.

Release runs
------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``42c9136`` (empty ``build/``
and ``HOME``, the lock beside it), called ``rel22``. It synthesized the RTL, laid the block out, wrote the
views and signed off in 120 minutes, and ended ``SIGNOFF PASS marmot_fbc: 29 passed`` with every own check
and demonstration passed (``own checks and sign-off: exit 0``; ``runs/excerpts/signoff_release_2.2.txt`` and
``own_checks_release_2.2.txt``). Its figures against the flow's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``rel21``)
     - Release 2.2 (``rel22``)
   * - Sign-off setup / hold, ns
     - +0.287 / +0.132
     - +0.350 / +0.133
   * - Synthesized cells, scan flops
     - 95,238 / 21,024
     - 95,324 / 21,028
   * - Power on the workload
     - 182.818 mW
     - 182.771 mW
   * - Static IR drop on VDD
     - 0.119%
     - 0.200%
   * - Insertion fast / bank / list, slow
     - 2.664 / 2.767 / 2.619 ns
     - 2.696 / 2.700 / 2.643 ns
   * - Skew fast / bank / list, slow
     - 0.145 / 0.387 / 0.063 ns
     - 0.278 / 0.340 / 0.077 ns
   * - Cell revision 0.1.4
     - setup -0.009 ns
     - hold -0.030 ns (from ``res_ready``), setup +0.044 ns
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

The CI rehearsal ``ci22`` (``.ci/run`` on a clean clone of ``22d6411``, empty ``HOME``, the lock beside it)
exited 0 in 37 minutes 13 seconds, with ``rel22``'s sign-off running beside it; its mutants check left only
the three survivors of release 2.0. An earlier rehearsal on ``5a36411`` showed the survivor that ``08cbdbe``
answers and was stopped there, and a sign-off run on ``08cbdbe`` was stopped for the review's finding.
Release 2.2 is commit ``2cd9434``, which adds this record, ``runs/signoff.csv``, the excerpts, the picture and the release documents; no file that a flow stage reads differs from ``42c9136``. ``signoff run signoff/marmot_fbc.toml -j 6 --release`` on a clean clone of ``2cd9434``, with the lock beside it and an empty ``HOME``, on ``rel22``'s build (run ``rel22r``), ended ``SIGNOFF PASS marmot_fbc: 30 passed`` in 61 minutes (``runs/excerpts/signoff_release_2.2_release.txt``).

What was not run
----------------

The new tests ran at four lanes in the repository's bench, and at two lanes only in the scratch copy above.
No bench run holds a cell in the window for longer than the age count's wrap (65,536 fast cycles), which the
sticky old flags cover by reasoning alone.
