.. -----------------------------------------------------------------------------
.. release_1_2.rst    Release 1.2 build and sign-off record
.. -----------------------------------------------------------------------------

==========================
Release 1.2: Build Record
==========================

Release 1.2 is the block as built by one ``make signoff NUM_CORES=8`` from an
empty build folder at ``ab1b326``, with its hand-off views written again and
checked at ``1666b3f`` on the same build. The run is called release-3 in the
runs table. Run release-4 then built the release commit ``16b14c4`` itself in
one ``make signoff`` from an empty build folder, views included, with the
same results (section 10).

1 What changed
==============

Two changes separate release 1.2 from release 1.1.

- The comments of the flow scripts, flow settings, constraints and sign-off
  configurations were read against the house style (``ab1b326``). Only
  comments and blank lines changed. A comparison of all 43 files with
  comments and blank lines removed, and of the brace depth at every code
  line of the 36 Tcl and SDC files, found no other difference. Because these
  files are stage inputs, the change redoes every stage of both levels, so
  the release was built again from an empty build folder.
- The hand-off views give each input's setup and hold as a table over the
  input transition, and both view checks gained a slow-edge comparison
  (``096eee3``, runs/views.rst section 5). Only the view writer, the view
  checks and their fault test changed, and none of them is an input of a
  flow, ECO or sign-off stage.

2 How the run was made
======================

The checkout was made at ``ab1b326`` with ``build/`` linked to an empty
folder, and ``make signoff NUM_CORES=8`` ran from 00:44 to 06:12 UTC without
a restart. The checkout was not advanced while it ran. CI (``.ci/run``, empty
HOME) ran beside it for the first 11 minutes.

A second checkout, made at ``096eee3`` at 05:10 while the run went on, then
ran ``make views check-views check-tile-views NUM_CORES=8`` at 06:12. Make
found the views up to date and only checked the old ones, because the
content stamps dated the new view writer at its checkout (05:10), before the
run had written the views (06:05). That session was stopped. The stamps now
date a content that they have not seen when they first see it
(``1666b3f``). The seven rows that the old script had entered for the
changed files were removed from the build's stamp table, and a checkout at
``1666b3f`` ran the same command from 06:13, which wrote the timing views of
both levels again.

Between ``ab1b326`` and ``1666b3f``, ``git diff --stat`` lists only
flow/timing_view.tcl, the view check scripts (scripts/views.mk,
scripts/views_check.tcl, scripts/views_compare.tcl), tests/views_fault.sh,
scripts/restamp.py and two documents. The flow, the sign-off and the
project's checks read none of them, so they were not run again at
``1666b3f``.

3 Stages
========

The stages and their wall times on eight threads are given in the next
table, from the file times of the run's logs.

=================================== ============================================== ==========
Stage                               Result                                         Time
=================================== ============================================== ==========
Tile synthesis to placement         13,917 cells after synthesis                   4.9 min
Tile clock tree, global route       scan chains ordered by branch, 1 lockup latch  3.7 min
Tile detailed route and final       0 violations                                   13.3 min
Tile sign-off                       SIGNOFF PASS, 27 checks                        4.2 min
Top synthesis to placement          27,142 cells after synthesis                   7.6 min
Top clock tree                      35 lockup latches                              5.8 min
Top global route                    0 overflow                                     7.1 min
Top detailed route and report       0 violations                                   49.0 min
First ECO stage                     80 hold buffers, full route                    48.4 min
Second ECO stage, round 1           5 tap resizes, full route                      61.9 min
Second ECO stage, round 2           full route                                     62.0 min
Top sign-off                        SIGNOFF PASS, 29 checks                        20.4 min
Project checks                      all pass                                       26.9 min
Views                               all written                                    9.8 min
View check                          pass                                           3.1 min
=================================== ============================================== ==========

The tile's first stages shared the machine with CI, the top's sign-off with
the tile's release run, and the project's checks with the top's release run,
which explains part of the longer times against release-2. Both ECO stages took 7 to 18 minutes longer than in release-2 on
the same inputs, most of it in detailed routing.

