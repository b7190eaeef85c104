.. ======================================================================
.. top-gating-1.rst
.. Clock gates on the top's storage, synthesis and checks
.. ======================================================================

==================
Run top-gating-1
==================

1. What was run
===============

The top's storage loaded under an enable through a hold multiplexer at
every flip-flop, where the tile's operand store gates its clock per
word. Commits 8fb1707 and c15921e give every register group of 32 bits
or more that loads under an enable in the top's units a clock gate for
each entry or word, with the enable forced on in reset and ``test_mode`` as the test
enable (Engine Specification, section 7). The tile's RTL, the running
sum and the exponential are unchanged.

The commit before the change (489b7c1), from a clean export in the build
folder, and c15921e were synthesized with ``make synth-ssm_engine
THREADS=4``, and each unit of the top alone with ``make synth-units
THREADS=4``, which runs the same synthesis script with a clock-only
constraint file (``constraints/ssm_unit.sdc``). The size check ran on
both synthesized netlists (``signoff run signoff/ssm_engine.toml --only
size``). No layout was made.

2. Results
==========

The table below compares the top's synthesis, the tiles being black
boxes.

=============================== ============ ============
Figure                          489b7c1      c15921e
=============================== ============ ============
Cells, synthesis                78,394       52,297
Cells, size check (no buffers   78,187       52,159
or ties)
Registers                       19,331       19,331
Clock gates                     0            179
Area, macros included (um2)     30,912.7     28,653.6
AO32x1 cells (hold muxes)       16,310       4,781
Estimated slack at 1,000 ps     +3 ps        -1 ps
=============================== ============ ============

The table below gives each unit synthesized alone as top. The beat
buffer is counted inside the loader as well, in its three instances.

===================== ======== ======== ========= ======
Unit                  Before   After    Registers Gates
===================== ======== ======== ========= ======
ssm_cmd_decoder       1,787    1,181    539       11
ssm_axi_manager       5,753    3,019    1,714     5
ssm_loader            23,488   16,662   5,220     15
ssm_beat_fifo (2x512) 3,611    2,071    1,028     2
ssm_output_writer     18,027   8,644    4,840     16
ssm_completion        514      356      121       4
ssm_sequencer         1,328    1,101    437       3
ssm_feeder            6,442    4,842    1,589     13
ssm_state_store       2,501    2,501    76        0
ssm_scan_unit         9,072    8,220    2,126     29
ssm_result_collector  10,917   8,640    2,500     75
===================== ======== ======== ========= ======

The remaining eight gates are the tile result registers in the top
module. The state store has no group of 32 bits that loads under an
enable. The synthesis estimate's latest path now runs from the reset
synchronizer to ``m_axis_cpl_tvalid``, because the synchronized reset
also holds every gate open, and misses by 1 ps before any buffering.
Before the change the estimate had 3 ps to spare, on a path in the
running sum. The size check fails on both netlists, only on its pending
row ``ssm_engine:size:cells``, because the limits of commit 489b7c1
allow 234,000 cells and nothing fails under that row any longer.

The workload power could not be measured, as it needs the final layout
and its parasitics.

3. Checks
=========

The table below lists the checks of the change. Each was run at
8fb1707 and again at c15921e, with the same outcome; the figures are
those of c15921e.

=============================== ============================================
Check                           Result
=============================== ============================================
``make unit-tests``             five benches pass, all in four states
Bench, coverage, mutants        pass: 7 runs in 30.0 s, lines 99.91%,
(sign-off, ``--only lock,``     branches 99.44%, mutants 28 of 30 and 16 of
``design,bench,coverage,``      20 (Verification of the Engine, section 2)
``mutants -j 4``)
Port traces, RTL                identical before and after in all seven
                                runs, four states
Port traces, synthesized        the synthesized top with the tiles' final
netlist                         netlists gives the same traces as the RTL
                                before the change in all seven runs
Four-state run after reset      passes on both synthesized netlists
(``make fourstate-ssm_engine``
with the synthesized netlist)
Equivalence of the synthesized  no answer at 489b7c1 or 8fb1707, not
                                rerun (below)
top (``make``
``equiv-synth-ssm_engine``)
Equivalence of each unit        all eleven proved equal to their RTL
synthesized alone (``make``
``equiv-units``)
Scan flush                      not run, as it needs the chains of a layout
=============================== ============================================

The port traces are logs of the valid and ready outputs in every cycle
and the payload of every AR, AW, W and completion transfer. They were
first written by a monitor in the build folder, and again, with the
same outcome, by ``make port-traces`` on both commits' RTL and ``make
port-traces-netlist TOP_NETLIST=build/flow/ssm_engine/synth/ssm_engine.v
TILE_NETLIST=build/flow/ssm_tile/final/ssm_tile.v`` (commit dccd6e8 and
after), and compared with ``diff``. The netlist runs use the kit's cell
models without delays. A copy of the loader whose read pacing breaks
ties the other way passes all seven runs, and every one of its logs
differs from the RTL's.

In four states the RTL's reset run trips the feeders' ``feed_depth`` and
``row_load`` assertions at 8,616.5 ns, at both commits alike, while its
data pass. The sign-off command's two-state bench does not show it, and
it was not traced further.

The equivalence check of the synthesized top gave no answer after 600 s
at 489b7c1 and 8fb1707, as it found no relation between the registers. Named
as a reset (``rst_n`` low for four cycles), it still gave none after
1,568 s. The check was then run unit by unit on the netlists of ``make
synth-units``, with each unit's ``test_mode`` held at 0, and proved all
eleven, in 104 s together. The AXI manager needs the reference's
unknowns taken as don't-care, because it reads its five-entry stream
space with the 3-bit id of a read beat, which synthesis reports as a read
past the end of the array. The same check failed on a copy of the
completion unit's netlist with one AND gate made an OR.
