Hold buffers at the top
=======================

Runs: ``make cell-origins`` and then ``make hold-buffers`` on the routed top
of the layouts built from commit 8df5567 (``build/top/11_finish.odb``, the
layout that was signed off). The second one extracts the wires, reads the
``func`` constraints, propagates the clocks and times the fast and the slow
corner. It groups the 9,124 hold buffers into 4,478 chains and takes the worst
hold path through the first buffer of each chain. A chain is counted once,
under the class of that path. Launch is the clock arrival at the start
register, or the arrival of the port's data, and capture is the late clock
arrival at the end register. The figures below are those of the fast corner,
where hold is tightest.

.. code-block:: text

   class            chains     cts   route  finish   total launch_ps capture_ps  slack_ps same_leaf
   from_partition      215       0     786       0     786     276.1     263.7      61.5         0
   input_port          291     699       9       0     708     220.1     241.1      15.7         0
   lk_req_data        1227    3642      94       2    3738     220.4     262.4      10.2         0
   output_port          95       5     203       0     208     210.1     252.1      48.7         0
   register_data       281     136     239       0     375     221.2     261.8      25.0        79
   scan_link          2369    2059    1248       2    3309     222.6     257.7      11.2         0

Launch and capture are the middle values of each class, slack the least. At
the slow corner the same classes hold 786, 708, 3,725, 208, 403 and 3,294
buffers, because the worst path through a few chains changes. For every class
but the partition outputs the middle launch and capture arrivals there are 358
to 367 ps and 412 to 435 ps.

Input ports
-----------

``lk_req_data`` takes 3,738 buffers and the other inputs 708 (``tl_rx_data``
495, ``rt_handle`` 171, ``lk_req_valid`` 25, ``rt_valid`` 14, and three
more). The minimum input delay of 0 ps does not count from the clock port. It
counts from the clock arrival of a reference register near the mean, so the
tree's latency is already on the port's side. What is left is the spread
around that mean and the derates:

.. code-block:: text

   219.1 ^ g_port[7].u_port.u_buffer.head_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   219.1 v input external delay
   221.1 v lk_req_data[568] (in)
   238.2 v input6982/Y (BUFx2_ASAP7_75t_R)
   ... six hold buffers ...
   314.3 v g_port[7].u_port.u_buffer.skid_data[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   262.8 ^ g_port[7].u_port.u_buffer.skid_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     8.0   clock uncertainty
     0.0   clock reconvergence pessimism
     7.2   library hold time

The reference arrives early (5% off) and the capture register late (5% on),
and a port path gets no credit for the clock path that the two share, here
down to ``clkbuf_leaf_8_clock_root_out`` (154 ps early, 176 ps late). The
port registers also sit below clock gates, and in the middle their clocks
arrive 42 ps after the port data. Without
the hold buffers the path above arrives at 238.2 ps against 278.0 ps required,
40 ps short, so every bit of the 8 lookup ports needs about three buffers.
The tree's 440 ps latency at the slow corner is not itself the cause.

Scan links
----------

Scan links take 3,309 buffers, each on a QN to SI link with no logic between.
None of these links joins two registers on the same clock net. The chains are
cut by x and ordered along rows after global placement, before the tree
exists, so neighbours in a chain often belong to different clock gates, and
the capture register can be 50 ps behind the launch register:

.. code-block:: text

   211.0 ^ u_regs.g_context[18].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   244.3 v u_regs.g_context[18].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   ... one slew buffer and six hold buffers ...
   337.7 v g_lane[0].u_lane.g_item[1].entry[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   264.9 ^ g_lane[0].u_lane.g_item[1].entry[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The repair also mends these links in ``func``, where ``scan_en`` is 0,
because the scan flop's check on SI does not depend on SE.

Register paths and outputs
--------------------------

Short paths between the top's own registers take 375 buffers, mostly from the
port registers' head data to the P2 page registers (181), in the lanes' handle
FIFOs (79) and from lane items to the allocation registers (59). 79 of them
are on paths within one clock net. The outputs take 208 (``tl_tx_data`` 188,
``scan_out`` 17, three more), 203 of them at routing. Their minimum output
delay of 0 ps counts from the same reference register, so they see the same
derate and spread as the inputs from the other side.

Partition outputs
-----------------

Paths from slice and tracker outputs into the top's registers take 786
buffers, all added in the routing stage, and have at least 61.5 ps of hold
slack at the fast corner and 121.3 ps at the slow one in the final layout.
The routing stage's log gives -17.6 ps as the worst hold slack at global
route. A run that repeats the routing stage's script on
``build/top/9_clock_tree.odb`` up to the end of its hold repair (that script is
not kept in the repository) shows that this worst path, at the slow corner, is
one of them:

.. code-block:: text

   168.9 ^ u_slice0/clk (atc_slice)                    behind clone_2_clock_root
   474.4 v u_slice0/rsp_page_lo[13] (atc_slice)
   476.8 v g_lane[0].u_lane.g_item[1].entry[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   496.3 ^ g_lane[0].u_lane.g_item[1].entry[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -17.6   slack (VIOLATED)

The same run repeats the stage's counts exactly: after slew and setup repair,
543 endpoints stand below the 10 ps hold margin (433 of them SI pins), and the
hold repair puts in 3,689 buffers, almost seven an endpoint. At global
route, 31 endpoints fed from partition outputs had negative hold slack at the
slow corner and 27 at the fast one. Yet at the end of
that repair, in its own timing, the path from ``u_slice0/rsp_page_lo[13]``
through five hold buffers already has 128.1 ps of slack at the slow corner
and 61.8 ps at the fast one. The excess is therefore the repair's own and not
a difference between estimated and extracted wires. Why it put in so many was
not found, so this class stays open.

What is open
------------

No fix has been made, and the flow is unchanged. Candidate fixes, none of them
tried: a minimum input and output delay at the top's ports that the DMA
engines and the transaction layer can promise (the integration notes would
have to state it), or port registers on a shallower clock branch; scan chains
restitched after the tree by clock net, with a lockup latch where a chain
changes branch; and a look at the routing stage's hold repair on the
partition outputs. Only the ``func`` constraints were timed here. The
``shift`` mode, the partitions' own hold buffers, and the effect of taking any
buffer out were not checked. The earlier count in the run record *Top clock
skew and hold buffers* traced each buffer back through buffers to the first
cell, so its "top combinational logic" row holds what is counted here under
``lk_req_data`` through the port registers' input multiplexers.
