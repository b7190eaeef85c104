.. ======================================================================
.. spec.rst
.. Bentonite-SSM engine specification
.. ======================================================================

==================================
Bentonite-SSM Engine Specification
==================================

1. Design
=========

The Bentonite-SSM engine computes one head of a selective state-space
layer at a time, in chunks of 64 tokens, with head dimension P = 64 and
state size N = 16. One engine serves one HBM3E channel of the
accelerator. It reads its operands from memory through a 512-bit AXI4
manager port, takes commands and configuration packets on a 64-bit
AXI4-Stream input, writes BF16 outputs and FP32 final states back through
the manager port, and reports one completion record per command on a
32-bit AXI4-Stream output.

The work of one chunk is split into two lane passes and a scan. Pass one
computes the chunk's local end state from B and x. The scan combines the
chunk decays and local states of a group of up to eight chunks, carrying
state between groups. Pass two applies the decayed, causally masked
scores C·Bᵀ to x and adds C times the state that enters the chunk.

The lanes are 128 BF16 multiply-accumulate units in eight identical
hardened tiles (``ssm_tile``) of 4 rows by 4 columns. The top level
(``ssm_engine``) holds the eleven SRAM macros, the AXI manager, the
loader, the feeders, the scan unit, the command decoder and sequencer,
the output writer and the completion unit.

1.1 Products per chunk
----------------------

The table below gives the multiply-accumulate work of one chunk.

=============================== ====================
Work                            Products per chunk
=============================== ====================
Pass one, local end state       65,536
Pass two, scores C·Bᵀ           65,536
Pass two, scores · x            262,144
Pass two, C · entering state    65,536
Total                           458,752
=============================== ====================

At 128 lanes the compute bound is 3,584 cycles a chunk. Pass one takes
512 cycles and pass two 3,072. The throughput target is at most 14,600
for the product of cycles per chunk and tile columns, which is 3,650
cycles a chunk at four columns, so the schedule may lose at most 66
cycles a chunk to pipeline fill, pass changes and stalls. The figure is
the steady-state rate of a sustained workload, over commands sent back
to back or the chunks after a command's first group, at a read latency
of up to 160 cycles.

1.2 Column count
----------------

The RTL carries the number of lane columns per tile as the parameter
``COLUMNS`` of ``ssm_pkg``. The word layouts and lane mapping in this
document are derived for four columns, because a 256-bit x word and a
state-pair read each give exactly 16 values of p. Any other count needs
new layouts and a new review of this document before the RTL changes.

The count is 4. At 3 columns a tile has 12 lanes, and no lane mapping
reaches the compute bound, because 64 (the values of p, of s and the
tokens of a chunk) does not divide by 3. The best arrangement is a round
of 4 tokens by 3 values of p a tile, which needs 22 rounds for the 64
values of p instead of 21.3. The table below gives the cycles a chunk of
that arrangement against the compute bound of four columns.

=========================== ================ ================
Phase                       4 columns        3 columns
=========================== ================ ================
Pass one                    512              704
Pass two, phase A           512              704
Pass two, phases B and C    2,560            3,520
Chunk                       3,584            4,928
Chunk × columns             14,336           14,784
=========================== ================ ================

At 3 columns the product is above the bound of 14,600 of section 1.1,
and the present mapping at 12 lanes would give 5,312 cycles a chunk
(Design Review of the Engine, finding R4). Five columns leave 4 of 20
lanes without an operand and lie farther from the planned size below.

1.3 Size
--------

The planned sizes are those measured by synthesis at RTL freeze, with
the registers of the RTL kept by name: about 40,600 cells a tile and
78,000 cells of the top's own logic. The first plan's 17,000 for the
top left out the output writer's and the loader's stream buffers. The
size limits of the sign-off are twice the planned figures (52,000 a tile
from an earlier plan of 26,000, and 156,000 for the top), and the
outlines are frozen at 111.51 um square for the tile and a bounding box
of 557.28 um square for the top (section 8).

The top's wide storage loads through a clock gate per entry or word
(section 7), which took its own logic from 78,187 cells to 52,159 with
the same 19,331 registers; the synthesis margin on the running sum's
exponential then brought it to 52,794. The table below gives the
measured cells by level, buffers and ties aside.

