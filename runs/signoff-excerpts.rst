Sign-off report excerpts
========================

The verdict lines of the last full sign-off of each level, on the layouts of
commit 8df5567 (``signoff run signoff/LEVEL.toml --record``). The slice's
drop row in the pending list was removed after this run, so its only open
check is now mutants.

atc_slice
---------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  macros       11 of 11 items passed, 48 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  crossings    2 of 2 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  corners      11 of 11 items passed, 174 s
   PASS  slack        36 of 36 items passed, 174 s
   PASS  lvs          7 of 7 items passed, 188 s
   PASS  routing      5 of 5 items passed, 302 s
   PASS  bench        15 of 15 items passed, 441 s
   PASS  exceptions   3 of 3 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 445 s
   PASS  clocks       10 of 10 items passed, 445 s
   PASS  sdc          20 of 20 items passed, 446 s
   PASS  rtl          6 of 6 items passed, 509 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  drc          3 of 3 items passed, 588 s
   OPEN  mutants      1 of 2 items passed, 660 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   PASS  power        3 of 3 items passed, 696 s
   FAIL  ir           2 of 3 items passed, 758 s
           fail pending/*: nothing fails under the pending row atc_slice:ir: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL atc_slice (not signed off): 25 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

atc_tracker
-----------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  macros       7 of 7 items passed, 48 s
   PASS  crossings    2 of 2 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  electrical   13 of 13 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  corners      11 of 11 items passed, 108 s
   PASS  slack        36 of 36 items passed, 109 s
   PASS  rtl          6 of 6 items passed, 126 s
   PASS  bench        15 of 15 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  routing      5 of 5 items passed, 184 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  clocks       10 of 10 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  sdc          20 of 20 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 360 s
   PASS  power        3 of 3 items passed, 424 s
   PASS  drc          3 of 3 items passed, 430 s
   PASS  ir           2 of 2 items passed, 484 s
   OPEN  mutants      1 of 2 items passed, 493 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN atc_tracker (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

atc_top
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  crossings    8 of 8 items passed, 126 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  macros       11 of 11 items passed, 158 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 215 s
   PASS  corners      11 of 11 items passed, 218 s
   PASS  rtl          6 of 6 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 370 s
   PASS  power        4 of 4 items passed, 524 s
   PASS  routing      5 of 5 items passed, 578 s
   OPEN  ir           0 of 2 items passed, 653 s
           fail drop/VDD: 9.669 % (at most 1.4), 67.7 mV at clkbuf_6_5__f_clock_root_out (246.564, 8.91)
           fail drop/VSS: 10.561 % (at most 1.4), 73.9 mV at clkbuf_6_1__f_clock_root_out (213.408, 10.8)
   PASS  lvs          7 of 7 items passed, 698 s
   PASS  mutants      2 of 2 items passed, 812 s
   PASS  clocks       16 of 16 items passed, 970 s
   PASS  exceptions   3 of 3 items passed, 970 s
   PASS  constrained  19 of 19 items passed, 970 s
   PASS  sdc          21 of 21 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1259 s
   OPEN  levels       0 of 2 items passed, 0 s
           fail atc_slice: build/signoff/atc_slice/report.json says FAIL
           fail atc_tracker: build/signoff/atc_tracker/report.json says OPEN
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN atc_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
