.. -----------------------------------------------------------------------------
.. rebuild_5.rst    Fifth rebuild: the top at its specified outline
.. -----------------------------------------------------------------------------

Rebuild 5: The Top at Its Specified Outline
===========================================

Up to rebuild-4 the top counted each tile and SRAM with its 2 um halo over the
die, and came out at 356.40 x 298.08 um (106,236 um2), about 12% larger than
52% of the core allows. This run built the top on the outline that the
specification derives (section 7.4), 336.96 x 280.80 um (94,618 um2), with the
bump arrays centred on it, and carried the port-register and ECO changes of
the same day through two rounds of the second ECO stage and a third. The tile
is rebuild-4's, signed off again against the current limits.

0 How the run was made
----------------------

The clone was made at ``c66f1ea`` (the new outline), and its build folder was
a copy of rebuild-4's. The floorplan stamp saw the changed ``die_size.tcl``,
so the top's floorplan and every later stage were redone with
``make top-eco2 NUM_CORES=8``; the top's synthesis and the tile are
rebuild-4's, whose inputs are the same in content. After the tree step the
global route was stopped, and started again once the global-route hook of
``fc1992f`` was in place. The ECO scripts of ``fc1992f``, ``bc83e8e`` and
``a0ed1a4`` were in the clone before each stage that reads them began: the
first ECO stage ran with ``fc1992f``'s ``eco.tcl``, the first round of the
second stage with ``bc83e8e``'s ``port_align.tcl``, and the second round with
``a0ed1a4``'s. Every later command ran at ``a0ed1a4``. The third round
(section 4) ran with the ``eco2.tcl`` and ``port_align.tcl`` of
``afa8585``.

1 Stages
--------

The stages of the top are listed in the next table, with wall times on eight
threads.

================================ ================================================ =================
Stage                            Result                                           Time
================================ ================================================ =================
Tile sign-off                    SIGNOFF PASS, 28 passed (rebuild-4's tile,       7 min
                                 with the die-area goal)
Top, floorplan                   336.96 x 280.80 um, 52.02% of the core           1 min
Top, placement                   overflow 0                                       4 min
Top, clock tree                  5,870 hold buffers inserted                      3 min
Top, global route                overflow 0; 1,409 hold buffers                   10 min
Top, detailed route              0 violations, 22.2 GB peak                       40 min
First ECO                        start +58.50 ps setup, -11.45 ps hold; 31        44 min
                                 buffers for slew, 2 hold buffers; full
                                 reroute, 0 violations
Second ECO, round 1              section 3; full route, 0 violations              50 min
Second ECO, round 2              section 3; full route, 0 violations              49 min
================================ ================================================ =================

2 Outline, grid and drop
------------------------

The die derivation printed by the floorplan stage is::

    blocks at their outlines        16     43999.7 um2
    standard cells               27142      3469.2 um2
    core at 52% utilization             91286.3 um2
    core                     332.64 x 276.48 um
    die                      336.96 x 280.80 um, 94618.4 um2

The floorplan check counts utilization the same way. It reads 52.02% on this
floorplan, and fails rebuild-4's at 46.25%:

============================= ======================= =======================
Figure                        rebuild-4               rebuild-5
============================= ======================= =======================
Die                           356.40 x 298.08 um      336.96 x 280.80 um
Die area                      106,236 um2             94,618 um2
Utilization at the floorplan  46.25% (FAIL)           52.02% (PASS)
Table band                    176.9 um                159.6 um
Channels between tiles        11.952 um               11.952 um
VDD bumps, VSS bumps          42, 35                  42, 30
============================= ======================= =======================

Both bump arrays are centred on the die (specification, section 9.3). The
sign-off drop check on the routed database before the first ECO stage read
1.85% on VDD and 1.73% on VSS, against the top's 2%, at a cell of the input
stage (``place5986``, 50.7 um, 163.9 um) and at the clock trunk buffer
``wire6382``. The grid was therefore tried with M8 and M9 straps of 2.0 um,
the layers' maximum width, on a copy of that database (``pdngen -ripup`` and
the grid built again): the drop fell only to 1.76% and 1.69%, while the same
procedure with the committed grid gave back 1.85% and 1.73% exactly. The drop
lies in the lower grid near the busiest cells, not in the mesh, so the mesh
stays at 1.6 um.

3 Clock and port registers
--------------------------

