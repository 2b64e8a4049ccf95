Marmot-FBC integration notes
============================

Marmot-FBC is delivered as one hard block in IHP SG13G2, ``marmot_fbc``, with a 4:1 outline whose long north
edge faces the pattern-compare block and whose long south edge faces the host fabric. Inside it the fast clock
is divided into a bank clock and a list clock, but every port is timed on ``clk_fast``, ``hclk`` or, in the
shift mode, ``scan_clk``. You integrate it from the views listed under Hand-off views. The behaviour at the
ports and registers is specified in the Marmot-FBC interface, and the internal design in the Marmot-FBC plan.

Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 46 8 14 16

   * - Edge
     - Ports
     - Pins
     - Clock
     - Placement
   * - North
     - ``lane_valid[k]``, ``lane_data[64k+63:64k]``, ``lane_ready[k]`` for k = 0 to 2
     - 198
     - ``clk_fast``
     - lane 0 in gap 0, lane 2 in gap 3, lane 1 split over gaps 1 and 2 beside ``u_spillbuf`` (valid,
       ready and data 31:0 in gap 1, data 63:32 in gap 2)
   * - South
     - ``res_valid``, ``res_data[63:0]``, ``res_ready``
     - 66
     - ``clk_fast``
     - center gap
   * - South
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``,
       ``ahb_irq``
     - 91
     - ``hclk``
     - center gap
   * - South
     - ``hclk``, ``ahb_hresetn``
     - 2
     -
     - center gap
   * - South
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - ``scan_clk``
     - center gap
   * - West
     - ``clk_fast``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
     -
     - west end

That is 393 signal pins at ``LANES`` = 3, all on Metal1 to Metal5. The pin positions are fixed in the LEF view. Every data
input and output is registered at its pin inside the block, except that ``res_ready`` and the AHB
address-phase inputs act on their pin registers' enables directly.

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

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Mode
   * - ``lane_*``
     - ``clk_fast``
     - 2.1 ns
     - 2.1 ns
     - func
   * - ``res_*``
     - ``clk_fast``
     - 2.3 ns
     - 2.3 ns
     - func
   * - ``ahb_*``
     - ``hclk``
     - 8.0 ns
     - 9.0 ns
     - func
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``scan_clk``
     - 10.0 ns
     - 10.0 ns
     - shift
   * - ``test_mode``
     - none
     - static
     -
     - both

A budget counts from the mean clock arrival at the block's port registers, so the clock insertion inside the
block is part of the interface. The Liberty views carry it in their port arcs. Setup uncertainty is 3% of
each period and hold uncertainty is 50 ps. ``ahb_hresetn`` is timed as an AHB input (8.0 ns) for recovery
and removal. ``rst_n`` is asynchronous and has no budget.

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

The two resets are independent and may be asserted and released in either order. After ``rst_n`` is released,
the block clears its counter banks (1024 bank cycles, about 9.5 us) and reloads its configuration from the
register file. Until then ``lane_ready`` and ``res_valid`` stay low and ``STATUS.CORE_READY`` is low, so the
lanes and the result DMA need no separate start signal. Software can wait for ``STATUS.CORE_READY`` or enable
the CORE_READY_RISE interrupt. A transfer on AHB-Lite in the first ``hclk`` cycle after ``ahb_hresetn`` is
released is taken. The effect of a reset of one domain alone is given in the Marmot-FBC interface, Resets.

In ``test_mode`` the reset synchronizer is bypassed and ``rst_n`` acts directly on every core flop.

Test mode and scan
------------------

``test_mode`` is static. Tie it low for functional operation and hold it high for the whole of a test, and
never change it while a clock runs. With ``test_mode`` high every clock gate of the divider is enabled, the
fabric runs on ``clk_fast`` and the reset synchronizer is bypassed.

The block has 16 balanced mux-D scan chains, stitched by location, from ``scan_in[i]`` to ``scan_out[i]``.
One scan clock serves every domain, so the chains hold no lockup latches. Shift at 25 MHz on ``clk_fast``
with ``scan_en`` high. A chain holds about 875 flops (an estimate from about 14,000 flops before synthesis),
and the exact lengths are known after scan insertion. The SRAMs are not in
the chains, their BIST pins are tied off inside the block, and SRAM test is outside this block.

Power pins and layers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use in the block
   * - Metal1 to Metal5
     - signal routing, Metal1 supply rails, Metal5 supply straps running east to west
   * - TopMetal1
     - ``VDD`` and ``VSS`` straps running north to south, which are the block's supply pins
   * - TopMetal2
     - left to the chip, with no shape of the block

Connect every TopMetal1 strap of ``VDD`` and ``VSS`` from your TopMetal2 grid. The block has one supply
(``VDD``, with the SRAM array supply joined inside) and one ground (``VSS``).

Static IR drop is held within 3% of the supply on ``VDD`` and on ``VSS``, measured from the block's TopMetal1
pins to its cells. That 3% is the block's own share of the chip's IR-drop budget. The drops in the chip's
grid up to those pins add to it and must fit in the rest of the chip's budget, including the drop along the
TopMetal1 straps between the points where your grid feeds them.

Hand-off views
--------------

``make views`` builds every view below from the routed block into ``build/marmot_fbc/views/``, after the flow has run.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - View
     - Corners or modes
     - Contents
   * - GDS
     -
     - merged layout of the block, SRAMs included
   * - LEF
     -
     - abstract with outline, pins and obstructions, for placement and routing at the chip
   * - Liberty
     - slow_1p08V_125C, fast_1p32V_m40C
     - port timing of the routed block, one file for each corner
   * - Netlist
     -
     - routed Verilog netlist with scan chains
   * - SPEF
     -
     - parasitics of the routed block
   * - SDC
     - func, shift
     - the block's constraints, one file for each mode

Figures and their basis
-----------------------

Sign-off measures area, power and clock insertion on the routed block. Until that run exists these figures
have no value, and no number is given for them here. The figures below rest on estimates or on models that
are not characterized for the case.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Value
     - Basis
   * - Die outline
     - 5,446 x 1,376 um, estimate
     - cell area estimated at 2.0 mm2 before synthesis, redone from the first synthesis
   * - Cell area, utilization
     - measured at sign-off
     - the floorplan keeps 62% at the first synthesized area
   * - Power
     - measured at sign-off
     - workload activity on the routed netlist. The SRAM share comes from the macros' scalar Liberty power
       values and is an estimate.
   * - Static IR drop
     - within 3%, measured at sign-off
     - the drop near the SRAMs rests on their estimated power and is an estimate
   * - Clock insertion
     - measured at sign-off
     - design target 2.6 ns against a limit of 3.0 ns at the slow corner
   * - OCV cost on ratio paths
     - 0.23 ns, estimate
     - 5% of about 2.3 ns of unshared trunk on each side, before the tree is built
   * - SRAM timing at the fast corner
     - estimate
     - the kit's SRAM views exist only at 1.32 V and -55 C, and the block's fast corner is -40 C
   * - Timing at both corners
     - estimate for wire delay
     - the extraction rules in use have one set of wire values and no RC corners
   * - Scan chain length
     - about 875 flops, estimate
     - flop count estimated before synthesis
