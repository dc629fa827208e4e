Buffers of the partitions and the top: release 1.1 against 1.2
==============================================================

Runs. The 1.1 baseline is the layouts that ``make handoff`` rebuilt from
commit 407cf06, equal to the release 1.1 layouts (the same placed counts at
every level: slice 28,615, tracker 21,334, top 37,823), read by
``make cell-origins``, ``make hold-buffers`` and the placement buffer sort of
``make repair-buffers``, and the slice's and tracker's sign-off power, from
``signoff run --only power`` on those layouts. The trials ran each level from
one stage on with ``make trial`` in folders of their own, at four threads;
their settings are given with each. The 1.2 figures come from the layouts
that ``make handoff`` built: the partitions from commit 7b3dd33, the top and
both B layouts from commit 71cb0d8. The two commits differ only in the scan
link swap of the routing stage, which in 71cb0d8 also walks from partitions'
scan inputs and from scan outputs; it finds no delay cell on those paths of a
partition. ``make views-slice views-tracker`` in a clean clone of commit
3d94f37, whose flow is that of 71cb0d8, rebuilt both partitions with final
DEF and GDS equal byte for byte to the signed-off ones. Every count is of
placed cells; taps, fill, memories and partitions are not counted.

Baseline: the partitions in 1.1
-------------------------------

The partitions' 1.1 layouts are the 1.0 ones. By origin, a slice places
28,615 cells (1,407 hold buffers, 2,081 buffers of timing-driven placement,
501 setup repair cells, 177 tie cells split by repair) and the tracker 21,334
(1,837 hold buffers, 1,017 placement buffers, 570 setup repair cells); the
plan's table *Placed cells by origin* has every row.

Hold buffers by class (``make hold-buffers``; launch and capture are the
middle clock arrivals of the class in ps, slack the least after repair):

.. code-block:: text

   slice, FF        chains     cts   route  finish   total launch_ps capture_ps  slack_ps
   input_port          201      87     146       1     234     131.9     151.4      11.0
   scan_link           884     405     506       1     912     132.1     155.5      14.5
   to_memory           219      80     180       1     261     132.1     163.2      18.6
   slice, SS
   input_port          201      87     146       1     234     218.5     251.8      39.5
   scan_link           884     405     506       1     912     218.5     260.7      43.7
   to_memory           219      80     180       1     261     214.3     274.1      79.4
   tracker, FF
   input_port          353    1229      24      13    1266     114.2     138.5      10.5
   scan_link           535     210     198     152     560     112.1     132.8      14.5
   to_memory             9      11       0       0      11     116.1     138.5      35.1
   tracker, SS
   input_port          353    1229      24      13    1266     185.6     228.8      47.2
   scan_link           535     210     198     152     560     185.2     223.5      50.2
   to_memory             9      11       0       0      11     187.8     229.3     136.3

No hold buffer sits on a path whose two registers share a clock leaf, and no
partition has a register-to-register class: the padding is on scan links
between leaves, on the pins from the top and on the memories' inputs. The
slack left after repair is far above the 10 ps margin at the slow corner.

Placement buffers by the nets they sit on (``make repair-buffers``; the root
is the net that the logic drives, found by walking up through buffers; a
fan-out net has 16 loads or more, a long net at least 60 um of half
perimeter):

.. code-block:: text

   slice            nets  buffers loads_mid loads_max  hpwl_mid  hpwl_max
   fanout            353     1048        44       762      62.1     211.5
   input_port         75      415        16      6228      78.6     244.0
   long_net           61       75         8        15      74.4     161.6
   output_port        30       30         3        19      72.0     191.7
   short_net         311      381         8        15      19.0      59.8
   to_memory          97      132         6        34     136.6     168.8
   tie               177      177         1         1      10.9      16.0
   tracker
   fanout            403      843        37       327      54.7     141.9
   from_memory         2        2        65        65      94.1      94.1
   input_port          1      145      4489      4489     172.5     172.5
   long_net           11       20         2         9     103.1     111.3
   short_net           7        7         6        13       4.5      15.4
   tie                13       13         1         1       1.0       7.0

