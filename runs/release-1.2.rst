Release 1.2 run
===============

Run: ``make -j3 signoff`` in a clean clone of commit f4e1919, with an empty
``build/`` and the locked limits beside the clone, on 2026-12-23 from
01:26:33 to 04:44:02 UTC: one uninterrupted run, exit 0, wall time
3 h 17 min 29 s (11,849 s). Nothing was run by hand on its build. The commits after f4e1919 change
records and documents only.

Release 1.2 rebuilds every level to recover the partitions' buffers at
their causes and to finish the top's (record *Buffers of the partitions and
the top: release 1.1 against 1.2*), and rebuilds both B layouts on the 1.2 A
layouts by their own ECOs. The RTL, the testbench and every limit are those of 1.1.

The clone's five layouts are the signed-off ones: the final DEFs of the
slice, the tracker and the top, and those of the B slice and the B top, and
the GDS of every level of both steppings, equal byte for byte those in the working build from
which ``runs/signoff.csv`` was recorded.

What ran, in order
------------------

The end times are those of each step's last output file or report.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - ``make handoff``: every A level from synthesis to GDS and views
     - 01:31
     - built
   * - ``make handoff-b``: both ECOs, ``make eco-check``, every B level's
       GDS and views
     - 01:31
     - built (with ``-j3``, interleaved with ``make handoff``); ECO check
       passed (18 and 30 spare cells, XOR clean at every level)
   * - ``signoff run signoff/atc_slice.toml``
     - 02:00
     - SIGNOFF PASS
   * - ``signoff run signoff/atc_tracker.toml``
     - 02:23
     - SIGNOFF PASS
   * - ``signoff run signoff/atc_top.toml``
     - 02:53
     - SIGNOFF PASS
   * - ``make checks``: targets, flat timing, four-state reset check, the A
       top's equivalence proof, scan shift
     - 03:02
     - passed
   * - ``make signoff-b``: bump-site and frozen-list checks, then
       ``signoff run signoff/atc_slice_b.toml``
     - 03:41
     - checks passed; SIGNOFF PASS
   * - ``signoff run signoff/atc_top_b.toml``
     - 04:29
     - SIGNOFF PASS
   * - ``make eco-check``
     - by 04:34
     - passed
   * - ``make checks-b``: scan shift, flat timing, both B equivalence proofs
     - 04:44
     - passed

Every sign-off run compared its figures with ``runs/signoff.csv`` (record:
44, 44, 45, 44 and 45 items passed), and the lock check passed at every level
(3 of 3 items at the A levels, 2 of 2 at the B levels). Peak memory was not
measured.

For the first 30 minutes, the landing check (``.ci/run`` in another clean
clone, at a lower priority) ran beside it, so the first steps' times are
longer than alone.

A stepping
----------

Setup at SS, hold, static drop, power on the workload and mutants caught
(overall, control), from each run's report:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power (mW)
     - Mutants
   * - slice
     - +22.1
     - +8.1
     - 0.51%
     - 48.6
     - 27 of 30, 16 of 20
   * - tracker
     - +45.4
     - +11.2
     - 0.41%
     - 13.9
     - 28 of 30, 16 of 20
   * - top
     - +86.5
     - +8.5
     - 0.65%
     - 222.2
     - 28 of 30, 18 of 20

The partitions' and the top's last lines:

::

   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atc_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS atc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's scripts on the A stepping (``make checks``): every chain
shifted (6 of the slice, 5 of the tracker, 37 of the top), the four-state
reset check passed on the RTL and the netlist, every flat timing and target
line passed, and the A top's final netlist was proved equal to the RTL
(EQUIVALENT at 02:55:57). The main lines:

::

   pass   flat_setup_wns_func_SS                         43.0  at least 0 ps
   pass   flat_hold_wns_func_FF                           9.3  at least 0 ps
   pass   flat_setup_wns_shift_SS                       218.5  at least 0 ps
   pass   flat_hold_wns_shift_FF                          9.3  at least 0 ps
   pass   flat_latency_clk_SS                           461.1  at most 600.0 ps
   pass   flat_skew_clk_SS                               91.0  at most 100.0 ps
   pass   outline_ratio                                  2.11  1.8 to 2.2 (429.4 by 203.0 um)
   pass   slice_utilization_pct                          51.3  53.0 within 2 points
   pass   tracker_utilization_pct                        46.7  48.0 within 2 points
   pass   top_slvt_pct                                    3.8  at most 35
   pass   top_spare_area_pct                             4.10  at least 3
   pass   top_spare_reach_um                             11.6  at most 25, 0 cells beyond
   pass   ir_drop_total_pct                              1.15  at most 2.0, worst partition plus top

B stepping
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Drop
     - Power (mW)
     - Mutants
   * - slice (B)
     - +22.1
     - +8.1
     - 0.51%
     - 48.6
     - 27 of 30, 16 of 20
   * - top (B)
     - +71.3
     - +8.5
     - 0.65%
     - 222.2
     - 28 of 30, 18 of 20

The B top's verdict lines:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  crossings    8 of 8 items passed, 114 s
   PASS  grid         7 of 7 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 142 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  design       14 of 14 items passed, 192 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  constrained  19 of 19 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 654 s
   PASS  exceptions   3 of 3 items passed, 654 s
   PASS  sdc          21 of 21 items passed, 655 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  macros       11 of 11 items passed, 1301 s
   PASS  rtl          6 of 6 items passed, 1370 s
   PASS  bench        16 of 16 items passed, 1439 s
   PASS  coverage     3 of 3 items passed, 1442 s
   PASS  routing      5 of 5 items passed, 1623 s
   PASS  power        4 of 4 items passed, 2059 s
   PASS  ir           2 of 2 items passed, 2184 s
   PASS  drc          3 of 3 items passed, 2229 s
   PASS  gatesim      24 of 24 items passed, 2485 s
   PASS  mutants      2 of 2 items passed, 2872 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       45 of 45 items passed, 0 s
   SIGNOFF PASS atc_top_b: 31 passed; not applicable: antenna, rebuilt, faults

and the B slice's last line:

::

   SIGNOFF PASS atc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO check (``make eco-check``, in ``make handoff-b`` and again after the
B sign-offs), each time:

::

   check_eco: atc_slice passed, 18 spare cells in use of at most 30
   check_eco: atc_top passed, 30 spare cells in use of at most 30
   atc_slice: xor: 19 layers below V1 compared, 0 differ
   atc_tracker: xor: 19 layers below V1 compared, 0 differ
   atc_top: xor: 20 layers below V1 compared, 0 differ
   eco-check: passed

``make checks-b``: every chain of the B slice (6) and the B top (37)
shifted, all 42 flat timing lines of the B top over the B slices passed
(setup +39.9 ps at SS, hold +10.1 ps at FF, latency 461.2 ps and skew
91.0 ps at SS), and both B layout netlists were proved equal to the patched
RTL (EQUIVALENT, the slice at 04:43:52 and the top at 04:44:01); its last line
is ``checks-b: passed``.

What this run does not show
---------------------------

- Four of the 1.2 aims stay missed, each in ``signoff/pending`` with its best
  figure and cause: the slice's placed cells (26,775 against 26,500), the
  tracker's placed cells and hold buffers (19,953 against 19,500, 733 against
  700) and the top's hold buffers (1,525 against 1,500). The placed-cell
  count stays open as well: 162,374 with four slices against the
  requirements' "about 109,000" (``placed_cells_total``).
- The cell counts by origin, hold and placement buffers and power split by
  kind come from the make targets named in *Buffers of the partitions and
  the top: release 1.1 against 1.2*, run on the working build, whose layouts this run rebuilt
  byte for byte; they are not part of ``make signoff``.
- Continuous integration ran beside it, not as part of this run: ``.ci/run``
  in a clean clone of commit 48d1ac9 (the flow of f4e1919; f4e1919 adds only
  the B top's recorded figures), outside the project's folder, with the
  locked limits beside it and an empty ``HOME``, passed (``ci: passed``,
  exit 0, 5,011 s).
