.. -----------------------------------------------------------------------------
.. release_1_0.rst    Release 1.0 build and sign-off record
.. -----------------------------------------------------------------------------

==========================
Release 1.0: Build Record
==========================

Release 1.0 is the block as built by one ``make signoff NUM_CORES=8`` from an
empty build folder. The run is called release-1 in the runs table.

1 How the run was made
======================

The checkout was made at ``c24f6b8`` with ``build/`` linked to an empty
folder, and ``make signoff NUM_CORES=8`` started at 12:48 UTC. The checkout
was advanced three times while the run went on, each time before any stage
that reads a changed file had started, as the next table gives. The flow
stages of both levels up to the first ECO stage read no file that changed
between ``c24f6b8`` and ``157e586`` (the changes touch the second ECO stage,
the views recipes, the testbench and documents).

=========== ========== =============================================================
Commit      Time (UTC) Changes that the run used from then on
=========== ========== =============================================================
c24f6b8     12:48      start, empty build folder
816d45e     13:27      testbench fix V1, views recipes and view check
9e7ece9     14:01      port alignment on one parasitics source
157e586     15:33      make signoff started again after the first round of the
                       second ECO stage stopped with EST-0104 (15:02)
=========== ========== =============================================================

The first round of the second ECO stage stopped at its first repair, because
the resizer found its parasitics state inconsistent after the extracted
parasitics were read back (``[ERROR EST-0104] inconsistent parasitics
state``). The fix sets the parasitics source again after the read, and was
tried on rebuild-5's database before the restart. The restart found the tile
and every top stage up to the first ECO stage up to date, and ran the tile's
sign-off, the second ECO stage, the top's sign-off, the project's checks and
the views. The tile's sign-off therefore ran twice, at ``c24f6b8`` and at
``157e586``, with the same verdict.

2 Stages
========

The stages and their wall times on eight threads are given in the next
table. Each flow stage's time is the one its log reports.

=================================== ============================================== ==========
Stage                               Result                                         Time
=================================== ============================================== ==========
Tile synthesis to placement         13,917 cells after synthesis                   2.9 min
Tile clock tree, global route       scan chains ordered by branch, 1 lockup latch  2.9 min
Tile detailed route and final       0 violations                                   11.0 min
Tile sign-off                       SIGNOFF PASS, 27 checks                        4 min
Top synthesis to placement          27,142 cells after synthesis                   5.6 min
Top clock tree                      35 lockup latches, 2,770 hold buffers          4.7 min
Top global route                    0 overflow, 3,275 hold buffers                 5.8 min
Top detailed route and report       0 violations                                   42.2 min
First ECO stage                     80 hold buffers, full route                    43 min
Second ECO stage, round 1           5 tap resizes, 1,462 hold buffers, full route  about 50 min
Second ECO stage, round 2           302 hold buffers, full route                   about 45 min
Top sign-off                        every check passes, FAIL on three stale rows   15 min
Project checks                      all pass but the mode-change check             about 20 min
=================================== ============================================== ==========

3 Sign-off
==========

The tile's sign-off ends in ``SIGNOFF PASS sdm_tile: 27 passed``, and the
release run of the same database in ``SIGNOFF PASS sdm_tile: 28 passed``,
with the recorded figures compared. The top's sign-off in the run ended in
the next line.

::

    SIGNOFF FAIL sdm_top (not signed off): 26 passed; failed: gatesim, slack, clocks

