Timing models that bound the block
==================================

The Liberty models of release 1.0 read more slack at the block's ports than the flat block did: up to
+0.273 ns (hold of ``lane_ready[2]``, slow) in that release's views check, whose window admitted up to
+0.683 ns. This record gives the causes, the models of release 1.0.1 that replace them, and the tightened
check. The layout is release 1.0's (``7_eco`` of ``265bc66``), and the views and checks named here ran on it
with the scripts of this release.

Causes
------

Each cause below was found on path reports of one instance of a model against the flat block, and its size
was read from the views check run with that cause alone left in (intermediate runs on the same layout, not
kept):

* The model writer leaves the derates out, so every arc held nominal delays. The chip's derates on the
  instance scale a clock-to-output arc, but not a setup or hold arc, which is a check. The derates move those
  arcs by 0.05 to 0.21 ns at the slow corner.
* One clock-to-output arc served setup and hold, taken from the late clock path. Revision 0.1.4 gives each
  cell input a range of capacitance, so the late and early clock paths differ even at nominal delays, and an
  output's early arrival lay before the arc. This is most of release 1.0's +0.273 ns: timed against the flat
  block on revision 0.1.3, where the two paths are equal at nominal delays, the same models read at most
  +0.110 ns.
* The output pins carried the capacitance of the port nets inside the block, which the writer's tables
  already hold, so the chip's timer counted it twice. On ``ahb_irq`` (24.5 fF) that moved the arc by 0.087 ns.
* The writer drives every port with an ideal transition, while the block sees ``sg13g2_buf_4`` on an RC port
  net, and a chip's driver on the model's lumped pin is timed differently again. With the derates in and the
  driver's transitions set, the lane inputs still read up to 0.025 ns and the outputs up to 0.015 ns more
  slack at slow.
* A clock-to-output table interpolates linearly between 1 fF and 23.4 fF, which misses the delay at 20 fF by
  up to 0.020 ns (``ahb_irq``).

The models also rested on the kit's cell Liberty, revision 0.1.4, while the block is signed off on the
platform's revision 0.1.3. ``flow/libraries.tcl`` now names each corner's files for every script, and the
models, their check and the clock report read revision 0.1.3.

Fix
---

``make views`` now runs four sessions a corner (``flow/views.tcl``), and ``scripts/timing_models.py`` writes
a late and an early model from them:

.. list-table::
   :header-rows: 1

   * - Session
     - What it times
   * - ``environment``
     - every port as sign-off does, with the derates, the specification's driver and load, and the budgets of
       the hand-off SDC; also the transition that the driver gives each input
   * - ``model``
     - the model writer's nominal model, written with those transitions and without the outputs' load, and
       every port as that model stands for it
   * - ``pins``
     - the specification's driver on the nominal model's lumped pins, as a chip's timer does it
   * - ``models``
     - the late and the early model, each arc moved by the measured difference, and the outputs' own
       capacitance taken out

A chip reads the late model as the corner's max library and the early one as its min library. On revision
0.1.3 the hand-off SDC also counts the ``clk_fast`` budgets from another register near the mean arrival,
``g_lane[2].u_lane.u_window.cell_row[12][10]`` in place of ``g_lane[0].u_lane.u_skid.entry[1][37]``. The arcs carry
the derates, so the instance is not derated again. The views check times both models of a corner in one
instance with the chip's derates on every other cell, and its window is now -0.010 to +0.010 ns.

Results
-------

``make views views-check views-check-demo views-check-models-demo`` on a build of the release-1.0 layout
(the flow's stages not rerun), scripts of ``efd15ca``:

.. list-table::
   :header-rows: 1

   * - Models
     - Slow, model minus flat
     - Fast, model minus flat
     - Check
   * - release 1.0, as that release's check read them (revision 0.1.4)
     - up to +0.273 ns
     - up to +0.231 ns
     - passed, window up to +0.683 / +0.423 ns
   * - release 1.0, derated on the instance, this release's check (revision 0.1.3)
     - -0.097 to +0.096 ns
     - -0.122 to +0.110 ns
     - fails at 1,240 of 1,352 port slacks
   * - model writer's nominal models, derated on the instance (``views-check-models-demo``)
     - -0.010 to +0.221 ns
     - -0.008 to +0.109 ns
     - fails, as the demonstration requires
   * - release 1.0.1, late and early models
     - -0.0001 to +0.0001 ns
     - -0.0001 to +0.0001 ns
     - passes, 676 port slacks a corner

The release run of 1.0.1 repeated the figures of the last two rows exactly ("Excerpt
of make views-check on release 1.0.1"). The second row ran once, by hand, on release 1.0's own views, with ``--derate-instance`` and each 1.0 model
given as both the late and the early one:

::

    check views: slow ... 676 port slacks compared, model minus flat from -0.0970 ns (setup of lane_ready[2])
      to +0.0957 ns (setup of ahb_haddr[7])
    check views: fast ... 676 port slacks compared, model minus flat from -0.1215 ns (setup of lane_ready[2])
      to +0.1099 ns (hold of lane_ready[2])
    check views: FAIL, 1240 failures

Not checked
-----------

The fit holds in the specification's port environment. The models' setup and hold arcs are single values and
do not follow a transition at the chip that differs from the driver's, and a load other than 20 fF moves a
clock-to-output arc along the writer's table, with the derate on the change. No chip-level run with other
drivers was made. The models stay functional-mode only, and the fast ones rest on the SRAMs' -55 C views.
The check and the fit both time the ports in OpenROAD with the same constraints, so an error common to both
(in the constraints or in the timer) would not show; the flat side was compared with sign-off's output
slacks once, on an earlier layout (integration notes, Using the timing models).
