.. ======================================================================
.. tile-route-1.rst
.. First routed tile and its sign-off run
.. ======================================================================

===================
Run tile-route-1
===================

1. What was run
===============

The placed tile of tile-place-2 was taken through the clock tree, global
and detailed routing, fill and the final views (``make views-ssm_tile
picture-ssm_tile THREADS=8``, about 4 minutes), at the RTL of commit
ee2c2da, and a whole sign-off run followed (``signoff run
signoff/ssm_tile.toml``, 34 minutes).

2. Figures by stage
===================

The table below gives the figures of each stage. Timing is mode func,
setup at SS and hold at SS and FF.

======== ======== ====== =========== ============= ===========================
Stage    Cells    Util   Setup (ps)  Hold SS / FF  Other
======== ======== ====== =========== ============= ===========================
place    44,979   68.9%  -31.4       +8.2          before repair
cts      ~51,000  74.0%  +22.5       +6.2 / +6.9   skew 11.3 ps, 4,461 hold buffers
grt      51,813   74.5%  +14.3       +15.3 / +10.0 overflow 0 after 3 passes
route    51,813   74.5%  +21.7       +9.4 / +8.2   0 router violations
final    51,813   74.5%  +21.5       +9.4 / +8.2   37,849 fill cells
======== ======== ====== =========== ============= ===========================

The clock tree's insertion delay is 307 to 319 ps. The slow view's clock
to output is 416 ps and the fast view's 216 ps, so each view came from a
session with its own corner.

3. Sign-off
===========

These lines come from the sign-off report::

  PASS  placement    4 of 4 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  equiv        5 of 5 items passed
  PASS  rtl          6 of 6 items passed

Setup slack was 27.8 ps and hold slack 8.3 ps, the IR drop 0.30% of the
0.5% given to the tile, and power 16.7 mW in the workload.

The bench, gate-level simulation, coverage and mutants failed in that run
because the bench's case files were being rewritten while it ran, and
the record check failed because no row was recorded yet. They are run
again on a consistent tree before the release.

4. Weak points
==============

About 5,300 hold buffers, 10% of the cells, sit on scan paths between
neighbouring flip-flops. Ordering the chains by clock leaf after the tree
is built would remove most of them and was not tried. The flow's own
vectorless IR estimate (2.0% on VDD, 2.4% on VSS) is far above the
sign-off figure and was not used.
