<!-- ------------------------------------------------------------------------------
README.md    Rankweil-SDM soft demapper hard macro
------------------------------------------------------------------------------- -->

# Rankweil-SDM

Rankweil-SDM is the four-dimensional soft demapper of a coherent optical DSP,
built as one hard macro on ASAP7 for a compute clock of 1.125 GHz. Each cycle
it takes four 4D symbols of four 8-bit coordinates, decides the nearest D4
lattice point of each, folds it onto the nearest member of a 256-point
constellation, and returns eight 6-bit LLRs per symbol, 22 cycles later. The
block holds a top level (input and output pipeline, four lanes with slicer,
out-of-range fold and eight table SRAMs, AXI4-Lite registers, clock divider)
and one hardened tile, placed eight times, that forms the candidate metrics
and the per-bit minima of one symbol every two cycles.

![sdm_top routed](runs/sdm_top_routed.png)

The picture shows the routed top level of run rebuild-5: the eight tiles, the
eight table SRAMs in the band between the tile rows, and the top's cells. The
routed tile is in [runs/sdm_tile_routed.png](runs/sdm_tile_routed.png).

## Status

The tile passes sign-off; the top, on its specified outline, does not yet.

- **Tile:** rebuild-4's tile gives **SIGNOFF PASS** (28 checks) against the
  current limits, its die-area goal included, and `signoff run
  signoff/sdm_tile.toml --release` passes too (run rebuild-5,
  [runs/rebuild_5.rst](runs/rebuild_5.rst)).
