.. ======================================================================
.. holdfix-2.rst
.. Input hold margin in the top's timing ECO
.. ======================================================================

=================
Run holdfix-2
=================

1. What was run
===============

Run clean-signoff-4 left one own check open: the flat timing at FF,
where four inputs missed their hold by up to 13.4 ps against the flat
run's port reference, a tile register clocked earlier at FF than the
top's own reference (cause in run holdfix-1). A margin in the whole
layout (run holdfix-1) fixed that hold but moved the placement, and four
outputs then missed their setup. This run puts the margin into the
timing ECO alone, on the routed database of clean-signoff-4, so that
the placement, the tree and the routes stay as they were.

The ECO script (``flow/scripts/ssm_engine_eco.tcl``) now sets the least
input delay of every input of the AXI and stream interfaces 25 ps
before the reference edge that the constraints pick, after it has read
them, so the ECO's hold repair, with its own 10 ps in hand, pads those
inputs against an earlier edge. The sign-off's constraints and every
other stage are unchanged. In a copy of the integration build of commit
60f5332, whose DEFs equal those of clean-signoff-4, ``make
final-ssm_engine THREADS=8`` redid the ECO, fill and final stages, and
``make views-ssm_engine`` wrote the views. ``signoff run
signoff/ssm_engine.toml --only parasitics,slack -j 8`` then timed the top,
and ``make flat-timing`` the flat engine with those parasitics.

2. Results
==========

The ECO began at -6.6 ps of hold under the margin and kept three
rounds, with about 28 hold buffers and 160 buffers for setup and
limits. Before its rounds the routed database had -9.9 ps of setup
slack (-40.6 ps in total), -6.6 ps of hold slack and 129 pins at or
over their limits; the round kept had +29.9 ps, +10.0 ps and 1 pin (the
router's lines are in ``tools/logs/timing_eco_holdfix-2.txt``).

The top's slack check passed (42 of 42 items), and the flat check
passed at both corners::

  Flat timing at SS: PASS
  Hold at FF: worst slack 5.3 ps
  Flat timing at FF: PASS
  Port budgets at SS without reconvergence credit: PASS
  Port budgets at FF without reconvergence credit: PASS

The table below gives the figures of clean-signoff-4 and of this run.

============================================ ================ ================
Figure                                       clean-signoff-4  holdfix-2
============================================ ================ ================
Top setup at SS, sign-off's slack check      +51.8 ps         +37.8 ps
Top hold, all corners, sign-off's check      +9.6 ps          +9.6 ps
Flat setup at SS                             +27.4 ps         +27.4 ps
Flat hold at SS                              +13.2 ps         +19.2 ps
Flat hold at FF                              -13.4 ps         +5.3 ps
Inputs below their hold at FF, flat          4                0
Port setup at SS without credit, worst       +87.7 ps         +80.8 ps
Port hold at FF without credit, inputs       -13.4 ps         +5.3 ps
Port hold at FF without credit, outputs      +27.8 ps         +27.4 ps
Accumulate loops, worst                      +74.2 ps         +74.2 ps
============================================ ================ ================

The engine's LEF is unchanged, and its three Liberty views changed;
they are committed with this change, so that the next whole run
compares them with the views it builds.

3. Not run
==========

Only the top's parasitics and slack ran. Its other sign-off checks
(DRC, LVS, routing, IR drop, clocks, gate-level simulation and the rest)
and the own checks other than flat timing have not run on this layout,
and the flat timing's pending row stays until a whole ``make signoff``
shows it passing. The views were built with 4 threads and the ECO with
8, as ``make signoff`` builds them.