The flow is repeatable. The routing guides of both levels and the SDC
written at each stage are identical to those of release-2, byte for byte,
and every figure of both sign-offs equals release-2's (runs/signoff.csv is
unchanged). The synthesized netlists differ from release-2's only in the
source paths that synthesis writes into attributes.

4 Sign-off
==========

The tile's sign-off ended in ``SIGNOFF PASS sdm_tile: 27 passed`` and the
top's in ``SIGNOFF PASS sdm_top: 29 passed``. The main figures of the top are
given in the next table.

=================================== ============================
Figure                              release-3
=================================== ============================
Setup slack, SS                     +58.5 ps
Hold slack, FF                      +13.4 ps
Port registers of clk, worst        18.8 ps (TT)
Worst slew                          274 ps
IR drop, VDD and VSS                1.37% and 1.93%
Power, workload, TT                 80.5 mW
Top cells, placed                   36,262
Top cell area                       4,769 um2
Gate-level simulation               20 of 20 runs pass
DRC and LVS                         clean
=================================== ============================

5 Release runs
==============

``signoff run --release`` was run on the databases of this build from the
checkout at ``096eee3``, each with an output folder of its own, the tile's
from 05:10 to 05:18 and the top's from 05:36 to 05:57. Their
verdict lines are given below.

::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6 Project checks
================

The project's own checks ran in the run on the same database, and their
results are given in the next table.

=============================== ======== ===================================================
Check                           Result   Figure
=============================== ======== ===================================================
make check-slvt                 PASS     12.33% of 157,798 cells are SLVT (limit 25%)
make check-reset-xstate         PASS     0 unknown of 368 control output samples
make check-scan-tile            PASS     1,333 scan flops on 4 chains, shifted through
make check-scan-top             PASS     15,747 scan flops on 40 chains, shifted through
make check-flat-timing          PASS     loop +194.56 ps setup at SS in all eight tiles,
                                         and at least +13.20 ps hold at FF into the loop
make check-flat-clock           PASS     insertion 551.9 ps, skew 78.3 ps at SS
make check-mode-change          PASS     342 reset registers held, 2 lockup latches drive scan inputs only
make check-workload             PASS     22 cycles, 4,000 symbols per kcycle, RTL and netlist
make check-floorplan-top        PASS     52.02% of the core, channels 11.952 um
make top-margins                PASS     setup 58.46 ps, hold 13.43 ps, slew 46.1 ps
=============================== ======== ===================================================

The flat hold figure is read from the log of run release-4, whose PASS lines
equal this run's (section 10). Every line that the sign-off and the project's
checks print with PASS equals the same line of release-2's run, once run
times and checkout paths are set aside (288 lines).

7 Views
=======

The run's own ``make views`` wrote the views with the writer of release 1.1,
and its view check passed with release 1.1's figures. The second checkout
wrote them again with the transition tables and checked both levels in the
plain and the slow-edge comparison. The largest difference of each kind is
given in ps in the next table.

======= ======= ========== ============ ========== ============= ============
Level   Corner  Comparison Input setup  Input hold Output setup  Output hold
======= ======= ========== ============ ========== ============= ============
block   slow    plain      7.5          6.9        0.0           0.3
block   typical plain      4.5          2.6        1.6           1.6
block   fast    plain      3.2          1.8        2.0           1.9
block   slow    slow edge  0.3          0.1        0.0           0.3
block   typical slow edge  1.7          1.7        1.6           1.6
block   fast    slow edge  2.0          2.2        2.0           1.9
tile    slow    plain      4.5          6.2        5.7           4.3
tile    typical plain      2.8          3.8        3.5           2.6
tile    fast    plain      1.9          2.5        2.3           1.7
tile    slow    slow edge  4.4          5.9        5.7           4.3
tile    typical slow edge  2.7          3.6        3.5           2.6
tile    fast    slow edge  1.8          2.4        2.3           1.7
======= ======= ========== ============ ========== ============= ============

