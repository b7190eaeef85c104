.. ======================================================================
.. clean-signoff-1.rst
.. make signoff in a clean clone
.. ======================================================================

=====================
Run clean-signoff-1
=====================

1. What was run
===============

A clean clone of commit 3340716, with an empty build folder and no link
to another, built both levels with ``make views-ssm_tile
picture-ssm_tile`` (16 minutes) and ``make final-ssm_engine
picture-ssm_engine`` (16 minutes), on 8 threads, the Makefile's default.
Every DEF of every stage, the netlists, the tile's LEF and its Liberty
views came out byte for byte as those of the signed-off runs (tile-route-1
and top-route-2); the GDS files differ in their time stamps alone, and
KLayout compares the tile's as equal. The clone was then brought to
commit e6b5ace, which changes only records and the pending list, and
``make signoff`` ran in it: the builds were current, so it ran the
tile's sign-off, the top's and the own checks (137 minutes on 15 cores).

2. Results
==========

The verdicts and the own checks' summaries, from its log::

  SIGNOFF PASS ssm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  size         1 of 2 items passed, 77 s
  SIGNOFF OPEN ssm_engine (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults
  ok   SLVT share               4.9% of 89662 cells (limit 25%)
  ok   scan chains              6 of 6 complete, lengths 2363 2364 2364 2363 2364 2364
  0 checks missed
  ok   SLVT share               10.7% of 441559 cells (limit 25%)
  ok   channels                 widest 11.88 um between neighbouring tiles, at most 12
  ok   scan chains              24 of 24 complete, lengths 805 805 806 805 805 806 805 806 805 805 806 805 805 806 805 806 805 805 806 805 805 806 805 806
  0 checks missed
  scan_flush: PASS
  scan_flush: PASS
  fourstate_netlist: passed, log in build/checks/fourstate_netlist/ssm_tile/run.log
  fourstate_netlist: passed, log in build/checks/fourstate_netlist/ssm_engine/run.log
  Setup at SS: worst slack -49.5 ps
  Setup at SS between registers: worst slack 1.6 ps
  Hold at SS: worst slack 18.0 ps
  Worst loop: g_tile[4].u_tile/g_lane[2], slack 74.2 ps
  Loop report: PASS
  Flat timing at SS: FAIL
  Hold at FF: worst slack 8.2 ps
  Flat timing at FF: PASS

The tile gave SIGNOFF PASS, its figures within 2% of its record. The top
gave SIGNOFF OPEN: 29 checks passed, the DRC on 628 windows, the clocks,
the constraint audit, levels, goals and record among them, and size stays
open (78,187 cells against 51,000). The own checks passed but the flat
timing at SS, whose miss at the top's output ports (-49.5 ps) is listed
in signoff/pending; so ``make signoff`` ended with exit status 2.

3. Not done
===========

``make signoff`` did not build the levels itself in this run, since the
builds were made first by their own targets in the same clone; the run
shows that it finds them current and goes on. No run of ``make signoff``
in one call from an empty build folder has been made.
