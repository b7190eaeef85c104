.. ======================================================================
.. top-place-16.rst
.. Top placement with the routed tile's views
.. ======================================================================

==================================
Runs top-place-0 to top-place-16
==================================

1. What was run
===============

The top was synthesized with the tiles as black boxes and placed on its
L-shaped floorplan with the routed tile's LEF and SS Liberty view
(tile-route-1), scan swapped and stitched, and timed at SS in mode func
with estimated wires (``make place-ssm_engine``, about 2.5 minutes a run,
6 threads). The die is 535.68 um square with a 111.51 um tile.

2. Causes and fixes
===================

The first run missed by 394 ps. The worst paths ran from the tiles'
result ports across the cluster to the collector, from the collector's
descriptor logic to 2,048 row enables, and from the state macros through
the BF16 rounding into the feeders' capture. The global placer also
buffered the tile nets in straight lines through the bands. The fixes,
in commits 36ce86b and 97dd823, were registered per-word row enables
made a cycle ahead, a registered write request into the state store,
rounding before the feeders' capture with a log-depth carry, enables per
cluster, a local copy of the offered pass in the sequencer, fences that
hold the result registers in the bands, and no placer buffers on the
tile nets until global placement is done. Unit fences, a fence on the
reset synchronizer and a placement without timing drive were tried and
dropped, because each made the slack worse.

The table below gives the runs that decided something.

====== ========================================== ========= ======== ==========
Run    Change                                     WNS (ps)  TNS (ns) Endpoints
====== ========================================== ========= ======== ==========
0      baseline                                   -393.7    -36.6    404
1      result registers fenced                    -466.8    -36.8    748
4      row copies, rounding before capture        -267.0    -31.9    491
5      per-word copies, tile nets held            -249.2    -15.0    344
7      sequencer offer copy, registered request   -264.8    -15.0    219
16     result valid unfenced                      -264.7    -15.7    257
====== ========================================== ========= ======== ==========

3. Remaining misses
===================

These paths are the worst of run 16::

  scan_in[6] -> g_tile[2] scan input                    -264.7 ps
  u_loader.u_running_sum token select into the adder    -196.9 ps
  u_scan_unit operand -> u_multiply stage 1             -158.5 ps
  result_valid[0] -> collector row copies               -118.0 ps

The scan-in ports carry a 500 ps input budget in mode func although
nothing is shifted there, and the north-west tiles stand 300 to 500 um
from the pins. The running sum feeds the adder's output back through a
token select into the adder's first stage.

Global routing of run 16 overflowed on 2,884 edges (M2 930, M4 992, M6
946), 0.3% of the die above capacity, mostly at the east edge of the
south-east trunk fence. The south-west quadrant is 26.6% utilized. Hold
at FF and mode shift were not checked.
