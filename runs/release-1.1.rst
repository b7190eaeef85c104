.. ======================================================================
.. release-1.1.rst
.. Release 1.1: the whole sign-off of the tile and of the port reset
.. ECO's engine, the hand-off package and the release bars, from an
.. empty build folder
.. ======================================================================

=================
Run release-1.1
=================

1. What was run
===============

In a clean clone of commit 0ff5662, with an empty build folder on this
machine, these make targets ran one after the other, each started by
the one before it ended:

- ``make signoff SIGNOFF_ARGS=--record`` (20:11 to 23:24 on 2026-12-22,
  193 minutes at 8 threads). It built the tile, release 1.0's engine and
  its views, synthesized the patched RTL, applied the port reset ECO to
  release 1.0's final routed database, wrote the 1.1 engine's final
  files, views and pictures, ran the tile's whole sign-off, then the 1.1
  engine's (``signoff/ssm_engine_eco.toml``), and then every own check
  on the 1.1 layout (``make own-checks-eco``). A CI run in another clone
  shared the cores for the first 20 minutes. The tile's sign-off ended
  at 20:48; the engine's ran from 21:14 to 23:18 (124 minutes), its DRC
  alone 7,476 s, against 3,159 s in run
  eco-1.1's whole run of the second ECO layout.
- ``make run-sums HANDOFF_RUN=release-1.1`` wrote
  ``runs/release-1.1.sha256`` from the same build folder (23:25).
- ``make handoff`` packed the build into ``build/handoff`` (23:27).
- ``make release`` ran ``signoff run --release`` at the tile and then at
  the 1.1 engine, each into its own folder under ``build/release``
  (from 23:27; section 4).

The working tree differed from the commit in the two files that the
run writes: the figures that ``--record`` wrote to ``runs/signoff.csv``
and the sums in ``runs/release-1.1.sha256``. Both are committed with
this record, so the package's manifest names the commit as
``0ff5662-dirty``.

2. Results of make signoff
==========================

The verdict lines::

  SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS ssm_engine_eco: 31 passed; not applicable: antenna, faults, record

Record was not applicable because ``--record`` wrote the figures. The
tile's figures equal the recorded ones; three of the engine's moved from
eco-2's figures to eco-3's (setup slack 38.949 to 38.888 ps, cell area
16,093.1 to 16,093.3 um2, wire length 1,826,970 to 1,826,990 um).

Figures of the 1.1 engine's sign-off:

====================================== ==================================
Figure                                 ssm_engine_eco
====================================== ==================================
Setup slack, SS / TT / FF (func)       +38.9 / +179.1 / +253.5 ps
Hold slack, FF / TT / SS (func)        +9.6 / +16.3 / +19.3 ps
Port register skew, SS                 15.8 ps
Clock skew, latency at SS              64.4 ps, 539.4 ps
Static IR drop                         1.45% (10.2 mV)
Power at the workload, TT              234.4 mW
Placed cells; logic cells              111,248; 53,191
Frozen: cells added, moved, removed    89, 0, 0 (277 nets rerouted)
Coverage, lines and branches           99.9%, 99.4%
Mutants caught                         28 of 30, 16 of 20
DRC (628 of 3,136 windows), LVS        0 violations, pass
====================================== ==================================

The 89 added cells are the ECO's own 59 (stages, gates and the copies
of shared output gates) and 30 that its repair steps added: 4 slew
buffers, 17 hold buffers, 7 buffers behind tie cells and 2 buffers on
wires whose slew the repair left, by the ECO's log. The frozen check
allows each of them through the configuration's ``except`` list, and
finds no other change.

Every own check passed on the 1.1 layout::

  Flat timing at SS: PASS          (setup +27.4 ps, hold +19.2 ps)
  Loop report: PASS                (worst g_tile[2].u_tile/g_lane[2], 74.2 ps)
  Flat timing at FF: PASS          (hold +6.9 ps)
  Port budgets at SS without reconvergence credit: PASS
  Port budgets at FF without reconvergence credit: PASS

The floorplan check gave 0 misses at both levels (die, utilization,
SLVT share, pins, macros, channels, scan chains, layers), and the scan
flush and four-state runs of both final netlists passed, the engine's
with the patched four-state bench.

The handshake report of the port sessions, judged, gave the same
figures as run eco-1.1 on this machine's build (its section 3): every
one of the seven outputs has its gating path from the last stage of its
own strip, 4 cells and none of them on ``rst_sync_n``'s net, with
+229.0 to +332.1 ps of setup slack at SS and +37.7 to +51.3 ps of hold
at FF. The path reports before and after are the handshake excerpts in
``tools/logs/``.

