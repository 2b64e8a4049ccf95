Marmot-FBC integration notes
============================

Marmot-FBC is delivered as one hard block in IHP SG13G2, ``marmot_fbc``, with a 4:1 outline whose long north
edge faces the pattern-compare block and whose long south edge faces the host fabric. Inside it the fast clock
is divided into a bank clock and a list clock, but every port is timed on ``clk_fast``, ``hclk`` or, in the
shift mode, ``scan_clk``. You integrate it from the views that ``make views`` writes, which are listed under
Hand-off views, without the RTL. The behaviour at the ports and registers is specified in the Marmot-FBC
interface, and the internal design in the Marmot-FBC plan.

Release 2.3.1 (commit ``984810a``) hands over release 2.3's design, which the next paragraph describes,
unchanged: its RTL, constraints and flow are those of release 2.3, and only the bench gained a test. Its views
come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``6e9a13c`` (run ``rel231``),
which laid the block out again from those files. The figures below marked "release 2.3" were measured on
``rel23``; on ``rel231`` the sign-off, the own checks, the clock report, the views check, the worst paths, the
revision 0.1.4 timing and paths and the power tables give the same figures, the outline in the LEF and the
spare cells' area in the placement log and the reset check's 9.54 us to ``lane_ready`` are the same, and the
layout picture is drawn the same byte for byte. The pin positions and the other figures taken from the final
DEF were not read again on ``rel231``.

Release 2.3 hands over the block laid out anew from repaired RTL in the lanes and the fabric, with the flow,
outline, floorplan and pin rules of releases 2.0 and 2.2. Every window cell and merge entry of a lane keeps
its age exactly however long it waits behind a due cell, because each holds a two-bit count of the age
counter's wraps (two flops per cell and entry). A FLUSH word that the core has not acknowledged to the fabric
when ``STATUS.CORE_RESET`` rises runs once the core is ready, and FLUSH_DONE is set once (Marmot-FBC
interface, sections Counting, Lanes and Flush). ``ID`` reads 0x46424302, as in release 2.2. Figures marked
"release 2.3" come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit ``42ca481`` (run
``rel23``), from the own checks that it runs, and from ``make revision-timing`` and ``make revision-paths``
on its build.

Release 2.3 replaces release 2.2 (commit ``2cd9434``), which stays the previous hand-off. Release 2.3 is a new
layout, so no figure of release 2.2 holds for it unless it was measured again on ``rel23``. Figures marked
"release 2.2" come from run ``rel22`` (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``42c9136``) and the analyses on its build, and are given for comparison.

Figures of earlier releases carry their names and come from ``make signoff`` on a clean clone of each
release's commit and from the checks run on that build: release 1.0 (commit ``e96b009``) from ``265bc66``,
whose layout it handed over, and release 1.1 from ``be04e9e``. Figures marked "views run" were measured by
``make views`` and ``make views-check`` on an earlier three-lane layout (flow of commit ``5f0c5be``) and
describe how the views were checked.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 5,486.72 x 1,388.36 um (``SIZE`` of the LEF), 7,617,543 um2 (release 2.3)
   * - Core
     - 5,466.72 x 1,368.36 um, 10 um inside the outline on every side, 62.46% utilization at the floorplan
       (release 2.3)
   * - Origin
     - the LEF's origin is the outline's lower-left corner
   * - GDS cell
     - ``marmot_fbc`` keeps the layout's own coordinates, in which the outline's lower-left corner lies at
       (0.080, 1.340) um. The LEF gives that point as ``FOREIGN marmot_fbc 0.080 1.340``.
   * - Layers used by the block
     - Metal1 to Metal5 for cells, signals and supply rails and straps, TopMetal1 for the supply pins
   * - Layers left to you
     - TopMetal2 over the whole outline

