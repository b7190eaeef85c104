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

============ ================================================================
Run          Contents
============ ================================================================
workload     one command of 24 chunks (three scan groups) at a read latency
             of 128; steady-state cycles a chunk over chunks 8 to 23
             (``FIGURE chunk_cycles``) and the power window
packets      malformed packets of every kind, windows changed between
             queued commands, held completion records, a dependent command
             sent after the earlier completion, read and write error
             responses on x, decays, outputs, initial and final states
backpressure commands of 3, 9 and 1 chunks with initial and final states,
             25% back-pressure on every channel, write data stalled for
             400 cycles in a pass two
special      subnormal inputs, NaN and infinities, a sum that overflows the
             window, a product above the window, a score halfway between two
             BF16 values, arithmetic underflow and overflow
decay_edges  pass-one decay factors on exact BF16 ties, NaN end-decay factors
             against zero B, decayed C within one FP32 step of a rounding
             boundary at the steps of the exponential's slope term, and log
             decays of both signs with one tile's outputs overflowing
reset        reset with no traffic, in mid-packet, with reads and writes in
             flight, during a final-state burst, with a record waiting, and
             an access in the first cycle after each reset
latency      16 chunks at a read latency of 160, held to 3,650 cycles a chunk
============ ================================================================

The operand bound of six cycles is checked by assertions in the feeders
(SRAM read to tile port, two cycles, data included) and in the tile
(tile input register to lane operand register, three cycles, data
included), evaluated in every run.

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
95          the reset of the converter's score tags. A reset of two cycles or
            more at ``rst_n`` holds a tile in reset for four cycles, which
            shifts zeros through all three tags. A one-cycle reset would leave
            a tag set, but during a pass it trips the feeders' ``feed_depth``
            or the collector's ``row_controls`` assertion in the unmutated
            engine. Built without assertions, the unmutated engine wrote
            correct outputs after such a reset at each of 12 points tried.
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
model's vectors, and ``make unit-tests`` runs them all in the simulator
(about four seconds together); ``make test``, and so CI, runs them too.
Each was seen to fail on a bad input at commit 8331e31 with the current
RTL: the memory-side bench under each of its three planted faults
(``+fault=1`` to ``3``: a changed word of a pass, changed pass fields, a
changed completion record), the lane-side bench under its planted fault
in the X buffer's read data, the tile bench on a copy of its vectors
with one result bit flipped, the state-side bench in four states (below),
and the arithmetic bench on a four-stage multiplier without its
round-to-even term.

============ ===================================== ===============
Bench        Parts                                 Run
============ ===================================== ===============
arith        the FP32 adder and multipliers, the   four states
             BF16 units and the exponential
tile         one lane tile, three cases            four states
lane_side    sequencer and feeders with buffer     four states
             models
memory_side  command decoder, loader, output       four states
             writer and completion unit
state_side   state store, scan unit and result     two states,
             collector                             random start
============ ===================================== ===============

These benches had not been run since the RTL changes of the timing
rounds (commits ea20d7a and 12118c6), and two misses showed when they
were run again:

- The state-side bench counted the collector's outputs from the first
  cycle, before its reset, so that random start values in two states
  read as a command end and an overflow flag. It now reads outputs only
  once its reset has been released.
- In four states the result collector's ``row_controls`` assertion fails
  on every cycle in which the descriptor queue is empty, because it
  compares the registered row mode with the queue head's unreset, and so
  unknown, group kind. Both come from the same storage, so in two states
  the assertion holds, and the bench's data and records pass in four
  states too. The assertion is the RTL's and the RTL is frozen, so the
  weakness is listed here and the bench runs in two states. The
  engine's own four-state run after reset shows no failure of this
  assertion; why the queue head's group kind is known there was not
  traced.
