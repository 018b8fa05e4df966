.. -----------------------------------------------------------------------------
.. release_1_4.rst    Release 1.4 build and sign-off record
.. -----------------------------------------------------------------------------

==========================
Release 1.4: Build Record
==========================

Release 1.4 is the block as built by one ``make signoff NUM_CORES=8`` from an
empty build folder at ``4b71fcf``, the run called release-6 in the runs
table. It is the first release whose power and static IR drop are signed off
over the sustained symbol stream, and the first built with the top grid of
specification section 9.2.

1 What changed
==============

Two changes separate release 1.4 from release 1.3, both described in Power
at the Sustained Stream:

- Power and drop are taken over the bench's throughput window, which the
  bench prints as ``stream_start_ns`` and ``stream_end_ns``, at both levels
  (``3d261d5``).
- The top grid places via stacks on the row-edge rails beside the tiles, by
  a tile grid halo in y half a row smaller than the rows' one, and widens the
  M8 and M9 mesh to 1.5 um straps at 5 um, with M5 to M7 as in release 1.3
  (``d3c2cb0``). The VSS bump points moved onto VSS straps, and two floorplan
  checks, rail taps and bump sources, came with it (``75bd85f``).

The commits after ``4b71fcf`` change documents and records only: the
interface specification and integration notes (``1e79779``), and this
record with the README, the runs table, runs/signoff.csv and the layout
picture. None of them is an input of a flow, ECO or sign-off stage or of a
project check.

2 How the run was made
======================

A checkout at ``4b71fcf`` with ``build/`` linked to an empty folder ran
``make signoff NUM_CORES=8`` from 18:00 UTC without a restart or a checkout
change. Beside it ran the tile's release run (18:51 to 19:05), the top's
release run (23:12 to 23:57) and the drawing of the layout picture, each on
the run's databases.

3 Stages
========

The stages and their wall times are given in the next table, from the file
times of the run's logs and results.

=================================== ==========
Stage                               release-6
=================================== ==========
Tile synthesis to placement         3.3 min
Tile clock tree, global route       2.6 min
Tile detailed route and final       13.4 min
Tile views and sign-off             5.4 min
Top synthesis to placement          7.2 min
Top clock tree                      5.6 min
Top global route                    13.3 min
Top detailed route and report       59.5 min
First ECO stage                     55.5 min
Second ECO stage, round 1           69.0 min
Second ECO stage, round 2           58.6 min
Top sign-off                        13.6 min
Project checks                      19.3 min
Views                               36.7 min
View check                          3.5 min
=================================== ==========

The top's global route, detailed route and ECO stages took 4 to 19 minutes
longer each than in release-5 (Release 1.3: Build Record, section 3), on a
routing that differs from release-5's (section 4).

4 Sign-off
==========

The tile's sign-off ended in ``SIGNOFF PASS sdm_tile: 27 passed`` and the
top's in ``SIGNOFF PASS sdm_top: 29 passed``. Every project check passed,
and both view checks printed ``VIEWS PASS 3 corners``.

The tile's figures equal release-5's, and its power and drop over the
stream equal those of run stream-1. The top's tree step aligned the clock at
about 501.5 ps, as in release-5. The top's routed result differs from
release-5's; the only changed input of its flow is the grid, whose new via
stacks on the rails beside the tiles take M2 to M5 tracks there. At which
stage the two builds part was not traced. The top's figures are given in the
next table beside release-5's.

=========================================== =============== ===============
Figure                                      release-5       release-6
=========================================== =============== ===============
Setup at SS                                 +58.5 ps        +29.9 ps
Hold at FF                                  +13.4 ps        +13.2 ps
Port registers of clk from their mean, SS   18.4 ps         24.3 ps
Port registers of axi_clk, SS               17.0 ps         17.5 ps
Flat clock insertion, clk, SS               551.9 ps        553.4 ps
Flat clock skew, SS and FF                  78.3, 69.9 ps   75.2, 65.5 ps
Top cells (placed, sign-off count)          36,262          37,032
Top cell area                               4,769.2 um2     4,843.7 um2
Top wire length                             623.0 mm        636.2 mm
Static IR drop over the stream, VDD         1.97%           1.639%
Static IR drop over the stream, VSS         2.61%           1.801%
Block power over the stream, TT             166.2 mW        166.8 mW
=========================================== =============== ===============

Release-5's drop and power are those of run stream-1 on its databases. The
setup path that binds runs from ``u_regs.table_read`` to the address of
lane 0's index SRAM (+29.9 ps at SS). The first ECO stage inserted 18 hold
buffers and the second 1,600 and 313 in its two rounds, with 502 repair
buffers in all. The port registers of clk stand 24.3 ps from their mean at
SS, within the specification's 30 ps.

The drop peaks lie at ``wire11911`` (50.4, 158.5 um) on VDD, 11.5 mV, and at
``u_lane0/delaybuf_67_clk`` (50.4, 164.2 um) on VSS, 12.6 mV, both in the
west end of the band between the tile rows. VSS stands at 1.80%, within its
2% share but over the aim of 1.7% that the typical-only SRAM views call for.
The drop study had read 1.75% on release 1.3's placement.

The block draws 166.8 mW at the typical corner over the stream's 1,776.2 ns:
63.9 mW in the eight tiles at 7.99 mW each, 65.9 mW in the eight SRAMs (their
Liberty power of 25.9 mW plus the fixed 40 mW), and 37.0 mW in the top's own
cells (clock 10.8, sequential 11.3, combinational 14.9, of which leakage
1.1). The activity comes from a simulation without cell delays, so glitch
power is left out.

5 Release runs
==============

``signoff run --release`` was run on the databases of this build from the
run's own checkout, each with an output folder of its own and four cores.
Their verdict lines are given below.

::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

6 Views
=======

``make signoff`` wrote the hand-off views of both levels from 23:26 to
00:03, and ``make check-views`` and ``make check-tile-views`` both printed
``VIEWS PASS 3 corners`` by 00:07. The run exited 0 with the line
``make signoff: top sign-off exit 0, own checks exit 0, views exit 0, view
check exit 0``. The largest differences of each comparison were not copied
into this record.

7 Not run
=========

No ``make signoff`` ran at the commit that carries this record. The view
fault test was not run on this build. The typical-only SRAM views make the
block's power and drop estimates.
