================
Marmot-FBC plan
================

Marmot-FBC is the fail-bitmap compressor of the per-site memory-test ASIC. It takes fail records from four
lanes (the sizing parameter allows two to four) of the pattern-compare block on its north edge, merges repeat fails on open row and column lines in
each lane, counts lines in eight SRAM counter banks and sorts the result into single-cell, cluster and line
faults. Fault records and spill records leave on one 64-bit valid/ready port on the south edge toward the
result DMA. A host programs the thresholds and reads the counters over AHB-Lite. The block is flat, in IHP
SG13G2, and is signed off as one level named ``marmot_fbc``.

What is visible at the ports and registers is specified in the Marmot-FBC interface and is not repeated here.

Data flow
=========

Every unit is one module in its own file with the prefix ``fbc_``. Every kit cell and macro is placed behind a
wrapper (``fbc_sram_2p``, ``fbc_sram_1p``, ``fbc_clk_gate``, ``fbc_clk_mux``, ``fbc_sync``, ``fbc_rst_sync``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - ``fbc_lane`` (x ``LANES``)
     - fast
     - Input skid buffer, row and column merge buffers, single-cell window, cell-event queue
   * - ``fbc_hash``
     - bank
     - Captures each lane's updates, computes bank and index, arbitrates each bank round robin
   * - ``fbc_bank`` (x 8)
     - bank
     - Counter update pipeline around one 1024x32 two-port SRAM, event queue, readback and sweeps
   * - ``fbc_spill``
     - bank
     - Collects bank events, passes line records on, buffers and drains spill records
   * - ``fbc_classify``
     - list
     - Turns line and cell events into fault records and applies ``RECORD_ENABLE``
   * - ``fbc_list``
     - list
     - Writes fault records into two ping-pong list banks and drains the closed one
   * - ``fbc_result``
     - fast
     - Merges the list drain and the spill drain onto the ``res_`` port
   * - ``fbc_ahb``
     - fabric
     - AHB-Lite slave, register file, interrupt, configuration transfer and core reads
   * - ``fbc_control``
     - bank
     - Configuration copies, statistics, core reads, flush sequence, reset clear and reload
   * - ``fbc_clkgen``, ``fbc_rstgen``
     - fast
     - Clock divider, ``bank_tick`` and ``list_tick``, fabric clock test mux, core reset synchronizer

Lanes
-----

Each lane has a two-entry skid buffer at its pins, so ``lane_ready`` can be a register. A record leaves the
skid buffer into a two-stage merge pipeline on the fast clock. Stage 1 compares the record's (die, row) key
with the 16 row entries and its (die, column) key with the 16 column entries. Stage 2 adds the population
count of the mask to the hit entry, or allocates an entry and evicts the oldest one as an update.

A record directly behind an allocation must see the allocation. Stage 2's allocated key and victim key are
therefore compared with stage 1's key. A match on the allocated key is a hit on the new entry, and a match on
the victim key is a miss. The same rule holds in the row buffer, the column buffer and the window.

The entry count is 8 bits. A hit that would take it past 255 sends the entry's count as an update and restarts
the entry with the new population count, so the lane never saturates. Only the bank's 12-bit count
saturates. Age eviction sends one aged entry at a time, in fast cycles in which the lane sends no other
update. A lane sends at most one row update and one column update per bank cycle, in the order in which it
made them.

The window holds the last 16 distinct single-cell fails of the lane. Its distance compare is split over the
same two stages as the merge buffer. A cell that enters adds one to the neighbour count of every cell within
the programmed distance on the same die and takes their number as its own count, up to 15, so each count
covers cells before and after it. A cell is decided only when it leaves the window, by a 17th cell, by age or by
flush. It is dropped if the lane's row or column entry for its line has reached ``LINE_MIN`` by then, and
otherwise becomes a clustered or isolated cell event by its neighbour count. Deciding at exit keeps a compact
cluster from being reported as one SINGLE before its later cells arrive, and lets a line that opens after the
cell absorb it. The exact rule is in the Marmot-FBC interface, Counting.

Cell events wait in a four-entry queue toward the classifier. The skid buffer releases a record only when the
record's updates and its possible cell event still fit behind those in flight, and it keeps the last free
place of the cell-event queue for a cell that is due to leave. While that cell waits, age eviction in the
merge buffers is held, so that the lines that cover it stay open. The Marmot-FBC interface, Counting, gives
what this means at ``lane_ready``.

The age of a cell or an entry is read only at the tail, as the 16-bit difference between the lane's cycle
count and the time stamp taken when it entered. Behind a waiting cell that difference can wrap, so every cell
and entry also counts the wraps of the low 15 bits of the cycle count since it entered, up to three. At the
tail, one such wrap or none leaves the difference exact. Two, with the difference's top bit clear, mean that
the difference itself has wrapped once, and three mean more than 65,536 cycles. The age is therefore read
exactly, against the ``AGE`` then set, however long the cell or entry waited. The count costs two flops for each of the 48 cells and entries of a lane, behind one clock gate in the
window and one in each merge buffer.

Hash and arbitration
--------------------

Each lane's row updates and its column updates are captured in two-entry buffers of bank-domain registers
placed beside the lane, in the lane's quarter of the band. A buffer's ready is a register that stays high
while a second update still fits, so a lane hands over one update of each kind in every bank cycle in which
its bank takes one. A single capture register with a registered ready would take one update in two bank
cycles and halve the lane rate. The hash is the invertible exclusive-OR fold of the Marmot-FBC interface, Banks, so
a spill record names its line exactly. Each bank arbitrates among the lanes round robin, and the arbiters along
the centre line take four requests per bank, one from each lane. A losing lane keeps its update in the capture register, and
the register's ready stays low, so backpressure reaches ``lane_ready`` through the merge pipeline.

Counter bank pipeline
---------------------

The SRAM read access is 7.41 to 7.71 ns at the slow corner over the Liberty table, so the read data is
registered at the DOUT pins before any logic. The edges below are bank clock edges, counted from the edge at
which port A samples the index (the issue).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Action
   * - n
     - Port A samples the index from the issue register and reads the word.
   * - n+1
     - The read register captures ``A_DOUT``.
   * - n+1 to n+2
     - Between the read register and port B: select the forwarded or read word, compare the tag, add the
       count with saturation at 4095 or allocate the word, and decide the events.
   * - n+2
     - Port B writes the word. The event stage fills the reserved queue entries.

Two forwarding registers hold the index and word written at each of the last two edges. An update takes the
newest matching forwarding register in place of the SRAM word. The newer register covers the update issued
one bank cycle earlier, whose write has not happened at this read. The older register covers the update issued
two cycles earlier, whose write meets this read at the same edge. The macro does not resolve that case.
Back-to-back updates to one line therefore never stall, and every update writes back two bank cycles after
issue, within the four that are allowed.

Nothing inside the pipeline stalls. One update can raise two events, the spill of the resident line and the
line event of the new one, so each bank has an eight-entry event queue. An issue reserves two entries and the
update stage returns those that it did not fill. An issue needs its two entries free beside the four that
the two updates ahead of it reserve, so a bank issues every bank cycle while at most two events wait. A third
waiting event lowers its rate to two updates in three bank cycles until the collector takes one. At the
specification's fractions the workload still runs the lanes at 100%, so these stalls fit in the slack that the
lanes' queues give; a deeper queue would remove them.

A counter readback takes the issue slot ahead of lane updates and sweeps, and reserves no event entry because
it raises none. It passes through the same forwarding select, so it returns the word with every update issued
before it. Its latency is therefore bounded even while the result port holds every event queue full.

After every core reset the bank clears its 1024 words, one per bank cycle, and reports ``clear_done``. The
flush sweep issues every index once. Each valid word leaves as a spill record with the flushed flag set and is
written back cleared. A sweep issue reserves one entry.

Spill collector and spill buffer
--------------------------------

``fbc_spill`` takes events from the eight bank queues round robin. Line records go to the classifier.
Spill records are written into ``u_spillbuf``, a 512x64 single-port SRAM on the bank clock used as a FIFO.
Write and read cycles alternate, so the buffer takes one spill and drains one record per list cycle. When it
is full the collector stops taking spill events, the bank queues fill and the banks stop issuing. No record is
lost.

Classifier and list builder
---------------------------

``fbc_classify`` takes one event per list cycle, either a line record from the spill collector or a cell event
from one of the lanes, and makes a ROW_LINE, COL_LINE, CLUSTER or SINGLE record. A kind that
``RECORD_ENABLE`` turns off is dropped and counted. ``fbc_list`` writes one record per list cycle into the
filling list bank and closes it at 512 records, on flush or on ``LIST_TIMEOUT``. The closed bank drains to the
result stage one record per list cycle, oldest first. When both banks are closed the classifier stops and the
lanes stop once their cell-event queues fill.

Result stage
------------

``fbc_result`` merges the list drain and the spill drain into a two-entry output buffer on the fast clock. The
interleaving of the two streams is free. ``res_ready`` acts directly on the load enable of the output
registers. A registered copy would decide each advance from the previous cycle's ready, so a record would be
lost when ready falls or sent twice while it stays high.

Fabric and control
------------------

``fbc_ahb`` is the AHB-Lite slave and holds the register file of the Marmot-FBC interface, Registers. Its
reset ``ahb_hresetn`` is released on an ``hclk`` edge and drives the slave's flops directly, so a transfer in
the first cycle after release is taken. ``ahb_hreadyout`` for the data phase is computed from the raw
address-phase inputs, because a registered copy would decide the wait state before the transfer is known.

``fbc_control`` runs on the bank clock. It holds the core's configuration copies and the statistics, serves
core reads and runs the flush sequence and the reload. The fabric and the control unit talk over the two
four-phase handshakes of the unit interfaces below. Two rules keep a handshake whole across a reset of either
side. A requester raises its request only while it sees the acknowledge low. A responder answers only a
request that it still sees high, and drops an answer whose request fell.

A write to a configuration register marks it for transfer, and the fabric sends marked registers one at a
time with their latest value. The reload is RELOAD_START, every configuration register, then RELOAD_END. The
core requests it after every core reset, and the fabric runs it by itself after every fabric reset, so the
core's copies never differ from what the host reads. ``STATUS.RELOAD_BUSY`` is high and ``lane_ready`` is low
from the core's reload request, or from the start of a reload that the fabric runs by itself, until
RELOAD_END has arrived.

Flush
-----

A write of 1 to ``CTRL.FLUSH`` becomes a FLUSH word on the configuration handshake. The control unit then runs
the flush as one sequence and starts each step only when the units of the step before report idle. Sweeping
the banks while a lane still holds open lines would spill counts that the lane sends afterwards, and would
report lines twice.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Action of ``fbc_control``
     - Waits for
   * - 1
     - Raise ``lane_stop``
     - the next bank edge
   * - 2
     - Raise ``lane_drain``
     - ``lane_idle`` on every lane
   * - 3
     - Wait for the hash and the banks
     - ``hash_idle`` and ``bank_idle`` on every bank
   * - 4
     - Pulse ``sweep_start``
     - ``bank_idle`` on every bank
   * - 5
     - Raise ``list_close``
     - ``spill_idle``, ``classify_idle`` and ``list_idle``
   * - 6
     - Drop ``flush_busy``, ``lane_drain`` and ``lane_stop``
     - ``result_idle``

The order seen at the ports is that of the Marmot-FBC interface, Flush.

A core reset clears the control unit's acknowledge, so a FLUSH word still raised after the reset would be
loaded again, even by a core that had begun the flush before it. The fabric therefore withdraws a FLUSH word
whose acknowledge it has not seen when ``STATUS.CORE_RESET`` rises, and sends it again once that bit has
fallen. The bit rises at the second or third ``hclk`` edge after ``rst_n`` falls and the request falls at the
next edge, within 80 ns. The core stays in reset for at least the 200 ns of ``rst_n`` and three fast cycles
more, so it sees the request low before it can load a word again. The one flush then runs once the core is ready, and a flush whose word was acknowledged before
the reset was seen ends at the reset.

The FLUSH word goes ahead of every marked register, so at most one configuration word is on the handshake
before it, sent at the latest at the ``hclk`` edge that ends the write's data phase (time 0 below). The bound on
step 1 in the interface follows from the synchronizers of the handshake. A change reaches the register behind
a two-flop synchronizer at the third edge of the receiving clock, counting the first edge after the change.
In the control unit that is within 3 x 9.258 = 27.8 ns. The fabric's edges lie on the 20 ns grid of time 0,
so a change at up to 27.8 ns is taken at 40 ns at the latest and acted on at 80 ns, and one at up to 107.8 ns
is taken at 120 ns and acted on at 160 ns. ``lane_stop`` reaches ``lane_ready`` at the next fast edge, 4.6 ns
later.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step, latest time
     - Idle handshake
     - A word in flight
   * - Control unit acknowledges the word in flight
     -
     - 27.8 ns
   * - Fabric drops that request
     -
     - 80 ns
   * - Control unit drops the acknowledge
     -
     - 107.8 ns
   * - Fabric requests the FLUSH word
     - 20 ns
     - 160 ns
   * - Control unit loads it and raises ``lane_stop``
     - 47.8 ns
     - 187.8 ns
   * - ``lane_ready`` falls
     - 52.4 ns, 2.6 ``hclk`` cycles
     - 192.4 ns, 9.6 ``hclk`` cycles

The first fast edge that takes no record comes one fast cycle after the fall, at 9.85 ``hclk`` cycles at
worst, which the interface gives as 10.

Rates
=====

A lane accepts one record per fast cycle, which is two records per bank cycle. Each record updates one row
entry and one column entry, and a lane emits at most one row and one column update per bank cycle. The lane
rate therefore holds while at least half of the records hit an open row entry and half an open column entry.
At ``LANES`` = 4 the lanes then send four row updates per bank cycle to the four row banks, and four column
updates to the four column banks. That is the banks' full rate of one update per bank cycle each, which they
reach when the hash spreads the updates and no two lanes meet in one bank. No bank cycle is left over, so
where two lanes meet, the losing lane holds its update in its capture register until a later cycle, and the
lane rate falls below 100%. The rate of one record per fast cycle is therefore stated for traffic without
bank conflicts. The workload sends each lane's rows and columns to the row and column bank of the lane's own
number, so it measures the rate without conflicts. Random traffic meets conflicts, and its rate is no
target.

The list side sets the other limits. In one list cycle (four fast cycles) the lanes offer 4 x ``LANES``
records, which is 16 at ``LANES`` = 4. The classifier takes one event per list cycle, the spill buffer takes
one spill per list cycle and the result port drains one list record and one spill record per list cycle. One
record per fast cycle on every lane therefore holds while classifier events (cell events and line events
together) are at most one in 4 x ``LANES`` records, and spills are at most one in 4 x ``LANES`` records, in
every run of 8 x ``LANES`` records that the lanes take. At ``LANES`` = 4 that is at most two of each in every
32 records. Above them the cell-event queues and the bank event queues hold ``lane_ready`` low and nothing is
lost.

The run follows from the queues in which events wait for the classifier and the spill buffer. A lane takes
records while fewer than four of its cell events wait or are in flight (``CELL_DEPTH``), so it holds three. A
bank issues every bank cycle while at most two events wait (Counter bank pipeline), and the spill collector
holds one more line record and one more spill, so three events of either kind wait behind a bank. If every
run of n records carries at most n / (4 x ``LANES``) events of a kind, the backlog of that kind stays within
n / (4 x ``LANES``) events, and one more while the classifier's registered grant or the spill buffer's write
slot comes round. For n = 8 x ``LANES`` that is three, which each of these queues holds. The count takes the
events in the spacing of the records that made them. Line events pass the merge buffers, the hash and the
banks and so reach the classifier later than cell events, and the line events and spills of one bank share
its queue, so traffic near both limits in one bank can still lower the rate. The workload's figure is the
measure.

The sustained workload keeps to these fractions on average, with its threshold crossings and line
replacements spread over each lane's rows, and prints ``FIGURE lane_rate_pct N``, where N is 100 x
records accepted / (``LANES`` x fast cycles) over its measured window. Its target is 100.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 20 38 10 32

   * - Instance
     - Macro, size
     - Clock
     - Use
   * - ``u_rowbank0`` to ``u_rowbank3``
     - RM_IHPSG13_2P_1024x32_c2_bm_bist, 685.49 x 385.37 um
     - bank
     - row-line counters, port A reads and port B writes
   * - ``u_colbank0`` to ``u_colbank3``
     - same
     - bank
     - column-line counters
   * - ``u_listbank0``, ``u_listbank1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.48 x 191.34 um
     - list
     - ping-pong fault-record banks
   * - ``u_spillbuf``
     - same
     - bank
     - spill-record FIFO, alternating write and read cycles

The eleven macros cover 8 x 0.2642 + 3 x 0.1501 = 2.564 mm2. The BIST pins are tied off. ``A_DLY`` and
``B_DLY`` are tied to 1, as the macros' datasheet requires. The SRAMs are not in the scan chains, and SRAM
test is outside this block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Clock
     - Source
     - Period
     - Units
   * - ``clk_fast``
     - port ``clk_fast``, west edge, 216 MHz
     - 4.629 ns
     - lanes, result stage, divider
   * - ``clk_bank``
     - generated, fast/2, at the bank clock gate's output
     - 9.258 ns
     - hash, banks, spill collector and buffer, control
   * - ``clk_list``
     - generated, fast/4, at the list clock gate's output
     - 18.516 ns
     - classifier, list builder, list banks
   * - ``hclk``
     - port ``hclk``, south edge, asynchronous
     - 20.0 ns
     - AHB-Lite slave and register file
   * - ``scan_clk``
     - port ``clk_fast`` in the shift mode
     - 40.0 ns
     - every flop during scan shift

``clk_bank`` is exactly 2 x 4.629 = 9.258 ns and ``clk_list`` exactly 18.516 ns, because both are derived
from ``clk_fast`` in the constraints and not given periods of their own.

The divider is a two-bit phase counter on the fast clock that enables three identical clock gates. The fast
gate is always enabled, the bank gate in every second cycle and the list gate in every fourth. All three
rising edges come from the same fast edge through the same cell type, so the clocks are edge-aligned. The
generated clocks are defined on the gate outputs with ``-edges {1 2 5}`` and ``-edges {1 2 9}``, which gives
a high phase of half a fast period. The divider's test enable is ``test_mode``, so every domain runs on
``scan_clk`` in the shift mode. The fabric clock passes ``fbc_clk_mux``, which selects ``clk_fast`` while
``test_mode`` is high. The mux is placed beside the ``hclk`` pin in the south centre, and ``clk_fast``
reaches it from a buffer beside its own pin, so ``hclk`` never runs to the west end. Every gate is enabled while the synchronizer's output is low, so the divided clocks
run at the fast rate during a core reset. The gates close when the synchronizer releases, one fast edge before
the phase counter leaves reset with every unit (see Resets). No divided edge falls on the release itself, and
the first ``clk_bank`` and ``clk_list`` edges after it come two and four fast edges later.

The phase counter, the reset synchronizer and the retiming flops run on ``clk_core``, behind the
always-enabled fast gate. Their flops therefore hang on the fast trunk with the registers that read
``bank_tick``, ``list_tick`` and the reset, and only the three gates and the fabric clock mux load the
``clk_fast`` pin. The enables of
the bank and list gates then come from registers at the leaf latency and are captured at the gates near the
pin, which leaves them a fast period less the insertion. The flow no longer needs a padding net of its
own for these flops.

Every crossing among the three synchronous clocks is timed at one period of the faster clock, with no
multicycle path. A crossing is captured beside its source in the destination domain and then travels in the
slower domain. The fast side knows which of its edges are bank or list edges from ``bank_tick`` and
``list_tick``. The fabric clock is asynchronous to the core, and everything between them crosses by the
request and acknowledge handshakes and the status synchronizers of the unit interfaces.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Minimum low time
     - What sets it
   * - ``rst_n``
     - 200 ns
     - The fabric must see ``core_in_reset`` (up to three ``hclk`` cycles through its synchronizer, 60 ns)
       and end a waiting core read with the two-cycle ERROR response (40 ns) before the core leaves reset.
       That is 100 ns, and 200 ns leaves the same again as margin.
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles
     - The core must see every request that the reset dropped. Its two-flop synchronizers on the bank clock
       need up to three bank cycles (27.8 ns), well inside 80 ns.

``rst_n`` is asserted asynchronously and clears every core flop without a clock edge. Its release passes
three flops on ``clk_core``: the two stages of ``fbc_rst_sync`` in ``u_rstgen`` at the west end, and then one
retiming flop (``fbc_rst_retime``) inside each unit that it serves.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Unit
     - Retiming flop
     - Unit clock
   * - ``g_lane[k].u_lane``
     - ``g_lane[k].u_lane.u_rst_retime.released``
     - fast
   * - ``g_bank[b].u_bank``
     - ``g_bank[b].u_bank.u_rst_retime.released``
     - bank
   * - ``u_hash``, ``u_spill``, ``u_control``
     - ``u_hash.u_rst_retime.released`` and likewise
     - bank
   * - ``u_classify``, ``u_list``
     - ``u_classify.u_rst_retime.released`` and likewise
     - list
   * - ``u_result``
     - ``u_result.u_rst_retime.released``
     - fast
   * - ``u_clkgen`` (phase counter)
     - ``u_clkgen.u_rst_retime.released``
     - fast

At four lanes there are 19 retiming flops, one in each of the four lanes, the eight banks and the seven other
units of the table. Each has its input tied high and is cleared by the synchronizer's output ``rst_sync_n``, so
the net that crosses the 5.5 mm block carries a synchronized level to 19 flops and the two divider gate
enables, within one fast period. The unit's own reset tree starts at its retiming flop.
Because the flop lies inside the unit's instance, the placement guide of the unit places it there. A unit on
``clk_bank`` or ``clk_list`` sees a release launched on ``clk_core``, which is timed as a ratio path of one
fast period at worst, like every other crossing among the core clocks. Synthesis keeps every register, so
the retiming flops stay separate cells although their inputs are equal.

Every unit and the divider leave reset at the same fast edge, the third ``clk_fast`` edge after ``rst_n``
rises, which is at most 3 x 4.629 = 13.9 ns later. When the rise falls within the synchronizer's recovery
window of an edge, that edge may be lost and every figure below moves by one fast cycle. The counter banks
then clear their words on the bank edges, and ``lane_ready`` rises at the 2060th fast edge:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Fast edge after ``rst_n`` rises
   * - Synchronizer stages set
     - 1 and 2
   * - Retiming flops set, every unit leaves reset
     - 3
   * - First ``clk_bank`` edge, clear of word 0 issued
     - 5
   * - Clear of word 1023 issued, at the 1024th bank edge
     - 5 + 2 x 1023 = 2051
   * - Word 1023 written two bank edges later, ``clear_done`` set in every bank
     - 2055
   * - ``core_ready`` set in ``u_control``
     - 2057
   * - ``lane_stop`` falls
     - 2059
   * - ``lane_ready`` rises in every lane
     - 2060

The figure holds when the reload has ended first. With ``ahb_hresetn`` high and ``hclk`` at 50 MHz, the reload
ends about 1.3 us after ``rst_n`` rises, well inside the 9.5 us of the sweep. The top-level unit bench of the
release (``marmot_fbc_reset_tb``) checks the edge of every unit's release and the 2060 edges, and the
four-state reset check holds the netlists to the 2060 edges.

The minimum low time of ``rst_n`` does not change with the retiming stage. Assertion still reaches every flop
without a clock edge, and the release now comes later than before, which only adds to the margin in the
table above. In ``test_mode`` both the synchronizer and every retiming flop are bypassed, so ``rst_n`` acts
directly and scan data shifted through a retiming flop cannot reset its unit. ``ahb_hresetn`` is released by
the fabric on an ``hclk`` edge, and its recovery and removal are timed against ``hclk`` with the AHB input
budget.

A core reset alone leaves the fabric registers as they are. Records and counts in the core are lost, every
counter bank runs its clear sweep and the core requests a reload. ``lane_ready`` and ``res_valid`` stay low
until the sweep and the reload have ended. A core read that the reset interrupts ends with ERROR. A fabric
reset alone returns the registers to their reset values, and the core goes on with its traffic until the
fabric's own reload brings its copies to the same values. The held data registers of a handshake are not
reset by the requester's reset, so a transfer that a reset interrupts completes with the value written or is
repeated by the reload. No port accepts a transfer while the logic behind it is in reset or clearing.

.. include:: units.rst

Floorplan
=========

The outline is 4:1, with the long north and south edges against the pattern-compare and host-fabric blocks.
The core is sized at 62% utilization from the cell area after synthesis with scan flops (``A_cells``) and the
2.564 mm2 of SRAM, rounded to whole sites (0.48 um) and rows (3.78 um), and the die is 10 um larger on every
side. The last column gives the four-lane netlist of run ``q1`` (its floorplan log), from which the outline of
the release is taken.

.. list-table::
   :header-rows: 1
   :widths: 20 34 18 28

   * - Figure
     - Rule
     - Estimate
     - ``LANES`` = 4, run ``q1``
   * - ``A_cells``
     - synthesis with scan flops
     - 2.0 mm2
     - 2,068,278 um2
   * - Core area
     - (``A_cells`` + 2,563,645 um2) / 0.62
     - 7.36 mm2
     - 7,470,844 um2
   * - Core width x height
     - sqrt(4 x core area) x sqrt(core area / 4)
     - 5,426 x 1,356 um
     - 5,466.57 x 1,366.64 um
   * - Core on the grid
     - nearest whole count of sites and rows
     -
     - 11,389 sites x 362 rows, 5,466.72 x 1,368.36 um, 61.92% and 3.995:1
   * - Die width x height
     - core + 20 um each way
     - 5,446 x 1,376 um
     - 5,486.72 x 1,388.36 um, 7,617,543 um2

The outline is frozen for the release. The floorplan check holds the utilization at the floorplan at 62%
within a quarter of a point and the die at the frozen figure, so a netlist whose cells move the utilization by
more than a quarter of a point needs a new outline. Release 2.3's age epochs (Lanes) moved it to 62.46%, and an outline sized again
at 62% would need a die of about 7,674,000 um2, over the specification's goal of 7,620,000 um2. The outline
therefore stays frozen, and the check reports that one figure as open while the pending list holds it. Release 1.1.1's three-lane outline (die 5,391.20 x
1,361.90 um, 7,342,275 um2) was sized before the clock gates of release 1.1 and stood at 58.95% on their
netlist.

