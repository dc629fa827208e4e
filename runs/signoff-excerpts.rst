Sign-off report excerpts
========================

The verdict lines of full sign-offs of each level (``signoff run
signoff/LEVEL.toml --record``), oldest first. The first sections were made in
the working build of commits 7cbcebb to 73acd21 on the slices and the tracker
as built from commit 8df5567 and the top as built from commit 5f9909b; the
last section is that of release 1.3.

atc_slice
---------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  crossings    2 of 2 items passed, 90 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  corners      11 of 11 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  macros       11 of 11 items passed, 177 s
   PASS  routing      5 of 5 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  bench        15 of 15 items passed, 1028 s
   PASS  rtl          6 of 6 items passed, 1032 s
   PASS  coverage     3 of 3 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  exceptions   3 of 3 items passed, 1152 s
   PASS  constrained  19 of 19 items passed, 1152 s
   PASS  clocks       10 of 10 items passed, 1152 s
   PASS  sdc          20 of 20 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  gatesim      24 of 24 items passed, 1586 s
   PASS  power        3 of 3 items passed, 1861 s
   PASS  ir           2 of 2 items passed, 1913 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

atc_tracker
-----------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  macros       7 of 7 items passed, 49 s
   PASS  crossings    2 of 2 items passed, 73 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   13 of 13 items passed, 97 s
   PASS  corners      11 of 11 items passed, 98 s
   PASS  slack        36 of 36 items passed, 98 s
   PASS  rtl          6 of 6 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 308 s
   PASS  routing      5 of 5 items passed, 308 s
   PASS  constrained  19 of 19 items passed, 308 s
   PASS  clocks       10 of 10 items passed, 308 s
   PASS  sdc          20 of 20 items passed, 308 s
   PASS  bench        15 of 15 items passed, 1170 s
   PASS  coverage     3 of 3 items passed, 1238 s
   PASS  power        3 of 3 items passed, 1260 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1304 s
   PASS  mutants      2 of 2 items passed, 1372 s
   PASS  gatesim      24 of 24 items passed, 1831 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

atc_top
-------

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  crossings    8 of 8 items passed, 107 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 202 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  rtl          6 of 6 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  bench        16 of 16 items passed, 1292 s
   PASS  macros       11 of 11 items passed, 1377 s
   PASS  power        4 of 4 items passed, 1408 s
   PASS  clocks       16 of 16 items passed, 1485 s
   PASS  constrained  19 of 19 items passed, 1486 s
   PASS  exceptions   3 of 3 items passed, 1486 s
   PASS  sdc          21 of 21 items passed, 1486 s
   PASS  coverage     3 of 3 items passed, 1593 s
   PASS  routing      5 of 5 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 1742 s
   PASS  gatesim      24 of 24 items passed, 2029 s
   PASS  drc          3 of 3 items passed, 2032 s
   PASS  mutants      2 of 2 items passed, 2216 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


Release 1.1 work (working tree, ``--record``)
---------------------------------------------

The A top on the layouts of commit 29423d0, ``signoff run signoff/atc_top.toml --record``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    4 of 4 items passed, 36 s
   PASS  crossings    8 of 8 items passed, 75 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        36 of 36 items passed, 117 s
   PASS  corners      11 of 11 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  rtl          6 of 6 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  sdc          21 of 21 items passed, 567 s
   PASS  macros       11 of 11 items passed, 1177 s
   PASS  routing      5 of 5 items passed, 1208 s
   PASS  coverage     3 of 3 items passed, 1211 s
   PASS  bench        16 of 16 items passed, 1248 s
   PASS  gatesim      24 of 24 items passed, 1414 s
   PASS  power        4 of 4 items passed, 1520 s
   PASS  drc          3 of 3 items passed, 1676 s
   PASS  ir           2 of 2 items passed, 1683 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The B slice signed off again, ``signoff run signoff/atc_slice_b.toml -D a_build=build --record``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  macros       11 of 11 items passed, 63 s
   PASS  crossings    2 of 2 items passed, 70 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   13 of 13 items passed, 94 s
   PASS  slack        36 of 36 items passed, 97 s
   PASS  corners      11 of 11 items passed, 98 s
   PASS  frozen       7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  lvs          7 of 7 items passed, 133 s
   PASS  routing      5 of 5 items passed, 268 s
   PASS  constrained  19 of 19 items passed, 318 s
   PASS  exceptions   3 of 3 items passed, 318 s
   PASS  clocks       10 of 10 items passed, 318 s
   PASS  sdc          20 of 20 items passed, 318 s
   PASS  rtl          6 of 6 items passed, 1112 s
   PASS  bench        15 of 15 items passed, 1202 s
   PASS  coverage     3 of 3 items passed, 1217 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  gatesim      24 of 24 items passed, 2110 s
   PASS  power        3 of 3 items passed, 2273 s
   PASS  ir           2 of 2 items passed, 2308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The B top on the 1.1 A top, ``signoff run signoff/atc_top_b.toml -D a_build=build --record``, with the
