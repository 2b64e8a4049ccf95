Power of release 1.0.1 by group and unit
========================================

Release 1.0.1 draws 246.3 mW on the sustained workload (``test=workload``), at the typical corner with
extracted parasitics and the activity of the final netlist. This record splits that figure by group, by unit
and by part of a lane, and gives the load duty of the lane's register groups over the same workload. It is the
reason for the register-group clock gates of release 1.1.

The power table is sign-off's own (``power/instances.tsv`` of the release run of 1.0.1, commit ``60c5a80``).
``make power-groups POWER_RUN=<run>`` (``scripts/power_groups.py``) sums it. A cell counts as clock network
when it is a buffer, inverter, clock gate or clock multiplexer on the path from a port to a register or macro
clock pin, and its unit is that of the registers below it. Buffers of the trunks and of the tree above the
units form a unit of their own. The four group totals equal sign-off's ``sequential_``, ``combinational_``,
``clock_`` and ``macro_power_mw`` to the last digit, so the classification is the one that sign-off uses.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Registers (17,184 flops)
     - 124.602
     - 50.6%
   * - Clock network (3,107 cells)
     - 60.420
     - 24.5%
   * - Macros (11 SRAMs)
     - 49.488
     - 20.1%
   * - Combinational
     - 11.767
     - 4.8%
   * - Total
     - 246.277
     -

The typical-corner estimate made before this run, at a default activity, put registers near 44% and the
clock network near 12%. With the workload's activity the clock network is twice that share, because the data
toggle far less than the default assumes while every clock pin toggles on every edge.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Combinational
     - Clock network
     - Macros
     - Total (mW)
   * - Lanes, three
     - 97.443
     - 3.895
     - 25.438
     - 0
     - 126.775
   * - Counter banks, eight pipelines
     - 18.741
     - 0.700
     - 8.474
     - 0
     - 27.915
   * - Counter bank SRAMs, eight
     - 0
     - 0
     - 0.047
     - 48.377
     - 48.424
   * - Clock trunks and shared tree
     - 0
     - 0
     - 22.933
     - 0
     - 22.933
   * - Repair buffers between units
     - 0
     - 6.824
     - 0
     - 0
     - 6.824
   * - Result stage
     - 2.377
     - 0.046
     - 1.035
     - 0
     - 3.458
   * - Hash
     - 1.801
     - 0.155
     - 0.531
     - 0
     - 2.487
   * - Control, spill, classifier, list, fabric, divider, reset
     - 4.240
     - 0.147
     - 1.843
     - 0
     - 6.232
   * - List and spill SRAMs, three
     - 0
     - 0
     - 0.117
     - 1.110
     - 1.229

By part of a lane, three lanes together:

.. list-table::
   :header-rows: 1

   * - Lane part
     - Flops
     - Registers
     - Combinational
     - Clock network
     - Total (mW)
   * - Window (``u_window``)
     - 3,069
     - 26.193
     - 0
     - 6.838
     - 33.032
   * - Row merge buffer (``u_row_merge``)
     - 2,736
     - 23.773
     - 0
     - 6.853
     - 30.626
   * - Column merge buffer (``u_col_merge``)
     - 2,304
     - 20.332
     - 0
     - 6.165
     - 26.497
   * - Update queues of both merge buffers
     - 1,416
     - 12.815
     - 0
     - 3.136
     - 15.950
   * - Cell queue (``u_cell``)
     - 597
     - 5.306
     - 0
     - 1.280
     - 6.585
   * - Skid buffer (``u_skid``)
     - 396
     - 3.429
     - 0
     - 0.701
     - 4.129
   * - Lane registers and logic
     - 630
     - 5.595
     - 3.895
     - 0.466
     - 9.956

Synthesis names a lane's logic cells after the lane alone, so its combinational power stands in the last row.
A free-running flop on the fast clock draws about 8.6 uW here, nearly all of it in its clock pin, and an
``sg13g2_slgcp_1`` gate about 10.5 uW (the 26 gates that synthesis inferred on the skid entries of lanes 0
and 1).

Load duty of the lane's register groups
---------------------------------------

``make enable-duty`` (``scripts/enable_duty.sh``) builds the bench with counters bound into the lane units
(``scripts/enable_duty.sv``) and runs the workload on the RTL of release 1.0.1. A counter adds up, on every
clock edge out of reset, the bits of its group whose load condition is true. The duty is the share of clock
edges at which one instance of the group loads (per entry for the entry groups), over the whole run of
33,404 fast cycles, sweep and drain included.

::

    group            counts   duty %
    merge count           6     4.62
    merge key             6     2.30
    merge out             6    36.77
    merge stage           6    73.92
    queue entry          12    13.41
    window cell           3     0.08
    window pending        3     1.20
    window stage          3     1.20

The window's 16 entries load on 0.08% of edges, because the workload's fails mostly coalesce into lines and
few single cells reach the window. A merge entry loads its key on 2.3% of edges and its count on 4.6%. The
queue entries load on 13%, since every pop shifts the queue. The compare stage of a merge buffer loads on
74% of edges and gains little from a gate.

The counters cover only the lane units. The bank and result groups are measured on the gated RTL, at their
gates' enables, which equal the release's load conditions (run record Release 1.1 power recovery).

What follows
------------

The lane registers and their share of the tree are 123 mW, and their entries hold their value on more than
95% of edges, so a gate on each entry can save most of it. The bank pipelines, at 27.9 mW, come next. The
macros' 49.5 mW and the 22.9 mW of trunks and shared tree do not change with register gating. The plan's
section Clock gating gives the groups and their enable budget.
