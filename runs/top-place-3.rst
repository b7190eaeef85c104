.. ======================================================================
.. top-place-3.rst
.. Third round of top timing and the first routed top
.. ======================================================================

=============================
Runs top-place-3 and top-route
=============================

1. Causes and fixes
===================

Run top-place-2-8 left the top 158.4 ps short after placement. Three
paths were fixed in the RTL (commit 12118c6). The scan lane's FP32
multiplier formed a 24 x 12 product in one stage and now has a
four-stage form of its own that forms four 24 x 6 products first. The
running sum took its adder's result straight back into the adder's
first stage and now takes it from its register a cycle later. The reset
net from the synchronizer to all eight tiles became a register for each
tile. The six engine runs pass with 3,588 cycles a chunk.

The remaining misses lay in the exponential of the shared arithmetic,
which the signed-off tile holds too, so its RTL was left as it is. Its
full adders leave placement at their first size. A setup repair on the
detailed placement, and the router's repair of every reachable end in
place of the worst alone, closed them in run r3 (commit 45638fa).

Global routing after the clock tree then overflowed at the south-east
trunk fence, 3,951 tracks. The placer had filled the bus band with the
collector's rows and the feeder's registers. Soft blockages now keep
the band beside each fence for wires, which left 2,313 tracks, all on
the fence's west edge. There, the feeder's bus and the western tiles'
bus cross a cut of the 30 um band, about 1,200 nets against about
1,050 tracks::

  x=408: 1186 nets without a tile pin, 91 to tile 4 feed_data, 83 to tile 5 feed_data
  Tightest area (407.0, 28.5) (409.3, 30.8) um: 126% of what detailed routing can fill

2. Runs
=======

The table below gives the runs of this round (SS, mode func, estimated
wires before routing).

====== ========================================== ========== ========== =========
Run    Change                                     Placed     After tree Overflow
====== ========================================== ========== ========== =========
r1     RTL of commit 12118c6                      -144.6     \-         \-
r2     setup repair on the placement              -110.5     -144.1     3,951
r3     band kept for wires, every reachable end   +18.5      +16.0      2,313
r4     fence at the band's end nearest the feeder -177.7     -147.5     2,298
====== ========================================== ========== ========== =========

Run r3's hold after the tree was +12.6 ps at SS and +10.0 ps at FF, and
shift mode had no miss. The detailed router left 796 violations in r3,
590 of them within 10 um of the fence's west edge, and the flow stopped
on unrouted nets. Run r4 moved the overflow to the band's west end and
the router's violations rose to 8,943 before it was stopped, so its
fence was dropped. Between placements of nearly the same netlist the
worst slack moved by 196 ps (r3 and r4), all of it in the exponential.

3. Clock tree
=============

The tree builder balanced the tiles' insertion delay from their views
against the top's registers (r2, SS, estimated wires)::

  top flops: 19331, clock arrival min 570.7 p5 573.5 median 575.7 p95 578.7 max 585.4
  SRAM clock pins: 571.8 to 581.6
  tile clock pins: 270.1 to 284.7, plus the tile's own 275 to 293

4. Open
=======

The bus band's capacity at the fence is the limit. Trunk registers for
each column of tiles, or tile pins grouped towards the fence, would
halve the nets at the cut. The exponential's margin depends on the
placement, so its RTL should get another stage when the tile is signed
off again.
