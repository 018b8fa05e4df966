.. -----------------------------------------------------------------------------
.. tile_1.rst    First tile run from synthesis to GDS
.. -----------------------------------------------------------------------------

Run tile-1: First Tile Implementation
=====================================

The tile was taken from synthesis to GDS at N = 12 on four threads, in about
30 minutes, of which detailed routing took 21. The outline follows from the
cell area after scan replacement (1,830.2 um2 at 58%), which gives a core of
56.16 um and a die of 58.32 um square, against the planning estimate of
70 um.

Three changes were made during the run, each from the tool's own report.

- The first clock tree missed the gate check of the capture clock gate by
  8.7 ps. The clock gates sit at the root of the tile's tree, about 140 ps
  ahead of the registers, and the test-port budget of 600 ps left them too
  little time. The scan ports now take 550 ps outside the tile.
- Hold repair stopped at -9.1 ps behind the unbuffered scan inputs. The
  stitch script now buffers the scan ports.
- The flow's own drop analysis read 0.96% with M5 straps at 5.4 um, too
  close to the tile's share of 1%. The M5 pitch was halved to 2.7 um, and
  the drop fell to 0.30% in the flow and 0.076% in sign-off.

Hold repair inserted 1,131 buffers (``[INFO RSZ-0032] Inserted 1131 hold
buffers``), mostly on the feed and scale inputs, whose minimum input delay is
0. Global routing finished without overflow (total usage 25.05%).

The figures before and after the routing stages are given in the next table.

==========================  ============  ============  ==============
Figure                      Placed        Clock tree    Routed, signoff
==========================  ============  ============  ==============
Setup WNS, SS               +48.2 ps      +13.9 ps      +3.3 ps
Hold WNS, FF                n/a           +10.1 ps      +8.7 ps
Clock insertion, SS mean    n/a           200.6 ps      189.7 ps
Clock skew                  n/a           15.5 ps       19.1 ps
SLVT share of cells         19.4% synth   n/a           12.4%
Static IR drop              n/a           n/a           0.076%
DRC markers judged          n/a           n/a           0
==========================  ============  ============  ==============

The worst setup path after routing runs from ``scan_en`` into the SE pins of
the tree registers. Register to register, the worst slack is +78.4 ps, and
the running-minimum loop has about +200 ps at placement. The full sign-off of
the routed tile passed every check but coverage, whose saturation branches
the workload alone did not reach. The tile's bench runs now add the random,
edge and scale runs, with which coverage reaches 100% of branches.

Not checked in this run: flat timing with the top, and a scan shift
simulation through the four chains (a trace of the routed netlist found each
chain complete, with 334, 334, 334 and 331 registers).
