.. ======================================================================
.. clean-signoff-2.rst
.. make signoff in one call from an empty build folder
.. ======================================================================

=====================
Run clean-signoff-2
=====================

1. What was run
===============

A clean clone of commit 75b2321, with an empty build folder and no link
to another, ran ``make signoff`` in one call on 15 cores, with the
Makefile's default of 8 threads for the builds. The make call built the
tile to GDS and its views, ran the tile's whole sign-off, built the top
to its final database with the tile's views, ran the top's whole
sign-off and then the own checks. The whole call took 163 minutes (9,807
s). The times of each step, from the files it wrote, are given in the
table below.

=========================================== ========== =========
Step                                        Started    Minutes
=========================================== ========== =========
Tile synthesis to GDS, views and picture    08:59      3.5
Tile sign-off                               09:02      28
Top synthesis to GDS and picture            09:30      14
Top sign-off                                09:44      116
Own checks                                  11:40      2.5
=========================================== ========== =========

Every final DEF and netlist of both levels, and the tile's LEF and
slow Liberty view, came out byte for byte as in the runs top-signoff-2
and tile-signoff-2 (compared by their SHA-256 sums). The figures in both
sign-off reports equal those of runs/signoff.csv, and the record check
passed at both levels.

2. Results
==========

The verdicts and the own checks' summaries, from the log of the make
call::

  SIGNOFF PASS ssm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  size         1 of 2 items passed, 79 s
  SIGNOFF OPEN ssm_engine (not signed off): 29 passed; open: size; not applicable: frozen, antenna, rebuilt, faults
  ok   scan chains              6 of 6 complete, lengths 2363 2364 2364 2363 2364 2364
  ok   scan chains              24 of 24 complete, lengths 805 805 806 805 805 806 ...
  ok   channels                 widest 11.88 um between neighbouring tiles, at most 12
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

The table below gives the main figures of the two reports.

=============================== ============ ============
Figure                          ssm_tile     ssm_engine
=============================== ============ ============
Verdict                         PASS         OPEN (size)
Setup slack at SS               +27.8 ps     +2.0 ps
Hold slack at FF                +8.3 ps      +9.2 ps
Static IR drop                  0.30%        1.47%
Port-register skew              4.8 ps       42.8 ps
DRC, judged markers             0            0
Logic cells                     40,558       78,187
Power, workload                 16.7 mW      265.9 mW
=============================== ============ ============

The make call ended with exit status 2, because the flat timing at SS
fails at the top's output ports by up to 49.5 ps, as listed in
signoff/pending and in run flat-1. Every other own check passed.

3. Not done
===========

The run was made at commit 75b2321, before the bench run decay_edges was
added. The bench change touches no design file or layout. The tile's
whole sign-off and the top's function checks were started on the same
builds at the later commit, but the machine stopped before they ended,
so they have no record and no result. Run clean-signoff-3 made the whole
call again at commit 1a3db73, which holds that bench change.