=========================== ============ ==================================
Level                       Cells        Run
=========================== ============ ==================================
Tile, ``ssm_tile``          40,558       release-1.0
Top's own logic, muxed      78,187       clean-signoff-3
Top's own logic, gated      52,159       top-gating-1
Top's own logic, released   52,794       release-1.0
=========================== ============ ==================================

The table below gives the cells of each of the top's units, each
synthesized alone with the same settings (run top-gating-1). Their
sums, 79,829 muxed and 55,166 gated, lie above the top's counts, which
come from one synthesis of the whole level.

=========================== ============ ============ ============
Unit                        Muxed        Gated        Clock gates
=========================== ============ ============ ============
``ssm_loader``              23,488       16,662       15
``ssm_output_writer``       18,027       8,644        16
``ssm_result_collector``    10,917       8,640        75
``ssm_scan_unit``           9,072        8,220        29
``ssm_feeder``              6,442        4,842        13
``ssm_axi_manager``         5,753        3,019        5
``ssm_state_store``         2,501        2,501        0
``ssm_cmd_decoder``         1,787        1,181        11
``ssm_sequencer``           1,328        1,101        3
``ssm_completion``          514          356          4
=========================== ============ ============ ============

The loader's count holds its two stream buffers (``ssm_beat_fifo``,
3,611 cells muxed and 2,071 gated) and the running sum. The other 8
clock gates hold the tiles' result registers in ``ssm_engine``.

2. Number Formats and Arithmetic
================================

The reference model in ``model/`` defines every rounding bit for bit, and
the RTL matches it. This section states the rules that the model
implements.

2.1 Formats
-----------

BF16 has 1 sign bit, 8 exponent bits and 7 fraction bits. FP32 is IEEE
754 binary32. Both are used with these rules:

* Subnormal inputs are read as zero of the same sign (flush on input).
* A result is rounded with an unbounded exponent first. If the rounded
  magnitude is below the smallest normal value, it is returned as zero
  of the result's sign (flush on output, tininess after rounding).
* Every rounding is round-to-nearest-even (RNE). Results that round
  beyond the largest finite value become infinity of the result's sign.
* Every NaN result is the canonical NaN, FP32 ``0x7FC00000`` or BF16
  ``0x7FC0``. A NaN input gives a NaN result.
* An exact sum of zero is +0, except that (-0) + (-0) is -0. A product
  of zero takes the exclusive OR of the signs. A non-zero exact result
  that is flushed keeps its own sign.
* Infinity minus infinity and zero times infinity give NaN.

2.2 Primitive operations
------------------------

The model and RTL share five primitives.

================== =========================================================
Primitive          Definition
================== =========================================================
``fp32_add(a,b)``  a + b, rounded once to FP32
``fp32_mul(a,b)``  a × b, rounded once to FP32
``mul_bf16(a,b)``  exact a × b of two FP32 values (BF16 values widened
                   exactly), rounded once to BF16
``bf16(a)``        FP32 a rounded to BF16
``E(v)``           the decay exponential of FP32 v (section 2.4)
================== =========================================================

2.3 Lane accumulation
---------------------

A lane multiplies two BF16 operands exactly and adds the product into a
48-bit two's complement accumulator whose least significant bit has the
weight 2^w. The window exponent w is a signed 10-bit value from the
configuration (section 4 of the interface specification), one for each
kind of sum.

For normal operands with biased exponents ea, eb and significands
ma, mb (hidden bit included, 8 bits each), the product magnitude is
M × 2^(ea + eb - 268), with M = ma × mb, 15 or 16 bits. The shift into
the window is sh = ea + eb - 268 - w.

* For sh ≥ 0 the aligned magnitude is M × 2^sh. If its most significant
  bit lies above bit 46, the product overflows.
* For sh < 0 the aligned magnitude is M shifted right by -sh, and the
  bits shifted out are dropped (truncation of the magnitude toward zero).
* A zero or flushed operand gives a zero product.
* The aligned magnitude is negated when the operand signs differ, and the
  result is added to the accumulator modulo 2^48.

Overflow is sticky for the sum. It is set by a product that overflows,
by a NaN or infinite operand (even when the other operand is zero), and
by a signed overflow of the 48-bit addition. The first product of a sum
replaces the accumulator and starts a new sticky flag. While the flag is
set the bits of the sum are not specified, because the sum converts to
NaN.

