# Bentonite-SSM engine

Bentonite-SSM is a chunked state-space scan engine for one HBM3E channel
of an inference accelerator, hardened on ASAP7 at 1.0 GHz. It runs
selective state-space layers in chunks of 64 tokens, one head at a time
(head dimension 64, state size 16), on 128 BF16 multiply-accumulate lanes
in eight identical hardened tiles (`ssm_tile`), with an FP32 scan lane, a
512-bit AXI4 manager, command and completion streams, and eleven SRAM
macros in an L-shaped top level (`ssm_engine`).

![Placement of the engine, layout release-1.2c](doc/pictures/ssm_engine_units.png)

The engine's placement in layout release-1.2c, drawn by
`make picture-ssm_engine`: the eight tiles (hatched grey), the eleven
SRAMs (blue), the bus bands under the two tile clusters (yellow frames),
the port strips along the west and south edges and the trunk regions
(white frames), the registers of each unit (loader red, output writer
light blue, result collector orange, scan unit green, AXI manager
purple, feeders pink) and the rest of the placed logic (grey). The
notch in the north-east quadrant holds nothing. The tile's picture and
those of earlier releases are in `doc/pictures/`.

## Targets and results

**Release 1.2 is signed off.** The engine is laid out anew from the
RTL, which now carries release 1.1's port reset change, the split of
every burst at a 4 KB boundary and the mend of the hang of a command
with an initial state behind a command whose last group is one chunk
(release notes: `doc/release.rst`, section 1). Its timing ECO stage
buffers `rst_n` beside its pin and repairs output hold 30 ps beyond the
budgets (layout release-1.2c). One `make signoff` in a clean clone, from
an empty build folder, gave SIGNOFF PASS at both levels, and every own
check passed: first at commit 19902fc (run signoff-1.2c, whose build
was lost with its machine), then at commit a0e04dc (run
release-1.2-final), with the same final files. Run release-1.2-final
went on with `make run-sums`, `make handoff` and `make release`, which
gave SIGNOFF PASS with `--release` at both levels. Nothing stands in
`signoff/pending`. The figures of releases 1.1 and 1.0 are in the
release notes, sections 2 and 3.

The table gives each target against run release-1.2-final (commit
a0e04dc), with its records in `runs/release-1.2.rst` (sections 10 and
11), `runs/runs.csv` and `runs/signoff.csv`; run signoff-1.2c recorded
the same sign-off figures and built the same final files.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release-1.2-final, a0e04dc |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | release-1.2-final, a0e04dc |
| Release bars, tile / engine | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 / 31 checks | release-1.2-final, a0e04dc |
| Engine setup at SS / hold, routed | >= 0 ps | +31.6 ps / +9.4 ps | release-1.2-final, a0e04dc |
| SLVT share of the logic cells, engine / tile | <= 25% | 12.4% of 118,875 / 5.2% of 50,189 | release-1.2-final, a0e04dc |
| SLVT share, release 1.1's engine | <= 25% | 13.3% of 111,248 (11.6% with fill, decap and tap cells counted) | rebuild of release 1.1 at 17b001c |
| No AR or AW burst across a 4 KB boundary | none | none in every bench run; 9 in the page_bounds run on the earlier RTL | release-1.2-final; bench of 60f545d |
| Record of a command with an initial state behind a one-chunk group | within the watchdog | init_handover passes; hangs on the earlier RTL | release-1.2-final; bench of 60f545d |
| Read pacing of pass-two loads, x to C | 4 to 1, within one burst | largest leads 8 and 0 beats | release-1.2-final, a0e04dc |
| Cycles a chunk x columns, latency 128 | <= 14,600 | 3,587 x 4 = 14,348 | release-1.2-final, a0e04dc |
| Cycles a chunk, latency 160 | <= 3,650 | 3,592 | release-1.2-final, a0e04dc |
| Flat setup at SS; hold at SS / FF | >= 0 ps | +27.4 ps; +13.6 / +8.2 ps | release-1.2-final, a0e04dc |
| Ports without reconvergence credit, SS setup / FF hold | >= 0 ps | +60.4 ps (`m_axi_b*`) / +2.3 ps (`m_axi_wstrb[44]`) | release-1.2-final, a0e04dc |
| Handshake outputs, SS setup without credit; FF hold | >= +80 ps; >= 0 ps | +126.8 ps (`m_axis_cpl_tvalid`); +12.7 ps (`s_axis_cmd_tready`) | release-1.2-final, a0e04dc |
| Accumulate loops, 128 lanes, flat, SS | >= 0 ps | +74.2 ps | release-1.2-final, a0e04dc |
| Exponential, setup at SS after the tree | >= 50 ps | +19.4 ps | release-1.2 (same layout stages) |
| DRC (628 of 3,136 windows), LVS, IR drop | pass, <= 1.5% | pass, IR 1.45% (VSS) | release-1.2-final, a0e04dc |
| Power at the workload, TT | reported | 235.0 mW | release-1.2-final, a0e04dc |
| Coverage; mutants | >= 90%; 26/30, 14/20 | 99.9%, 99.5%; 29/30, 17/20 | release-1.2-final, a0e04dc |
| Scan flush, four-state runs, floorplan checks | pass | pass | release-1.2-final, a0e04dc |
| Hand-off package; views against the flat engine | built; within 40 / 120 ps | 30 files; 28.1 ps at the ports, 112.3 ps at the tiles' pins | release-1.2-final, a0e04dc |

