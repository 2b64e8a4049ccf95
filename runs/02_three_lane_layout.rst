Three-lane layout to routed GDS
===============================

This run took the block at ``LANES`` = 3 from synthesis to a routed and merged GDS, followed by one round
of the routed-layout ECO stage. The run folder is ``build/phys``, and the figures below are from its second
pass. The first pass, kept in ``build/phys/run1``, differed only in the scan stitch and in the router settings
named under Results. The RTL was that of ``7e91855``, the layout
scripts were those of this change, and the clock tree stage was ``flow/cts.tcl`` as committed in
``db2d654``, because the tree script in the working tree was being rewritten and stopped at its line 55.
The stages were started one by one with the Makefile's commands from a copy of the flow folder, so that edits
to shared flow files during the run could not restart it.

Synthesis gave 105,583 cells and 17,166 flops. With every flop counted at its scan twin the cells cover
1.929 mm2, so the core is (1.929 + 2.564) / 0.62 = 7.245 mm2, which gives 5,383.68 x 1,345.68 um and a
utilization of 62.01% at the floorplan.

Floorplan for three lanes
-------------------------

The four north gaps are 464.3 um wide. Each gap now belongs to the lane whose third of the length holds its
centre, so lane 0 takes gap 0, lane 2 takes gap 3 and lane 1 takes gaps 1 and 2. Lane 1's valid, ready and
data bits 31:0 are placed in gap 1 and its data bits 63:32 in gap 2, and its guide covers its third of the
band and both gaps. The south strip has 43.2 um between macros and a centre gap of 898.4 um, and the middle
band is 554.9 um deep. The floorplan check now derives the gap of every lane pin by the same rule, and it was
seen to fail when one pin of lane 1's high half was moved into gap 1.

Power grid
----------