Each finished sum gets one conversion to FP32 with RNE. A sum with its
overflow flag set converts to the canonical NaN. A zero sum converts to
+0. Otherwise the value acc × 2^w is rounded to 24 significant bits,
flushed below the normal range and turned to infinity above it.

2.4 Decay exponential
---------------------

E(v) approximates exp(v) for v ≤ 0 by a base-2 exponential with a
64-segment table and a quadratic.

1. If v is NaN the result is NaN. If v is +0, -0 or positive the result
   is 1.0. If v is -infinity the result is +0.
2. z = fp32_mul(v, LOG2E), with LOG2E = ``0x3FB8AA3B``. If z < -126 the
   result is +0.
3. W = floor(-z × 2^24), an integer, k = W >> 24 and F = W mod 2^24.
4. i = F >> 18 (six bits) and d = F mod 2^18.
5. Q = C0[i] - ((C1[i] × d) >> 18) + ((C2[i] × ((d × d) >> 18)) >> 18),
   computed in integers, approximates 2^24 × 2^-(F / 2^24).
6. If Q ≥ 2^24 the result is 2^-k. Otherwise the result has the
   significand Q / 2^23 and the exponent -k - 1, flushed to +0 below the
   normal range.

The result is decided from z alone, so a negative subnormal v gives 1.0,
and z = -126 gives 2^-126. Because C0[0] = 2^24, the flush of step 6 is
never reached. Within the normal range (v from -87.33 to 0) E differs
from exp by at most 3.92e-6 relative, mostly from the rounding of z, and
by under 4e-7 for v from -2 to 0.

The coefficient tables C0, C1 and C2 are generated by the model
(``model/exp_table.py``). The same generator writes the RTL's table, so
both always agree.

2.5 Quantities of a chunk
-------------------------

For a chunk with local tokens t, s in 0 to 63 and inputs x[t][p], B[t][n],
C[t][n] (BF16) and log decays a[t] (FP32), the engine computes the
following values.

================ ===========================================================
Quantity         Definition
================ ===========================================================
S[t]             running sum: S[-1] = +0, S[t] = fp32_add(S[t-1], a[t])
e[t]             end-decay factor E(fp32_add(S[63], -S[t]))
A                chunk decay E(S[63])
Bd[t][n]         mul_bf16(B[t][n], e[t])
s_loc[n][p]      FP32 of the window sum over t of x[t][p] · Bd[t][n],
                 window w_state
score[t][s]      FP32 of the window sum over n of C[t][n] · B[s][n],
                 window w_score
G[t][s]          mul_bf16(score[t][s], E(fp32_add(S[t], -S[s]))) for
                 s ≤ t, +0 for s > t
Cd[t][n]         mul_bf16(C[t][n], E(S[t]))
y32[t][p]        FP32 of the window sum over s of G[t][s] · x[s][p] plus
                 the sum over n of Cd[t][n] · bf16(h[n][p]), window w_out,
                 one accumulator for both
y[t][p]          bf16(y32[t][p])
================ ===========================================================

Here h is the FP32 state entering the chunk. The order of terms inside a
sum does not change its value, because the fixed-point addition is exact
modulo 2^48, but it does decide whether an intermediate signed overflow
sets the flag. Terms are therefore added in schedule order: t ascending
in pass one, n ascending for scores, and s ascending then n ascending for
outputs. Masked scores still pass through the lanes, so every chunk takes
the same number of cycles. A masked score is +0 whatever its value, so a
masked score that overflowed does not reach any output.

2.6 Scan
--------

The scan combines elements (A, s), where A is a chunk decay and s a
1,024-value FP32 state, by

    (A1, s1) ∘ (A2, s2) = (fp32_mul(A1, A2), fp32_add(fp32_mul(A2, s1), s2))

applied to each of the 1,024 values, with the multiply and the add each
rounded. Writing i→j for slot j := slot i ∘ slot j, a group of L chunks
(slots 0 to L-1) runs these passes in this fixed order, skipping every
pass whose source or target slot is L or above:

    fold, 0→1, 2→3, 1→2, 1→3, 4→5, 3→4, 6→7, 5→7, 3→5, 3→7, 5→6