## RTL freeze

The RTL was frozen at commit 89fbe1c, after the first full pass of both
levels: the tile is 111.51 um square at 57.9% utilization of its core by
the synthesized cells, and the top's bounding box is 557.28 um square,
of which the engine owns the L of three quadrants. The sign-off's limits
now hold both outlines. An RTL change needs a reason from a report, a
review or a failing test. Since the freeze the top's storage has got
clock gates (Design Review of the Engine, finding F1), and the
collector's row-control assertion compares the row mode only while a
descriptor is held (finding F5). Release 1.1 added a reset
synchronizer to each strip of handshake pins, and release 1.2 cuts
every burst at a 4 KB boundary and mends the slot 7 hold of a command's
initial state. The tile's RTL and netlist are those signed off before.

## Status

Closed:
- The specification (`doc/spec.rst`, with the column count and the
  sizes derived in section 1), the interface specification
  (`doc/interface.rst`, with the least reset of two edges), the review
  table (`doc/design_review.rst`, findings R1 to D3 and F1 to F5) and
  the integration notes (`doc/integration.rst`).
- The reference model (`model/`, 72 unit tests) and the full RTL of both
  levels, 4 columns a tile, all eleven macros.
- The testbench, written from the specification, with ten runs that
  pass (`doc/verification.rst`), coverage and the mutant bars. The
  reset run resets at exactly the least length of two edges, idle, at
  five points of a chunk's passes and at three port events, and a
  one-edge reset fails it.
- Both levels from synthesis to GDS and views in one `make signoff`
  from an empty build folder, with SIGNOFF PASS at both and every own
  check passing (run release-1.0). The tile's DEF and netlists came out
  byte for byte as in its earlier sign-off runs, and the top's routed
  DEF as in run clean-signoff-4.
- The top's storage loads through 179 clock gates (finding F1): the
  top's own logic went from 78,187 to 52,794 cells and its power at the
  workload from 61.3 to 29.7 mW, with the same 19,331 registers.
- The port registers lie in strips beside their pins and the scan
  chains end beside their `scan_out` pins (finding F2): every port meets
  its setup budget without clock reconvergence credit in the flat run
  (+80.8 ps worst at SS), and the port-register skew fell from 42.8 to
  15.8 ps.
- The running sum's exponential keeps a margin in synthesis and repair
  (finding F3): +67.3 ps after the tree, and the top's routed setup went
  from +2.0 to +51.8 ps (run clean-signoff-4), and is +37.8 ps with the
  ECO's input hold margin (run release-1.0).
- The flat hold at FF: the timing ECO repairs input hold 25 ps beyond
  the budget, on the routed database alone, so every input meets its
  hold against the flat run's port reference, a tile register, with
  +5.3 ps at worst (run release-1.0; -13.4 ps before, in run
  clean-signoff-4). Repairing the same margin in the whole layout moved
  the placement and four outputs then missed setup without credit (run
  holdfix-1), so it was not taken.
