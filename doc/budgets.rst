Partition port budgets
======================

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
