Unit interfaces
===============

This section fixes the signals between the units, so that each unit can be built and tested on its own. Names
are those of the unit's ports. Widths are given for one lane, or for ``LANES`` lanes where a bus carries them all.

Transfers between clocks
------------------------

The three core clocks come from one divider and have edge-aligned rising edges. Every transfer between two
of them uses a valid and ready pair and happens at an edge of the slower clock at which both are high. Both
sides evaluate the same condition at that edge. The side on the faster clock knows which of its edges is also
an edge of the slower clock from ``bank_tick`` or ``list_tick``:

* ``bank_tick`` is high during each fast cycle that ends at a ``clk_bank`` edge.
* ``list_tick`` is high during each fast cycle that ends at a ``clk_list`` edge. Sampled at a ``clk_bank``
  edge, it is high exactly when that edge is also a ``clk_list`` edge.

Both are registers of ``fbc_clkgen`` on the fast clock behind its always-enabled gate (``clk_core``), so they hang
on the fast trunk with the registers that read them. The valid and ready of a transfer are registers of their
own sides. A source holds valid and its data until the transfer, and a destination may drop ready at any
edge of its own clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``clk_core``
     - ``u_clkgen``
     - fast units, and the retiming flop of every other core unit
     - ``clk_fast`` through the always-enabled gate
   * - ``clk_bank``, ``clk_list``
     - ``u_clkgen``
     - bank and list units
     - the divided clocks, from their gates' outputs
   * - ``hclk_int``
     - ``u_clkgen``
     - ``u_ahb``
     - ``hclk``, or ``clk_fast`` in ``test_mode``
   * - ``rst_sync_n``
     - ``u_rstgen``
     - every core unit and ``u_clkgen``
     - core reset from the synchronizer, asserted asynchronously, released on ``clk_core``
   * - ``rst_gate_n``
     - ``u_rstgen``
     - ``u_clkgen``
     - the synchronizer's second stage, not bypassed in ``test_mode``, for the divider gate enables
   * - ``test_mode``
     - port
     - every core unit and ``u_clkgen``
     - bypasses the unit's retiming flop
   * - ``bank_tick``, ``list_tick``
     - ``u_clkgen``
     - fast units, bank units
     - see above

Each core unit and ``u_clkgen`` hold an ``fbc_rst_retime`` (instance ``u_rst_retime``) on ``clk_core``. It is
cleared by ``rst_sync_n`` and sets one fast edge after it, and its output is the unit's own reset ``rst_n``.
In ``test_mode`` that output follows ``rst_sync_n``. The ports are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset ports
   * - ``fbc_lane``, ``fbc_result``
     - ``rst_sync_n``, ``test_mode`` (retimed on ``clk``, which is ``clk_core``)
   * - ``fbc_hash``, ``fbc_bank``, ``fbc_spill``, ``fbc_control``, ``fbc_classify``, ``fbc_list``
     - ``clk_core``, ``rst_sync_n``, ``test_mode``
   * - ``fbc_clkgen``
     - ``rst_sync_n``, ``rst_gate_n``, ``test_mode``
   * - ``fbc_rstgen``
     - inputs ``clk_core``, ``rst_n`` and ``test_mode``, outputs ``rst_sync_n`` and ``rst_gate_n``

Every unit and the divider's phase counter leave reset at the same fast edge. During a core reset every gate
is enabled, so the divided clocks run at the fast rate and their flops are reset at a clock edge as well. The
gates close at the synchronizer's release, one fast edge earlier, and the first ``clk_bank`` and ``clk_list``
edges after the units' release come two and four fast cycles later.

Lane to hash (fast to bank), for each lane k
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``row_upd_valid``
     - 1
     - lane to hash
     - a row update is offered
   * - ``row_upd_die``, ``row_upd_row``, ``row_upd_count``
     - 8, 16, 8
     - lane to hash
     - the line and the number of fails to add
   * - ``row_upd_ready``
     - 1
     - hash to lane
     - the hash capture register is free
   * - ``col_upd_valid``, ``col_upd_die``, ``col_upd_col``, ``col_upd_count``, ``col_upd_ready``
     - 1, 8, 8, 8, 1
     -
     - the same for the column update

Lane to classifier (fast to list), for each lane k
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cell_valid``, ``cell_ready``
     - 1, 1
     - handshake
   * - ``cell_data``
     - 48
     - 47:40 die, 39:24 row, 23:16 column, 15:11 bit, 10 clustered, 9:6 neighbour count, 5:0 zero

Hash to bank (bank domain), for each bank b
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``upd_valid``
     - 1
     - an update has won arbitration for this bank (combinational from the capture registers)
   * - ``upd_index``, ``upd_tag``, ``upd_count``
     - 10, 12, 8
     - its word, tag and count
   * - ``upd_ready``
     - 1
     - the bank loads its issue register from the update in this cycle (combinational); the winning
       capture register is then free