The fold is slot 0 := (1.0, h_in) ∘ slot 0, where h_in is the carry. It
runs for a zero carry too, which turns a -0 in slot 0 into +0. The
carry of the first group is the command's initial state, or +0 in every
value if the command names none. The carry of a later group is slot 7 of
the group before it. After the scan, slot k holds the state that enters
chunk k + 1 of the group, and slot L - 1 holds the state that leaves the
group. Pass two of chunk 0 reads the carry, and pass two of chunk k ≥ 1
reads slot k - 1. The command's final state is slot L - 1 of its last
group.

The fixed order was chosen because a scan ordered by the time at which
each result is needed overwrites operands that later passes still read
(design review, finding R1).

3. Schedule
===========

3.1 Lane passes
---------------

A command of N chunks is split into groups of eight chunks, and the last
group holds the remaining L = N - 8·(groups before it) chunks. The lane
passes of a group run in this order:

* L = 8: pass one of chunks 0 to 6, pass two of chunk 0, pass one of
  chunk 7, pass two of chunks 1 to 7.
* L < 8: pass one of chunks 0 to L - 1, then pass two of chunks 0 to
  L - 1.

Pass two of chunk 0 runs before pass one of chunk 7 because pass one of
chunk 7 overwrites slot 7, which holds the carry. Commands follow one
another without a gap in the lanes.

3.2 Pass one
------------

Pass one has eight rounds of 64 cycles, one token t a cycle. A round is
given by a half h (0 or 1) and a p group g (0 to 3), in the order
h = 0, g = 0..3, then h = 1, g = 0..3. In a round, tile k computes
n = 8h + k, and its lane j accumulates x[t][16g + j] · Bd[t][n]. Each
round gives every tile 16 local state values, s_loc[n][16g..16g+15].

3.3 Pass two
------------

The chunk is split into two blocks of 32 tokens. In block b, tile k
holds the tokens t = 32b + 4k + r, for rows r = 0 to 3.

* Phase A, 256 cycles: 16 column groups q = 0..15 of 16 cycles, one n a
  cycle. Lane (r, c) = lane 4r + c accumulates C[t_r][n] · B[4q + c][n],
  giving score[t_r][4q + c]. The tile decays, masks and rounds the scores
  into its operand store.
* Phases B and C, 1,280 cycles: for each row r = 0..3 and p group
  g = 0..3, 64 cycles of phase B (one s a cycle, lane j accumulates
  G[t_r][s] · x[s][16g + j]) followed by 16 cycles of phase C (one n a
  cycle, lane j accumulates Cd[t_r][n] · bf16(h[n][16g + j])). Each such
  group of 80 cycles gives every tile 16 outputs y[t_r][16g..16g+15].

A block takes 1,536 cycles and pass two 3,072.

3.4 Cycle counts
----------------

The table below gives the lane cycles of one chunk by phase.

====================== ==========
Phase                  Cycles
====================== ==========
Pass one               512
Pass two, phase A      2 × 256
Pass two, phases B, C  2 × 1,280
Chunk                  3,584
====================== ==========

The sequencer inserts no idle cycle between passes, blocks or phases in
steady state. The lanes wait only when an operand set is not loaded, a
state slot is not ready, or the output writer has no space (section 6.3).

4. Lane and Tile
================

4.1 Lane
--------

A lane has an operand register pair (a, b), an exact 8 × 8 significand
multiplier with an exponent adder, an alignment shifter into the 48-bit
window, the accumulator with its clear/hold select and sticky overflow,
and a 49-bit result hold register (48-bit sum and overflow flag) outside
the accumulate loop. The add into the accumulator, with its clear/hold
select, is one cycle, because a lane takes a product every cycle. It is
never split by pipelining, retiming or a timing exception.

4.2 Tile
--------

A tile holds 16 lanes, the operand store, the decay-and-mask unit, the
result converter and its control. The operand store holds the scores G
of the tile's four rows (4 × 64 BF16), the C values of the next block
(4 × 16 BF16), the decayed values Cd of the current block (4 × 16 BF16),
and S[t] with the token index t of each row for the next and the current
block.

The decay-and-mask unit runs the P1 multiply Bd = mul_bf16(B, e) on the
operand path, and, off that path, the score decay and mask and the Cd
values. The result converter turns one held sum a cycle into FP32. It is
fully busy in phase A and never stalls. Scores stay in the tile. Local
states and outputs leave it on the result port, in lane order.

4.3 Tile feed protocol
----------------------

