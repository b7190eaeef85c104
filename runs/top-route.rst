.. ======================================================================
.. top-route.rst
.. First routed tops: bus band, SRAM seams and sign-off
.. ======================================================================

=====================
Runs top-route-1 and 2
=====================

1. Causes and fixes
===================

Run top-route-1 (r5, commit d5d40d9) routed the placement of
top-place-3 and left 796 router markers, 662 after the router's finish
step, almost all within 10 um of the south-east trunk fence's west edge.
Extraction refused the 145 shorts among them, so the final report
stopped, and the layout went to GDS by the flow's GDS step alone. About
1,200 nets cross the 30 um bus band there: the feeder's bus into the
trunk register and the bus from it to the western tiles.

Two fixes were tried. A trunk register for each column of tiles (run
r6, commit 6d30303) brought the feeder's bus to two fences on separately
buffered wires, about 1,590 nets crossed the band west of the first, and
global routing overflowed by 53,141 tracks; it was reverted (commit
89fbe1c). A 40 um band (run r7) took the overflow to 68 tracks, and the
router left 12 markers, all M4 spacing and one short at the seams where
stacked SRAMs abut, at their pin edges. The SRAMs now keep a 4.32 um
seam (run r8). The outline grows from 535.68 to 557.28 um a side.

2. Runs
=======

The table below gives the runs of this round. Slack is at SS in mode
func, placed on estimated wires and after the tree.

====== ======================================= ========= ========== ========= ========
Run    Change                                  Placed    After tree Overflow  Markers
====== ======================================= ========= ========== ========= ========
r5     placement of top-place-3 (top-route-1)  +18.5     +16.0      2,301     662
r6     trunk for each column                   -54.0     -37.6      53,141    \-
r7     40 um band                              -136.2    -38.8      68        12
r8     seams between stacked SRAMs             -5.6      -33.1      47        0
====== ======================================= ========= ========== ========= ========

Setup after global routing's repair was +5.6 ps in r7, and the router's
markers of r7 were::

  Metal Spacing  (95.4340, 86.1600) - (95.4580, 86.2080) on Layer M4
  Short          (139.5360, 86.2080) - (139.6090, 86.2320) on Layer M4
  Metal Spacing  (261.7920, 127.2000) - (261.8160, 127.2480) on Layer M4

3. Timing ECO
=============

Run r8 (top-route-2) routed with no marker and extracted cleanly. On
the extracted wires setup missed by 36.0 ps at SS, at the AXI output
ports and in the exponential, and hold by 12.8 ps at the AXI
write-response inputs. The ECO stage between routing and fill (commit
1eb661e) took the first repair round and undid the two after it::

  Routed: setup slack -35.975, total -294.153, hold slack -12.788, pins at or over limits 5.
  Round 1 kept: setup slack 1.829, total 0.000, hold slack 10.114, pins at or over limits 0.

Its 1,185 hold buffers routed without a marker. Sign-off's extraction
read one path 31.7 ps slower than the ECO's (-29.9 ps, from a tile
result register to the collector's rows), so the ECO now repairs setup
with 30 ps in hand (commit 7a4d1bf). Run again from the routed database,
it kept two rounds::

  Round 1 kept: setup slack 3.295, total 0.000, hold slack 5.009, pins at or over limits 1.
  Round 2 kept: setup slack 29.974, total 0.000, hold slack 9.977, pins at or over limits 0.

On that layout the sign-off run top-signoff-1 read +2.0 ps of setup at
SS and +9.2 ps of hold at FF. The final top holds 137,564 cells besides
304,014 fill and tap cells, at 45% of the core.

4. Own checks on the final layout
=================================

These ran on run r8's final netlist and DEF:

============================ ===================================================
Check                        Result
============================ ===================================================
Floorplan check              pass: 24 chains of 805 or 806 top flops, widest
                             tile channel 11.88 um, SLVT share 10.6%
Scan flush                   pass: 24 chains of 5,532 to 5,534 flops, 0 of 64
                             bits wrong in each
Four-state run, top and tile pass: no control output unknown after reset
============================ ===================================================
