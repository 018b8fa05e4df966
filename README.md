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

The picture shows the routed top level of release 1.4, drawn from the GDS of
run release-6 with the script of `make top-picture`: the eight tiles, the eight table SRAMs in
the band between the tile rows, and the top's cells. The routed tile, drawn
from the GDS of run release-1, which every later release reproduced, is in
[runs/sdm_tile_routed.png](runs/sdm_tile_routed.png).

## Status

Release 1.4 is the block as built by one `make signoff NUM_CORES=8` from an
empty `build/` at `4b71fcf` (run release-6), and the tag `release-1.4` marks
the commit that records it; the commits between change documents and
records only ([runs/release_1_4.rst](runs/release_1_4.rst)). It is the first
release whose power and static IR drop are signed off over the sustained
symbol stream, the bench's throughput window of 1,998 cycles, and the first
built with the top grid of specification section 9.2 (via stacks on the rails
beside the tiles, M8 and M9 straps of 1.5 um at 5 um). Release 1.3 took power
and drop over the whole workload run, most of which is the table load with
every tile idle; over the stream its layout drew 166.2 mW and its VSS drop
was 2.61%, over the 2% share (run stream-1,
[runs/power_stream.rst](runs/power_stream.rst)).

- **Tile:** **SIGNOFF PASS** (27 checks), its die-area goal included, and
  `signoff run signoff/sdm_tile.toml --release` gives **SIGNOFF PASS** (28
  checks, the recorded figures included) on the run's databases. Over the
  stream the tile draws 7.99 mW, with 0.234% drop on VDD and 0.199% on VSS.
- **Top:** **SIGNOFF PASS** (29 checks) on the specified outline of
  336.96 x 280.80 um, with setup +29.9 ps and hold +13.2 ps. The port
  registers of clk stand within 24.3 ps of their mean at SS. Over the stream
  the block draws 166.8 mW at the typical corner, and the top's static IR
  drop is 1.64% on VDD and 1.80% on VSS. DRC, LVS, gate-level simulation and
  the die-area goal pass.
  `signoff run signoff/sdm_top.toml --release` gives **SIGNOFF PASS** (30
  checks, the recorded figures included) on the same databases.
- **Project checks:** all pass. They cover flat timing across tile and top
  with the loop in all eight tiles, flat clock insertion and skew, SLVT share,
  scan shift through all 40 chains, four-state reset, the mode change during
  a compute reset, the workload on RTL and on the final netlist, the
  floorplan with its rail taps and bump sources, and the margin table.
- **Hand-off views:** `make views` wrote every view of both levels in run
  release-6, and `make check-views` and `make check-tile-views` printed
  `VIEWS PASS 3 corners`. The view fault test was not run on this build.
- `signoff/pending` is empty.

The flow is repeatable: release-3 reproduced every sign-off figure of
releases 1.0 and 1.1 (runs release-1 and release-2), with the same routing
guides and final netlists, after the comments of every flow script and
constraint file had been restyled, and releases 4 and 5 reproduced release-3
in turn.

The port registers were the last open cause of closure. The second ECO stage
used to choose its clock changes on a mix of extracted and estimated
parasitics, and its predictions missed the routed result by up to 40.6 ps.
On one corrected estimate the same changes are predicted within 4.1 ps
([runs/port_model.rst](runs/port_model.rst)). In release 1.4 the worst port
register of clk stands 24.3 ps from the mean at SS after the route. Ordering the scan chains by clock
branch after the tree, with lockup latches, cut the top's hold buffers from
8,156 (rebuild-5) to 4,272 (release-1) and the shift-path ones from 5,129 to
1,177. The RTL is frozen at commit `457901c`
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).

These items are open:

- The top's VSS drop over the stream, 1.80%, is within its 2% share but
  0.10% over the aim of 1.7% that the specification (section 9.4) sets,
  because the SRAM currents rest on typical-only views. The peaks of both
  rails lie in lane 0's column of rows between its two SRAMs. The M5 straps
  that halved the lower grid's drop in run grid-1 moved the placement and
  the clock tree, and were left out.
- Setup slack at the top fell from +58.5 ps (release 1.3) to +29.9 ps, on a
  path from the register slave into lane 0's index SRAM address; the routed
  result differs from release 1.3's, and at which stage the builds part was
  not traced.
- The corrected estimate of the port alignment underestimates the resize of
  a buffer high in the clock tree by a factor of about 2.7 (runs/port_model.rst,
  section 5). The error lay on the safe side, and the stage was not changed.
- The top's flow and sign-off read the tile's abstract views, whose check
  arcs carry no on-chip variation and whose clock-to-output delay has one
  table. A 50 ps setup margin on tile inputs and the flat timing check cover
  it inside the block. The block's views of release 1.2 were written through
  the same abstract, so at the 64 ports wired to tile pins (`scan_in[0]` to
  `scan_in[31]`, `scan_out[0]` to `scan_out[31]`) they read up to 27.3 ps
  more setup slack and 14.8 ps more hold slack at SS than flat timing
  (integration notes, section 9.1). The views of release 1.3 are written
  through the tile's hand-off views and agree with flat timing there.
