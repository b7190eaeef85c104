.. ======================================================================
.. integration.rst
.. Notes for placing the engine in the accelerator
.. ======================================================================

===============================
Integration of the Engine
===============================

The engine (``ssm_engine``) is one hardened block for each HBM3E
channel. It holds eight hardened tiles (``ssm_tile``), each placed R0,
and eleven SRAM macros, and the chip sees only the engine. Its timing
views, layout and constraints are delivered as one package, which
``make handoff`` builds in ``build/handoff`` from a signed-off build
(section 7). The figures below are those of release 1.2 (run
release-1.2-final, commit a0e04dc), whose package is built at commit
a0e04dc. The engine of release 1.2 is laid out anew, so every view of
it is new, and the tile is unchanged. The figures come from that run's
sign-off reports and own checks, which include the flat timing of the
same layouts, and each names its run. The figures of releases 1.1 and
1.0 are in their release notes (Release Notes of the Engine, sections 2
and 3).

1. Outline and Keep-outs
========================

The engine's bounding box is 557.28 um square, and the engine owns the
L of its south-west, north-west and south-east quadrants (0.2329 mm2).
The north-east quadrant is the notch left for the shared scratchpad
controller. The engine has no cells, wires, power, pins or fill in the
notch or on its two outer edges, and its layout keeps no blockage or
obstruction there. The tile is 111.51 um square and sits in the
north-west quadrant (tiles 0 to 3) and the south-east quadrant (tiles
4 to 7).

The table below gives the L and the notch as rectangles in the engine's
own coordinates, with the engine placed R0 and its south-west corner at
the origin. A chip that places the engine in another orientation
transforms them with it, and the notch then lies at another corner.

=============== ================== ==================
Part            Lower left (um)    Upper right (um)
=============== ================== ==================
L, west half    0, 0               278.64, 557.28
L, south-east   278.64, 0          557.28, 278.64
Notch           278.64, 278.64     557.28, 557.28
=============== ================== ==================

The table below gives what the engine's LEF and layout keep from the
chip.

=================== ======================= ======================================
Area                Layers                  Rule
=================== ======================= ======================================
L                   M1 to M9, Pad, the      obstructed in the LEF; no chip wire
                    threshold implants      crosses the engine
Notch               all                     free: no shape, obstruction or pin of
                                            the engine in its LEF or GDS
M8, M9 over the L   M8, M9                  the engine's power straps only
=================== ======================= ======================================

1.1 Abstract
------------

A LEF macro's size is a rectangle, so ``ssm_engine.lef`` gives the
bounding box, 557.28 by 557.28 um, as its size. Its obstructions cover
the L alone, with the two rectangles of the table above on every layer
that the layout uses and on every routing layer, and no obstruction or
pin reaches into the notch. The router's abstract obstructs the whole
die on each layer in use, so ``make views-ssm_engine`` replaces each of
these obstructions by the L (``scripts/notch_abstract.py``), and stops
if any other shape of the abstract reaches into the notch.

The package also holds ``ssm_engine_overlap.lef``, the same abstract
with the L also drawn on a layer named OVERLAP. In LEF, shapes on a
layer of type OVERLAP give the outline of a macro that is not a
rectangle, and another macro may be placed inside the bounding box
beyond them. The ASAP7 technology LEF declares no such layer. Read
without one, the variant's OVERLAP shapes are dropped or refused (the
router warns of an undefined layer and drops them), so a chip on that
technology LEF reads ``ssm_engine.lef``.

A chip floorplan can also take the L as placement blockages. In DEF
units of 1000 a micron, with the engine placed R0 at the origin, they
are:

.. code-block:: text

   BLOCKAGES 2 ;
       - PLACEMENT RECT ( 0 0 ) ( 278640 557280 ) ;
       - PLACEMENT RECT ( 278640 0 ) ( 557280 278640 ) ;
   END BLOCKAGES

1.2 A Block in the Notch
------------------------

To place the scratchpad controller in the notch, the chip must:

- declare the OVERLAP layer in its technology LEF, and read
  ``ssm_engine_overlap.lef`` in place of ``ssm_engine.lef``:

  .. code-block:: text

     LAYER OVERLAP
       TYPE OVERLAP ;
     END OVERLAP

- place the controller wholly inside the notch, at the corner that the
  engine's orientation gives it;