The global-route hook of ``fc1992f`` keeps clock nets on M4 to M7. The global
router applies that range only to clock nets that drive no register, so the
taps moved up (``clknet_2_1_0_clk_regs``: 99 um on M4 and 43 um on M5) while
the leaf nets stayed on M2 and M3, and the clock wire as a whole split as in
rebuild-4 (M2 25%, M3 29%, M4 20%, M5 20%, M6 5%).

The port registers of ``clk`` were measured on the database before the first
ECO stage with the flow's extraction: 40.9 ps from the mean, with the input
registers' leaves from -26.4 to +30.6 ps and the registers of one leaf within
2 ps of each other. The second ECO stage aligns them leaf by leaf
(``port_align.tcl``). Its rounds are compared in the next table, on the
parasitics that the sign-off command extracted before each round.

================================ ====================================== ======================================
Figure                           Round 1                                Round 2
================================ ====================================== ======================================
Start: setup, hold               +58.86 ps, -7.86 ps                    +59.16 ps, +2.79 ps
Start: port registers of clk     41.8 ps                                39.4 ps
Port alignment                   3 resizes, stopped at -29.2 ps         8 changes to 23.1 ps (estimate)
Repair                           403 buffers on 222 nets for slew at    50 buffers on 30 nets for slew, 6
                                 272 ps, 85 hold buffers                hold buffers
Full route                       39,234 nets, 0 violations              39,362 nets, 0 violations
================================ ====================================== ======================================

After the first round's route the worst port register stood at 39.4 ps, not
at the 29.2 ps that the search had estimated. The sign-off of the second
round's database failed:

============================================ ===================================== ========
Check                                        Result                                Status
============================================ ===================================== ========
Setup, SS                                    +58.30 ps                             pass
Hold, FF                                     -14.08 ps, 44 endpoints, input        FAIL
                                             registers into ``lane_data``
Port registers of clk, SS                    47.8 ps (``u_lane0/tile_valid_s``,    FAIL
                                             limit 44.45 ps)
Worst slew                                   267.8 ps (limit 320 ps)               pass
Static drop                                  1.84% VDD, 1.75% VSS                  pass
Die area                                     94,618 um2 (goal 91,000 to 96,000)    pass
Power, workload, TT                          80.69 mW                              pass
Flat clock, latest register                  599.0 ps (limit 595 ps)               FAIL
Flat clock, skew                             100.1 ps (limit 100 ps)               FAIL
Flat timing, loop in all eight tiles         +194.28 ps                            pass
Mode change (axi_clk at the clk rate)        every group met; reset registers      pass
                                             held at their reset values
============================================ ===================================== ========

The causes were read from the reports:

- The search measured only registers on paths from and to the data ports. The
  command also counts the first and last register of each top scan chain, and
  one of them, ``u_lane0/tile_valid_s``, stood 47.8 ps late.
- To slow early input registers, the search had sized down a tap
  (``clkbuf_2_2_0_clk_regs``, BUFx8 to BUFx4) that also drives registers off
  the port paths, which made ``u_input.lane_data[57]`` the latest register of
  the block (599.0 ps) and widened the skew to 100.1 ps.
- The hold repair reached +5.02 ps on the estimate and -14.08 ps after the
  route, between input registers whose branch the search had moved.

4 Third round
-------------

The third round ran the alignment with the scan chain ends counted (338
registers), nothing slowed above an early leaf, and a guard that keeps the
top's earliest and latest ``clk`` register within 1 ps of where they stood,
and it repaired hold 15 ps over its limit instead of 5 ps.

================================ ======================================
Figure                           Round 3
================================ ======================================
Start: port registers of clk     49.0 ps (u_clock_reset.u_rst_sync)
Port alignment                   7 changes to 24.0 ps, latest register
                                 563.2 to 550.8 ps (estimate)
Repair                           5 buffers for slew, 2,215 hold buffers
Full route                       41,598 nets, 0 violations
================================ ======================================

The sign-off and the project's checks on the third round's database are
given in the next table.

============================================ ===================================== ========
Check                                        Result                                Status
============================================ ===================================== ========
Verdict                                      SIGNOFF FAIL, 26 passed; failed:      FAIL
                                             gatesim, slack, clocks
Setup, SS                                    +61.80 ps                             pass
Worst slew; static drop                      270.9 ps; 1.84% VDD, 1.75% VSS        pass
DRC, LVS, routing, die-area goal             clean; 94,618 um2                     pass
Power, workload, TT                          80.84 mW                              pass
Hold, FF                                     -0.60 ps, one endpoint                FAIL
                                             (``input_data[57]`` to
                                             ``lane_data[57]``)
