.. ======================================================================
.. tile-synth-1.rst
.. First synthesis of both levels and the column count
.. ======================================================================

==================================
Run tile-synth-1 and top-synth-1
==================================

1. What was run
===============

Both levels were synthesized at the slow corner from the full RTL, the
tile at commit b57b266 and the top, with the tiles as black boxes, at
commit 73b79fc (``make synth-ssm_tile synth-ssm_engine``, 8 threads).
The tile took 15 s.

2. Results
==========

The table below gives the cell counts by level.

=============== ========== =========== ============ ================
Level           Cells      Registers   Area (um2)   Planned cells
=============== ========== =========== ============ ================
``ssm_tile``    39,867     13,868      6,786.7      26,000
``ssm_engine``  103,511    25,913      34,553.5     17,000
=============== ========== =========== ============ ================

The tile's cells split as below, from the synthesis report and a
per-unit count of the tile bench's build.

================================ ========== ===============================
Part                             Cells      Note
================================ ========== ===============================
16 lanes                         ~21,000    ~1,300 a lane
Operand store                    ~17,000    7,600 flip-flops of stored data
Decay-and-mask unit              ~15,000    exponential 6,300
Result converter                 ~1,000
================================ ========== ===============================

These two tables come from different synthesis runs (the tile bench's
build used an open synthesis for the split), so they do not add up to
the first.

3. Column count
===============

A column is four lanes, about 5,300 cells. The store, the decay unit and
the converter do not scale with the column count, so the tile would be
about 35,000 cells at 3 columns and 45,000 at 5. By cell count, 3 columns
come nearer the planned 26,000 than 4. No column count from 3 to 5 reaches
the plan, because the plan's tile put 5,400 flip-flops in the store and
no exponential in the tile, where the design needs 7,600 and one
exponential a tile.

The column count stays 4. Three columns would cost a quarter of the
throughput (about 4,800 cycles a chunk against 3,600) and new word
layouts and a new mapping (review finding R4), and would still leave the
tile 35% over the plan. This departs from the rule of choosing the count
nearest the planned size, and it stands as an open item in
``signoff/pending`` until the size estimate or the rule is settled.

4. Top level
============

The top is three times its planned size. By unit, the registers were the
output writer's 32-beat buffer (9,534), the loader's skid buffers and
sums (7,470), the result collector (2,351), the scan unit (1,877), the
feeders (1,825) and the AXI manager (1,714). The writer's buffer was cut
to 16 beats (two groups of eight), which is all the lanes need while the
write channel is ready, and the loader's buffers are being cut to the
write rates of the buffers they fill.
