.. ======================================================================
.. release.rst
.. Release notes of the engine
.. ======================================================================

===========================
Release Notes of the Engine
===========================

1. Release 1.2
==============

Release 1.2 is commit a0e04dc. It mends two defects of the engine's RTL
and lays the engine out anew from RTL that carries release 1.1's port
reset change. The tile is unchanged. From a clean clone of that commit,
with an empty build folder, ``make signoff``, ``make run-sums``, ``make
handoff`` and ``make release`` ran one after the other (run
release-1.2-final, on 2026-12-23). An earlier ``make signoff`` at commit
19902fc (run signoff-1.2c), whose files differ from a0e04dc's only in
the run records, gave the same verdicts and the same final files.

1.1 What changes for the integrator
-----------------------------------

- No read or write burst crosses a 4 KB boundary, for every base address
  that a command can give. A stream steps from its base by whole bursts
  (x and initial state 4 beats, B and C 2 beats, final state 16 beats),
  and a burst that would cross a 4 KB boundary is cut there into two.
  The final state therefore takes four bursts where ``final_base`` is
  1 KB aligned and five otherwise (Bentonite-SSM Engine Interface,
  sections 3.1 and 3.2). At most 32 read bursts and 63 write bursts are
  outstanding, as before.
- A command with an initial state that follows a command whose last
  group is one chunk completes. In release 1.1 such a command could wait
  for ever for its initial state, so its record never came.
- The handshake outputs keep release 1.1's behaviour, now built from
  the RTL: each opens at the third rising edge of ``clk`` after
  ``rst_n`` rises.
- ``rst_n`` drives one buffer beside its pin.
- The interface specification now states when a malformed packet's
  record is queued, what the command port does while all four record
  places are in use, that a command's output and final-state regions
  must not overlap its own inputs (but for y_base equal to x_base and
  final_base equal to init_base), and the 63 outstanding write bursts.
- Every view (LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS) of the
  engine is new, from the new layout.

1.2 What is signed off
----------------------

- ``ssm_tile``: SIGNOFF PASS, 28 checks passed, the rest not applicable
  (frozen, macros, antenna, levels, faults, record).
- ``ssm_engine``: SIGNOFF PASS, 30 checks passed, the rest not
  applicable (frozen, antenna, faults, record).
- Every own check of the project passed on the 1.2 layouts: floorplan,
  threshold share and channels, scan flush and four-state runs of both
  final netlists, the flat timing at SS and FF with the loop report,
  and the port sessions without reconvergence credit with the judged
  handshake report.
- The release bars (``signoff run --release``): SIGNOFF PASS at ``ssm_tile``
  (29 checks passed, the record check included) and at ``ssm_engine``
  (31 checks passed), with nothing open.

1.3 Figures
-----------

All from run release-1.2-final.

============================================== =============== =============== ===============
Figure                                         Bound           Release 1.1     Release 1.2
============================================== =============== =============== ===============
Top setup at SS, routed                        >= 0            +38.9 ps        +31.6 ps
Top hold, all corners                          >= 0            +9.6 ps         +9.4 ps
Flat setup at SS                               >= 0            +27.4 ps        +27.4 ps
Flat hold at SS / FF                           >= 0            +19.2 / +6.9 ps +13.6 / +8.2 ps
Handshake outputs, setup at SS, no credit      >= +80 ps       +229.0 ps       +126.8 ps
Port setup at SS, no credit, worst             >= 0            +45.9 ps        +60.4 ps
Port hold at FF, no credit, worst              >= 0            met             +2.3 ps
Accumulate loops, 128 lanes, flat, SS          >= 0            +74.2 ps        +74.2 ps
Port-register skew, SS                         <= 50 ps        15.8 ps         33.7 ps
Logic cells of the top                         reported        111,248         118,875
SLVT share of the top's logic cells            <= 25%          13.3%           12.4%
Power at the workload, TT                      reported        234.4 mW        235.0 mW
Static IR drop, top                            <= 1.5%         1.45%           1.45%
Cycles a chunk, latency 128 / 160              <= 3,650        3,588 / 3,592   3,587 / 3,592
Line and branch coverage, engine               >= 90%          99.9%, 99.4%    99.9%, 99.5%
Mutants caught, engine                         26/30, 14/20    28/30, 16/20    29/30, 17/20
============================================== =============== =============== ===============

