.. ======================================================================
.. flat-1.rst
.. Flat timing of the routed engine
.. ======================================================================

============
Run flat-1
============

1. What was run
===============

The final netlists of both levels were timed flat (``tools/flat_timing.sh``
with ``scripts/flat_timing.tcl``, one corner a session): the top of run
top-route-2 with the tile's netlist in each of its eight instances, the
top's SS and FF parasitics from its sign-off run top-signoff-1 and the
tile's from tile-signoff-1, read once for each instance. The clocks are
propagated through the top's tree and each tile's own, in mode func. It
took a minute.

2. Results
==========

The table below gives the worst slack of each kind.

============================== ========== ==========
Check                          SS (ps)    FF (ps)
============================== ========== ==========
Setup, all paths               -49.5      \-
Setup, between registers       +1.6       \-
Hold                           +18.0      +8.2
Accumulate loops, 128 lanes    +74.2      \-
============================== ========== ==========

Every lane's loop was found and met; the table of all 128 is in
runs/loop_slack.rst. The setup misses lie at output ports::

  scan_out[13] (output)                1065.30 1114.84  -49.54 (VIOLATED)
  m_axi_wdata[64] (output)             1115.30 1151.32  -36.02 (VIOLATED)

Correction: the cause given in the rest of this paragraph was wrong.
The means of the top's and the tiles' registers lie 4 ps apart; the
misses come from the reference register that the flat run takes for the
port budgets, which lies in a tile and gives the output paths less clock
reconvergence credit (run flat-2, section 3). The paragraph stands as
first written:

The constraints count port budgets from the mean clock arrival of the
registers. Flat, that mean takes in the tiles' 113,000 registers, whose
clock comes through the tiles' own trees, and lies about 30 ps after the
top's own mean, which the top's sign-off uses and at which these ports
pass. So the flat run fails its own check, and the miss is listed in
signoff/pending as flat_timing. Hold inside the tiles reads +8.2 ps at
FF, the margin that the tile kept for it.

3. Not checked
==============

The parasitic annotation leaves 119 drivers unannotated and 447 in part,
at the tiles' edges, where the top's SPEF ends at a tile pin and the
tile's begins inside. Those nets are timed with their pin loads alone.
