Interface specification
=======================

The ATS translation cache (``atc_top``) serves eight DMA lookup ports, eight
retirement ports, one transaction-layer descriptor interface in each direction
and one AHB-Lite register interface. This document gives everything that can be
seen at those ports and in the registers. It is written so that a testbench
and a reference model can be built from it alone.

All ports except the AHB-Lite group, ``hclk`` and ``hresetn`` are synchronous
to ``clk``. Every input is sampled by a flip-flop next to its pin and every
output is driven by one.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core and transaction-layer clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low; synchronized inside
   * - ``hclk``
     - in
     - 1
     - AHB-Lite fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - Fabric reset, active low, released synchronously to ``hclk``
   * - ``lk_req_valid``
     - in
     - 8
     - Lookup request valid, one bit per port
   * - ``lk_req_ready``
     - out
     - 8
     - Lookup request ready, one bit per port
   * - ``lk_req_data``
     - in
     - 608
     - Lookup requests, port *i* in bits [76i+75:76i]
   * - ``lk_rsp_valid``
     - out
     - 8
     - Lookup response valid, one bit per port
   * - ``lk_rsp_data``
     - out
     - 512
     - Lookup responses, port *i* in bits [64i+63:64i]
   * - ``rt_valid``
     - in
     - 8
     - Retirement valid, one bit per port
   * - ``rt_handle``
     - in
     - 64
     - Retired handle, port *i* in bits [8i+7:8i]
   * - ``tl_tx_valid``
     - out
     - 1
     - Descriptor to the transaction layer valid
   * - ``tl_tx_ready``
     - in
     - 1
     - The transaction layer accepts a posted descriptor (invalidation completion)
   * - ``tl_tx_np_ready``
     - in
     - 1
     - The transaction layer accepts a non-posted descriptor (translation request)
   * - ``tl_tx_data``
     - out
     - 128
     - Descriptor to the transaction layer
   * - ``tl_rx_valid``
     - in
     - 1
     - Descriptor from the transaction layer valid
   * - ``tl_rx_ready``
     - out
     - 1
     - The block accepts a descriptor from the transaction layer
   * - ``tl_rx_data``
     - in
     - 256
     - Descriptor from the transaction layer
   * - ``hsel`` ... ``hresp``
     - 
     - 
     - AHB-Lite slave, 32-bit data, ``hclk`` domain
   * - ``irq``
     - out
     - 1
     - Interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - Scan chains; see the plan

Lookup ports
------------

A request transfers on port *i* at a rising edge of ``clk`` where
``lk_req_valid[i]`` and ``lk_req_ready[i]`` are both high. The engine holds
the request and its data until it transfers. ``lk_req_ready`` is low
throughout a core reset and may fall at any time.

.. list-table:: Lookup request, 76 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 75:56
     - ``pasid``
     - Process address space ID
   * - 55:4
     - ``page``
     - Untranslated page number, address bits 63:12
   * - 3
     - ``write``
     - 1 for a write access, 0 for a read
   * - 2:0
     - ``tag``
     - Engine's request tag, returned in the response

Each accepted request gets exactly one response on the same port, unless a
core reset intervenes. ``lk_rsp_valid[i]`` is high for one cycle per response,
and there is no back-pressure. Responses on one port may return in any order.
The tag is returned unchanged, and the engine must not reuse a tag on a port
until its response has arrived.

.. list-table:: Lookup response, 64 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``tag``
     - Tag of the request
   * - 60
     - ``fault``
     - 1: no translation is given, and the access must not use one
   * - 59:52
     - ``handle``
     - Access handle, 0 to 55, to be retired once. It is 0 with a fault,
       and because handle 0 is also a real handle, only ``fault`` marks a
       fault
   * - 51:0
     - ``ppn``
     - Translated page number, address bits 63:12; 0 with a fault

A lookup is answered with a fault when any of the following holds:

* ``CTRL.ENABLE`` is 0 when the request reaches the context match.
* Its PASID matches no valid context.
* Its context's flush has begun and the lookup has not yet entered its
  slice's pipeline when the flush reaches that slice. A lookup that has left
  the crossbar when the flush begins may still be translated.
* It waits on a miss entry that a flush of its context has reached (see
  Translation completions).
* The translation obtained for it has R = 0 for a read, W = 0 for a write,
  or U = 1.