Worst slack by interface without reconvergence credit::

  interface     SS setup   SS hold   FF setup   FF hold
  m_axi_aw         134.7      52.6      353.4      29.4
  m_axi_w          157.4      37.3      348.9      18.9
  m_axi_b           75.0      40.4      329.2       8.4
  m_axi_ar         122.6      43.4      346.9      25.7
  m_axi_r           70.3      50.3      312.1       6.9
  s_axis_cmd       115.0      44.6      368.6       7.3
  m_axis_cpl        45.9      51.3      283.9      26.6
  scan             135.5      43.1      281.2      27.6

3. Build and sums
=================

Every final file of the tile and of release 1.0's engine has the sum of
``runs/release-1.0.sha256`` except the GDS files, which are now written
without time stamps, so release 1.0 still builds from its frozen RTL and
scripts. Every final file of the 1.1 engine, the GDS included, equals
the one built on this machine's build folder for run eco-1.1 at commit
9e7ce83, and its views equal those committed in ``views/``.

``make handoff`` printed::

  ssm_tile: LEF 111.51 by 111.51 um, 450 signal pins, 450 where the DEF places them
  ssm_engine: LEF 557.28 by 557.28 um, 1380 signal pins, 1380 where the DEF places them
  ssm_engine: notch from 278.64, 278.64 um, with 0 obstructions and 0 pin shapes in it; L obstructed on 10 of 10 routing layers
  ssm_engine: GDS has shapes in the notch on 0 of 46 layers
  ssm_engine: GDS holds 1 ssm_tile structure, placed 8 times
  Hand-off: 30 files in build/handoff, commit 0ff5662-dirty

The hand-off checked every file of ``runs/release-1.1.sha256`` and the
GDS time stamps first. Its manifest's line for the run reads "at commit
-", as the hand-off reads the run's commit from ``runs/runs.csv``, which
had no release-1.1 row in the clone. The sums of the main files::

  29ef325220bdd089bf591dd1ed8ee81ba22de648fbd18de49281c6fe540e48a5  ssm_tile/ssm_tile.gds
  5f9a7034d88e39e32cd1047f876e2fe2ce7f676281001e0aa810291eef327d23  ssm_tile/ssm_tile.v
  1b988dea41b25bee63729deedd829c5486e3553e5e9e20b5eca4d69c723b8aaa  ssm_tile/ssm_tile.lef
  741d02b48db16917860bc17e8f77ce10fa71c903fd67d2be98bb6c1d979db4cc  ssm_engine/ssm_engine.gds
  8228315b439c25a4d507c3f042fafad2c2145a28585eabacfe862cdeac5e728b  ssm_engine/ssm_engine.v
  58d5c9ef8751e5b4e7e214d7ed20157bed1fe807cf77a3d2003df7bdf8acda16  ssm_engine/ssm_engine.lef
  41b6696fb43fcce0357a762256d4d8cdf2e121d41ddd7ff46344c73d05e5bf1e  ssm_engine/ssm_engine_overlap.lef
  dd890b74f80e0cd622dc6d97f37566dbcc44bdc985407095d317f1b801d53d76  ssm_engine/ssm_engine_slow.lib
  5d73a47468fe930255b32db0863e4ab6f272f6193b190e160f332cd463d3a35f  ssm_engine/ssm_engine_fast.lib
  170e247249228f171b9c36815ec9e7b870fb2b25a09c2c2397916ce779ae591c  ssm_engine/ssm_engine_typical.lib
  276dd1769d9f059b760838ed45e6d3490b73e2c71838fc54ccd59c793cb4cca3  ssm_engine/ssm_engine_SS.spef (and _FF)

4. Release bars
===============

The tile's verdict line (23:27 to 23:57)::

  SIGNOFF PASS ssm_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The report marks the run as a release run, and its record check
passed against the figures that ``make signoff`` had just recorded.
The 1.1 engine's verdict line (23:57 to 01:49)::

  SIGNOFF PASS ssm_engine_eco: 32 passed; not applicable: antenna, faults

Its report marks the run as a release run, and its record check passed
against the figures that ``make signoff`` had just recorded. Nothing is
open at either level.

5. After the release bars
=========================

After the release bars, ``make check-views-eco`` ran in the same clone
and passed (01:49 to 01:51), with largest differences of 23.7 ps at the
engine's ports (margin 40 ps) and 103.2 ps at the tiles' pins (margin
120 ps), as in run eco-1.1.

No further DRC draw ran on the 1.1 layout, so its DRC covers 628 of
3,136 windows.
