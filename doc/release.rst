.. ======================================================================
.. release.rst
.. Release notes of the engine
.. ======================================================================

===========================
Release Notes of the Engine
===========================

1. Release 1.1 (not released)
=============================

Release 1.1 is a functional ECO of release 1.0's routed engine and a new
engine abstract. It has not been signed off, and release 1.0 stays the
released engine. The tile is unchanged.

What changes for the integrator:

- Each handshake output is gated by a three-stage reset synchronizer of
  its own strip, so it opens at the third rising edge of ``clk`` after
  ``rst_n`` rises, one edge later than in release 1.0. After the least
  reset the first command word is taken one edge later.
- The engine's LEF obstructs the L alone, and its GDS has no shape in
  the notch other than the die-area box (Integration of the Engine,
  sections 1.1 and 1.2).
- The GDS of both levels carries no time stamps, so a rebuild of the same
  DEF gives the same sums.

The run record eco-1.1 gives the state. A whole sign-off of the ECO's
second layout passed every check but the two equivalence checks, whose
cause is found and fixed in its third layout. That layout passes
equivalence, frozen and slack. Its whole sign-off, the own checks with
the handshake outputs' figures, the bench's new reset checks, the
hand-off and the release run have not run.

2. Release 1.0
==============

Release 1.0 is commit 834d529. From a clean clone of that commit, with an
empty build folder, ``make signoff``, ``make handoff`` and ``make
release`` ran one after the other (run release-1.0, on 2026-12-21 and
22). Later commits change the documents, the run records and CI, and
give the Makefile's call of the stock flow ``-j 1``, which keeps its
steps one at a time under ``make -j``, as they ran before; none changes
a file that the sign-off reads.

2.1 What is signed off
----------------------

- ``ssm_tile``: SIGNOFF PASS, 28 checks passed, the rest not applicable
  (frozen, macros, antenna, levels, faults, record).
- ``ssm_engine``, with the eight tiles and eleven SRAMs: SIGNOFF PASS,
  30 checks passed, the rest not applicable (frozen, antenna, faults,
  record).
- Every own check of the project passed on the final layouts: floorplan,
  threshold share and channels of both levels, scan flush and four-state
  runs of both final netlists, and the flat timing of the whole engine
  at SS and FF, with the loop report of all 128 lanes and the port
  sessions without clock reconvergence credit.
- The release bars (``signoff run --release``) at both levels:
  SIGNOFF PASS at ``ssm_tile``
  (29 checks passed, the record check included) and at ``ssm_engine``
  (31 checks passed), with nothing open.

No item is open in the pending list. The hand-off package (29 files
with a manifest of sums) is made by ``make handoff`` and described in
the Integration of the Engine, section 7.

2.2 Figures
-----------

All from run release-1.0 unless the table says otherwise.

============================================== =============== ===============
Figure                                         Bound           Release 1.0
============================================== =============== ===============
Clock                                          1.0 GHz         1.0 GHz
Tile setup at SS, routed                       >= 0            +27.8 ps
Tile hold, all corners                         >= 0            +8.3 ps
Top setup at SS, routed                        >= 0            +37.8 ps
Top hold, all corners                          >= 0            +9.6 ps
Flat setup at SS, registers and ports          >= 0            +27.4 ps
Flat hold at SS / FF                           >= 0            +19.2 / +5.3 ps
Port setup without reconvergence credit, SS    >= 0            +80.8 ps
Accumulate loops, 128 lanes, flat, SS          >= 0            +74.2 ps
Port-register skew, SS                         <= 50 ps        15.8 ps
Cycles a chunk x columns, latency 128          <= 14,600       14,352
Cycles a chunk, latency 160                    <= 3,650        3,592
Tile cells, buffers and ties aside             <= 78,000       40,558
Top's own cells, buffers and ties aside        <= 234,000      52,794
Power at the workload, TT                      reported        234.3 mW
Static IR drop, top / tile                     1.5% / 0.5%     1.45% / 0.30%
DRC (drawn windows) and LVS, both levels       no error        pass
Line and branch coverage, engine               >= 90%          99.9%, 99.4%
Mutants caught, engine, default draw           26/30, 14/20    28/30, 16/20
Mutants caught, engine, second draw            26/30, 14/20    29/30, 18/20 (run mutants-seed2-3)
============================================== =============== ===============

2.3 Open items and weaknesses
-----------------------------

Nothing that the sign-off or the project's own checks judge is open.
The weaknesses below are known and not mended in this release; the
Integration of the Engine, section 9, gives what the chip must allow
for.

- The inputs meet their hold at FF by 5.3 ps against the flat run's
  reference, a tile register, on the timing ECO's repair beyond the
  budget.
- The handshake outputs are gated by the reset synchronizer's net,
  which runs through about 400 ps of buffers; the path meets its budget
  here (+91.7 ps at ``m_axis_cpl``) and missed it by 33.3 ps in a trial
  layout (run holdfix-1).
- The DRC covers the windows that the sign-off draws: 628 of the top's
  3,136 and 36 of the tile's 144 in this run (105 of 144 over four
  draws of the same tile layout).
- The static IR drop of the top, 1.45%, rests on ideal supplies at the
  M9 straps and estimated SRAM power, 0.05 points under its limit.
- The LEF obstructs the notch on every layer and gives the outline as a
  square.
- The flat timing leaves the nets at the tiles' pins without their
  wires, so at the tiles' pins it differs from the views by up to
  103.2 ps, within the check's margin of 120 ps.
- Synthesis and setup repair keep no margin of their own on the top's
  arithmetic beyond the running sum's exponential.
- The equivalence program gives no answer on the whole top, which is
  proved unit by unit there; the sign-off's own equivalence check
  passes on the whole top.
- The tiles' assertions fail at the first clock edge in the engine's
  four-state run of the RTL, before the tiles' reset arrives.
- At the least reset of two edges the team's simulator fails the RTL's
  ``feed_depth``, ``row_controls`` and load assertions at the edge that
  releases the synchronized reset, where the sign-off's simulator holds
  them off; at three edges they pass in both.
- Some reasons given for mutant survivors rest on probe runs, not on
  proof (Verification of the Engine, section 2).
- Three multipliers repeat their rounding code.
