.. ======================================================================
.. clean-signoff-4.rst
.. Both levels from an empty build folder, after findings F1 to F5
.. ======================================================================

=====================
Run clean-signoff-4
=====================

1. What was run
===============

In a clean clone of commit 60f5332, with an empty build folder on this
machine, one call of ``make signoff SIGNOFF_ARGS=--record`` built the
tile and the top to GDS and views on 8 threads, ran both levels' whole
sign-off and then the project's own checks. It started at 19:15 and
ended at 21:27, 132 minutes. The commit holds the clock gates of the
top's storage (finding F1), the port strips and chain ends (F2), the
exponential's margin (F3), the least reset and its bench (F4), the
collector's assertion (F5), the limits copied at commit 489b7c1, and
the views of the same build, committed before the run.

After the run, the stage report of the top's clock tree was made in the
same build (``make timing-cts-ssm_engine THREADS=4``), and the views were
checked against the flat engine (``make check-views``).

2. Results
==========

The verdict lines::

  SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, faults, record

Record was not applicable because ``--record`` wrote the figures to
``runs/signoff.csv`` (18 of the tile, 20 of the top), which is committed
with this record. The own checks passed but one::

  Flat timing at SS: PASS
  Hold at FF: worst slack -13.4 ps
  Flat timing at FF: FAIL
  Port budgets at SS without reconvergence credit: PASS
  Port budgets at FF without reconvergence credit: PASS

The floorplan, threshold share, channel, scan flush and four-state checks
of both levels passed, and the loop report passed at every one of the
128 lanes. The exponential's stage report after the tree::

  Exponential u_loader.u_running_sum.u_exp, worst path into it: slack 67.3 ps

The view check passed, with largest differences of 24.0 ps at the
engine's ports (margin 40) and 103.2 ps at the tiles' pins (margin 120).
The tile's DEF and netlists equal those of runs clean-signoff-2 and
clean-signoff-3, the top's equal those of the integration build of the
same inputs, and the committed views equal the views built, byte for
byte (``runs/clean-signoff-4.sha256``).

The table below gives the top's figures before (run clean-signoff-3,
and run flat-2 for the flat timing) and after.

========================================== ============ ============
Figure                                     Before       After
========================================== ============ ============
Verdict of the top                         OPEN (size)  PASS
Own logic, buffers and ties aside          78,187       52,794
Registers                                  19,331       19,331
Placed cells                               137,545      111,141
Cell area                                  19,189 um2   16,084 um2
Setup at SS, routed                        +2.0 ps      +51.8 ps
Hold at FF, routed                         +9.2 ps      +9.6 ps
Clock latency and skew at SS               639.7, 72.7  539.4, 64.4 ps
Port-register skew at SS                   42.8 ps      16.0 ps
Power at the workload, total               265.9 mW     234.3 mW
Power of the top's own logic and tree      61.3 mW      29.7 mW
Static IR drop                             1.47%        1.45%
SLVT share                                 10.7%        11.6%
Flat setup at SS, worst                    -49.5 ps     +27.4 ps
Flat ports below their setup budget        451          0
Flat hold at FF                            +8.2 ps      -13.4 ps
Accumulate loops, worst                    +74.2 ps     +74.2 ps
========================================== ============ ============

3. The miss
===========

The flat run counts the port budgets from the register whose clock lies
nearest the mean of all registers, which at FF is a register of tile 2
at 304.8 ps, as the tiles' 113,456 registers average 322.3 ps and the
top's 355.9 ps. Against that edge four inputs miss their hold at six
capture registers, the worst ``m_axi_rvalid`` to
``u_axi_manager.beat_count[1]`` at -13.4 ps. The top's own sign-off
counts from one of its own registers and passes hold at +9.6 ps. The
cause and a trial fix, which was not taken, are in run holdfix-1. The
item stands in ``signoff/pending`` under ``flat_timing``.

4. Not run
==========

No further DRC draw ran on the top's new layout, so its DRC covers 628 of
3,136 windows. The second mutant draw (seed 2) was not run on the RTL
with clock gates. The release run (``signoff run --release``) and the
hand-off package of this build were not made.
