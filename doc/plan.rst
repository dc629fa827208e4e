ATS translation cache: design plan
==================================

The block caches address translations for the DMA engines of one PCIe Gen5
x16 endpoint port, and tracks host invalidations until every access that used
a stale translation has retired. It is built in ASAP7 at 1.0 GHz as a top
(``atc_top``) with two kinds of hardened partition: four identical cache
slices (``atc_slice``, ``u_slice0`` to ``u_slice3``) and one invalidation
tracker (``atc_tracker``, ``u_tracker``). What is seen at the ports and in the
registers is specified in the interface specification; this document gives
the structure behind it.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cell estimate
     - Macros
   * - Top
     - ``atc_top``
     - 1
     - 15,000 own
     - none directly
   * - Slice
     - ``atc_slice``
     - 4
     - 18,000
     - 4 ``fakeram_256x128`` (ways), 1 ``fakeregfile_64x64`` (park buffer)
   * - Tracker
     - ``atc_tracker``
     - 1
     - 22,000
     - 2 ``fakeram_32x46`` (invalidation queue)

The tracker's log size is the parameter ``TRACKER_ENTRIES`` (accepted 48 to
80, a multiple of 4). Its default in ``atc_tracker`` is the value chosen from
the first cell counts, because a hardened partition is instantiated without
parameter overrides. It is 56, as derived under Sizing.

Sizing
------

At the first synthesis the slice came to 22,936 cells, the tracker to 18,333
at 64 entries and the top to 30,073 own cells, 140,150 in all against the
estimate of 109,000. The slice's miss table (two 57-bit compares per entry)
and the top's nine 32-context PASID matches are most of the excess. Nothing
was cut or padded to move the total.

``TRACKER_ENTRIES`` also bounds the accesses in flight, so it must let the
sustained workload (each slice one lookup a cycle, ``rt_valid`` 9 cycles
after ``lk_rsp_valid``) reach 3,600 lookups per 1,000 cycles. The smallest
size that does is the one nearest the estimate.

.. list-table:: Tracker size against the sustained rate
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - Tracker cells (synthesis)
     - ``lookups_per_kcycle``
   * - 48
     - 14,829
     - 3,194
   * - 52
     - 15,788
     - 3,447
   * - 56
     - 16,773
     - 3,620
   * - 60
     - 17,784
     - 3,734
   * - 64
     - 18,643
     - 3,742

``TRACKER_ENTRIES`` is therefore 56. With it the synthesized total is 134,927
cells (4 x 22,656 in the slices, 16,773 in the tracker, 27,530 in the top),
24% over the estimate.

Placed cells
~~~~~~~~~~~~

The requirements' estimate of about 109,000 cells is a placed count, so it is
compared here with the layouts of the slices and the tracker built from commit
8df5567 and of the top built from commit 5f9909b. They hold 188,777 placed
cells with four slices, 73% over the estimate, from 134,918 synthesized cells. That count leaves out the 22 SRAMs and the five partition instances,
and the top's netlist in these layouts has 27,548 instances where the count
above took 27,530. ``make cell-origins`` finds the stage that added each
placed cell of a level, by comparing the instances of each stage's checkpoint
with those of the one before it, and names its origin from that stage and the
cell's instance name. It writes ``build/LEVEL/cell_origins.txt`` and fails on a
cell of no known origin. Taps, fill and macros are not placed cells and are
listed apart.

.. list-table:: Placed cells by origin (slices and tracker of commit 8df5567, top of commit 5f9909b)
   :header-rows: 1

   * - Origin
     - Slice
     - Tracker
     - Top
     - All, four slices
   * - Synthesis, scan flops swapped in place included
     - 22,522
     - 16,349
     - 27,186
     - 133,623
   * - Spare clusters
     - 1,106
     - 798
     - 1,722
     - 6,944
   * - Buffers of timing-driven global placement
     - 2,081
     - 1,017
     - 3,921
     - 13,262
   * - Port buffers
     - 340
     - 459
     - 1,480
     - 3,299
   * - Slew, capacitance and length repair
     - 11
     - 1
     - 9,320
     - 9,365
   * - Tie cells split by repair
     - 177
     - 13
     - 0
     - 721
   * - Clock tree, partition delay buffers included
     - 470
     - 290
     - 946
     - 3,116
   * - Setup repair
     - 501
     - 570
     - 586
     - 3,160
   * - Hold buffers
     - 1,407
     - 1,837
     - 7,822
     - 15,287
   * - Placed
     - 28,615
     - 21,334
     - 52,983
     - 188,777
   * - Synthesized, of which later stages took out
     - 22,651, 129
     - 16,771, 422
     - 27,543, 357
     - 134,918, 1,295
   * - Taps (not placed cells)
     - 3,018
     - 1,337
     - 3,121
     - 16,530
   * - Fill (not placed cells)
     - 115,465
     - 123,573
     - 290,591
     - 876,024

