Four-lane synthesis and outline
===============================

The block was synthesized at ``LANES`` = 4 and given an outline of its own, in run ``q1``. The RTL was that of
``65ff8bf``, which sets ``LANES`` = 4 in the top and in the reference model and changes nothing else, the
outline that of ``e570280``, and the flow that of ``d80260b``. Since release 1.1.1 the flow has changed only in
the outline, a procedure of the clock tree script that two steps now call and a comment in the route script,
so ``q1`` runs the three-lane flow on the four-lane outline.

Why four lanes
--------------

The first synthesis at ``LANES`` = 4 gave 140,287 cells, so the block was built with three lanes (run record
First full synthesis and the choice of LANES). The register-group clock gates of release 1.1 then took the hold
multiplexers and their loops out of the gated groups, and three lanes came to 77,810 cells in release 1.1.1.
The plan's rule sets ``LANES`` within 2 to 4 to come nearest 110,000 cells. With the gates that is 4, the top of
the range. The same RTL at four lanes gives::

    module            cells    flops
    fbc_lane          70284    14868
    fbc_hash           3328      489
    fbc_bank          14085     4080
    total             95233    21021

A lane now costs 17,571 cells against 25,631 at the first synthesis. The count stays 13% under 110,000, and
nothing is added to reach it, so the plan's size is corrected to the four-lane count.

Outline
-------

The outline is sized as the plan's Floorplan section gives it, at 62% and 4:1 from the cells with scan flops
and the SRAMs, and rounded to whole sites and rows. The floorplan log reads::

    cells 2068278 um2 with scan flops, macros 2563645 um2 (11)
    core 5466.72 x 1368.36 um, die 5486.72 x 1388.36 um (7617543 um2), utilization 61.92%
    north strip: lane gaps of 485.1 um
    south strip: spacing 64.0 um, centre gap 898.9 um
    middle band 577.6 um

(2,068,278 + 2,563,645) / 0.62 = 7,470,844 um2, which is 5,466.57 x 1,366.64 um at 4:1. Whole sites of
0.48 um and rows of 3.78 um give 11,389 sites x 362 rows, 5,466.72 x 1,368.36 um at 3.995:1. With four
lanes each of the four north gaps takes one lane, so the middle lane no longer splits its pins over the two
gaps beside ``u_spillbuf``. The floorplan check was run on ``q1``'s floorplan and placement with the script
of ``e570280`` and passed::

    PASS  utilization at the floorplan: 61.92% of the frozen outline (sized at 62%, within 0.25 points)
    PASS  die area: 7,617,543 um2 (frozen 7,617,543)
    PASS  pin sides and gaps: 264 north, 191 south, 4 west
    PASS  chain balance: 1313 to 1314 flops
    floorplan check: PASS

The plan placed a 10 um halo between each strip and the core edge, which gave a 405 um strip. The flow places
the macros against the core edge (the check reads 0.000 um), so a strip is 395.37 um deep and the band is
1,368.36 - 2 x 395.37 = 577.6 um, as the log reads. The plan now says so.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (``rel111``)
     - Four lanes (``q1``)
   * - Synthesized cells
     - 77,810 (sign-off counts 77,799)
     - 95,233
   * - Flops
     - 17,184
     - 21,021
   * - Cell area with scan flops
     - 1,685,579 um2
     - 2,068,278 um2
   * - Core
     - 5,371.20 x 1,341.90 um (11,190 sites x 355 rows)
     - 5,466.72 x 1,368.36 um (11,389 sites x 362 rows)
   * - Die
     - 5,391.20 x 1,361.90 um, 7,342,275 um2
     - 5,486.72 x 1,388.36 um, 7,617,543 um2
   * - Utilization at the floorplan
     - 58.95%, outline sized before the gates
     - 61.92%
   * - North gaps
     - 461.2 um, lane 1 over gaps 1 and 2
     - 485.1 um, one lane to a gap
   * - South spacing, centre gap
     - 40.1 um, 899.4 um
     - 64.0 um, 898.9 um
   * - Middle band
     - 551.2 um
     - 577.6 um
   * - Signal pins, north / south / west
     - 393: 198 / 191 / 4
     - 459: 264 / 191 / 4
   * - Reset retiming flops
     - 18
     - 19

Layout and bench
----------------

``q1`` was taken through routing and the ECO stage. The final timing reads::

    final setup func slow: 0.339 ns at g_lane[1].u_lane.u_skid.entry[1][59]$_DFFE_PP_/D
    final hold func fast: 0.134 ns at g_lane[3].u_lane.u_row_merge.entry_time[5][13]$_DFF_P_/SCD
    final hold shift fast: 0.104 ns at g_lane[1].u_lane.u_window.cell_die[10][4]$_DFF_P_/SCD

The router ended with 0 violations and 0 unrouted nets. The tree stage built 559 register-group gates into
5,225 copies and 5,963 leaf buffers, and the trunks' eight taps lie every 683 um, an eighth of the 5,467 um
core. These clock figures are the release 1.1.1 tree on the longer outline and say nothing about the tree of
the four-lane release.

Sign-off's bench check (run ``so_bench``) passed all 12 runs on the RTL at four lanes with ``lane_rate_pct``
100 on ``test=workload``. Its coverage and mutant checks (run ``so_mut``) read 99.8% of lines and 99.2% of
branches, and 27 of 30 and 18 of 20 mutants killed. At four lanes the lanes offer 16 records a list cycle, and the row and column banks
run at their full rate of one update per bank cycle each when half of the records coalesce.

Not checked
-----------

Only the floorplan check was run here, on ``q1``'s own databases. Sign-off, equivalence, the scan-shift,
reset and clock-report checks, power and the hand-off views have not been run at four lanes, so insertion,
skew, power and IR drop are release 1.1.1's figures only. Sign-off's own cell count of the four-lane netlist
is not recorded here. At three lanes it read 11 cells under the synthesis report.

The two surviving control mutants of ``so_mut`` are the load condition of ``u_control.rb_index`` stuck at 1,
as in release 1.1.1, and a new one. Release 1.1.1's other control survivor, the lost reset of a merge buffer's
``stage_hit``, is not among them. The new one, ``'candidate >= LANES' stuck at 0`` in ``fbc_hash``, removes
the arbiter's second wrap, which only the unused winner code 3 needed at three lanes. At four lanes a two-bit
winner plus at most 4 is below 8, so one wrap always suffices and the mutant cannot be told apart from the
RTL. The count of 18 of 20 therefore includes one mutant that no test can kill.