The handshake outputs have less setup slack than in release 1.1's ECO
layout and stay 46.8 ps above their bound; the cause of the difference
was not traced. The port registers' skew, 33.7 ps, stays under its
limit of 50 ps.

1.4 Open items and weaknesses
-----------------------------

Nothing that the sign-off or the project's own checks judge is open.
The weaknesses of release 1.1 in section 2.4 stand, and those listed in
the README. Release 1.2 adds these:

- The exponential of the running sum has +19.4 ps of setup after the
  clock tree in the layout's own stages (run release-1.2), under the
  50 ps that its synthesis and repair margins aim at; the timing ECO
  stage closes the routed engine at +31.6 ps.
- The outputs meet their hold at FF by 2.3 ps at worst without
  reconvergence credit against the flat run's reference, a tile
  register, on the timing ECO's output hold repair beyond the budgets.
- The engine bench cannot hold an initial state back during an earlier
  command's eight-chunk scan; only the state-side unit bench checks
  that hold (Verification of the Engine, section 4).

2. Release 1.1
==============

Release 1.1 is commit 0ff5662: a functional ECO of release 1.0's routed
engine and a new engine abstract. The tile is unchanged. From a clean
clone of that commit, with an empty build folder, ``make signoff``,
``make run-sums``, ``make handoff`` and ``make release`` ran one after
the other (run release-1.1, on 2026-12-22 and 23). Later commits change
the documents and the run records, and move the patterns of the log
lines that make prints into ``tools/tools.mk``. As the synthesis and ECO
steps stamp that file, a build at a later commit runs them again; their
results do not depend on those patterns.

2.1 What changes for the integrator
-----------------------------------

- Each handshake output (``s_axis_cmd_tready``, ``m_axis_cpl_tvalid``,
  ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``,
  ``m_axi_rready``, ``m_axi_bready``) is gated by a three-stage reset
  synchronizer of its own strip, so it opens at the third rising edge of
  ``clk`` after ``rst_n`` rises, one edge later than in release 1.0.
  After the least reset of two edges the first command word is taken at
  edge 6, one edge later. Assertion is unchanged: each output falls in
  the cycle in which ``rst_n`` falls (Bentonite-SSM Engine Interface,
  section 6).
- The engine counts a handshake only as its pin shows it, so a ready or
  valid input has no effect while its port's output is held at 0.
- The port paths no longer hang on the reset net's buffering. Each
  handshake output's path starts at its strip's last stage and passes 4
  cells; at SS without reconvergence credit the seven outputs have
  +229.0 to +332.1 ps of setup slack (release 1.0: +100.1 to +155.5 ps)
  and meet hold at FF by +37.7 ps or more.
- The ready and valid inputs pass the new gating. The worst port setup
  without reconvergence credit is +45.9 ps, at ``m_axis_cpl_tready``
  (release 1.0: +80.8 ps at ``m_axi_b*``); every port meets its budget.
- The engine's LEF obstructs the L alone and has no shape or pin in the
  notch; its GDS has no shape in the notch but the die-area box
  (Integration of the Engine, sections 1.1 and 1.2). ASAP7's technology
  LEF declares no OVERLAP layer, so the chip must take the L from the
  obstructions or the blockages given there. The package also holds an
  OVERLAP variant of the LEF for a chip whose technology LEF declares
  that layer.
- The GDS of both levels carries no time stamps, so a rebuild of the same
  DEF gives the same sums; the hand-off checks every file against the
  run's record of sums.
- The views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) are
  rebuilt from the 1.1 layout.

