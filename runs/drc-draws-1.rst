.. ======================================================================
.. drc-draws-1.rst
.. Further DRC draws of both levels' final GDS
.. ======================================================================

==================
Run drc-draws-1
==================

1. What was run
===============

The sign-off command runs the DRC deck on a drawn share of a large
die's 10 um windows: 36 of the tile's 144 and 628 of the top's 3,136, a
fifth or 36, whichever is more. ``--seed`` draws other windows. On the
final GDS of run clean-signoff-3 (commit 1a3db73), the DRC check alone
ran again:

- the tile with seeds 2, 3 and 4 (``signoff run signoff/ssm_tile.toml
  --only drc --seed N -j 4``), beside the tile's whole sign-off of that
  call, in folders that were then given the names that ``make
  drc-draws-ssm_tile`` uses;
- the top with seed 2 (``make drc-draws-ssm_engine DRC_SEEDS=2``, at
  commit dbca5d9, on 15 cores), alone.

``scripts/drc_window_cover.py`` then counted the distinct windows of
these runs and of the whole run's draw, from the window files that each
run keeps: at commit 76bbe29 by the box that the metal layers share, and
at commit 677f1d0 by the shapes and instances that each window holds
whole. Both ways gave the same count on the tile.

2. Results
==========

The verdict lines of the tile's draws::

  PASS  drc          3 of 3 items passed, 1095 s
        note: the deck ran on 36 of the die's 144 windows; --seed draws others
        note: 17109 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 643 s
        note: the deck ran on 36 of the die's 144 windows; --seed draws others
        note: 16500 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 751 s
        note: the deck ran on 36 of the die's 144 windows; --seed draws others
        note: 15684 markers lie in 11 rules that stock blocks break too, and are not judged

and the count of the tile's windows::

  build/signoff_ssm_tile: 36 windows
  build/drc_ssm_tile_seed2: 36 windows
  build/drc_ssm_tile_seed3: 36 windows
  build/drc_ssm_tile_seed4: 36 windows
  Together: 105 of 144 windows (73%)

The verdict lines of the top's draw (4,694 s)::

  PASS  drc          3 of 3 items passed, 4694 s
        note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256, fakeram_256x64
        note: the deck ran on 628 of the die's 3136 windows; --seed draws others
        note: 349804 markers lie in 15 rules that stock blocks break too, and are not judged

The count of the top's windows failed: its window files hold shapes
that reach 32 and 43 um past one another (windows 451 of the seed-2
draw and 465 of the whole run's), so the script cannot place them on
the grid, and the number of distinct windows that the top's two draws
cover is not known. Each draw holds 628 windows.

3. Not checked
==============

The windows that no draw took have not been checked: 39 of the tile's
144, and on the top at least 3,136 less twice 628, that is 1,880.
The markers of the eleven rules that stock blocks break too are not
judged by the command, and were not read.
