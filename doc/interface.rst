Marmot-FBC interface
====================

Marmot-FBC takes fail records from its lanes (four in the delivered block), counts repeat fails on row and column lines in eight SRAM
counter banks, and sends a sparse list of fault records to the result DMA. A host programs the thresholds and
reads the counters over AHB-Lite. This document gives everything that is visible at the ports and registers.
Internal structure is in the plan (Marmot-FBC plan).

Ports
-----

``LANES`` is 4 in the delivered block, so k runs from 0 to 3. Every data input and output is registered at its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk_fast``
     - 1
     - in
     -
     - Fast clock, 216 MHz. Every core clock is derived from it.
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low, asserted asynchronously.
   * - ``lane_valid``
     - LANES
     - in
     - clk_fast
     - Lane k offers a fail record.
   * - ``lane_data``
     - 64 x LANES
     - in
     - clk_fast
     - Fail record of lane k in bits 64k+63 to 64k.
   * - ``lane_ready``
     - LANES
     - out
     - clk_fast
     - Lane k takes the record at this edge. A register.
   * - ``res_valid``
     - 1
     - out
     - clk_fast
     - A fault or spill record is offered.
   * - ``res_data``
     - 64
     - out
     - clk_fast
     - The record.
   * - ``res_ready``
     - 1
     - in
     - clk_fast
     - The result DMA takes the record at this edge.
   * - ``hclk``
     - 1
     - in
     -
     - Fabric clock, 50 MHz, asynchronous to ``clk_fast``.
   * - ``ahb_hresetn``
     - 1
     - in
     - hclk
     - Fabric reset, active low, released on an ``hclk`` edge.
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - hclk
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     -
     - out
     - hclk
     - AHB-Lite slave outputs.
   * - ``ahb_irq``
     - 1
     - out
     - hclk
     - Interrupt, active high, level.
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode. Every clock runs from ``clk_fast`` and ``rst_n`` bypasses the reset synchronizer and
       retiming stage. It may change only while ``rst_n`` and ``ahb_hresetn`` are both low, and both must
       then stay low for their minimum times.
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - scan_clk
     - Scan chain inputs and outputs. ``scan_out`` is low in the RTL and is connected by scan insertion.

Fail record
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - die
   * - 55:40
     - row
   * - 39:32
     - column (word address)
   * - 31:0
     - failing-bit mask

The number of fails in a record is the population count of the mask. A record with a zero mask is accepted and
counts nothing. A record with exactly one mask bit set is a single-cell fail at (die, row, column, bit), where
bit is the index of the set mask bit.

Result records
--------------

Every record on ``res_data`` has the same layout. Unused fields are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type: 1 SINGLE, 2 CLUSTER, 3 ROW_LINE, 4 COL_LINE, 5 ROW_SPILL, 6 COL_SPILL
   * - 59:56
     - source: the lane for SINGLE and CLUSTER, the bank (0 to 3 row, 4 to 7 column) for the others
   * - 55:48
     - die
   * - 47:32
     - row (SINGLE, CLUSTER, ROW_LINE, ROW_SPILL)
   * - 31:24
     - column (SINGLE, CLUSTER, COL_LINE, COL_SPILL)
   * - 20:16
     - bit index (SINGLE, CLUSTER)
   * - 13
     - flushed: the spill was made by the flush sweep (spill records)
   * - 12
     - reported: the line reached its threshold, so a line record was made, and sent unless
       ``RECORD_ENABLE.LINE`` is 0 (spill records)
   * - 11:0
     - count: the line count (line and spill records), or the neighbour count (CLUSTER)

Counting
--------

Lanes
~~~~~

Each lane has a merge buffer of 16 row entries keyed by (die, row) and 16 column entries keyed by (die,
column). Every accepted record with a non-zero mask updates one row entry and one column entry by the
population count of its mask.

* A hit adds the population count to the entry's 8-bit count. A hit that would take the count past 255 sends
  the entry's count as an update and restarts the entry with the new population count.
* A miss allocates an entry with the population count. When all 16 entries are open, the entry allocated
  earliest is evicted as an update first.
* When ``AGE`` is not zero, an entry that was allocated ``AGE`` + 2 fast cycles ago or earlier is evicted as
  an update, one at a time, in cycles in which the lane sends no other update. The 2 cycles are the two
  register stages of the age compare.
