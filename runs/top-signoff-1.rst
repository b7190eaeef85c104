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

The run was stopped in its DRC and its constraint audit. On the four
cores it was given, the DRC had checked 26 of its 628 windows, two at a
time, in 45 minutes. Its report was never written, so the markers were
read from the deck's own result files afterwards (next section). The
constraint audit (sdc, constrained and exceptions) had run 43 minutes in
each mode on the routed top, and had finished its first pass over the
1,325 port bits and a fifth of its second; the command's bound for one
tool is an hour, so it would have stopped there. The clocks, levels,
goals and record checks were not reached. Each is a row of
signoff/pending. The size check stays open: the top's own logic is
78,187 cells against 51,000.

The checks that the report marks as not verified are the reset and
scan-input crossings, which are taken on their listed reasons. The
equivalence of 292 of 63,976 compare points rests on 20,000 random
cycles, not on a proof, and the LVS traced the tiles to their pins.

4. The DRC markers, read again
==============================

The deck's result files of the 26 windows hold 47,318 markers, most of
them at vias between straps and signal layers and on M4 and M5, and some
in the cells' front-end layers::

  V5.M6.AUX.2 27,920   V7.M8.AUX.2 3,696   V4.M5.AUX.2 3,676
  V6.M7.AUX.2  2,963   M4.S.5      2,730   V2.M3.AUX.2 1,838
  M5.S.5       1,064   LIG.S.4-5     966   GATE.S.1      272

A first reading took these for faults. Read against the command's
rules for the kit (``signoff help decks``, section ASAP7), they are not:
the command judges only a rule that stock blocks do not break, and
counts a marker only where it touches its window, not in the 0.6 um of
shapes around it that each window's file holds whole. Of the markers,
38,135 touch their windows, and every one of them lies in a rule that
stock blocks break too (via arrays under wide straps, wire rules that
the technology LEF does not give the router, and the cells' own
abutment), which the command counts as stock markers and does not
judge; the tile's passing run counted 15,991 such markers. The other
markers, of nine rules the command would judge (M4.S.2 112, GCUT.AUX.1
84, M4.W.5 44 and a few of M2, M3, M5 and M7), all lie in the windows'
margins: a cut gate layer whose gate lies outside the margin, and wire
ends beside SRAM pins. So the 26 windows that ran hold no marker that
counts, and the run said nothing about the other 602.

The reading was made from the window files with KLayout, windows taken
from the command's own grid of the die into 56 by 56 squares; it is an
aid to reading, not a check, and the DRC stays open until a run of the
command ends.