- The hand-off package (`make handoff`, 29 files with a manifest of
  sums), the committed LEF and Liberty views of both levels in
  `views/`, which each sign-off compares with those it builds, and
  their check against the flat engine (`make check-views`: 23.7 ps at
  the ports and 103.2 ps at the tiles' pins, under margins of 40 and
  120 ps, run release-1.0).
- Release 1.0 (commit 834d529, run release-1.0; `doc/release.rst`):
  the whole sign-off, the hand-off package and the release
  bars at both levels (SIGNOFF PASS with `--release`, 29 and 31
  checks), from a clean clone with an empty build folder.
- Scan flush and four-state runs on both levels' final netlists, the
  floorplan check on both final layouts, and the five unit benches, all
  now in four states (`make unit-tests`; Verification of the Engine,
  section 4).

- Release 1.1 (commit 0ff5662, run release-1.1; `doc/release.rst`,
  section 1): the port reset ECO on release 1.0's routed database, its
  sign-off configuration with the frozen table, the 1.1 abstract with
  the notch free, GDS files without time stamps, and `make signoff`
  from an empty build folder with SIGNOFF PASS at both levels and every
  own check passing on the 1.1 layout. The seven handshake outputs now
  start at their strips' own synchronizers, with +229.0 ps at SS at
  worst (run release-1.1; `runs/eco-1.1.rst` gives before and after).

- Release 1.2's RTL: no AR or AW burst crosses a 4 KB boundary, as a
  burst that would is cut at the page end, and a command's initial
  state is read behind a command whose last group is one chunk. The
  protocol checker fails every burst across a 4 KB boundary, and the
  bench runs page_bounds and init_handover, which fail on the earlier
  RTL, pass. The engine is laid out anew from this RTL, with the port
  reset change in place.
- The SLVT share counts logic cells alone: 12.4% of the engine's
  118,875 in layout release-1.2c, 13.3% of release 1.1's 111,248 and
  5.2% of the tile's 50,189, under the specification's 25%.
- Release 1.2 (commit a0e04dc, run release-1.2-final;
  `doc/release.rst`, section 1): the engine laid out anew, with
  `rst_n` buffered beside its pin and output hold repaired 30 ps beyond
  the budgets in the timing ECO stage, `make signoff` from an empty
  build folder in a clean clone with SIGNOFF PASS at both levels and
  every own check passing (runs signoff-1.2c and release-1.2-final, with
  the same final files), the hand-off package and the release bars.
- Every pass-two load is checked for its read pacing, four beats of x
  to each beat of C with neither stream ahead by more than one of its
  whole bursts (Verification of the Engine, section 1).

Open (`signoff/pending`): nothing.

Weaknesses, listed and not mended:
- The exponential of the running sum has +19.4 ps of setup after the
  tree in release 1.2's layout (run release-1.2), under the 50 ps that
  its synthesis and repair margins aim at (+67.3 ps in release 1.0).
  The routed engine meets setup by +31.6 ps (run release-1.2-final).
- The engine's bench runs take 56 s in all in the sign-off, over the
  40 s beyond which it notes that gatesim and mutants run slowly (run
  release-1.2-final).
- The engine bench cannot hold an initial state back during an earlier
  command's eight-chunk scan, because the loader takes the next command
  after that scan has ended; only the state-side unit bench checks that
  hold (`+fault=7` and the slot 7 check).
- The handshake gating on the inputs' side (a transfer counts only as
  the pin shows it, from release 1.1) costs the ready and valid inputs
  slack. In release 1.1 the worst port figure without reconvergence
  credit fell from +80.8 to +45.9 ps, at `m_axis_cpl_tready` (run
  release-1.1; `runs/eco-1.1.rst`, section 3). In release 1.2 the worst
  is +60.4 ps, at the B channel (run release-1.2-final).
- The bench checks only "not before edge 3" for `arvalid`, `awvalid`,
  `wvalid` and `cpl_tvalid` after reset, as an idle engine raises them
  much later, and the first cycle in which `rready` or `bready` is 1
  after a reset never carries a transfer, as the memory model is reset
  with `rst_n` (`runs/eco-1.1.rst`, section 5).
- The engine's GDS keeps the square die-area box on layer 235/0, which
  the hand-off's notch check exempts; the LEF gives the L by its
  obstructions, as ASAP7's technology LEF has no OVERLAP layer
  (Integration of the Engine, section 1).
