==========================
Whole sign-off, first runs
==========================

The first whole run of ``signoff run signoff/marmot_fbc.toml`` was made on the routed layout of run
``build/marmot_fbc`` (flow of ``7061efb``, ECO on the routed database). It was read check by check, and every
fix that the reports supported went into the next layout, ``build/run_c`` (RTL of ``49c6434``, flow of
``00fb5d5``). Both runs cover the functional and the shift mode at the slow, typical and fast corners.

Causes and fixes
================

.. list-table::
   :header-rows: 1

   * - Check, run ``build/marmot_fbc``
     - Cause
     - Fix
   * - structure: 18 unread inputs
     - ``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:20]`` are not read by a
       word-only register file with no writable bit above 19
     - listed under ``[[allow]]`` with the interface's reasons
   * - crossings: 1,021 unlisted
     - no ``[[crossing]]`` entry yet
     - the reset synchronizer, eight request, acknowledge and status synchronizers, and three groups of
       data held across the handshakes are listed; the check passes with its structure checks
   * - rtl: ``ahb_hresetn`` stated synchronous
     - the fabric flops use it as an asynchronous clear
     - design description corrected
   * - electrical: fanout 17 and 14 on clock buffers
     - raising lane clock gates up their leaf trees added loads to full buffers
     - a gate lands only on a net with fewer than 8 loads and of its tap's phase (a later run showed that
       a raised gate could land behind an inverting level, which put lane registers on the falling edge)
   * - electrical: 9 ports without a buffer, parasitics: 12 port nets without parasitics
     - repair took the scan port buffers out again, and the new ones sat on their pins
     - port buffers 10 um inside the pin and held, ``rst_n`` buffered and held
   * - power and ir: run stopped
     - the parasitics file could not name ``scan_in[0]_buffer``
     - scan buffers and links are named without brackets
   * - slack: setup -0.059 ns, shift-mode hold -0.493 ns (88 ends), func hold -0.040 ns
     - hold in the shift mode was never repaired, and the flow's nominal extraction is 12% under sign-off's
       slow capacitance
     - the ECO stage repairs in three rounds (setup and limits, hold at the fast corner alone, hold in the
       shift mode) with margins
   * - own clock report: clk_fast skew 0.846 ns, ratio-path skew 0.758 ns
     - not a fault of the layout. The report then extracted the wires but never handed them to the timer
       (mended in ``e85c57e``). Read again with the mended report, the same layout gives clk_fast skew
       0.246 ns and ratio-path skew 0.172 ns, within the limits
     - RTL ``880bd92`` was made on the wrong figures: the divider and reset synchronizer flops run on
       ``clk_core`` and hang on the fast trunk. It is kept, because ``49c6434`` builds on it and the
       padding net is gone
   * - own four-state reset check on the layout netlist
     - 15 chains ended on flops without a reset
     - every chain ends on a flop whose reset is driven

The clk_fast miss at the divider gate enables, listed since the first matched-trunk runs, was read on the
tree of ``build/run_b`` at -1.118 ns. The enable term ``~rst_fast_n`` was taken at the end of the core
reset's buffer tree, eleven buffers below the synchronizer. RTL ``49c6434`` takes it from the synchronizer's
own output, and global route then reads -0.020 ns instead of -0.163 ns.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/marmot_fbc`` (``7061efb``)
     - ``build/run_c`` (``00fb5d5``)
   * - Verdict
     - FAIL, 20 passed
     - FAIL, 25 passed
   * - Failed checks
     - rtl, structure, crossings, power, ir, parasitics, slack, electrical, record
     - mutants (stale pending row), gatesim, slack, electrical, record
   * - Setup, slow corner
     - -0.059 ns
     - -0.093 ns (9 ends), reset recovery -0.066 ns (6 ends)
   * - Hold
     - -0.493 ns (shift), -0.040 ns (func)
     - -0.035 ns (shift, fast corner, 16 ends)
   * - Electrical
     - fanout, slew, port buffers
     - one SRAM output at 66.4 fF (limit 64)
   * - DRC, LVS, routing, antennas
     - pass
     - pass
   * - Power, static IR drop
     - not run
     - 241.5 mW, 0.18% (2.2 mV)
   * - Placed cells, utilization
     - 129,433, 64.9%
     - 130,866, 65.2%

Run ``build/run_d`` (flow of ``2581a47``) is ``build/run_c`` with the ECO's margins. Its slack and
electrical checks (``--only slack,electrical``) gave: electrical pass, shift-mode hold closed, setup
-0.104 ns on 7 endpoints and reset recovery -0.066 ns on 6 endpoints at the slow corner.

Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``fda5453`` rebuilt the same layout as
``build/run_d`` (the flow repeats exactly at 8 threads; the layout pictures of the two are equal byte for
byte), ran the whole sign-off and then every own check. The sign-off ended SIGNOFF OPEN with 26 checks
passing and only listed items failing in slack and gatesim. Every own check passed, and both
demonstrations failed on their broken inputs as they must. ``runs/excerpts/`` holds the verdicts, the clock
report and the worst paths of this run.

What is still open
==================

* Setup at the slow corner. The worst ends are lane window and merge registers, and configuration copies
  that feed them, with 0.36 ns of negative skew inside a lane's leaf tree. Half of the lane clock gates stay
  0.35 to 0.40 ns late, because the in-phase net above them already has 8 loads, and the others land up to
  0.23 ns early. The ECO's repair stops at -0.014 ns on nominal extraction (RSZ-9933, further steps cost
  more area than they gain). The next step is to give each late gate a buffer of its own on the in-phase
  level above it.
* Reset recovery at the slow corner. ``rst_fast_n`` runs 5.4 mm from the synchronizer at the west end to
  lane 2 through 30 buffers within one fast period. A reset trunk on Metal4 and Metal5 beside the clock
  trunks, or a retiming stage per lane, are the candidates.
* The test-mode section of ``test=resets`` fails in gate-level simulation of both netlists (the core stays
  in reset, STATUS 0x0C), while the RTL passes. It is not diagnosed.
* clk_fast skew grew from 0.246 ns (``build/marmot_fbc``, mended report) to 0.577 ns in the release run.
  The fanout limit on raised clock gates, which the electrical check asked for, leaves half of the lane
  gates 0.35 to 0.40 ns late. This is the same cause as the setup miss above.
* The signoff command's clock skew figure reads 1.222 ns where the own report, from the register and SRAM
  clock pins, reads 0.578 ns for clk_fast. The clocks check passes.
* The IR drop is static, fed over the block's 71 pin shapes of each supply on TopMetal1. The chip's real
  feed points were not given.
