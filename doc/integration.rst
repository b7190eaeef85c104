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
of an output path takes that register's clock path. A register outside
the engine shares none of the engine's clock tree, so the chip's own
timing of the port paths should count no clock reconvergence credit.
Every port register is placed in a strip beside its own pins, and every
scan chain ends at the top flip-flop nearest its ``scan_out`` pin, so
the ports meet their budgets without the credit. The reset synchronizer
is the exception: it drives ``m_axi_bready`` and gates every handshake
output, and lies where the reset tree needs it. The table below gives
each interface's worst slack without the credit, from a flat run of the
whole engine with its extracted wires (run ports-1).

=================== ============== ==============
Interface           Setup, SS      Hold, FF
=================== ============== ==============
``m_axi_aw*``       +60.9 ps       -1.2 ps
``m_axi_w*``        +30.9 ps       -3.2 ps
``m_axi_b*``        +43.0 ps       +24.1 ps
``m_axi_ar*``       +75.9 ps       +0.2 ps
``m_axi_r*``        +40.2 ps       +12.0 ps
``s_axis_cmd_*``    +37.5 ps       +5.9 ps
``m_axis_cpl_*``    +64.8 ps       -2.7 ps
scan pins           +63.9 ps       -3.2 ps
=================== ============== ==============

Both minimum delays are 0 ps from the mean clock arrival. Without the
credit, the earliest change at an output comes 4.8 ps after the late
clock arrival at the engine's reference register (the worst output,
``m_axi_wdata[163]``, holds -3.2 ps against the 8 ps hold uncertainty).
A register that captures an engine output must therefore meet its hold
time within 4.8 ps of that arrival, its own clock's lateness included,
or the chip must add the rest as delay on its side. An input may change
as early as 12.0 ps before the early clock arrival at the reference
(worst input ``m_axi_rvalid``, +12.0 ps), so a sender must hold its
outputs until then.

Every port is registered inside the engine, and each handshake output is
also gated by the engine's reset, so a partner never sees a handshake in
the cycle in which ``rst_n`` falls. ``clk`` is the HBM3E controller's
1.0 GHz user clock, and there is no other clock. ``rst_n`` must also
reset the memory controller's user port (it is the channel's ARESETn),
the command sender and the completion receiver.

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