The macros sit against the core edge, which is 10 um inside the die edge. Each keeps a 10 um halo free of
cells inside the core and at least 40 um to its neighbours in a strip. A strip is therefore 385.37 + 10 =
395.37 um deep, and the middle band is 1,368.36 - 2 x 395.37 = 577.6 um.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents, west to east
   * - North strip, macros R0, pins facing south
     - ``u_rowbank0``, gap 0, ``u_rowbank1``, gap 1, ``u_spillbuf``, gap 2, ``u_rowbank2``, gap 3,
       ``u_rowbank3``. The macros take 4 x 685.49 + 784.48 = 3,526.44 um, and the rest of the width is shared
       equally by the four gaps, 485.1 um each (484.7 to 485.2 um with the macros on the site grid). Lane k
       enters through gap k, one lane to a gap.
   * - South strip, macros MX, pins facing north
     - ``u_colbank0``, ``u_colbank1``, ``u_listbank0``, center gap, ``u_listbank1``, ``u_colbank2``,
       ``u_colbank3``. The macros take 4,310.92 um. The center gap is aimed at 900 um, and the four spacings
       share the rest, about 64 um each, which leaves a center gap of 898.9 um on the site grid. The result, AHB,
       fabric clock and reset, and scan chain pins enter through it.
   * - Middle band, 577.6 um
     - Bank pipelines along every SRAM's pin edge. Lane k over the full band height in its quarter of the
       length, and in gap k. Hash capture registers beside each lane and the arbiters along the center line.
       The spill collector near ``u_spillbuf``. The classifier, list builder and drain by the list banks. The
       fabric and the result stage at the south center gap.
   * - West end
     - ``fbc_clkgen``, ``fbc_rstgen``, and the ``clk_fast``, ``rst_n``, ``test_mode`` and ``scan_en`` pins