The LEF blocks Metal1 to Metal5 and TopMetal1 over the whole outline, so your router will not cross the block
on those layers and reaches the supply pins from TopMetal2 through TopVia2. No signal wire or pin of the block
lies wholly outside the outline (sign-off's routing check, release 2.3). Keep your cells and other macros at
least 10 um from the north, south and west edges, so that your router can reach the pins without detours. The
east edge has no pins. The 10 um halo is a recommendation that no check of this project has verified.

The FOREIGN point is written the way KLayout's LEF/DEF reader uses it: the reader moves the GDS cell by the
negated point, so that the layout lands on the outline. This was checked with KLayout on a small test layout.
If your stream-out tool reads the point with the other sign, the layout is shifted by (0.160, 2.680) um
against the outline, and you must correct the point for that tool.

Pins by edge
------------

Every signal pin is a 0.2 x 0.72 um rectangle on Metal4 on the north and south edges, or a 0.72 x 0.2 um
rectangle on Metal3 on the west edge, with one side on the outline. The LEF gives each pin's exact position.

.. list-table::
   :header-rows: 1
   :widths: 12 44 8 10 12 14

   * - Edge
     - Ports
     - Pins
     - Layer
     - Clock
     - Placement
   * - North
     - ``lane_valid[k]``, ``lane_data[64k+63:64k]``, ``lane_ready[k]`` for k = 0 to 3
     - 264
     - Metal4
     - ``clk_fast``
     - lane k in gap k of the north strip, as in the table below
   * - South
     - ``res_valid``, ``res_data[63:0]``, ``res_ready``
     - 66
     - Metal4
     - ``clk_fast``
     - center gap
   * - South
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``,
       ``ahb_irq``, ``ahb_hresetn``
     - 92
     - Metal4
     - ``hclk``
     - center gap
   * - South
     - ``hclk``
     - 1
     - Metal4
     -
     - center gap
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - Metal4
     - ``scan_clk``
     - center gap, ``scan_in`` at its west end and ``scan_out`` at its east end
   * - West
     - ``clk_fast``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
     - Metal3
     -
     - west end, 679 to 709 um from the south edge (release 2.3)

That is 459 signal pins at ``LANES`` = 4, 264 on the north edge, 191 on the south edge and 4 on the west edge
(release 2.3, final DEF and LEF). Neighbouring pins stand 4.32 or 4.8 um apart on the south edge, 6.72 or
7.2 um within a gap on the north edge and 10.08 um on the west edge (release 2.3). Every data input and
output is registered at its pin inside the block, except that ``res_ready`` and the AHB address-phase inputs
act on their pin registers' enables directly.

Each lane's 66 pins enter through its own gap between the SRAMs of the north strip, so your pattern-compare
block should place lane k's drivers opposite gap k. Every gap is about 485 um wide. The pin positions below are
measured from the outline's west edge (release 2.3), and the LEF gives each pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Lane
     - Gap
     - Pins, from the west edge
   * - 0
     - 0, between ``u_rowbank0`` and ``u_rowbank1``
     - 719 to 1,157 um
   * - 1
     - 1, between ``u_rowbank1`` and ``u_spillbuf``
     - 1,890 to 2,328 um
   * - 2
     - 2, between ``u_spillbuf`` and ``u_rowbank2``
     - 3,159 to 3,598 um
   * - 3
     - 3, between ``u_rowbank2`` and ``u_rowbank3``
     - 4,330 to 4,768 um

Within a gap the order is ``lane_valid[k]``, ``lane_data[64k]`` to ``lane_data[64k+63]`` and
``lane_ready[k]``, from west to east.

Supply pins and IR drop
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Pin
     - Use
     - Shapes
   * - ``VDD``
     - POWER
     - 72 straps on TopMetal1, 2.2 um wide and 75.6 um apart, running north to south from 9.8 um to
       1,378.6 um above the south edge (release 2.3)
   * - ``VSS``
     - GROUND
     - 73 straps on TopMetal1, the same, placed between and beside the ``VDD`` straps. In the LEF, 36 of them
       reach 0.4 um farther at one end, to 9.4 um or 1,379.0 um (release 2.3)

The block has one supply (``VDD``, with the SRAM array supply joined inside) and one ground (``VSS``). Connect
every TopMetal1 strap from your TopMetal2 grid, for example by a macro grid with ``add_pdn_connect`` between
TopMetal2 and TopMetal1.

The specification limits the static IR drop to 3% of the supply on ``VDD`` and on ``VSS``, measured from the
block's TopMetal1 pins to its cells. That 3% is the block's own share of the chip's IR-drop budget, and your
grid must leave it to the block. Because the chip's feed points are not given, sign-off feeds the block over
its TopMetal1 pins. Release 2.3 reads 0.109% (1.30 mV) on ``VDD``, worst in gap 2 of the north strip, and
0.0966% (1.16 mV) on ``VSS``, worst in gap 3 of the north strip (release 2.2: 0.200% on ``VDD``). The drop in
your grid up to the straps, and the drop along each strap between the points where your grid feeds it, are
not part of that figure and must fit in the rest of the chip's budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Clock
     - Pin
     - Source on the chip
     - Period
   * - ``clk_fast``
     - ``clk_fast``, west
     - chip clock generator at the west end
     - 4.629 ns (216 MHz)
   * - ``hclk``
     - ``hclk``, south
     - host fabric clock, asynchronous to ``clk_fast``
     - 20.0 ns (50 MHz)
   * - ``scan_clk``
     - ``clk_fast``, west
     - chip test clock, shift mode only
     - 40.0 ns (25 MHz)

Your chip constraints must declare ``hclk`` asynchronous to ``clk_fast``. In the shift mode the block runs
every domain, the fabric included, on ``clk_fast``, so ``hclk`` may be stopped there.

The block's own constraints define the two divided clocks as generated clocks at the outputs of their clock
gates in ``fbc_clkgen``, with ``clk_fast`` as master: ``clk_bank`` with ``-edges {1 2 5}`` (9.258 ns) and
``clk_list`` with ``-edges {1 2 9}`` (18.516 ns). Their rising edges are aligned with those of ``clk_fast``.
Every crossing among the three is timed at one period of the faster clock, and there is no multicycle path.
No port is on a divided clock, so the chip never sees them. You need them only when you time the block flat
from its netlist and SPEF, in which case you read the block's SDC as it is.

The trunks that carry ``clk_fast``, ``clk_bank`` and ``clk_list`` from the divider along the middle band
are drawn by the flow as straight Metal5 wires instead of being left to the router. They end up as
ordinary routed wires in the final layout, so the netlist, the SPEF and the models hold them like any other
net. The clock pins, their places and the port budgets do not depend on the trunks, and only the insertion
figures below follow the tree.

Insertion
~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers (SRAMs and clock gates left
out), from the clock pin and with the block's own derates. Balance your clock tree so that the registers that
talk to the block are clocked that much after the block's clock pin. The views check prints this mean at both
corners in its log, on the lines "mean arrival at the registers".

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock pin
     - Mean arrival, slow_1p08V_125C
     - Mean arrival, fast_1p32V_m40C
     - Source
   * - ``clk_fast``
     - 2.344 ns
     - 1.153 ns
     - release 2.3
   * - ``hclk``
     - 0.653 ns
     - 0.290 ns
     - release 2.3

``clk_fast``'s mean arrival is 0.094 ns earlier at slow and 0.029 ns earlier at fast than release 2.2's
(2.438 and 1.182 ns), and ``hclk``'s is 0.018 ns earlier at slow and 0.010 ns earlier at fast (0.671 and
0.300 ns). Balance your tree to the figures of release 2.3.

