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

3. Not run
==========

The following have not run on eco-3's layout, and stay open.

- A whole sign-off of eco-3, and with it the record of its figures.
  ``runs/signoff.csv`` holds the figures for ``ssm_engine_eco`` that
  eco-2's failing whole run wrote with ``--record``.
- The own checks on the 1.1 layout (``make own-checks-eco``): flat
  timing, the handshake report with its before-and-after figures of the
  seven outputs, scan flush, four-state run and floorplan.
- The bench on eco-3's final netlist (the sign-off's gate-level
  simulation). The bench, coverage and mutant checks of eco-2's whole
  run passed on an earlier state of the bench patch.
- The view comparison against the flat engine, the hand-off, the
  release bars and the release-1.1 run in a clean clone.

4. Bench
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