* The translation request for it completed without success.

A lookup that hits in the cache returns in at most 9 cycles from the edge
that accepts the request, when no other lookup contends for its slice, its
response port or its handle lane. In the A stepping a write that finds a
cached translation without write permission is answered with a fault. The B
stepping fetches a writable translation for it instead, as described under
B stepping.

Capacity and replacement
------------------------

Translations are cached in four slices of 256 sets of four ways. The
translation of page *p* in context *c* can only be held in slice
*h*\ (*c*, *p*), set *p*\ [7:0], where *h* folds *x* = {1'b0, *c*, *p*}
(58 bits) to 2 bits as the XOR over *k* from 0 to 28 of *x*\ [2k+1:2k].

A fill writes the way that already holds the same context and page, else the
lowest-numbered invalid way, else the pseudo-LRU victim. Each set has three
pseudo-LRU bits *b0*, *b1* and *b2*, all 0 after reset. A hit or a fill of way
0 or 1 sets *b0* to 1 and *b1* to 1 for way 0 and 0 for way 1. A hit or a fill
of way 2 or 3 sets *b0* to 0 and *b2* to 1 for way 2 and 0 for way 3. The
victim is way 3 when *b0* and *b2* are 1, way 2 when *b0* is 1 and *b2* is 0,
way 1 when *b0* is 0 and *b1* is 1, and way 0 otherwise. An invalidation
clears ways and leaves the bits alone. When an invalidation reaches a miss
entry while its request is outstanding, the completion writes no way, so the
set keeps all four of its pages, and the entry sends its request again. When
it reaches the entry after the completion has arrived and before the fill's
write pass, the fill writes its way but leaves it invalid, and a page that the
way held is lost.

Lookup rate
-----------

A slice takes up to one lookup per cycle. Because any lookup it takes may
miss, the slice keeps a miss entry free for every lookup that it has
neither queued for an answer nor parked. Such a lookup is counted from the
cycle in which the slice accepts it until the cycle in which it is queued or
parked, five cycles in all, and the slice takes a lookup only while the counted lookups
and the miss entries in use stay within the 16 miss entries. A miss entry is
in use from the miss until the last lookup waiting on it has been answered.
With *m* entries in use, a slice therefore takes at most 16 - *m* lookups in
any five cycles, even when every lookup hits.

.. list-table:: Lookups taken by one slice when every lookup hits
   :header-rows: 1

   * - Miss entries in use
     - Lookups per 1,000 cycles
   * - 0 to 11
     - 1,000
   * - 12
     - 800
   * - 13
     - 600
   * - 14
     - 400
   * - 15
     - 200
   * - 16
     - 0, until an entry is freed

The park buffer follows the same rule with its 64 places, so it limits the
rate only while more than 59 lookups wait on misses in one slice.

Retirement ports
----------------

Every response without a fault carries a handle. The engine retires the handle
exactly once, by a one-cycle ``rt_valid[i]`` with the handle on
``rt_handle[8i+7:8i]``. Any port may retire any handle. The retirement marks
the end of the access that used the translation:

* a read is retired when its last completion has been received;
* a write is retired when the transaction layer has accepted it, and the
  transaction layer keeps that write ahead of any later invalidation
  completion on the link.

A handle that is retired without being allocated, or retired twice, is
ignored and sets ``STATUS.UNKNOWN_RETIREMENT``. Retirements are ignored during
a core reset.

A response without a fault waits in its slice's output lane while that lane
has no free handle, and the responses behind it in the lane wait too, faults
included. A fault at the head of a lane needs no handle, and neither does a
fault decided before the crossbar (``CTRL.ENABLE``, no context, or a flush
that began while the lookup waited there).

Sustained rate
~~~~~~~~~~~~~~

The block has 56 handles (``TRACKER_ENTRIES``), and a translated access holds
one from its response until its retirement has reached the tracker. When an
engine retires each access *d* cycles after its response (``rt_valid`` high
*d* cycles after ``lk_rsp_valid``), a handle is out for *d* + 6 cycles. The
six cycles are the registers from the retirement pins through the free pool
and a lane's handle queue to the response register. The block therefore
sustains at most 56 / (*d* + 6) translated lookups per cycle, whatever the
cache hit rate, and never more than the slices' one lookup a cycle each.

.. list-table:: Sustained rate against retirement delay
   :header-rows: 1

   * - Retirement delay *d*
     - Bound (lookups per 1,000 cycles)
     - Measured
   * - 8 cycles (writes, accepted by the transaction layer)
     - 4,000, which is also the slices' limit
     - 3,738, run ``workload`` with ``+retire_delay=7``
   * - 1,000 cycles (reads, retired on their last completion after a host
       round trip)
     - 55.7
     - 56, run ``long_retire`` with ``+retire_delay=999``

Read traffic is therefore limited by the host's round trip and not by the
cache, and its rate rises only with ``TRACKER_ENTRIES``.

Transaction layer, block to link
--------------------------------

The ``tl_tx`` bus carries descriptors, and the transaction layer builds the
TLP header and PASID prefix. A descriptor of either kind transfers at an edge
where ``tl_tx_valid`` is high and the ready of its kind is high:
``tl_tx_np_ready`` for a translation request, ``tl_tx_ready`` for an
invalidation completion. A descriptor that does not transfer may be replaced
by another in the next cycle, so an invalidation completion is never held
behind a translation request that the link cannot take. The block samples
both readies in flip-flops at the pins and learns a cycle later whether a
descriptor was taken, so it never offers the same descriptor in two
consecutive cycles, and ``tl_tx_valid`` may fall after a descriptor that was
not taken. The transaction layer must keep ``tl_tx_ready`` for posted
descriptors independent of its non-posted credits.

.. list-table:: Translation request, ``tl_tx_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - ``kind``
     - 2'b01
   * - 125:120
     - ``tag``
     - Miss tag: slice in 125:124, miss entry in 123:120
   * - 119:100
     - ``pasid``
     - PASID of the context that missed
   * - 99:48
     - ``page``
     - Untranslated page number
   * - 47
     - ``no_write``
     - 1: read permission is enough
   * - 46:0
     -
     - 0

.. list-table:: Invalidation completion, ``tl_tx_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - ``kind``
     - 2'b10
   * - 125:110
     - ``requester_id``
     - Requester ID from the invalidation request
   * - 109:78
     - ``itag_vector``
     - One bit set, at the ITag of the request
   * - 77:0
     -
     - 0

At most one translation request is outstanding for each miss tag. A request
is outstanding from the cycle the request formatter takes it from its slice,
which can be a few cycles before it reaches ``tl_tx``, until its completion
arrives. The
transaction layer answers each request with one translation completion
carrying the same tag.

Transaction layer, link to block
--------------------------------

A descriptor transfers at an edge where ``tl_rx_valid`` and ``tl_rx_ready``
are both high. ``tl_rx_ready`` is low during a core reset. Out of reset it is
high, except that each invalidation request lowers it for one cycle within
six cycles after the request transfers, while the request's PASID is
matched at the head of the block's two-entry input buffer. It does not fall
because the invalidation queue is full, and translation completions are
always accepted, including while 32 invalidation requests wait behind a
context flush.

The block holds an invalidation request at the head of its input buffer only
when the queue has no room for it, and ``tl_rx_ready`` then stays low until
the tracker takes the queue's oldest entry. The queue holds 32 requests, one
for each ITag, so a requester that keeps to 32 outstanding requests never
causes this. A 33rd outstanding request would hold every descriptor behind
it, translation completions included.

.. list-table:: Translation completion, ``tl_rx_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:254
     - ``kind``
     - 2'b01
   * - 253:248
     - ``tag``
     - Miss tag of the request
   * - 247
     - ``success``
     - 1: translated; 0: the request failed (unsupported request or abort)
   * - 246:195
     - ``ppn``
     - Translated page number
   * - 194
     - ``r``
     - Read permitted
   * - 193
     - ``w``
     - Write permitted
   * - 192
     - ``u``
     - Untranslated access only
   * - 191:0
     -
     - Ignored

.. list-table:: Invalidation request, ``tl_rx_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:254
     - ``kind``
     - 2'b10
   * - 253:238
     - ``requester_id``
     - Requester ID, returned in the completion
   * - 237:233
     - ``itag``
     - Invalidation tag, 0 to 31
   * - 232
     - ``pasid_present``
     - 1: the invalidation covers one PASID
   * - 231:212
     - ``pasid``
     - PASID, when present
   * - 211
     - ``global``
     - 1: covers every context
   * - 210:159
     - ``page``
     - First page of the range
   * - 158:153
     - ``size``
     - The range is 2\ :sup:`size` pages, aligned; 52 or more covers every page
   * - 152:0
     -
     - Ignored

A page *p* lies in the range when ``p >> size`` equals ``page >> size``. A
descriptor of kind 2'b00 or 2'b11 is dropped and sets
``STATUS.BAD_DESCRIPTOR``.

Translation completions
~~~~~~~~~~~~~~~~~~~~~~~

A completion whose tag names a miss entry with no request outstanding is
dropped and sets ``STATUS.UNKNOWN_COMPLETION``. A completion without success
answers every lookup waiting on the entry with a fault, caches nothing and
sets ``STATUS.FAILED_TRANSLATION``. A lookup that merges into the entry
after such a completion, while the entry is still answering, gets a fault
too. A successful completion is cached, unless an invalidation of its page
reached the entry while the request was outstanding. The entry then sends
its request again, with the lookups still waiting. While ``tl_tx_np_ready``
holds a translation request back, whether an invalidation of its page causes
one request or two is free. Lookups waiting on a successful completion are
answered from it, each against its own access type.

Once a flush has reached a miss entry of the flushed context, the entry
caches nothing and sends no request again. It answers the lookups waiting on it
with a fault and frees itself after its completion arrives, or at once if the
slice has not yet offered the request to the request formatter, which then
never sends it. Whether a request that has not reached ``tl_tx`` when the
flush reaches its entry is still sent is free.

Invalidation requests
~~~~~~~~~~~~~~~~~~~~~

The PASID of an invalidation request is matched against every context that
is valid or whose flush is still busy. A request without a PASID, with
``global`` set, or whose PASID matches more than one such context covers every
context. A request whose PASID matches none completes without waiting for
anything, in queue order. Every other request completes only when:

* no translation that it covers is left in the cache, in a miss entry that
  could still fill, or in a lookup that could still hit; and
* every access that was answered from a covered translation before that point
  has retired.

Completions may leave in a different order from their requests. Up to 32
requests may be outstanding, one for each ITag. The requester must not reuse
an ITag until its completion has been sent. When a completion is sent is
given under Invalidation timing.

Invalidation timing
~~~~~~~~~~~~~~~~~~~

The block takes invalidation requests in the order it accepts them and runs
context flushes between them, one at a time. When both wait they take turns,
so at most one flush runs between two requests. Each request or
flush is broadcast to the four slices. An invalidation of one page
(``size`` = 0) probes set ``page[7:0]`` in each slice, whether it covers one
context or every context. Every other invalidation, and every flush, walks
the 256 sets of each slice, and yields every other cycle of the walk to
waiting lookups, fills and replays. Each slice acknowledges after its last
probe, behind the responses of the lookups that entered its pipeline before
that probe.

When the fourth slice has acknowledged, the request is compared with every
access that holds a handle. An access matches when its context number is the
request's, or the request covers every context, and its page bits 15:0 agree
with the request's page above the range size. The completion waits until
every matching access has retired. Because only the context number and page
bits 15:0 are compared, a request can also wait for an access of another
page of its context. A request of 2\ :sup:`16` pages or more waits for every
access of its context. A request whose PASID matches no context is neither
broadcast nor compared.

The completion is sent at the later of two times, with ``tl_tx_ready`` high
and nothing else chosen for ``tl_tx`` ahead of it. With ``a`` the edge that
accepts the request and ``r`` the edge at which the pins sample the last
matching retirement on ``rt_valid``, the descriptor transfers at:

* edge ``r`` + 9, and
* edge ``a`` + 21 for one page, ``a`` + 276 for a walk, or ``a`` + 9 for a
  request whose PASID matches no context, with idle slices and nothing ahead.

.. list-table:: From a retirement to the completion
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - ``r``
     - Retirement register at the top's pins
   * - ``r`` + 1
     - Retirement register at the tracker's inputs
   * - ``r`` + 2
     - The handle's bit clears in every drain vector
   * - ``r`` + 3
     - Empty flag of the drain vector
   * - ``r`` + 4
     - Round-robin grant among the ITags whose vectors are empty
   * - ``r`` + 5
     - Tracker's completion register
   * - ``r`` + 6
     - Request formatter's completion buffer
   * - ``r`` + 7
     - Choice among the descriptors waiting for ``tl_tx``
   * - ``r`` + 8
     - ``tl_tx`` output register
   * - ``r`` + 9
     - Transfer

A compare with nothing to wait for reaches the transfer 7 edges later,
through the stages from ``r`` + 3 on. Work ahead of a request delays its
broadcast by its own duration.

.. list-table:: Delay added by what is ahead
   :header-rows: 1
   :widths: 50 50

   * - Ahead of the request
     - Delay (cycles)
   * - Invalidation of one page
     - 11
   * - Walk (range, every page of every context, or flush), idle slices
     - 266
   * - Walk while lookups wait in the slices
     - up to 2 x 256 + 10
   * - Request whose PASID matches no context
     - 2
   * - A flush whose context has translation requests outstanding
     - its acknowledge also waits until 40 cycles, plus one for each lookup
       waiting on them, after the last of their completions has been
       accepted
   * - Lookup responses queued in a slice's output lane
     - one or more for each, depending on their ports
   * - Another invalidation completion on ``tl_tx``
     - 5
   * - A completion offered when ``tl_tx_ready`` is low
     - 3, before it is offered again
   * - A translation request chosen for ``tl_tx``
     - 1

An invalidation of one page therefore completes within 64 cycles of the edge
that accepts its descriptor when it has no access to wait for and no request
or flush is ahead of it. A flush counts as a request ahead. With a flush
ahead, the 64 cycles start when the flush's acknowledge arrives. With idle
slices that is at most 266 cycles after the end of the ``CONTEXT`` write's
AHB-Lite transfer (522 while lookups wait in the slices), or 40 cycles plus
one for each waiting lookup after the last completion of the context's
outstanding translation requests has been accepted, whichever is later. The
flush's wait for the accesses of its context does not delay the requests
behind it.

Registers
---------

The registers are reached through the AHB-Lite slave. Every transfer is a
32-bit word at a word-aligned address, and other sizes act as words. The slave
decodes ``haddr[11:2]``, so the 4 KiB map repeats through the slave's address
space. Every
transfer is held with ``hreadyout`` low while it crosses to the core domain
and back, which takes a few ``hclk`` and ``clk`` cycles. ``hreadyout`` is high
while the slave is idle, and from the first ``hclk`` edge of a fabric reset. Addresses outside the
map read 0 and ignore writes. Bits marked reserved read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4154_4301 (A), 0x4154_4302 (B)
     - [31:8] block identity, [7:0] stepping
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: lookups are translated; when 0 every lookup faults
   * - 0x008
     - ``STATUS``
     - W1C
     - 0
     - Sticky error flags, listed below
   * - 0x00C
     - ``IRQ_MASK``
     - RW
     - 0
     - 1 enables the ``STATUS`` bit of the same place onto ``irq``
   * - 0x010
     - ``FLUSH_BUSY``
     - RO
     - 0
     - [c] context *c* is being flushed
   * - 0x020
     - ``LOOKUPS``
     - RO
     - 0
     - Lookups accepted, modulo 2\ :sup:`32`
   * - 0x024
     - ``FAULTS``
     - RO
     - 0
     - Fault responses, modulo 2\ :sup:`32`
   * - 0x028
     - ``MISSES``
     - RO
     - 0
     - Translation requests sent, modulo 2\ :sup:`32`
   * - 0x02C
     - ``INVALIDATIONS``
     - RO
     - 0
     - Invalidation completions sent, modulo 2\ :sup:`32`
   * - 0x100 + 4c
     - ``CONTEXT[c]``
     - RW
     - 0
     - [31] ``VALID``, [19:0] ``PASID``, for *c* from 0 to 31

.. list-table:: ``STATUS`` and ``IRQ_MASK`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``UNKNOWN_COMPLETION``
     - A translation completion names a miss entry with no request outstanding
   * - 1
     - ``UNKNOWN_RETIREMENT``
     - A retirement names a handle that is not allocated
   * - 2
     - ``FAILED_TRANSLATION``
     - A translation completion arrives without success
   * - 3
     - ``CONTEXT_WRITE_REFUSED``
     - A ``CONTEXT`` write arrives while that context's flush is busy
   * - 4
     - ``NO_CONTEXT_INVALIDATION``
     - B stepping only: an invalidation request names a PASID that has no
       context. Reserved in the A stepping (see B stepping)
   * - 5
     - ``BAD_DESCRIPTOR``
     - A ``tl_rx`` descriptor of an unknown kind arrives

An event of bit 0, 1, 2 or 5 sets its ``STATUS`` bit within eight ``clk``
cycles of the edge at which the pins sample the descriptor or retirement. A
refused ``CONTEXT`` write sets bit 3 before its transfer ends.

``irq`` is high while any ``STATUS`` bit and its ``IRQ_MASK`` bit are both
set. It follows a change of either register within two ``clk`` cycles. When
an event sets a ``STATUS`` bit in the same cycle as a write clears it, the bit
stays set.

Contexts
~~~~~~~~

The context table maps a PASID to one of 32 context numbers, which tag every
cached translation. A lookup uses the lowest valid context whose PASID matches.
Software should not give one PASID to two valid contexts.

A ``CONTEXT[c]`` write acts on the entry as follows.

.. list-table::
   :header-rows: 1

   * - Entry before
     - Write
     - Result
   * - ``FLUSH_BUSY[c]`` = 1
     - any
     - Dropped; ``STATUS.CONTEXT_WRITE_REFUSED`` is set
   * - invalid
     - any
     - The entry takes the written PASID and ``VALID``
   * - valid
     - same PASID, ``VALID`` = 1
     - No change
   * - valid
     - other PASID, or ``VALID`` = 0
     - ``VALID`` clears and a flush of *c* starts; the entry keeps its old PASID
       and the written PASID is dropped

A flush removes every translation of the context from the cache and the miss
entries, answers with a fault every lookup of the context that has not yet
reached a slice or reaches one after the flush, and waits for every access
answered from the context's translations to retire. ``FLUSH_BUSY[c]`` reads 1
from the write's cycle until then. Software then writes the new PASID with
``VALID`` = 1. While the flush is busy, the entry's old PASID still matches
invalidation requests, so that their completions wait for the same accesses.
Flushes run one at a time, and send no completion on the link.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports look up one page of one context
     - The order between them is free, and two lookups accepted at the same
       edge reach the slice in either order. Each gets its own response. If
       the page is not cached, the second lookup merges into the first one's
       miss entry from the cycle after the first takes it, whether or not its
       request has left the slice. A read merges into any such entry, and a
       write only into one that asked for write permission. Otherwise a
       second request is sent.
   * - Two completions for one page (a read request and a write request)
     - Both fill the same way, in either order. The entry keeps the OR of
       their R bits and the OR of their W bits, and takes ``ppn`` and U from
       the completion that fills last. A later write hits.
   * - A fill against an invalidation probe of the same page
     - If the probe reaches the slice before the fill's write pass, the fill
       is stale: nothing is cached and the request is sent again. Otherwise the
       probe clears the filled entry. Either way the invalidation does not
       complete while the old translation can be used.
   * - A lookup in the cycles around a fill of its set
     - It sees the set either wholly before or wholly after the fill.
   * - A retirement in the cycle of an invalidation's compare
     - The retired access is not waited for.
   * - A handle allocated in the cycle of an invalidation's compare
     - It is compared too, and waited for if it matches.
   * - A ``CONTEXT`` write against a lookup of that context
     - A lookup accepted after the write's cycle sees the new table. One
       already matched is translated before the flush or answered with a fault.
   * - Two invalidations of one page
     - Each completes by its own rule, in any order.
   * - A register access against either reset
     - See Resets.

Resets
------

The core reset (``rst_n``) is asserted asynchronously and released
synchronously inside the block, after a two-flop synchronizer on ``clk``. The
fabric reset (``hresetn``) may be asserted asynchronously and must be released
synchronously to ``hclk``, as AHB-Lite requires, with the input timing of the
other AHB-Lite inputs. It resets the slave directly, so the slave serves a
transfer whose address phase is sampled at the first ``hclk`` edge after
``hresetn`` rises. Hold ``rst_n`` low for at least
four cycles of ``clk`` and four of ``hclk``, and ``hresetn`` low for at least
four cycles of ``hclk``, with both clocks running. A shorter core reset can
pass unseen by the AHB-Lite slave, and a register transfer in flight then
never ends.

A core reset alone clears the cache, the miss entries, the park buffer, the
tracker, the invalidation queue, the context table, the registers and the
counters. Lookups and retirements in flight are dropped without responses.
``lk_req_ready`` and ``tl_rx_ready`` are low and ``tl_tx_valid``,
``lk_rsp_valid`` and ``irq`` are 0 from at most three ``clk`` edges after
``rst_n`` falls until the synchronized reset is released. The DMA engines
and the transaction layer are reset with ``rst_n``: they forget their
handles and discard completions of requests issued before the reset.

A fabric reset alone resets the AHB-Lite slave only. A register access that
has already crossed to the core domain completes there, and its reply is
discarded. While the core domain is in reset, the slave answers every
transfer with a two-cycle ERROR response and no register changes. A transfer
whose address phase came before a core reset is answered with ERROR or OKAY.
It is answered with OKAY only if the core domain served it before the reset,
and a read then returns the value from before the reset.

The first lookup, retirement or descriptor in the cycle after the core
domain leaves reset (the first cycle with ``lk_req_ready`` high) is handled
normally, and so is a register access whose address phase is sampled at the
first ``hclk`` edge after ``hresetn`` rises.
The slave sees the core domain leave reset two ``clk`` and two or three
``hclk`` cycles after the core does, and answers ERROR until then.

B stepping
----------

The B stepping is a metal-only respin of the A stepping with two changes. A
write that finds a read-only translation in the cache fetches a writable one
before it faults, and an invalidation request whose PASID has no context sets
a status bit that can raise ``irq``. Everything else in this document holds
for both steppings. Software tells them apart by ``ID[7:0]``, which reads
0x01 in the A stepping and 0x02 in the B stepping.

Write to a read-only translation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write lookup that hits a cached translation with W = 0 is handled as a
miss, unless it is a replay (see below) or is already answered with a fault by
an earlier rule of the fault list (``CTRL.ENABLE``, no context, or a flush).
The R and U bits of the entry play no part in this choice. The lookup then
follows the rules of any write miss:

* It merges into a miss entry of the same context and page that asked for
  write permission, or else takes a free entry, which sends a translation
  request with ``no_write`` = 0. ``MISSES`` counts the request.
* The cached entry stays valid while the request is outstanding, and reads of
  the page keep hitting it. The write updates the pseudo-LRU bits as a hit of
  that way.
* The completion fills the way that holds the page. The filled entry is
  given in the table below. If the entry was evicted or invalidated in the
  meantime, the fill chooses its way by the usual rules and writes the
  completion as it came.
* The parked write then replays. A replay is checked against the entry as it
  then stands, and never becomes a miss for want of write permission. With
  W = 1 and U = 0 the write gets a translation with the filled ``ppn``, and
  with W = 0 or U = 1 it is answered with a fault.

.. list-table:: Entry written by a fill into a valid way of the same context and page
   :header-rows: 1

   * - Field
     - Value
   * - ``ppn``
     - From the completion
   * - R
     - OR of the completion's R and the cached R
   * - W
     - OR of the completion's W and the cached W
   * - U
     - From the completion

The cached R is kept even when the completion brings another ``ppn``. If
the host remaps a read-only page to a page that it grants with R = 0 and
W = 1, reads of the page are answered with the new ``ppn`` and no fault
from the fill until the invalidation that the host sends for the remap
reaches the slice. That invalidation clears the way, or makes the fill
stale if it comes first, so the window never outlasts it. A host that needs
reads refused at once must invalidate the page before it answers a request
with the new translation.

The replay finds its own fill only if nothing removed it in between. When
the write's fill is evicted or invalidated before the replay, and a read
request of the same page then fills it read-only, the replay finds that
read-only entry and the write is answered with a fault, even though its own
completion granted W = 1. This can happen only while the slice's responses
wait for output room, because a replay is otherwise taken ahead of every
lookup. A new write lookup of the page then sends a request of its own.

A host that answers a write request with W = 0 gets one request for each
such write lookup, plus one for each re-send that an eviction or an
invalidation causes, and none when the write merges into another write's
request. The write then faults. It cannot make a lookup loop. A later write
lookup of the page hits the read-only entry again and sends one more
request. A replay that misses, because its entry was evicted or invalidated
between the fill and the replay, sends its request again as in the A
stepping, so every request that is sent again is caused by an eviction or
an invalidation.

A completion without success answers the parked write with a fault and sets
``STATUS.FAILED_TRANSLATION``. The read-only entry stays cached.

If an invalidation that covers the page reaches the slice after the write's
request has left the slice (taken by the request formatter) and before its
fill is written, the completion is not cached and the request is sent
again, with the write still parked. If the invalidation reaches the slice
while the request still waits there to leave, the request leaves after the
invalidation, so its completion is cached and no second request is sent.
The write then sees the translation that the host returns after the invalidation. If
the invalidation clears the read-only entry before the write reaches the
slice, the write is an ordinary miss. In every case the write is never
answered from a translation that the invalidation removed, and the
invalidation waits for the write only if the write was answered before the
invalidation's compare, like any other access.

A write lookup that takes this path is answered as a miss, with no latency
bound. A fault reached this way counts in ``FAULTS`` once, like any other.

Invalidation without a context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.NO_CONTEXT_INVALIDATION`` (bit 4) is set by every invalidation request
that completes by the rule for a PASID that matches no context, that is, a
request with ``pasid_present`` = 1 and ``global`` = 0 whose PASID matches no
context that is valid or whose flush is busy. A request that covers every
context never sets it. The bit is set before the request's completion
transfers on ``tl_tx``, and it is set exactly for the requests that complete
by that rule, even when a ``CONTEXT`` write of the same PASID arrives in the
same cycles. The request still completes as in the A stepping.

The bit is sticky and cleared by writing 1 to it. ``IRQ_MASK[4]`` enables it
onto ``irq`` like the other mask bits. A core reset clears both, and a fabric
reset leaves them unchanged.

.. list-table:: Reserved bits of the A stepping used by the B stepping
   :header-rows: 1

   * - Register
     - Bit
     - A stepping
     - B stepping
   * - ``ID``
     - 7:0
     - 0x01
     - 0x02
   * - ``STATUS``
     - 4
     - Reads 0, writes ignored
     - ``NO_CONTEXT_INVALIDATION``, W1C, reset 0
   * - ``IRQ_MASK``
     - 4
     - Reads 0, writes ignored, never raises ``irq``
     - RW, reset 0

Software written for the B stepping can run on the A stepping. It reads 0 in
both bits 4, so it sees no invalidation without a context, and a write to
``IRQ_MASK[4]`` has no effect.

Outcomes of the B stepping where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A write and a read of one read-only page
     - The read hits the cached entry. The write sends a request with
       ``no_write`` = 0 and waits for it. The order between the two
       responses is free.
   * - Two writes of one read-only page
     - The second merges into the first's request if the first has taken a
       miss entry by the time the second searches the table, otherwise it
       sends a second request. Each write is answered from the fill that it
       waits on, by the replay rule.
   * - A write of a read-only page and a read miss of the same page, after
       the entry was evicted
     - The read merges into the write's request, because a read merges into
       any entry, and is answered from its fill.
   * - A write of a read-only page against an invalidation of the page
     - If the probe reaches the slice after the write's request has left the
       slice and before its fill is written, the fill is stale, nothing is
       cached and the request is sent again. If the probe comes while the
       request still waits in the slice, the fill is cached and one request
       is sent. While ``tl_tx_np_ready`` holds the request back, whether one
       request or two are sent is free. If the probe comes after the fill,
       it clears the filled entry, and the replay either comes first and is
       answered from the fill, or comes after and sends its request again.
       The invalidation waits for the write only if the write was answered
       before its compare.
   * - A parked write whose fill is removed, and whose page is then filled
       read-only by a read request, before the write replays
     - The replay finds the read-only entry and the write is answered with a
       fault, although its own completion granted W = 1. No further request
       is sent for it.
   * - The upgrade's completion brings another ``ppn`` with R = 0 and W = 1
     - The entry takes the new ``ppn`` with R = 1 and W = 1. Reads are
       answered with the new ``ppn`` until the host's invalidation of the
       page reaches the slice.
   * - The host answers a write request with W = 0 again
     - The replayed write faults. No further request is sent for it.
   * - An invalidation without a context against a ``CONTEXT`` write of its
       PASID
     - The order is free. ``STATUS.NO_CONTEXT_INVALIDATION`` is set exactly
       when the request completes without waiting.
   * - The event of ``NO_CONTEXT_INVALIDATION`` against a write that clears
       it
     - The bit stays set, as for every ``STATUS`` bit.