The input ports with 6,228 and 4,489 loads are ``scan_en``.

Sign-off power on the workload (``make power-split``, mW), from which the
1.2 figures are compared below:

.. code-block:: text

   kind                          slice cells  slice mW  tracker cells  tracker mW
   clock tree                        502        2.329        379          1.675
   registers                        6196        5.747       4400          3.457
   memories                            5       38.414          2          7.638
   hold buffers                     1407        0.048       1837          0.170
   slew repair buffers                11        0.005          1          0.000
   port buffers                      340        0.122        459          0.077
   placement and setup buffers      2576        0.811       1284          0.556
   spare cells                       948        0.000        684          0.000
   combinational logic             16635        0.897      12290          0.424
   total                                       48.372                    13.998

Cause 1: the partitions' routing stage
--------------------------------------

The partitions' routing stage read the constraints before any wire was
estimated and repaired hold on the global routes, the two faults that 1.1
fixed at the top. Trial c1 (``ports_after_global_route``,
``hold_after_detail_route``, hold repaired only where it misses) ran each
partition from the routing stage on the 1.1 clock tree:

.. code-block:: text

   slice, FF        chains     cts   route  finish   total
   input_port          101      90      30       4     124
   scan_link           447     377      70       0     447
   to_memory            96      75      23       0      98
   tracker, FF
   input_port          349    1212      24      24    1260
   scan_link           403     195      44     174     413
   to_memory             9      11       0       0      11

The routing stage's own hold buffers fell from 873 to 134 in the slice and
from 399 to 252 in the tracker. What remained
was added by the clock tree stage, which repaired hold on placement wires
before the routes existed (531 in the slice, 1,162 in the tracker). Trial c2
leaves hold to the routing stage there too (``hold_after_routing``) and
restitches each chain by leaf once the tree is built, as the top does:

.. code-block:: text

   slice, FF        chains     cts   route  finish   total
   input_port           91       0     112       2     114
   scan_link            28       0      28       0      28
   to_memory            31       0      27       4      31
   tracker, FF
   input_port          339       0    1333      21    1354
   scan_link            76       0      24      55      79
   to_memory             2       0       2       0       2

The restitch took the slice's chains from 526, 479 and 744 leaf changes to
71, 80 and 99, and the scan links' buffers from 912 to 28. The slice's hold
buffers fell from 1,407 to 173. The tracker's input pins kept their padding,
now added at routing: cause 2.

Cause 2: hold on the partitions' input pins
-------------------------------------------

In the tracker the input pins' hold buffers sit on two kinds of path (trial
c3, fast corner, middle arrivals in ps):

.. code-block:: text

   endpoint       chains  buffers  capture - reference
   registers         238      321       24.6
   queue memories     88      230       36.2

The port budgets count from the register nearest the mean clock arrival
(0 ps of minimum input delay). The registers that capture ``alloc_*``,
``rt_*`` and ``flush_req`` are clocked about 25 ps after it, and the queue
memories, which take ``iq_*`` straight into their write pins, about 36 ps
after it and hold 50 ps on every pin. Each such bit then needs about 35 ps
(registers) or 85 ps (memories) of delay, less its input buffer. The slice's
lookup and invalidation pins are the same case at smaller count (168
buffers in 1.2).

Three changes of the clock were tried on the tracker and the slice, the
first two bounded, as at the top, by a lead of 30 ps over the mean on
placement wires:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Slice: hold buffers, placed
     - Tracker: hold buffers, placed
   * - c4
     - port registers and the registers behind them earlier (the top's clock
       tree stage, ``port_clock_stages`` 2)
     - stopped after detailed routing, setup -26.9 ps
     - 793, 19,961; setup -29.0 ps
   * - c5
     - port registers alone earlier (``port_clock_stages`` 1)
     - 636, 27,605; setup -3.4 ps
     - 664, 19,883
   * - c7
     - the tracker's queue memories' clock one level up the tree
     -
     - 619, 19,825
   * - c4hb (reference for the three)
     - none; hold repaired with delay cells
     - 208, 27,113
     - 485, 19,686

