.. ======================================================================
.. release-1.2.rst
.. Run release-1.2: the new engine layout and its sign-off
.. ======================================================================

=================
Run release-1.2
=================

1. What was run
===============

On 2026-12-23, in the project's own checkout on this machine, with the
tile's build restored from its committed inputs (every final file equal
to ``runs/release-1.1.sha256``):

- The threshold-share check counted anew on release 1.1's layouts, which
  a clean clone of commit 17b001c rebuilt byte for byte (DEF and netlist
  equal to ``runs/release-1.1.sha256``).
- ``make final-ssm_engine views-ssm_engine picture-ssm_engine`` at 8
  threads on the RTL of commit 60f545d (08:52 to 09:29), and ``make
  commit-views`` (commit ade8145).
- ``make signoff-ssm_tile SIGNOFF_ARGS=--record`` (commit 60f545d, 09:01
  to 09:35), then ``make signoff-ssm_engine SIGNOFF_ARGS=--record``
  (commit ade8145, 09:40 to 11:14, DRC 5,693 s).
- The own checks: floorplan, scan flush and four-state runs of both
  levels, and ``make flat-timing`` on the sign-off's parasitics.

This was not a ``make signoff`` call in a clean clone, and neither
``make run-sums``, ``make handoff`` nor ``make release`` ran.

2. SLVT share
=============

The floorplan check counted every component whose master ends in the
ASAP7 threshold suffix, fill, decap and tap cells included, so fill
diluted the share. It now counts logic cells alone. On a copy of the
tile's final DEF in which every third RVT logic cell was renamed to SLVT,
the old count passed and the new one fails::

  old: ok   SLVT share  20.9% of 89662 cells (limit 25%)
  new: MISS SLVT share  33.7% of 50189 logic cells, 16930 SLVT (limit 25%; 39473 fill, decap and tap cells not counted)

============================== ================= ======================
Layout                         Old count         Logic cells only
============================== ================= ======================
Tile (release 1.0 to 1.2)      4.9% of 89,662    5.2% of 50,189
Release 1.0 engine             11.6% of 407,480  13.3% of 111,159
Release 1.1 engine             11.6% of 407,543  13.3% of 111,248
Release 1.2 engine (this run)  -                 12.4% of 118,741
============================== ================= ======================

Synthesis gives the engine 0.5% SLVT. The share grows in the layout's
repairs: 6.3% of 71,432 cells after placement, 7.6% after the tree and
13.2% of 110,879 after the repair at global routing (release 1.0's
stages rebuilt at 17b001c), mostly in buffers. Every layout is under the
cap, so no change of synthesis or layout was needed for it.

3. RTL defects
==============

With the burst split and the slot 7 mend, the protocol checker fails any
AR or AW burst that crosses a 4 KB boundary. On the earlier RTL the run
page_bounds (every base 64 bytes below a page end) gave 4 x, 2 B, 1 C,
1 initial-state and 1 final-state burst across a boundary, and every
other bench run failed the new check too. The run init_handover (1 then
8 chunks, both with initial states) stopped on the earlier RTL::

  completion: cycle 4208: tag 0x0101 done after 4188 cycles, 1 chunks
  ERROR: cycle 13160: no transfer on any port for 5000 cycles, stream at operation 17, 1 records, 0 reads and 0 writes pending
  BENCH FAIL: 1026 errors in test init_handover

On the new RTL all ten bench runs pass (47 s in all in the sign-off,
over its 40 s note), at 3,587 cycles a chunk (3,588 before) and 3,592 at
latency 160.

4. Layout
=========

============================== ============= =============================
Stage                          Setup at SS   Note
============================== ============= =============================
Placement (func)               -55.6 ps      scan lane multiplier; release 1.0 met
After the tree (func)          -16.0 ps      exponential +19.4 ps (release 1.0: +67.3)
Global-route repair            +8.0 ps       estimate
Routed, extracted              -15.0 ps      hold -4.0 ps
Timing ECO, round 2 kept       +34.3 ps      hold +9.8 ps, 0 limit misses
Sign-off                       +37.9 ps      hold +9.4 ps
============================== ============= =============================

The placement's repair left more ends behind than release 1.0's (3,977
against 18 in mode merged), and the scan lane's multiplier and the
running sum's adder led after the tree. The timing ECO closed them.

5. Sign-off results
===================