The top drives each tile with a feed bus, registered at the tile's
input. One product cycle (``feed_valid`` = 1) gives every lane of the
tile one product. The table below gives the meaning of the fields for
each operation code.

========= ============== ========================= ============================ ====================
Op        ``feed_op``    ``feed_data``             Other operand                ``feed_index``
========= ============== ========================= ============================ ====================
P1        0              x[t][16g..16g+15]         mul_bf16(``feed_bval``,      unused
                                                   ``feed_scale``)
PA        1              bits 63:0, B[4q+c][n]     C[t_r][n] from the store     [7:4] q, [3:0] n
                         for c = 0..3
PB        2              x[s][16g..16g+15]         G[t_r][s] from the store     [5:0] s
PC        3              bf16(h[n][16g..16g+15])   Cd[t_r][n] from the store    [3:0] n
========= ============== ========================= ============================ ====================

Lane j takes the 16 bits ``feed_data[16j+15:16j]``, except in PA, where
lane 4r + c takes ``feed_data[16c+15:16c]``. ``feed_row`` gives r in PB
and PC. ``feed_first`` marks the first product of a sum and
``feed_last`` its last. ``feed_window`` carries the window exponent of the
sum with every product, and the tile carries it with the operands and
the held sum to the converter, so a new configuration never changes a
sum already under way (design review, finding S4).

In PA, ``feed_scale`` carries S[4q + c] on the cycles with n = c, for
c = 0..3. The first PA product with q = 0 and n = 0 starts a block: the
store's next-block C values and S[t] become current at that cycle.

The load lane writes the next block's values into one tile at a time,
selected by that tile's own ``feed_load_valid``. The table below gives
its kinds.

=================== ==================== ============================================
``feed_load_kind``  ``feed_load_index``  ``feed_load_data``
=================== ==================== ============================================
0 (C word)          [3:2] r, [1:0] w     C[t_r][4w..4w+3], value m at bits 16m+15:16m
1 (row)             [1:0] r              [31:0] S[t_r], [37:32] t_r
=================== ==================== ============================================

The result port gives one FP32 value a cycle with ``result_valid``, in
lane order j = 0..15 for each finished P1, PB/PC sum group.
``result_ovf`` is 1 with a result whose sum overflowed. A score that
overflowed is NaN, so it makes every output sum that it enters overflow
too, while a masked score is replaced by +0.

4.4 Operand bound
-----------------

A buffer read issued at edge 0 reaches every lane's operand register by
edge 6. The table below lists the registers on the way. Every operand
path has exactly this depth, so x and B stay aligned.

====== =============================================
Edge   Register
====== =============================================
0      SRAM address and enable captured
1      feeder capture of the SRAM read data
2      trunk register at the tile cluster
3      tile input register
4, 5   P1 decay multiply and BF16 rounding; other ops
       read the store and are delayed to match
6      lane operand register
====== =============================================

RTL assertions in the feeders and in the tile check the depth and data
of every operand path in every bench run.

4.5 Tile port budgets
---------------------

Every tile port is registered on both sides of the tile edge. The feed
buses come from the trunk register of the cluster, and each result port
goes to one register at the top. Of the 970 ps that a cycle leaves after
30 ps of setup uncertainty, each crossing gives 600 ps to the top (clock
to output and the wire across the cluster) and 370 ps to the tile (pin to
register). The table below gives the tile's budgets, counted from the
mean clock arrival.

====== ===================== ======================
Mode   Inputs, max / min     Outputs, max / min
====== ===================== ======================
func   600 / 20 ps           600 / 0 ps
shift  5,000 / 20 ps         5,000 / 0 ps
====== ===================== ======================

The 20 ps input minimum credits the fastest clock-to-output of the top's
register at the fast corner (26 ps). Every port is driven by a
BUFx2_ASAP7_75t_L and loaded with 4 fF.

5. Memories
===========

All eleven macros are single-ported and sit in the top. No macro is asked
for more than one access a cycle.

5.1 Macros
----------

The table below lists the macros and their contents.

========================= ================== ===========================================
Instances                 Macro              Contents
========================= ================== ===========================================
``state0`` to ``state3``  fakeram7_256x256   Eight state slots of 1,024 FP32
``xbuf0``, ``xbuf1``      fakeram7_256x256   x of one operand set
``bbuf0``, ``bbuf1``      fakeram_256x64     B of one operand set
``cbuf0``, ``cbuf1``      fakeram_256x64     C of one set (pass two), B (pass one)
``decay``                 fakeram7_128x64    log decays and derived values of both sets
========================= ================== ===========================================