``make clock-report`` gives the latest arrival (the insertion that the specification limits to 3.0 ns) and
the skew of every clock, and the skew of the ratio paths between ``clk_fast``, ``clk_bank`` and
``clk_list``, at both corners. The spare flops, whose clock pins are tied, are set aside. Release 2.3 is
within the 3.0 ns limit on all three synchronous clocks. It meets the plan's 2.6 ns target on ``clk_fast`` and
``clk_list`` and misses it on ``clk_bank``, and ``clk_bank``'s skew is over its 0.3 ns target. Release 2.2
read 2.696 / 2.700 / 2.643 ns at slow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, release 2.3
     - slow_1p08V_125C
     - fast_1p32V_m40C
   * - Insertion, latest arrival, ``clk_fast`` / ``clk_bank`` / ``clk_list``
     - 2.597 / 2.649 / 2.478 ns, limit 3.0 ns
     - 1.266 / 1.283 / 1.212 ns
   * - Skew within ``clk_fast``, ``clk_bank``, ``clk_list``
     - 0.248, 0.360, 0.101 ns
     - 0.100, 0.147, 0.037 ns
   * - Worst ratio-path skew
     - 0.233 ns, ``clk_bank`` to ``clk_fast``
     - 0.088 ns, ``clk_bank`` to ``clk_fast``

Port budgets
------------

