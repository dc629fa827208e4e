Top placement: context table and crossbar register
===================================================

Run: ``make synth-top place-top`` with the partitions as placed abstracts,
slow corner, 5% OCV, scan flops and clock gates in, ideal clocks after
``repair_design``. The RTL before the fix is commit 2e3c3f0 and the fixed RTL
is commit 9a100a1; both were placed on the same floorplan and the same
partition abstracts.

The first top placement missed by 496 ps. The worst paths all started at the
context table and ended in the ports' P2 registers::

   g_port[5].u_port.p2_ctx[4]/D     required 929.78  arrival 1308.68  slack -378.90
   g_port[5].u_port.p2_slice[1]/D   required 941.69  arrival 1259.52  slack -317.83
   u_regs.flush_busy[0]/D           required 944.63  arrival 1062.43  slack -117.80

About 400 ps of the P1 path was wire before the first gate. The completion
parser and the request formatter at the north end of the spine read the same
table as the ports at the south end, so the placer put the table between them,
with the tracker in the way. Behind it came the parser's 24-level PASID match,
the formatter's descriptor choice, the flush gate at P2 feeding the crossbar
wires to the north slices, and the register read multiplexer on the
asynchronous crossing.

Fixes, each in the RTL:

* The ports read the table placed beside them, and the parser, formatter and
  register reads a copy at the north end, written by the same writes.
* The parser registers its match vector, and the formatter registers its
  choice of descriptor a cycle early. Misses and invalidations gain a cycle.
* A crossbar output register per slice takes the plan's ninth cycle, and P2
  learns of a flush through a registered announcement.
* The register bridge captures the address in the core domain before the
  decode.

.. list-table::
   :header-rows: 1

   * - RTL
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - Before (2e3c3f0)
     - -378.9
     - -35,343.6
     - 14.2
   * - Table copy, without the second head PASID copy
     - -44.3
     - -188.3
     - 13.0
   * - After (9a100a1)
     - +7.8
     - 0
     - 12.5

Hold is with ideal clocks and says little until the tree is built. The top's
placed timing moves by about 40 ps from run to run, because no timing repair
runs before detailed placement.
