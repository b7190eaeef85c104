.. ======================================================================
.. top-signoff-1.rst
.. First whole sign-off run of the top level
.. ======================================================================

====================
Run top-signoff-1
====================

1. What was run
===============

The top of run top-route-2 (commit 15d53a6) was signed off whole with
the tile as a hardened block, from the tile's views and its sign-off run
tile-signoff-1 (``signoff run signoff/ssm_engine.toml -j 4 --record``,
stopped after 74 minutes). The run read a copy of the tree at that
commit with the top's final database and GDS from the build, so that no
edit of the checkout could reach it while it ran.

2. Results
==========

These lines come from the sign-off report::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  OPEN  size         1 of 2 items passed, 87 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 149 s
  PASS  design       14 of 14 items passed, 195 s
  PASS  placement    4 of 4 items passed, 222 s
  PASS  bench        9 of 9 items passed, 265 s
  PASS  coverage     3 of 3 items passed, 359 s
  PASS  crossings    5 of 5 items passed, 397 s
  PASS  grid         7 of 7 items passed, 438 s
  PASS  equiv        6 of 6 items passed, 603 s
  PASS  parasitics   3 of 3 items passed, 1829 s
  PASS  electrical   13 of 13 items passed, 1829 s
  PASS  slack        42 of 42 items passed, 1834 s
  PASS  corners      11 of 11 items passed, 1836 s
  PASS  lvs          7 of 7 items passed, 2171 s
  PASS  power        3 of 3 items passed, 2258 s
  PASS  rtl          7 of 7 items passed, 2373 s
  PASS  gatesim      12 of 12 items passed, 2926 s
  PASS  macros       19 of 19 items passed, 3059 s
  PASS  ir           2 of 2 items passed, 3553 s

Setup slack at SS in mode func was +2.0 ps, from a tile result register
to the collector's rows, and hold slack +9.2 ps at FF. Each tile counts
with the 16.69 mW of its own run.

3. Open
=======

The run was stopped in its DRC and its constraint audit. The DRC had
checked 24 of its 628 windows, two at a time, in 55 minutes, and found
47,318 markers there, most of them at vias between the top's straps and
on M4 and M5, and some in the cells' front-end layers::

  V5.M6.AUX.2 27,920   V7.M8.AUX.2 3,696   V4.M5.AUX.2 3,676
  V6.M7.AUX.2  2,963   M4.S.5      2,730   V2.M3.AUX.2 1,838
  M5.S.5       1,064   LIG.S.4-5     966   GATE.S.1      272

The 24 windows lie in the logic spines between the SRAM columns, the
scan spine (x 99 to 140 um) and the feeder spine (x 208 to 220 um), at
y 59 to 190 um, with 1,130 to 2,939 markers each. The cause is not yet
found. The router reported no violation, and the tile's own run
passed the same deck. The constraint audit (sdc, constrained and
exceptions) had run 65 minutes in each mode on the routed top, and the
clocks, levels, goals and record checks were not reached. Each is a row
of signoff/pending. The size check stays open: the top's own logic is
78,187 cells against 51,000.

The checks that the report marks as not verified are the reset and
scan-input crossings, which are taken on their listed reasons. The
equivalence of 292 of 63,976 compare points rests on 20,000 random
cycles, not on a proof, and the LVS traced the tiles to their pins.
