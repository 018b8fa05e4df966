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

Both levels pass sign-off. In run rebuild-4 ([runs/rebuild_4.rst](runs/rebuild_4.rst))
`make signoff NUM_CORES=8`, at commit `c3bbeb8` with the ECO changes of
`ef12556` and `e32d77c`, gave **SIGNOFF PASS** for the tile (27 checks) and,
in the recorded run `signoff run signoff/sdm_top.toml --record`,
**SIGNOFF PASS** for the top, again with the committed pending file at
`9795f3e` (30 checks). Every project check passed on the same
database: flat timing across tile and top (loop in all eight tiles), flat
clock insertion and skew, SLVT share, scan shift through every chain and the
four-state reset simulation. runs/signoff.csv holds the top's figures of
that run, and `make views` wrote the hand-off views of both levels from it.
The routed top is drawn in [runs/sdm_top_routed.png](runs/sdm_top_routed.png)
(`make top-picture`).

The run was not made from an empty build. The tile and the top's synthesis
and floorplan came from the build of rebuild-3 and, before it, of rebuild-2,
a clean checkout at `09d49e1`; their inputs are the same in content, and the
placement stamp redid placement and every later stage of the top.

One target of the specification is missed. The port registers of clk stand
34.0 ps from their mean at the slow corner, against 30 ps in the
specification; the sign-off command holds them to 5% of the period
(44.45 ps) and passes them. At the tree step's estimate they stood within
18.3 ps, and routing made the east branches of the output registers 28 ps
faster against the west branches of the input registers. signoff/pending
lists the item. The RTL is frozen at commit `457901c`
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

Next: a correction of the east clock branches, or a clock repair in the
second ECO stage on the command's parasitics, to bring the port registers
within 30 ps.

The targets of the specification against the measured results are given in
the next table.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with OCV | 889 ps | tile +3.3 ps; top +20.6 ps | tile and top sign-off (rebuild-4) |
| Hold at FF | met | tile +8.7 ps; top +4.80 ps | tile and top sign-off (rebuild-4) |
| Running-minimum loop, flat, all 8 tiles | one cycle | +194.28 ps setup SS, +13.71 ps hold FF in each tile | flat timing (rebuild-4) |
| Throughput | 8N/24 symbols a cycle | 4,000 symbols per kcycle at N = 12 | bench, +test=workload |
| Latency | at most 24 cycles, constant | 22 cycles, minimum equal to maximum in every run | bench, all runs |
| Candidates per cycle | 8 to 12 | 12 | runs/sizing.rst |
| Clock insertion, flat | at most 595 ps (714 through the divider) | 575.5 ps clk, 554.4 ps axi_clk at SS | flat clock (rebuild-4) |
| Clock skew, flat | at most 100 ps | 76.2 ps at SS, 72.7 ps at FF (tile alone 19.1 ps) | flat clock (rebuild-4) |
| Port registers from their clock's mean | 30 ps | **missed**: 34.0 ps clk (sign-off limit 44.45 ps passes), 10.4 ps axi_clk at SS | top sign-off clocks (rebuild-4) |
| SLVT share | at most 25% of cells | 12.26% of 158,848 cells | SLVT check (rebuild-4) |
| Power, workload | none | 80.4 mW for the block at the typical corner (estimate, typical-only SRAM views) | top sign-off power (rebuild-4) |
| Static IR drop | 1% tile, 2% top | tile 0.076%; top 1.33% VDD, 1.59% VSS (estimates, typical-only SRAM power) | sign-off ir (rebuild-4) |
| Tile outline | square, 58% starting utilization | 58.32 um, 58.03% at the floorplan | tile-1 |
| Die outline | about 1.2:1, 52% counting tiles and SRAMs | 356.40 x 298.08 um (1.196:1), 52.07% at the floorplan, 52.87% routed | top-B, check_floorplan, runs/rtl_freeze.rst |
| Channels between tiles | at most 12 um | 11.952 um | top-B |
| Routing layers | tile M1-M6, top M1-M7, power M8-M9 | both pass the sign-off routing check | sign-off routing |
| Full scan | every register but divider toggle and synchronizer first stages | 15,747 scan flops on 40 chains, flushed | scan shift (rebuild-4) |
| Cells | about 188,000 (estimate) | 158,848 in the block (8 x 15,252 + 36,832) | SLVT check (rebuild-4) |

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
