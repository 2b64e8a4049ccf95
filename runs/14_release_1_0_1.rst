Release 1.0.1
=============

Release 1.0.1 is commit ``60c5a80``. It hands over the layout of release 1.0 with timing models that bound the
block, every script's Liberty chosen in one place, the record of the layout on cell revision 0.1.4, the
record of the synthesis warnings, a reset check that changes ``test_mode`` under both resets, and
integration notes whose figures match their runs (run records Timing models that bound the block, Cell
Liberty revision 0.1.4 on the release layout and Synthesis warnings).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of ``60c5a80`` with ``build/`` empty and an
empty ``HOME``. It rebuilt the block from the RTL to GDS and the views and ended with every own check
passing (``own checks and sign-off: exit 0``). That clone had no specification lock beside it, so its
sign-off step passed with the lock check not applicable:

::

    SIGNOFF PASS marmot_fbc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/marmot_fbc.toml --release`` then ran again on the same build, from a clean clone of
``60c5a80`` with the specification lock beside it, and ended as given in "Excerpt of sign-off on release
1.0.1".

The synthesized netlist, the final DEF and the final netlist equal release 1.0's byte for byte, and the
flow's final timing reports and the clock report repeat release 1.0's figures exactly. The GDS differs
only in its header's time stamp. Sign-off's figures repeat the committed record (record check, 16 of 16
items).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1
     - Release 1.0
   * - Views check, models against flat timing
     - -0.0001 to +0.0001 ns at slow and at fast, window -0.010 to +0.010 ns
     - up to +0.273 ns (slow) and +0.231 ns (fast), window up to +0.683 / +0.423 ns
   * - Views check demonstrations
     - broken views: 2 failures; nominal models: 1,025 failures, up to +0.221 ns
     - broken views: 2 failures
   * - Four-state reset check
     - 12 of 12 runs (four cases on each design, two of them changing ``test_mode`` under both resets),
       ``lane_ready`` at fast edge 2060; all 4 broken-RTL runs fail
     - 6 of 6 runs, ``lane_ready`` at fast edge 2060
   * - Scan shift, equivalence, floorplan check, clock report
     - pass, same figures
     - pass
   * - Sign-off
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS with ``--release``

Not run or not met
------------------

The open items of release 1.0 stand (README, Open). Sign-off does not judge the hand-off views, so the
models rest on the project's views check alone. The models were not tried in a chip-level run. The layout
does not meet timing on cell revision 0.1.4, which the integration notes give as a risk for the chip.
