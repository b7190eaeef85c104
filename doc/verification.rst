.. ======================================================================
.. verification.rst
.. Testbench runs, coverage, mutants and own checks
.. ======================================================================

===========================
Verification of the Engine
===========================

1. Testbench
============

The top-level testbench (``tb/``) was written from the engine
specification and the interface specification, not from the RTL. It
holds an AXI4 memory model with a configurable read latency, reordering
between IDs, back-pressure on every channel and error injection, reset
together with the engine; a command driver that restarts with a packet
header after a reset; a completion monitor; protocol checks on every
port; and a final comparison of every written region against the image
that the reference model (``model/``) computes. ``tests/gen_cases.py``
writes each run's memory image, packets and expected results into
``tests/cases/``.

The table below lists the runs. Each ends in ``BENCH PASS`` only if
every output, final state and completion record is bit-exact and no
protocol or operand-bound assertion fired.

============= ================================================================
Run           Contents
============= ================================================================
workload      one command of 24 chunks (three scan groups) at a read latency
              of 128; steady-state cycles a chunk over chunks 8 to 23
              (``FIGURE chunk_cycles``) and the power window
packets       malformed packets of every kind, windows changed between
              queued commands, held completion records, a dependent command
              sent after the earlier completion, read and write error
              responses on x, decays, outputs, initial and final states
backpressure  commands of 3, 9 and 1 chunks with initial and final states,
              25% back-pressure on every channel, write data stalled for
              400 cycles in a pass two
special       subnormal inputs, NaN and infinities, a sum that overflows the
              window, a product above the window, a score halfway between two
              BF16 values, arithmetic underflow and overflow
decay_edges   pass-one decay factors on exact BF16 ties, NaN end-decay factors
              against zero B, decayed C within one FP32 step of a rounding
              boundary at the steps of the exponential's slope term, and log
              decays of both signs with one tile's outputs overflowing
reset         eleven resets: on an idle engine, in mid-packet, with read data
              in flight, at five points of a chunk's passes, during a
              final-state burst, with a record waiting and with output writes
              in flight, nine of them at the least length of two edges, each
              followed by a command word taken in the first ready cycle
latency       16 chunks at a read latency of 160, held to 3,650 cycles a chunk
page_bounds   one chunk with initial and final states, every base 64 bytes
              below a 4 KB boundary, at a read latency of 40; the protocol
              checker fails every AR or AW burst that crosses a 4 KB boundary,
              in this and every other run
init_handover commands of 1 and 8 chunks with initial states, sent back to
              back at a read latency of 40 and a write latency of 8, so that
              the second initial state is read after its command's first pass
              one has started; a watchdog 10% above the run's length bounds
              the second record
============= ================================================================

The operand bound of six cycles is checked by assertions in the feeders
(SRAM read to tile port, two cycles, data included) and in the tile
(tile input register to lane operand register, three cycles, data
included), evaluated in every run.