- keep the controller's shapes clear of the engine's by the
  technology's spacing rules, as some of the engine's shapes end on the
  notch's edges (table below);
- feed the controller from its own grid, as the engine's power straps
  stop short of the notch and its bumps must stay off the notch
  (section 6);
- where its placement or overlap check takes instances by their
  bounding boxes and reads no OVERLAP shape, waive that check between
  the engine and the controller alone, and keep its own cells off the
  L by the blockages above.

The table below gives the least gap between the engine's shapes and
each inner edge of the notch, over the 5 um beside that edge, as the
GDS of release 1.2 holds it (run release-1.2-final). The
standard-cell rows of the strip under the north-west tile cluster end
on the notch's west edge between y = 278.64 and 320.24 um, so the
wells, implants, cell outlines and M1 rails of their last cells touch
it there. Vias lie inside the metals that they join.

===================================== ============== ===============
Layers                                West edge      South edge
===================================== ============== ===============
Front-end layers to V0, cell outlines 0 (touching)   2.408 um
M1                                    0 (touching)   2.421 um
M2                                    0.018 um       2.421 um
M3                                    0.543 um       2.413 um
M4                                    0.536 um       2.418 um
M5, M6                                0.528 um       0.423 um
M7                                    3.508 um       0.423 um
M8                                    3.508 um       beyond 5 um
M9                                    beyond 5 um    1.000 um
===================================== ============== ===============

2. Pins
=======

Every signal pin is a shape 0.5 um deep at the edge of the bounding
box, 0.024 um wide on M4 and M5 and 0.032 um on M6. The AXI pins stand
on the west edge of the south-west quadrant, alternately on M4 and M6,
in the groups W, AW, B, AR and R from the south, so read data lies
nearest the loader. The stream, scan, clock and reset pins stand on the
south edge on M5. The table below gives each group's edge, layer and
span along its edge.

=================== ===== ======= ========= ===================
Pins                Count Edge    Layer     Span (um)
=================== ===== ======= ========= ===================
``m_axi_w*``        579   west    M4, M6    2.27 to 128.84
``m_axi_aw*``       59    west    M4, M6    131.09 to 143.76
``m_axi_b*``        8     west    M4, M6    145.98 to 147.54
``m_axi_ar*``       59    west    M4, M6    149.72 to 162.44
``m_axi_r*``        521   west    M4, M6    164.69 to 278.54
``s_axis_cmd_*``    67    south   M5        2.46 to 40.62
``m_axis_cpl_*``    35    south   M5        41.20 to 60.88
``scan_in``         24    south   M5        97.55 to 275.34
``scan_out``        24    south   M5        99.76 to 277.55
``rst_n``           1     south   M5        218.56
``clk``             1     south   M5        220.72
``scan_en``         1     south   M5        222.92
``test_mode``       1     south   M5        225.08
``VDD``, ``VSS``    2     face    M9        14 straps a rail
=================== ===== ======= ========= ===================

The LEF holds 1,382 pins: 1,380 signal pins, each where the final DEF
places it, and the two supplies.

3. Port Timing
==============

3.1 Budgets
-----------

Every port is registered inside the engine, and each handshake output
is also gated by the engine's reset. The table below gives the budgets
of ``constraints/ssm_engine.sdc``, which the sign-off read; each is the
delay outside the engine, from the engine's mean clock arrival at its
registers.

=================================== =========== =========== =============
Ports                               Max, func   Min         Max, shift
=================================== =========== =========== =============
``m_axi_*``                         450 ps      0 ps        4,000 ps
``s_axis_cmd_*``                    400 ps      0 ps        4,000 ps
``m_axis_cpl_*``                    500 ps      0 ps        4,000 ps
``scan_en``, ``test_mode``,         500 ps      0 ps        4,000 ps
``scan_in``, ``scan_out``
=================================== =========== =========== =============

Inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs load 4 fF. In
mode func, ``scan_en`` and ``test_mode`` are held at 0 and no setup is
checked from ``scan_in``. ``rst_n`` is not timed against the clock: its
wire is bounded to 500 ps, clock latency aside, and the two-stage
synchronizer inside the engine releases the reset. The pin drives one
buffer beside it, which takes every load of the net.