In a partition the port registers are a large share of all registers (1,459
of 6,038 in the slice, with 2,371 behind them; 309 in the tracker with 3,507
behind them), so moving their clock gates and leaves moved most of the tree:
with the registers behind them taken in, the tracker's latest register came
44 ps after the mean and both partitions missed setup. With the port
registers alone, their middle arrival moved 9 ps earlier in the tracker, yet
its pins kept their buffers (292 against 246 in c4hb) and its scan links took
more (127 against 18); in the slice the paths that the earlier registers
launch took 92 buffers on memory inputs and 22 on register paths, where c4hb
had 2 and none. Clocking the queue memories one level earlier traded their
pin padding for padding on their read paths. The advance that the pins would
need, about 40 ps for the registers and 85 ps for the memories, is beyond
the 50 ps within which sign-off holds registers next to pins, so the
partitions keep their clock trees, and the pins are padded with delay cells
(next section). The partitions' clock structure is unchanged in 1.2.

Delay cells
-----------

Hold repair padded every path with ``BUFx2`` and ``BUFx4`` cells of about
11 ps each at the fast corner, because the flow leaves out every cell whose
name has ``xp``, which takes in the kit's delay cells ``HB1xp67`` to
``HB4xp67``. The routing and finishing stages now let hold repair use the
RVT delay cells (``hold_cells``) and bar them again after it, so that setup
repair still cannot use them. On the tracker (trial c4hb against c3, both
from the routing stage) this took the hold buffers from 1,586 to 485 for the
same paths, and the placed cells from 20,787 to 19,686; on the slice from
236 to 208.

The scan shift check (``make checks``) then failed on the slice's chain 2:
its chain tracer, which is part of the testbench and locked with it, follows
buffers and inverters by name, and stopped at the first delay cell on a scan
link. Holding the links' nets unchanged during the repair (odb's do-not-touch
on each net into a scan input and upstream) still left 9, 19 and 0 delay
cells on the links of the slice, the tracker and the top, put in at the
driver's side; and one port buffer on the top's ``scan_out[33]`` was sized to
a delay cell. The routing stage now swaps every delay cell on a scan link
(into a flop's or a partition's scan input or a scan output) for a
``BUFx2``, and a second hold round with buffers alone mends what that leaves;
the finishing rounds use buffers alone. This cost the tracker 58 hold
buffers (675 to 733, most of them added by the finishing rounds) and the top
20 (1,505 to 1,525); the slice kept 201.

Cause 3: placement buffers
--------------------------

The buffers of timing-driven placement are added in two passes of the
placer, at density overflows of 0.3 and 0.18, on a placement that is still
rough, and kept. With them kept only below 0.2 (trial c6) the slice placed
1,780 of them and 27,474 cells in all; with none kept (c3,
``placement_repair_overflow`` 0) the repairs after placement built what the
final placement needs:

.. code-block:: text

   slice                       1.1 layout   c3 (no placement buffers)
   placement buffers             2,081            0
   slew repair                      11          794
   setup repair                    501        1,611
   sum                           2,593        2,405
   tracker
   placement buffers             1,017            0
   slew repair                       1          478
   setup repair                    570          393
   sum                           1,588          871

The fan-out nets, which synthesis leaves to layout, take most of them in
either case. The setup repair buffers of the 1.2 slice sort by net as fan-out
547, output ports 295, short nets 192, memory inputs 124, input ports 52 and
long nets 43; the tracker's as fan-out 279 and output ports 77.

Two further causes were found among the placement buffers, and fixed:

* ``scan_en``: the slice's setup repair rebuilt its tree with 218 inverters
  and buffers on top of 147 slew repair buffers, although ``scan_en`` is held
  constant in both modes and no path through it is timed (``report_checks
  -from scan_en`` finds none). Setup repair now leaves the trees of the
  level's ``constant_ports`` alone (trial c8: slice 27,113 to 26,991).
* Tie cells: synthesis ties the slice's memories' unused pins from one
  ``TIELOx1`` (115 pins of all five memories) and one ``TIEHIx1`` (64 pins),
  and repair then split them into one tie cell for each pin, 177 in all. A
  tie output has neither a slew nor a load limit in the libraries. The
  detailed placement stage now gives each memory its own tie cell for each
  value, placed at its pins, and keeps those nets whole through repair
  (``memory_ties``; trial c9: 4 tie cells, 26,775 placed).

Cause 4: the top's remaining hold padding
-----------------------------------------

On the 1.2 partitions the top's hold buffers, repaired with delay cells,
sort as below (trials from the clock tree stage; the port clock lead is the
largest lead over the mean that a move may give, the lag the delay after the
mean beyond which a register's gate and leaf are made stronger):

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Hold buffers
     - Placed
     - Latest register after the mean (SS, placement wires)
   * - t1
     - delay cells, ``scan_en`` kept out of setup repair
     - 1,420
     - 36,597
     - 29.0 ps
   * - t2
     - t1, placement buffers off
     - 1,512
     - 35,118
     - 38.1 ps
   * - t3
     - t1, lead 40 ps, lag 15 ps
     - 1,528
     - 36,602
     - 29.0 ps
   * - t6
     - t2, lag 15 ps
     - 1,343
     - 34,927
     - 38.1 ps
   * - t4 (1.2 slice)
     - t6, gates moved two levels, lead 40 ps
     - 1,637
     - 35,405
     -
   * - t5 (1.2 slice)
     - t6, gates moved two levels, lead 45 ps
     - 2,947
     - 37,768
     - 25.6 ps

Trials t1 to t6 ran on the slice before its tie change, t4 and t5 on the 1.2
slice. The latest registers are no longer the context table's: on the 1.2
layout the flat timing names the crossbar's output registers for slice 2 as
the latest and a ``flush_request`` register of the register file as the
earliest, 91.0 ps apart at SS on the final layout, 9.0 ps inside the 100 ps
bound (96.2 ps before the scan links were kept on buffers), with 461.1 ps of
insertion delay (``make checks``, flat timing). Strengthening
the gates and leaves 15 ps late (lag 15, 57 of them in t6 where 17 were 25 ps
late) took the hold buffers down by 169 against t2. Moving the port
registers' gates a second level up put the port registers 40 to 45 ps ahead
and shifted the padding onto the paths that they launch (t5: 1,959 setup
repair cells and 2,947 hold buffers), and lead 40 ps alone gave nothing
(t3). Release 1.2 keeps lead 30 ps and lag 15 ps: 1,525 hold buffers, 1,074
of them on the ``lk_req_data`` paths, about one delay cell each,, whose registers are
still about 25 ps after the reference at the fast corner.

Release 1.2 against 1.1
-----------------------

.. list-table:: Placed cells by origin (``make cell-origins``)
   :header-rows: 1

   * - Origin
     - Slice 1.1
     - Slice 1.2
     - Tracker 1.1
     - Tracker 1.2
     - Top 1.1
     - Top 1.2
   * - Synthesis
     - 22,522
     - 22,466
     - 16,349
     - 16,750
     - 27,073
     - 27,533
   * - Spare clusters
     - 1,106
     - 1,106
     - 798
     - 798
     - 1,722
     - 1,722
   * - Buffers of timing-driven placement
     - 2,081
     - 0
     - 1,017
     - 0
     - 2,913
     - 0
   * - Port buffers
     - 340
     - 369
     - 459
     - 459
     - 1,541
     - 1,551
   * - Slew, capacitance and length repair
     - 11
     - 778
     - 1
     - 522
     - 290
     - 1,242
   * - Tie cells split by repair
     - 177
     - 4
     - 13
     - 13
     - 0
     - 0
   * - Clock tree
     - 470
     - 418
     - 290
     - 309
     - 921
     - 903
   * - Setup repair
     - 501
     - 1,433
     - 570
     - 369
     - 961
     - 845
   * - Hold buffers
     - 1,407
     - 201
     - 1,837
     - 733
     - 2,402
     - 1,525
   * - Placed
     - 28,615
     - 26,775
     - 21,334
     - 19,953
     - 37,823
     - 35,321
   * - Aim (placed, hold buffers)
     - 
     - 26,500, 600
     - 
     - 19,500, 700
     - 
     - 36,000, 1,500

With four slices the block places 162,374 cells, against 173,617 in 1.1.

Hold buffers by class in 1.2 (fast corner; the slow corner holds the same
counts):

.. code-block:: text

   slice            chains     cts   route  finish   total launch_ps capture_ps  slack_ps
   input_port          114       6     163       0     169     138.2     162.8      11.9
   scan_link            28       0      31       0      31     136.5     162.8      12.7
   to_memory             1       0       1       0       1     142.1     165.2      32.0
   tracker
   input_port          325       0     626      25     651     113.0     137.2      11.6
   scan_link            72       0      22      55      77     111.7     134.7      14.1
   to_memory             3       0       5       0       5     120.9     155.3      12.8
   top
   from_partition       39       0      47       0      47     286.4     287.2      18.6
   input_port          199       0     220       1     221     245.3     261.2      11.0
   lk_req_data        1007       0    1072       2    1074     245.6     273.3       9.7
   output_port           1       0       1       0       1     225.2     281.4      16.5
   register_data        75       0      73       2      75     233.4     286.9      13.3
   scan_link            81       2     105       0     107     240.1     287.3      10.2

Sign-off of the 1.2 partitions (``signoff run ... --record``, layouts of
commit 7b3dd33): SIGNOFF PASS at both. Their main figures against the 1.1
release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.1
     - Slice 1.2
     - Tracker 1.1
     - Tracker 1.2
   * - Setup at SS (ps)
     - +18.2
     - +22.1
     - +40.7
     - +45.4
   * - Hold (ps)
     - +9.5
     - +8.1
     - +9.0
     - +11.2
   * - Static drop, worst supply
     - 0.45%
     - 0.51%
     - 0.41%
     - 0.41%
   * - Cell area (um2)
     - 4,446.9
     - 4,342.6
     - 3,312.4
     - 3,214.2
   * - Power on the workload (mW)
     - 48.372
     - 48.595
     - 13.998
     - 13.886

The slice's worst drop point is now a clock leaf buffer (3.54 mV, within
the 0.6% limit). Power by kind of cell (``make power-split``, mW):

