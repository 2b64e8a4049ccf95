Flow timing against sign-off, and skew within clk_fast
======================================================

The release run (clean clone of ``fda5453``) ended with sign-off reading setup -0.104 ns and recovery
-0.066 ns in the functional mode at the slow corner, while the flow's last round had stopped at -0.014 ns.
clk_fast skew was 0.577 ns against the plan's 0.3 ns target. This record covers the two flow causes. The
layout runs below used the RTL of ``49c6434``.

Flow timing against sign-off
----------------------------

The same release layout was timed three ways on the path that sign-off reported worst
(``u_control.cfg_line_min[4]`` to ``g_lane[1].u_lane.final_drop``) and on the worst recovery path (the
core reset from ``u_rstgen.u_rst_sync.stage2`` to lane 2).

.. list-table::
   :header-rows: 1

   * - Timing of the release layout, func, slow corner
     - Setup WNS
     - Recovery WNS
   * - Sign-off (run ``run_base``)
     - -0.104 ns
     - -0.066 ns
   * - Flow with the kit's cell Liberty, the router's extraction, the LEF's via resistance, capacitance x 1.12
     - -0.466 ns
     - -0.265 ns
   * - The same, extracted in OpenROAD from the DEF (the SPEF is identical to sign-off's)
     - -0.454 ns
     - -0.269 ns
   * - The same SPEF, with the platform's cell Liberty
     - -0.104 ns
     - -0.066 ns
   * - Router's extraction with the platform's cell Liberty
     - -0.139 ns
     - -0.082 ns

Three things differed. Sign-off reads the flow platform's copy of the standard-cell Liberty, and the
kit's later revision of the same file, which the flow read, times the clock-trunk inverters, the
flops and the clock gate several percent slower at the slow corner, so the flow saw 0.36 ns more on this
path. (A later comparison of the two files, run record Cell Liberty revision 0.1.4 on the release layout,
found the delay tables of those cells equal. The difference comes from the input capacitance, which the
later revision gives as a range.) The router's own extraction gives 35 ps worse setup than OpenRCX on the same DEF. The flow also
took nominal capacitance and the platform's via resistance, a tenth of the LEF's, where sign-off scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast one and sets the vias to the LEF's
figure. The earlier ECO margins (0.15 ns) had stood in for that scale.

The fix (``19e605b``, with synthesis and equivalence in ``03f01c1``) reads the platform's cell Liberty
everywhere, gives each corner its scaled estimate RC, and extracts every routed stage from its DEF in
OpenROAD as sign-off does, writing one SPEF for each corner with its ``C_UNIT`` scaled. The ECO then
works on sign-off's own figures, so its setup margin fell to 0.05 ns. It went back to 0.15 ns in ``026edae``, because routing the repaired nets again took 0.056 ns from a repair that aimed at 0.05 ns. The eco target ends with one
timing session for each mode and corner, whose figures the route check reads.

Flow's last figures against sign-off on the same layout (run ``run_e``: flow of ``d3278d7`` on the RTL
of ``49c6434``, sign-off's slack check on that layout):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flow / sign-off
     - Hold, flow / sign-off
     - Recovery, flow / sign-off
   * - func, slow
     - +0.044 / +0.043 ns
     - +0.369 / +0.369 ns
     - +0.293 / +0.293 ns
   * - func, fast
     - +1.416 / +1.404 ns
     - +0.131 / +0.136 ns
     - +2.704 ns / not the worst
   * - shift, slow
     - +24.476 / +24.745 ns
     - +0.369 / +0.369 ns
     - no check in this mode
   * - shift, fast
     - +27.292 / +27.417 ns
     - +0.137 / +0.137 ns
     - no check in this mode

Every figure of the functional mode, and every hold figure, lies within 12 ps of sign-off's. The shift
mode's setup figures differ by 0.13 to 0.27 ns, on paths to the ``scan_out`` ports with 24 ns of slack.
Port budgets count from the register that is nearest the mean clock arrival when the constraints are
read, and the flow reads them before the parasitics, so it picks another register than sign-off does.
No internal path is affected, so this is left as it is.

The route check (``scripts/check_route.py``) now reads these final figures, the last detailed-routing
violation count and an unrouted-net count that the routing and ECO stages write. It fails where any of
the three is missing. ``make route-check-demo`` shows it failing on a report with one slack made
negative and on a log without the unrouted-net count.

Skew within clk_fast
--------------------

Below each trunk tap the tree builder built the leaf tree. The nets behind the 42 clock gates (12 in each
lane) were listed to it as nets of their own, so each gate hung among the registers of a leaf with a tree
of its own behind it, and its registers came 0.35 to 0.42 ns after the plain registers of the tap. The
gate-raising step could lift a gate only onto an in-phase level with fewer than 8 loads, which half of
the lane gates never found. Runs from the same placement, judged at the clock tree stage on placement
estimates (``make clock-report`` with ``PARASITICS=placement``):

.. list-table::
   :header-rows: 1

   * - Clock tree stage, slow corner
     - clk_fast skew
     - Leaf skew in lanes 0 / 1 / 2
     - Setup slack
   * - Gated nets listed, gates raised (flow of ``19e605b``)
     - 0.455 ns
     - 0.343 / 0.450 / 0.105 ns
     - 
   * - The same, gates not raised
     - 0.415 ns
     - 0.412 / 0.364 / 0.067 ns
     - 
   * - Gated nets left to the tree builder as branches of the tap's tree (``d3278d7``)
     - 0.168 ns
     - 0.168 / 0.128 / 0.105 ns
     - +0.104 ns
   * - Each tap's gates on branch buffers of their own, padded to the plain registers (not kept)
     - 0.169 ns
     - 0.169 / 0.099 / 0.064 ns
     - -0.636 ns
   * - Gated nets left to the tree builder, skew bound 0.2 ns in place of 0.3
     - 0.137 ns
     - 0.089 / 0.137 / 0.123 ns
     - +0.135 ns

Branches of their own balanced the gates as well as the tree builder did, but removed the skew that the
tree builder had given the lane window's long paths (``u_window.tail`` to ``decide_cell``, which needs
5.26 ns), so that variant was dropped. On the routed layout of ``d3278d7`` (run ``run_e``,
``make clock-report``, extracted) clk_fast skew was 0.312 ns with lane leaf skews of 0.234 / 0.228 /
0.194 ns, because routed wires added up to 0.14 ns to the estimate, and insertion was 2.590 / 2.592 /
2.570 ns for fast, bank and list. The skew bound was therefore lowered to 0.2 ns.

On release 1.0 (flow of ``265bc66``, extracted) clk_fast skew is 0.198 ns with lane leaf skews of 0.142 /
0.198 / 0.102 ns, the ratio paths 0.217 ns at slow and 0.153 ns at fast, and hold at the fast corner
+0.129 ns (sign-off), against +0.019 ns on the first whole sign-off. The flow's final setup figure
(+0.112 ns, func, slow) equals sign-off's.
