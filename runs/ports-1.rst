.. ======================================================================
.. ports-1.rst
.. Port registers beside their pins, timed without reconvergence credit
.. ======================================================================

=============
Run ports-1
=============

1. What was run
===============

The top was built again from its synthesized netlist to its final
database with the layout changes of commits 7e94bc7 to 6ee79ad, on 4
threads (``make grt-ssm_engine THREADS=4``, ``make timing-grt-ssm_engine``,
then ``make final-ssm_engine THREADS=4``), with the tile's signed-off
views. Commits 5f32a2a and 876fe7a, made after the build, change only a
comment and names in two of its scripts, and the same 25 regions come
out of them. The top's parasitics, timing and clocks were then taken by
``signoff run signoff/ssm_engine.toml -j 4 --only parasitics,slack,clocks``,
and ``make flat-timing`` timed the whole engine flat with those
parasitics and the tile's from its sign-off. The flat check has a new
session at SS and at FF in which clock reconvergence credit is off and
only the port paths are judged (commits 202d229 and 1a2bf83).

That session was first run on the layouts of run clean-signoff-3 (commit
1a3db73), which it fails, as it must::

  Ports at SS without reconvergence credit: 543 ports below zero in setup, 0 in hold
  Port budgets at SS without reconvergence credit: FAIL

2. Cause
========

The worst output path of run flat-2, from
``u_output_writer.entry_data[11][83]`` to ``scan_out[13]``, spent about
415 ps between the register and the pin. Three causes added up.

The port registers lay where their own logic drew them. At the final
layout of run clean-signoff-3 the register behind an ``m_axi_wdata`` pin
lay up to 96.6 um from it, a completion data register 152.6 um, and the
scan chain ends up to 307.1 um, because the stitching cut the chains'
stripes across the whole die while their scan_out pins share one stretch
of the south edge.

The global-route stage read the constraints that the flow had written
after the clock tree, whose port reference (``u_feeder.feed_data[413]``)
had been chosen before that step's timing repair. Under global-route
wires its clock came 75 ps later at FF than after the tree, so the hold
repair at global route, which began at -51.5 ps on ``m_axi_arid[0]``,
padded the output paths against a reference that no longer stood for
the mean. The scan_out path of the worst end took five hold buffers
there, about 80 ps at FF, and the final layout held 7,402 hold buffers
in the chains next to 1,276 port pins (4,234 of them behind
``m_axi_wdata``). Timed in the final layout against a reference chosen
there, that path held 157 ps of hold slack at FF in mode merged, twice
what its buffers gave. The reference's clock at FF::

  after the tree     0.9  421.8 ^ u_feeder.feed_data[413]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  at global route   13.3  497.2 ^ u_feeder.feed_data[413]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)

The flow also repairs with the credit on, so a port path 50 to 70 ps
short of its budget without it looked met in every stage.

3. Fix
======

Before global placement, the registers that launch to an output or
capture from an input, and the gates between them and the pin, are put
into inclusive regions along the pins' edge (``ssm_engine_port_regions.tcl``):
one strip for each run of at most 64 pins of an interface, at a density
of 0.4 and at least 4 um deep, with the edge and the span read from the
pins. The streams' strips on the south edge start east of the west strip
that reaches the corner. A high-fanout control input, such as
``m_axi_rvalid``, is not followed past its first gate, so the buffer's
data registers stay with their own pins.

``m_axi_wdata`` and ``m_axi_wstrb`` are registered in the AXI manager
(``m_axi_wdata <= wr_data``), so their port registers are those
registers, and the output writer's entries and read multiplexer lie
one register earlier, on a path between registers. A region that held
the writer's 4,840 registers beside the write-data strip was tried:
global routing then overflowed 261,130 times (31 before) with 3.22 m of
wire against 2.07 m, and the writer region was dropped. Between
registers the flat run has +27.4 ps.

Each scan chain now ends at the top flip-flop nearest its scan_out pin
after global placement, taken out of the stripes. The global-route stage
reads the SDC again on placement wires before routing, and the ECO
extracts the routed wires before it reads the SDC, so that the port
reference is chosen on the tree as it then stands.

4. Results
==========

The distances from each port pin to the register behind it, at the final
layout, are given in the table below. ``m_axi_bready`` is the reset
synchronizer's output, which every interface shares, and stays where the
reset tree needs it.

======================= ================ ================
Pins                    Before, worst    After, worst
======================= ================ ================
``m_axi_wdata``         96.6 um          15.6 um
``m_axi_awaddr``        88.7 um          7.3 um
``m_axi_araddr``        25.6 um          14.6 um
``m_axis_cpl_tdata``    152.6 um         12.6 um
``s_axis_cmd_tready``   131.4 um         5.7 um
``m_axi_bready``        273.7 um         105.7 um
``scan_out``            307.1 um         69.4 um
======================= ================ ================

