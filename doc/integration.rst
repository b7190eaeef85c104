.. ======================================================================
.. integration.rst
.. Notes for placing the engine in the accelerator
.. ======================================================================

===============================
Integration of the Engine
===============================

1. Block
========

The engine (``ssm_engine``) is one hardened block for each HBM3E
channel. Its bounding box is 557.28 um square (the derivation of the
engine specification, section 8.2, with the tile's measured edge), and
the block owns the L of its south-west, north-west and south-east
quadrants. The north-east quadrant is free for the shared scratchpad
controller: the engine has no cells, wires, power or pins in it or on
its two edges. The tile (``ssm_tile``) is hardened once and placed eight
times R0 inside the engine, so the chip sees only the engine.

2. Pins and Timing
==================

The table below gives the pin groups, their edges and their budgets, all
counted from the mean clock arrival at the engine's port registers.

===================== ============================ ==========================
Pins                  Edge                         Input and output delay
===================== ============================ ==========================
``m_axi_*``           west edge of the south-west  450 ps
                      quadrant, W, AW, B, AR, R
                      from the south
``s_axis_cmd_*``      south edge                   400 ps
``m_axis_cpl_*``      south edge                   500 ps
``clk``, ``rst_n``,   south edge                   500 ps (4,000 ps in shift)
scan pins
===================== ============================ ==========================

The engine's timing counts these budgets from one of its own registers,
the one whose clock arrival lies nearest the mean, and the capture side
of an output path takes that register's clock path. Where the output
register and that reference share part of the engine's clock tree, the
path earns the clock reconvergence credit of the shared part: on the
worst output path, ``scan_out[13]``, the top's sign-off reference gives
71.6 ps and leaves +11.4 ps, while a reference in a tile, which a flat
run of the whole engine picks, gives 15.0 ps and leaves -49.5 ps (run
flat-2). A register outside the engine shares none of that tree, so the
chip's own timing of these paths should count no such credit, and the
engine's output ports do not meet their budgets without it.

Every port is registered inside the engine, and each handshake output is
also gated by the engine's reset, so a partner never sees a handshake in
the cycle in which ``rst_n`` falls. ``clk`` is the HBM3E controller's
1.0 GHz user clock, and there is no other clock. ``rst_n`` must also
reset the memory controller's user port (it is the channel's ARESETn),
the command sender and the completion receiver, and must be held low for
the least length that the interface specification, section 6, gives.

3. Power
========

The engine takes VDD and VSS on M9 straps, with bumps every 40 um along
each rail's straps and none over the north-east quadrant. M8 and M9 carry
only power, and signals stay on M1 to M7. The static IR drop budget is
1.5% a rail in the engine's own grid and 0.5% in each tile. The SRAMs
were analysed at 5 mW for each 256 x 256, 2 mW for each 256 x 64 and
1.5 mW for the 128 x 64 macro; these figures are estimates. With the
workload's activity and ideal supplies on the 14 M9 pin shapes of each
rail, run top-signoff-2 read a static drop of 1.47% in the engine's own
grid, 0.03 points under its budget; bumps that feed the straps at fewer
points would read more.

4. Views
========

``make views-ssm_tile`` writes the tile's LEF and its Liberty at SS, FF
and TT, each from a session with one corner loaded and from an SDC
without a driving cell. ``make views-ssm_engine`` writes the engine's
the same way from its routed layout and extracted wires, with the
SRAMs' typical views and the tile's view of the same corner. Written
from the layout of run top-route-2, the engine's views hold 620 setup
and 1,416 clock-to-output arcs at its ports, and the LEF is 557.28 um
square with 1,382 pins. The views time the engine as the sign-off run
does: the tiles by their own views, the SRAMs by typical views only.

5. Software
===========

Commands are executed in order, but a command's reads may pass any write
of an earlier command. A command that reads what an earlier one writes
(outputs as the next layer's x, or a final state as the next initial
state) must be sent after the earlier command's completion record. The
interface specification, section 3.3, gives the rule.
