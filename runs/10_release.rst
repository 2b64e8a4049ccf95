Release 1.0
===========

Release 1.0 is the layout of commit ``265bc66`` with the records of its runs. It closes the misses of the
first whole sign-off (setup -0.104 ns and recovery -0.066 ns at the slow corner, gatesim ``test=resets`` on
both netlists, clk_fast skew 0.577 ns) by the causes in the records Flow timing against sign-off, Reset
release pipeline, Gate-level test mode of test=resets and Testbench gaps.

Runs that led to it
-------------------

The layouts between were judged by sign-off's slack, electrical and clock checks before the whole run.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Sign-off
     - Cause found, fix
   * - ``run_f`` (whole sign-off)
     - flow of ``80cecd8`` on the RTL with the reset pipeline and the read fixes
     - 28 checks pass; clocks fails on clock slew (431.6 ps on 5 pins)
     - ``g_lane[1].u_lane.clockgate$_7`` got no tree and drove two skid entries 400 um away alone; a buffer
       at the gate (``a5c5915``)
   * - ``run_g``
     - flow of ``a5c5915``
     - slack and electrical pass; clocks fails on port skew (0.561 ns, limit 0.5)
     - with only the far registers buffered, the near ones came 0.56 ns early; all behind one buffer, padded
       to the tap (``900f6e7``)
   * - ``run_h``
     - flow of ``900f6e7``
     - slack and electrical pass; clocks fails on clock slew (207.95 ps on the same 5 pins)
     - the last pad was a weak ``sg13g2_buf_2`` on the long wire; strong pads (``265bc66``)
   * - ``run_i``
     - flow of ``265bc66``
     - clocks passes (13 of 13)
     - 

The release run
---------------

``make signoff SIGNOFF_FLAGS="--release --record"`` ran on a clean clone of ``265bc66`` with an empty
``build/`` and an empty ``HOME``. It rebuilt the block from the RTL to GDS and the views, and every own check
passed (excerpt Own checks of release 1.0). Its sign-off step stopped at once with "CI and releases compare
figures with the record; write it in a run of your own", because the two flags do not go together.
``signoff run signoff/marmot_fbc.toml --record`` then ran on that clone's build and ended:

::

    SIGNOFF PASS marmot_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, and the excerpts Sign-off of release 1.0, Worst paths of release 1.0,
Clock report of release 1.0 and Views check of release 1.0 are in ``runs/excerpts/``. The layout of the clone
equals byte for byte the one that the flow built in the project's own checkout (``7_eco.def``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off (``fda5453``)
     - Release 1.0
   * - Setup, func, slow
     - -0.104 ns (7 endpoints)
     - +0.112 ns
   * - Recovery, func, slow
     - -0.066 ns (6 endpoints)
     - +0.410 ns
   * - Hold, worst of both modes and corners
     - +0.019 ns
     - +0.129 ns
   * - clk_fast skew, insertion
     - 0.577 ns, 2.534 ns
     - 0.198 ns, 2.945 ns
   * - Ratio-path skew, slow / fast
     - 0.184 / 0.082 ns
     - 0.217 / 0.153 ns
   * - gatesim
     - 22 of 24
     - 24 of 24
   * - Mutants, all
     - 26 of 30
     - 28 of 30
   * - Synthesized cells, power on the workload
     - 104,844, 241.5 mW
     - 105,239, 246.3 mW

The release commit ``e96b009`` adds these records, the figures and the renewed ``runs/signoff.csv`` to
``265bc66``, and changes no file that the build reads. ``signoff run signoff/marmot_fbc.toml --release`` on a
clean clone of ``e96b009``, on the build of the release run, applied the release bars and compared the
figures with the record:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS marmot_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not met or not checked
----------------------

clk_fast insertion (2.945 ns) misses the plan's 2.6 ns target, under the 3.0 ns limit, and the ratio-path
skew at slow (0.217 ns) is under the 0.25 ns target but larger than before. The shift mode's setup figures of
the flow differ from sign-off's on the ``scan_out`` ports, by 0.13 to 0.27 ns in the run record Flow timing
against sign-off and by 0.44 ns at the slow corner on this release's layout (flow +24.410 ns, sign-off
+24.853 ns). Two mutants survive that the ports cannot show. DRC ran without the kit's extra rules and without
density, as sign-off does at this size.