.. code-block:: text

   kind                          slice 1.1  slice 1.2  tracker 1.1  tracker 1.2
   clock tree                       2.329      2.557        1.675        1.688
   registers                        5.747      5.774        3.457        3.436
   memories                        38.414     38.428        7.638        7.638
   hold buffers                     0.048      0.016        0.170        0.055
   slew repair buffers              0.005      0.390        0.000        0.340
   port buffers                     0.122      0.134        0.077        0.077
   placement and setup buffers      0.811      0.334        0.556        0.125
   combinational logic              0.897      0.961        0.424        0.527
   total                           48.372     48.595       13.998       13.886

The buffers of both partitions draw less (slice 0.986 to 0.874 mW, tracker
0.803 to 0.597 mW), but the slice's clock tree draws 0.23 mW more: its
leaf buffers that the memory ties and the changed placement moved were not
analysed further.

The top's sign-off on the 1.2 partitions (``--record``, layout of commit
71cb0d8): SIGNOFF PASS, setup +86.5 ps at SS (1.1: +58.9), hold +8.5 ps
(1.1: +6.7), static drop 0.65% (1.1: 0.59%), 222.155 mW on the workload
(1.1: 221.7), of which its own cells draw 13.89 mW (1.1: 14.2): clock tree
3.882, registers 6.203, hold buffers 0.115, slew repair 0.708, port buffers
0.336, placement and setup buffers 0.299, logic 2.347. The drop in all,
worst partition plus top, is 1.15% against the 2% budget (``make targets``;
1.1: 1.03%).