- The synchronizer wrapper builds two stages when given fewer than two,
  without a warning; every instance in the design gives two or three.
- Release 1.0's GDS sums in `runs/release-1.0.sha256` carry that run's
  time stamps and cannot be rebuilt; its other files can.
- Against the flat run's reference, a tile register, the inputs meet
  their hold at FF by 16.1 ps at worst (`scan_in[13]`) and the outputs
  by 2.3 ps (`m_axi_wstrb[44]`), on the timing ECO's repair beyond the
  budgets (run release-1.2-final).
- The flat timing leaves the nets that reach a tile pin without their
  wires (447 drivers in part), so at the tiles' pins it differs from
  the views by up to 112.3 ps, under the check's margin of 120 ps (run
  release-1.2-final; 103.2 ps in run release-1.0).
- At the outputs the engine's Liberty view gives up to 9.4 ps more
  setup slack than the flat engine at SS (`m_axi_wdata[271]`), so its
  output setup is the more optimistic by that much; its hold there, and
  both checks at the inputs, are the less optimistic (run
  release-1.2-final; Integration of the Engine, section 7.3).
- The hand-off manifest names the run's commit as "-", as it looks the
  run up in `runs/runs.csv`, which gets the run's row only after the
  run; the manifest's first line gives the commit that built it.
- Synthesis and setup repair keep no margin of their own beyond the one
  now given to the running sum's exponential, so the top's other
  arithmetic leaves placement near the clock. In a second placement the
  scan lane's multiplier was the worst path, at -28.1 ps after the tree
  (run exp-stage-1).