5.2 Word layouts
----------------

The table below gives each buffer's word address and contents. Value m
of a word sits at bits 16m+15:16m for BF16 and 32m+31:32m for FP32.

============================ ======================= ===============================
Buffer, use                  Address                 Values
============================ ======================= ===============================
state pair, slot σ           (σ mod 4)·64 + 4n + g   p = 16g + m in the low macro,
                                                     16g + 8 + m in the high macro
xbuf                         4s + g                  x[s][16g + m], m = 0..15
bbuf, pass one               64h + t                 B[t][8h + m], m = 0..3
cbuf, pass one               64h + t                 B[t][8h + 4 + m], m = 0..3
bbuf, pass two               16n + q                 B[4q + m][n], m = 0..3
cbuf, pass two               4t + w                  C[t][4w + m], m = 0..3
decay, set σ, raw            64σ + i, i = 0..31      a[2i + m], m = 0..1
decay, set σ, derived        64σ + 32 + i            e[2i + m] (pass one) or
                                                     S[2i + m] (pass two)
============================ ======================= ===============================

State macros 0 and 1 form the pair of slots 0 to 3, and macros 2 and 3
the pair of slots 4 to 7. A read of both macros of a pair gives 16
values of p for one n.

5.3 Operand sets
----------------

The x, B and C buffers form two operand sets, set 0 (``xbuf0``,
``bbuf0``, ``cbuf0``) and set 1, and the decay macro holds one region for
each set. Lane passes use the sets alternately, so the loader fills one
set while the lanes read the other. A pass reads the decay macro on even
cycles at most, which leaves the odd cycles to the loader.

The SRAM Liberty views are typical only, so every timing figure on an
SRAM path is an estimate and carries a 10% derate. fakeram7_128x64 ships
without a simulation model, so the project writes its own, and the
project's models of all three macros write whole words (the kit's models
OR new data into the old word).

6. Data Movement
================

6.1 Loader
----------

The loader turns each lane pass into reads of its chunk's tensors and
writes them into the free operand set. It issues the log decays first,
then C, B and x, in the ratio of their buffer write rates, with a skid
buffer for each stream. In a pass-two load that is four beats of x to
each beat of C, and neither stream runs ahead of that ratio by more than
one of its whole bursts. It computes the running sums S[t] in token order
with one FP32 adder, stores them for a pass-two set, and for a pass-one
set computes the end-decay factors e[t] and the chunk decay A. For a
pass-two set that is loaded while a pass one runs, it forwards block 0's
C words and row values to the tiles as they arrive, so phase A can start
at the first cycle of the pass (design review, finding R8). It raises
the set's ready flag once every word is written. A pass-two set loaded
during a pass two is not forwarded, because the tiles still hold block
1's values of the running pass (design review, finding D1), so the
feeders load its block 0 during block 1's phases B and C.

The loader also reads a command's initial state into slot 7 once the
previous command has finished with that slot (design review, finding
S3). That is when the fold and pass two of chunk 0 of its last group
have read the carry, its final-state read is done and, if its last group
has eight chunks, that group's scan has ended, because the scan writes
slot 7. The command's own first group does not hold the read back, so
pass one of its first chunks can start before the state arrives, while
its fold and pass two of chunk 0 wait for it.

6.2 Feeders and scan unit
-------------------------

The feeders read the current set and the state slots on the schedule of
section 3, round states to BF16 for phase C, and drive the feed buses
through one trunk register at each tile cluster. They load block 1's C
words and row values from ``cbuf`` and the decay macro into the tiles
during block 0's phases B and C.

The scan unit is one pipelined FP32 lane: a multiply, its rounding, an
add and its rounding. It reads and writes the state macros in the cycles
that the feeders and the state writes leave free, and runs each pass of
section 2.6 as soon as its slots are ready.

6.3 Output writer and back-pressure
-----------------------------------

The output writer rounds each output group (16 FP32 values of one token
and p group) to BF16 and writes it as one 32-byte strobed beat. It has a
buffer of 16 such beats, two groups of the eight tiles. A group's outputs
leave the tiles about 100 cycles after its first product, so with the
write channel ready the buffer holds at most the previous group and the
current one, and the lanes never wait for it. The sequencer starts a phase B group only when
the writer has reserved room for the group's outputs from all eight
tiles, and otherwise pauses the lanes between groups, so write
back-pressure never loses an output (design review, finding S2).

