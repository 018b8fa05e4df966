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

![sdm_top after placement](runs/sdm_top_placed.png)

The picture shows the top level after placement (run top-B): the eight tiles
in blue, the eight table SRAMs in orange, and the top's cells in green. The
routed top is in [runs/sdm_top_routed.png](runs/sdm_top_routed.png) and the
routed tile in [runs/sdm_tile_routed.png](runs/sdm_tile_routed.png).

## Status

The block is **not signed off**. The tile is signed off. The top is routed
and has two results, both short of a pass:

- **Result of record** (best figures, used in the table below): the
  clean-checkout rebuild of `make signoff` at commit `d1eaeb3` with the ECO
  fixes of `bf2907b` and `10f11c5` ([runs/rebuild.rst](runs/rebuild.rst)),
  followed in the same clone by the second ECO stage's first round at
  `01b5a4d`, with sign-off and own checks at `c08351a`
  ([runs/eco2.rst](runs/eco2.rst)). `signoff run --record` gave **SIGNOFF
  OPEN**: 28 checks pass, slack among them (setup +26.6 ps, hold +4.36 ps);
  open only `electrical`, 6 pins over the 320 ps slew limit at SS (worst
  332.1 ps). Every own check passed on it. runs/signoff.csv holds its figures.
- **Latest `make signoff`** (run rebuild-3, [runs/rebuild_3.rst](runs/rebuild_3.rst)):
  the clock tree's tap split (`50345b8`) and the second ECO stage's buffers
  at slow tile inputs and scan hold margin (`eec0388`), with the tile and
  the top up to placement reused from run rebuild-2 (a clean checkout at
  `09d49e1` with the same inputs). The tile is **SIGNOFF PASS**. The top
  gave **SIGNOFF FAIL**: 26 checks pass (hold +4.25 ps; routing, DRC, LVS,
  IR 1.66% / 1.62%, power 80.32 mW); `slack` fails on two north-tile scan
  paths (setup -22.26 ps into u_tile2/scan_in[3], output setup -17.93 ps
  from u_tile0/scan_out[1]); `clocks` is open (port registers of clk
  45.6 ps from the mean at SS against 44.45 ps, 6 of 339, behind one
  clock-net repair buffer whose long net routed 36 ps slower than estimated); `electrical` is
  open (3 pins, worst 352.8 ps). The tree's fix holds: flat clock passes
  (insertion 553.4 ps, skew 84.4 ps at SS) and no clock pin is over the
  slew limit. Flat timing fails on setup only (-38.31 ps, the same scan
  path); SLVT share, scan shift and four-state reset pass.
  signoff/pending lists these items. The run before it, rebuild-2, is in
  [runs/rebuild_2.rst](runs/rebuild_2.rst).
- **Cause and fix**: the north tiles' scan ports sat on the south edge,
  about 240 um of wire across the band from their pins. Commit `c3bbeb8`
  puts each tile's scan ports on the edge beside its own row. From
  rebuild-3's floorplan it raised the worst tile scan input's setup slack
  on the view at global route from 13.8 to 152.5 ps, and the flow's setup
  there from +2.56 to +9.40 ps. It has been judged at global route only,
  not routed or signed off, and no run of it to GDS is recorded yet.
- The RTL is frozen at commit `457901c`
  ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Hand-off views of both
  levels are built by `make views`; those in use were written from the
  result of record.

Next: `make signoff` at `c3bbeb8` or later, then, if it improves on the
result of record, `signoff run --record` and the views from it.

The targets of the specification against the measured results are given in
the next table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with OCV | 889 ps | tile +3.3 ps; top +26.6 ps | tile and top sign-off (rebuild, ECO stage 2) |
| Hold at FF | met | tile +8.7 ps; top +4.36 ps | tile and top sign-off (rebuild, ECO stage 2) |
| Running-minimum loop, flat, all 8 tiles | one cycle | +194.28 ps setup SS, +13.71 ps hold FF in each tile | runs/eco2.rst |
| Throughput | 8N/24 symbols a cycle | 4,000 symbols per kcycle at N = 12 | bench, +test=workload |
| Latency | at most 24 cycles, constant | 22 cycles, minimum equal to maximum in every run | bench, all runs |
| Candidates per cycle | 8 to 12 | 12 | runs/sizing.rst |
| Clock insertion, flat | at most 595 ps (714 through the divider) | 560.1 ps clk, 555.3 ps axi_clk at SS | runs/eco2.rst |
| Clock skew, flat | at most 100 ps | 62.6 ps at SS, 53.7 ps at FF (tile alone 19.1 ps) | runs/eco2.rst |
| Port registers from their clock's mean | 30 ps | 27.9 ps clk, 19.7 ps axi_clk at SS | top sign-off clocks |
| SLVT share | at most 25% of cells | 12.37% of 158,143 cells | runs/eco2.rst |
| Power, workload | none | 80.3 mW for the block at the typical corner (estimate, typical-only SRAM views) | top sign-off power |
| Static IR drop | 1% tile, 2% top | tile 0.076%; top 1.57% VDD, 1.67% VSS (estimates, typical-only SRAM power) | sign-off ir |
| Tile outline | square, 58% starting utilization | 58.32 um, 58.03% at the floorplan | tile-1 |
| Die outline | about 1.2:1, 52% counting tiles and SRAMs | 356.40 x 298.08 um (1.196:1), 52.07% at the floorplan, 52.87% routed | top-B, check_floorplan, runs/rtl_freeze.rst |
| Channels between tiles | at most 12 um | 11.952 um | top-B |
| Routing layers | tile M1-M6, top M1-M7, power M8-M9 | both pass the sign-off routing check | sign-off routing |
| Full scan | every register but divider toggle and synchronizer first stages | 15,747 scan flops on 40 chains, flushed | runs/flat.rst |
| Cells | about 188,000 (estimate) | 158,143 in the block (8 x 15,252 + 36,127) | runs/eco2.rst |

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
that the flow redoes it and every later stage (tests/stage_stamp_test.sh, in
CI).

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
