.. ======================================================================
.. views-check-1.rst
.. Timing views against the flat engine, and the hand-off
.. ======================================================================

===================
Run views-check-1
===================

1. What was run
===============

On the final databases of run clean-signoff-3 (commit 1a3db73), with
nothing rebuilt but the views:

- ``make commit-views`` at commit 251b487 wrote the LEF and the SS, FF
  and TT Liberty of both levels, one corner a session, and copied them
  into ``views/``. ``signoff run --only rebuilt`` at each level then
  compared the copies with the views just built.
- ``make check-views`` at commit 493c387 timed the engine's view alone,
  and the tiles' views inside the engine, against the flat engine of the
  flat run (its netlist and SPEF in ``build/checks/flat``, the tiles by
  their netlist and sign-off SPEF), at SS and FF in mode func, with the
  port budgets counted from the clock edge at ``clk`` in every session.
  It took 1.5 minutes on 2 threads.
- The same check with a fast view of the engine that was written with
  the slow cell libraries loaded after the fast ones
  (``ENGINE_VIEW_FF=build/views_wrong/ssm_engine_fast.lib``). That view
  came from ``flow/scripts/write_views.tcl`` on the engine's final
  database, as ``make views-ssm_engine`` runs it, but with
  ``VIEW_LIBS`` holding the FF cells, the SRAMs, the tile's fast view
  and then the SS cells.
- ``make handoff`` at commit c8dad0a, and ``scripts/handoff.py`` of
  commit 01bab1c once on a copy of the build whose engine LEF had one
  pin moved.

The views written here equal those of clean-signoff-3 past their first
line, which now names the make target and script in place of the
writer's own line. The engine's views had not been built by
``make signoff`` before; they hold 620 setup, 619 hold and 1,416
clock-to-output arcs, and the LEF 1,382 pins.

2. Results
==========

Both ``rebuilt`` checks passed::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  rebuilt      4 of 4 items passed, 7 s

The table below gives the largest difference of worst slack, view
minus flat, of each port group.

============== ======== ======== ======== ========
Group          Setup SS Hold SS  Setup FF Hold FF
============== ======== ======== ======== ========
m_axi AR       -7.6     +8.0     +12.2    +5.2
m_axi R        -19.4    +18.9    -12.3    +12.1
m_axi AW       +10.8    -17.8    +15.4    -6.3
m_axi W        +16.5    -11.6    +14.2    -8.0
m_axi B        -9.8     +11.1    +7.8     -8.0
s_axis_cmd     -13.5    +12.7    +11.3    +8.3
m_axis_cpl     -13.1    +12.7    +10.1    +7.9
scan           +11.5    +32.3    +10.0    +19.2
Tile feed      -97.1    +69.3    -53.6    +46.5
Tile result    -57.1    +48.3    -33.8    +30.0
Tile scan      -71.8    +46.3    -35.6    +23.8
============== ======== ======== ======== ========

The check passed against its margins of 40 ps at the engine's ports and
120 ps at the tiles' pins::

  Largest difference: engine 32.3 ps (margin 40.0), tile 97.1 ps (margin 120.0)
  View check: PASS

The largest tile differences come from the flat run, not the views. On
the path to ``feed_data[75]`` of tile 2, the flat run loads the top's
buffers with 2.1 fF where the top's SPEF gives 20.7 fF, because the
nets that reach a tile pin are left without their wires (the flat
run's 447 partly annotated drivers). The heavier load delays the data
at the pin by 80 ps (falling) and 97 ps (rising), which lowers the setup
slack and raises the hold slack of the session with views.

With the wrong fast view the check failed in every group of the engine
at FF::

  m_axi AR     setup     43    -522.2 ps  m_axi_araddr[36]  over margin
  m_axi AR     hold      43    +435.9 ps  m_axi_araddr[7]  over margin
  Largest difference: engine 522.2 ps (margin 40.0), tile 97.1 ps (margin 120.0)
  View check: FAIL

That view gives ``m_axi_arvalid`` a clock-to-output of 969 ps in the
first entry of its table, the slow view's figure, where the right fast
view gives 539 ps, and it would show up to 441 ps of hold slack that the
engine does not have.

The hand-off package holds 29 files (942 MB) and its manifest::

  ssm_tile: LEF 111.51 by 111.51 um, 450 signal pins, 450 where the DEF places them
  ssm_engine: LEF 557.28 by 557.28 um, 1380 signal pins, 1380 where the DEF places them
  ssm_engine: notch 278.64 to 557.28 um obstructed on M1 to M9, 0 pins in it
  ssm_engine: GDS holds 1 ssm_tile structure, placed 8 times

With ``m_axi_rdata[0]`` moved by 0.108 um in the engine's LEF it
stopped before copying::

  Error: .../ssm_engine.lef: pin m_axi_rdata[0] is not where the DEF places it (M4 (0, 166608, 500, 166632))
  Hand-off: FAIL, 1 errors

3. Not checked
==============

Mode shift was not compared, nor ``clk`` and ``rst_n``, whose reset
path the SDC bounds by a delay of its own. The tile pins' figures carry
the flat run's missing wire load at the tiles' edges, which no session
here restores. The engine's LEF obstructs its notch on every layer, as
the layout does, and gives no outline of the L.