- Timed in OpenSTA with the kit's Liberty as shipped, the shift mode leaves
  every register behind a clock gate without a clock edge, because the
  gate's test enable is held. The sign-off timer is not affected, and the
  integration notes (section 8) say how an integrating level avoids it.
- The SRAM views are typical only, so power and IR drop are estimates.

The targets of the specification against the measured results are given in
the next table. Every figure is from run release-6 at commit `4b71fcf`
unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Compute clock, setup at SS with OCV | 889 ps | tile +29.7 ps; top +29.9 ps | tile and top sign-off |
| Hold at FF | met | tile +9.0 ps; top +13.2 ps | tile and top sign-off |
| Running-minimum loop, flat, all 8 tiles | one cycle | +194.56 ps setup at SS and at least +13.20 ps hold at FF in each tile | make check-flat-timing |
| Throughput | 8N/24 symbols a cycle | 4,000 symbols per kcycle at N = 12, RTL and final netlist | sign-off bench; make check-workload |
| Latency | at most 24 cycles, constant | 22 cycles, minimum equal to maximum, RTL and final netlist | sign-off bench; make check-workload |
| Candidates per cycle | 8 to 12 | 12 | sign-off goals |
| Clock insertion, flat | at most 595 ps (714 through the divider) | 553.4 ps clk, 553.7 ps axi_clk at SS | make check-flat-clock |
| Clock skew, flat | at most 100 ps | 75.2 ps at SS, 65.5 ps at FF | make check-flat-clock |
| Port registers from their clock's mean | 30 ps | clk 24.3 ps SS, 18.6 ps TT, 17.8 ps FF; axi_clk 17.5 ps SS | top sign-off clocks |
| SLVT share | at most 25% of cells | 12.28% of 158,568 cells | make check-slvt |
| Power, sustained stream | none | tile 7.99 mW; block 166.8 mW at the typical corner: tiles 63.9, SRAMs 65.9, top cells 37.0 (estimate, typical-only SRAM views) | tile and top sign-off power |
| Static IR drop, sustained stream | 1% tile, 2% top | tile 0.234% VDD, 0.199% VSS; top 1.64% VDD, 1.80% VSS (estimates, typical-only SRAM power; release 1.3's layout read 2.61% on VSS, run stream-1) | tile and top sign-off ir |
| Tile outline | square, 58% starting utilization | 58.32 um, 58.03% at the floorplan | tile-1 |
| Die outline | about 1.2:1, 52% of the core counting tiles and SRAMs at their outlines | 336.96 x 280.80 um (1.200:1, 94,618 um2), 52.02% at the floorplan | check_floorplan, sign-off goals |
| Channels between tiles | at most 12 um | 11.952 um | make check-floorplan-top |
| Routing layers | tile M1-M6, top M1-M7, power M8-M9 | both pass the sign-off routing check | sign-off routing |
| Full scan | every register but divider toggle and synchronizer first stages | 15,747 scan flops on 40 chains (tile chains of 334 or 331, top chains of 636 or 631), shifted through at the slow corner | make check-scan-top |
| Cells | about 188,000 (estimate) | 158,568 in the block | make check-slvt |

## Use

The tools the project needs are the machine's sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Python 3 and GNU make. The test command, which
`.ci/run` calls, is:

    make ci

It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants`
on the top and `--only lock,design,bench,coverage` on the tile, the tile's
flow through global placement with the floorplan and placement gates and
their fault tests (`check-faults`), the top's synthesis on a port-only tile
model, and the early sign-off of both levels. The flow stages are make targets per level
(`tile-synth` to `tile-final` and `tile-abstract`, `top-synth` to `top-final`,
`top-eco` and `top-eco2`), with outputs under `build/`. `make signoff` builds both levels
from a clean checkout to GDS, signs them off and runs the project's own
checks, writes the hand-off views of both levels and runs `make
check-views` (the block) and `make check-tile-views` (the tile). The own
checks run even when the top's sign-off fails, and the target then fails
with that status. A failing tile sign-off stops `make signoff` before the
top. Each sign-off run of `make signoff` records its figures in
`runs/signoff.csv` (`SIGNOFF_FLAGS=` leaves the file alone). `make views`
writes the hand-off views alone. An integrating level reads each corner's
late view (`sdm_top_slow.lib`) with `read_liberty -max` and its early view
(`sdm_top_slow_early.lib`) with `read_liberty -min` (integration notes,
section 9).

Stages are redone when their inputs' content changes, not their dates: each
top-level `make` first gives every committed file back the date at which its
content was first seen (scripts/restamp.py, table in
`build/stamps/content.tsv`), so a checkout laid anew beside a kept `build/`
reruns nothing whose inputs are unchanged, as release 1.1's second run
showed. Content that the table has not seen is dated when it is first seen,
so that a checkout made before the build's latest results still redoes what
its changed files feed. A new `build/` starts the table. If restamp.py
fails, make warns and the files keep their checkout dates, so stages may run
again.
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