frozen list that names the moved mask flop:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  crossings    8 of 8 items passed, 85 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  corners      11 of 11 items passed, 130 s
   PASS  frozen       7 of 7 items passed, 134 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  lvs          7 of 7 items passed, 416 s
   PASS  clocks       16 of 16 items passed, 541 s
   PASS  constrained  19 of 19 items passed, 541 s
   PASS  exceptions   3 of 3 items passed, 541 s
   PASS  sdc          21 of 21 items passed, 544 s
   PASS  macros       11 of 11 items passed, 1171 s
   PASS  bench        16 of 16 items passed, 1366 s
   PASS  coverage     3 of 3 items passed, 1390 s
   PASS  routing      5 of 5 items passed, 1419 s
   PASS  rtl          6 of 6 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2182 s
   PASS  power        4 of 4 items passed, 2209 s
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  gatesim      24 of 24 items passed, 2520 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record


Release 1.2 work (working tree, ``--record``)
---------------------------------------------

The A slice and tracker on the layouts of commit 7b3dd33 and the A top on
the layout of commit 71cb0d8, ``signoff run signoff/LEVEL.toml --record -j 8``.

The slice:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  electrical   13 of 13 items passed, 135 s
   PASS  parasitics   3 of 3 items passed, 137 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  corners      11 of 11 items passed, 138 s
   PASS  crossings    2 of 2 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 144 s
   PASS  macros       11 of 11 items passed, 886 s
   PASS  exceptions   3 of 3 items passed, 1131 s
   PASS  constrained  19 of 19 items passed, 1131 s
   PASS  clocks       10 of 10 items passed, 1131 s
   PASS  sdc          20 of 20 items passed, 1132 s
   PASS  power        3 of 3 items passed, 1789 s
   PASS  routing      5 of 5 items passed, 1808 s
   PASS  ir           2 of 2 items passed, 2274 s
   PASS  rtl          6 of 6 items passed, 2323 s
   PASS  bench        15 of 15 items passed, 2353 s
   PASS  coverage     3 of 3 items passed, 2359 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  gatesim      24 of 24 items passed, 2397 s
   PASS  mutants      2 of 2 items passed, 2727 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tracker:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 60 s
   PASS  parasitics   3 of 3 items passed, 61 s
   PASS  electrical   13 of 13 items passed, 61 s
   PASS  slack        36 of 36 items passed, 63 s
   PASS  corners      11 of 11 items passed, 68 s
   PASS  crossings    2 of 2 items passed, 74 s
   PASS  macros       7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 102 s
   PASS  exceptions   3 of 3 items passed, 204 s
   PASS  constrained  19 of 19 items passed, 204 s
   PASS  clocks       10 of 10 items passed, 204 s
   PASS  sdc          20 of 20 items passed, 204 s
   PASS  routing      5 of 5 items passed, 769 s
   PASS  rtl          6 of 6 items passed, 1468 s
   PASS  coverage     3 of 3 items passed, 1469 s
   PASS  power        3 of 3 items passed, 1505 s
   PASS  bench        15 of 15 items passed, 2098 s
   PASS  ir           2 of 2 items passed, 2173 s
   PASS  gatesim      24 of 24 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  mutants      2 of 2 items passed, 2325 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 203 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        36 of 36 items passed, 213 s
   PASS  corners      11 of 11 items passed, 219 s
   PASS  crossings    8 of 8 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  rtl          6 of 6 items passed, 1140 s
   PASS  equiv        6 of 6 items passed, 1420 s
   PASS  bench        16 of 16 items passed, 1458 s
   PASS  coverage     3 of 3 items passed, 1513 s
   PASS  clocks       16 of 16 items passed, 1969 s
   PASS  constrained  19 of 19 items passed, 1969 s
   PASS  exceptions   3 of 3 items passed, 1969 s
   PASS  sdc          21 of 21 items passed, 1970 s
   PASS  routing      5 of 5 items passed, 2042 s
   PASS  grid         7 of 7 items passed, 2075 s
   PASS  power        4 of 4 items passed, 2140 s
   PASS  macros       11 of 11 items passed, 2434 s
   PASS  ir           2 of 2 items passed, 2485 s
   PASS  gatesim      24 of 24 items passed, 2677 s
   PASS  drc          3 of 3 items passed, 3054 s
   PASS  mutants      2 of 2 items passed, 3305 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The B slice on the 1.2 slice, ``signoff run signoff/atc_slice_b.toml --record -j 8``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 33 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  electrical   13 of 13 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 87 s
   PASS  corners      11 of 11 items passed, 90 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  frozen       7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 126 s
   PASS  exceptions   3 of 3 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 242 s
   PASS  clocks       10 of 10 items passed, 243 s
   PASS  sdc          20 of 20 items passed, 243 s
   PASS  crossings    2 of 2 items passed, 1278 s
   PASS  equiv        6 of 6 items passed, 1290 s
   PASS  rtl          6 of 6 items passed, 1300 s
   PASS  routing      5 of 5 items passed, 2464 s
   PASS  coverage     3 of 3 items passed, 2523 s
   PASS  bench        15 of 15 items passed, 3550 s
   PASS  drc          3 of 3 items passed, 3564 s
   PASS  gatesim      24 of 24 items passed, 3616 s
   PASS  power        3 of 3 items passed, 3678 s
   PASS  ir           2 of 2 items passed, 3720 s
   PASS  mutants      2 of 2 items passed, 3751 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       42 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The B top on the 1.2 top, ``signoff run signoff/atc_top_b.toml --record -j 8`` (layout of commit
71cb0d8's flow, recorded at commit f4e1919):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  frozen       7 of 7 items passed, 165 s
   PASS  crossings    8 of 8 items passed, 173 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  macros       11 of 11 items passed, 2605 s
   PASS  bench        16 of 16 items passed, 2614 s
   PASS  power        4 of 4 items passed, 2705 s
   PASS  coverage     3 of 3 items passed, 2834 s
   PASS  constrained  19 of 19 items passed, 3009 s
   PASS  clocks       16 of 16 items passed, 3009 s
   PASS  exceptions   3 of 3 items passed, 3009 s
   PASS  sdc          21 of 21 items passed, 3010 s
   PASS  ir           2 of 2 items passed, 3707 s
   PASS  routing      5 of 5 items passed, 3841 s
   PASS  rtl          6 of 6 items passed, 3914 s
   PASS  gatesim      24 of 24 items passed, 4036 s
   PASS  drc          3 of 3 items passed, 4569 s
   PASS  mutants      2 of 2 items passed, 4713 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record


Release 1.3 (working build of commit 0e16f0c)
---------------------------------------------

The slice and the tracker, whose inputs are those of 1.2, signed off again
without ``--record`` (their record check compares with the 1.2 figures),
then the rebuilt top with ``--record``. The last lines of the slice and the
tracker:

::

   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS atc_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top, ``signoff run signoff/atc_top.toml --record``:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  parasitics   3 of 3 items passed, 130 s
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  slack        36 of 36 items passed, 133 s
   PASS  corners      11 of 11 items passed, 135 s
   PASS  rtl          6 of 6 items passed, 159 s
   PASS  macros       11 of 11 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 509 s
   PASS  exceptions   3 of 3 items passed, 784 s
   PASS  clocks       16 of 16 items passed, 784 s
   PASS  constrained  19 of 19 items passed, 784 s
   PASS  sdc          21 of 21 items passed, 786 s
   PASS  bench        16 of 16 items passed, 1325 s
   PASS  routing      5 of 5 items passed, 1472 s
   PASS  coverage     3 of 3 items passed, 1529 s
   PASS  gatesim      24 of 24 items passed, 1644 s
   PASS  power        4 of 4 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 1815 s
   PASS  ir           2 of 2 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 1967 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The B slice, ``signoff run signoff/atc_slice_b.toml -D a_build=build``, last
lines:

::

   PASS  record       44 of 44 items passed, 0 s
   SIGNOFF PASS atc_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The B top, ``signoff run signoff/atc_top_b.toml -D a_build=build --record``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  crossings    7 of 7 items passed, 119 s
   PASS  parasitics   3 of 3 items passed, 136 s
   PASS  electrical   13 of 13 items passed, 138 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  corners      11 of 11 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  frozen       7 of 7 items passed, 188 s
   PASS  design       14 of 14 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 526 s
   PASS  clocks       16 of 16 items passed, 692 s
   PASS  exceptions   3 of 3 items passed, 692 s
   PASS  constrained  19 of 19 items passed, 692 s
   PASS  sdc          21 of 21 items passed, 699 s
   PASS  macros       11 of 11 items passed, 730 s
   PASS  rtl          6 of 6 items passed, 1276 s
   PASS  routing      5 of 5 items passed, 1413 s
   PASS  bench        16 of 16 items passed, 1415 s
   PASS  coverage     3 of 3 items passed, 1482 s
   PASS  power        4 of 4 items passed, 2063 s
   PASS  drc          3 of 3 items passed, 2158 s
   PASS  ir           2 of 2 items passed, 2206 s
   PASS  gatesim      24 of 24 items passed, 2516 s
   PASS  mutants      2 of 2 items passed, 2912 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       43 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS atc_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