A budget is the share of the clock period that the chip takes outside the block. It counts from the mean clock
arrival at the block's registers, so the clock insertion inside the block is part of the interface. The
hand-off SDC gives each budget with ``-reference_pin`` on a register near that mean at both corners. Setup
uncertainty is 3% of each period and hold uncertainty is 50 ps. Sign-off drives every input with
``sg13g2_buf_4`` and loads every output with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 38 14 16 16 16

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Mode
   * - ``lane_valid``, ``lane_data``, ``lane_ready``
     - ``clk_fast``
     - 2.1 / 0.0 ns
     - 2.1 / 0.0 ns
     - func
   * - ``res_ready``, ``res_valid``, ``res_data``
     - ``clk_fast``
     - 2.3 / 0.0 ns
     - 2.3 / 0.0 ns
     - func
   * - ``ahb_*`` inputs (``ahb_hresetn`` included) and outputs (``ahb_irq`` included)
     - ``hclk``
     - 8.0 / 0.0 ns
     - 9.0 / 0.0 ns
     - func
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 10.0 / 0.0 ns
     - 10.0 / 0.0 ns
     - shift
   * - ``rst_n``
     - none
     - asynchronous
     -
     - func
   * - ``test_mode``, ``scan_en``
     - none
     - static in each mode
     -
     - both

``ahb_hresetn`` is timed as an AHB input for recovery and removal. ``scan_en`` has no budget: each mode holds it
by case analysis, and no capture mode is constrained, so its change between shift and capture is not timed by
the block. The functional ports carry budgets in the shift mode and the scan ports in the functional mode, but
both are false paths there, as the exceptions below say.

When you use the Liberty models, count each budget from the block's clock pin plus the insertion at that
corner: an input delay of budget plus insertion, and an output delay of budget minus insertion, both against
the ideal clock at the pin. The views check does the same with the reference register's late arrival for
``-max`` and its early arrival for ``-min``, as the timer does with ``-reference_pin``.

Timing exceptions
-----------------

Each exception of the block's constraints is listed with the reason that its SDC gives.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mode
     - Exception
     - Reason
   * - func
     - ``set_case_analysis 0`` on ``test_mode``
     - the divider gates follow their enables and the fabric clock mux selects ``hclk``
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - scan shift is off. The kit's scan flops check SCD against CLK whatever SCE holds, so every chain link is
       still timed. The fabric's flops lie in one run of a chain between two ``clk_bank`` flops, so the
       run's two links with the core are crossings between ``hclk`` and ``clk_bank``, one each way. The
       functional mode bounds them by the crossing exceptions below, one bank period with no hold check, and
       the shift mode times them on ``scan_clk``.
   * - func
     - ``set_max_delay 4.629 -ignore_clock_latency -from rst_n`` and ``set_false_path -hold -from rst_n``
     - ``rst_n`` is asserted asynchronously and only reaches the clear pins of the reset synchronizer, so its
       path is bounded by one fast period and has no removal check
   * - func
     - ``set_false_path -from scan_in[*]`` and ``set_false_path -to scan_out[*]``
     - the chains carry no data in the functional mode, and the shift mode times them on ``scan_clk``
   * - func
     - ``set_max_delay 9.258 -ignore_clock_latency`` and ``set_false_path -hold`` from ``hclk`` to
       ``clk_bank``
     - the handshakes hold their data while the request passes a two-flop synchronizer, so each path is bounded
       by the faster clock's period and has no hold check
   * - func
     - ``set_max_delay 9.258 -ignore_clock_latency`` and ``set_false_path -hold`` from ``clk_bank`` to
       ``hclk``
     - readback data and status are held while the acknowledge passes a two-flop synchronizer, so each path is
       bounded by the faster clock's period and has no hold check
   * - shift
     - ``set_case_analysis 1`` on ``test_mode``
     - every clock gate passes ``scan_clk`` and the fabric clock mux selects ``clk_fast``
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - scan shift is on
   * - shift
     - ``set_false_path -from`` every functional input
     - the tester holds every functional input still during scan shift, and the functional mode times them
   * - shift
     - ``set_false_path -to`` every functional output
     - nothing strobes the functional outputs during scan shift, and the functional mode times them

Reset sequencing
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low time
     - What the chip must do
   * - ``rst_n``
     - 200 ns
     - Assert at any time. Release at any time, because the block synchronizes the release to
       ``clk_fast``. ``clk_fast`` must run for the block to leave reset.
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles
     - Release on an ``hclk`` edge within the AHB input budget. ``hclk`` must run during the reset.