- The DRC runs on the windows that the command draws: 36 of the tile's
  144 and 628 of the top's 3,136 a run. Further draws (`make
  drc-draws-ssm_tile`, `make drc-draws-ssm_engine`) found no violation
  on the earlier layouts: the tile's seeds 2 to 4 and the top's seed 2
  (run drc-draws-1). Together with the whole run's draw they cover 105
  of the tile's 144 windows; on the top the window count fails, as its
  window files hold shapes too far apart to place, so its cover is
  known only to be at most 1,256 of 3,136. The rest of each die has not
  been checked, and no further draw ran on the top's present layout.
- The IR drop of the top, 1.45%, is static, from ideal supplies on the
  M9 pins and estimated SRAM power, and 0.05 points under its limit.
- The equivalence check of the top's whole netlist with the RTL gives
  no answer in the equivalence program (runs top-gating-1 and
  exp-stage-1), so the top was proved unit by unit there; the
  sign-off's own equivalence and RTL checks pass on the whole top, the
  latter with 206 of 63,982 compare points resting on 20,000 random
  cycles.
- The engine's four-state run of the RTL ends in an error, because the
  tiles' operand and decay assertions fail at the first clock edge,
  before the tiles' reset has arrived (Verification of the Engine,
  section 4).
- At the least reset of two edges the RTL's `feed_depth`, `row_controls`
  and load assertions fail in the team's simulator, always at the edge
  that releases the synchronized reset, since that simulator evaluates
  them there and they look back across the reset. Verilator, which the
  sign-off command runs, holds them off at that edge, and at three edges
  they pass in both. The engine's state after two edges is clear in both
  (Verification of the Engine, section 1).
- A second draw of the tile caught 24 of 30 before the bench run
  decay_edges and 27 of 30 after it, and one of the engine 29 of 30
  (run mutants-seed2-3, with the clock gates); their survivors are
  listed with the reason no output shows them (Verification of the
  Engine, section 2).
- The reasons given for some of the engine's mutant survivors rest on
  the RTL and on margins measured in the bench runs with a probe build,
  not on a proof, and for survivor 31 of the present draw one step of
  the reasoning is not traced (Verification of the Engine, section 2).
- ssm_fp32_mul, ssm_fp32_mul4 and ssm_mul_bf16 repeat their rounding
  code.

## Building and testing

The project needs the synthesis, place-and-route, simulation and
equivalence programs listed in `tools/README.rst` (which also says which
one runs each step), the OpenROAD flow scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Verilator, Yosys, KLayout, Python 3 with numpy
and pytest, and the `signoff` command. The `signoff` command is the
project's sign-off, and only SIGNOFF PASS is signed off.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's tests, the five unit benches (about four seconds),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow
through global placement with its checks, the equivalence of that
netlist with the RTL, `signoff run --early` at both levels and the
floorplan check. It passed in 22 minutes in a clean clone with an empty
HOME (commit 0898d6d), of which the mutants check took about 10, and CI
passed it in 18 minutes (1,087 s) at commit 75b2321, with the unit
benches. `.ci/run` passed again with an empty HOME in a clean clone at
commit b55db9b, in 17 minutes, and at commit 9a7b237, with the clock
gates, the port strips and the reset bench, in 27 minutes while a
layout build shared the machine's cores. At commit bf7f354 it passed
alone in 23.5 minutes, above the aim of 20: the engine's mutants check
took 774 s, as every mutant runs the longer reset run. Since commit
e156a38 `.ci/run` runs the test targets four at a time (`make -j 4`),
and it passed in 16.8 minutes in a clean clone with an empty HOME,
while a layout build shared the machine's cores, and in 13.8 minutes
alone at commit 979ad92. At commit a0e04dc it passed in 18.5 minutes
in a clean clone with an empty HOME, beside a layout build, and at
commit 3769d78 in 20.5 minutes, beside the engine's release run.

`make synth-units` synthesizes each unit of the top alone, as its own
top, for its cell count. `make views-ssm_tile` builds the tile to GDS
and its views. `make signoff`
builds the tile to GDS and runs its whole sign-off, then builds the
engine to its final database and views, runs its sign-off and then the
project's own checks (`make own-checks`). The engine's layout ends with
the timing ECO stage on the routed database (`make eco-ssm_engine`),
which buffers `rst_n`, repairs timing with input and output hold margins
and takes the notch's keep-outs off. Release 1.1's port reset ECO (the
patches in `eco/`, `flow/scripts/ssm_engine_port_reset_eco.tcl`,
`signoff/ssm_engine_eco.toml` and `designs/ssm_engine_eco.json`) is no
longer part of the build, as the RTL carries its change; it runs at
commit 17b001c, with `make synth-ssm_engine_eco eco-port-reset
final-ssm_engine_eco`. The own checks are the floorplan, threshold share and
channels of both final layouts, scan flush, four-state runs, and flat
timing with the loop report of all 128 lanes and the judged report of
the seven handshake outputs' paths. `make signoff
SIGNOFF_ARGS=--record` records both levels' figures after a change that
moves them. `make drc-draws-ssm_tile` (or `-ssm_engine`), after that level's whole
sign-off, runs the DRC check on further draws of windows (`DRC_SEEDS`,
2 to 4 by default) and counts the windows that all draws cover; the
count works on the tile and fails on the top (run drc-draws-1). On 15 cores, from an empty build folder, the tile's build
took 4 minutes, its sign-off 28, the top's build 14 and its sign-off
116 minutes, 163 in all (run clean-signoff-2; 167 in run
clean-signoff-3, 132 in run clean-signoff-4, 159 in run release-1.0,
beside other work, 193 in run release-1.1 with the ECO, where the
1.1 engine's sign-off took 124 minutes, 131 in run signoff-1.2c and 166
in run release-1.2-final, beside a CI run for its first 18 minutes), most of it the DRC of 628
windows and the constraint audit, which searches from
each of the top's 1,325 port bits (the top's configuration gives its
tools five times the command's time-outs for it). A level's sign-off
reads the files for the whole of its run, so nothing in the tree should
be edited meanwhile. `build/` holds every result and is not committed.

The LEF and Liberty views of both levels are committed in `views/`,
copied by `make commit-views`, and each level's sign-off compares them
with the views just built. `make check-views` times both levels' views
against the flat engine by port group (about 2 minutes), and `make
handoff` packs the signed-off build for the chip into `build/handoff`
with a manifest of sums (Integration of the Engine, section 7). Neither
runs a layout stage. The hand-off checks the final files against the
run's record of sums, `runs/RUN.sha256` (`HANDOFF_RUN`, release-1.2-final by
default), which `make run-sums` writes after `make signoff` and which is
committed with the run; without it the hand-off stops and says so. `make release` then runs `signoff run --release` at both
levels, each into its own folder under `build/release`; a release is
`make signoff`, `make run-sums`, `make handoff` and `make release` in a
clean clone, one after the other (runs release-1.0, release-1.1 and
release-1.2-final).
