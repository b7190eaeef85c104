.. ======================================================================
.. release-1.0.rst
.. Release 1.0: the whole sign-off, the hand-off package and the release
.. bars, from an empty build folder
.. ======================================================================

=================
Run release-1.0
=================

1. What was run
===============

In a clean clone of commit 834d529, with an empty build folder on this
machine, three make targets ran one after the other:

- ``make signoff SIGNOFF_ARGS=--record`` built the tile and the top to
  GDS and views on 8 threads, ran both levels' whole sign-off and then
  the project's own checks. It started at 22:46 and ended at 01:25, 159
  minutes: the tile's sign-off took 28 and the top's 100 minutes. For
  part of that time a CI trial and a second mutant draw (run
  mutants-seed2-3) shared the machine's cores, which is why it took
  longer than the 132 minutes of run clean-signoff-4.
- ``make handoff`` packed the build into ``build/handoff`` (01:27 to
  01:28). It checks the final files against the run's record of sums,
  so ``runs/release-1.0.sha256`` was written first, by ``sha256sum`` in
  the same build folder.
- ``make release`` ran ``signoff run --release`` at the tile and then at
  the top, each into its own folder under ``build/release``.

The commit holds the timing ECO's input hold margin of run holdfix-2,
the views of that ECO, and ``make release``. The working tree differed
from the commit in two files only, both written by this run: the
figures that ``--record`` wrote to ``runs/signoff.csv`` and the sums in
``runs/release-1.0.sha256``. The package's manifest therefore names the
commit as ``834d529-dirty``. Both files are committed with this record.

By an error in the script that chained the steps, the first ``make
release`` started at 01:25, while the hand-off step had stopped on the
missing sums file, so the tile's release run began before the package
was made. The hand-off writes nothing that a sign-off reads (its view
step found the views up to date and made nothing). A second ``make
release`` at 01:28 found the tile's folder in use and stopped there,
and its run of the top was stopped by hand after 19 minutes, so that
two whole runs would not share the machine; its folder was removed, and
the first ``make release`` went on to the top alone.

2. Results of make signoff
==========================

The verdict lines::

  SIGNOFF PASS ssm_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
  SIGNOFF PASS ssm_engine: 30 passed; not applicable: frozen, antenna, faults, record

Record was not applicable because ``--record`` wrote the figures to
``runs/signoff.csv``. Every own check passed::

  Flat timing at SS: PASS
  Hold at SS: worst slack 19.2 ps
  Loop report: PASS                (worst g_tile[2].u_tile/g_lane[2], 74.2 ps)
  Hold at FF: worst slack 5.3 ps
  Flat timing at FF: PASS
  Port budgets at SS without reconvergence credit: PASS
  Port budgets at FF without reconvergence credit: PASS

The floorplan check (die, utilization, SLVT share, pins, macros,
channels, scan chains, layers) gave 0 misses at both levels, and the
scan flush and four-state runs of both final netlists passed. The
interface table of the port session without reconvergence credit,
worst slack by interface::

  interface     SS setup   SS hold   FF setup   FF hold
  m_axi_aw         125.6      53.5      256.3      16.7
  m_axi_w          100.1      38.2      237.1       5.9
  m_axi_b           80.8     106.7      267.0       8.8
  m_axi_ar         130.1      44.3      254.8      14.3
  m_axi_r           98.4      58.5      263.8       5.3
  s_axis_cmd       143.6      53.9      285.1       5.9
  m_axis_cpl        91.7      49.3      238.8       6.9
  scan             136.4      44.0      280.9      27.4

