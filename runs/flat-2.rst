.. ======================================================================
.. flat-2.rst
.. Flat timing of the routed engine, with its port reference
.. ======================================================================

============
Run flat-2
============

1. What was run
===============

``make flat-timing`` at commit 855df5c, on the layouts that ``make
signoff`` built at commit 1a3db73 (run clean-signoff-3; the commits
between them change no design, constraint or layout file). The top's
final netlist and the tile's, in each of its eight instances, were timed
flat with the SS and FF parasitics of the two levels' sign-off runs of
that call, one corner a session, in mode func with propagated clocks.
A third session at SS gave the SDC's port-budget procedure the register
that the top's own sign-off took as its port reference (read from the
constraints of that run's SS timing), and is shown, not judged. The
three sessions took under two minutes on 4 threads each.

2. Results
==========

The summary lines of the run::

  Port reference: g_tile_4__u_tile/u_store.g_row[0].g_score_word[0].word[8]$_DFF_P_/CLK, clock arrival 580.3 to 691.9 ps
  Mean clock arrival: 639.7 ps at the top's 19342 registers, 635.5 ps at the tiles' 113456
  Setup at SS: worst slack -49.5 ps
  Setup at SS: 451 endpoints below zero, 451 of them ports
  Setup at SS between registers: worst slack 1.6 ps
  Hold at SS: worst slack 18.0 ps
  Worst loop: g_tile[4].u_tile/g_lane[2], slack 74.2 ps
  Loop report: PASS
  Flat timing at SS: FAIL
  Port reference: g_tile_5__u_tile/u_store.g_row[1].g_score_word[9].word[43]$_DFF_P_/CLK, clock arrival 341.7 to 405.3 ps
  Mean clock arrival: 373.0 ps at the top's 19342 registers, 373.6 ps at the tiles' 113456
  Hold at FF: worst slack 8.2 ps
  Flat timing at FF: PASS
  With the top's port reference: Port reference: u_scan_unit.u_multiply.s1_part[112]$_DFF_P_/CLK, clock arrival 584.7 to 694.7 ps
  With the top's port reference: Setup at SS: worst slack 1.6 ps
  With the top's port reference: Setup at SS: 0 endpoints below zero, 0 of them ports
  With the top's port reference: Setup at SS between registers: worst slack 1.6 ps

Every figure of run flat-1 came out again: -49.5 ps at the output
ports, +1.6 ps between registers, hold +18.0 ps at SS and +8.2 ps at FF,
and all 128 loops met with the same slacks (runs/loop_slack.rst, now
written from this run). The flat check still fails at SS, on 451 endpoints,
all of them output ports (total negative slack -7,553 ps), and stays
listed in signoff/pending as flat_timing.

3. The cause of the port misses
===============================

Run flat-1 put the misses down to a mean clock arrival about 30 ps later
when the tiles' registers are counted. That was wrong. Midway between
early and late arrival, as the SDC's port-budget procedure counts it, the mean at SS is
639.7 ps over the top's own registers and 635.5 ps over the tiles', 4 ps
apart (the summary above).

The budgets are counted from one register whose arrival lies nearest
that mean, and the capture side of each port path takes that register's
clock path. The output registers and the reference share the top's tree
only as far as it is common to both, and only that part earns the clock
reconvergence credit. The worst output path, from
``u_output_writer.entry_data[11][83]`` to ``scan_out[13]``, shows it:

============================== ==================== ====================
Figure                         Reference in tile 4  Top's reference
============================== ==================== ====================
Reference's early arrival      580.3 ps             584.7 ps
Reconvergence credit           15.0 ps              71.6 ps
Required time                  1,065.3 ps           1,126.3 ps
Data arrival                   1,114.8 ps           1,114.8 ps
Slack                          -49.5 ps             +11.4 ps
============================== ==================== ====================

The clock path of the register in tile 4 parts from the output
register's near the root of the top's tree, which gives 15.0 ps of
credit; the top's reference, a register of the scan unit, shares enough
of the tree with the output register to give 71.6 ps.
So the misses come from which register stands for the mean, and from the
credit its shared tree gives, not from the mean itself. A register outside
the engine shares none of the engine's tree, so the credit that the
sign-off's reference gives these ports is not there on a path to such a
register; the integration notes say so (Integration of the Engine, section 2).

4. Not checked
==============

The parasitic annotation again leaves 119 drivers unannotated and 447 in
part, at the tiles' edges, where the top's SPEF ends at a tile pin and
the tile's begins inside. Those nets are timed with their pin loads
alone. Input ports are not timed against the top's reference in the
third session beyond what its one SDC read gives; its hold figures are
not reported.
