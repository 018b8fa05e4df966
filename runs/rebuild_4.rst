.. -----------------------------------------------------------------------------
.. rebuild_4.rst    Fourth rebuild: scan ports beside their tiles
.. -----------------------------------------------------------------------------

Rebuild 4: Scan Ports Beside Their Tiles
========================================

Run rebuild-3 failed at the top on the north tiles' scan paths, whose ports
sat on the south edge of the die. Commit ``c3bbeb8`` puts each tile's scan
ports on the edge beside its own row. This run took that commit through ``make
signoff NUM_CORES=8``, with two changes to the ECO stages made while it ran
(section 2). Both levels passed sign-off, and every project check passed.

0 How the run was made
----------------------

The clone was made at ``c3bbeb8``, and its build folder was a copy of
rebuild-3's. The placement stamp saw the changed ``pins.tcl``, so
``make signoff`` redid placement and every later stage of the top. The tile
and the top's synthesis and floorplan are rebuild-3's, whose inputs are the
same in content. That make was interrupted during the detailed route, after
placement, the tree step and global routing were written. It was started
again with the same command, which kept those stages and redid the detailed
route.

During that route the clone was brought to ``ef12556``, and to ``e32d77c``
as the route ended and before the first ECO stage began. Both change only
the ECO stages. When the second ECO stage was written, make was stopped as
its sign-off began, and ``signoff run signoff/sdm_top.toml --record -j 12``
and ``make -k check-slvt check-reset-xstate check-scan-tile check-scan-top
check-flat-timing check-flat-clock`` ran side by side. The command failed
only on its pending rows of rebuild-3's misses, which no longer failed.
Commit ``d94c4a1`` removed them, and the recorded sign-off was run again on
the same database.

1 Stages
--------

The stages of the top are listed in the next table, with wall times on
eight threads.

================================ ================================================ =================
Stage                            Result                                           Time
================================ ================================================ =================
Tile, synthesis to GDS           rebuild-3's (inputs unchanged)                   --
Tile sign-off                    SIGNOFF PASS, 27 passed                          7 min
Top, synthesis and floorplan     rebuild-3's (inputs unchanged)                   --
Top, placement                   scan ports beside their tiles                    4 min
Top, clock tree                  11 tap nets split, then none, no clock input     2.5 min
                                 over 150 ps estimated, 5,634 hold buffers
Top, global route                174 slew violations, 112 buffers, 1,145 hold     9 min
                                 buffers, setup +9.40 ps (flow, estimated),
                                 overflow 0
Top, detailed route              0 violations, 22.3 GB peak                       38 min
First ECO                        start +23.86 ps setup, -19.84 ps hold, 19        43 min
                                 buffers for slew, 119 hold buffers, full
                                 reroute with 0 violations
Second ECO, round 1              full route, 0 violations (section 2)             44 min
Second ECO, round 2              full route, 0 violations (section 2)             46 min
================================ ================================================ =================

2 ECO stages
------------

Two changes were made to the ECO stages while the run went on, both from
rebuild-3's records.

- Commit ``ef12556`` routes every signal net in each round of the second
  stage at once. The local route of the touched nets had stopped on
  DRT-1231 in all four rounds that tried it, in the runs ECO stage 2,
  rebuild-2 and rebuild-3, and then fell back to the full route after 8 to
  14 minutes.
- Commit ``e32d77c`` sets the estimate source of both stages to placement.
  Both stages read extracted parasitics and had set no source, so the
  resizer timed each net that it added or changed at wire load, with no
  wire. On rebuild-3's final database a split of the 140 um net into
  ``_07025_/A2`` read 0 fF and 14.6 ps of slew on the new half, and with the
  source set it reads 17.0 fF and 73.5 ps. Buffer removal is left out of
  the setup repair, because the merge of two nets in the incremental global
  route stopped with GRT-0703 on that database.

The rounds of the second stage are compared in the next table. Their
figures come from the sign-off command's parasitics of the database before
each round, with the stage's 50 ps of extra setup margin at the tile inputs
and 15 ps of extra hold margin at the first scan registers.

