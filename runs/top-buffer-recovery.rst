Repair buffers of the top: release 1.0 against 1.1
==================================================

Runs. The 1.0 baseline is the release run of commit 0478122 (``make signoff``
in a clean clone, see the record *Release 1.0*): its layouts, read by
``make cell-origins``, ``make hold-buffers`` and ``make repair-buffers``, and
its sign-off folders, read by ``make power-split``. The 1.1 figures come from
the layouts that ``make handoff`` built from commit 29423d0 (the partitions
are the 1.0 layouts, unchanged: their checkpoints were not rebuilt) and from
the sign-off run of ``signoff/atc_top.toml`` with ``--record`` on them. Commit
3ecf672 later reworded the clock tree stage's register count; its clock tree
database of the top is the same byte for byte. Every count is of placed
cells; taps, fill and the partitions are not counted.

Baseline: release 1.0
---------------------

.. list-table:: The top's placed cells by origin, release 1.0 (``make cell-origins``)
   :header-rows: 1

   * - Origin
     - Stage
     - Cells
   * - Synthesis (27,543 synthesized, 357 taken out later)
     - floorplan
     - 27,186
   * - Spare clusters
     - spares
     - 1,722
   * - Buffers of timing-driven placement
     - global placement
     - 3,921
   * - Port buffers
     - detailed placement
     - 1,480
   * - Slew, capacitance and length repair
     - detailed placement, clock tree, routing, finishing
     - 89, 13, 9,156, 62 (9,320)
   * - Clock tree
     - clock tree
     - 946
   * - Setup repair
     - clock tree, routing
     - 294, 292 (586)
   * - Hold buffers
     - clock tree, routing, finishing
     - 2, 7,818, 2 (7,822)
   * - Placed
     -
     - 52,983

Hold buffers by class (``make hold-buffers``; the class of a chain of hold
buffers is that of the worst hold path through its first buffer; launch and
capture are the middle clock arrivals of the class in ps):

.. code-block:: text

   fast corner (FF)
   class            chains     cts   route  finish   total launch_ps capture_ps  slack_ps
   from_partition      332       0    1141       0    1141     281.3     260.3      47.1
   input_port          306       0    1385       0    1385     226.7     254.7      24.9
   lk_req_data        1157       2    4386       0    4388     227.1     260.6      20.7
   register_data       244       0     359       0     359     223.3     259.1      22.8
   scan_link           363       1     546       2     549     224.8     260.5      10.6
   slow corner (SS)
   from_partition      337       0    1146       0    1146     462.4     427.9      93.8
   input_port          306       0    1385       0    1385     369.0     418.9      62.3
   lk_req_data        1150       2    4379       0    4381     369.9     429.1      71.0
   register_data       246       0     361       0     361     364.1     425.7      67.7
   scan_link           363       1     546       2     549     367.3     428.3      54.0

The least slack of every class, after its buffers, is well above the 10 ps
hold margin that the flow keeps: the paths were padded past what they need.