Port registers of clk, SS                    47.1 ps (``u_lane1/tile_valid_s``,    FAIL
                                             limit 44.45 ps)
Gate-level simulation, final netlist         10 of 20 runs fail from the second    FAIL
                                             random start: null handle at
                                             ``tb/sdm_tb_pkg.sv`` line 305
Flat clock, latest register                  580.1 ps (limit 595 ps)               pass
Flat clock, skew                             80.7 ps SS, 77.1 ps FF                pass
Flat timing, setup SS                        +61.80 ps; loop +194.28 ps in all     pass
                                             eight tiles
Flat timing, hold                            -2.34 ps SS, -0.60 ps FF              FAIL
SLVT share                                   12.05% of 161,799 cells               pass
Scan shift, four-state reset, workload on    all pass                              pass
the final netlist, floorplan check
============================================ ===================================== ========

The flat clock came back within its limits, and hold nearly so. The port
registers did not: the alignment had estimated 24.0 ps, and after the route
the last register of a top scan chain stood 47.1 ps from the mean, as in the
second round. Every full route of a round moves the leaves of the tree by 10
to 20 ps from the estimate on which the alignment chose its changes, so the
alignment cannot hold as long as the clock nets are routed again after it.
``make check-mode-change`` passed at SS and FF on this database (every reset
AXI register held at its reset value; +109.30 ps setup from ``rst`` at SS,
+46.24 ps hold at SS). ``make top-margins`` gave the margin of each class:

============ ====== ====== ================ ========================================
Class        Corner Mode   Margin           Worst
============ ====== ====== ================ ========================================
Setup        SS     func   +61.80 ps        ``u_lane2/u_slicer.out_magnitude[13]``
Hold         FF     func   -0.60 ps         ``u_input.input_data[57]``
Hold         FF     shift  -0.60 ps         the same path
Slew         SS     func   49.1 ps          ``u_lane0/_6868_/Y``, 270.9 of 320 ps
Slew         FF     func   29.6 ps          ``_09996_/B``, 290.4 of 320 ps
Capacitance  SS     func   14.2 fF          ``u_lane2/_6652_/Y``
Capacitance  FF     func   12.9 fF          ``u_lane2/_6652_/Y``
Fanout       SS     func   no limit set     94 pins at ``u_lane3/place5729/Y``
============ ====== ====== ================ ========================================

The gate-level failure appeared only on this round's netlist, which differs
from the second round's by the 2,215 hold buffers, the slew buffers and the
seven clock changes; the testbench stops on a null handle where an AXI write
response arrives with no write waiting, and the cause was not traced in this
session. The hold buffers rose to 8,156 in all (5,129 on shift paths).

5 Hold buffers by class
-----------------------

``make hold-classes`` counts the hold buffers of a database by the path they
serve. The next table compares this run with the chains ordered by clock
branch (``8e5000b``), run through the tree step and the global route on this
run's placement and nothing further.

================================ ================== ================== ===================== =========
Database                         Shift              Ports              Functional            Total
================================ ================== ================== ===================== =========
rebuild-5, tree step             2,977              581                1,574                 5,132
rebuild-5, global route          3,608              762                2,021                 6,391
rebuild-5, third round           5,129              767                2,260                 8,156
Ordered chains, tree step        433                579                1,851                 2,863
Ordered chains, global route     586                1,040              2,513                 4,139
================================ ================== ================== ===================== =========

The ordering put 36 lockup latches into the top's eight chains, bridging up
to 34.5 ps, and lengthened the top's scan wire from 12,050 to 13,889 um. On
the tile, built on its own with the ordering and a scan enable tree by
location, the hold buffers at the tree step fell from 1,131 (137 shift) to
1,022 (31 shift), with one latch, and the tile's sign-off passed with setup
+29.7 ps at SS (rebuild-4's tile: +3.3 ps).

6 Not run
---------

- The top was not routed with the ordered chains, so their sign-off and the
  flat checks with them wait for the next full build.
- ``make views`` was not run on this database, and ``signoff run --release``
  was run on the tile only (SIGNOFF PASS, 28 passed).
- The gate-level failure was not traced. The third round's clock changes
  include a leaf moved past two delay buffers on the branch of the reset
  synchronizer ``u_clock_reset.u_rst_sync``, which is where a search should
  start.
- The run was not made from an empty build folder.
