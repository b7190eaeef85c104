.. ======================================================================
.. holdfix-1.rst
.. Input hold margin in the top's layout, a trial
.. ======================================================================

=================
Run holdfix-1
=================

1. What was run
===============

The top with clock gates and port strips (commit 60f5332) was built to
its final database in the main build folder on 8 threads, and its
parasitics and slack were taken by ``signoff run
signoff/ssm_engine.toml --only parasitics,slack -j 4``. The flat check
(``make flat-timing``) then ran on those parasitics. That build is the
one that run clean-signoff-4 repeats from an empty folder.

The flat check failed at FF on the hold of four input ports::

  Hold at FF: worst slack -13.4 ps
  Flat timing at FF: FAIL
  Ports at FF without reconvergence credit: worst hold at the inputs -13.4 ps, m_axi_rvalid
  Ports at FF without reconvergence credit: 0 ports below zero in setup, 4 in hold

The top's own sign-off timing of the same layout passed, with hold
+9.6 ps at FF and setup +51.8 ps at SS.

2. Cause
========

The port budgets count from the register whose clock arrival lies
nearest the mean. In the flat engine at FF the tiles' 113,456 registers
outweigh the top's 19,342, and their clock comes earlier: the mean
arrivals are 322.3 ps at the tiles' registers and 355.9 ps at the top's,
so the flat reference is a register of tile 2 at 304.8 ps. At SS the
two means lie 8 ps apart (531.4 and 539.3 ps). An input that may
change 0 ps after that edge reaches the AXI manager's beat count, whose
clock arrives at 381.3 ps, in 77 ps::

  304.8  clock network delay (propagated)
  382.0  u_axi_manager.beat_count[1]$_SDFF_PP0_/D   data arrival time
  395.4  data required time
  -13.4  slack (VIOLATED)

The layout repairs hold against the top's own reference, later than the
flat one at FF, and the capture registers now lie in the port strips on
the west edge, which the tree reaches late.

3. Trial
========

A copy of the build, in a folder of its own, took the top through
layout again with the layout's constraints (mode merged only) repairing
input hold 30 ps earlier than the budgets give::

  set input_hold_margin [expr {$mode eq "merged" ? 30 : 0}]
  set_input_delay {*}$outside -min [expr {-$input_hold_margin}] $inputs

It ran on 6 threads, and its flat check read the flow's own extracted
parasitics; on the first build the flow's and the sign-off's
parasitics gave the same port figures within 3 ps. The table below gives
the worst slack of each interface without reconvergence credit, in ps.

============ ================ ================ ================ ================
Interface    Setup SS, before Setup SS, trial  Hold FF, before  Hold FF, trial
============ ================ ================ ================ ================
m_axi AW     124.0            -13.6            17.1             29.9
m_axi W      98.3             19.8             6.3              28.5
m_axi B      87.7             82.2             -3.5             24.9
m_axi AR     128.5            -17.9            4.8              30.2
m_axi R      96.4             -0.3             -13.4            24.9
s_axis_cmd   141.8            48.3             -3.3             30.9
m_axis_cpl   89.8             -33.3            7.3              22.0
scan         134.5            9.7              27.8             18.8
============ ================ ================ ================ ================

Hold at FF passed (+8.2 ps overall, inputs +18.8 ps), but setup at SS
without the credit failed at four output ports. The worst is the reset
synchronizer's output to ``m_axis_cpl_tvalid``, which gates every
handshake output: 407 ps of buffers on the reset net, which now also
holds the 179 clock gates' enables open in reset, and a flat reference
that moved from a tile register to one of the writer's entries::

  591.7  u_reset_sync.rst_sync_n$_DFF_PN0_/CLK
  999.2  m_axis_cpl_tvalid   data arrival time
  965.9  data required time
  -33.3  slack (VIOLATED)

The margin was therefore not taken into the design. The path from the
synchronizer to the handshake outputs passed in the first build
(m_axis_cpl +89.8 ps) only because its buffers fell that way. Both
causes stay open: the input hold at FF against a tile reference, and
the handshake outputs behind the shared reset net, which a register of
their own beside the pins would take off that net.

4. Not run
==========

The trial layout was not routed by the sign-off's extraction or timed
by its slack check, and no whole sign-off ran on it.