Scan stitching adds no cell, because every flop is swapped for a scan flop
of the same drive in place (6,038, 4,286 and 7,185) and the chains are wired
flop to flop. The top's own count nearly doubles between synthesis and routing.
Of the 25,797 cells added to it after synthesis, 7,822 are hold buffers (see
the run records *Hold buffers at the top* and *Causes of the top's hold
padding*) and 9,320 are slew repair buffers, 9,156 of them added once the wires
are globally routed.

Release 1.1 rebuilds the top alone, from commit 29423d0, and keeps the
partitions' 1.0 layouts: it places 37,823 cells, of which 2,402 are hold
buffers and 290 slew repair buffers, so the block holds 173,617 placed cells
with four slices. The causes and the table by origin are in the run record
*Repair buffers of the top: release 1.0 against 1.1*. The estimate of about
109,000 stays missed: the four slices alone place 114,460.

Release 1.2 rebuilds every level. The partitions read their constraints
after global routing, repair hold on extracted wires with the kit's delay
cells, keep the placer's own buffers off, restitch their chains by leaf and
tie each memory from its own cells; the top keeps the placer's buffers off
and repairs hold with delay cells too. A slice places 26,775 cells with 201
hold buffers, the tracker 19,953 with 733 and the top 35,321 with 1,525,
162,374 in all with four slices (run record *Buffers of the partitions and
the top: release 1.1 against 1.2*). The estimate stays missed: the four
slices alone place 107,100.

Release 1.3 rebuilds only the top, whose AHB-Lite slave takes the fabric
reset without a synchronizer. The top places 35,542 cells with 1,836
hold buffers, 162,595 in all with four slices (``make cell-origins`` and
``make hold-buffers`` on the layouts of commit 0e16f0c, run record *Fabric
reset and scan restitching: release 1.3*).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Uncertainty, setup and hold
   * - Core and transaction layer
     - ``clk``
     - 1.0 ns
     - 10 ns
     - 30 ps, 8 ps
   * - AHB-Lite fabric, asynchronous
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps, 8 ps

Capture cycles run at the functional period and are timed in ``func``, with
``scan_en`` at 0. ``rst_n`` passes through a two-flop synchronizer
(``atc_sync``) on ``clk``. ``hresetn``, which AHB-Lite releases synchronously
to ``hclk``, resets the AHB-Lite slave directly and is timed like the other
AHB-Lite inputs. No register has an
asynchronous reset, because no ASAP7 scan flop has one. The synchronized core
reset is registered in the top beside each partition's pins, and once more
at the input of the partition, which then resets synchronously.

Partition interfaces
--------------------

Every signal below is driven by a flip-flop on its source side, except where
marked combinational, and every partition input feeds logic that ends in a
flip-flop of the partition within the same cycle.