The block has 459 signal pins at ``LANES`` = 4: four lanes of 66, the result port with 66, AHB-Lite with 91,
four clock and reset pins and 34 test pins. By edge that is 264 north, 191 south and 4 west, which the
floorplan check counts. Placement guides follow the table and are not fences. Macros, pins and guides are
placed by scripts that find their objects by query, so they follow a change of ``LANES`` or of the outline.

Spare cells
-----------

A released block is mended by metal-only ECOs, which can only rewire cells that are already placed. Placement
therefore adds groups of spare cells over every unit's region, after the scan stitch and before repair. A
group holds the cells below. Every input is tied low and every output is left open.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Per group
     - Use
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_and2_1``
     - 1 each
     - gates for a changed condition
   * - ``sg13g2_inv_2``, ``sg13g2_buf_2``
     - 1 each
     - an inversion, or a repeater on a rerouted net
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a hold path
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a register
   * - ``sg13g2_tielo``
     - 2
     - the ties, 8 inputs on each

The flop is the block's own scan flop with reset, so a register that an ECO adds can join a chain and the
reset by metal alone. Its clock and reset are tied low with its other inputs. It then holds 0, is no clock
sink and gives the timer no clock pin and no reset arc to check. Spare flops stay out of the scan chains,
because they have no function until an ECO uses one. The floorplan check and the scan-shift check set aside
exactly the flops whose names end in ``_flop`` under the ``spare_`` prefix and whose outputs are open, and
the clock report those of them whose clock pin hangs on a tie cell. Each
tie cell drives at most 8 pins, the fanout limit, and every spare cell is held dont_touch, so that no repair
step buffers, sizes or removes one. Every spare is named ``spare_<region>_<group>_<role>``, with the roles
``nand2``, ``nor2``, ``and2``, ``inv``, ``buf``, ``mux2``, ``flop``, ``tie0`` and ``tie1``, so you can find all of
them with one query.