The plan's Metal5 straps over the whole core first stopped the grid with PDN-0179::

    [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (5393.7600, 1349.6800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

The grid drops a via stack from a rail to TopMetal1 wherever the stack would pass through a shape on
Metal5, whatever its net. The strap offset places the strap's centre line, so an offset computed for the
strap's edge put 2 um straps across rails, and those rails lost their stacks and could not be repaired. The
straps now lie midway between two rails, with an offset of half a row and a pitch of eight rows (30.24 um).
One strap of each net in every 30.24 um crosses the shortest SRAM supply pin (the 38.8 um ``VDD!`` columns of
the 512x64 macro), and a script count found a Metal4 to Metal5 via on each of the 1,496 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pin columns of the eleven SRAMs.

The 27 PDN-0110 warnings of the four-lane run were stub ends of rows beside ``u_listbank1``, where a
TopMetal1 strap covered only 1.2 um of a 2.2 um via. Each of those rails was also fed by the next strap,
75.6 um away. Rows are now cut with a least width of 80 um, which removes the 20 um stubs in the south strip's
channels that could miss a strap of one net entirely. Neither pass gave a PDN-0110 warning. The router-only
option that fed rail ends is no longer used.

Placement
---------

The placer still treats every region as a fence, so guides remain start positions. After detailed placement
the share of each unit's cells inside its own guide was as below.

.. list-table::
   :header-rows: 1

   * - Guide
     - Cells inside
     - Share
   * - lane 0
     - 13,699 of 21,848
     - 63%
   * - lane 1
     - 10,619 of 21,903
     - 48%
   * - lane 2
     - 14,024 of 21,958
     - 64%
   * - banks 0 to 7
     - 33 to 1,225 of 2,034 to 2,534
     - 1.3% to 60%
   * - spill collector
     - 385 of 1,363
     - 28%
   * - classifier and list builder
     - 216 of 2,405
     - 9%
   * - AHB slave and result stage
     - 1,738 of 1,739
     - 100%

The picture ``build/phys/pictures/3_place_units.png`` of this pass colours each lane, the banks and the hash and spill
units. Lanes 0 and 2 fill their thirds. Lane 1 gathers east of ``u_spillbuf`` around gap 2 and leaves gap 1
and the band below it mostly to bank 1, so its gap 1 inputs run about 700 um. The bank pipelines form
clusters near their SRAMs rather than strips along the pin edge. Neither shows in the worst paths below.

The scan chains are 16 chains of 1,072 or 1,073 flops. The 194 fabric flops form one run that follows the
bank clock flop nearest its first flop (``u_control.rd_error``, 57 um) and leads into the bank clock flop
nearest its last (``u_control.cfg_list_timeout[15]``, 25 um). Both links between the fabric and the core are
then ``clk_bank`` to ``hclk`` crossings, which the constraints bound. In the four-lane run the last fabric
flop fed a ``clk_fast`` flop, was timed as a synchronous path and set the worst slack. In the first pass here
the run started right behind a ``scan_in`` port, and the early sign-off check failed on it::

    fail crossings/func: clk_fast to hclk: no bound on the paths to u_ahb.rd_addr[5]$_DFFE_PP_/SCD

Results
-------

Slack is in ns, setup at the slow corner and hold at each corner, from the flow's own timing. The final and
ECO rows use extracted wires. Recovery is the core reset's release.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_fast
     - clk_bank
     - clk_list
     - hclk
     - Recovery
     - Hold slow / fast
   * - placed
     - -0.824
     - -1.384
     - +1.557
     - +7.020
     - 
     - +0.648 / +0.218
   * - clock tree
     - +0.017
     - +0.532
     - +1.408
     - +7.575
     - 
     - +0.03 (both)
   * - global route
     - +0.122
     - +0.538
     - +1.327
     - +7.969
     - 
     - +0.405 / +0.093
   * - final
     - +0.031
     - +0.572
     - +1.343
     - +7.961
     - 
     - +0.414 / +0.113
   * - after ECO
     - +0.037
     - +0.579
     - +1.340
     - +7.961
     - +0.63
     - +0.414 / +0.113

At placement the worst paths were the spill collector's line and spill data registers on ``clk_bank``, the
lanes' window and cell-drop logic on ``clk_fast``, slowed by long nets on small drivers, and in the first pass
also the release of the core reset into lane 2 (-0.25 ns), which crosses the die through 25 buffers. Repair
after the tree closed them all. The first global placement of this pass already differed from the first
pass's (-0.61 ns in its timing-driven steps against -0.52 ns). The only changes ahead of it were the
floorplan's initialization by die and core area, which gave the same outline, and dropping the router's own
extraction-rules setting from the setup, so the latter is the likely cause. The first pass ended at +0.164 ns
on ``clk_fast`` and +0.806 ns on ``clk_bank``. The worst paths after the ECO are::

    g_lane[2].u_lane.u_window.stage_duplicate$_DFFE_PN0P_/D   6.37   6.34   0.03 (MET)
    g_lane[0].u_lane.final_drop$_DFFE_PN0P_/D                 6.35   6.25   0.11 (MET)
    g_bank[6].u_bank.read_word[0]$_DFF_P_/D                  10.87  10.30   0.57 (MET)
    g_lane[0].u_lane.u_cell.count[1]$_DFF_PN0_/RESET_B        6.32   5.69   0.63 (MET)

The bank's worst path is the SRAM read into its read register. Routing repaired hold with a margin of
0.05 ns, and every SRAM input met hold by at least 0.175 ns at slow and 0.062 ns at fast. The final layout had
one net over the fanout limit (``rebuffer39854/Y``, 9 loads, left by setup repair on global routes). The ECO
round ran repair_design, which mended it and resized 75 cells for load, then added 112 hold buffers and
rerouted 373 nets. After it the SRAM inputs met hold by 0.220 and 0.082 ns and no slew, capacitance or
fanout limit was broken.

Global routing reported ``521 gcell edges exceed the adjusted capacity by 580 tracks; all have free
tracks``, so no edge is over its real capacity. Detailed routing and the ECO's routing ended with no
violations, after 14 diodes from the antenna repair, and ``check_antennas`` found none. Cell area grew from
1.93 mm2 to 2.13 mm2 (65% with the SRAMs) and the signal wire is 9.74 m.

The early sign-off check on this pass's placement gave::

    PASS  constrained  19 of 19 items passed, 183 s
    PASS  sdc          21 of 21 items passed, 183 s
    SIGNOFF PARTIAL marmot_fbc (not signed off): 4 passed; not applicable: placement

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Four lanes (``build/flow_b/real3``)
     - Three lanes (``build/phys``)
   * - Synthesized cells
     - 140,287
     - 105,583
   * - Core
     - 5,774.40 x 1,443.96 um
     - 5,383.68 x 1,345.68 um
   * - Final clk_fast
     - -0.871 (scan link)
     - +0.037
   * - Final hold
     - -0.03 (scan link)
     - +0.113
   * - PDN warnings
     - 27 PDN-0110
     - none
   * - Core Metal5 straps
     - none
     - every 30.24 um per net
   * - Router violations
     - 0
     - 0

Open points
-----------

Only the early sign-off check has been run, so sign-off's slack, IR drop, DRC and LVS are unchecked on this
layout. The ECO stage writes ``7_eco``, while sign-off still reads ``6_final``. The
flow's timing reads both corners with one extraction, where sign-off uses minimum RC at the fast corner. The
SRAM clock pins arrived about 0.44 ns before the latest bank flop, which the skew limit of 0.6 ns counts
together with uncertainty and derates, and which this run did not check against that limit. Equivalence of
the routed netlist was not run. The tree stage of the working tree could not be used, so this run says
nothing about it.