Slice (``atc_slice``)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Core clock; synchronized reset, registered again inside
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - Six scan chains
   * - ``lk_valid``, ``lk_ctx``, ``lk_page``, ``lk_write``, ``lk_tag``, ``lk_port``
     - in
     - 1, 5, 52, 1, 3, 3
     - Lookup from the top's crossbar output register, which holds it while
       ``lk_ready`` is low
   * - ``lk_ready``
     - out
     - 1
     - Registered. The slice accepts a lookup in every cycle where
       ``lk_valid`` and ``lk_ready`` are both high
   * - ``rsp_valid``, ``rsp_ack``, ``rsp_port``, ``rsp_tag``, ``rsp_fault``,
       ``rsp_ppn``, ``rsp_ctx``, ``rsp_page_lo``
     - out
     - 1, 1, 3, 3, 1, 52, 5, 16
     - Response lane item from the S4 output register. ``rsp_ack`` marks an
       invalidation acknowledge, which has no port. ``rsp_ctx`` and
       ``rsp_page_lo`` (page bits 15:0) go to the tracker's log with the handle
   * - ``rsp_credit``
     - in
     - 1
     - Registered pulse: the top has removed one item from this lane. The
       slice starts with 4 credits and sends an item only against one
   * - ``treq_valid``, ``treq_entry``, ``treq_ctx``, ``treq_page``,
       ``treq_nowrite``
     - out
     - 1, 4, 5, 52, 1
     - Translation request of a miss entry, held until it transfers. The
       request formatter adds the slice number as the miss tag's high bits
   * - ``treq_ready``
     - in
     - 1
     - Registered. A request transfers in a cycle where ``treq_valid`` and
       ``treq_ready`` are both high
   * - ``cpl_valid``, ``cpl_entry``, ``cpl_success``, ``cpl_ppn``,
       ``cpl_read``, ``cpl_write``, ``cpl_untranslated``
     - in
     - 1, 4, 1, 52, 1, 1, 1
     - Translation completion, one cycle, no back-pressure. Sent only for an
       entry whose ``miss_pending`` bit is set
   * - ``miss_pending``
     - out
     - 16
     - Registered. Bit *e* is set from the cycle after entry *e*'s request
       transfers until its completion arrives
   * - ``inv_valid``, ``inv_flush``, ``inv_all_ctx``, ``inv_ctx``,
       ``inv_page``, ``inv_size``
     - in
     - 1, 1, 1, 5, 52, 6
     - Invalidation or flush broadcast, a one-cycle pulse. The next comes
       only after this slice's acknowledge has left its lane