- **Top:** run rebuild-5 built the top on the outline that the specification
  derives, 336.96 x 280.80 um (94,618 um2, goal 91,000 to 96,000 um2), with
  the ECO scripts of `a0ed1a4` and a third round at `afa8585`. Its sign-off
  fails on three items, each listed in signoff/pending:
  hold at FF (-0.60 ps, one endpoint), the port registers of clk at SS
  (47.1 ps against the command's 44.45 ps and the specification's 30 ps), and
  the gate-level simulation of the final netlist from one of the three random
  starts (a null handle in the testbench's AXI check, not yet traced).
  Setup (+61.8 ps), electrical (worst slew 271 ps), drop (1.84% VDD),
  routing, DRC, LVS, power (80.8 mW) and the die-area goal pass (26 of 29
  checks, `signoff run signoff/sdm_top.toml --record`).
- **Project checks on that database:** flat clock insertion 580.1 ps and skew
  80.7 ps pass, as do the loop in all eight tiles (+194.28 ps), SLVT share
  (12.05%), scan shift through every chain, four-state reset, the mode-change
  check, the workload on the final netlist and the floorplan check. Flat
  timing fails on the same hold paths as sign-off (-2.34 ps at SS, -0.60 ps
  at FF).

The port registers are the open cause. On each full route of an ECO round
the leaves of the tree move by 10 to 20 ps from the estimate on which the
alignment chose its changes, so that three attempts (the tree step's
alignment in rebuild-4, 34.0 ps; alignment on the sign-off parasitics with
resizes and moved leaves, 47.8 ps; the same with the scan chain ends and a
guard on the clock envelope, 47.1 ps) did not hold after the route. [runs/rebuild_5.rst](runs/rebuild_5.rst)
gives the figures.

The flow at `8e5000b` and later also orders the scan chains by clock branch
after the tree, with lockup latches, and rebuilds the tile's scan enable tree
by location. On this run's placement that cut the top's hold buffers at the
global route from 6,391 to 4,139, and the tile so built passed sign-off with
+29.7 ps of setup (rebuild-4's tile: +3.3 ps). The top has not yet been routed
with it. The next step is one `make signoff` from an empty build at the
current commit, with the clock nets of the last ECO round kept as routed.
The RTL is frozen at commit `457901c` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

The targets of the specification against the measured results are given in
the next table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with OCV | 889 ps | tile +3.3 ps; top +61.8 ps | tile and top sign-off (rebuild-5, afa8585) |
| Hold at FF | met | tile +8.7 ps; top **-0.60 ps**, one endpoint | tile and top sign-off (rebuild-5, afa8585) |
| Running-minimum loop, flat, all 8 tiles | one cycle | +194.28 ps setup SS in each tile | flat timing (rebuild-5, afa8585) |
| Throughput | 8N/24 symbols a cycle | 4,000 symbols per kcycle at N = 12, RTL and final netlist | bench; make check-workload (rebuild-5) |
| Latency | at most 24 cycles, constant | 22 cycles, minimum equal to maximum, RTL and final netlist | bench; make check-workload (rebuild-5) |
| Candidates per cycle | 8 to 12 | 12 | runs/sizing.rst |
| Clock insertion, flat | at most 595 ps (714 through the divider) | 580.1 ps clk, 545.2 ps axi_clk at SS | flat clock (rebuild-5, afa8585) |
| Clock skew, flat | at most 100 ps | 80.7 ps at SS, 77.1 ps at FF | flat clock (rebuild-5, afa8585) |
| Port registers from their clock's mean | 30 ps | **missed**: 47.1 ps clk at SS (sign-off limit 44.45 ps, fails) | top sign-off clocks (rebuild-5, afa8585) |
| SLVT share | at most 25% of cells | 12.05% of 161,799 cells | SLVT check (rebuild-5) |
| Power, workload | none | 80.8 mW for the block at the typical corner (estimate, typical-only SRAM views) | top sign-off power (rebuild-5, afa8585) |
| Static IR drop | 1% tile, 2% top | tile 0.076%; top 1.84% VDD, 1.75% VSS (estimates, typical-only SRAM power) | sign-off ir (rebuild-5, afa8585) |
| Tile outline | square, 58% starting utilization | 58.32 um, 58.03% at the floorplan | tile-1 |
| Die outline | about 1.2:1, 52% of the core counting tiles and SRAMs at their outlines | 336.96 x 280.80 um (1.200:1, 94,618 um2), 52.02% at the floorplan | check_floorplan, sign-off goals (rebuild-5) |
| Channels between tiles | at most 12 um | 11.952 um | rebuild-5 |
| Routing layers | tile M1-M6, top M1-M7, power M8-M9 | both pass the sign-off routing check | sign-off routing (rebuild-5) |
| Full scan | every register but divider toggle and synchronizer first stages | 15,747 scan flops on 40 chains, flushed | scan shift (rebuild-5) |
| Cells | about 188,000 (estimate) | 161,799 in the block (8 x 15,252 + 39,783) | SLVT check (rebuild-5) |

## Use

The tools the project needs are the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Python 3 and GNU make. The test command, which
`.ci/run` calls, is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench,coverage` on the tile, the tile's
flow through global placement with the floorplan and placement gates, and the
early sign-off of both levels. The flow stages are make targets per level
(`tile-synth` to `tile-final` and `tile-abstract`, `top-synth` to `top-final`,
`top-eco` and `top-eco2`), with outputs under `build/`. `make signoff` builds both levels
from a clean checkout to GDS, signs them off and runs the project's own
checks; the own checks run even when the top's sign-off fails, and the
target then fails with that status. `make views` writes the hand-off views
of both levels.

Stages are redone when their inputs' content changes, not their dates: each
top-level `make` first gives every committed file back the date at which its
content was first seen (scripts/restamp.py, table in
`build/stamps/content.tsv`), so a checkout laid anew beside a kept `build/`
reruns nothing whose inputs are unchanged. A new `build/` starts the table.
The tile's stages list their inputs in make; each top stage has a stamp under
`build/sdm_top/stamps/` that depends on its hook scripts and its sections of
`flow/sdm_top/config.mk`, and a newer input removes that stage's results, so
that the flow redoes it and every later stage. The build scripts themselves
have no tests, as the requirements leave them out of scope.

## Contents

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, its tests and the vector generator |
| tests/cases/ | generated tables and vectors (model/generate.py) |
| constraints/ | SDC of each level in the func and shift modes |
| flow/ | flow settings and Tcl hooks of each level |
| scripts/ | CI steps, floorplan and placement gates |
| signoff/ | sign-off configurations, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | runs table, run records, pictures, recorded figures |