Each of the three failures was a row of ``signoff/pending`` written for
rebuild-5, under which nothing failed any more, for example
``nothing fails under the pending row sdm_top:slack:hold/*/FF: remove the
row``. Every item of those checks passed. The rows were removed, and the
release run of the same database gave the result in section 5.

The main figures of the top are given in the next table.

=================================== ============================ ======================
Figure                              release-1                    rebuild-5 (round 3)
=================================== ============================ ======================
Setup slack, SS                     +58.5 ps                     +61.8 ps
Hold slack, FF                      +13.4 ps                     -0.6 ps
Port registers of clk, worst        18.8 ps (TT)                 47.1 ps (SS)
Worst slew                          274 ps                       271 ps
IR drop, VDD and VSS                1.37% and 1.93%              1.84% and 1.75%
Power, workload, TT                 80.5 mW                      80.8 mW
Top cells, placed                   36,262                       39,783
Top cell area                       4,769 um2                    5,038 um2
Wire length                         623,015 um                   not recorded
Gate-level simulation               20 of 20 runs pass           10 of 20 runs fail
=================================== ============================ ======================

The drop on VSS rose to 1.93% of the 2% share. Its peak is at a wire buffer
of the clock trunk near the south-west corner (``wire6376``), where the VSS
bumps stand half a pitch farther in than the VDD ones.

4 Hold buffers by class
=======================

The hold buffers of both levels, counted by ``make hold-classes`` on the
databases of this run and of rebuild-5 (rebuild-4's tile), are given in the
next table.

============================ ======== ======= ========== ======= ========
Database                     Shift    Ports   Functional Total   Latches
============================ ======== ======= ========== ======= ========
Tile, clock tree, before     137      990     4          1,131   0
Tile, clock tree             31       989     2          1,022   1
Tile, final, before          145      990     5          1,140   0
Tile, final                  32       989     3          1,024   1
Top, clock tree, rebuild-5   2,977                       5,132
Top, clock tree              430      620     1,720      2,770   35
Top, global route, rebuild-5 3,608                       6,391
Top, global route            539      756     1,980      3,275   35
Top, before second ECO       555      788     1,994      3,337   35
Top, final, rebuild-5        5,129                       8,156
Top, final                   1,177    813     2,282      4,272   35
============================ ======== ======= ========== ======= ========

5 Release runs
==============

``signoff run --release`` was run on the databases of this build, each with
an output folder of its own, after the stale rows had left
``signoff/pending``. Their verdict lines are given below.

::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run ended after the release commit, which still shows its
DRC as running, and this line was added in the commit that follows it.

6 Project checks
================

The project's own checks ran in ``make signoff`` on the same database, and
their results are given in the next table.

=============================== ======== ===================================================
Check                           Result   Figure
=============================== ======== ===================================================
make check-slvt                 PASS     12.33% of 157,798 cells are SLVT (limit 25%)
make check-reset-xstate         PASS     0 unknown of 368 control output samples
make check-scan-tile            PASS     1,333 scan flops on 4 chains, shifted through
make check-scan-top             PASS     15,747 scan flops on 40 chains, shifted through
make check-flat-timing          PASS     loop +194.56 ps setup at SS in all eight tiles
make check-flat-clock           PASS     insertion 551.9 ps, skew 78.3 ps at SS
make check-mode-change          FAIL     two lockup latches on axi_clk in neither list
make check-workload             PASS     22 cycles, 4,000 symbols per kcycle, RTL and netlist
make check-floorplan-top        PASS     52.02% of the core, channels 11.952 um
make top-margins                PASS     setup 58.46 ps, hold 13.43 ps, slew 46.1 ps
make check-views                FAIL     30 port groups over the 10 ps tolerance
=============================== ======== ===================================================

The mode-change check failed because the scan chains, ordered by clock branch
since ``8e5000b``, put two lockup latches on ``axi_clk``, which the check's
register lists did not hold. Its judgement of the held reset state had also
taken the worst path into any input of the reset registers, which was a scan
input. Since ``d96e290`` it requires every lockup latch to drive only scan
inputs and judges the reset registers at their data inputs, where the held
state leaves no timed path. Run on the same database it passes at both
corners, and its six planted faults still fail
(``tests/mode_change_fault.sh``). The latch rule itself has no planted fault.

The margin table of the final database is given in the next table.

============ ====== ====== ========== ========== ========== ====
Class        Corner Mode   Value      Limit      Margin     Unit
============ ====== ====== ========== ========== ========== ====
setup        SS     func   1204.92    1263.38    58.46      ps
hold         FF     func   335.55     322.12     13.43      ps
hold         FF     shift  335.55     322.12     13.43      ps
slew         SS     func   273.93     320.00     46.07      ps
slew         FF     func   236.84     320.00     83.16      ps
capacitance  SS     func   9.23       23.04      13.81      fF
capacitance  FF     func   10.41      23.04      12.63      fF
============ ====== ====== ========== ========== ========== ====

7 Views
=======

``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF at the slow,
typical and fast corners and the SDC of the functional and shift modes of
both levels. ``make check-views`` then timed the block's ports from its
Liberty views against its netlist and SPEF and failed on 30 port groups. The
views read 23.0 to 47.9 ps more input setup slack, 13.5 to 27.3 ps more input
hold slack and 10.7 to 19.4 ps more output hold slack, and 312 to 447 ps more
on the reset inputs, whose bound ignores clock latency. The item stands in
``signoff/pending``, and the Integration Notes, section 9, give the table.

8 Not run
=========

A second ``make signoff`` at the release commit was not run, so the content
stamps were not shown to leave every stage up to date there. The view check
of the tile was not written. The lockup latch rule of the mode-change check
has no planted fault. The typical-only SRAM views make the block's power and
drop estimates.
