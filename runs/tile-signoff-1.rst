.. ======================================================================
.. tile-signoff-1.rst
.. Whole sign-off run of the tile
.. ======================================================================

===================
Run tile-signoff-1
===================

The routed tile of tile-route-1 was signed off with the RTL, bench and
configuration of commit 7580b23, in a clean clone of that commit with the
tile's synthesized netlist, final DEF, GDS and views copied into its
build folder (``signoff run signoff/ssm_tile.toml --record``, 28 minutes).
The figures went to ``runs/signoff.csv``. These are the report's verdict
lines::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 36 s
  PASS  grid         7 of 7 items passed, 72 s
  PASS  size         2 of 2 items passed, 72 s
  PASS  structure    6 of 6 items passed, 82 s
  PASS  coverage     3 of 3 items passed, 83 s
  PASS  design       14 of 14 items passed, 83 s
  PASS  bench        9 of 9 items passed, 148 s
  PASS  crossings    2 of 2 items passed, 220 s
  PASS  equiv        5 of 5 items passed, 273 s
  PASS  lvs          7 of 7 items passed, 387 s
  PASS  electrical   13 of 13 items passed, 397 s
  PASS  parasitics   3 of 3 items passed, 399 s
  PASS  corners      11 of 11 items passed, 402 s
  PASS  slack        30 of 30 items passed, 403 s
  PASS  routing      6 of 6 items passed, 680 s
  PASS  rtl          6 of 6 items passed, 687 s
  PASS  mutants      2 of 2 items passed, 949 s
  PASS  drc          3 of 3 items passed, 956 s
  PASS  gatesim      12 of 12 items passed, 1069 s
  PASS  exceptions   3 of 3 items passed, 1260 s
  PASS  constrained  19 of 19 items passed, 1260 s
  PASS  clocks       10 of 10 items passed, 1261 s
  PASS  sdc          20 of 20 items passed, 1261 s
  PASS  power        3 of 3 items passed, 1567 s
  PASS  ir           2 of 2 items passed, 1647 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_chunk_cycles=3588 bench_tile_columns=4 bench_steady_from_ns=29366 bench_steady_to_ns=86774 bench_cycles=86933 bench_latency_chunk_cycles=3593 synth_cells=40565 die_area_um2=12434 core_area_um2=11957 cell_area_um2=8856.1 wire_length_um=2.2089e+05 power_mw=16.692 period_ns=1 setup_slack_ns=0.027804 hold_slack_ns=0.008273 timed_endpoints=57012 exceptions=4 excepted_endpoints=0
  SIGNOFF PASS ssm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run compared the layout with the RTL register by register with scan
held off; 519 of 42,580 compare points rested on random cycles rather
than a proof, as the report notes. IR drop was judged with ideal supplies
over the tile's 21 M6 pin shapes on each rail.
