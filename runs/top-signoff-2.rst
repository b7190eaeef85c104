.. ======================================================================
.. top-signoff-2.rst
.. Second whole sign-off run of the top level
.. ======================================================================

====================
Run top-signoff-2
====================

1. What was run
===============

The top of run top-route-2 (commit 15d53a6, the same database and GDS
as run top-signoff-1) was signed off whole with the tile as a hardened
block, from the tile's views and its sign-off report of run
tile-signoff-1, in a copy of the tree at commit 8331e31
(``signoff run signoff/ssm_engine.toml -j 14 --record``). That commit
gives the level five times the command's time-outs, so that the
constraint audit, which searches from each of 1,325 port bits in each
mode, can end. The run took 2 hours 10 minutes on 14 cores. The DRC of 628
windows ended last, 117 minutes in; the constraint audit ran from
minute 30 to minute 97. The times in the lines below count from the
run's start.

2. Results
==========

These lines come from the sign-off report (notes left out)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  OPEN  size         1 of 2 items passed, 97 s
          fail cells: 78187 cells (at most 51000), buffers and ties aside; 34000 planned [open: 78,187 cells, buffers and ties aside, against 51,000 allowed for the planned 34,000: the output writer's 16-beat buffer, the loader's stream buffers and running-sum arithmetic, the scan unit and the collector's corner turn, stored in enable flip-flops with their multiplexers]
  N/A   antenna      the kit has no antenna rules
  PASS  bench        9 of 9 items passed, 154 s
  PASS  structure    7 of 7 items passed, 193 s
  PASS  design       14 of 14 items passed, 218 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  placement    4 of 4 items passed, 248 s
  PASS  grid         7 of 7 items passed, 361 s
  PASS  crossings    5 of 5 items passed, 381 s
  PASS  equiv        6 of 6 items passed, 470 s
  PASS  gatesim      12 of 12 items passed, 1149 s
  PASS  macros       19 of 19 items passed, 1261 s
  PASS  mutants      2 of 2 items passed, 1478 s
  PASS  parasitics   3 of 3 items passed, 1728 s
  PASS  electrical   13 of 13 items passed, 1730 s
  PASS  slack        42 of 42 items passed, 1743 s
  PASS  corners      11 of 11 items passed, 1770 s
  PASS  rtl          7 of 7 items passed, 1894 s
  PASS  power        3 of 3 items passed, 2002 s
  PASS  lvs          7 of 7 items passed, 2526 s
  PASS  ir           2 of 2 items passed, 2806 s
  PASS  routing      6 of 6 items passed, 4354 s
  FAIL  exceptions   3 of 4 items passed, 5808 s
          fail pending/*: nothing fails under the pending row ssm_engine:exceptions: remove the row
  FAIL  clocks       10 of 11 items passed, 5810 s
          fail pending/*: nothing fails under the pending row ssm_engine:clocks: remove the row
  FAIL  constrained  19 of 20 items passed, 5810 s
          fail pending/*: nothing fails under the pending row ssm_engine:constrained: remove the row
  FAIL  sdc          20 of 21 items passed, 5812 s
          fail pending/*: nothing fails under the pending row ssm_engine:sdc: remove the row
  FAIL  drc          3 of 4 items passed, 7009 s
          fail pending/*: nothing fails under the pending row ssm_engine:drc: remove the row
  OPEN  levels       0 of 1 items passed, 0 s
          fail ssm_tile: build/signoff_ssm_tile/report.json says PASS, but changed since: rtl/ssm_running_sum.sv, rtl/ssm_loader.sv, rtl/ssm_feeder.sv, rtl/ssm_state_store.sv, rtl/ssm_scan_unit.sv and 2 more [open: not reached in run top-signoff-1, which was stopped in its DRC]
  FAIL  goals        1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row ssm_engine:goals: remove the row
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row ssm_engine:record: remove the row
  SIGNOFF FAIL ssm_engine (not signed off): 21 passed; failed: drc, clocks, sdc, constrained, exceptions, goals, record; open: size, levels; not applicable: frozen, antenna, rebuilt, faults

The run ended with SIGNOFF FAIL. Every check of the design passed but
two:

- size stays open, as listed: 78,187 cells of the top's own logic
  against 51,000.
- levels is open: the tile's passing run tile-signoff-1 was made at
  commit 7580b23, and the RTL outside the tile that its bench reads
  (running sum, loader, feeders, state store, scan unit) changed after
  it, so the command does not take that run for the tile of this RTL.
  The tile's GDS and RTL are unchanged; its sign-off is run again.

Seven checks failed only on their pending rows (drc, clocks, sdc,
constrained, exceptions, goals and record): those rows said 'not
reached' from run top-signoff-1, nothing failed under them in this run,
and the command fails a row that covers nothing. They were removed
after the run (commit 3340716). The record check wrote the run's 20
figures to runs/signoff.csv.

The main figures, from the report:

============================== ===================================
Figure                         Value
============================== ===================================
Setup slack, func, SS          +2.0 ps (TT +171.2, FF +238.3)
Hold slack, func, FF           +9.2 ps (SS +21.2, TT +13.9)
Setup slack, shift, SS         +359.0 ps
Clock latency, SS              639.7 ps mean at the top's registers
Port-register skew, SS         42.8 ps (at most 50), 1,879 registers
Clock skew / slew (TT)         72.7 ps / 52.6 ps (at most 60)
DRC                            0 violations in 628 of 3,136 windows;
                               334,674 markers in 16 rules that stock
                               blocks break too, not judged
IR drop, static                1.47% (at most 1.5%), 10.3 mV
Power, workload                265.9 mW, 204.6 of it in macros: the
                               eight tiles at 16.69 mW each and the
                               SRAMs
Cells placed / logic           137,545 / 78,187
Timed endpoints                89,098; 7 exceptions, 32 endpoints
============================== ===================================

3. Notes of the report
======================

The command marks as not verified the reset and scan-input crossings,
which are taken on their listed reasons. The equivalence of 205 of
63,976 compare points rests on 20,000 random cycles, not on a proof;
they lie in the exponential's slope registers of the running sum. The
LVS traced the tiles to their pins and took the SRAMs as their LEF
pins. Timing inside the tiles is not part of this run: the tiles are
timed by their Liberty views (flat timing is in runs/flat-1.rst). The
IR drop is static, with ideal supplies on the 14 M9 pin shapes of each
rail, and the SRAMs' power is only what their Liberty and the limits
state. The mutant draw caught enough; its survivors 16, 21, 91, 94, 97
and 107 are those listed in the verification document, section 2. The
DRC ran on the 628 windows that the command draws, a fifth of the die.