An ECO may run a wire of up to 150 um, measured along the wires, from the logic that it changes to a spare.
At the slow corner's 0.19 fF/um that is about 29 fF, well within the 60 fF allowed to a drive-1 cell (see
Electrical targets), so neither side of the change needs a new buffer. Every placement guide box is cut into
the fewest tiles of at most 150 x 150 um, and a group is placed at the centre of each tile. No point of a
unit's region is then more than 75 + 75 = 150 um from a group's centre. A group is lined up about 40 um long
in one row, and legalization moves it a little, so a single cell can lie farther off. In the final layout of
run ``spare1`` the origin of every spare cell lies within 43 um of its tile's centre (median 15 um), so a
spare cell can lie up to about 195 um from the farthest point of its tile, along the wires. That wire adds
about 37 fF, so an ECO whose changed net already carries more than about 20 fF on a drive-1 cell adds the
group's ``sg13g2_buf_2``.

Every clock leaf and reset net may already drive 8 sinks, the fanout limit. An ECO that clocks or resets a
spare flop therefore takes a tree net that has a free load within reach, or drives the group's buffer as a
new leaf from such a net. The layout does not yet keep a free load beside every group, and no check counts
them.

.. list-table::
   :header-rows: 1
   :widths: 40 32 14 14

   * - Region (guide)
     - Box, um
     - Tiles
     - Groups
   * - Lane 0 in the middle band
     - 1,306.7 x 362.0
     - 9 x 3
     - 27
   * - Lanes 1 to 3 in the middle band
     - 1,366.7 x 362.0
     - 10 x 3
     - 30 each
   * - North gap of each lane
     - 465 x 512.4
     - 4 x 4
     - 16 each
   * - Bank pipelines, eight
     - 685.5 x 98 to 117
     - 5 x 1
     - 5 each
   * - Spill collector
     - 784.5 x 194.0
     - 6 x 2
     - 12
   * - Classifier and list builder, two boxes
     - 784.5 x 194.0
     - 6 x 2
     - 12 each
   * - AHB and result stage, south centre gap
     - 878.9 x 395.4
     - 6 x 3
     - 18
   * - Clock and reset generators, west end
     - 60.0 x 120.0
     - 1 x 1
     - 1

