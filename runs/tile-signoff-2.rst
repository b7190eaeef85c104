.. ======================================================================
.. tile-signoff-2.rst
.. Whole sign-off run of the tile on the frozen RTL
.. ======================================================================

===================
Run tile-signoff-2
===================

The routed tile of tile-route-1, unchanged since run tile-signoff-1,
was signed off again with the RTL, bench and configuration of commit
3340716, in a copy of the tree with the tile's synthesized netlist,
final DEF, GDS and views copied into its build folder (``signoff run
signoff/ssm_tile.toml -j 7 --record``, 35 minutes). The tile's own RTL
had not changed since tile-signoff-1, but the RTL around it that its
bench runs had (RTL freeze, README), and the top's levels check takes a
block's run only for the RTL it was made with. The figures went to
``runs/signoff.csv``: the bench's cycle counts moved by 0.1% and the
tile's power from 16.692 to 16.698 mW. These are the report's verdict
lines::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  N/A   macros       the layout holds no macro
  PASS  placement    4 of 4 items passed, 40 s
  PASS  size         2 of 2 items passed, 65 s
  PASS  structure    6 of 6 items passed, 70 s
  PASS  grid         7 of 7 items passed, 73 s
  PASS  design       14 of 14 items passed, 132 s
  PASS  equiv        5 of 5 items passed, 211 s
  PASS  coverage     3 of 3 items passed, 212 s
  PASS  lvs          7 of 7 items passed, 293 s
  PASS  parasitics   3 of 3 items passed, 319 s
  PASS  electrical   13 of 13 items passed, 319 s
  PASS  slack        30 of 30 items passed, 323 s
  PASS  corners      11 of 11 items passed, 323 s
  PASS  crossings    2 of 2 items passed, 353 s
  PASS  bench        9 of 9 items passed, 542 s
  PASS  routing      6 of 6 items passed, 736 s
  PASS  rtl          6 of 6 items passed, 830 s
  PASS  exceptions   3 of 3 items passed, 1494 s
  PASS  constrained  19 of 19 items passed, 1495 s
  PASS  clocks       10 of 10 items passed, 1495 s
  PASS  sdc          20 of 20 items passed, 1496 s
  PASS  gatesim      12 of 12 items passed, 1747 s
  PASS  drc          3 of 3 items passed, 1786 s
  PASS  mutants      2 of 2 items passed, 1871 s
  PASS  power        3 of 3 items passed, 1896 s
  PASS  ir           2 of 2 items passed, 1982 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ssm_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