* Updates of one lane reach the banks in the order in which the lane made them.

Each lane also has a window of the last 16 distinct single-cell fails. A single-cell fail that equals a cell in
the window (die, row, column and bit) does not enter it again. A cell that enters is compared with every cell
in the window on the same die. A 17th cell is not compared with the cell that it pushes out. Two cells are
neighbours when their rows differ by at most ``CLUSTER.ROW_DISTANCE`` and their columns by at most
``CLUSTER.COLUMN_DISTANCE``. Each cell keeps its number of neighbours, which counts cells that entered before it
and after it, up to 15.

A cell leaves the window when a 17th cell enters, when it is ``AGE`` + 2 fast cycles old (with ``AGE`` not
zero, as for the line entries), or during a flush. It is then decided:

1. If the lane has an open row entry for its (die, row), or an open column entry for its (die, column), whose
   count is at least ``LINE_MIN`` or that has restarted after passing 255 since it was allocated, the cell is
   dropped, because a line covers it.
2. Otherwise it becomes a cell event. It is clustered when its neighbour count is at least
   ``CLUSTER.COUNT``, and isolated otherwise.

A cell that a 17th cell pushes out is decided against the merge entries after that record's own update. A
cell is due once it is ``AGE`` + 2 fast cycles old, and it leaves then unless it waits for room in the
cell-event queue. The oldest cell stays due until it leaves, even if ``AGE`` is raised meanwhile, and a write
of 0 to ``AGE`` ends it. No merge entry of the lane leaves by age while a cell of its window is due, nor while
a flush drains the window, so a line entry that reaches its age in the same fast cycle as a cell, or later,
still covers that cell. A new line in a full merge buffer still pushes out the oldest entry. The age of every
other cell and entry is read when it reaches the oldest place, against the ``AGE`` then set, and it is exact
however long the cell or entry has waited there.

Each lane holds four cell events. While that queue is full, records wait in the lane's two-record input
buffer, and ``lane_ready`` falls once it is full. A cell that is due takes the next free place in the queue
ahead of a new record. Note that a cell dropped by rule 1 is still counted in its line, so no fail is
lost.

Banks
~~~~~

A row update goes to one of four row banks and a column update to one of four column banks. The key is (die,
row) as 24 bits or (die, column) as 16 bits, and the hash is an exclusive-OR fold:

* row: ``h = key[11:0] ^ key[23:12]``, tag ``key[23:12]``
* column: ``h = key[11:0] ^ {8'b0, key[15:12]}``, tag ``{8'b0, key[15:12]}``
* bank ``h[1:0]`` (row banks 0 to 3, column banks 4 to 7), index ``h[11:2]``