Sign-off power on the workload, split by ``make power-split`` from the
release run's per-instance tables (mW; memories and partitions take the
run's own macro figure, which counts them from their views):

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice
     - Tracker
     - Top
     - Slice B
     - Top B
   * - Clock tree and clock gates
     - 2.329
     - 1.675
     - 3.683
     - 2.329
     - 3.682
   * - Registers
     - 5.747
     - 3.457
     - 5.813
     - 5.747
     - 5.813
   * - Memories and partitions
     - 38.414
     - 7.638
     - 207.487
     - 38.414
     - 207.504
   * - Hold buffers
     - 0.048
     - 0.170
     - 1.012
     - 0.048
     - 1.012
   * - Slew repair buffers
     - 0.005
     - 0.000
     - 2.093
     - 0.005
     - 2.093
   * - Port buffers
     - 0.122
     - 0.077
     - 0.326
     - 0.122
     - 0.326
   * - Placement and setup buffers
     - 0.811
     - 0.556
     - 1.075
     - 0.811
     - 1.076
   * - Spare cells
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0.000
   * - Combinational logic
     - 0.897
     - 0.424
     - 1.687
     - 0.898
     - 1.687
   * - Total (sign-off's power_mw)
     - 48.372
     - 13.998
     - 223.176
     - 48.377
     - 223.194

The top's own cells draw 15.7 mW, of which its buffers take 4.5 mW (29%): the
slew repair buffers 2.1 mW, more than its registers' clock tree share of the
logic. The power report gives no split of the partitions at the top; their
share is the 207.5 mW that the top's run reads from their views.

Cause 1: slew, capacitance and length repair
--------------------------------------------

``make repair-buffers`` walks from each repair buffer up through buffers and
inverters to the net that the logic drives, and down again to its loads. The
class is that of the driver and the loads: a port, a partition pin, the
crossbar, the response lanes and arbiters, or the module of most loads. The
length is the half perimeter of the driver and loads; ``at_block`` counts the
nets whose driver or loads lie in or on a partition.

.. code-block:: text

   release 1.0
   class                nets  buffers loads_mid loads_max  hpwl_mid  hpwl_max  at_block  limits
   arbiter_grant          25       25         1         5      25.0      38.0         0  load_slew 25
   crossbar               95      108         1         6      27.8     121.5        46  load_slew 108
   crossbar_to_slice     199      428         2        12     156.2     257.0       199  load_slew 428
   input_port             95      205         1         2     128.7     353.9        49  load_slew 205
   lookup_port          1155     1730         6       156      23.7     152.5       147  load_slew 1730
   other                1057     1632         4       627      35.5     322.2       183  load_slew 1630 max_length 2
   output_port           252      327         2        72      41.6     200.0         2  load_slew 327
   partition_output      524     1134         4        59     198.9     370.7       524  max_length 20 load_slew 1114
   response_lane          82      156         3       129      16.8     172.3         8  load_slew 156
   scan_enable             1      572      7565      7565     619.5     619.5         1  load_slew 572
   spare                  30       32         1         1      22.8     128.0         3  load_slew 32
   to_partition          282      642         2         8      89.0     404.0       282  max_length 14 load_slew 628
   u_ahb                  36      151        68        71     155.6     213.7        19  load_slew 151
   u_bridge               52      122         3        78     146.8     167.5        39  load_slew 122
   u_copy                562      571         6         7       5.4     152.3         5  load_slew 571
   u_format              124      141         3        94      36.3     100.7         3  load_slew 141
   u_parse                61      111         7       211      27.6      64.6         3  load_slew 111
   u_regs                816     1233        17        25      14.7     155.1       126  load_slew 1233
   total 9320 repair buffers on 5448 root nets

The class table alone shows that no limit of the libraries was at work on
most of these nets: ``u_copy``'s 562 nets have a middle length of 5.4 um and
six loads, yet each took a buffer. The routing stage's log names the cause.
Of the nets that its ``repair_design`` took on, the libraries' slew limit
was broken on 2 and 572 wires were long (the scan enable tree, which that
round repairs with ``scan_en`` free); the other 9,315 were nets "into or over
blocks that need sharper edges", the router's own cure against crosstalk
from switching neighbours over the hardened partitions, with an edge-rate
target of 71 ps. Sign-off times without crosstalk and holds every pin to the
libraries' slew and capacitance limits, so nothing asks for these buffers.
The cure is a setting of the router, kept with the other settings that name
its commands in the top's own file under ``tools/``; the floorplan stage sets
it once and the database keeps it.

With the cure off and everything else as in 1.0 (the 1.0 clock tree
database routed again), the routing stage inserted 16 repair buffers where it
had inserted 9,573. In the 1.1 layouts the top holds 290 (121 at detailed
placement, 43 at the tree, 126 at routing):

.. code-block:: text

   release 1.1 (commit 29423d0)
   class                nets  buffers loads_mid loads_max  hpwl_mid  hpwl_max  at_block  limits
   crossbar_to_slice      15       18         2         8     228.4     253.8        15  load_slew 18
   input_port              6        7         1         1     267.3     293.3         5  load_slew 7
   lookup_port            21       22         2        38     103.8     137.8        20  load_slew 22
   other                  28       41        25       627     132.8     290.2        27  load_slew 41
   output_port             1        1         7         7     301.8     301.8         1  load_slew 1
   partition_output       85      119         4         6     277.8     370.7        85  load_slew 119
   response_lane           2        3       128       128     146.6     146.6         2  load_slew 3
   scan_enable             1       31      7565      7565     619.5     619.5         1  load_slew 31
   spare                   1        1         1         1     128.0     128.0         1  load_slew 1
   to_partition           21       32         2         5      49.7     400.5        21  load_slew 32
   u_ahb                   2        2        68        68     197.5     197.5         2  load_slew 2
   u_bridge                9        9         3         5     153.4     156.0         9  load_slew 9
   u_copy                  4        4         3         3     149.7     151.4         3  load_slew 4
   total 290 repair buffers on 196 root nets

What is left are real wire lengths: partition outputs with a middle length of
278 um (the response buses from the slices' pins to the lanes at the spine)
and the crossbar's requests to the far slices (228 um), 137 buffers between
them, and the scan enable tree, 31 buffers over 7,565 enable pins. The
sign-off's electrical check passes on the 1.1 top (slew and capacitance at
every pin, scan enable pins included, in both modes). The ideas in the job
for these classes (crossbar and response muxes against the slice pins, pin
order, planned repeaters on the upper layers, a tree of the scan enable's
own) were not needed for the 4,000 aim and were not tried; they stay open
for the 137 partition-pin buffers.

Cause 2: hold on the core-clock input ports
-------------------------------------------

Two causes in the flow, found while following the port paths, came before
any change to the clock.

*The reference register was picked before the wires existed.* The port
budgets count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the constraints are read. The routing stage
read them as it opened its checkpoint, before any wire was estimated, so the
pick was nearest the mean of a wireless tree. Once the global routes were
estimated that register arrived at 270 ps at the slow corner, where the
registers that capture the ports arrive at about 365 ps, and hold repair
padded every port path for the gap (paths to ``rt_handle_q`` at −102 ps
before repair). Sign-off picks the register on its own extraction, so the
padding was never needed. The stage now reads the constraints once the global
routes are estimated, where the level asks for it (the top does).

*The global routes overstated the clock wires.* With the reference fixed,
the worst hold paths at global routing were partition outputs into the
response lanes at −70 ps, of which sign-off-like extraction of the same
layout showed about −15 ps: one leaf net of a lane's clock gate read 97.8 ps
at the fast corner on the global routes against 48.3 ps extracted, and the
capture clock as a whole 89 ps late. Hold is therefore repaired at the top
on extracted wires, after detailed routing, with the changed nets routed
again; the global-route round still repairs slew and setup. The router's
finishing rounds alone stopped at 2.6 ps of hold in most layouts, short of
the 10 ps margin, because each of their rounds changes few cells in crowded
wires and keeps little in hand; a plain hold repair on the extracted wires
reaches the margin, padding only the ends below it.

*The clock of the port registers.* In 1.0 the registers that capture the
lookup ports sit behind a clock gate (``ICGx1``), the gate's fan-out buffer
and a ``BUFx4`` leaf with 14 to 20 registers; at the fast corner they were
clocked 27 ps after the reference register (253.1 against 225.7 ps on the
path from ``lk_req_data[568]``), and their data, which may change at the
reference's edge (minimum input delay 0 ps), reaches them through the port
and its buffer in about 18 ps. The advance that hold needs, at the fast
corner, is

``capture − reference ≤ data − uncertainty − hold time − margin``
``= 18 − 8 − (1 to 7) − 10 ≈ −1 to −7 ps``

so the port registers must be clocked at or a few ps ahead of the reference,
about 30 ps earlier than in 1.0. The setup room of the paths into them is
large: the ports' maximum input delay is 400 ps, and the worst setup slack at
a port register at the slow corner is about 390 ps, so an advance costs them
nothing. The paths that those registers launch lose what they gain: the
skid and head registers feed the second pipeline stage (``p2_*``) and the
receive parser's queue registers directly, register to register, with about
25 ps of hold slack at the fast corner, so an advance of the port registers
alone moves the padding onto those paths (1,458 buffers in one attempt below).
The registers that the port registers feed directly are therefore advanced
with them, and the next boundary, from the second stage into the crossbar
and the slices, runs through logic and long wires. Sign-off holds every
port register within 50 ps of the mean at each corner, and the project's
flat timing holds the skew of all clock pins, the partitions' included, to
100 ps; these bound the advance from the other side.

The clock tree stage (``flow/clock_tree.tcl``) now, once the tree is built:

* finds the input port registers (1,682) and the registers that they feed
  directly (792), and the clock gates and leaf buffers over them;
* moves each clock gate whose registers are at least half of these up one
  level, to the net that feeds the buffer that drove it (37 gates), gives it
  the stronger ``ICGx3``, gives their leaf buffers ``BUFx8``, and moves the
  leaf buffers of ungated ones up one level (14);
* takes back each move that puts any register behind it more than 30 ps
  ahead of the mean register arrival at the slow corner on placement wires
  (the estimate read 52.8 ps where sign-off read 53.1 ps for the same
  register, so the estimate is close); 27 of the 51 moves were taken back;
* makes the clock gates and leaf buffers of the registers more than 25 ps
  after the mean stronger as well (69 cells), so that the latest registers
  come in as far as the earliest go out.

The middle clock arrival of the port registers went from 409.4 to 390.5 ps at
the slow corner on placement wires.

.. list-table:: Attempts, the first on the 1.0 tree and the others from the 1.1 placement (hold buffers of the top, flow's final hold slack)
   :header-rows: 1

   * - Attempt
     - Hold buffers
     - Hold (ps)
     - Result
   * - 1.0 tree, crosstalk cure off, routing stage alone
     - 7,842 at routing
     -
     - the repair buffers go, the hold padding stays
   * - Gates one level up, ``ICGx3``, ``BUFx8`` leaves, reference read early
     - 7,911
     - +10.1
     - lk_req_data 3,307; register_data 1,881 (launched paths)
   * - Same, reference read after global routing
     - 6,955 at routing
     -
     - the global routes' clock estimate still pads
   * - No port step, hold on extracted wires by the finishing rounds
     - 2,843
     - +2.6
     - margin missed
   * - Gates one level up, hold by the finishing rounds
     - 1,705
     - +2.6
     - margin missed
   * - Gates two levels up
     - 2,697
     - +10.1
     - head to ``p2`` paths 1,104 buffers
   * - Gates two levels up, gate and leaves left as they were
     - 2,663
     - +2.6
     - margin missed
   * - ``ICGx5`` and ``BUFx12`` leaves, one level
     - 1,769
     - +2.6
     - margin missed
   * - ``ICGx5`` driving its leaf buffers, no fan-out buffer
     - 1,520
     - +2.5
     - margin missed; the gate alone was as slow as gate and buffer
   * - With the registers fed by the port registers, two levels
     - 2,161
     - +2.6
     - margin missed
   * - With them, one level
     - 2,212
     - +10.1
     - placed 37,527
   * - And hold repaired on extracted wires after routing
     - 2,418
     - +10.1
     - sign-off's port check failed: 53.1 ps ahead, 260 of 2,301 registers
   * - And moves taken back beyond 45 ps ahead
     - 1,992
     - +10.1
     - port check passed; flat skew 120.4 ps at the slow corner, failed
   * - Moves taken back beyond 18 ps ahead
     - 2,764
     - +10.1
     - flat skew 93.8 ps; 45 of 51 moves taken back
   * - Gates of the latest registers moved up as well
     -
     -
     - their neighbours on the loaded nets became the latest (52.8 ps after the mean); dropped
   * - Beyond 30 ps taken back, latest gates and leaves made stronger (1.1)
     - 2,402
     - +10.1
     - flat skew 92.6 ps; placed 37,823

The finishing rounds' stop at 2.5 to 2.6 ps recurs in most rows; the rows
marked "margin missed" would each have needed several hundred more buffers
to reach 10 ps (583 in one probe).

1.1 result
----------

.. list-table:: The top's placed cells, 1.0 against 1.1 (``make cell-origins``)
   :header-rows: 1

   * - Origin
     - 1.0
     - 1.1
     - Aim
   * - Synthesis
     - 27,186
     - 27,073
     -
   * - Spare clusters
     - 1,722
     - 1,722
     -
   * - Buffers of timing-driven placement
     - 3,921
     - 2,913
     -
   * - Port buffers
     - 1,480
     - 1,541
     -
   * - Slew, capacitance and length repair
     - 9,320
     - 290
     - at most 4,000
   * - Clock tree
     - 946
     - 921
     -
   * - Setup repair
     - 586
     - 961
     -
   * - Hold buffers
     - 7,822
     - 2,402
     - at most 2,500
   * - Placed
     - 52,983
     - 37,823
     - at most 42,000

Hold buffers by class in 1.1, fast corner (the slow corner holds the same
counts within two):

.. code-block:: text

   class            chains     cts   route  finish   total launch_ps capture_ps  slack_ps
   from_partition        8       0      10       0      10     280.7     271.4      19.0
   input_port          285       0     680       0     680     223.3     249.4      14.0
   lk_req_data         844       0    1492       0    1492     223.7     245.1      11.2
   register_data        24       0      24       0      24     209.9     254.2      13.3
   scan_link           158       0     196       0     196     218.6     259.9      13.7

Cause 3: what is left
---------------------

* Input ports: 2,172 of the 2,402 hold buffers. The port registers that the
  30 ps bound leaves behind are still clocked about 21 ps after the reference
  at the fast corner. Further advance is bounded by the flat skew, whose
  latest registers (the context table behind ``u_regs.g_context[*]`` gates
  and the crossbar's output registers for slice 1) sit 31 ps after the mean
  on placement wires: evening out those branches would let the ports go
  further. Not done in 1.1.
* Scan links between leaves: 196. Partition outputs: 10. Register to
  register: 24.
* Buffers of timing-driven placement: 2,913, and port buffers: 1,541. These
  were not taken on in 1.1.

Power, 1.0 against 1.1
----------------------

Sign-off's power on the same workload (the bench's workload run, at the
signed-off period), split by ``make power-split``: 1.0 from the release run
of commit 0478122, 1.1 from the sign-off run of ``signoff/atc_top.toml`` with
``--record`` on the layouts of commit 29423d0 (mW).

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - Clock tree and clock gates
     - 1,075
     - 3.683
     - 1,050
     - 4.035
   * - Registers
     - 7,431
     - 5.813
     - 7,431
     - 6.153
   * - Hold buffers
     - 7,822
     - 1.012
     - 2,402
     - 0.288
   * - Slew repair buffers
     - 9,320
     - 2.093
     - 290
     - 0.134
   * - Port buffers
     - 1,480
     - 0.326
     - 1,541
     - 0.339
   * - Placement and setup buffers
     - 4,083
     - 1.075
     - 3,706
     - 1.066
   * - Combinational logic
     - 20,296
     - 1.687
     - 19,927
     - 2.193
   * - The top's own cells
     - 52,988
     - 15.689
     - 37,828
     - 14.209
   * - Partitions (from their views)
     -
     - 207.487
     -
     - 207.487
   * - Total (sign-off's power_mw)
     -
     - 223.176
     -
     - 221.696

The top's own power falls by 1.48 mW (9.4%): its buffers draw 1.83 mW where
they drew 4.51 mW. The clock tree draws 0.35 mW more and the registers 0.34 mW
more, and the logic 0.51 mW more; the stronger clock gates and leaves, the
sharper clock edges at the registers and the setup repair's 375 more cells
are where these changes lie, but this split was not taken further. The
partitions' figure is read from their views and is the same in both.

Rebuild from a clean clone
--------------------------

A clean clone of commit 9a3e11f, with the locked limits beside it and an
empty ``build/``, rebuilt both steppings: ``make -j3 handoff`` in 3 min 46 s
and ``make handoff-b`` in 5 min 57 s, on 2026-12-22 after 01:00 UTC. The final
DEF of each of the five layouts (A slice, tracker and top; B slice and top)
equals, byte for byte, the one that the sign-off runs above judged, and the
lock check passes there for all five configurations. No sign-off ran in that
clone. The uninterrupted ``make signoff`` of release 1.1 ran later in a clean
clone of commit ad40f53 and passed at every level (record *Release 1.1 run*);
its five DEFs equal these too.