The tile's DEF and netlists equal those of run clean-signoff-4. The
top's routed DEF equals that run's byte for byte, and its final DEF,
netlist and views come from it through the timing ECO with the input
hold margin; the views equal those committed from run holdfix-2 (the
sign-off's rebuilt check, and ``cmp`` on the Liberty files), and
``runs/release-1.0.sha256`` lists the final files' sums. The clock tree
database equals that of run clean-signoff-4, whose stage report gave the
running sum's exponential +67.3 ps after the tree.

After the release runs, ``make check-views`` ran in the same build and
passed, with largest differences of 23.7 ps at the engine's ports
(margin 40 ps) and 103.2 ps at the tiles' pins (margin 120 ps).

The table below gives the top's figures in run clean-signoff-4 and in
this run.

========================================== ================= ============
Figure                                     clean-signoff-4   release-1.0
========================================== ================= ============
Verdict of the tile, of the top            PASS, PASS        PASS, PASS
Own checks                                 flat FF fails     all pass
Setup at SS, routed                        +51.8 ps          +37.8 ps
Hold at FF, routed                         +9.6 ps           +9.6 ps
Placed cells                               111,141           111,159
Power at the workload, total               234.3 mW          234.3 mW
Static IR drop                             1.45%             1.45%
Port-register skew at SS                   16.0 ps           15.8 ps
Flat setup at SS, worst                    +27.4 ps          +27.4 ps
Flat hold at SS                            +13.2 ps          +19.2 ps
Flat hold at FF                            -13.4 ps          +5.3 ps
Port setup without credit, worst           +87.7 ps          +80.8 ps
Accumulate loops, worst                    +74.2 ps          +74.2 ps
========================================== ================= ============

3. Hand-off package
===================

``make handoff`` printed::

  ssm_tile: LEF 111.51 by 111.51 um, 450 signal pins, 450 where the DEF places them
  ssm_engine: LEF 557.28 by 557.28 um, 1380 signal pins, 1380 where the DEF places them
  ssm_engine: notch 278.64 to 557.28 um obstructed on M1 to M9, 0 pins in it
  ssm_engine: GDS holds 1 ssm_tile structure, placed 8 times
  Hand-off: 29 files in build/handoff, commit 834d529-dirty

The manifest's sums of the main files::

  4dffd02724537c6231d1a9bdb793997b4dc2bc242e809b43f4188135f4cc3dda  ssm_tile/ssm_tile.gds
  5f9a7034d88e39e32cd1047f876e2fe2ce7f676281001e0aa810291eef327d23  ssm_tile/ssm_tile.v
  1b988dea41b25bee63729deedd829c5486e3553e5e9e20b5eca4d69c723b8aaa  ssm_tile/ssm_tile.lef
  14c6486f34dca04bd0234b12aa76eb1393893d12af37d8c877dab89a0b56c816  ssm_tile/ssm_tile_slow.lib
  e912895aa64905549b6a432c25c927db8522e8260d5eb4434a9bb6913c3b221e  ssm_tile/ssm_tile_typical.lib
  a2792d4a8762ea35e533974990b6eec9c9d15edfea938ba037a7a6298d705fb6  ssm_tile/ssm_tile_fast.lib
  96495de82b371aceed59c3b6fa9389010e01a4f4d1d2c32457289627faa25fb0  ssm_tile/ssm_tile_SS.spef (and _FF)
  23123de6e305892bebe390de0999254f9a80518fb8978f69d7892b15b6bf8ce3  ssm_engine/ssm_engine.gds
  8028884a9c76cc91dd208edb18fc821ebefbfd5b3e01c757e2259e321f9a6816  ssm_engine/ssm_engine.v
  b3ab7ef17982fa1a212ddd94612a1bb307bddd71e301b96d3ab9095f01d80eaf  ssm_engine/ssm_engine.lef
  eae0791ec4519fdd3c015f07b44c5836da420f9be9cb4596c14cbd9979c3b50f  ssm_engine/ssm_engine_slow.lib
  332aa4b05590b4492051577dfe29a8cd173c7a89249fc043dd6796dda1827f27  ssm_engine/ssm_engine_typical.lib
  06c0137e95f94514dcf32ffd3dba9f3384a480349b73eab0f6ae2a40a5c5568e  ssm_engine/ssm_engine_fast.lib
  1db4658da9168adc6a828369fa28291a92d897517228b4debcc51887de719979  ssm_engine/ssm_engine_SS.spef (and _FF)
  24193eed129a36eb4e8b1d363e66c9b4f6e26f4df9536765669ff53e808ac479  ssm_engine/loop_report.txt

The SDC of both modes at each corner are in the manifest too. The
tile's GDS differs in its sum from run clean-signoff-4, though its DEF
is equal; the engine's GDS, netlist and views differ by the ECO.

4. Release bars
===============

The verdict lines::

  SIGNOFF PASS ssm_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
  SIGNOFF PASS ssm_engine: 31 passed; not applicable: frozen, antenna, faults

Both reports mark the run as a release run. The record check passed at
both levels against the figures that ``make signoff`` had just
recorded. The tile's run took 35 minutes (01:25 to 02:00), 19 of them
beside the stopped run of the top, and the top's 85 minutes (02:00 to
03:25). The second ``make release``'s attempt at the tile printed::

  SIGNOFF ERROR: another run is using .../release/ssm_tile; give another --out

which judged nothing; its run of the top, stopped by hand, left no
report.

5. Not run
==========

No further DRC draw ran on the top's layout, so its DRC covers 628 of
3,136 windows (the tile's 36 of 144 in this run, and 105 over four
draws of the same layout in run drc-draws-1). The stage report of the
exponential was not made again, as the clock tree database is that of
run clean-signoff-4.
