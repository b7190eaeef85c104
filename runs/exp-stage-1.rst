.. ======================================================================
.. exp-stage-1.rst
.. Margin of the running sum's exponential at the top
.. ======================================================================

=================
Run exp-stage-1
=================

1. Cause
========

The running sum's exponential (``u_loader.u_running_sum.u_exp``) held
the worst paths of the top's last build: -5.6 ps placed and -33.1 ps
after the tree, at SS in mode func. Three of its stages sat near the
clock after the tree, each a product in one stage: the scale's 24 x 12
partial products (+12.8 ps), the 18 x 9 slope and square products
(+12.9 ps) and the 10 x 18 curvature product (-33.1 ps). The worst path
runs from ``s6_c2[2]`` to ``s7_curvature[27]`` through 968 ps of cells,
most of them full adders at their only size (FAx1). Every net but one
of fanout 18 loads its driver with 0.6 to 5.1 fF, so the wires are
short. Paths from the decay SRAM into the running sum kept +633 ps, so
the wire between them plays no part.

The stages are built by synthesis and then by setup repair, and neither
keeps a margin of its own. Synthesis builds each path to its estimate
(the clock met with 3 ps to spare, the latest path in the exponential's
stage 5), and setup repair gives slack beyond its target away for area
and leakage. ASAP7 has one full adder size, so repair cannot win the
time back where the placement stretches a chain of them, and the slack
follows the placement.

An eleven-stage form (commit 722b258) showed that stage balance is not
the cause. It formed the scale's products in the scan lane's four-stage
multiplier, the slope and square terms from quarter products and the
curvature from two half products, each a stage earlier, and gave the
same results bit for bit. Synthesis built the shorter stages with slower
adders, and the curvature's half products missed by 36.5 ps placed and
63.4 ps after the tree. The split was reverted (commit a645600).

2. Fix
======

Synthesis builds the paths into the exponential's registers with 200 ps
in hand (commit 86429cd), and setup repair keeps 75 ps in hand on them,
both after placement and after the tree (commits bb2b0ae and 6d179c8).
Each setting names the exponential's registers at the top by pattern.
The tile's decay unit keeps its own exponential, with the same RTL, and
the pattern matches nothing there. The RTL is unchanged.

The 200 ps cover the 196 ps by which placement alone moved the
exponential in run top-place-3 (r3 against r4). With the synthesis
margin alone, setup repair gave most of it back (+23.1 ps placed, -7.5
ps after the tree).

3. Runs
=======

The table below gives the runs of this record at SS in mode func, on
the wire estimates of placement, placed with ideal clocks and after the
tree with propagated clocks. Each column gives the worst path, of the
exponential and of the whole top.

=== ==================================== ======= ============ ============ ============ ============
Run Change                               Commit  Exp. placed  Exp. tree    Top placed   Top tree
=== ==================================== ======= ============ ============ ============ ============
e0  last build, RTL as signed off        489b7c1 -5.6         -33.1        -5.6         -33.1
e1  eleven-stage exponential             722b258 -36.5        -63.4        -64.8        -63.4
e2  200 ps in hand in synthesis          86429cd +23.1        -7.5         +23.1        -7.5
e3  and 75 ps in hand in repair          6d179c8 +116.7       +105.0       +10.8        +2.0
e4  as e3, placement density 0.60        6d179c8 +50.0        +76.1        +0.5         -28.1
=== ==================================== ======= ============ ============ ============ ============

Run e3 is the flow's own build (``make synth-ssm_engine``,
``place-ssm_engine``, ``cts-ssm_engine`` and their timing targets, with
``THREADS=4``). Run e4 ran the same stages from the same netlist in a
folder of its own, with ``PLACE_DENSITY=0.60`` in place of 0.55, to move
the placement. The timing report of e3 after the tree gave::

  timing_func_slow.rpt:wns max 0.00
  timing_func_slow.rpt:worst slack max 2.00
  timing_func_slow.rpt:worst slack min 18.47
  timing_func_slow.rpt:Exponential u_loader.u_running_sum.u_exp, worst path into it: slack 105.0 ps, u_loader.u_running_sum.u_exp.s6_c2[3]$_DFF_P_/QN to u_loader.u_running_sum.u_exp.s7_curvature[24]$_DFF_P_/D
  timing_func_fast.rpt:worst slack min 10.01

and that of e4::

  wns max -28.12
  Exponential u_loader.u_running_sum.u_exp, worst path into it: slack 76.1 ps, u_loader.u_running_sum.u_exp.s6_c2[4]$_DFF_P_/QN to u_loader.u_running_sum.u_exp.s7_curvature[26]$_DFF_P_/D

The worst path into each stage register of the exponential after the
tree is listed in the table below (SS, mode func).

==================== ======== ======== ======== ========
Stage registers      e0       e2       e3       e4
==================== ======== ======== ======== ========
Scale stage 1        +12.8    +37.0    +107.1   +81.8
Scale stage 2        +111.2   +136.4   +204.8   +272.5
Scale result         +364.3   +317.2   +235.5   +267.9
Stage 4              +113.3   +307.5   +163.4   +201.7
Stage 5              +12.9    +1.3     +112.6   +105.2
Stage 6              +53.4    +107.5   +142.8   +223.2
Stage 7              -33.1    -7.5     +105.0   +76.1
Result               +94.8    +117.0   +266.6   +218.9
==================== ======== ======== ======== ========

Synthesis gave 78,792 cells for the top's own logic, 398 more than
before, with 40 um2 more area (30,952.9 um2). After the tree the design
area was 135,012 um2 against 134,710 um2 in e0.

4. Tile and checks
==================

The tile was synthesized at commit 489b7c1 and again with the final
synthesis script, and with the eleven-stage RTL in the tree. Each
netlist was byte for byte the one that run clean-signoff-3 signed off::

  38b23a2e31cf45fd4d20ea945395f1aeaece45ed9ddb80d36a089bd469453d73  build/flow/ssm_tile/synth/ssm_tile.v

As the RTL ends unchanged, the cycle counts stay those of run
clean-signoff-3 (3,588 cycles a chunk in the workload run, 3,592 in the
latency run). The eleven-stage form, while it stood, passed the five
unit benches and the seven bench runs (``signoff run ... --only
lock,design,bench``), with 3,588 and 3,593 cycles a chunk. Its check in
the arithmetic unit bench failed on 343 of 3,618 vectors with a wrong
quarter cut, and passed without it.

Synthesis proved its own netlist against the RTL. The
equivalence target of the placed top (``make equiv-ssm_engine``) failed
before it started, as the tile was not a black box. With the black box,
the equivalence program ended after 16 minutes without a verdict
(inconclusive, exit 2), with 13,777 golden registers unrelated. Run
again with ``rst_n`` held low for four cycles as the reset, it used its
whole budget of 30 minutes and ended without a verdict too. Neither
passes.

5. Open
=======

- Routing, the timing ECO and sign-off were not run on this netlist, so
  the routed slack of the top is not known.
- In placement e4 the scan lane's four-stage multiplier was the worst
  path, -28.1 ps after the tree, and the scan adder and the running
  sum's adder stayed within 20 ps in e3. These are built by the same
  synthesis and repair, and the same margin would suit them.
- The equivalence of the placed top is not proved.
- A change to the synthesis script makes the tile's stages run again,
  although its netlist stays the same.