Aims met: the slice's hold buffers (201 against 600) and the top's placed
cells (35,321 against 36,000). Missed, each in ``signoff/pending`` with this
figure and cause:

* Slice placed cells, 26,775 against 26,500. Attempts: the routing stage and
  delay cells (27,113), placement buffers kept below 0.2 (27,474), port
  registers clocked earlier (27,605), then ``scan_en`` and the memory ties
  (26,775). The rest is buffering of fan-out nets and output ports, which
  the repairs after placement need for the final placement.
* Tracker placed cells, 19,953 against 19,500, and hold buffers, 733
  against 700. Attempts: delay cells (19,686 and 485 in trial c4hb, where
  the finishing rounds added 18 hold buffers; 19,895 and 675 with setup
  repair kept off ``scan_en`` as well, where they added 212), port registers
  clocked earlier (19,883 and 19,961), the queue memories clocked earlier
  (19,825), placement buffers kept below 0.2 (19,904). Keeping delay cells
  off the scan links then added 58 hold buffers. The input pins into the
  queue memories need about 85 ps each, and the finishing rounds pad in
  buffers alone.
* Top hold buffers, 1,525 against 1,500. Attempts: lead 40 ps (1,528), gates
  two levels up with lead 40 and 45 ps (1,637 and 2,947), lag 15 ps (1,343
  on the slice before its tie change, 1,505 on the 1.2 slice before the scan
  links were kept on buffers, 1,525 after).

B stepping on 1.2
-----------------

``make handoff-b`` rebuilt both B layouts on the 1.2 A layouts by the same
ECO scripts and patches: the slice's change takes 18 spare gates and the
top's 28 gates and 2 flops (30 cells, the limit), both flops moved to the
nearest leaf of their clock and stitched into the nearest chain. ``make
eco-check`` passed (XOR clean below V1 at every level), and ``make
checks-b`` passed: scan shift of the B slice and B top, flat timing of the B
top (setup +39.9 ps at SS, hold +10.1 ps at FF, 461.2 ps insertion, 91.0 ps
skew) and both B equivalence proofs, which ended EQUIVALENT, as did the A
top's (``make equiv-top``). The slice's change meets setup on every path
that it changes; on the S3 decision endpoints it leaves 39.9 ps at SS,
against 73.6 ps on the 1.1 slice, while the A slice keeps 371.7 ps there.
The ECO check first failed on the rebuilt top: its chain walk stopped at
delay cells, so both new flops read as on no chain; it now walks through
them as through buffers.

Both B levels were then signed off with ``--record`` on these layouts: the B
slice gave SIGNOFF PASS with setup +22.1 ps, hold +8.1 ps and 48.6 mW
(commit fb81af7), and the B top SIGNOFF PASS with setup +71.3 ps, hold
+8.5 ps, 222.2 mW and 0.65% drop (commit f4e1919; verdict lines in *Sign-off
report excerpts*). The B top's worst setup path at SS is the ECO's own: the
register read through two spare gates (``spare_0_7``, ``spare_99_9``) into
``u_bridge.held_rdata[0]``, 15.2 ps below the A top's worst (+86.5 ps).

What was not checked: the trials' figures are the flow's own, not sign-off's;
the flat skew was measured only on the 1.2 layouts, not on the trials. Flat
timing of the 1.2 A layouts: setup +43.0 ps at SS, hold +9.3 ps at FF.