At ``LANES`` = 4 this gives 276 groups over 4.3 mm2 of guides, 2,484 cells and 41,064 um2, against
137,545 cells and 2,433,780 um2 of the design's own cells after placement (run ``spare1``), so the spares take
1.7% of the cell area. The placement log prints both totals in one line.

Clock structure
===============

The clock enters at the west end and must reach the east end, 5.5 mm away, within the insertion limit. The
fast, bank and list roots leave the divider side by side and run as three matched trunks, with the same buffer
cells at the same places and wires four times as wide and double spaced on Metal4 and Metal5. Each trunk
runs along the middle band to the center and then splits as a balanced tree along the length into eight taps, one for each
eighth of the length (683 um of the 5,467 um core). The run from the centre to each half's centre, a quarter of
the core (1,367 um), is repeated at its middle, and the run to the centre has one stage fewer, so every tap keeps an even count of inverters. The
combinational cells between the registers and a divider gate's enable are placed beside that gate, since
synthesis flattens them out of the divider's guide and the enable's budget is a fast period less the
insertion. Leaf trees below the taps are built by the tree builder, bounded in skew and held to the
Liberty fanout limit of 8. A clock without sinks near a tap is padded at its root so that its insertion
matches the others.

The trunk wires are drawn by the flow, not chosen by the router. Each trunk stage is one straight Metal5 wire
on a track of its own at the middle of a row, in a row without a Metal5 strap and 1 um clear of the rail via
stacks under the TopMetal1 straps, where a routed trunk used to jog through Metal4. A trunk cell's pins reach
the track through a stack of single cuts and a short Metal4 jog. The trunks of ``clk_bank`` and ``clk_list``
stand 30 and 60 um east of ``clk_fast``'s from the first repeater on, so that the pin stacks of different
clocks never meet, and each trunk cell is moved clear of the TopMetal1 straps. A stage folds back over others
of its clock along the band, so the 44 stages need about 15 tracks, which the band's 577.6 um height holds
many times over. The stages are held as special wiring while the router works, in the routing stage and in
each ECO round, and then return to ordinary routed wires, so that extraction and sign-off time them like any
other net. The clock report gives every stage's extracted length, cuts, resistance and wire delay.