::

  SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF FAIL ssm_engine (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, faults, record
  FAIL  electrical   12 of 13 items passed, 1051 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

In the final DEF, ``rst_n`` drives four synchronizer flops of the port
strips and one slew buffer, which drives the rest. Mutants: 28 of 30 and
17 of 20; survivor 7 inverts the constant in the C stream's pacing step
after a cut burst (``rtl/ssm_loader.sv``), which changes only the order
of read requests.

6. Own checks
=============

Floorplan, scan flush (24 chains of the engine, 6 of the tile) and both
four-state runs pass. The flat timing passes at SS (setup +27.4 ps, hold
+13.6 ps, loops +74.2 ps) and FF (hold +8.2 ps), and the port session
without reconvergence credit passes at SS (+58.6 ps) but fails at FF::

  Ports at FF without reconvergence credit: worst hold at the outputs -4.9 ps, m_axi_araddr[36]
  Ports at FF without reconvergence credit: 0 ports below zero in setup, 21 in hold
  Handshake outputs at FF: m_axi_bready misses hold by 0.9 ps

Every handshake output's gating path starts at its strip's last stage
and passes 4 cells, none on the engine reset's net; setup at SS without
credit is +124.9 ps (``m_axis_cpl_tvalid``) to +234.0 ps.

7. Mends after the run
======================

The timing ECO stage now buffers ``rst_n`` beside its pin, routed at
once (``rst_n`` then drives one cell pin), and repairs output hold beyond
the budgets, as it did input hold: first by 15 ps (layout
release-1.2b, commit 4ad04d5), then by 30 ps (layout release-1.2c,
section 9).

8. Layout release-1.2b
======================

The ECO's rounds ended at setup +34.5 ps and hold +9.8 ps with no limit
missed. ``signoff run --only lock,rebuilt,parasitics,electrical,slack``
passed all five, electrical with 13 of 13 items (setup +31.6 ps, hold
+9.4 ps). Floorplan (SLVT 12.4% of 118,760 logic cells), scan flush and
the four-state run pass. The flat timing passes at SS (setup +27.4 ps,
hold +13.6 ps, loops +74.2 ps) and FF (hold +6.7 ps), and the ports
without credit pass at SS, but at FF seven outputs still miss hold::

  Ports at FF without reconvergence credit: worst hold at the outputs -1.9 ps, m_axi_wdata[510]
  Ports at FF without reconvergence credit: 0 ports below zero in setup, 7 in hold
  Handshake outputs at FF: m_axi_bready misses hold by 0.1 ps

The margin moved the worst output by 3.0 ps only. The ECO times the
outputs against the top's own reference register and the flat session
against a tile register, and how much of the margin reaches the flat
session's figure was not measured port by port.


9. Layout release-1.2c
======================

With 30 ps of output hold margin, the ECO's routed start read hold
-7.7 ps against the margins, and its rounds ended at setup +33.5 ps and
hold +9.8 ps with no limit missed. On this layout:

- ``signoff run --only lock,rebuilt,parasitics,electrical,slack``: all
  five pass, electrical 13 of 13 (``rst_n`` drives one buffer), setup
  +31.6 ps, hold +9.4 ps.
- Floorplan (SLVT 12.4% of 118,875 logic cells), scan flush and the
  four-state run: pass.
- ``make flat-timing``: pass. Setup at SS +27.4 ps, hold at SS +13.6 ps
  and at FF +8.2 ps, loops +74.2 ps.

::

  Ports at SS without reconvergence credit: 0 ports below zero in setup, 0 in hold
  Ports at FF without reconvergence credit: worst hold at the outputs 2.3 ps, m_axi_wstrb[44]
  Ports at FF without reconvergence credit: 0 ports below zero in setup, 0 in hold

============================================ ============ ============ ============
Ports and handshake outputs, no credit       release-1.2  release-1.2b release-1.2c
============================================ ============ ============ ============
Output hold at FF, worst                     -4.9 ps      -1.9 ps      +2.3 ps
Outputs missing hold at FF                   21           7            0
Port setup at SS, worst                      +58.6 ps     +58.6 ps     +60.4 ps
Handshake outputs, setup at SS, worst        +124.9 ps    +126.8 ps    +126.8 ps
Handshake outputs, hold at FF, worst         -0.9 ps      -0.1 ps      +12.7 ps
============================================ ============ ============ ============

The DRC, LVS, equivalence, bench, mutants and the other checks of the
whole sign-off have not run on layouts release-1.2b and release-1.2c,
so the engine is not signed off.

10. Run signoff-1.2c
====================

In a clean clone of commit 19902fc (the bench's read pacing check on
layout release-1.2c), with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` ran from 14:26 to 16:37 (131 minutes)
and gave SIGNOFF PASS at both levels, with every own check passing::

  SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, faults, record

Its record is ``runs/signoff.csv`` (commit a0e04dc, with the empty
pending list). Its build folder was lost when the machine was replaced
before ``make handoff`` and ``make release`` had run, so the run below
repeated it.

11. Run release-1.2-final
=========================

In a clean clone of commit a0e04dc, with an empty build folder, these
targets ran one after the other on 2026-12-23:

- ``make signoff SIGNOFF_ARGS=--record THREADS=8`` (17:16 to 20:02, 166
  minutes). A CI run in another clone shared the cores for the first 18
  minutes. The tile's sign-off ran from 17:21 to 17:55, the engine's
  layout to 18:14 and its sign-off from 18:16 to 19:57 (DRC 6,030 s),
  then the own checks. The record left ``runs/signoff.csv`` unchanged.
- ``make run-sums HANDOFF_RUN=release-1.2-final`` wrote
  ``runs/release-1.2-final.sha256``. It equals, line for line, the
  record that ``make run-sums`` had written from run signoff-1.2c's
  build, which was not committed, so both runs built the same final
  files.
- ``make handoff HANDOFF_RUN=release-1.2-final`` (20:09, 38 s) and
  ``make release`` (from 20:09).

The sign-off's verdicts and some of its items::

  SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, faults, record
  slack pass setup/func/SS | 0.03163 ns (at least 0), g_tile[7].data[9]$_DFF_P_/QN to u_result_collector.g_row[7].g_word[7].word[28]$_DFF_P_/D
  electrical pass port_buffers | 0 ports meet logic with no buffer or pad between
  ir pass drop/VSS | 1.451 % (at most 1.5), 10.2 mV at decay.u_macro (270.152, 146.256)
  drc note the deck ran on 628 of the die's 3136 windows; --seed draws others
  lvs pass opens | 0 of 122686 nets open
  coverage pass lines | 99.914 % (at least 90), 2317 of 2319 covered
  coverage pass branches | 99.452 % (at least 90), 908 of 913 covered
  mutants pass all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants pass control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
  bench note the runs took 56 s in all; over 40 s makes gatesim and mutants slow

The engine's survivors are 31, 92, 96 and 110 (Verification of the
Engine, section 2). The own checks of the engine, from the same call
(the tile's floorplan, scan flush and four-state run passed too)::

  ok   SLVT share               12.4% of 118875 logic cells, 14738 SLVT (limit 25%; 296287 fill, decap and tap cells not counted)
  ok   scan flip-flops          19346 scan flip-flops, 19346 on chains
  scan_flush: PASS
  fourstate_netlist: passed, log in build/checks/fourstate_netlist/ssm_engine/run.log
  Setup at SS: worst slack 27.4 ps
  Hold at SS: worst slack 13.6 ps
  Worst loop: g_tile[0].u_tile/g_lane[2], slack 74.2 ps
  Hold at FF: worst slack 8.2 ps
  Ports at SS without reconvergence credit: 0 ports below zero in setup, 0 in hold
  Ports at FF without reconvergence credit: worst hold at the inputs 16.1 ps, scan_in[13]
  Ports at FF without reconvergence credit: worst hold at the outputs 2.3 ps, m_axi_wstrb[44]
  Port budgets at FF without reconvergence credit: PASS

Every handshake output's gating path starts at its strip's last
synchronizer stage and passes 4 or 5 cells, none on ``rst_sync_n``'s
net, with +126.8 ps (``m_axis_cpl_tvalid``) to +235.8 ps of setup at SS
and +12.7 ps (``s_axis_cmd_tready``) or more of hold at FF, without
credit. The hand-off packed 30 files::

  ssm_engine: notch from 278.64, 278.64 um, with 0 obstructions and 0 pin shapes in it; L obstructed on 10 of 10 routing layers
  ssm_engine: GDS has shapes in the notch on 0 of 46 layers
  Hand-off: 30 files in build/handoff, commit a0e04dc

``make release`` ran from 20:09 to 22:30: the tile's release bars to
20:42, the engine's from 20:42 (DRC 6,428 s, with a CI run sharing the
cores from 21:06 to 21:27). Both passed, the record check comparing
every figure with ``runs/signoff.csv``::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS ssm_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ssm_engine: 31 passed; not applicable: frozen, antenna, faults

``make check-views`` passed in the same build, with largest
differences of 28.1 ps at the engine's ports (margin 40 ps) and 112.3 ps
at the tiles' pins (margin 120 ps). No check failed in this run; the
checks not applicable are those that the verdicts list. As in every
run, DRC covered 628 of the engine's 3,136 windows and 36 of the tile's
144.

