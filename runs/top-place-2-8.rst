.. ======================================================================
.. top-place-2-8.rst
.. Second round of top placement timing
.. ======================================================================

=====================
Run top-place-2-8
=====================

1. Causes and fixes
===================

After top-place-16 the worst paths were the scan inputs to the far tiles
(-264.7 ps), the loader's running sum (-196.9 ps), the first stage of the
scan unit's multiplier (-158.5 ps) and the collector's row selects
(-118.0 ps). The scan inputs carry nothing in mode func, so their setup
check was cut there, with the equivalence check as the proof. The running
sum's adder now takes its second operand from a register made a cycle
ahead, the scan unit registers its operands in front of its multiplier
and adder, and the collector, state store, feeder and loader take their
selects from registered copies.

The table below gives the runs of this round (SS, mode func, placement,
estimated wires).

====== ============================================ ========= ======== =========
Run    Change                                       WNS (ps)  TNS (ns) Overflow
====== ============================================ ========= ======== =========
16     previous round                               -264.7    -15.71   2,884
16     constraints only                             -196.9    -14.03   \-
1      selects, scan stages, running sum step 1     -185.6    -13.66   \-
3      running sum step 2                           -112.6    -4.98    \-
6      loader copy                                  -184.6    -10.87   2,126
8      final RTL (commit ea20d7a)                   -158.4    -5.39    1,702
====== ============================================ ========= ======== =========

Sizing at the floorplan, moving the feeder's valids into the fences and
fence densities of 0.3 and 0.65 were tried and dropped. Between
placements of nearly the same netlist the worst slack moves by up to
80 ps, so single runs cannot separate small fixes.

2. Remaining misses
===================

These paths remain in run 8::

  u_scan_unit multiply_b -> u_multiply.s1_*         -158.4 ps  (40 endpoints)
  u_loader.u_running_sum u_add.sum -> s1_small       -106.5 ps
  u_loader.u_running_sum.u_exp stages                -68 to -80 ps
  rst_sync -> g_tile[7]                              -68.7 ps

The scan multiplier's cells lie within 15 um of each other, so its first
stage is too deep (Booth recoding, the adder tree and the final add)
rather than too long in wire. The shared FP32 units are also in the tile,
which is signed off, so changing them means signing the tile again. The
overflow of 1,702 edges lies on the west and east edges of the
south-east trunk fence, in the horizontal layers below 40 um. The
memory-side unit bench was not run on this RTL (its build did not finish
in 20 minutes); the six engine runs were.
