.. -----------------------------------------------------------------------------
.. release_1_1.rst    Release 1.1 build and sign-off record
.. -----------------------------------------------------------------------------

==========================
Release 1.1: Build Record
==========================

Release 1.1 is the block as built by one ``make signoff NUM_CORES=8`` from an
empty build folder at one commit, and signed off again at a later commit on
the same build. The run is called release-2 in the runs table.

1 How the run was made
======================

The checkout was made at ``e963903`` with ``build/`` linked to an empty
folder, and ``make signoff NUM_CORES=8`` ran from 18:48 to 23:14 UTC without
a restart. The checkout was not advanced while it ran.

The run's own view check failed, because the view writer of ``e963903`` was
the one of release 1.0 (section 7). The writer and the view checks were
rewritten while the run went on, so a second ``make signoff NUM_CORES=8
-o top-final`` was started at 23:17 at ``c5f797f``, in a new checkout beside
the same build folder. Between the two commits only the view writer, the
view checks and their make rules, the fault tests, and comments and
documents changed. No stage input changed, and the content stamps found
every flow stage of both levels up to date, as section 6 gives. The release
commit adds only documents, run records and the emptied ``signoff/pending``
to ``c5f797f``. The option ``-o top-final`` leaves out the top's final
target, a phony call of the flow's finish step, which would only merge the
GDS again while the top's release run was reading it.

2 Stages
========

The stages and their wall times on eight threads are given in the next
table, from the logs of the first run.

=================================== ============================================== ==========
Stage                               Result                                         Time
=================================== ============================================== ==========
Tile synthesis to placement         13,917 cells after synthesis                   3.1 min
Tile clock tree, global route       scan chains ordered by branch, 1 lockup latch  2.4 min
Tile detailed route and final       0 violations                                   9.8 min
Tile sign-off                       SIGNOFF PASS, 27 checks                        4.5 min
Top synthesis to placement          27,142 cells after synthesis                   6.9 min
Top clock tree                      35 lockup latches                              5.6 min
Top global route                    0 overflow                                     7.9 min
Top detailed route and report       0 violations                                   47.0 min
First ECO stage                     80 hold buffers, full route                    41.7 min
Second ECO stage, round 1           5 tap resizes, full route                      54.1 min
Second ECO stage, round 2           full route                                     44.4 min
Top sign-off                        SIGNOFF PASS, 29 checks                        13.8 min
Project checks                      all pass                                       18.4 min
Views                               all written                                    4.1 min
View check                          30 port groups over the tolerance              1.4 min
=================================== ============================================== ==========

The flow is repeatable. Every figure of both levels' sign-off equals that of
release-1 (runs/signoff.csv is unchanged), as do the ECO stages' log lines,
for example the first round's five port alignment changes. The layout
pictures drawn from the GDS of both levels are identical to those of
release-1, byte for byte.

3 Sign-off
==========

The tile's sign-off ended in ``SIGNOFF PASS sdm_tile: 27 passed`` and the
top's in ``SIGNOFF PASS sdm_top: 29 passed``. The main figures of the top are
given in the next table.

=================================== ============================
Figure                              release-2
=================================== ============================
Setup slack, SS                     +58.5 ps
Hold slack, FF                      +13.4 ps
Port registers of clk, worst        18.8 ps (TT)
Worst slew                          274 ps
IR drop, VDD and VSS                1.37% and 1.93%
Power, workload, TT                 80.5 mW
Top cells, placed                   36,262
Top cell area                       4,769 um2
Wire length                         623,015 um
Gate-level simulation               20 of 20 runs pass
DRC and LVS                         clean
=================================== ============================

4 Release runs
==============

``signoff run --release`` was run on the databases of this build, each with
an output folder of its own. Their verdict lines are given below.

::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5 Project checks
================

The project's own checks ran in the first run on the same database, and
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
make check-mode-change          PASS     342 reset registers held, 2 lockup latches drive scan inputs only
make check-workload             PASS     22 cycles, 4,000 symbols per kcycle, RTL and netlist
make check-floorplan-top        PASS     52.02% of the core, channels 11.952 um
make top-margins                PASS     setup 58.46 ps, hold 13.43 ps, slew 46.1 ps
=============================== ======== ===================================================

Every check passed again in the second run, with the same figures.

6 Second run at c5f797f
=======================

The second run, at ``c5f797f``, started at 23:17 UTC and ended at 00:10 UTC
with ``make signoff exit 0``. Its log shows no flow stage of either level,
no ECO stage and no extraction for the views (the next lines).

::

    make[1]: '.../results/asap7/sdm_top/base/eco.done' is up to date.
    make[1]: '.../results/asap7/sdm_top/base/eco2.done' is up to date.
    SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: top sign-off exit 0, own checks exit 0, views exit 0, view check exit 0

Both sign-offs recorded the same figures, so runs/signoff.csv did not change.
The run took 53.5 minutes on eight threads, most of it in the two sign-offs
and the project's checks.

7 Views
=======

The first run's ``make views`` wrote every view of both levels with the
writer of release 1.0, and its ``make check-views`` failed on the same 30
port groups as release-1 (runs/views.rst gives the causes). The second run
wrote the views with ``flow/timing_view.tcl`` and checked both levels.

Both view checks passed at all three corners, with the same figures as the
views written from release-1's database (runs/views.rst). The largest
difference of each kind is given in ps in the next table.

======= ======= ============ ========== ============= ============
Level   Corner  Input setup  Input hold Output setup  Output hold
======= ======= ============ ========== ============= ============
block   slow    4.4          4.7        0.0           0.3
block   typical 4.3          5.3        1.6           1.6
block   fast    3.7          4.2        2.0           1.9
tile    slow    0.9          2.6        5.7           4.3
tile    typical 1.0          1.4        3.5           2.6
tile    fast    1.0          0.8        2.3           1.7
======= ======= ============ ========== ============= ============

8 Continuous integration
========================

``.ci/run`` passed with an empty HOME on commit ``b2f5470``, which differs
from the release commit only by this section, in 9.5 minutes.

9 Not run
=========

The top's own flow still reads the tile's abstract views, which carry no
on-chip variation in their check arcs (covered by the top's margin on tile
inputs and by the flat timing check). The typical-only SRAM views make the
block's power and drop estimates. The comments of the flow scripts and
constraints were not read against the house style in this release, because a
change to a stage input redoes that stage and every later one.