The kit's extraction rules give Metal5 one width, so a wire four times as wide is priced as one of minimum
width (0.44 ohm/um, 387 ohm for an 880 um stage, and about 80 ohm for each pin's via stack). The trunk rule's
width therefore buys no resistance that the flow or sign-off can see, and the insertion is bounded by the
tap trees and their padding more than by the trunks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure, each synchronous clock, slow corner
     - Design target
     - Limit
   * - Insertion from the ``clk_fast`` pin, divider included
     - 2.6 ns
     - 3.0 ns
   * - Skew within a clock, SRAM clock pins included
     - 0.3 ns
     - 0.6 ns
   * - Skew between launch and capture flops of a ratio path
     - 0.25 ns
     - 0.6 ns

The SRAM clock pins are balanced with the bank flops and count in the bank clock's skew. An early SRAM clock
would put an SRAM more than 0.6 ns ahead of the latest bank flop. SRAM input hold (0.92 ns at slow and 0.38 ns
at fast on the address) is met with delay cells instead, about one ``sg13g2_dlygate4sd3_1`` on each address and
control pin.

The trunks share only the root. With 5% OCV on the early and the late side of up to 2.9 ns of unshared
clock (the insertion near the limit, less the shared root), every ratio path loses up to 2 x 0.05 x 2.9 =
0.29 ns, and the timing budgets below carry that term. If it
binds, the fallback is one fast trunk with the bank and list gates repeated at each tap.

Clock gating
============

Most flops of the block hold their value on most edges. On the workload a window entry loads on 0.08% of
fast edges and a merge entry's key on 2.3%, yet in release 1.0.1 every flop took every edge, and registers and
clock network drew 185 of the 246 mW (run record Power of release 1.0.1 by group and unit). Each register
group that loads under one condition therefore sits behind its own clock gate. The gate is the wrapper
``fbc_clk_gate`` (``sg13g2_slgcp_1``, a latch-based integrated gate), and its enable is the group's load
condition. Where the enable equals that condition exactly, the group's registers lose their hold multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Unit
     - Group, one gate each
     - Bits
     - Enable
   * - ``fbc_lane_window``
     - cell data of an entry (16)
     - 53
     - the entry is written at the head
   * -
     - compare stage, and the pending neighbour count
     - 54, 8
     - a record enters the window, a cell enters
   * -
     - age epochs of every cell
     - 32
     - a cell enters, or the low 15 bits of the cycle count wrap
   * - ``fbc_lane_merge``, row and column
     - key and time of an entry (16)
     - 40 or 32
     - the entry is allocated
   * -
     - count and restart flag of an entry (16)
     - 9
     - allocation, or a hit on the entry
   * -
     - age epochs of every entry
     - 32
     - an entry is allocated, or the low 15 bits of the cycle count wrap
   * -
     - compare stage
     - 47 or 39
     - a record enters the buffer
   * -
     - outgoing update
     - 32 or 24
     - a record in the compare stage, or a tail that may leave (age or drain), a superset of the update's
       load condition, which stays on the data
   * - ``fbc_lane_queue`` (cell and update queues)
     - an entry
     - 24 to 48
     - a write into it, or a shift from the entry above
   * - ``fbc_lane``
     - first record, decided cell, final cell
     - 101, 41, 43
     - the skid buffer pops, a cell leaves the window, a decision is made
   * - ``fbc_bank``
     - stages 1 and 2, the read word, the forwarding words, readback data, sweep index, an event queue
       entry (8)
     - 10 to 39
     - the stage or entry loads, the clear and flush sweeps included
   * - ``fbc_result``
     - held list and spill records, the output skid word
     - 64
     - the record or word loads

The skid entries of a lane and the result output word stay on the free clock. Their load conditions take
``lane_valid`` and ``res_ready`` straight from the pins, and a gate's early clock would not fit in the port
budgets. At the full lane rate the skid head loads on nearly every edge, so a gate would save nothing there.
The read word of a bank opens on a read in stage 1 and through reset and the clear sweep. The SRAM's read
port changes its output only on a read, so the word holds the same value as when it loaded on every edge.

The units' own RTL gives the full list of gates. Control state, valid bits, pointers, counters and the
synchronizers stay on the free clock. The fabric keeps the small gates that synthesis infers on its
configuration registers, and synthesis infers no gate behind a gate of the RTL. Every gate, inferred ones
included, has its test enable on ``scan_en``.

Smallest group
--------------

On the fast clock a free-running flop draws about 8.6 uW and a gate about 10.5 uW at the workload's activity.
A group of n bits with load duty d saves about n x 8.6 x (1 - d) - 10.5 uW, which pays from two bits at a low
duty. A gate also takes a place in the tree, and one that drives fewer sinks than a leaf cluster of the tree
(8, the Liberty fanout limit) adds a level without saving a leaf buffer. The smallest group that gets a gate is
therefore 8 bits.

Enable budget
-------------

The latch of a gate is open while its clock is low, and the enable must settle before the gate's own rising
edge. The gate hangs in the tree above its registers, so its edge comes earlier than the leaf edge that
launches the enable by the insertion of its subtree, S. At the slow corner, with 5% OCV on the unshared
clock paths (up to 0.05 x (2.9 + 2.3) = 0.26 ns where the launching register and the gate share only the
trunk), the setup uncertainty, 0.5 ns of clock-to-output and 0.37 ns of gate setup (the Liberty's figure
for ``sg13g2_slgcp_1`` at slow input transitions, as in the divider row of Timing budgets):

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Clock
     - Computation
     - Budget for the enable logic
   * - ``clk_fast``
     - 4.629 - S 0.6 - 0.26 OCV - 0.139 - 0.5 - 0.37
     - 2.76 ns
   * - ``clk_bank``
     - 9.258 - 0.6 - 0.26 - 0.278 - 0.5 - 0.37
     - 7.25 ns
   * - ``clk_list``
     - 18.516 - 0.6 - 0.26 - 0.556 - 0.5 - 0.37
     - 16.23 ns

Enables built from the unit's own registers through a few gates need well under 1 ns, so they are taken
straight from that logic. An enable that reads another unit's signal, such as a queue's pop on
``bank_tick`` and the hash's ready, is taken from registers where its path would pass the budget. Every enable
is timed as a clock-gating check at every layout stage, and the gates' worst enable slack is reported with the
clock report.

Scan and resets
---------------

Every group gate has ``scan_en`` on its test enable, so it is open through scan shift and every chain shifts
on every edge. The shift constraints hold ``scan_en`` high, and the functional ones hold it low. In capture the
functional enables drive the gates, so the enable logic is tested.

A core reset clears the registers that have a reset asynchronously, without a clock edge, so a closed gate
changes nothing while ``rst_n`` is low. Every enable is built from reset registers, or masked by one, so it is
low during the reset and the gated clocks stay low rather than unknown. The registers without a reset keep
their contents, as they did behind their multiplexers, and nothing reads them before a valid bit that the reset
cleared is set again. After the release each gate opens at its group's first load. The divided clocks run at
the fast rate during a core reset (see Clocks), and the bank and list groups' gates stay closed through those
edges. A fabric reset alone touches no core gate. The gates in the fabric close with their enables, which the
fabric reset clears.

Clock tree for the gates
------------------------

The fields of a window or merge entry are placed by their data, one bit across the entries, because each
bit's write data reaches the same bit of every entry and its output feeds that bit's compare and read
multiplexer. A gate's own clock net, with weight 1, does not hold its group against that pull, and an entry
spread over about 1 mm at four lanes. Placement therefore gives each gate's clock net a weight of 4 in both
global placements, which brings the median group from 412 to 248 um wide plus high, and takes the weight
off again for the later steps. Weights of 3 and 8 made the second pass diverge on the four-lane netlist, so
a changed netlist needs the placement's setup and the logged spread checked before its layout is judged.

The tree stage then copies each gate for every cluster of up to 8 of its registers whose bounding box is at
most 100 um wide plus high, clustered by place, and puts each copy at its cluster's centre with the gate's
enable and test enable. Below each gate and copy it puts one ``sg13g2_buf_8`` beside its registers, driven by
the gate itself, so that a gate drives one buffer and every gated register sits two cells below its gate.
With clusters of up to 24 a gate of drive 1 drove three buffers over 100 um, and its branch grew to 0.54 ns
on the grouped placement (run record Gated groups at placement). The tap trees are built after them and balance the registers behind each gate, the time behind
the gate included, with the free registers of the tap. A gate's own clock pin therefore comes earlier than its
registers by the gate and its leaf buffer, S, about 0.3 ns at slow on the release layout; the enable budget
above keeps the 0.6 ns of the first gated layout. Insertion, skew and ratio-path skew are measured at the
register clock pins, gated ones included, never at the gates.

The gates have drive 1, so every gated register pays the gate and a leaf buffer in its clock path, where a free
register of release 1.0 paid one leaf buffer. With copies cut by count alone (release 1.1), groups spread over
several hundred microns kept branches of up to 0.84 ns behind their gates, the tap trees padded every other
register to them, and insertion reached 3.33 ns. Cutting the clusters to 100 um and building the two-cell
branches by hand brought it under the 3.0 ns limit at the price of about 3,800 copies and 26 mW of clock
power; the 2.6 ns target is not reached. Up to release 1.1.1 the router wove the trunks between the rail via
stacks under the TopMetal1 straps, and each jog's two 20 ohm cuts made the trunk the largest part of the
insertion (run records Clock tree for the register-group gates and Insertion within the limit). In release
2.0 the trunks are drawn straight (see Clock structure), the groups are held together at placement, and the
tap trees and their padding set the insertion (run records Clock trunks drawn and Release 2.0).

Electrical targets
------------------

The Liberty limits (2.5 ns of transition, 0.3 pF on a drive-1 cell) lie far above what a 4.629 ns path can
afford. In release 1.0 the worst setup path had an ``sg13g2_nand4_1`` driving 64 fF with a 1.17 ns transition,
1.05 ns of the path's delay. The flow therefore repairs to a design transition of 0.45 ns at the slow corner,
about a tenth of the fast period. It also keeps 80% of each capacitance limit in hand, which allows 60 fF on a
drive-1 cell, where the kit's ``sg13g2_inv_1`` and ``sg13g2_buf_1`` reach about 0.45 ns with a 0.17 ns input
transition. Clock nets have their own tree targets. The worst-path excerpt of each release shows the
transitions along the path.

Power grid
==========

The grid is Metal1 rails under the cell rows, Metal5 straps running east to west and TopMetal1 straps running
north to south. The TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip. The
Metal5 straps cross every SRAM's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and ``VDDARRAY!`` joins
``VDD``.

Static IR drop must stay within 3% of the supply on ``VDD`` and on ``VSS``, measured from the TopMetal1 pins.
That is the block's own share of the chip's budget. The strap pitch and widths follow from the power measured
at sign-off with the workload's activity, as below. The sheet and via resistances are the kit's.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Rule
   * - Metal1 rails
     - A rail is fed by a via stack at every TopMetal1 strap, at the strap pitch p. Each ``VDD`` or ``VSS`` rail
       serves the two rows beside it (7.56 um) and has 0.135 / 0.44 = 0.307 ohm/um. Its drop between two
       straps is J x 7.56 um x 0.307 ohm/um x p\ :sup:`2` / 8, where J is the current density of the
       region. Half of the 3% is given to the rails, so p is at most 273 um / sqrt(D) at 1.20 V, with D the
       local power density in W/mm2.
   * - Via stacks
     - Each stack at a rail crossing carries J x 7.56 um x p. Via1 to Via4 have 20 ohm a cut and TopVia1
       4 ohm, so the stack's cut count is chosen to keep its drop within a tenth of the budget.
   * - Metal5 straps
     - An SRAM's current (its Liberty power over the supply) divides over the straps that cross its pins. A
       strap of width w carries it to the nearest TopMetal1 strap at 0.103 / w ohm/um, and must stay within
       2 mA/um, the kit's limit for Metal5.
   * - TopMetal1 straps
     - Width from the current that one strap collects over the core height, within the kit's 15 mA/um. The
       drop along them depends on where the chip feeds them, and belongs to the chip's share.

The lanes have the highest local density, so their D sets p. The widths, pitches and cut counts are written
into the grid script once the first power figure exists, and the static IR check of sign-off judges the
result.

Test
====

Mux-D scan flops are swapped in after the floorplan and stitched by location into 16 balanced chains after
the first global placement. The shift mode holds ``test_mode`` and ``scan_en`` high and drives ``scan_clk``
on ``clk_fast``. One scan clock serves every domain, so no lockup latches are needed. No chain ends on the
first stage of a synchronizer, and ``scan_en`` gets a buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Signal
     - Budget on ``scan_clk``
     - Use
   * - ``scan_in[15:0]``
     - 10 ns input delay
     - chain inputs, south center gap
   * - ``scan_out[15:0]``
     - 10 ns output delay
     - chain outputs, south center gap
   * - ``scan_en``
     - 10 ns input delay
     - shift enable, west end
   * - ``test_mode``
     - static
     - test mode, west end

``test_mode`` is held high for the whole shift mode and low in the functional mode, so the constraints set it
by case analysis and no path from it is timed. ``scan_en`` is held high by case analysis in the shift mode
and low in the functional mode. Its changes between shift and capture belong to a capture mode, which the
specification does not name, so no path from it is timed. Its buffer tree is built for transition and load. In the RTL ``scan_out`` is low. Scan insertion connects
it.

Sizing
======

``LANES`` is the sizing parameter. It is planned at 4 and allowed from 2 to 4, and throughput scales with it.
The estimate before synthesis was about 16,000 cells for each lane and 25,000 for the rest, before buffering,
with about 14,000 flops. The first synthesis counts the cells, and ``LANES`` is then set within its range to
come nearest 110,000 cells. Nothing is added to reach a size.

The first full synthesis, at ``LANES`` = 4, gave 140,287 cells and 23,842 flops. A lane came to about 25,600
cells, because every merge entry and window cell keeps its allocation time for the age rule, and because each
cell leaving the window is compared with every row and column entry of its lane. ``LANES`` = 3 then came to
about 114,700 cells, the nearest to 110,000, so the block was built with three lanes up to release 1.1.1.

The register-group clock gates of release 1.1 took the hold multiplexers, and with them the multiplexer
loops, out of the gated register groups. The same RTL gives 77,810 cells at ``LANES`` = 3 (synthesis report of
release 1.1.1, whose sign-off counts 77,799) and 95,233 cells and 21,021 flops at ``LANES`` = 4 (run ``q1``).
``LANES`` = 4, the top of its range, now comes nearest 110,000, and the block is built with it. The count stays
13% under 110,000, so the plan's size is the four-lane count, about 95,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Unit
     - Cells, first synthesis
     - Flops, first synthesis
     - Cells, ``q1``
     - Flops, ``q1``
   * - ``fbc_lane``, each of four
     - 25,631
     - 3,938
     - 17,571
     - 3,717
   * - ``fbc_bank``, eight together
     - 26,422
     - 6,024
     - 14,085
     - 4,080
   * - ``fbc_hash``
     - 3,298
     - 488
     - 3,328
     - 489
   * - every other unit together
     - 8,043
     - 1,578
     - 7,536
     - 1,584
   * - total
     - 140,287
     - 23,842
     - 95,233
     - 21,021

The run records First full synthesis and the choice of LANES and Four-lane synthesis and outline keep the
figures.

Timing budgets
==============

Every figure below is recomputed at the slow corner from the clock periods, a setup uncertainty of 3% of the
capturing clock's period (0.139, 0.278, 0.556 and 0.6 ns) and the kit's Liberty. Every ratio path also loses
the 0.29 ns OCV term. Hold padding on the crossings comes out of these budgets. Port budgets count from the
mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Path
     - Computation
     - Budget
   * - 2P SRAM read into the read register
     - 9.258 - 0.278 - 7.48 x 1.05 access - 0.32 setup
     - 0.81 ns
   * - Spill buffer read into its register
     - 9.258 - 0.278 - 6.48 x 1.05 access - 0.32 setup
     - 1.86 ns
   * - List bank read into its register
     - 18.516 - 0.556 - 6.48 x 1.05 access - 0.32 setup
     - 10.84 ns
   * - Lane input to its register, and ``lane_ready`` to its pin
     - 4.629 - 2.1 - 0.139
     - 2.39 ns
   * - Result register to its pin, and ``res_ready`` to the load enable
     - 4.629 - 2.3 - 0.139
     - 2.19 ns
   * - AHB input to its register, including ``ahb_hreadyout``'s next state
     - 20.0 - 8.0 - 0.6
     - 11.40 ns
   * - AHB register to its pin
     - 20.0 - 9.0 - 0.6
     - 10.40 ns
   * - Fast to bank (lane capture)
     - 4.629 - 0.278 - 0.29
     - 4.06 ns
   * - Bank to fast (lane backpressure, spill drain)
     - 4.629 - 0.139 - 0.29
     - 4.20 ns
   * - Fast to list (cell events)
     - 4.629 - 0.556 - 0.29
     - 3.78 ns
   * - List to fast (list drain)
     - 4.629 - 0.139 - 0.29
     - 4.20 ns
   * - Bank to list
     - 9.258 - 0.556 - 0.29
     - 8.41 ns
   * - List to bank
     - 9.258 - 0.278 - 0.29
     - 8.69 ns
   * - Scan input or ``scan_en`` to a flop, and last flop to ``scan_out``
     - 40.0 - 10.0 - 1.2
     - 28.80 ns
   * - SRAM input hold on the address
     - 0.92 ns at slow and 0.38 ns at fast, plus 0.05 ns
     - delay cells
   * - Divider tick and ``rst_gate_n`` to the bank and list gate enables
     - 4.629 - 0.139 - 0.37 gate setup - 3.0 leaf insertion - 0.15 OCV + 0.1 gate clock latency
     - 1.07 ns

The gate enables are launched at the leaf of the fast tree and captured at the gates beside the
``clk_fast`` pin, so their budget shrinks by every picosecond of insertion. The row is computed at the 3.0 ns insertion
limit, with 5% OCV on the unshared 2.9 ns, and the path is timed as a clock-gating check at every layout, so a tree
that comes out later than the target is judged by that check.

The SRAM access figures are read from the macros' Liberty tables at a clock slew of about 0.19 ns and a load
of about 5 fF. The smallest table entries are 7.41 ns and 6.42 ns, and the 1.05 factor is the late OCV derate.
The setup of 0.32 ns is the rising-data entry of ``sg13g2_sdfrbp_1`` at the smallest slews. Falling data needs
0.35 ns but leaves the SRAM about 0.11 ns earlier, so the rising case binds. Slower slews at the read register
take more, and that comes out of the 0.81 ns, which must also hold any lead of the read register's clock on
the SRAM's clock pin and 5% OCV on their unshared branches (about 2 x 0.05 x 0.8 = 0.08 ns). The tree
balances the SRAM clock pins with the bank flops, the gated read register included, and sign-off's setup
check at the slow corner is the measure of these paths. The merge buffer's compare and update and the window's distance compare are the deepest fast
logic, and each is split over two fast stages for that reason.

Names fixed for sign-off
========================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level and top module
     - ``marmot_fbc``
   * - Modes
     - ``func``, ``shift``
   * - Clocks
     - ``clk_fast``, ``clk_bank``, ``clk_list``, ``hclk``, ``scan_clk``
   * - Port prefixes
     - ``lane_``, ``res_``, ``ahb_``, ``scan_``, and ``clk_fast``, ``rst_n``, ``hclk``, ``test_mode``
   * - Corners
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - Throughput figure
     - ``lane_rate_pct`` from the workload run