These are the figures that runs/views.rst gives for views written from
release-2's netlists and SPEF, and the libraries are identical to those,
byte for byte. The views took 23.1 minutes and their checks 2.9 minutes on
eight threads, from 06:13 to 06:39, and both checks printed ``VIEWS PASS 3
corners``.

8 Continuous integration
========================

``.ci/run`` passed with an empty HOME on ``ab1b326`` in 638 s and on
``1666b3f`` in 686 s.

9 Not run
=========

The sign-off and the project's checks were not run again at ``1666b3f``,
because no input of theirs changed. The view fault test (6 cases) first
ran on views written from release-2's netlists and SPEF, which are identical
to this build's. It was later run at ``1666b3f`` on this build itself, and
all six cases failed as they must. The top's own flow still reads the
tile's abstract views, which carry no on-chip variation in their check arcs
(covered by the top's margin on tile inputs and by the flat timing check).
The views' checks are not indexed by the transition at ``clk``, which was
added after the release (runs/views.rst, section 6). The
typical-only SRAM views make the block's power and drop estimates.

10 Run at the release commit
============================

Run release-4 was made to build the tagged commit as it stands, in one
command and with no second checkout. The checkout was made at ``16b14c4``
(``release-1.2``) with ``build/`` linked to an empty folder, and
``make signoff NUM_CORES=8`` ran from 06:53 to 13:06 UTC without a restart or
a checkout change. It exited 0. The stages and their wall times are given in
the next table beside those of release-3, from the file times of the runs'
logs.

=================================== ========== ==========
Stage                               release-3  release-4
=================================== ========== ==========
Tile synthesis to placement         4.9 min    5.0 min
Tile clock tree, global route       3.7 min    3.8 min
Tile detailed route and final       13.3 min   15.9 min
Tile sign-off                       4.2 min    4.6 min
Top synthesis to placement          7.6 min    7.5 min
Top clock tree                      5.8 min    6.4 min
Top global route                    7.1 min    7.9 min
Top detailed route and report       49.0 min   53.1 min
First ECO stage                     48.4 min   54.6 min
Second ECO stage, round 1           61.9 min   67.5 min
Second ECO stage, round 2           62.0 min   71.7 min
Top sign-off                        20.4 min   19.4 min
Project checks                      26.9 min   26.2 min
Views                               9.8 min    26.5 min
View check                          3.1 min    2.7 min
=================================== ========== ==========

The views took longer because the release commit's writer finds every
check at seven input transitions, where release-3's own stage still ran the
writer of release 1.1. The tile's stages and the top's clock tree, global
route and detailed route shared the machine with the writing and checking of
views on release-3's databases and with a CI run. Both ECO stages ran alone
and still took 5.6 to 9.7 minutes longer per stage or round than in
release-3.

The tile's sign-off ended in ``SIGNOFF PASS sdm_tile: 27 passed`` and the
top's in ``SIGNOFF PASS sdm_top: 29 passed``. Every project check passed,
and both view checks printed ``VIEWS PASS 3 corners``. The results equal
release-3's.

- The final netlists, routing guides and the SDC written at every stage of
  both levels are identical to release-3's, byte for byte. The synthesized
  netlists differ only in the source paths that synthesis writes into
  attributes.
- Every line that the sign-off and the project's checks print with PASS
  equals the same line of release-3's run, once run times and checkout paths
  are set aside (295 lines). These lines are those of each run's own
  ``make signoff`` log, and the view checks that release-3's second checkout
  made at ``1666b3f`` are not among them.
- runs/signoff.csv did not change, so every recorded figure of both
  sign-offs is release-3's.
- The views of both levels equal those that release-3's second checkout
  wrote at ``1666b3f``: the Liberty, LEF, netlist and SDC files byte for
  byte, the SPEF files apart from their date line, and the GDS files apart
  from the time stamps of their records.

The release runs (``--release``), CI and the view fault test were not run on
this build. They passed on release-3's build (sections 5, 8 and 9), whose
netlists, guides and constraints are the same.

