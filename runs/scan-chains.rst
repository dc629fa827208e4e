Scan chain count
================

The first placements stitched five chains in each partition and four
core-clock chains at the top, as the plan had them. The chain check
(``make check-slice``, ``make check-top``) failed on length:

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Longest chain
   * - Slice
     - about 6,190
     - 5
     - 1,238
   * - Top (core clock)
     - about 6,040
     - 4
     - 1,509

The slice holds 6,038 registers at synthesis, which the plan had not
estimated, and the top came out at twice its estimate. The chains were
recounted for at most about 1,100 flops each: six in each slice, five in the
tracker, seven core-clock chains and one ``hclk`` chain at the top, 37 scan
ports in all. After the top's timing fixes it holds 7,388 scan flops, and its
core-clock chains are 1,044 to 1,046 long (run of commit 9a100a1).