The engine's timing counts the budgets from one of its own registers,
the one whose clock arrival lies nearest the mean (at SS in the
sign-off, ``u_feeder.feed_data[113]``; the sign-off picks one at each
corner). The capture side of an output path takes that register's clock
path, and where it shares the engine's tree with the output register,
the path earns the clock reconvergence credit of the shared part. A
register outside the engine shares none of the engine's tree, so the
chip's own timing of the port paths should count no such credit.

Every port register is placed in a strip beside its own pins, and every
scan chain ends at the top flip-flop nearest its ``scan_out`` pin, so
the ports meet their budgets without the credit. Each strip's own
synchronizer gates its handshake outputs (Specification of the Engine,
section 7.1). The table below gives each interface's worst slack without
the credit, from the flat timing of the whole engine with the sign-off's
extracted wires, whose reference is a tile register at both corners
(run release-1.2-final, own checks).

=================== ============== ==============
Interface           Setup, SS      Hold, FF
=================== ============== ==============
``m_axi_aw*``       +131.6 ps      +14.2 ps
``m_axi_w*``        +111.8 ps      +2.3 ps
``m_axi_b*``        +60.4 ps       +20.3 ps
``m_axi_ar*``       +124.7 ps      +14.2 ps
``m_axi_r*``        +60.5 ps       +14.4 ps
``s_axis_cmd_*``    +73.9 ps       +12.7 ps
``m_axis_cpl_*``    +63.6 ps       +10.3 ps
scan pins           +98.9 ps       +8.5 ps
=================== ============== ==============

