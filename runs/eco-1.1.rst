==============================
Run eco-1.1: Port Reset ECO
==============================

1. Build
========

The tile and release 1.0's engine were built from an empty build folder
on a new machine (``make views-ssm_tile picture-ssm_tile`` and ``make
final-ssm_engine``, 12 minutes at 8 threads). The final DEFs and
netlists of both levels had the sums of ``runs/release-1.0.sha256``, so
the ECO starts from release 1.0's routed database as signed off. The
engine's views, rebuilt from that database, equal the committed release
1.0 views byte for byte (now in ``views/release-1.0/``).

The GDS of both levels is now written without time stamps
(``scripts/gds_stamps.py``). The tile's GDS, streamed twice from the same
DEF, gave the same file. The release 1.0 GDS sums of
``runs/release-1.0.sha256`` carry the time of that run and cannot be
rebuilt.

2. ECO runs
===========

The table below lists the ECO's runs on this commit series. Each started
from release 1.0's final database.

=========== ========================================== ===========================================
Run         Change                                     Result
=========== ========================================== ===========================================
eco-1       stages clocked from the nearest leaf       clocks FAIL: port skew 69.6 ps at SS
                                                       (limit 50), ``u_port_reset_w``
eco-2       clock from the nearest leaf that clocks    frozen, crossings, slack, clocks PASS;
            registers of the same strip                port skew 15.8 ps
eco-2 whole ``make signoff-ssm_engine_eco --record``   SIGNOFF FAIL: 29 checks passed, equiv and
                                                       rtl failed on ``u_axi_manager.ar_valid_q``
eco-3       output gates shared with internal logic    equiv, rtl, frozen, slack PASS; setup
            are copied for the output                  +38.9 ps at SS, hold +9.6 ps at FF
=========== ========================================== ===========================================

The first ECO took each strip's clock from the leaf whose buffer lay
nearest to the output's gate. At the W strip that leaf serves a branch
that arrives 70 ps earlier than the port registers at SS. The ECO now
takes the nearest leaf among those that already clock registers of the
same strip, which the tree balances as port registers.

The whole sign-off of eco-2 failed in equivalence, against both the
patched RTL's netlist and the RTL::

   FAIL  equiv        5 of 6 items passed, 1047 s
         fail registers: 1 of 19352 registers' next states differ from the synthesised netlist: u_axi_manager.ar_valid_q
   FAIL  rtl          5 of 6 items passed, 2155 s
         fail registers: 1 of 19354 registers' next states differ from the RTL: u_axi_manager.ar_valid_q

Synthesis had shared the AND of ``ar_valid_q`` and ``rst_sync_n`` that
drives ``m_axi_arvalid`` with the hold term of ``ar_valid_q`` itself.
Moving that gate's reset input to the port reset also moved the hold
term, so ``ar_valid_q`` cleared while ``rst_sync_n`` was 1 and the port
reset still 0, the one cycle between their releases. The ECO now finds
whether an output's gate drives anything besides the path to its pin,
and if so copies the gate for the output alone. Three strips had such a
gate (cmd, ar and r). eco-3 adds 59 cells and moves no start cell. A
partial sign-off of it (``--only equiv,rtl,frozen,slack``) passed all
four::

   PASS  equiv        6 of 6 items passed, 116 s
   PASS  frozen       7 of 7 items passed, 190 s
   PASS  slack        42 of 42 items passed, 252 s
   PASS  rtl          7 of 7 items passed, 466 s

The committed views in ``views/`` are eco-3's.

Every other check of eco-2's whole run passed, with these figures at
SS and FF:

===================== =================== ===================
Figure                Release 1.0         eco-2
===================== =================== ===================
Setup slack, SS       +37.8 ps            +39.0 ps
Hold slack, FF        +9.6 ps             +9.6 ps
Port register skew    16.0 ps             15.8 ps
Static IR drop        1.45%               1.45%
Power at workload     234.3 mW            234.4 mW
Crossings             pass                pass, ``reset/rst_n`` 23 crossings,
                                          no new ``other`` entry
Frozen                -                   pass, 7 of 7, 21 clock tree changes
                                          allowed (the new stages)
===================== =================== ===================

3. Own checks on eco-3
======================

On this machine's build (commit 9e7ce83; the layouts are those of
section 1 and eco-3, rebuilt with the same sums), the parasitics of
each level came from ``signoff run --only parasitics`` of its
configuration, and ``make own-checks-eco`` ran every own check on the
1.1 layout. All passed:

- floorplan of both levels (die, utilization, SLVT share, pins, macros,
  channels, scan chains, layers): 0 misses;
- scan flush and four-state run of both final netlists, the engine's
  with the patched four-state bench;
- flat timing: setup at SS +27.4 ps, hold at SS +19.2 ps, hold at FF
  +6.9 ps (release 1.0: +27.4, +19.2 and +5.3 ps), the loop report
  (worst +74.2 ps), and the port sessions without reconvergence credit
  at SS and FF with the handshake report judged.

``make check-views-eco`` then passed: largest differences 23.7 ps at
the engine's ports (margin 40) and 103.2 ps at the tiles' pins (margin
120).