Every run also checks the read pacing of each pass-two load (engine
specification, section 6.1). At each C burst the C beats so far, times
four, may lead the load's x beats by at most 8, and at each x burst the
x beats may lead four times the C beats by at most 4, while the load's C
stream is open. The largest leads in the ten runs are 8 and 0. A loader
whose C stream adds one beat less to its time for each burst (survivor 7
of the engine's default draw on the release 1.2 RTL) fails all ten runs,
with C ahead by up to 72 x beats, and one that adds twice its beats fails
with x ahead by up to 64.

The interface specification (section 6) requires ``rst_n`` low over at
least two rising edges of ``clk``, and the reset run holds it for exactly
two in nine of its resets and for 4 and 6 edges in the other two. Five
resets cut a one-chunk command at 620, 1,330, 1,588, 2,830 and 3,250
cycles after its first read. A probe build of the testbench, which reads
the tiles' converter tags and the collector's row controls and is not
committed, found these points at pass-one results, at phase A of each
block with every converter holding scores, and at two output groups,
and found every tag, valid and row control clear after each of the
eleven resets. The protocol checker counts the resets after which a
command word is taken in the first cycle in which ``s_axis_cmd_tready``
is 1, and the run requires all eleven. ``+reset_cycles=N`` sets the
length of every reset that a run requests. From release 1.1 that cycle
is one edge later (section 1.1).

The same probe build cut a one-chunk command at 543 points, 7 cycles
apart from 400 to 4,194 cycles after its first read, once with one edge
and once with two. At the first reset edge of the tiles a converter held
scores at 70 points and results at 121. The table below gives what each
length left.

============================================= ========= =========
At the 543 points                             1 edge    2 edges
============================================= ========= =========
Row controls loaded with a tile's result      104       0
valid from before the reset
Points with a failed assertion                515       0
Score tags left set if they had no reset of   69        0
their own (mutant 95)
Tile tags or valids left set                  0         0
Wrong outputs or records                      0         0
============================================= ========= =========

With one edge the feeders' ``feed_depth`` assertion failed at 510 points
and the collector's ``row_controls`` at the 104 points whose row
controls held a stale valid. A shorter survey with no edge at all
(``rst_n`` low for half a cycle) failed the tiles' operand-bound
assertions at 18 of 20 points, and after a reset during an output group
wrote output beats shifted by one BF16 value.

The simulator evaluates a concurrent assertion at the edge that releases
the synchronized reset, because its disable condition reads the value
that this edge has just written, while Verilator still holds the
assertion off there. The feeders' operand checks look three cycles back
and the collector's ``row_controls`` one, so in the simulator they reach
values from before a reset of two edges. Run there in two states from
random start values, the reset run fails ``feed_depth`` at 7 of its 11
resets, ``row_controls`` at 2 and a load check at 3, always at the
releasing edge, with the same 19 failures that Verilator gives at one
edge. With ``+reset_cycles=3`` it passes, and the probe build found the
same clear state after every reset in both simulators. The assertions
are the frozen RTL's, so this stays listed.

The bench was seen to fail on three bad inputs, each in the reset run:

- ``+reset_cycles=1``, one edge short of the least length, stops the
  sign-off command's build at the first reset inside a pass:

  .. code-block:: text

     [835000] %Error: ssm_result_collector.sv:388: Assertion failed in
              ssm_engine_tb.dut.u_result_collector.row_controls: 'assert' failed.

- a copy of the RTL, built outside the repository, whose command decoder
  resets its ready register to 0, so that ``s_axis_cmd_tready`` rises a
  cycle late:

  .. code-block:: text

     ERROR: cycle 42: protocol: command TREADY low in the first cycle after reset
     ERROR: 0 resets followed by a command word taken in the first ready cycle, expected 11

- ``+stall=50 +seed=3``, with which the command sender holds back one
  word after a reset, so only the count fails:

  .. code-block:: text

     ERROR: 10 resets followed by a command word taken in the first ready cycle, expected 11

The table below gives the figures of the bench at commit fbcbcef, built
with Verilator as the sign-off command builds it.

=============================== ===========
Figure                          Value
=============================== ===========
``chunk_cycles`` (latency 128)  3,588
``chunk_cycles`` (latency 160)  3,593
Tile columns                    4
Six runs in sign-off            27 s
=============================== ===========

With decay_edges added after these figures, the seven runs took 32.4 s
in the tile's bench build and 32.9 s in the engine's, on a machine with a
load of about 15, under the sign-off command's 40 s.

With the reset run at the least reset length, that run takes 22,836
cycles instead of 13,134 and the seven runs 262,936 instead of 253,234.
They took 29.9 s and 31.1 s in two runs of the engine's bench build,
against 30.8 s for the bench before on the same machine with a load of
about 10, and 29.6 s in the tile's.

1.1 Port Reset Runs of Release 1.1
----------------------------------

Since release 1.1 each strip of handshake pins has a three-stage reset
synchronizer (engine specification, section 7.1). The run
``+test=reset +reset_cycles=2 +port_resets`` exercises it, and the
checks below hold in every run.

- The protocol checker holds the seven handshake outputs at 0 while
  ``rst_n`` is low and up to the third rising edge of ``clk`` after it
  rises. At every edge it reads the value of the cycle before, and
  between edges it fails on any rise of an output inside that window.
  The bench also checks that all seven are 0 a tenth of a cycle after
  ``rst_n`` falls.
- In the cycle after the third edge, ``s_axis_cmd_tready``,
  ``m_axi_rready`` and ``m_axi_bready`` must be 1.
- The first command word after a reset must not be taken before edge
  N + 4, counted from the first edge with ``rst_n`` low, where N is the
  number of edges with ``rst_n`` low. The reset run requires it at
  exactly that edge after all eleven resets, which is edge 6 after the
  least reset.
- No valid output may be 1 after a reset before a command word has been
  taken.

With ``+port_resets`` a requested reset waits up to 64 cycles
(``+port_window``) for a transfer at a port that no least reset has cut
yet, and falls a quarter cycle into it. The bench makes the stream
transfers itself. The command sender offers the word that it will send
first after the reset, and the completion receiver raises its ready
under a waiting record, in that cycle alone. The run fails unless least
resets cut a transfer at each of the seven ports, and unless at AR, AW,
W, command and completion at least one reset is followed by a transfer
in the first cycle in which the output is 1. R and B are exempt from the
last rule, because the memory is reset with ``rst_n`` and has no
response to give in that cycle. The table below gives the counts of the
eighth run, which are the same in Verilator and in the simulator.

========== ============== ================== ========================
Port       Transfers cut  Resets after which First cycle at 1 with
                          the output was 1   a transfer
========== ============== ================== ========================
AR         1              10                 10
R          2              12                 0
AW         1              7                  7
W          2              7                  7
B          1              12                 0
command    1              12                 11
completion 1              2                  1
========== ============== ================== ========================

The counts include the power-on reset, after which the sender idles
first. The completion port's other record waited under a ready that the
run holds low on purpose.

On release 1.0's RTL with the bench patch every run fails at the
power-on reset, and the eighth run fails at each reset on the edges:

.. code-block:: text

   ERROR: cycle 42: protocol: command TREADY rose after rising edge 2 after rst_n rose, before edge 3
   ERROR: cycle 42: protocol: RREADY high after rising edge 2 after rst_n rose, before edge 3
   ERROR: cycle 42: protocol: first command word after a reset of 2 edges taken at edge 5, expected edge 6
   ERROR: 0 resets followed by a command word taken in the first ready cycle, expected 11

The new checks were also seen to fail on four bad inputs, each in the
eighth run:

- A copy of the patched RTL whose ``m_axi_wvalid`` lacks its gate fails
  at the two resets that cut a W transfer, in the checker
  (``WVALID high with rst_n low``) and in the bench's check after the
  fall.
- A copy whose B strip has a synchronizer of two stages fails with
  ``BREADY rose after rising edge 2`` at every reset.
- ``+port_window=0`` leaves AW, W and B uncut.
- A copy of the memory model that holds ``arready`` low for 200 cycles
  after each reset fails the AR count with 0 of 10.

The sign-off command's design, bench, coverage and mutants checks pass
on the patched RTL. The eight runs took 20.9 s together in Verilator.
Coverage is 99.9% of lines (2,292 of 2,294) and 99.4% of branches (896
of 901). The default draw caught 28 of 30 and 16 of 20, with the
survivors 14, 31, 92, 96, 99 and 108 of the draw on the RTL with the
top's clock gates. It drew one mutant in the port synchronizers, the
completion strip's output inverted (19), which the packets run caught.
In the simulator the data of all eight runs pass,
and the two reset runs again fail the feeders' and the collector's
assertions at the releasing edge, 19 and 16 times, as described in
section 1.

2. Coverage and Mutants
=======================

Line and branch coverage of all runs together, measured by the sign-off
command, is 99.8% of lines (2,331 of 2,335) and 99.3% of branches (979 of
986) in the engine, at commit bfb6653, and 100% of both in the tile. The
lines left in the engine are the overflow branch of the scan lane's
multiplier, whose decays and states never reach it in the six runs, and
two of the collector's, and the branches hold a handshake that the
schedule seldom or never produces, so no exclusion is listed. Coverage
runs in CI with the bench.

The mutants check of the engine (run mutants-engine-2, commit 12118c6)
caught 28 of 30 drawn mutants and 16 of 20 in control logic, against the
bars of 26 and 14, as the run before it at commit 7580b23 did. The tile's
draw caught 30 of 30 and 20 of 20. The table below gives the reason why no
legal stimulus lets a survivor of the engine's draw change an output. The
margins quoted were measured in the bench runs with a probe build of the
testbench that reads the engine's internal signals and is not committed.

=========== ===================================================================
Survivor    Reason
=========== ===================================================================
16          a bit of the infinity test of the input multiplier of a tile's
            exponential. An infinite input then passes as a finite value with
            exponent 255, whose product with log2(e) overflows to the same
            infinity, and a NaN input is caught by the NaN test, so the
            mutant is equivalent.
21          the scan unit's final-read slot loaded in every cycle, so it
            takes the next group's length once that group starts. After a
            last group of one chunk the next pass one waits for the final
            read, which frees slot 0. After a longer group the whole pass two
            of its last chunk lies between the two, and the final read ends
            at most one scan pass into it. Write back-pressure cannot close
            the gap, because the lanes pause once the writer's buffer is full
            and the buffer drains only in write-data order, final state
            included. The shortest gap in the bench runs was 1,141 cycles.
91          the reset of the exponential's tags in the running sum. Tags
            left from before a reset leave the pipeline within eight cycles
            after it, before a command can be received. In the idle phase
            they only load the chunk decay and its done flag, which the next
            chunk's start reloads or recomputes before use.
94          the collector's command-end queue, whose head takes bit 0 of the
            current group's command in every cycle. The head is read only
            while a command's end waits for its final state, and the final
            state leaves the scan at least one scan pass before the last
            chunk's pass two ends, for the reasons given under mutant 21. No
            command end waited in any bench run.
97          the loader's initial-state timer started at 1 instead of 0. The
            times of the other streams are multiples of 8 and the timer's are
            multiples of 16, so every comparison comes out the same and the
            mutant is equivalent.
107         bit 5 of the same timer inverted in every cycle. It moves the
            initial-state bursts among the operand reads, whose order the
            interface specification leaves free. The latency run then ends
            4 cycles later, with the same data and the same steady-state
            cycles a chunk.
=========== ===================================================================

With the top's storage behind clock gates, the RTL changed, and with it
the engine's default draw. That draw also caught 28 of 30 and 16 of 20,
with one mutant proved equivalent in each set, and the seven runs took
30.0 s in the bench build (commit c15921e). Four of its survivors are those above under
new numbers (91, 94, 97 and 107 are now 92, 96, 99 and 108). Mutant 15,
of the same kind as 16 above, is proved equivalent, and none like 21 is
drawn. The table below gives the reason for the two new survivors.

=========== ===================================================================
Survivor    Reason
=========== ===================================================================
14          bit 7 of the decay or B stream's virtual time forced on where the
            loader compares it with the initial state's. Initial-state reads
            then go ahead of more decay and B reads, which moves them among
            the operand reads, whose order the interface specification
            leaves free.
31          a tile's phase-A capture valid forced on at the clock gate of
            bank 1, column 3 of the decay unit's scale capture. In phase A the
            extra loads fall on n = 7, 11 and 15 of an odd q, when the feeders
            hold S[4q + 3] on the bus, the value that n = 3 has just captured.
            That the last group's launch has read the bank before a phase B
            or C index with the same bits arrives was not traced, and the
            seven runs pass with the mutant.
=========== ===================================================================

A second draw of the tile (``--seed 2``) caught 24 of 30 and 16 of 20
with the six runs above, mostly errors of one unit in the last place
inside the decay unit that the rounding to BF16 hides. The run
decay_edges was added for them, with inputs chosen so that such an error
reaches an output and with every expected value from the model. Its
first command gives pass-one decay factors whose products with B lie
exactly on a BF16 tie. The second has a log decay of minus infinity, so
the end-decay factors are NaN where B is zero. The third holds running
sums at which the slope term of the exponential lies just below a step
of its floor, with C values that put each decayed C within one FP32
step of a BF16 rounding boundary. Mutants 2, 5, 19 and 30 each fail the
new run (the backpressure run already caught 30), which adds about one
second to the bench. With it the second draw
(``signoff run signoff/ssm_tile.toml --only mutants --seed 2 -j 4``)
catches 27 of 30 and 16 of 20, and the default draw still catches 30 of
30 and 20 of 20.

The table below gives the reason why each remaining survivor of the
second draw cannot change an output of the engine.

=========== ===================================================================
Survivor    Reason
=========== ===================================================================
9           the sticky bit of z = v × log2(e) forced on for the upper product
            half. The significand of log2(e) is odd, so no normal v gives
            the exact tie that would then round differently.
22          the converter's lower bound raised by one for even bases
            (windows -174 to -112). A sum whose leading one lies at 2^-127
            leaves the tile as a subnormal pattern instead of a zero, which
            the scan adder and the output rounding both read as a zero of the
            same sign. A trial run with windows of -150 on such sums passed
            with the mutant.
23          the overflow compare of the decay multiplier. Its second operand
            is a decay factor, never above 1.0, so an overflow always comes
            with an exponent of 255 and a zero fraction, which is already the
            pattern of infinity.
90          a clock-gate enable of the phase-A scale capture, on in every
            capture of its bank. Column 3 is captured last in each group, so
            the extra loads are overwritten before the launch reads them, and
            only power changes.
95          the reset of the converter's score tags. The least reset that
            the interface specification allows, two edges at ``rst_n``,
            holds a tile in reset for four edges, which shift zeros from the
            converter's reset valid through all three tags. The probe survey
            of section 1 found no tag left set with two edges, and 69 of 543
            points with one edge, which lies outside the specification.
98          a score word's clock-gate enable no longer forced on in reset.
            Every score word is written in phase A before phase B reads it,
            so only power changes.
99          the decay unit's collect register loaded in every cycle. The
            three values under a word are always written in the three cycles
            before the word, so the extra loads are never read.
=========== ===================================================================

A second draw of the engine (``signoff run signoff/ssm_engine.toml --only
mutants --seed 2``) caught 27 of 30 and 18 of 20 with the seven runs
above. Two of its survivors can change an output. Mutant 21 of that draw
holds the overflow flag of tile 4's results at 0 in the top's result
register, and mutant 19 holds the sign of z = v × log2(e) negative in the
loader's exponential, which then gives a positive v a factor below 1.0
instead of exactly 1.0. The run decay_edges therefore got a fourth
command, again with every expected value from the model. Its log decays
have both signs around a first one of 1.0, so S[63] is 1.30 and 40 of the
63 differences S[63] - S[t] are positive. An infinite C on token 16 alone
makes only the output sums of tile 4's first row overflow. Mutant 19 fails
the run on the final state and mutant 21 on the completion record:

.. code-block:: text

   ERROR: cycle 13674: write data mismatch at address 0x5c00034440
          (command 0x0104 final state n 0 p 0..7)
   ERROR: cycle 15300: completion: record 3 mismatch, expected 0x01040011
          (tag 0x0104 overflow done), got 0x01040001 (tag 0x0104 done)

Rerun with the new command, the second draw catches 29 of 30 and 18 of
20, with mutants 19 and 21 failing decay_edges. The command adds 3,400
cycles to the run, about 0.4 s, and the seven runs took 32.9 s in the
engine's bench build and 32.4 s in the tile's. The default draws and the
coverage of both levels are unchanged. The table below gives the reason
why each remaining survivor of the second draw cannot change an output.

=========== ===================================================================
Survivor    Reason
=========== ===================================================================
2           bit 0 of the loader's pass-two B word count set at each step of
            two. Pass two addresses the buffer with bits 4 to 1 and ends the
            set on bit 5, which the step leaves unchanged, and the count
            restarts at zero before every set, so the mutant is equivalent.
90          bit 1 of the loader's x timer inverted at each read of another
            stream. The x stream then loses ties that it would have won, but
            it loses every tie against the other operand streams anyway, so
            only the order of x reads against initial-state reads changes,
            which the interface specification leaves free.
99          the writer's ready input forced on in the collector's output
            mode. The sequencer starts an output group only with room
            reserved for its eight beats in the writer's buffer, so the
            writer is ready for every beat. The probe build found no beat
            offered while the writer was full in the backpressure, workload
            and reset runs, the first with 400 cycles of write stall.
=========== ===================================================================

The top's clock gates changed the RTL after this draw. Run again on
commit 834d529, which holds them (run mutants-seed2-3, ``-j 4``, 938 s),
the second draw of the engine again caught 29 of 30 and 18 of 20, with
one mutant proved equivalent in each set. Its survivors are the three
above: 2 and 90 under the same numbers, and 99 as 97.

Release 1.2's RTL (the burst split at 4 KB boundaries, the slot 7 mend
and the port synchronizers) changed the default draw again. In the whole
sign-off of that RTL with the ten runs (run release-1.2-final, commit
a0e04dc; run signoff-1.2c at commit 19902fc left the same survivors) it
caught 29 of 30 and 17 of 20, with one mutant proved equivalent in each
set; the command set mutant 9 (the decoder's select of a malformed
packet's record tag) aside by its rule, without proof, and drew another.
The mutant of the C stream's pacing step (7) is now caught by every
run's pacing check (section 1). Survivors 31, 92 and 96 are 31 of the
table above and 91 and 94 of the first table, with the reasons given
there. The new survivor is:

=========== ===================================================================
Survivor    Reason
=========== ===================================================================
110         the loader's ``previous_pass_one`` left out of reset. A reset
            clears ``step`` and sets the load state to idle, so the first
            load after it is pass one of chunk 0, whose ``load_forward`` is
            0 whatever the register holds, and that load's offer writes the
            register before any later load reads it. The value it keeps
            over a reset is therefore never read, and the mutant is
            equivalent in effect.
=========== ===================================================================

3. Own Checks
=============

The project's own scripts cover what the sign-off command does not. Each
was seen to fail once on a bad input, as the table below records.

======================== ============================= ============================
Check                    Runs on                       Seen to fail on
======================== ============================= ============================
Four-state run after     RTL of the engine, final      a netlist copy with one
reset                    netlists of both levels       valid register's reset
                                                       removed, at each level
Scan flush               final netlist of each level,  a copy with one scan input
                         the top's chains through the  cut, and one whose chain
                         tile's netlist                ends on the reset
                                                       synchronizer
Loop report              placed or routed tile, flat   a clock of 900 ps, and a
                         engine                        missing loop
Floorplan check          placed or final DEF of a      a DEF with one pin moved
                         level                         to the north edge, one
                                                       chain cut, one tile moved
                                                       20 um, and RVT cells made
                                                       SLVT
Loop list                tile timing report, flat      a report without lane 7
                         timing report
Arithmetic bench         the FP32, BF16 and            a four-stage multiplier
                         exponential units             without its round-to-even
                                                       term
Flat timing, port        final netlists of both        a port reference that
reference                levels, flat                  names no pin, and a
                                                       session stopped by a
                                                       script error before its
                                                       verdict line
Flat timing, ports       final netlists of both        the final layouts of run
without credit           levels, flat, at SS and FF    clean-signoff-3, whose
                                                       ports miss their budgets
                                                       by up to 64.5 ps at SS
DRC window count         window files of the sign-off  an empty run folder, and a
                         command's DRC runs            window whose only shape
                                                       is a die-wide wire
Equivalence of the top's each unit of the top          a unit netlist with one AND
units                    synthesized alone             gate made an OR
Port logs                the seven bench runs on the   a loader copy whose read
(``make port-traces``),  RTL or on netlists            pacing breaks ties the other
compared between two                                   way: every run passes, every
designs                                                log differs
======================== ============================= ============================

The four-state runs hold every input idle, so they check only the
outputs that reset itself must settle. On the final netlists (runs
tile-route-1 and top-route-2) the scan flush passes with six tile chains
of 2,363 and 2,364 flip-flops and 24 top chains of 5,532 to 5,534, of
which 805 or 806 are the top's own, and no control output of either
level is unknown after reset. The design's assertions are turned off
until the bench's first reset has been held for 16 cycles, because the
tiles register their reset twice and compare random start values
before it arrives.

4. Unit Benches
===============

Five benches in ``tests/unit`` drive parts of the design against the
model's vectors, and ``make unit-tests`` runs them all in the simulator,
in four states (about four seconds together); ``make test``, and so CI,
runs them too. Each was seen to fail on a bad input at commit 8331e31
with the current RTL: the memory-side bench under each of its three
planted faults (``+fault=1`` to ``3``: a changed word of a pass, changed
pass fields, a changed completion record), the lane-side bench under its
planted fault in the X buffer's read data, the tile bench on a copy of
its vectors with one result bit flipped, and the arithmetic bench on a
four-stage multiplier without its round-to-even term. The state-side
bench failed on a copy of the collector whose row-mode copy for tile 0
was inverted on the fourth result of each group, with the
``row_controls`` assertion and 1,312 data errors.

The table below lists the benches.

============ =====================================
Bench        Parts
============ =====================================
arith        the FP32 adder and multipliers, the
             BF16 units and the exponential
tile         one lane tile, three cases
lane_side    sequencer and feeders with buffer
             models
memory_side  command decoder, loader, output
             writer and completion unit
state_side   state store, scan unit and result
             collector
============ =====================================

These benches had not been run since the RTL changes of the timing
rounds (commits ea20d7a and 12118c6), and two misses showed when they
were run again:

- The state-side bench counted the collector's outputs from the first
  cycle, before its reset, so that random start values in two states
  read as a command end and an overflow flag. It now reads outputs only
  once its reset has been released.
- In four states the result collector's ``row_controls`` assertion
  failed in every cycle in which the descriptor queue was empty, 34,699
  times in the state-side run. It compared the registered row mode with
  the group kind of the queue head, which is unknown after reset and
  again after every pop that empties the queue, because such a pop moves
  the unwritten second entry into the head. The registered copy is
  loaded from the same head, so it is unknown too. A probe of the run
  found every failure in such a cycle, and no row enable, write request,
  output valid, command end or queue pop unknown in any cycle after
  reset, because each reads the group kind only together with a result
  valid, a drain step or a pop. The assertion therefore read a
  don't-care. It now compares the row mode only while the queue holds a
  descriptor, the row enables still in every cycle, and the state-side
  bench runs in four states.

The engine's four-state run of the RTL (``tools/fourstate.sh``) showed
the same failure in each of its 63 cycles after reset, and no longer
does. That run still exits with an error, because 816 of the tiles'
operand and decay assertions fail at the first clock edge, before the
tiles' reset has arrived. The four-state checks of the sign-off target
run on the final netlists, which carry no assertions.