The gating path of each handshake output starts at the last stage of
its strip's synchronizer and passes 4 cells (5 for ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready``), none on the reset net. Without
the credit the seven outputs have +126.8 ps of setup slack at SS at
worst (``m_axis_cpl_tvalid``, from the completion's valid register) and
+12.7 ps of hold at FF (``s_axis_cmd_tready``). The worst setup figure
of the table is an input's: a transfer counts only as the pin shows it,
so ``m_axi_bvalid`` passes the AND with its strip's port reset and seven
hold buffers before the write response logic (+60.4 ps).

3.2 Hold
--------

The budgets give every input and output a least delay of 0 ps from the
reference's clock. In the flat engine at FF that reference is a tile
register whose clock arrives at 329.8 ps at the earliest, before the
top's own registers (mean 371.5 ps). The timing ECO repairs the
functional inputs' hold 25 ps beyond the budget, and every input meets
its hold against that reference, the worst by 16.1 ps (``scan_in[13]``).
The top's own sign-off, with its reference among the top's registers,
passes hold at +9.4 ps (run release-1.2-final). A partner must
therefore hold each input unchanged until at least the early clock
arrival at that tile reference, 329.8 ps after the edge at ``clk`` at
FF, and the chip's timing of the inputs must add delay where its own
paths are shorter.

The timing ECO also repairs the functional outputs' hold 30 ps beyond
the budgets, against its own reference among the top's registers.
Against the flat run's tile reference the outputs change no earlier than
10.3 ps after its late clock arrival, 392.7 ps (worst
``m_axi_wstrb[44]``, +2.3 ps against the 8 ps hold uncertainty), so a
register that captures an engine output must meet its hold time within
that, its own clock's lateness included. The Liberty views of section 7
give each input's hold constraint against ``clk``.

3.3 Results
-----------

The table below gives the engine's timing at its ports and inside.

=========================================== ================ =================
Figure                                      Result           Run
=========================================== ================ =================
Setup slack at SS, sign-off                 +31.6 ps         release-1.2-final
Hold slack at FF, sign-off                  +9.4 ps          release-1.2-final
Setup at SS between registers, flat         +27.4 ps         release-1.2-final
Hold at SS, flat                            +13.6 ps         release-1.2-final
Hold at FF, flat                            +8.2 ps          release-1.2-final
Accumulate loops, 128 lanes, flat, SS       +74.2 ps worst   release-1.2-final
Port setup at SS without credit, flat       +60.4 ps worst   release-1.2-final
Port hold at FF without credit, flat        +2.3 ps worst    release-1.2-final
Handshake outputs, setup at SS, no credit   +126.8 ps worst  release-1.2-final
Port-register skew at SS                    33.7 ps          release-1.2-final
=========================================== ================ =================

4. Clock
========

``clk`` is the HBM3E controller's 1.0 GHz user clock, and the engine
has no other clock. Scan shifts on the same pin at 10 ns (mode shift,
``test_mode`` and ``scan_en`` at 1).

The tree starts at one root buffer after the ``clk`` pin, and its wires
run on M5. It balances the tiles' clock pins, by the insertion that the
tile's own view gives, against the engine's registers, and the SRAMs
hang on the register tree. A register of the engine sits 16 to 19 stages
from the pin, its clock gate included; a tile's register sits 10 stages
of the engine's tree and 7 of the tile's own, which starts at the tile's
clock pin in the middle of its south edge. The sign-off read a latency
of 647.0 ps and a skew of 81.8 ps at the engine's registers, and
283.8 ps and 16.9 ps in the tile alone. The skew of the port registers
is 33.7 ps at SS (run release-1.2-final).

The table below gives the insertion delay from ``clk`` to the
registers, early and late, that the Liberty views of run
release-1.2-final hold, at an input transition of 20 ps at ``clk`` (the
budgets' driver gives about 19 ps at SS).

========= ======================== ========================
Corner    Engine, early to late    Tile, early to late
========= ======================== ========================
SS        561.8 to 709.4 ps        247.3 to 282.1 ps
TT        412.0 to 524.9 ps        176.2 to 203.5 ps
FF        321.0 to 418.2 ps        134.0 to 159.1 ps
========= ======================== ========================

5. Reset
========

``rst_n`` is active low and asserted asynchronously, and the engine
releases it through a two-stage synchronizer. It is also the channel's
ARESETn, so it must reset the memory controller's user port, the
command sender and the completion receiver together with the engine.
The table below gives each port's state during and after a reset, as
the interface specification, section 6, sets it.

============================== ===========================================
Port                           During and after reset
============================== ===========================================
``s_axis_cmd_tready``          0 from the cycle in which ``rst_n`` falls
                               until the third rising edge of ``clk``
                               after it rises (the second in release 1.0)
``m_axis_cpl_tvalid``          0 as above; waiting records are lost
``m_axi_arvalid``,             0 as above; bursts in flight are dropped
``m_axi_awvalid``,
``m_axi_wvalid``
``m_axi_rready``,              0 as above
``m_axi_bready``
============================== ===========================================

A partner never sees a handshake in the cycle in which ``rst_n`` falls,
and the engine accepts a transfer in the first cycle after reset in
which its handshake output is 1. ``rst_n`` must be low over at least
two rising edges of ``clk`` (interface specification, section 6).

6. Power
========

The engine takes VDD and VSS on 14 M9 straps a rail, 1.6 um wide and
40 um apart, with the VSS straps 20 um from the VDD straps. The straps
run the height of the west half and stop at the notch in the east half.
Bumps must feed them every 40 um along each rail's straps, with none
over the notch. M8 and M9 carry only power, signals stay on M1 to M7,
and M7 straps feed the tiles' M6 straps.

The static IR drop budget is 2% a rail, split 1.5% to the engine's own
grid and 0.5% to each tile, as the drops of the two levels add. With
the workload's activity and ideal supplies on the 14 M9 straps of each
rail, the sign-off read 1.45% (10.2 mV) in the engine's grid and 0.30%
(2.1 mV) in the tile (run release-1.2-final). Bumps that feed the
straps at fewer points would read more. In that analysis each SRAM
counts its Liberty power at the workload's activity, 2.8 to 2.9 mW, and
a further 5 mW for each 256 x 256, 2 mW for each 256 x 64 and 1.5 mW
for the 128 x 64 macro. These figures, and the drop that rests on them,
are estimates.

The table below gives the power at the workload from the sign-off
reports (run release-1.2-final). The SRAMs' row holds their Liberty
power (31.6 mW) and the further 39.5 mW that the analysis adds for the
eleven.

=============================== ==========
Part                            Power
=============================== ==========
Engine, total                   235.0 mW
Clock tree                      5.2 mW
Registers                       8.1 mW
Logic                           17.0 mW
Macros, tiles and SRAMs         204.7 mW
SRAMs, of the macros (estimate) 71.1 mW
Leakage, of the total           1.7 mW
One tile alone                  16.7 mW
=============================== ==========

7. Views
========

7.1 Package
-----------

``make handoff`` checks that the DEF, GDS and netlists on disk are those
that each level's sign-off read, that every LEF pin lies where the DEF
places it, and that the engine's GDS places the tile eight times. It
also checks the engine against the notch: no obstruction or pin shape
of its LEF may reach past the notch's edges (a shape may end on them),
its obstructions must cover the L on M1 to M9 and Pad, and no shape of
its GDS on any layer, labels and fill included, may reach into the
notch. The one exception is the die-area box (layer 235/0), which the
stream writer takes from the DEF's square die area. The check requires
the top cell's shape on that layer to be that box alone. Every file of
the run's record of sums must equal the build's, and no GDS may carry a
time stamp, so that a rebuild of the same DEF gives the same sums. It
then copies the files of the table below into
``build/handoff``, with a manifest of their SHA-256 sums, corners,
commit and run, and writes the engine's OVERLAP variant of its LEF
(section 1.1) from the LEF that it packs.

================================== ============== =====================
File, for each level               Corners        Source
================================== ============== =====================
GDS (the engine's with the tiles)  \-             final layout
Final netlist                      \-             final layout
LEF abstract                       \-             final database
LEF with OVERLAP shapes (engine)   \-             LEF abstract
Liberty                            SS, TT, FF     final database, its SPEF
SPEF                               SS, FF         sign-off extraction
SDC of modes func and shift        SS, TT, FF     as the sign-off read it
Loop report, 128 lanes             SS             flat timing
================================== ============== =====================

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF
at 0.77 V and 0 C. The sign-off extracts one set of parasitics for
every corner, so the SS and FF SPEF of a level are equal. The SDC of
each corner names its own port reference register (section 3.1).

7.2 Liberty and LEF
-------------------

Each Liberty view is written in a session with only its corner's
libraries loaded, because with several loaded the fast view takes the
slow clock-to-output and hides hold misses at the chip. The views are
timed with propagated clocks, no source latency and no driving cell on
the inputs, as a driving cell would enter every arc. The engine's view
times the tiles by the tile's view of the same corner and the SRAMs by
their typical views, derated 10% either way at every corner, as the
sign-off does. It holds 620 setup, 619 hold and 1,416 clock-to-output
arcs, and the tile's 409, 409 and 80, at every corner (run
release-1.2-final). No port path of the engine starts or ends at an
SRAM, so no port figure rests on the SRAMs' typical models. The tile's
LEF obstructs its whole outline on every layer that its layout uses,
and the engine's obstructs the L alone (section 1.1).

The views are committed in ``views/`` (``make commit-views``), and each
sign-off compares them with the views that the flow has just built.

7.3 Views against the layouts
-----------------------------

``make check-views`` times the engine's Liberty view alone, and the
tiles' views inside the engine, under the port budgets at SS and FF, and
compares the worst slack of each port group with the flat engine as
the flat timing of the same build reads it (the tiles by their netlist
and SPEF). Both sides count the budgets from the clock edge at ``clk``,
so that the comparison leaves out the choice of reference register. The
check fails where a group's largest difference exceeds 40 ps at the
engine's ports or 120 ps at the tiles' pins, or where a pin is timed on
one side only. The table below gives the largest difference, view minus
flat, of each group at either corner, on the layouts of release 1.2
(``make check-views`` in the clone and build folder of run
release-1.2-final, after its sign-off).

================= ========== ========== ==========================================================
Group             Setup      Hold       Worst pin
================= ========== ========== ==========================================================
``m_axi`` AR      -10.4 ps   +10.5 ps   ``m_axi_arready``
``m_axi`` R       -16.0 ps   +16.3 ps   ``m_axi_rdata[196]``, ``[98]``
``m_axi`` AW      -11.8 ps   +11.8 ps   ``m_axi_awready``
``m_axi`` W       -15.2 ps   +16.1 ps   ``m_axi_wready``
``m_axi`` B       -11.6 ps   +11.8 ps   ``m_axi_bvalid``, ``bid[0]``
``s_axis_cmd``    -12.5 ps   +13.6 ps   ``s_axis_cmd_tdata[4]``
``m_axis_cpl``    -10.7 ps   +10.9 ps   ``m_axis_cpl_tready``
Scan              +10.2 ps   +28.1 ps   ``scan_out[12]``, ``scan_in[13]``
Tile feed         -112.3 ps  +85.3 ps   ``feed_data[176]`` of tile 7
Tile result       -42.9 ps   +33.2 ps   ``result_data[28]`` of tile 4, ``result_valid`` of tile 0
Tile scan         -66.4 ps   +37.3 ps   ``scan_in[1]``, ``scan_out[1]`` of tile 4
================= ========== ========== ==========================================================

All these come from SS; at FF every difference is smaller. The largest
difference at the engine's ports is 28.1 ps, and the margin of 40 ps
covers it. At the functional inputs the view gives the lower setup
slack and the higher hold slack than the flat engine. At the outputs it
gives the higher setup slack, by at most 9.4 ps at SS
(``m_axi_wdata[271]``), so there the view's setup is the more
optimistic by that much, and the lower hold slack, by at most 9.6 ps. The tiles' differences, up to
112.3 ps under a margin of 120 ps, come from the flat run: it leaves the
nets that reach a tile pin without their wires (447 drivers in part), so
its data arrive at the tiles early. At most of the tiles' pins the views
give the lower setup slack and the higher hold slack, as does the
engine's sign-off, which times the tiles by their views. No figure of
the table rests on the SRAMs' typical-only models, as no port path
starts or ends at an SRAM. A fast view of the engine written with the
slow libraries also loaded failed the check by 522 ps (run
views-check-1).

8. Software
===========

Commands are executed in order, but a command's reads may pass any write
of an earlier command. A command that reads what an earlier one writes
(outputs as the next layer's x, or a final state as the next initial
state) must be sent after the earlier command's completion record. The
interface specification, section 3.3, gives the rule.

9. Known Weaknesses
===================

Release 1.2 is signed off at both levels: ``make signoff`` gave SIGNOFF
PASS for the tile (28 checks) and the engine (30 checks), and every own
check of the project passes (run release-1.2-final). The list below
gives what the chip must allow for.

- The ready and valid inputs pass the handshake gating of their strip,
  which costs them setup slack: ``m_axi_bvalid`` has +60.4 ps at SS
  without reconvergence credit, the least of any port (section 3.1).
- The handshake outputs open at the third rising edge of ``clk`` after
  ``rst_n`` rises, one edge later than in release 1.0.
- The inputs meet their hold at FF by 16.1 ps against the flat run's
  reference, a tile register (section 3.2), and the functional inputs'
  margin rests on the timing ECO's repair beyond the budget. A partner
  that drives an input earlier than the budget's 0 ps eats into it.
- The outputs meet their hold at FF by 2.3 ps without reconvergence
  credit against the same reference (``m_axi_wstrb[44]``), on the timing
  ECO's repair 30 ps beyond the budgets (section 3.2). A chip whose
  capturing registers are clocked late eats into it.
- The static IR drop of the engine's grid, 1.45%, is 0.05 points under
  its budget, from ideal supplies on the M9 straps and estimated SRAM
  power.
- The DRC ran on drawn windows: 105 of the tile's 144 over four draws
  of its unchanged layout (run drc-draws-1), and 628 of the engine's
  3,136 on its new layout (run release-1.2-final). The rest of each die
  has not been checked.
- The engine's LEF gives the square bounding box as its size, as LEF
  has no other outline than the shapes of an OVERLAP layer, which the
  ASAP7 technology LEF does not declare. A chip without that layer must
  waive its own overlap check between the engine and the block in the
  notch (section 1.2).
- The engine's GDS holds the square die-area box on layer 235/0, which
  covers the notch. A chip that takes a block's outline from that layer
  must replace it by the L.
- The standard cells of the engine end on the notch's west edge between
  y = 278.64 and 320.24 um, so a block in the notch must keep its
  spacing from that edge (section 1.2).
- The SRAMs have typical views only, used at every corner with 10%
  derates; their power and the IR drop that rests on it are estimates.
- The flat timing leaves the nets at the tiles' edges without their
  wires (section 7.3), so its figures at the tiles' pins are the less
  exact ones.
- At the outputs the engine's Liberty view gives up to 9.4 ps more
  setup slack than the flat engine at SS (section 7.3), so the chip's
  setup timing of the outputs with the view is the more optimistic by
  that much. Every output has +60.4 ps or more without credit in the
  flat engine.
- The RTL's assertions of the feeders and the result collector hold at
  the least reset of two edges in the sign-off's simulator, and fail in
  the team's four-state simulator at that length (they pass at three),
  because the two evaluate ``disable iff`` differently at the edge that
  releases the synchronized reset (Verification of the Engine).