A completion record is sent only after the write response of the
command's last write (design review, finding S1).

7. Clocking, Reset and Test
===========================

There is one clock, ``clk``, the HBM3E controller's 1.0 GHz user clock,
timed as ``core_clk`` in mode ``func`` and as ``shift_clk`` at 100 MHz in
mode ``shift``. The port moves 64 bytes a cycle without a crossing.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer behind a wrapper. Control state (valid bits, state
machines, counters, sticky flags, handshake registers) is reset
synchronously from the synchronized reset. Each tile takes the
synchronized reset through a register of its own at the top and
registers it again inside, so a tile enters and leaves reset two cycles
after the top's units. Storage and datapath registers are not reset. Every clock-gate enable is forced on while
reset is asserted. Each handshake output is ANDed after its pin register
with the output of its strip's port reset synchronizer (section 7.1),
which falls with ``rst_n``, so no transfer completes in the first cycle
of reset. The interface specification gives what a reset does at each
port.

Storage loads through integrated clock gates (``ssm_clock_gate``)
instead of a hold multiplexer at every flip-flop. The tile's operand
store has a gate for each word, and at the top every group of 32
register bits or more that loads under an enable has one for each entry
or word. At the top these are the output writer's entries, the stream
and beat buffers, the collector's corner turn and descriptors, the scan
unit's operand buffers and decays, the feeders' read, capture and trunk
registers, the tile result registers, the sequencer's step register, and
the command, pass and address registers of the decoder, loader,
sequencer and AXI manager.

The design has full scan with clock gates that have a test enable.
Each tile has 6 chains and the top 24, in which the tile chains are in
series with the top's own flip-flops. In mode ``shift``, ``scan_en`` and
``test_mode`` are held at 1, which opens every clock gate, and in
``func`` at 0. The stages of the engine's synchronizer and of the port
reset synchronizers are flip-flops with an asynchronous clear and no
scan input, so they stay off the chains. Shift and capture run with
``rst_n`` held high, in which these stages hold 1.

7.1 Port reset synchronizers
----------------------------

From release 1.1, each strip of port pins that holds a handshake pin has
a reset synchronizer of its own (``ssm_reset_sync`` with three stages),
placed in the strip beside the pins. ``rst_n`` clears every stage
asynchronously. Each stage feeds only the next, and the last stage
drives only the handshake gating of its strip: the AND of the handshake
output, and the AND that lets the internal logic count a handshake only
while the pin shows it. The port timing therefore no longer depends on
the buffering of ``rst_sync_n``, which resets about 19,000 registers and
enables 179 clock gates. Release 1.0 gated the outputs with
``rst_sync_n`` itself. The table below lists the strips.

==================== ============================================ =============================
Instance             Handshake pins gated                         Strip, from the south
==================== ============================================ =============================
``u_port_reset_w``   ``m_axi_wvalid``, ``m_axi_wready``           west edge, write data
``u_port_reset_aw``  ``m_axi_awvalid``, ``m_axi_awready``         west edge, write address
``u_port_reset_b``   ``m_axi_bready``, ``m_axi_bvalid``           west edge, write response
``u_port_reset_ar``  ``m_axi_arvalid``, ``m_axi_arready``         west edge, read address
``u_port_reset_r``   ``m_axi_rready``, ``m_axi_rvalid``           west edge, read data
``u_port_reset_cmd`` ``s_axis_cmd_tready``, ``s_axis_cmd_tvalid`` south edge, command stream
``u_port_reset_cpl`` ``m_axis_cpl_tvalid``, ``m_axis_cpl_tready`` south edge, completion stream
==================== ============================================ =============================

The write channel's pins lie in three strips (``m_axi_wvalid`` at
y = 2.26 um, ``m_axi_awvalid`` at 143.74 um and ``m_axi_bready`` at
146.83 um), so each has its own synchronizer. AW and W can therefore
open on different edges, which AXI allows.

