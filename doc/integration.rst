Integration notes
=================

These notes are for the chip team that places ``atc_top`` beside the
endpoint's transaction layer and the DMA engines. The ports, descriptors and
registers are specified in the interface specification. This document gives
what the surrounding logic must provide and what you receive.

Hand-off views
--------------

``make handoff`` builds every level to GDS and writes its views. Each level's
folder under ``build/`` then holds the items below.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``build/LEVEL/atc_LEVEL.gds``
   * - Abstract
     - ``build/LEVEL/views/atc_LEVEL.lef``
   * - Timing views, one per corner (SS, TT, FF)
     - ``build/LEVEL/views/atc_LEVEL.CORNER.lib``
   * - Netlist
     - ``build/LEVEL/views/atc_LEVEL.v``
   * - Parasitics, one per corner
     - ``build/LEVEL/views/atc_LEVEL.CORNER.spef``
   * - Constraints
     - ``build/LEVEL/views/atc_LEVEL.sdc``, and ``constraints/`` for each mode

Each timing view was written in a session with only its own corner loaded,
from constraints without a driving cell on the clock, so that a fast view
carries fast clock-to-output delays.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and is also the transaction layer's clock. ``hclk``
runs at up to 500 MHz and is asynchronous to ``clk``. In scan shift both run
at 100 MHz with ``scan_en`` high. Hold ``rst_n`` low for at least four
cycles of ``clk`` and four of ``hclk``, and ``hresetn`` low for at least four
cycles of ``hclk``, with both clocks running. ``hclk`` may stop between
register transfers, outside a reset, because the core domain and ``irq`` do
not need it.

The insertion delay from ``clk`` to every flop and memory, partitions
included, is at most 600 ps, and the port budgets count from the mean clock
arrival at the registers next to the pins. The DMA engines and the
transaction layer are built to match that arrival.

``rst_n`` is the function's reset. The transaction layer and the DMA engines
must be reset with it: after a core reset the engines forget their handles
and the transaction layer discards completions of requests issued before it.
``hresetn`` resets only the AHB-Lite slave, which takes it from the pin
without a synchronizer. Release it synchronously to ``hclk`` with the input
timing of the other AHB-Lite inputs, so that the slave can serve a transfer
at the first edge after it rises.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay (from the mean clock arrival)
   * - ``lk_*``, ``rt_*``
     - 400 ps
   * - ``tl_*``
     - 550 ps
   * - AHB-Lite and ``hresetn`` (``hclk``)
     - 1.0 ns
   * - ``irq``, ``scan_*``
     - 40% of the period

Every port is driven or sampled by a flip-flop next to its pin. The timing
views assume a ``BUFx2_ASAP7_75t_R`` driving each input and 4 fF on each
output.

Crosstalk
---------

Timing sign-off includes no crosstalk analysis. Each corner is timed on
extracted wires with their coupling capacitance taken as capacitance to
ground, and no coupling delay or noise glitch is computed. The router's own
crosstalk repair, which sharpens the edges of nets that run over or beside
hardened blocks, is off at the top, because no limit asks for it and it took
9,154 buffers in release 1.0. The partitions leave it at its default, and
their routing logs report no such repair.

If your chip flow runs a noise analysis, start with the top's long nets over
and beside the partitions. ``make top-nets`` lists them from the routed top,
with each net's routed length, its part within 5 um of a partition and over
one, and its worst transition at the slow corner against the library limit.
The longest in the 1.3 top (layout of commit 0e16f0c) are these:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Wire (um)
     - Beside or over a partition (um)
     - Over a partition (um)
     - Worst transition at SS (ps)
     - Limit (ps)
   * - ``net16360`` (``load_slew16368``)
     - 206.8
     - 111.4
     - 95.0
     - 113.4
     - 320
   * - ``net16201`` (``load_slew16209``)
     - 191.3
     - 71.4
     - 0.0
     - 198.0
     - 320
   * - ``_07932_`` (``u_tracker/rt_unknown``)
     - 185.5
     - 142.0
     - 108.8
     - 159.4
     - 320
   * - ``net16337`` (``load_slew16345``)
     - 181.4
     - 132.4
     - 108.0
     - 168.3
     - 320
   * - ``net15737`` (``load_slew15745``)
     - 181.0
     - 77.6
     - 0.0
     - 154.7
     - 320

In all, 7,508 top nets with 118,599 um of wire run over or within 5 um of a
partition. The least transition margin among them is 46.3 ps, 14.5% of the
limit, at a retirement port register. The 182 nets that end only at output
ports have no library limit there.

What the transaction layer must do
----------------------------------

