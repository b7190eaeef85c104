.. ======================================================================
.. clean-signoff-3.rst
.. make signoff in one call at the bench's latest commit
.. ======================================================================

=====================
Run clean-signoff-3
=====================

1. What was run
===============

``make signoff`` in one call at commit 1a3db73, on a machine whose build
folder had been lost, so that the call started from an empty one, on 15
cores with the Makefile's default of 8 threads for the builds. It built
the tile to GDS and its views, ran the tile's whole sign-off, built the
top to its final database with the tile's views, ran the top's whole
sign-off and then the own checks. Commit 1a3db73 holds the bench run
decay_edges, which run clean-signoff-2 (commit 75b2321) did not have, so
this call is the first whole sign-off of both levels with the present
bench. The call took 167 minutes; the table gives the steps, from the
times of the files that each wrote.

=========================================== ========== =========
Step                                        Started    Minutes
=========================================== ========== =========
Tile synthesis to GDS, views and picture    12:02      4
Tile sign-off                               12:07      31
Top synthesis to GDS and picture            12:38      14
Top sign-off                                12:52      114
Own checks                                  14:46      3.5
=========================================== ========== =========

A DRC draw of the tile (``--only drc --seed 2`` to 4, 4 threads) ran
beside the tile's sign-off, and the tile's sign-off took 3 minutes more
than in run clean-signoff-2. The SHA-256 sums of the final netlists,
DEFs, GDS, LEF and Liberty views of both levels are in
runs/clean-signoff-3.sha256 (written by sha256sum from the call's build
folder); the earlier runs' sums were not kept, so the files are not
compared with theirs. Both sign-off reports' record checks passed, so
every recorded figure equals that of runs/signoff.csv.

2. Results
==========

The verdicts and the own checks' summaries, from the log of the make
call::

  SIGNOFF PASS ssm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  OPEN  size         1 of 2 items passed, 75 s
  PASS  drc          3 of 3 items passed, 6868 s
  PASS  record       22 of 22 items passed, 0 s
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
Lines and branches covered      100%, 100%   99.8%, 99.3%
Mutants caught, all and control 100%, 100%   93.3%, 80.0%
=============================== ============ ============

The make call ended with exit status 2, because the flat timing at SS
fails at the top's output ports by up to 49.5 ps, as listed in
signoff/pending; run flat-2 timed the same layouts again with the
port reference shown and gives the cause. Every other own check passed.

3. Not done
===========

The DRC of each level ran on the windows that the command draws: 36 of
the tile's 144 and 628 of the top's 3,136. Further draws are in run
drc-draws-1.