The table below gives each interface's worst slack in the flat run, at
SS for setup and at FF for hold, with the reconvergence credit and
without it, before (layouts of run clean-signoff-3) and after.

============ ======== ======== ======== ======== ======== ======== ======== ========
Interface    Setup SS, before   Setup SS, after    Hold FF, before    Hold FF, after
------------ ----------------- ----------------- ----------------- -----------------
\            credit   none     credit   none     credit   none     credit   none
============ ======== ======== ======== ======== ======== ======== ======== ========
m_axi AW     -29.9    -44.9    75.3     60.9     31.6     31.6     24.0     -1.2
m_axi W      -36.0    -51.0    45.4     30.9     38.1     38.1     33.5     -3.2
m_axi B      13.4     -1.6     43.0     43.0     32.1     32.1     24.1     24.1
m_axi AR     -27.0    -42.0    90.3     75.9     30.3     30.3     34.4     0.2
m_axi R      -1.4     -16.4    40.2     40.2     12.8     12.8     12.0     12.0
s_axis_cmd   12.7     -2.3     37.5     37.5     26.5     26.5     23.8     5.9
m_axis_cpl   -27.4    -42.4    64.8     64.8     40.7     40.7     28.1     -2.7
scan         -49.5    -64.5    101.2    63.9     26.0     26.0     40.5     -3.2
============ ======== ======== ======== ======== ======== ======== ======== ========

The summary lines of the flat run after the change::

  Setup at SS: worst slack 27.4 ps
  Setup at SS: 0 endpoints below zero, 0 of them ports
  Hold at SS: worst slack 22.5 ps
  Worst loop: g_tile[1].u_tile/g_lane[2], slack 74.2 ps
  Flat timing at SS: PASS
  Hold at FF: worst slack 8.2 ps
  Flat timing at FF: PASS
  Ports at SS without reconvergence credit: 0 ports below zero in setup, 0 in hold
  Port budgets at SS without reconvergence credit: PASS
  Ports at FF without reconvergence credit: worst hold at the inputs 12.0 ps, m_axi_rvalid
  Ports at FF without reconvergence credit: worst hold at the outputs -3.2 ps, m_axi_wdata[163]
  Port budgets at FF without reconvergence credit: PASS

Hold repair at global route found 610 endpoints (996 before) and put in
2,403 hold buffers (6,177). The final layout holds 19,030 hold buffers
(29,017 before), of which 3,021 lie next to 764 port pins, 2,414 of them
behind ``m_axi_rdata``: an input's capture register beside its pin now
needs that delay to meet the minimum input delay of 0. The scan_out
paths hold 24 (94 before).

The top's own timing, by the sign-off command's slack check on this
layout, passes at every corner in both modes: setup +32.3 ps at SS in
mode func (+2.0 ps before), hold +10.1 ps at FF (+9.2 ps). Its clocks
check passes too. The port-register skew is 20.9 ps at SS against the
bar of 50 ps (42.8 ps before), over 1,882 port registers; the clock skew
is 61.8 ps (72.7 ps), the mean latency 671.5 ps (639.7 ps), as the tree
reaches the strips on the west edge later, and the clock slew 44.7 ps::

  pass port_skew/func/SS/core_clk: 0.020867 ns (at most 0.05), u_result_collector.pending[81]$_DFFE_PP_/CLK at 0.6923, mean 0.6715; 0 of 1882 port registers over
  pass port_skew/func/FF/core_clk: 0.017017 ns (at most 0.05), u_axi_manager.m_axi_wdata[147]$_DFFE_PP_/CLK at 0.3746, mean 0.3916; 0 of 1882 port registers over

The scan flush (``make scan-flush-ssm_engine``) passes on the final
netlist, with 24 chains of 5,532 to 5,534 flip-flops and no mismatch in
64 shifts, as does the four-state run (``make fourstate-ssm_engine``: no
unknown control output in 64 cycles after reset). The floorplan check
of the final layout (``make check-final-ssm_engine``) passes, with an
SLVT share of 15.6% (10.7% before, limit 25%), and the design area is
138,577 um2 (138,899 um2). The sign-off command's equivalence check
(``--only equiv``) proved the final netlist equal to the synthesized one
(6 of 6 items).

5. Not checked
==============

The top's whole sign-off was not run on this layout: only parasitics,
slack, clocks and equivalence. The tile was not built again, and its
parasitics are those of its sign-off run. The flat hold of the outputs
without the credit is below zero at FF on 53 ports; it is reported and
not judged, and the integration notes give it as the partners' margin
(Integration of the Engine, section 2). ``make equiv-ssm_engine`` stops
at once, as its job defines no ``ssm_tile`` for the top's tile
instances. The ends of scan chains 9 to 16 lie 50 to 69 um from their
pins, as few top flip-flops lie near those pins; moving those ends to
their pins was not tried.
