Port budgets and timing exceptions
==================================

The slices and the tracker are hardened apart from the top, so each one is
timed against budgets at its own pins. The budgets follow from the pipeline of
a lookup in the design plan: every partition port is driven or captured by a
flip-flop on one side of the boundary, and the other side has the rest of the
cycle for its logic and the wire across the spine. This document derives the
input and output delays written in the partitions' constraints.

Figures used
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Period of ``clk``
     - 1000 ps
     - the specification's core clock
   * - Setup uncertainty
     - 30 ps
     - the specification's limit, applied at each level
   * - Launch share at a registered pin
     - 200 ps
     - clock to QN of a scan flop at the slow corner (about 110 ps with 5 fF
       of load, measured at placement), an output buffer and up to 40 um of
       wire
   * - Wire share across the top
     - 150 ps
     - a repeated wire of up to 150 um, the longest run from a slice's pin
       edge across the spine or from the tracker to a slice
   * - Capture share
     - 620 ps
     - what is left: 1000 - 30 - 200 - 150

The uncertainty is subtracted at both levels, so a flat analysis of the whole
design has 30 ps more margin on each boundary path than the two levels show
apart.

Registered boundaries
---------------------

A partition output comes straight from a flip-flop. The partition keeps the
launch share, so its output delay is 1000 - 200 = 800 ps, and its own path
from the clock to the pin must be at most 170 ps once the uncertainty is
taken off. The top has the other 770 ps for its wire and logic.

A partition input that a flip-flop in the top or in another partition drives
arrives after the launch share and the wire share, so its input delay is
350 ps. The partition then has 620 ps for its logic and the setup time of the
capturing flip-flop.

The crossbar inputs
-------------------

The lookup inputs of a slice (``lk_valid``, ``lk_ctx``, ``lk_page``,
``lk_write``, ``lk_tag``, ``lk_port``) were first planned as combinational
outputs of the top's arbiter and 8-to-4 multiplexer, with an input delay of
650 ps. Placed timing at the top then called for the crossbar output register
(stage X of the pipeline), so they now come straight from a flip-flop like
the other registered inputs. Their budget stays at 650 ps, which leaves the
top 650 ps for the wire from the X register across the spine and keeps the
slice's input logic down to the enable of its input queue.

Minimum delays
--------------

Every input and output has a minimum delay of 0 ps, as at the top's ports. A
path across a boundary therefore meets hold on each side alone, with no credit
for the other side's clock to output.

Budget table
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - Slice
     - ``lk_valid``, ``lk_ctx``, ``lk_page``, ``lk_write``, ``lk_tag``,
       ``lk_port``
     - 650 ps
     -
   * - Slice
     - ``rst_n``, ``rsp_credit``, ``treq_ready``, ``cpl_*``,
       ``inv_*``
     - 350 ps
     -
   * - Slice
     - ``lk_ready``, ``rsp_*`` outputs, ``treq_*`` outputs, ``miss_pending``
     -
     - 800 ps
   * - Tracker
     - ``rst_n``, ``iq_*`` inputs, ``flush_req``, ``lane_ack``, ``alloc_*``,
       ``rt_valid``, ``rt_handle``, ``icpl_ready``
     - 350 ps
     -
   * - Tracker
     - ``iq_ready``, ``flush_done``, ``flush_done_ctx``, ``inv_*``,
       ``hpush_*``, ``rt_unknown``, ``icpl_*`` outputs
     -
     - 800 ps
   * - Both
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 400 ps
     - 400 ps

In scan shift every port of a partition has 40% of the 10 ns shift period,
as at the top. All budgets count from the mean clock arrival at the
partition's registers, and every port is driven by a ``BUFx2_ASAP7_75t_R`` and
loaded with 4 fF. The timing views that the top reads are written from the
same constraints without the driving cell, because the top's own drivers take
its place.

Timing exceptions at the top
----------------------------

The partitions' constraints hold no path exception. Each of them only sets
``scan_en`` by case analysis to select the mode. The top's constraints add the
exceptions below, and every one of them has its reason written above it in the
constraints. The endpoint counts come from ``make exceptions``
(``flow/count_exceptions.tcl``), which reads the routed top of the layouts
built from commit 0e16f0c (``build/top/11_finish.odb``) with each mode's
constraints and counts the endpoints of the paths that each exception covers.
A false path on one side is counted on the other side, which stays timed. The
counts add up to 2,835 in ``func`` and 2,806 in ``shift``, 5,641 in all, which
is the sign-off's ``excepted_endpoints`` figure for the same layout. Case
analysis is counted apart and is not part of that sum. In ``func`` the
exceptions cover 1,432 distinct endpoints.

