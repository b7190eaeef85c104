.. ======================================================================
.. tile-place-1.rst
.. First tile placement and the exponential's pipeline
.. ======================================================================

===============================
Runs tile-place-1, tile-place-2
===============================

1. tile-place-1
===============

The tile of commit b57b266 was placed on its square floorplan at 58% of
the synthesized area (110.43 um die), with scan flip-flops and clock
gates in and six chains stitched, and timed at SS with estimated wires
and ideal clocks (``make place-ssm_tile timing-place-ssm_tile``). No
timing repair had run.

The worst paths all lay in the decay unit's exponential, from stage 4 to
stage 5::

  u_decay.u_exp.s5_slope[17]$_DFF_P_/D  937.45  1102.25  -164.80 (VIOLATED)
  u_decay.u_exp.s5_slope[16]$_DFF_P_/D  945.99  1109.23  -163.23 (VIOLATED)
  u_decay.u_exp.result[14]$_DFF_P_/D    928.48  1056.72  -128.24 (VIOLATED)

Stage 5 held two 18 x 18 products, three full adders deep at 110 to 140
ps each behind an inverter driving 19 loads, and stage 6 the curvature
product, a three-term sum and the pack.

2. Fix
======

The exponential was given eight stages (commit 3cf6887). Each 18 x 18
product is split at bit 9 of the offset and the halves are added a stage
later, and the curvature product and the linear part have a stage of
their own. The decay unit delays each score two cycles to meet its
factor. The arithmetic bench and the tile bench still pass bit-exactly.

3. tile-place-2
===============

The table below compares the two placements.

=================== ============== ==============
Figure              tile-place-1   tile-place-2
=================== ============== ==============
Cells (synthesis)   39,867         40,565
WNS (ps)            -164.8         -31.0
TNS (ps)            -5,216         -211
Worst hold (ps)     11.7           13.4
Loop slack (ps)     58.4 to 137.4  42.2 to 121.4
=================== ============== ==============

The remaining misses are in the first stage of the BF16-rounding
multiply (-31 ps) and the exponential's curvature product (-18 ps),
before any timing repair. Every lane's accumulate loop meets with at
least 42 ps. The loop slacks of tile-place-2 are listed in
``loop_slack.rst``.

4. Not checked
==============

Clock tree, routing and hold at the fast corner were not run here.
