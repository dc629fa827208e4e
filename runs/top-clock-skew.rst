Top clock skew and hold buffers
===============================

Runs: ``make handoff``, then ``make -f tools/checks.mk flat-timing``, which
measures the insertion delay from ``clk`` to every flop and memory clock pin of
the flat chip, partitions included, with the derates removed. The limits are
600 ps of latency and 100 ps of skew. Hold buffers are the cells that hold
repair names ``hold*``, each traced back through buffers to the start of its
path.

As built, the flat skew at the slow corner was 108.0 ps. The earliest sinks
were inside the slices and the latest were top flops:

.. code-block:: text

   fail   flat_skew_clk_SS                              108.0  at most 100.0 ps
   flat timing: clk reaches 36500 clock pins, earliest u_slice2/u_output.send_item[51]$_SDFFE_PP0P_/CLK,
                latest g_lane[0].u_lane.g_item[3].entry[8]$_DFF_P_/CLK

Three causes were found, each seen in the flat arrivals.

* The park memory's two clock pins hung on one copy of a ``BUFx4`` leaf buffer
  inside each slice, and arrived about 50 ps after the slice's registers. The
  slice's timing view therefore gave a latest internal delay (its
  ``max_clock_tree_path``) 50 ps beyond its registers, the top's tree builder
  lined the slice up by that figure, and the top's flops came out 40 ps behind
  the slices' registers. Each memory clock pin now gets a copy of its own.
* Of the top's 129 clock gates, 47 stood more than 30 um, and up to 127 um,
  from the middle of their registers, because placement keeps a gate beside
  its enable logic. Their gated branches started with long wires, and the
  latest flop of the chip sat behind such a gate, 123 um of wire away. The
  clock run now moves each of the top's gates to the middle of its registers
  before the tree is built.
* A step after the tree compares the middle of each partition's spread, as its
  view gives it, with the middle of the top's registers and puts ``BUFx2``
  delay buffers in front of the partition's clock pin while the gap exceeds one
  buffer. With the first two fixes in, it adds one buffer, at the tracker.

Tighter tree-builder settings were tried on the top first and judged at the
tree: a skew limit of 20 ps, sink clusters of 20 um or 12 sinks. None narrowed
the top's registers, which stayed 20 to 31 ps apart before routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flat skew SS (ps)
     - Latency SS (ps)
     - Top hold buffers
     - Top cells without fill
     - Flat setup WNS SS (ps)
   * - As built
     - 108.0
     - 433.9
     - 12,476
     - 61,003
     - 12.7
   * - Delay buffers at the partitions
     - 105.7
     - 478.4
     - 11,482
     - 60,495
     - 13.0
   * - And a buffer for each memory clock pin
     - 73.9
     - 433.2
     - 12,678
     - 60,930
     - 14.3
   * - And the top's gates beside their registers
     - 87.3
     - 442.0
     - 9,124
     - 58,149
     - 40.0

The last layout is the one handed off. It gives up 13 ps of skew against the
one before it, because the top's spare flops now lead the tree (366 ps against
373 ps for the earliest working flop) and the port buffers trail it (442 ps), but it needs 3,554 fewer hold buffers, and setup gains 26 ps. The
flat skew is 72.5 ps at TT and 65.4 ps at FF, and every flat setup and hold
figure passes in both modes at all three corners.

.. list-table::
   :header-rows: 1

   * - Hold buffers by start of path
     - As built
     - Handed off
   * - Top flops
     - 3,956
     - 3,336
   * - Top combinational logic
     - 2,915
     - 1,879
   * - Inputs ``lk_req_data``
     - 2,398
     - 2,607
   * - Inputs ``tl_rx_data``
     - 650
     - 338
   * - Other inputs
     - 159
     - 178
   * - Slice outputs
     - 2,234
     - 733
   * - Tracker outputs
     - 164
     - 53

The ``hclk`` skew rose from 8.6 to 23.6 ps, because the bridge's gates moved
too. Hold into the top's own flops from ``lk_req_data`` did not improve, and
the top's flops still spread over 50 ps after routing. The shift mode's clock
spread and the sign-off's clock checks were not run on this layout.