Tracker (``atc_tracker``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - in
     - 1, 1, 1, 5, 5
     - As in the slice, with five scan chains
   * - ``iq_valid``, ``iq_rid``, ``iq_itag``, ``iq_none``, ``iq_all_ctx``,
       ``iq_ctx``, ``iq_page``, ``iq_size``
     - in
     - 1, 16, 5, 1, 1, 5, 52, 6
     - Invalidation request from the completion parser, already mapped to a
       context. ``iq_none``: no context matches, complete in queue order
       without a broadcast
   * - ``iq_ready``
     - out
     - 1
     - Registered. The parser pushes at most one request in a cycle where it
       is high, and the queue accepts it
   * - ``flush_req``
     - in
     - 32
     - Contexts whose flush is busy (``FLUSH_BUSY``), one cycle late. A bit
       is held low while a lookup of its context waits in P2 or in X
   * - ``flush_done``, ``flush_done_ctx``
     - out
     - 1, 5
     - One-cycle pulse: the flush of that context has finished. The tracker
       ignores ``flush_req`` of that context in the next cycle, while the bit
       falls
   * - ``inv_valid`` ... ``inv_size``
     - out
     - 
     - The broadcast, to all four slices
   * - ``lane_ack``
     - in
     - 4
     - Registered pulse: the acknowledge of slice *s* has left lane *s*
   * - ``alloc_valid``, ``alloc_handle``, ``alloc_ctx``, ``alloc_page_lo``
     - in
     - 4, 32, 20, 64
     - Registered, one cycle after R1: lane *s* gave a handle to a response
   * - ``hpush_valid``, ``hpush_handle``
     - out
     - 4, 32
     - Registered: a free handle for lane *s*'s three-entry FIFO. The tracker
       pushes only while its count of that FIFO, including pushes in flight,
       is below 3
   * - ``rt_valid``, ``rt_handle``
     - in
     - 8, 64
     - Retirements, registered at the top's pins
   * - ``rt_unknown``
     - out
     - 1
     - Registered pulse: a retirement named a handle that is not allocated
   * - ``icpl_valid``, ``icpl_rid``, ``icpl_itag``
     - out
     - 1, 16, 5
     - Invalidation completion to the request formatter, held until it
       transfers
   * - ``icpl_ready``
     - in
     - 1
     - Registered. Transfers as for ``treq``

Pipeline of a lookup
--------------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Level
     - Work
   * - 1
     - P1
     - top
     - Port register (with one skid entry behind it). PASID match against the
       32 contexts, ``CTRL.ENABLE``, slice hash
   * - 2
     - P2
     - top
     - Least-recently-served 8-input matrix arbiter per slice, crossbar
       multiplexer. A lookup waiting here whose context's flush has begun, or
       that has no context, leaves as a fault instead
   * - 3
     - X
     - top
     - Crossbar output register, one per slice. It holds its lookup while
       ``lk_ready`` is low
   * - 4
     - S1
     - slice
     - Input register. Operation select (probe, then fill or replay, then
       lookup), set index, address and chip enable to all four ways
   * - 5
     - S2
     - slice
     - Way data out, context and page compare in each way, valid and
       pseudo-LRU read with the S3 bypass, register hit vector and payloads
   * - 6
     - S3
     - slice
     - Way select, permission check, hit, miss or fault, pseudo-LRU update,
       valid clear or set
   * - 7
     - S4
     - slice
     - Miss-table search and merge for misses, park, output queue; the slice
       output register
   * - 8
     - R1
     - top
     - Handle from the lane's FIFO, response arbitration per port
   * - 9
     - R2
     - top
     - Response register drives ``lk_rsp_*``

A hit without contention therefore answers in 9 cycles, the most that the
interface allows. Every slice has its X register, because a wire from the
south ports to a north slice takes most of a cycle.

P2 learns of a flush one cycle late. The register file announces each flush
start with its context number in the cycle after the write, and every port
whose P2 lookup has that context marks it for a fault. A lookup entering P2
starts unmarked, which is correct because it matched a valid context, and a
flush clears ``VALID`` in the cycle that it sets ``FLUSH_BUSY``. A lookup can
therefore leave P2 in the first cycle of a flush and then wait in X for as
long as ``lk_ready`` stays low. The top passes ``FLUSH_BUSY`` to the tracker
one cycle late and holds each context's bit low while P2 or X holds a lookup
of that context, so every such lookup reaches its slice before the flush is
broadcast. The tracker adds at least three more cycles before the broadcast
reaches a slice.

The context table is placed beside the port logic at the south end of the
spine. The completion parser, the request formatter and the register reads
use a second copy at the north end, written by the same register writes as
the table. Its eligible bits (``VALID`` or ``FLUSH_BUSY``) follow the table
one cycle late. A flush keeps one of the two set in every cycle and leaves
the PASID unchanged, so the copy never loses a flushing context. The parser
matches an invalidation's PASID in two cycles, with the match vector
registered, and the formatter registers its choice of descriptor, with the
request's context, one cycle before it builds the descriptor. Both only add
latency to misses and invalidations. A register access captures the held
address in the core domain and waits one more cycle, in which the addressed
context entry is read into a register.

The slice hash folds the context and page number to 2 bits: with
*x* = {1'b0, context, page} (58 bits), the slice is the XOR over *k* from 0 to
28 of *x*\ [2k+1:2k]. The set index is
page bits [7:0]. A way entry (128 bits) holds the context, the whole page
number, the translated page number and the R, W and U bits.

Slice rules
~~~~~~~~~~~

* Operations in priority order: invalidation probe, fill read or write pass,
  replay, new lookup. One operation enters S1 each cycle.
* A fill takes a read pass and a write pass. The read pass chooses the way
  that holds the same context and page, else an invalid way, else the
  pseudo-LRU victim. The write pass enters at S1 after the read pass has left
  S3, writes the SRAM, checks the entry's stale mark again, and in S3 writes
  the chosen way's valid bit explicitly: 1 when the miss is not stale, 0 when
  it is. A fill onto a valid entry of the same tag writes the union of the two
  permissions, unless a probe has cleared that way between the two passes. No
  fill's read pass starts until the previous fill's write pass has written its
  valid bit, and a write pass does not enter S1 while an invalidation's first
  probe, or a probe of the same set, is in S2 or S3.
* Valid bits (256 by 4) and pseudo-LRU bits (256 by 3) are flip-flops, read in
  S2 and written in S3. A same-set bypass from S3 to S2 gives a lookup one
  cycle behind a write the new bits.
* A miss searches the 16-entry miss table for the same context and page. A
  read merges into any entry; a write merges only into one that asked for
  write permission. Otherwise a free entry is allocated. The lookup is parked
  in the 64-entry park buffer and linked to the entry. Each entry keeps the
  head of its list and a count, and a new lookup is linked in front, so its
  lookups replay last in, first out.
* ``lk_ready`` falls before the park buffer, the miss table or the output
  queue could overflow from lookups already on their way.
* After a fill's write pass, the parked lookups replay with a replay flag,
  against output-queue credits. The entry and its list stay allocated until
  the last replay has left S4. A replay that misses again re-arms its own
  entry, which sends its request again.
* A completion without success answers the parked lookups with faults.
* An invalidation probe's S4 marks every matching miss entry stale. A stale
  completion caches nothing and the entry sends its request again, with its
  lookups still parked.
* A flush also answers with a fault every lookup of the flushed context that
  is waiting in the slice's input queue when the broadcast arrives, that the
  slice accepts while the flush is in progress, or that enters S1 after the
  flush's first probe, and every lookup parked on a miss
  entry of that context when the entry's completion arrives. Such entries
  free themselves without sending again. The flush's acknowledge waits until
  no miss entry of the context remains.
* An invalidation of one page (``inv_size`` = 0) is one probe of set
  ``page[7:0]``. Any other invalidation or flush walks the 256 sets, one probe
  a set, interleaved with other operations. The acknowledge enters the output
  queue after the last probe has left S4, behind every response of a lookup
  that entered S1 before it.

Tracker rules
~~~~~~~~~~~~~

* The queue holds 32 invalidations in two ``fakeram_32x46`` (92 bits: requester
  ID, ITag, context, all-contexts and none flags, page, size).
* The head is broadcast to the four slices. When the fourth acknowledge
  arrives, the invalidation is compared, in that one cycle, with every valid
  log entry and every allocation arriving in that cycle, and the match vector
  is written into the ITag's drain vector. A retirement in the same cycle is
  not included.
* A context flush uses a 33rd drain vector, runs between queue entries, one at
  a time, and sends no completion.
* Log entries (``TRACKER_ENTRIES``): valid, context (5 bits), page bits 15:0.
  An entry matches when it is valid, the context matches (or the invalidation
  covers all contexts) and the page bits agree above the range size.
* The tracker registers ``lane_ack``, ``alloc_*`` and ``rt_*`` at its
  inputs, so an allocation reaches the log two cycles after R1 and a
  retirement three cycles after its pin. The three are delayed alike, so the
  compare sees the same allocations and retirements as it would without the
  registers. ``rt_unknown`` follows the retirement at the tracker input by two
  cycles.
* A retirement clears the handle's bit in every drain vector and frees the
  handle in the same cycle.
* A drain vector that is empty after its compare sends the completion for its
  ITag (or, for the flush vector, ``flush_done``).
* Free handles go to the four lanes' three-entry FIFOs, one per lane per
  cycle. The twelve handles in the lanes count against ``TRACKER_ENTRIES``.

Floorplan
---------

The top is about 2:1, with a spine of top-level logic running north to south
between two columns of slices. ``u_slice0`` sits north-west, ``u_slice1``
south-west, ``u_slice2`` north-east and ``u_slice3`` south-east, and the east
pair is mirrored (MY) so that every slice's pin edge faces the spine. The
tracker sits in the middle of the spine, the transaction-layer formatter and
parser at its north end, and the port registers, context match, crossbar and
response arbiters at its south end.

.. list-table:: Sizes from the flow (floorplan of commit ef695d4)
   :header-rows: 1

   * - Item
     - Size
   * - Top die
     - 418.6 x 203.0 um (core 414.3 x 198.7 um, ratio 2.06)
   * - Spine
     - 109.3 um wide
   * - Channel between the slices of a column
     - 8.64 um
   * - Slice core
     - 150.3 x 92.9 um, four ways in two mirrored pairs, park SRAM by the
       spine-facing edge
   * - Tracker core
     - 64.8 x 102.9 um, queue SRAMs on the north side

The slice height follows from its 84 um way SRAMs, which keep R0 or MY so that
each pin edge (M4, on the left side of the macro) faces the compare and
way-select logic in the channel of its pair. The slice width then follows from
its cell area at the utilization target, and the spine width from the top's
own cell area.

Pins
~~~~

The lookup and retirement pins sit on the south edge under the spine, in port
order from west to east. The transaction-layer pins, ``clk``, ``rst_n`` and
the scan pins sit on the north edge over the spine. The AHB-Lite pins,
``hclk``, ``hresetn`` and ``irq`` sit on the west edge at the channel between
``u_slice0`` and ``u_slice1``. North and south pins use M5 and M7, and west
pins M4 and M6. A partition's signal pins are on M4 along its spine-facing
edge, every third track.

Clock
~~~~~

The ``clk`` tree is rooted at a buffer beside the ``clk`` pin at the north end
of the spine. The budget is 250 ps from the port to each partition's clock pin
and 230 to 300 ps inside a partition, at most 600 ps to any flop or macro and
at most 100 ps of skew. SRAM clock pins are taken off before the tree is built
and then hang on a copy of the nearest register's leaf buffer, so the SRAMs
are balanced with the flops. Clock wires are estimated on M5.

At the top, the registers that capture the core clock's input ports are
clocked ahead of where the tree builder puts them (release 1.1). Their data
may change at the edge of the reference register that the port budgets count
from (minimum input delay 0 ps) and reaches them through the port and its
buffer in about 18 ps at the fast corner, so with 8 ps of hold uncertainty,
1 to 7 ps of hold time and the flow's 10 ps margin they must be clocked at or
a few ps ahead of that reference; the tree had put them 27 ps behind it,
behind a clock gate, its fan-out buffer and a loaded ``BUFx4`` leaf. The
paths into them have about 390 ps of setup slack at the slow corner (400 ps
of input delay), so an advance costs nothing there. The registers that they
feed directly (the second lookup stage and the receive parser's queue) are
advanced with them, because those register-to-register paths have only 20
to 30 ps of hold slack; the next boundary runs through the crossbar's logic
and long wires. The clock tree stage moves the clock gates of these
registers one level up the tree, makes the gates ``ICGx3`` and their leaves
``BUFx8``, moves ungated leaves one level up, and takes back any move that
puts a register more than 30 ps ahead of the mean arrival, since sign-off
holds port registers within 50 ps of the mean and the flat skew is held to
100 ps; the gates and leaves of the latest registers are made stronger too,
so that the spread stays inside it. The run record *Repair buffers of the
top: release 1.0 against 1.1* gives the paths, the attempts and the counts.

Power
~~~~~

A partition's grid ends in M6 straps, and its supply pins are only the M6
segments under the top's M7 straps (every 10.8 um, VDD and VSS alternating by
half a pitch so that a mirrored slice still meets straps of its own nets). The
top adds M7, M8 and M9, and is fed at bumps that land on pads drawn in M9. The
2% static drop budget per rail is 1.4% at the top and 0.6% inside each
partition, because the drops add.

The top's grid above M6 is sized from the current it carries. At the workload
the block draws 223 mW, so each rail carries 0.32 A, and the top's share of
the drop is 1.4% of 0.7 V, or 9.8 mV. M7, M8 and M9 have a sheet resistance of
0.40 ohm a square, and the design rules allow M8 and M9 straps at most 2 um wide
with 1 um between long edges. No signal uses M8 or M9 at the top, so both are
filled with 1.6 um straps, VDD and VSS alternating every 2.7 um. Each net then
covers 30% of each layer, a sheet of 1.35 ohm a square in each direction, and a
V8 array joins the two layers at every crossing of one net, every 5.4 um. The
M8 straps cross each M7 strap of their net every 5.4 um, so the 0.544 um M7
straps (0.74 ohm/um) carry current no further than 2.7 um.

The bumps sit on a checkerboard of 21.6 um slots, VDD and VSS on alternate
diagonals, so each rail has a bump for every 1,866 um2 (the area of a 43.2 um
square) and no two bumps stand closer than 30.5 um. That gives 43 bumps a rail
and 7.4 mA a bump. A landing pad is seven 16 um M9 fingers across 17.8 um: its
net's own straps and, where they pass the pad, the other net's straps, cut
1.1 um short of it and replaced by fingers of the pad's net. Spreading from a
pad of about 9 um radius into a cell of 24.4 um equivalent radius drops
I R / 2 pi (ln(24.4 / 9) - 0.5), about 1 mV, against 32 mV for the earlier
grid (1.6 um straps every 43.2 um a net, 10.8 ohm a square, fed at a single
1.6 um point). The rest of the budget is spent below M7, where the top's own
rows are fed by 0.12 um M5 straps (3.9 ohm/um). The M6 straps that feed them
stand every 5.4 um. The M5 straps stand every 8.64 um, and the power grid
stage places them so that every row that ends beside a partition ends within
3.4 um of a strap, because the spine's strongest clock buffers sit at those
row ends. A pitch of 5.4 um would have done the same, but it takes so many of
the spine's vertical tracks that setup fell to -53 ps at global routing.

Test
~~~~

Every register is a scan flop on a chain of its own clock domain, stitched by
placement and balanced. Each slice has six chains, the tracker five, and the
top seven on ``clk`` and one on ``hclk``, 37 in all, so no chain holds more
than about 1,100 flops. Spare gates and scan flops are placed in clusters at
3% of the cell area of each level, so that every cell lies within 25 um of
one, and the spare flops sit on chains and clock leaves from the start.
Once the clock tree is built, each chain is restitched so that the flops of
one clock leaf follow each other. Only scan links move: where the path from a
chain's last flop to its scan output shares a buffer with functional loads,
only the part of the path that carries nothing else is moved, and the stage
stops if any functional pin or output port would be driven from another
source than before.

B stepping
----------

The B stepping is built from the signed-off A database by a change of metal
and vias from V1 up. Placement, the clock tree and every layer below V1 stay
as they are, and the A stepping's RTL, constraints and scripts are kept
unchanged, so the B netlist is the A netlist with spare cells connected. Each
of the two changes below uses at most 30 gates, counted on the changed
netlist against the A netlist, and every new flop is a spare scan flop already
on a clock leaf and a scan chain. Both steppings ship. The behaviour is given
in the interface specification, section B stepping.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Change
     - Where
     - Logic
   * - Write to a read-only translation
     - ``atc_slice``, S3
     - A write lookup (not a replay) that hits with W = 0 is turned from a
       fault into a miss. This changes two S3 decision terms, ``answer``
       and ``s3_miss``, with gates from the spare cluster between the way
       pairs. ``answer_fault`` matters only when ``answer`` is 1, so it
       stays as it is, and ``touch_hit`` stays as it is because the write
       touches the pseudo-LRU bits as a hit. S4, the output count (released
       through ``s4_miss``), the miss table, the fill's permission OR and
       the replay path are used as the A stepping built them
   * - Invalidation without a context
     - ``atc_top``, register file
     - A status flop and a mask flop from the spares next to ``atc_regs``,
       set by the invalidation queue push of a request without a context
       (``iq_valid & iq_ready & iq_none`` of the completion parser), cleared
       by a ``STATUS`` write and by the core reset, read back on bit 4 of
       ``STATUS`` and ``IRQ_MASK``, and added to the ``irq`` term.
       ``ID[1:0]`` changes from 01 to 10

The slice change adds its gates to the S3 decision path, which is why the A
stepping keeps at least 150 ps of setup slack on the S3 decision endpoints
(design review, finding R7). The top change crosses the spine from the
completion parser to the register file, and that wire may take spare buffers,
which count against its 30 gates.

A parked write can fault although its own completion granted W = 1, when
its fill is evicted or invalidated and a read request fills the page
read-only before the write replays. The specification states that outcome
instead of adding logic for it. Re-arming such a replay would need the
entry's granted W, selected 16 to 1 by ``s3_entry``, and a decision gate,
about 20 gates on top of the base change. The base change alone counts 16
new cells in the synthesized slice (runs, B stepping testbench and RTL), so
the sum would pass 30, and the select would lengthen the S3 decision path. The case
needs the slice's responses to stall for output room across a fill, an
eviction or invalidation, and a second fill, and a new write lookup of the
page fetches a writable translation again.

The parser holds ``iq_valid`` high while ``iq_ready`` is low, so the status
bit is set on the push itself (``iq_ready`` high) to avoid setting it again
after software has cleared it during the hold. Neither change needs a new
clock connection, because the spare flops are already on a clock leaf. The
two new flops do need a reset connection. The A registers have no reset pin
and reset synchronously through their D logic, and no ASAP7 scan flop has an
asynchronous reset, so each spare flop takes the registered core reset of
``atc_regs`` on a gate in front of its D input. Those two gates count against
the top's 30.