2.2 What is signed off
----------------------

- ``ssm_tile``: SIGNOFF PASS, 28 checks passed, the rest not applicable
  (frozen, macros, antenna, levels, faults, record).
- The 1.1 engine (``signoff/ssm_engine_eco.toml``): SIGNOFF PASS, 31
  checks passed, among them crossings (``rst_n`` under the reset scheme
  in ``func``, no new entry of scheme ``other``) and frozen (ports,
  pins, pin order, outline, placement and clock tree of release 1.0
  kept; 89 ECO cells added, none moved); the rest not applicable
  (antenna, faults, record).
- Every own check of the project passed on the 1.1 layout: floorplan,
  threshold share and channels, scan flush and four-state runs of both
  final netlists, the flat timing at SS and FF with the loop report,
  and the port sessions without reconvergence credit with the judged
  handshake report.
- The release bars (``signoff run --release``): SIGNOFF PASS at
  ``ssm_tile`` (29 checks passed, the record check included) and at the 1.1 engine
  (32 checks passed), with nothing open.

2.3 Figures
-----------

All from run release-1.1.

============================================== =============== =============== ===============
Figure                                         Bound           Release 1.0     Release 1.1
============================================== =============== =============== ===============
Top setup at SS, routed                        >= 0            +37.8 ps        +38.9 ps
Top hold, all corners                          >= 0            +9.6 ps         +9.6 ps
Flat setup at SS, registers and ports          >= 0            +27.4 ps        +27.4 ps
Flat hold at SS / FF                           >= 0            +19.2 / +5.3 ps +19.2 / +6.9 ps
Handshake outputs, setup at SS, no credit      >= +80 ps       +100.1 ps       +229.0 ps
Port setup at SS, no credit, worst             >= 0            +80.8 ps        +45.9 ps
Accumulate loops, 128 lanes, flat, SS          >= 0            +74.2 ps        +74.2 ps
Port-register skew, SS                         <= 50 ps        15.8 ps         15.8 ps
Placed cells of the top                        reported        111,159         111,248
Power at the workload, TT                      reported        234.3 mW        234.4 mW
Static IR drop, top                            <= 1.5%         1.45%           1.45%
Line and branch coverage, engine               >= 90%          99.9%, 99.4%    99.9%, 99.4%
Mutants caught, engine                         26/30, 14/20    28/30, 16/20    28/30, 16/20
============================================== =============== =============== ===============

2.4 Open items and weaknesses
-----------------------------

Nothing that the sign-off or the project's own checks judge is open.
The weaknesses of release 1.0 in section 3.3 stand,
but for the two that release 1.1 mends: the handshake outputs no longer
hang on the reset synchronizer's net, and the LEF no longer obstructs
the notch. Release 1.1 adds these:

- The inputs' side of the handshake gating costs the ready and valid
  inputs up to 45.8 ps of setup slack at SS (``m_axis_cpl_tready``).
- The bench checks only "not before edge 3" for ``arvalid``,
  ``awvalid``, ``wvalid`` and ``cpl_tvalid``, and the first cycle in
  which ``rready`` or ``bready`` is 1 after a reset never carries a
  transfer (Verification of the Engine, section 1.1).
- The GDS keeps the square die-area box on layer 235/0 over the notch.
- The synchronizer wrapper builds two stages when given fewer.
- Release 1.0's GDS sums carry that run's time stamps and cannot be
  rebuilt.

3. Release 1.0
==============

Release 1.0 is commit 834d529. From a clean clone of that commit, with an
empty build folder, ``make signoff``, ``make handoff`` and ``make
release`` ran one after the other (run release-1.0, on 2026-12-21 and
22). Later commits change the documents, the run records and CI, and
give the Makefile's call of the stock flow ``-j 1``, which keeps its
steps one at a time under ``make -j``, as they ran before; none changes
a file that the sign-off reads.

3.1 What is signed off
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

3.2 Figures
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

3.3 Open items and weaknesses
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