Before and after
----------------

The same flat port session ran on release 1.0's layout (the engine
rebuilt with the sums of ``runs/release-1.0.sha256``, make flat-timing
with ``CHECKS=build/checks_before`` and the handshake report judged).
There it fails, as it must: every output's gating path starts at the
engine's reset synchronizer and passes 5 to 9 cells of its net. On the
1.1 layout each path starts at the last stage of its own strip's
synchronizer and passes 4 cells, none on that net.

Slack of each handshake output without reconvergence credit, setup at
SS and hold at FF, in ps; "cells on the net" counts the cells of the
gating path that hang on ``rst_sync_n``'s net:

=================== ======== ======== ======== ======== ======== ========
Output              SS setup SS setup FF hold  FF hold  on net   on net
                    1.0      1.1      1.0      1.1      1.0      1.1
=================== ======== ======== ======== ======== ======== ========
s_axis_cmd_tready   +147.7   +332.1   +42.3    +37.9    7        0
m_axis_cpl_tvalid   +136.5   +229.0   +39.8    +42.3    5        0
m_axi_arvalid       +130.1   +257.2   +52.6    +47.1    7        0
m_axi_rready        +150.8   +271.8   +46.4    +42.8    7        0
m_axi_awvalid       +125.6   +256.3   +50.0    +51.3    7        0
m_axi_wvalid        +100.1   +250.5   +55.6    +42.8    7        0
m_axi_bready        +155.5   +294.0   +129.2   +37.7    9        0
=================== ======== ======== ======== ======== ======== ========

In 1.1 the gating path of each output starts at
``u_port_reset_<strip>.rst_sync_n``, the last stage of the synchronizer
of the output's own strip (cmd, cpl, ar, r, aw, w, b).

Every output has at least +229.0 ps at SS against the target of +80
ps, and meets hold at FF. The path reports of both layouts are in
``tools/logs/`` (handshake excerpts).

Port interfaces
---------------

The inputs' side of the handshakes lost slack. The patched RTL counts
a transfer only with the output as the pin shows it, so each ready or
valid input now passes an AND with its strip's port reset, and the
ECO's hold repair (25 ps input margin) put a buffer ahead of the new
gate on ``m_axis_cpl_tready``. Worst setup slack by interface at SS
without reconvergence credit, in ps:

============ ========= =========
Interface    1.0       1.1
============ ========= =========
m_axi_aw     +125.6    +134.7
m_axi_w      +100.1    +157.4
m_axi_b      +80.8     +75.0
m_axi_ar     +130.1    +122.6
m_axi_r      +98.4     +70.3
s_axis_cmd   +143.6    +115.0
m_axis_cpl   +91.7     +45.9
scan         +136.4    +135.5
============ ========= =========

The worst, +45.9 ps, is the path from ``m_axis_cpl_tready`` through the
hold buffer (43.7 ps) and the new gate (41.5 ps) to
``u_completion.cpl_id_free``. Every port still meets its budget (the
limit is 0 ps), but the worst port figure fell from +80.8 to +45.9 ps.
This is listed as a weakness of release 1.1.

4. Not run here
===============

The whole sign-off of eco-3, the hand-off and the release bars did not
run on this machine's build. They are the steps of the release-1.1 run,
in a clean clone with an empty build folder.

5. Bench
========

The bench patch (``eco/port_reset_bench.patch``) checks that each of the
seven handshake outputs is 0 while ``rst_n`` is low and up to the third
rising edge after it rises, that each output falls in the cycle in
which ``rst_n`` falls, and that the first command word after the least
reset is taken at edge 6. With ``+port_resets`` it cuts a transfer at
each of the five AXI channels and both streams, and counts the resets
after which the first cycle with the output at 1 carries a transfer.

Run on release 1.0's RTL with only the bench patch, the reset run ends
with BENCH FAIL (84 errors) and every other run fails at the power-on
reset (7 errors each)::

   ERROR: cycle 42: protocol: command TREADY rose after rising edge 2 after rst_n rose, before edge 3
   ERROR: cycle 42: protocol: RREADY high after rising edge 2 after rst_n rose, before edge 3
   ERROR: cycle 42: protocol: first command word after a reset of 2 edges taken at edge 5, expected edge 6
   ERROR: 0 resets followed by a command word taken in the first ready cycle, expected 11

On the patched RTL every run passes in the simulator and in the
sign-off (``--only lock,design,bench,coverage,mutants``): bench 8 of 8
runs, coverage 99.9% of lines and 99.4% of branches, mutants 28 of 30
and 16 of 20 (bars 26 and 14), with the survivors of the earlier draw.
Planted faults fail it: ``m_axi_wvalid`` without its gate, a B strip
synchronizer of two stages, and a memory that holds ``arready`` low
after reset.

Weaknesses of the bench: for ``arvalid``, ``awvalid``, ``wvalid`` and
``cpl_tvalid`` only "not before edge 3" is checked, as an idle engine
raises them much later. The first cycle in which ``rready`` or
``bready`` is 1 never carries a transfer, because the memory is reset
with ``rst_n`` and has no response to give. The first-cycle count
needs one transfer at each port, not one after every reset.
