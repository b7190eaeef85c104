.. ======================================================================
.. design_review.rst
.. Review findings of the engine plan and their cover
.. ======================================================================

===========================
Design Review of the Engine
===========================

1. Findings
===========

The plan was reviewed against the customer's requirements by working
concrete cases through it. Each finding below gives the failing case, its
severity, the fix that the specification now carries (or the reason for
none) and the test or run that covers it. Findings R1 to R12 come from
the first review, S1 to S5 from a second review of the plan, and D1 to D3
were found while the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In-place scan ordered by need time. With every A = 1, every local
       state 1 and a zero carry, running 1→2 before 2→3 counts chunks 0
       and 1 twice, and the slots end as 1, 2, 3, 6, 7, 14, 15, 36
       instead of 1 to 8.
     - blocks function
     - Fixed pass order fold, 0→1, 2→3, 1→2, 1→3, 4→5, 3→4, 6→7, 5→7,
       3→5, 3→7, 5→6 (specification, section 2.6).
     - Model unit test of the order against a serial reference and of
       the case itself; workload run over three groups with random
       decays.
   * - R2
     - Loads in pass one's 512 cycles. Writing x and then B into both
       macros takes 576 port cycles before latency, and the pass-two
       loads during pass one of chunks 6 and 7 take 896.
     - blocks throughput
     - B split by n across ``bbuf`` and ``cbuf`` in pass one, reads in
       the write-rate ratio with a skid buffer a stream, decays and C
       first, up to 32 reads outstanding.
     - Workload run at a read latency of 128 (``chunk_cycles``), and the
       run at 160.
   * - R3
     - The converter cannot drain the lanes in phase A. A phase-A group
       is 16 cycles, so each sum lives one cycle and a one-a-cycle
       converter loses 15 of 16.
     - blocks function
     - A 49-bit hold register per lane outside the accumulate loop. The
       converter and decay unit run at full rate in phase A.
     - Bench comparison of every output against the model, and
       ``chunk_cycles``.
   * - R4
     - The column parameter does not scale the dataflow. At 5 columns 4
       of 20 lanes get no operand, at 3 columns pass two takes 4,544
       cycles.
     - blocks throughput at 3 or 5 columns
     - Layouts are derived for 4 columns. Another count needs new
       layouts and a new review first.
     - Cell count of the first synthesis in its run record, and
       ``chunk_cycles`` times ``tile_columns``.
   * - R5
     - The writer's holding buffer is too small for 8 tiles finishing
       together on one W channel.
     - minor
     - Each output group is sent as its own 32-byte strobed beat from a
       buffer of 32 beats.
     - Bench check of every output beat and strobe, with W
       back-pressure.
   * - R6
     - Handshakes live at reset entry. ``rst_n`` falls just before an
       edge while ``tvalid`` and the registered ``tready`` are 1, so the
       host retires a beat that the decoder drops.
     - blocks a requirement
     - Each handshake output is ANDed after its pin register with the
       synchronizer's output, and ``rst_n`` is also the memory channel's
       ARESETn.
     - Bench runs of reset alone, reset in mid-traffic on each port,
       and an access in the first cycle after reset.
   * - R7
     - Identity padding lets the scan set the rate of short commands. A
       one-chunk command costs 12,288 scan cycles.
     - blocks throughput for 1 to 3 chunks
     - Every pass with a slot at or beyond L is skipped, and the last
       state is in slot L - 1.
     - Bench run of 1, 3 and 9 chunk commands with bit-exact final
       states and cycle counts.
   * - R8
     - Phase A needs block 0's C before its first cycle, but ``cbuf``
       must take 256 writes and 128 reads within pass one's 512 cycles.
     - costs margin
     - The loader forwards block 0's C words and row values to the tile
       stores as they arrive, on the load lane.
     - ``chunk_cycles`` in the workload.
   * - R9
     - Synchronous reset on every register. A register behind a clock
       gate sees no edge in reset, and the datapath reset adds a select
       inside the accumulate loop.
     - blocks reset and four-state checks
     - Clock-gate enables are forced on in reset, and only control
       state is reset.
     - Four-state simulation after reset, and gate simulation from
       random starts (sign-off's gate-level runs).
   * - R10
     - A 400 um outline leaves no band for the south-east bus of about
       620 nets.
     - blocks routing
     - Each quadrant is two tile edges plus a 12 um channel plus a band,
       fixed after the first tile synthesis. The band is 40 um, because
       about 1,200 nets cross it beside the trunk fence and 30 um left
       662 router markers (run top-route-1).
     - Floorplan check script on the final layout, and the routed top of
       run top-route-2 (47 tracks of global-route overflow, no router
       marker).
   * - R11
     - Pass one's exponential has no stage inside the 6-cycle bound.
     - blocks the operand bound
     - The loader computes the end-decay factors once a chunk and stores
       them, so edges 4 and 5 hold only the multiply and rounding.
     - RTL assertions of every operand path's depth and data in the
       feeders and the tile, evaluated in every bench run.
   * - R12
     - Scan chains longer than planned, about 4,650 flops over 16
       chains.
     - minor
     - 6 chains a tile and 24 at the top.
     - Scan flush of both levels' final netlists: six tile chains of
       2,363 and 2,364 flops, and 24 top chains of 5,532 to 5,534 flops
       through the tiles (run top-route-2).
   * - S1
     - A queued command reads memory before an earlier command has
       written it. The second command's x reads start near cycle 512,
       the first command's outputs near cycle 850.
     - blocks function
     - Reads may pass earlier writes, a dependent command is sent after
       the earlier completion, and a completion follows the command's
       last write response (interface specification, section 3.3).
     - Bench run with a dependent command sent after the completion.
   * - S2
     - Write back-pressure cannot stop the lanes. With ``wready`` low
       for 400 cycles the hold registers are overwritten and 128 outputs
       are lost.
     - blocks function
     - The sequencer starts an output group only with room reserved for
       it in the writer, and pauses between groups otherwise.
     - Bench run with ``wready`` low for 400 cycles in pass two.
   * - S3
     - The next command's initial state overwrites a carry that is
       still read. After a nine-chunk command the last group's pass two
       of chunk 0 reads slot 7 while the next command loads.
     - blocks function
     - The initial state is read only once slot 7 is free (the earlier
       command's fold, chunk 0 pass two and final-state read are done).
     - Bench run of a nine-chunk command followed by one with an
       initial state.
   * - S4
     - A new window corrupts the running command. Switching on receipt
       or at the command boundary converts held sums with the new
       exponent.
     - blocks function
     - A configuration applies only to later commands. The window is
       stored with each command and travels with the operands and held
       sums to the converter.
     - Bench run that changes the windows between queued commands.
   * - S5
     - Reset cuts both streams while their partners keep running, and
       the sender's next word is taken as a header.
     - blocks a requirement
     - ``rst_n`` also resets the command sender and the completion
       receiver, and the sender restarts with a header (interface
       specification, section 6).
     - Bench runs of reset in mid-packet and with a record pending.
   * - D1
     - Forwarding block 0's C from the loader during a pass two would
       overwrite the tiles' next-block C values that block 1 of the
       running pass still needs.
     - blocks function
     - The loader forwards only while a pass one runs. For a pass two
       that follows a pass two, the feeders load block 0 from the next
       set's ``cbuf`` during block 1's phases B and C.
     - Workload run (pass two follows pass two in every group).
   * - D2
     - Identical tiles cannot tell which tokens they hold, so the causal
       mask has no token index.
     - blocks function
     - Each row load carries the token index t with S[t].
     - Bench comparison of every output against the model.
   * - D3
     - The decay macro serves the loader and the feeders. Without a
       rule both can access it in one cycle.
     - blocks function
     - The feeders use even cycles and the loader odd cycles.
     - Workload run, and the SRAM model's single-port use.

2. Findings on the Built Design
===============================

The findings below were raised against the built engine after its first
whole sign-off runs (runs clean-signoff-3 and flat-2). Each gives the
case, the fix that the design, its layout or its documents now carry,
and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The top's wide storage (the writer's entries, the loader's stream
       buffers, the collector's corner turn and other groups of 32 bits
       or more) loaded under an enable through a 2:1 multiplexer on
       every flip-flop, where the tile gates its clock per word.
     - area and power
     - Each entry or word loads through a clock gate with its test
       enable and its enable forced on in reset, as in the tile: 179
       gates, and the top's own logic from 78,187 to 52,159 cells with
       the same 19,331 registers (run top-gating-1; 52,794 with the
       exponential's synthesis margin of F3, run release-1.0;
       specification, section 1.3).
     - Bench, coverage and mutants; port traces of every bench run equal
       before and after, on the RTL and the synthesized netlist;
       equivalence of each unit; scan flush and four-state runs on the
       final netlist (runs top-gating-1, clean-signoff-4 and
       release-1.0).
   * - F2
     - The output ports met their budgets only on clock reconvergence
       credit from the engine's own tree: 451 outputs missed by up to
       49.5 ps in the flat run, whose reference register lay in a tile.
     - blocks integration
     - Port registers and the gates to their pins are placed in strips
       beside their pins, found from the pins' edges; every scan chain
       ends at the top flip-flop nearest its ``scan_out`` pin; the port
       reference is chosen again on the tree as it stands before global
       routing and before the ECO.
     - Flat timing with a port session at SS and FF without
       reconvergence credit, judged on the setup budgets (runs ports-1
       and release-1.0; Integration of the Engine, section 3). The
       flat hold of four inputs at FF, against a tile reference, failed
       in clean-signoff-4 and passes with the timing ECO's input hold
       margin of 25 ps (run holdfix-2, and the whole run release-1.0
       at +5.3 ps).
   * - F3
     - The top's worst paths, in the running sum's exponential, moved by
       196 ps between two placements, and the top signed off at +2.0 ps.
     - timing margin
     - The cause is that neither synthesis nor setup repair kept a
       margin on a path of full adders. Synthesis builds the paths into
       the exponential with 200 ps in hand and setup repair keeps 75 ps;
       an extra register stage was tried and made timing worse.
     - The exponential's slack after the tree in two placements (run
       exp-stage-1) and in run clean-signoff-4, whose clock tree
       database run release-1.0 reproduces byte for byte.
   * - F4
     - A reset of one cycle at ``rst_n`` during a pass left the
       collector's row controls stale and tripped the feeders'
       ``feed_depth`` or the collector's ``row_controls`` assertion. The
       interface specification gave no least reset length.
     - blocks a requirement
     - ``rst_n`` must be low over at least two rising edges of ``clk``
       (interface specification, section 6).
     - Bench reset run at exactly that length: idle, at five points of a
       chunk's passes and at three port events, with assertions on and
       an access in the first ready cycle after each reset; a one-edge
       reset fails it.
   * - F5
     - The collector's ``row_controls`` assertion failed in four-state
       simulation while its descriptor queue was empty.
     - verification
     - The assertion compared the row mode with the queue's head, a
       don't-care while the queue is empty. It now compares the mode
       only while a descriptor is held; the row enables are compared
       in every cycle.
     - State-side unit bench in four states; a planted row-mode fault
       fails it.
   * - E1
     - A port reset register loaded from ``rst_sync_n`` and cleared by
       ``rst_n`` is not a synchronizer chain, and the reset scheme of the
       crossings check fails on it.
     - blocks sign-off
     - Each strip of handshake pins has its own three-stage synchronizer
       from ``rst_n`` (specification, section 7.1), which releases on
       the same edge as the engine's two stages or later.
     - Crossings check of the ECO's configuration, passed in run eco-1.1
       (``reset/rst_n`` 23 crossings, no new ``other`` entry). The bench
       on the patched RTL resets during a transfer at each of the five
       AXI channels and both streams and asserts that no handshake
       output is 1 while the logic behind its port is in reset (run
       eco-1.1, section 5).
   * - E2
     - Release 1.0's database obstructs the notch, and the ASAP7
       technology LEF has no OVERLAP layer.
     - blocks the hand-off's use
     - The ECO removes the notch's blockage and obstructions after its
       last route, the LEF obstructs the L alone, and the integration
       notes give the L as blockages and what a chip must declare
       (Integration of the Engine, sections 1.1 and 1.2).
     - Hand-off check of the LEF and GDS against the notch: passes on the
       1.1 engine and fails on release 1.0's LEF and GDS (run eco-1.1).
   * - E3
     - The ECO's reroute can take the 5.3 ps of flat input hold at FF.
     - costs margin
     - The ECO repeats the hold repair with the 25 ps input margin after
       its edits.
     - Flat timing at SS and FF on the 1.1 layout (run eco-1.1,
       section 3): input hold at FF +6.9 ps, against +5.3 ps in release
       1.0. The ECO's own sign-off hold is +9.6 ps.
   * - E4
     - One register cannot sit beside all three write-channel pins.
     - minor
     - One synchronizer for each strip, so ``m_axi_wvalid`` has its own.
     - The handshake report of the flat run names each output's gating
       path. On the 1.1 layout, ``m_axi_wvalid``'s starts at
       ``u_port_reset_w`` and passes 4 cells, none on ``rst_sync_n``'s
       net (run eco-1.1, section 3).