Bank 0 to 3 are the row banks and 4 to 7 the column banks.

Bank to spill collector (bank domain), for each bank b
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``evt_valid``, ``evt_ready``
     - 1, 1
     - the head of the bank's event queue
   * - ``evt_data``
     - 64
     - a ROW_LINE, COL_LINE, ROW_SPILL or COL_SPILL record, in the result record format

The spill collector sends line records to the classifier and writes spill records into ``u_spillbuf``.

Spill collector to classifier (bank to list)
--------------------------------------------

``line_valid``, ``line_data[63:0]``, ``line_ready``: one line record.

Classifier to list builder (list domain)
----------------------------------------

``rec_valid``, ``rec_data[63:0]``, ``rec_ready``: one fault record. A record is taken when both are high.

Drains to the result stage
--------------------------

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - Crossing
   * - ``list_drain_valid``, ``list_drain_data[63:0]``, ``list_drain_ready``
     - ``u_list``
     - list to fast
   * - ``spill_drain_valid``, ``spill_drain_data[63:0]``, ``spill_drain_ready``
     - ``u_spill``
     - bank to fast

Control (bank domain)
---------------------

``fbc_control`` runs on ``clk_bank``. It holds the core's configuration copies, takes configuration words and
core reads from the fabric, runs the flush steps and keeps the statistics.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``cfg_row_thresh``, ``cfg_col_thresh``
     - 12, 12
     - to banks
     - line thresholds
   * - ``cfg_cluster_count``, ``cfg_row_distance``, ``cfg_col_distance``
     - 4, 4, 4
     - to lanes
     - cluster rule
   * - ``cfg_age``, ``cfg_line_min``
     - 16, 8
     - to lanes
     - eviction age and cell drop threshold
   * - ``cfg_list_timeout``, ``cfg_record_enable``
     - 16, 3
     - to list builder, classifier
     - list bank timeout and record kinds
   * - ``lane_stop``
     - 1
     - to lanes
     - hold ``lane_ready`` low (clear sweep, reload, flush)
   * - ``lane_drain``
     - 1
     - to lanes
     - evict every merge entry and window cell (flush step 2)
   * - ``lane_idle``
     - LANES
     - from lanes
     - skid buffer, merge buffers, window, queue and update outputs are empty
   * - ``hash_idle``
     - 1
     - from hash
     - no capture register holds an update
   * - ``sweep_start``
     - 1
     - to banks
     - one-cycle pulse that starts the flush sweep (flush step 4)
   * - ``bank_idle``
     - 8
     - from banks
     - no update in the pipeline, no sweep running, event queue empty
   * - ``clear_done``
     - 8
     - from banks
     - the clear sweep after reset has ended
   * - ``spill_idle``
     - 1
     - from spill collector
     - no event, spill buffer entry or line record held
   * - ``list_close``
     - 1
     - to list builder
     - close the filling bank if it holds a record (level until ``list_idle``)
   * - ``classify_idle``, ``list_idle``, ``result_idle``
     - 1, 1, 1
     - from those units
     - nothing held
   * - ``rb_valid``, ``rb_index``
     - 8, 10
     - to banks
     - a counter readback for bank b (one-hot valid, held until ``rb_done``)
   * - ``rb_done``, ``rb_data``
     - 8, 32 x 8
     - from banks
     - the readback word is ready (one cycle)
   * - ``accepted_count``
     - 2 x LANES
     - from lanes
     - records taken in the two fast cycles of the bank cycle that ends at this edge (0 to 2)
   * - ``fault_written``, ``record_dropped``
     - 1, 1
     - from list builder, classifier
     - a fault record was written, or dropped by ``cfg_record_enable`` (list-domain pulses, counted at the
       bank edge that is also a list edge)
   * - ``spill_written``
     - 1
     - from spill collector
     - a spill record was written into the spill buffer

Fabric to core handshakes
-------------------------

Each direction uses a request and acknowledge pair with two-flop synchronizers (``fbc_sync``), four-phase:
the requester raises ``req`` with its data held, the responder loads the data once it sees ``req`` and raises
``ack``, the requester drops ``req`` on seeing ``ack``, and the responder drops ``ack`` on seeing ``req`` low.
The held data registers are not reset by the requester's reset.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Held data
     - Requester
   * - configuration
     - ``cfg_addr[3:0]`` (register 0x20 + 4 x addr, or 8 RELOAD_START, 9 RELOAD_END, 10 FLUSH), ``cfg_data[31:0]``
     - ``u_ahb``
   * - core read
     - ``rd_addr[15:0]``; answer ``rd_data[31:0]``, ``rd_error``
     - ``u_ahb``

Status from the core to the fabric, each through ``fbc_sync``: ``core_in_reset`` (a register set by the core
reset and cleared on release), ``core_ready``, ``flush_busy``, ``reload_request``.