.. list-table::
   :header-rows: 1
   :widths: 24 12 40 24

   * - Exception
     - Endpoints (``func``, ``shift``)
     - Reason
     - Proof or assertion
   * - ``set_case_analysis`` on ``scan_en``, 0 in ``func`` and 1 in
       ``shift``
     - 7,558, 7,558
     - Selects the mode. The endpoints are the scan enable pins of the top's
       7,429 scan flops (246 of them spares) and 129 clock gates, which hold
       one value in each mode.
     - A mode setting, not a path exception. The transition of ``scan_en``
       itself is timed in neither mode.
   * - ``set_false_path -setup -through`` the partitions' ``scan_in`` pins
     - 29, none
     - Inside each partition a ``scan_in`` pin reaches only the SI pins of
       scan flops whose SE follows ``scan_en``, so in ``func``, where
       ``scan_en`` is 0, nothing on these wires is ever captured. The
       partitions' timing views still carry a setup check on these pins,
       because the scan flop's check on SI does not depend on SE. Hold stays
       timed in ``func``, and ``shift`` times both sides.
     - Structural proof, ``flow/check_scan_inputs.tcl`` in
       ``make exceptions``: every ``scan_in`` of the routed slice (6) and
       tracker (5) reaches one scan flop's SI pin through buffers, with SE on
       ``scan_en``, and the top drives all five partitions' ``scan_en`` from
       the port through buffers.
   * - ``set_max_delay 1000 -ignore_clock_latency -from`` ``rst_n``
     - 1, 1
     - The core reset is asynchronous and ends at the first flop of its
       two-flop synchronizer (``u_core_reset_sync``). The bound keeps the
       wire from the pin within one core period. ``hresetn`` has no
       exception, because AHB-Lite releases it synchronously to ``hclk`` and
       it is timed like the other AHB-Lite inputs.
     - Between a port and a clock, so no proof is required. The sign-off's
       crossing check finds the synchronizer structure, and the testbench's
       ``core_reset`` run applies the core reset alone.
   * - ``set_false_path -hold -from`` ``rst_n``
     - 1, 1
     - The same flop. An asynchronous input has no hold relation to the
       clock, and the second flop of the synchronizer resolves a metastable
       first flop.
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``hclk`` to ``clk``
     - 1,368, 1,368
     - The register handshake. The endpoints are the context table and its
       north copy (640 each), ``ctx_valid`` and ``flush_busy`` (32 each),
       ``enable``, ``flush_started``, the mask and status bits, the bridge's
       address and write flag (11) and the first flop of the request
       synchronizer. The fabric side writes ``held_addr``, ``held_write``
       and ``held_wdata`` at least one ``hclk`` period before it raises
       ``request`` and keeps them until the synchronized acknowledge
       returns. The core side loads them no earlier than the third core
       edge after ``request`` rises, at least 4 ns after they last changed,
       so a bound of one core period leaves them settled.
     - Between clocks, so no proof is required. The sign-off's crossing check
       finds the held words captured only under the synchronized request
       (scheme ``qualified``, 2,667 crossings). That the held words stay
       stable while ``request`` is high rests on the RTL of
       ``atc_ahb_slave`` and ``atc_reg_bridge`` and on the testbench's
       ``registers`` and ``fabric_reset`` runs, with no assertion or proof
       of its own.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``clk`` to ``hclk``
     - 34, 34
     - The read data ``hrdata`` (32), the first flop of the acknowledge
       synchronizer and the first flop of the fabric side's copy of the core
       reset. The core side writes ``held_rdata`` in the cycle in which it
       raises ``acknowledge``, and the fabric side loads ``hrdata`` only once
       the acknowledge has passed its synchronizer.
     - As above, scheme ``qualified`` with 32 crossings.
   * - ``set_false_path -hold`` from ``hclk`` to ``clk`` and from ``clk`` to
       ``hclk``
     - 1,368 and 34, the same in ``shift``
     - The two clocks are unrelated, so there is no hold relation between
       them. The held words stay stable across the capture by the handshake
       above.
     - As for the two bounds.

You rerun the count with ``make exceptions`` once the top is rebuilt. It fails
when an exception covers no endpoint, or has a form that it cannot count, such
as a path cut on both sides.
