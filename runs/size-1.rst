.. ======================================================================
.. size-1.rst
.. Size check of the top under the changed limit
.. ======================================================================

=============
Run size-1
=============

1. What was run
===============

The size limit of the top changed from 34,000 planned cells to 156,000,
twice the 78,000 cells of the top's own logic at RTL freeze (Engine
Specification, section 1.3). On the synthesized netlist of run
clean-signoff-3 (commit 1a3db73), with the new limits copied in at
commit 489b7c1, the size check ran alone twice:

- with the pending row ``ssm_engine:size:cells`` still listed
  (``signoff run signoff/ssm_engine.toml --only size``);
- with that row removed (``--only lock,size``).

2. Results
==========

The first run failed on the row itself, because the item under it now
passes::

  FAIL  size         2 of 3 items passed, 62 s
        fail pending/cells: nothing fails under the pending row ssm_engine:size:cells: remove the row

The report gives the item as
``78187 cells (at most 2.34e+05), buffers and ties aside; 156000 planned``.
Without the row, both checks passed::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 65 s

The table below gives the top's size check before and after the change
of limit.

================ ============ ============ ========
Limit            Allowed      Measured     Result
================ ============ ============ ========
34,000 planned   51,000       78,187       fail
156,000 planned  234,000      78,187       pass
================ ============ ============ ========

The row ``column_count`` was removed at the same time, because the
count of 4 is settled in the specification (section 1.2). Only the size
and lock checks ran; the whole sign-off of the top under the new limits
has not run yet.