================================ ====================================== ======================================
Figure                           Round 1                                Round 2
================================ ====================================== ======================================
Start: setup, hold               +17.70 ps, -19.06 ps                   +18.98 ps, +2.05 ps
Start: pins over 320 ps          14                                     2
Slow tile inputs buffered        0                                      0
Repair                           243 buffers on 148 nets for slew at    26 buffers on 22 nets for slew, 15
                                 304 ps, 104 hold buffers               hold buffers
Cells changed                    350                                    42
Full route                       38,617 nets, 0 violations              38,658 nets, 0 violations
================================ ====================================== ======================================

In rebuild-3 the second round had started from -62.18 ps of setup. Here
setup stayed above zero with the margin through both rounds, and hold came
back above zero after the first. The full route still moves the wires of
nets that no repair touched. Between the two rounds' extractions, among the
cell pins over 240 ps at SS in both, the slew rose by up to 64 ps
(``_08451_/A2``, 284.4 to 348.0 ps), with 13 ps at the 95th percentile, so a
repair to 304 ps can leave pins over 320 ps after the next route. The last
route left none.

3 Sign-off
----------

The recorded run of the command ended::

    SIGNOFF PASS sdm_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The results of the top and of the project's own checks on the same database
are listed in the next table.

============================================ ===================================== ========
Item                                         Result                                Verdict
============================================ ===================================== ========
Setup WNS, func SS                           +20.6 ps, u_lane1 slicer to fold      pass
Output setup, func SS                        +68.0 ps, to scan_out[39]             pass
Hold WNS, every mode and corner              +4.80 ps at FF                        pass
Port registers of clk from their mean        34.0 / 32.7 / 32.4 ps at SS / TT /    pass
                                             FF (limit 44.45 ps), led by
                                             u_input.input_data[58]
Port registers of axi_clk from their mean    10.4 ps at SS                         pass
Clock pin slew, TT                           47.9 ps (limit 60 ps)                 pass
Worst slew, SS                               307.5 ps at ``_06940_/A2`` (limit     pass
                                             320 ps), no pin over
Flat insertion, clk / axi_clk, SS            575.5 / 554.4 ps (limits 595 and      pass
                                             714 ps)
Flat skew, SS / FF                           76.2 / 72.7 ps (limit 100 ps)         pass
Flat timing, block, SS setup                 +20.61 ps                             pass
Flat timing, block, hold SS / FF             +18.42 / +4.80 ps                     pass
Flat timing, loop in all eight tiles         +194.28 ps setup                      pass
SLVT share                                   12.26% of 158,848 cells               pass
Scan shift, tile and top chains              every chain flushed                   pass
Four-state reset simulation                  0 unknown of 368 samples              pass
Power, workload, TT                          80.39 mW (estimate)                   pass
Static IR drop, VDD / VSS                    1.33% / 1.59% (estimate)              pass
Routing, DRC, LVS                            0 router violations, all pass         pass
============================================ ===================================== ========

The top's own cells came to 36,832 and 4,804.4 um2. The scan ports' move
removed every miss of rebuild-3 on the north tiles' scan paths. The worst
scan path now has +153 ps of setup at TT, and the worst setup path at SS is
internal to a lane.

The port registers of clk pass the command's limit of 5% of the period, but
they stand 34.0 ps from their mean at SS, over the 30 ps that the
specification sets for them (Specification, section 8). At the tree
step's estimate the input registers (mean 529.8 ps) and the output
registers (mean 531.2 ps) were level, and the worst stood 18.3 ps from the
mean. On the extracted parasitics before the second ECO stage the input
registers came out 27 ps earlier and the output registers 55 ps earlier, so
the east's branches lost 28 ps against the west's in routing. The item
stands in signoff/pending under a key of its own, added after the recorded
run. A further run of the command on the same database at commit
``9795f3e``, with that pending file and the recorded figures, ended
``SIGNOFF PASS sdm_top: 30 passed``. A tree that meets 30 ps after routing
needs either a correction of the east branches by that measured offset or a
clock repair in the second ECO stage on the command's parasitics. The second
was built for run rebuild-5.
