Release 2.3.1
=============

Release 2.3.1 adds a bench test for a fault of the lane window's neighbour count that passed every test, and
changes nothing else. The RTL, constraints and flow are those of release 2.3, and the block is laid out
again from them.

The fault that passed
---------------------

Each window cell keeps a 4-bit neighbour count that holds at 15 (Marmot-FBC interface, Counting, Lanes). In
``rtl/fbc_lane_window.v`` a cell's count is raised by ``count_plus_one`` when a later neighbour enters, and a
count taken while the cell itself enters is raised by ``pending_plus_one``. With the hold of
``count_plus_one`` taken at 14 instead of 15, a count of 15 that a later neighbour raises again wraps to 0.
The cell then leaves as SINGLE, or as CLUSTER with the wrong count, and the result port shows it. No run
raised a count past 15: the most that any window cell had was 15 neighbours, in the repeats of every window
slot in ``test=cells`` (16 distinct cells in one place), so every run passed with the wrap.

The test
--------

``test=cells`` now offers twenty distinct cells to every lane, on two rows and two columns next to each
other (rows 700 and 701, columns 60 and 61, bits 0 to 19, one die per lane), with ``LINE_MIN`` 255 and
``CLUSTER`` 0x00020202, first back to back and then 12 fast cycles apart. The 17th to 20th cells push out
the first four, and the other sixteen leave at the flush. The first cell has 15 neighbours and the last
enters with 15; every other one has 16 to 19, so its count reaches 15 and is raised again. All 80 cells of
each trial must leave as CLUSTER with count 15, checked against an exact list and against the model.

Session runs of the bench (``tb/run.sh`` on the repository's RTL, and the same build on scratch copies of
the RTL with one line changed):

.. code-block:: text

   bench of bc52ba1, release 2.3 RTL                      12 passed, 0 failed
   bench of bc52ba1, count_plus_one held at 14            12 passed, 0 failed
   bench of 6e9a13c, count_plus_one held at 14            test=cells FAIL (97 errors, stopped early)
     ERROR neighbour counts past 15: unexpected cell record: type 1 src 2 die 32 row 701 col 60 bit 1
           ... count 0; model cells: [drop 0 single 0 cluster 1 count 15..15 matched 0]
   bench of 6e9a13c, pending_plus_one held at 14          test=cells FAIL (48 errors, stopped early)
     ERROR unexpected cell record: type 2 src 2 die 32 row 701 col 61 bit 15 ... count 3
   bench of 6e9a13c, release 2.3 RTL                      12 passed, 0 failed (test=cells 41.2 s)

The second scratch change fails the back-to-back trial: the 16th cell enters with a count of 15, and the
17th enters in the next cycle, while that count is still pending.

Release runs
------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``6e9a13c`` (empty ``build/``
and ``HOME``, the lock beside it), called ``rel231``. It synthesized the RTL, laid the block out, wrote the
views, signed off and ran every own check and demonstration in 103 minutes, and ended ``SIGNOFF PASS
marmot_fbc: 29 passed`` and ``own checks and sign-off: exit 0`` (``runs/excerpts/signoff_release_2.3.1.txt``,
``own_checks_release_2.3.1.txt``). ``make revision-timing``, ``revision-paths``, ``power-groups``,
``gate-duty``, ``layout-picture`` and ``make excerpts`` then ran on its build.

Every figure equals release 2.3's (run ``rel23``): sign-off setup +0.245 ns and hold +0.117 ns, 97,308
synthesized cells, power 188.192 mW, the clock report, the views check, the worst paths, the revision 0.1.4
timing and paths and the power tables give the same lines (the excerpts of the two releases differ only in
their headers, build paths, check times, the order in which checks finished, the bench's run time and the
scan demonstration, which failed on ``rel23`` and passes on ``rel231``), ``runs/signoff.csv`` was
written again unchanged, and the layout picture was drawn again byte for byte. The mutants check left the
same four survivors as ``rel23`` (numbers 5, 27, 90 and 99: 28 of 30, 18 of 20), so the new trials catch
none of them. The bench runs took 49 s in all, against the 40 s that sign-off asks of them
(``rel23``: 59 s); sign-off notes this and passes.

The CI rehearsal ``ci231`` (``.ci/run`` on a clean clone of ``6e9a13c``, empty ``HOME``, the system Python
first on ``PATH``, the lock beside it) exited 0 in 32 minutes 26 seconds, with ``rel231`` running beside it,
and left 8.1 GB in ``build/``; its mutants check gave 28 of 30 and 18 of 20.

Release 2.3.1 is commit ``984810a``, which adds this record, the excerpts and the release documents; the flow
files that its stages read are those of ``6e9a13c``. ``signoff run signoff/marmot_fbc.toml -j 6 --release`` on
a clean clone of ``984810a``, with the lock beside it and an empty ``HOME``, on ``rel231``'s build (run
``rel231r``), ended ``SIGNOFF PASS marmot_fbc: 30 passed`` in 49 minutes, the record check included
(``runs/excerpts/signoff_release_2.3.1_release.txt``).

What was not run
----------------

The new trials run at ``LANES`` = 4 only. The scratch copies of the RTL are not in the repository.