``rst_n`` clears the lanes, hash, banks, spill buffer, classifier, list, result port, the core's
configuration copies and statistics, asynchronously. Its release passes the two-flop synchronizer beside the
``clk_fast`` pin and then one retiming flop inside every unit, so the whole core leaves reset at the third
``clk_fast`` rising edge after ``rst_n`` rises (one edge later where ``rst_n`` rises within the
synchronizer's recovery window). ``ahb_hresetn`` clears the AHB slave and the register file. The 200 ns let
the fabric see the core reset through its two-flop synchronizer and end a pending core read before the core
leaves reset.

While ``rst_n`` is low, and until the clear sweep (1024 bank cycles) and the reload have ended, ``lane_ready``
and ``res_valid`` are low and ``STATUS.CORE_READY`` is low. ``lane_ready`` rises at the 2060th ``clk_fast``
rising edge after ``rst_n`` rises (about 9.54 us, release 2.3, ``make reset-check``), where the reload has
ended by then, which takes about 1.3 us with ``hclk`` at 50 MHz. The first record offered after ``lane_ready`` rises is taken, so the lanes and the result DMA need no separate start signal. A transfer on AHB-Lite in the
first ``hclk`` cycle after ``ahb_hresetn`` is released is taken. A core reset alone leaves the fabric
registers as they are, and a fabric reset alone lets the core go on and then reloads its configuration. In
``test_mode`` the reset synchronizer and the retiming flops are bypassed and ``rst_n`` acts directly.

Test mode and scan
------------------

``test_mode`` is static. Tie it low for functional operation and hold it high for the whole of a test. Change
it only while ``rst_n`` and ``ahb_hresetn`` are both low, and keep both low for their minimum times after the
change, because the fabric clock mux is a plain mux and the units' resets switch between the pin and their
retiming flops. With ``test_mode`` high every clock gate of the divider is enabled, the
fabric runs on ``clk_fast`` and the reset synchronizer and retiming flops are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Chains
     - 16 balanced mux-D chains, stitched by location, from ``scan_in[i]`` to ``scan_out[i]``
   * - Chain length
     - 1,340 flops in chains 0 to 12 and 1,339 in chains 13 to 15, 21,437 in all (release 2.3, chain file and
       ``make scan-shift``)
   * - Scan clock
     - ``scan_clk`` on the ``clk_fast`` pin, 40 ns (25 MHz). One scan clock serves every domain, so the
       chains hold no lockup latches.
   * - Shift
     - ``test_mode`` high and ``scan_en`` high
   * - Register-group clock gates (release 1.1)
     - ``scan_en`` drives the test enable of every gate, inferred ones included, so in shift every gate
       passes ``scan_clk``; with ``scan_en`` low the gates follow their functional enables. The change of
       ``scan_en`` between shift and capture is not timed in either mode
   * - Not in the chains
     - the SRAMs, whose test is outside this block

SRAM BIST pins
--------------

The block holds eleven SRAMs: eight two-port ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` (``u_rowbank0`` to
``u_rowbank3``, ``u_colbank0`` to ``u_colbank3``) and three single-port ``RM_IHPSG13_1P_512x64_c2_bm_bist``
(``u_listbank0``, ``u_listbank1``, ``u_spillbuf``). Their BIST and delay pins are tied inside the block and
none reaches a port.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - SRAM pins, each port (A, and B on the two-port SRAMs)
     - Tied to
     - Reason
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``
     - 0
     - the BIST path is never selected
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - every bit 0
     - unused while ``*_BIST_EN`` is 0
   * - ``*_DLY``
     - 1
     - as the SRAM datasheet requires
   * - ``*_BM``
     - every bit 1
     - every bit of a word is written
   * - ``A_WEN``, ``A_DIN`` and ``B_REN`` of the two-port SRAMs
     - 0
     - port A only reads and port B only writes
   * - ``B_DOUT`` of the two-port SRAMs
     - open
     - port B only writes

Spare cells
-----------

The block carries spare cells for metal-only ECOs, so that a later fix of the block can be made by rewiring
cells that are already placed. They stand in 276 groups spread over the regions of every unit, 2,484 cells and
41,064 um2 in all (release 2.3, placement log). Each group holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Role
     - Cell
     - Use in an ECO
   * - ``nand2``, ``nor2``, ``and2``
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_1``
     - gates for a changed condition
   * - ``inv``, ``buf``
     - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - an inversion, or a repeater on a rerouted net
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - a select or a hold path
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - a register, the block's own scan flop with reset
   * - ``tie0``, ``tie1``
     - ``sg13g2_tielo``
     - the ties of the group's inputs

Every spare is named ``spare_<region>_<group>_<role>``, for example ``spare_bank0_0_flop``, so that one query
such as ``get_cells spare_*`` finds all 2,484 of them in the netlist view. The regions are
``lane0`` to ``lane3``, ``bank0`` to ``bank7``, ``spill``, ``list``, ``south_centre`` and ``west``, and the
Marmot-FBC plan gives their boxes and group counts in its section Spare cells.

Every input of an unused spare is tied low by one of its group's two tie cells, and every output but the ties'
is left open, so those spares carry no function and add no timed path when you time the block flat. An unused
spare flop's clock and reset are tied low with its other inputs, so it holds 0, is no clock sink and gives your
timer no clock pin and no reset arc to check. Unused spare flops are in no scan chain.

Release 2.3 uses no spare cell. In its final DEF no spare other than the 552 ties has an output on a net, and
every input of the other 1,932 spares is on one of its group's two tie nets. The scan chains leave out all 276
spare flops (release 2.3, ``make scan-shift``).

Hand-off views
--------------

``make views`` builds every view below from the final layout into ``build/marmot_fbc/views/``, after the flow
has run, and ``make views-check`` checks them. ``make signoff`` runs both.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - File
     - View
     - Contents
     - Checked against
   * - ``marmot_fbc.gds``
     - GDS
     - the merged layout that sign-off reads, SRAMs included
     - sign-off's DRC and LVS. The views check only finds it present.
   * - ``marmot_fbc.lef``
     - LEF abstract
     - outline, signal pins with antenna data, ``VDD`` and ``VSS`` on TopMetal1, obstructions on Metal1 to
       TopMetal1
     - the final DEF, read with the kit's technology LEF alone: size, every netlist port's side, layer and
       shape, supply straps, obstructions
   * - ``marmot_fbc_slow_1p08V_125C_late.lib``, ``marmot_fbc_slow_1p08V_125C_early.lib``,
       ``marmot_fbc_fast_1p32V_m40C_late.lib``, ``marmot_fbc_fast_1p32V_m40C_early.lib``
     - Liberty, functional mode, a late and an early model at each corner
     - port capacitances, setup and hold checks of the inputs, clock-to-output arcs of the outputs, with the
       block's derates
     - the block's flat timing as sign-off does it, one instance around the models with the port budgets
   * - ``marmot_fbc.v``
     - netlist
     - final Verilog netlist with the scan chains
     - the block's own equivalence check
   * - ``marmot_fbc_max.spef``, ``marmot_fbc_min.spef``
     - SPEF
     - parasitics of the final layout at the slow (max RC) and fast (min RC) corners
     - sign-off's SPEF of the same layout, once: equal apart from the header (views run)
   * - ``marmot_fbc_func.sdc``, ``marmot_fbc_shift.sdc``
     - SDC
     - the block's constraints for each mode, with every clock, budget and exception written out, and the
       reason of each exception in a comment
     - read on the final netlist, every object that they name found

The parasitics are extracted with the kit's OpenRCX rules, with each cut layer's resistance set to the value
of the kit's technology LEF (20 ohm for Via1 to Via4, 4 ohm for TopVia1, 2.2 ohm for TopVia2). The max SPEF
scales every capacitance by 1.12 and the min SPEF by 0.88, as sign-off's RC corners do. The scale stands in
the SPEF's ``*C_UNIT`` line (1.12 PF and 0.88 PF), so your reader must honour a unit that is not 1.

The SDC files read nothing outside themselves and set no input driver, because your own drivers take the place of one.
Read them with the netlist and SPEF when you time the block flat.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Each corner has two models of the cell ``marmot_fbc``. The late model serves setup and every other max-delay
check, and the early model serves hold and every other min-delay check. Read them as the corner's max and min
library, for example in OpenROAD:

::

    read_liberty -max marmot_fbc_slow_1p08V_125C_late.lib
    read_liberty -min marmot_fbc_slow_1p08V_125C_early.lib

The arcs carry the block's own derates (5% early and late on cells and nets), so do not derate the instance
again. If your constraints derate every cell, exempt the block's instance, for example with
``set_timing_derate -early -cell_delay 1.0 [get_cells u_fbc]`` and the same with ``-late``. Derating it
anyway costs you margin, never correctness.

The models are written in one session a corner, from the final layout, the functional hand-off SDC and that
corner's SPEF, on the Liberty that the block is signed off with: the cells of the flow platform at revision
0.1.3, and the kit's SRAM views (revision 1.0.0 for the two-port SRAM and 1.0.4 for the 512x64 one). Each
model's header names these files. The model writer times the block at nominal delays, so each arc is then
fitted to the block's own port timing:

* Every port is timed as sign-off does it, with the derates, ``sg13g2_buf_4`` driving each input over its
  port net and 20 fF on each output, and the port budgets counted from the reference register.
* The same driver is timed on the model's pins, which carry a lumped capacitance, as your timer will do.
* Each setup and hold arc, and each output's late and early clock-to-output arc, moves by the difference, so
  that one instance of the models in that port environment reads the block's own port slacks.
* A clock-to-output table is fitted at 20 fF, and its change with the load takes the derate as well. The
  output pins carry no capacitance, because the tables already hold the port nets inside the block.
* Thirteen ``scan_out`` bits carry clock-to-output arcs in release 2.3, although the functional mode
  false-paths them. Their arcs are the writer's, scaled by the derates.

The fit holds for the specification's port environment. The setup and hold arcs are single values, so they do
not follow the transition at your pins. A transition slower than the driver's (0.024 to 0.065 ns at the data
inputs and 0.076 to 0.091 ns at ``clk_fast`` at the slow corner, release 2.3) makes the block's first stage
slower than the model says, and a load other than 20 fF moves the clock-to-output delay along the writer's
table. Time the block flat from the netlist, the SPEF and ``marmot_fbc_func.sdc`` where your drivers differ
much from ``sg13g2_buf_4``.

The models have these further limits:

* They are functional-mode models. Scan shift is timed flat from the netlist, SPEF and
  ``marmot_fbc_shift.sdc``.
* ``rst_n`` carries a setup arc to ``clk_fast`` that the model writer made from the block's ``set_max_delay``
  on ``rst_n``. Treat ``rst_n`` as asynchronous at the chip.
* The SRAMs ship no -40 C view, so the fast models rest on their 1.32 V, -55 C Liberty.

The views check times one instance of both models of a corner, with the port budgets of the hand-off SDC
counted from the block's clock pin, the chip's derates on every cell but the instance, and the sign-off
driver and load. It compares every port's setup and hold slack with the flat block timed as sign-off does it,
in OpenROAD, from the netlist, the scaled SPEF and the block's own constraints. A model may read at most
0.010 ns more slack than the flat block, and at most 0.010 ns less. Release 2.3's models pass at both
corners on 808 port slacks each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Corner
     - Window of the check
     - Model minus flat, release 2.3 (808 port slacks)
     - Models of release 1.0, derated on the instance
   * - slow_1p08V_125C
     - -0.010 to +0.010 ns
     - -0.0001 to +0.0001 ns
     - -0.097 to +0.096 ns
   * - fast_1p32V_m40C
     - -0.010 to +0.010 ns
     - -0.0001 to +0.0001 ns
     - -0.122 to +0.110 ns

The models of release 1.0 held nominal delays and one clock-to-output arc, from the late clock path, and were
meant to be derated at the chip. Timed that way against the flat block on revision 0.1.3 (the views check,
run once by hand on release 1.0's views, run record Timing models that bound the block), they
read up to 0.096 ns (slow) and 0.110 ns (fast) more slack, so replace them with those of release 1.0.1.
``make views-check-models-demo`` repeats that comparison on the writer's nominal models and passes only when the check
fails on them.

The check's flat timing was compared once with ``signoff run --only slack`` on an earlier layout. Its reports
list the worst path of each endpoint, so only the outputs can be compared: the 206 output port slacks agreed
within 14 ps at the slow corner and 16 ps at the fast corner (views run).

Cell library revision
~~~~~~~~~~~~~~~~~~~~~

The block is signed off on the cell Liberty of the flow platform, revision 0.1.3. The kit ships revision
0.1.4 of the same cells. Two of the flow's ECO rounds repair the layout on revision 0.1.4 (functional setup
and hold, then shift-mode hold to a 0.03 ns margin) before the last round and the final timing return to
0.1.3. Timed flat with the flow's extraction and derates (``make revision-timing`` on release 2.3's final
layout), the layout meets hold, recovery and removal on 0.1.4 in both modes and at both corners, and misses
setup in the functional mode at the slow corner by 0.089 ns. The table gives the worst slack of each check
over both corners, with the flow's final timing on 0.1.3 beside it.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check, mode, corner of the worst slack
     - Revision 0.1.4, release 2.3
     - Revision 0.1.3, release 2.3
     - Revision 0.1.4, release 2.2
   * - Setup, func, slow
     - -0.089 ns
     - +0.273 ns
     - +0.044 ns
   * - Hold, func, fast
     - +0.014 ns
     - +0.131 ns
     - -0.030 ns
   * - Hold, shift, fast
     - +0.095 ns
     - +0.139 ns
     - +0.075 ns
   * - Recovery, func, slow
     - +0.082 ns
     - +0.385 ns
     - +0.456 ns
   * - Removal, func, fast
     - +0.079 ns
     - +0.119 ns
     - +0.092 ns

The setup miss lies on a crossing from ``clk_bank`` to ``clk_fast``, from ``u_control.cfg_row_distance[1]``
to ``g_lane[0].u_lane.first_row_low[10]``. ``make revision-paths`` on the same build finds 32 ``clk_fast``
endpoints that miss functional setup at the slow corner on 0.1.4, 30 of them on paths from ports, whose slacks
add up to -0.919 ns, and no other miss in either mode at either corner. None of them misses on 0.1.3. On the
worst path the launch clock arrives 0.120 ns later on 0.1.4, the capture clock 0.151 ns earlier, and the data
path takes 0.127 ns longer. The worst paths captured by ``clk_bank`` and ``clk_list`` keep +0.083 and
+0.155 ns. The worst functional hold path on 0.1.4 is a port path, from ``lane_valid[1]`` to
``g_lane[1].u_lane.u_skid.entry[1][48]``, with +0.014 ns. Without these rounds, release 1.1 read -0.287 ns
of setup, -0.140 ns of functional hold and -0.099 ns of shift hold on 0.1.4, and release 1.0 -0.222, -0.094
and -0.031 ns.

The cause, found on release 1.0's layout (run record Cell Liberty revision 0.1.4 on the release layout), is
not the cells' delay tables, which are the same for every clock and trunk cell, but the input capacitance,
which revision 0.1.4 gives as a range. The timer takes the top of the range for late arrivals and the bottom
for early ones, so the clock trunks arrive later for one side of a check and earlier for the other, and paths
from ports and between ``clk_fast`` and ``clk_bank`` take the whole spread. Time the block and its models on
revision 0.1.3. If your chip must use 0.1.4, treat the 0.089 ns as a setup risk at the block's ``clk_fast``
registers at the slow corner. On the endpoints fed from ports, a maximum input delay 0.089 ns below the budget
would cover the miss, because setup slack grows with a smaller input delay one for one. The worst path starts
at a ``clk_bank`` register inside the block, and no budget of yours covers it. No run of this project has
timed either case.

Figures and their basis
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Basis
   * - Outline
     - 5,486.72 x 1,388.36 um, release 2.3
     - sized at 62% and 4:1 from the four-lane netlist of run ``q1`` (flow of commit ``d80260b``) and frozen
       since release 2.0
   * - Utilization at the floorplan
     - 62.46%, release 2.3 (release 2.2: 61.97%)
     - target 62% within a quarter of a point, missed and open. The outline stays frozen, because an outline
       sized again at 62% would exceed the specification's die-area goal
   * - Static IR drop
     - 0.109% (1.30 mV) on ``VDD``, release 2.3 (release 2.2: 0.200%)
     - every TopMetal1 strap fed along its whole length. The drop near the SRAMs rests on their Liberty power,
       which is an estimate.
   * - Power
     - 188.2 mW on ``test=workload``, release 2.3 (release 2.2: 182.8 mW)
     - workload activity on the routed netlist. The SRAM share comes from the macros' scalar Liberty power
       values and is an estimate.
   * - Clock insertion
     - see Insertion
     - design target 2.6 ns against a limit of 3.0 ns at the slow corner. Release 2.3 is within the limit on
       all three synchronous clocks and misses the target on ``clk_bank`` alone
   * - SRAM timing at the fast corner
     - estimate
     - the kit's SRAM views exist only at 1.32 V and -55 C, and the block's fast corner is -40 C
   * - Port slack on the Liberty models
     - within 0.0001 ns of flat timing, release 2.3 (window 0.010 ns)
     - fitted in the specification's port environment, checked against flat timing by the views check
   * - Pin halo
     - 10 um, recommendation
     - not verified by any check of this project