The key is recovered as ``{tag, h ^ tag}`` for rows and ``{tag[3:0], h ^ {8'b0, tag[3:0]}}`` for columns, so a
spill record names its line exactly. Each bank word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:19
     - tag
   * - 18:7
     - count, saturating at 4095
   * - 6
     - reported
   * - 5:0
     - zero

An update with a matching tag adds its count, saturating at 4095. An update with another tag, or to an invalid
word, allocates the word with the update's count. If the word held a valid line, that line leaves as a spill
record (ROW_SPILL or COL_SPILL) with its count and reported flag. When a count first reaches the line threshold
(``ROW_LINE_THRESH`` for row banks, ``COL_LINE_THRESH`` for column banks), a line event is raised and the word
is marked reported. An allocation whose count already reaches the threshold raises the spill and the line event
both. A threshold of zero behaves as one. Every update is applied exactly once, whatever other lanes do.

Classification and the list
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line events become ROW_LINE or COL_LINE records with the count at which the line reached its threshold (the
count after the update that crossed it). Clustered cell events become CLUSTER records with the neighbour
count, and isolated ones SINGLE records. ``RECORD_ENABLE`` can drop each of the three kinds, and a dropped
record counts in ``STAT_DROPPED``.

Fault records fill one of two list banks of 512 records. The filling bank is closed when it holds 512 records,
during a flush, or when ``LIST_TIMEOUT`` list cycles (when not zero) have passed since its first record. A closed
bank drains to the result port, oldest record first, while the other bank fills. When both banks are closed
the classifier stops, and the lanes stop once their queues fill.

Spill records are buffered in a 512-record spill buffer and drain to the result port beside the list banks.
The two streams keep their own order, and their interleaving on the result port is free. Every line count
leaves the block exactly once, in a spill record, or stays in its bank until the next flush.

Result port
-----------

``res_valid`` stays high, with ``res_data`` unchanged, until the record is taken by an edge with ``res_ready``
high. ``res_ready`` may change in every cycle, and no record is lost or sent twice. ``res_valid`` is low
during a core reset and the clear sweep after it.

Registers
---------

Registers are 32 bits wide and word aligned. Every access is taken as a word access, whatever ``ahb_hsize``
says. Addresses and bits that are not listed read 0, with an OKAY response, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - 0x46424302
     - 31:8 0x464243, the block; 7:0 the revision, 2 (releases 2.1 and 2.2; release 2.0 read 1)
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - 0 FLUSH: write 1 to start a flush; reads 1 until the flush has ended
   * - 0x0008
     - ``STATUS``
     - R
     - 0
     - 0 CORE_READY, 1 FLUSH_BUSY, 2 RELOAD_BUSY, 3 CORE_RESET. CORE_READY reads 0 while RELOAD_BUSY reads 1.
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 FLUSH_DONE, 1 CORE_READY_RISE, 2 CORE_RESET_RISE
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x0020
     - ``ROW_LINE_THRESH``
     - RW
     - 64
     - 11:0
   * - 0x0024
     - ``COL_LINE_THRESH``
     - RW
     - 64
     - 11:0
   * - 0x0028
     - ``CLUSTER``
     - RW
     - 0x00020202
     - 3:0 COUNT, 11:8 ROW_DISTANCE, 19:16 COLUMN_DISTANCE
   * - 0x002C
     - ``AGE``
     - RW
     - 2048
     - 15:0, fast cycles; 0 turns age eviction off
   * - 0x0030
     - ``LINE_MIN``
     - RW
     - 4
     - 7:0
   * - 0x0034
     - ``LIST_TIMEOUT``
     - RW
     - 4096
     - 15:0, list cycles; 0 turns the timeout off
   * - 0x0038
     - ``RECORD_ENABLE``
     - RW
     - 7
     - 0 SINGLE, 1 CLUSTER, 2 LINE
   * - 0x4000
     - ``STAT_ACCEPTED``
     - R, core
     - 0
     - records accepted over all lanes, wrapping
   * - 0x4004
     - ``STAT_FAULTS``
     - R, core
     - 0
     - fault records written into the list banks, wrapping
   * - 0x4008
     - ``STAT_SPILLS``
     - R, core
     - 0
     - spill records written into the spill buffer, wrapping
   * - 0x400C
     - ``STAT_DROPPED``
     - R, core
     - 0
     - fault records dropped by ``RECORD_ENABLE``, wrapping
   * - 0x8000 to 0xFFFC
     - counter readback
     - R, core
     -
     - word ``index`` of bank ``b`` at 0x8000 + 0x1000 x b + 4 x index

``CTRL``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the configuration registers 0x0020 to 0x0038 reset to the values
above when ``ahb_hresetn`` is asserted. The core keeps its own copies of the configuration registers.

Local registers answer with no wait state. ``ahb_hreadyout`` for the data phase is decided from the
address-phase inputs, so an IDLE transfer, or a transfer with ``ahb_hsel`` low, never waits.

Core reads
~~~~~~~~~~

Reads marked "core" wait, with ``ahb_hreadyout`` low, until the core answers. Every core read, the statistics
included, has at most 18 wait states, whatever the result port does. A counter readback takes the bank's issue
slot ahead of lane updates and sweeps, and reserves no event entry, so a full event queue does not hold it up.
It returns the word with every update issued before it and none issued after. Updates still in a lane's merge
buffer are not in it, so the order of a readback and traffic in flight is free. A core read while the core is
in reset or clearing, or one that a core reset interrupts, ends with a two-cycle ERROR response. Writes to core
addresses are ignored and complete with no wait state.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

A write to a configuration register completes with no wait state and marks the register for transfer. The
fabric sends marked registers to the core one at a time, and the core loads each one whole. A record in flight
when a new value arrives is handled with either value, and the order is free. A write to a register that is
still waiting is sent with its latest value only.

After a core reset, the core's copies hold the reset values above, and the core asks for a reload. The fabric
then sends every configuration register. From that request until the last register has arrived,
``lane_ready`` is low and ``STATUS.RELOAD_BUSY`` is high. After a fabric reset alone, the fabric's registers
return to their reset values and the fabric runs the same reload, so that the core's copies never differ from
what the host reads. Records already accepted finish with the values that the core holds at each step.

A register transfer that a reset of either side interrupts either completes with the value written, or does
not happen and is repeated by the reload.

Flush
~~~~~

Writing 1 to ``CTRL.FLUSH`` runs these steps in order:

1. ``lane_ready`` goes low on every lane. With the core ready, it falls within 10 ``hclk`` cycles of the end
   of the write's data phase, a configuration word in flight included.
2. Each lane decides every cell of its window, and then evicts every merge entry as an update. Cells are
   decided first, so that the lines that cover them are still open.
3. The hash stage and the bank event queues drain.
4. Each bank sweeps its 1024 words. A valid word leaves as a spill record with the flushed flag set, and is
   cleared.
5. The classifier and the spill buffer drain, and the filling list bank is closed if it holds any record.
6. When the result port has taken every record, ``STATUS.FLUSH_BUSY`` and ``CTRL.FLUSH`` fall,
   ``IRQ_STATUS.FLUSH_DONE`` is set and ``lane_ready`` returns.

``FLUSH_BUSY`` rises once the core has begun the flush, some ``hclk`` cycles after the write, so poll
``CTRL.FLUSH`` for the end. A write of 1 to ``CTRL.FLUSH`` during a flush is ignored. Counter reads are served
during a flush.

A flush written while the core is in reset, clearing or reloading runs once the core is ready. So does a
flush whose word the core has not yet acknowledged to the fabric when ``STATUS.CORE_RESET`` rises, which can
happen for a few ``hclk`` cycles after the write, even with ``STATUS.FLUSH_BUSY`` already high. ``CTRL.FLUSH``
then reads 1 until that flush ends. Any other running flush ends at a core reset. ``CTRL.FLUSH`` falls,
FLUSH_DONE is set, and the flush's records are lost with the rest of the core's. Each write of 1 sets
FLUSH_DONE once, and ``CTRL.FLUSH`` never rises without a write. A flush request that a fabric reset interrupts either runs or is lost. After a fabric reset,
``CTRL.FLUSH`` and ``STATUS.FLUSH_BUSY`` show a flush that the core still runs in every read whose address
phase ends at the third ``hclk`` rising edge after the release or later, and read 0 before. Such a flush sets
FLUSH_DONE when it ends, unless it ends before it is shown.

Interrupt
~~~~~~~~~

``ahb_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. CORE_READY_RISE is set when
``STATUS.CORE_READY`` rises, and CORE_RESET_RISE when ``STATUS.CORE_RESET`` rises. A core reset loses the records
and counts inside the core (section Resets), and CORE_RESET_RISE tells the host so at once, where
CORE_READY_RISE comes only after the clear sweep and the reload, some 10 us later.

Each bit of ``IRQ_STATUS`` reads 1 in the same read in which its cause is first seen in ``STATUS``, and is
held from the next ``hclk`` rising edge on. ``ahb_irq`` follows at that edge. A bit stays set until the host
writes 1 to it. ``STATUS.CORE_RESET`` is the core reset seen through a two-flop synchronizer on ``hclk``, so it
rises at the second or third ``hclk`` rising edge after ``rst_n`` falls, and falls in the same way after the
core has left reset.

.. list-table::
   :header-rows: 1

   * - Case
     - CORE_RESET_RISE
   * - A core reset of the minimum length, 200 ns, or longer, with ``ahb_hresetn`` high
     - Set once, within three ``hclk`` cycles of ``rst_n`` falling. ``STATUS.CORE_RESET`` stays high for at
       least the 200 ns, so no core reset of that length is missed.
   * - A write of 1 to the bit in the same ``hclk`` cycle as a new rise
     - The rise wins and the bit stays set. A write of 0 leaves the bit as it is.
   * - The core in reset when ``ahb_hresetn`` is released, whichever reset began first
     - The bit is cleared with the rest of ``IRQ_STATUS``, and ``STATUS.CORE_RESET`` reads 0 while
       ``ahb_hresetn`` is low. If the core is still in reset at the first ``hclk`` rising edge after the
       release, ``STATUS.CORE_RESET`` rises at the second and sets the bit again, so the host learns that the
       core is in reset. A core that leaves reset within about one ``hclk`` cycle of that first edge may or
       may not be seen. ``IRQ_ENABLE`` is 0 after the fabric reset, so ``ahb_irq`` stays low until the host
       enables the bit.
   * - A core reset that begins and ends while ``ahb_hresetn`` is low
     - Not seen, and the bit stays 0. The core's reload after it is seen as ``STATUS.RELOAD_BUSY`` and
       CORE_READY_RISE as usual.
   * - A core reset shorter than its minimum length
     - The bit may be missed, because the ``hclk`` synchronizer need not see a reset of less than about one
       ``hclk`` cycle, while the core itself is reset.
   * - ``test_mode`` high
     - Every clock runs from ``clk_fast`` (section Ports), the fabric too, and ``rst_n`` acts on the core
       directly. The bit is set in the same way, counted in ``clk_fast`` cycles. ``test_mode`` changes only
       while both resets are low, which clears the bit.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 200 ns
     - lanes, hash, banks, spill buffer, classifier, list, result port, the core's configuration copies and
       statistics
   * - ``ahb_hresetn``
     - 4 ``hclk`` cycles
     - the AHB slave and the register file

``rst_n`` is asserted asynchronously and released by a synchronizer on ``clk_fast`` and one retiming stage.
The whole core leaves reset at the third ``clk_fast`` rising edge after ``rst_n`` rises. The 200 ns let the
fabric see the core reset through its two-flop synchronizer and end a pending core read before the core leaves
reset.

While ``rst_n`` is low, and until the clear sweep (1024 bank cycles) and the reload have ended,
``lane_ready`` and ``res_valid`` are low and ``STATUS.CORE_READY`` is low. ``lane_ready`` rises at the 2060th
``clk_fast`` rising edge after ``rst_n`` rises, when the reload has ended by then. The reload ends about
1.3 us after ``rst_n`` rises while ``hclk`` runs at its 20 ns period and ``ahb_hresetn`` is high. A later reload holds
``lane_ready`` low until it ends. Where ``rst_n`` rises within the synchronizer's recovery window of a
``clk_fast`` edge, both figures can be one cycle later. The first record offered after ``lane_ready`` rises is
taken. ``ahb_hresetn`` drives the slave's flops directly, so a transfer in the first ``hclk`` cycle after its
release is taken.

A core reset alone leaves the fabric registers as they are. Records and counts inside the core are lost, and
the counter banks are cleared. A fabric reset alone lets the core go on with its traffic, and then reloads the
core's configuration as described above. ``STATUS.CORE_READY`` reads 0 from the release of ``ahb_hresetn``
until the reload has ended and the core is ready, and CORE_READY_RISE is set when it rises. In ``test_mode`` the reset synchronizer and the
retiming stage are bypassed, and ``rst_n`` acts directly.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes update lines in one bank in one bank cycle
     - Round-robin arbitration. The losing lane holds its update and is served in a later cycle. Both
       updates are applied.
   * - Updates to one line in back-to-back bank cycles
     - No stall. Each update sees the count left by the one before.
   * - A readback and an update on one word
     - The readback is issued first in that cycle. The result includes updates issued earlier.
   * - A flush during traffic
     - As in Flush above. Records taken before ``lane_ready`` falls are counted before the sweep.
   * - Both list banks closed and not yet drained
     - The classifier stops and events back up. No record is lost.
   * - The spill buffer full
     - Banks whose event queues fill stop issuing. No record is lost.
   * - A configuration write while running
     - Each value takes effect at once in the core. The order against records in flight is free.
   * - A core read and a core reset
     - ERROR response.
   * - A write to a local register and a read of it in the next transfer
     - The read returns the value written. For ``IRQ_STATUS`` it returns the bits left after the write's
       clear, with any new rise set.