* Keep ``tl_tx_ready`` (posted descriptors: invalidation completions)
  independent of its non-posted credits, which ``tl_tx_np_ready`` reflects,
  so that an invalidation completion can always pass a blocked translation
  request.
* Answer every translation request with exactly one completion, carrying the
  request's tag.
* Never hold a translation completion until an invalidation completes. The
  block completes a context flush, and every invalidation queued behind it,
  only after the flushed context's outstanding translation requests have
  completed, so such a host deadlocks. The protocol model shows this case.
* Keep at most 32 invalidation requests outstanding, one for each ITag. The
  block then accepts every descriptor on ``tl_rx`` within a cycle or two,
  translation completions included. A 33rd outstanding request would hold
  ``tl_rx`` until the tracker takes an entry from its queue, which never
  happens while a flush ahead waits for a translation completion behind it.
* Keep a write ahead of any later invalidation completion on the link once it
  has accepted the write, because the DMA engine retires the write's handle at
  that point.

What the DMA engines must do
----------------------------

* Retire every handle of a successful response exactly once: a read when its
  last completion has been received, a write when the transaction layer has
  accepted it.
* Use at most eight outstanding tags per port.
* Keep retiring handles. The tracker holds 56 handles, twelve of them parked
  in the response lanes, so accesses that never retire eventually stop every
  successful lookup.

Software
--------

After reset, write each ``CONTEXT`` entry with its PASID and ``VALID``, then
set ``CTRL.ENABLE``. To move a context to another PASID, clear its ``VALID``
bit (or write the new PASID, which is dropped), wait until its
``FLUSH_BUSY`` bit reads 0, then write the new PASID with ``VALID``. Unmask
the ``STATUS`` bits that should raise ``irq`` in ``IRQ_MASK``.

Steppings
---------

Two steppings of the block ship. The A stepping is built from ``rtl/`` by
``make handoff``. The B stepping is a metal-only respin of the routed A
layouts: ``make handoff-b`` applies the two RTL patches of ``eco/`` to a copy
of the RTL, connects spare cells in the slice and the top from V1 up, and
writes the B layouts and views under ``build/eco/``. It starts from the A
databases in ``build/``, or from a copy named by ``ECO_A``. The tracker is the
same in both steppings. The B slice uses 18 spare gates and the B top 28
gates and 2 flops, within the 30 cells allowed for each change, and the B top
meets setup over the B slices at every corner (``runs/b-stepping-eco.rst``).

You pick a stepping by the set of views that you take. Both steppings have
the same ports, pin shapes, outline, blockages and supply connections (the
B stepping ECO run found the slice's and the top's LEF files identical to the
A stepping's), so one floorplan, pin assignment and power connection of the
chip serve both, and the port budgets above hold for both. The timing views,
parasitics, netlists and layouts differ, so the chip must be timed and
checked with the views of the stepping that it builds.

.. list-table::
   :header-rows: 1

   * - Item
     - A stepping
     - B stepping
   * - RTL for chip simulation
     - ``rtl/``
     - ``build/eco/rtl/`` (``make eco``)
   * - Layout and views
     - ``build/LEVEL/``
     - ``build/eco/LEVEL/``
   * - Sign-off configuration
     - ``signoff/atc_LEVEL.toml``
     - ``signoff/atc_LEVEL_b.toml`` (slice and top)
   * - ``ID``
     - 0x4154_4301
     - 0x4154_4302
   * - A write lookup that hits a read-only translation
     - Answered with a fault
     - Handled as a miss, which requests a writable translation
       (``no_write`` = 0) and answers from its fill
   * - ``STATUS[4]`` and ``IRQ_MASK[4]``
     - Reserved, read 0
     - ``NO_CONTEXT_INVALIDATION`` and its mask bit, which can raise ``irq``

The behaviour of each difference is specified in the interface
specification, section B stepping. Software tells the steppings apart by
``ID[7:0]``. A driver written for the B stepping also runs on the A
stepping, where it sees bit 4 of ``STATUS`` as 0. On the A stepping a write
that finds a read-only translation faults, so the host must invalidate a
page whenever it grants write permission to it.

Power and floorplan
-------------------

The top is about 429 by 203 um and is fed at bump sites on its M9 straps.
The lookup and retirement pins are on the south edge, the transaction-layer,
clock and scan pins on the north edge, and the AHB-Lite pins with ``hclk``,
``hresetn`` and ``irq`` on the west edge. Signals use M2 to M7. The static
drop inside the block, measured by sign-off from those bump sites, is 1.03% of
the supply in all in release 1.1 (slice 0.45%, tracker 0.41%, top 0.59%;
1.15% in release 1.0, with the top at 0.70%), within the 2% budget; the
README names the runs.