A port never opens before the logic behind it leaves reset. The raw
reset's release is bounded to 500 ps to every first stage, so each first
stage, the engine's and the ports', takes the release at the same edge
k or at edge k + 1, whichever way it resolves. The engine's two stages
release ``rst_sync_n`` at edge k + 1 or k + 2, and a port's three stages
release its gating at edge k + 2 or k + 3. A port thus opens on the same
edge as the logic behind it or later, never earlier. A register that
loaded ``rst_sync_n`` and was cleared by ``rst_n`` would open exactly one
edge late, but it is not a synchronizer chain, and the sign-off's reset
scheme, which lets the raw reset reach only such chains, fails on it.

Nominally the handshake outputs open one edge after ``rst_sync_n``, at
the third rising edge of ``clk`` after ``rst_n`` rises. Assertion is as
before, because ``rst_n`` clears the last stages at once.

8. Floorplan
============

8.1 Tile
--------

The tile is square at 58% utilization, with every signal pin on its
south edge on M5 and the clock pin at its middle. It routes on M1 to M6
and takes power on M6 straps. Every tile is placed R0, so one hardened
block serves all eight sites. The first synthesis gave 6,975 um2 of
cells, so the core is 109.89 um and the tile, with four rows of margin on
each side, is 112.05 um a side.

8.2 Top outline
---------------

The top is L-shaped. The table below derives the edge of one quadrant of
its bounding box from the tile.

=================================== ===========
Term                                Size (um)
=================================== ===========
Core margin (eight rows)            2.16
Bus band under a cluster            40.00
Two tile edges                      224.10
Channel between tiles, minimum      12.00
Sum                                 278.26
Quadrant, rounded up to 2.16 um     278.64
=================================== ===========

The band holds the feeder's bus into the cluster's trunk register and
the bus from the trunk to the tiles on the feeder's side, about 1,200
nets beside the trunk. M2, M4 and M6 give about 35 tracks a micron
after the router's reserve, so the band needs 34 um. It is 40 um, above
the plan's 30 um minimum, at which the first routed top overflowed
beside the trunk. The bounding box is therefore 557.28 by 557.28 um, of
which the engine owns the three quadrants of the L (0.2329 mm2). The die is kept rectangular and
the north-east quadrant is blocked in full, because rows, tap insertion,
the power grid generator and the pin placer all work on a rectangular
core. That quadrant is left to the shared scratchpad controller, with no
rows, cells, wires, power or pins of the engine in it or on its two outer
edges.

8.3 Quadrants
-------------

The north-west quadrant holds tiles 0 to 3 and the south-east quadrant
tiles 4 to 7, each as a 2 × 2 cluster with 12 um channels. Tile k sits in
row (k mod 4) / 2 from the south and column k mod 2 of its cluster. Each
cluster's bottom row takes its bus from a band of 40 um below
it, and its top row takes the bus over the bottom row on M7 into the
channel between the rows. The east-west bus to the south-east cluster
runs in its band along the die's south edge, never in a 12 um channel,
and routing plugs at both ends of each row channel enforce it. The trunk
register of each cluster and the result registers of its tiles are
fenced in the cluster's band.

The south-west quadrant holds the eleven macros in four columns whose pin
edges face a logic spine. The table below lists them from west to east.

================= ================================== ====== ============
Column or spine   Contents, from the south           Orient Pins face
================= ================================== ====== ============
AXI band          AXI manager, loader, writer        \-     \-
State pair 0      ``state0``, ``state1``             MY     east
Scan spine        scan unit, state store             \-     \-
State pair 1      ``state2``, ``state3``             R0     west
x buffers         ``xbuf0``, ``xbuf1``               MY     east
Feeder spine      feeders, sequencer                 \-     \-
Small buffers     ``bbuf0``, ``cbuf0``, ``decay``,   R0     west
                  ``cbuf1``, ``bbuf1``
================= ================================== ====== ============

Each macro's pin edge keeps room for five hold buffers an input. The AXI
pins stand on the quadrant's west edge in the groups W, AW, B, AR and R
from the south, so read data is nearest the loader. The stream, scan,
clock and reset pins stand on its south edge.

8.4 Power
---------

The top signals route on M1 to M7, and power is carried on M8 and M9 in
a mesh fed from bumps 40 um apart on each rail, none over the notch, with
M7 straps down to the tiles' M6 pins. The static IR drop budget of 2% a
rail is split 1.5% to the top and 0.5% to the tile, because the drops of
the two levels add.
