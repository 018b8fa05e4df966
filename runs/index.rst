.. -----------------------------------------------------------------------------
.. index.rst    Implementation runs of sdm_tile and sdm_top
.. -----------------------------------------------------------------------------

====================
Rankweil-SDM Runs
====================

1 Runs table
============

Every implementation run that decided something is listed in the next table.
Slacks are at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast
corner for hold, with 5% derates and 27 ps setup or 8 ps hold uncertainty.
A run marked "ideal" was timed before the clock tree, with ideal clocks and
estimated parasitics. The record of each run follows the table.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 10 10 10 10 8 14

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - tile-1
     - placed (ideal)
     - +48.2
     - 0
     - n/a
     - n/a
     - n/a
     - 13,916
     - 1,830.1
   * - tile-1
     - clock tree
     - +13.9
     - 0
     - +10.1
     - n/a
     - n/a
     - n/a
     - n/a
   * - tile-1
     - routed, sign-off
     - +3.3
     - 0
     - +8.7
     - 0
     - 0
     - 15,252
     - 1,952.9
   * - top-A
     - placed (ideal)
     - +24.0
     - 0
     - -14.1
     - n/a
     - n/a
     - 26,965
     - 3,464.6
   * - top-A
     - clock tree (trial)
     - -719 then -122.8
     - n/a
     - -652 then +9.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - top-B
     - placed (ideal)
     - -147.1 (flow), -11.4 (sign-off view)
     - n/a
     - -14.3
     - n/a
     - n/a
     - 26,965
     - 3,464.6
   * - top-C
     - placed (ideal)
     - -9.6
     - -28
     - -15.2
     - n/a
     - n/a
     - 28,313
     - 4,011
   * - top-D
     - global route
     - -39.3 (flow)
     - -112
     - +10 (flow)
     - 0
     - n/a
     - 38,680
     - 4,897
   * - top-D
     - routed, own STA
     - -105.0
     - -1,670
     - -10.2
     - 0
     - 0
     - 38,680
     - 4,897
   * - top-E
     - routed, sign-off (slack, clocks, electrical)
     - +19.9
     - 0
     - -7.2 (func), -73.9 (shift)
     - 0
     - 0
     - n/a
     - n/a

   * - rebuild
     - routed, ECO, sign-off
     - +18.2
     - 0
     - -0.5
     - 0
     - 0
     - 35,975
     - 4,693.6
   * - rebuild
     - ECO stage 2, round 1, sign-off
     - +26.6
     - 0
     - +4.4
     - 0
     - 0
     - 36,127
     - 4,705.0
   * - rebuild-2
     - global route (flow)
     - -13.8
     - n/a
     - +0.7
     - 0
     - n/a
     - n/a
     - n/a
   * - rebuild-2
     - ECO stage 2, round 1 (full route), sign-off
     - +2.3
     - 0
     - +4.2
     - 0
     - 0
     - 42,626
     - 5,193.6
   * - rebuild-2, tap split
     - global route (flow), not routed
     - +2.6
     - n/a
     - met
     - 0
     - n/a
     - n/a
     - n/a
   * - rebuild-3
     - global route (flow)
     - +2.6
     - n/a
     - met
     - 0
     - n/a
     - n/a
     - n/a
   * - rebuild-3
     - ECO stage 2, round 2 (full route), sign-off
     - -22.3
     - -22.3
     - +4.2
     - 0
     - 0
     - 35,917
     - 4,698.5
   * - rebuild-3, scan pins
     - global route (flow), not routed
     - +9.4
     - n/a
     - met
     - 0
     - n/a
     - n/a
     - n/a
   * - rebuild-4
     - global route (flow)
     - +9.4
     - n/a
     - met
     - 0
     - n/a
     - n/a
     - n/a
   * - rebuild-4
     - ECO stage 2, round 2 (full route), sign-off PASS
     - +20.6
     - 0
     - +4.8
     - 0
     - 0
     - 36,832
     - 4,804.4
   * - rebuild-5
     - detailed route (flow extraction), new outline
     - +58.5
     - n/a
     - -11.5
     - 0
     - n/a
     - n/a
     - n/a
   * - rebuild-5
     - ECO stage 2, round 2 (full route), sign-off FAIL
     - +58.3
     - 0
     - -14.1
     - 0
     - 0
     - 37,547
     - 4,874.4
   * - rebuild-5
     - ECO stage 2, round 3 (full route), sign-off FAIL
     - +61.8
     - 0
     - -0.6
     - 0
     - 0
     - 39,783
     - n/a
   * - release-1
     - tile, routed, sign-off PASS
     - +29.7
     - 0
     - +9.0
     - 0
     - 0
     - 15,192
     - 1,954.4
   * - release-1
     - ECO stage 2, round 2 (full route), every sign-off check passes
     - +58.5
     - 0
     - +13.4
     - 0
     - 0
     - 36,262
     - 4,769.2
   * - release-2
     - tile, routed, sign-off PASS
     - +29.7
     - 0
     - +9.0
     - 0
     - 0
     - 15,192
     - 1,954.4
   * - release-2
     - ECO stage 2, round 2 (full route), sign-off PASS
     - +58.5
     - 0
     - +13.4
     - 0
     - 0
     - 36,262
     - 4,769.2
   * - release-3
     - tile, routed, sign-off PASS
     - +29.7
     - 0
     - +9.0
     - 0
     - 0
     - 15,192
     - 1,954.4
   * - release-3
     - ECO stage 2, round 2 (full route), sign-off PASS
     - +58.5
     - 0
     - +13.4
     - 0
     - 0
     - 36,262
     - 4,769.2
   * - release-4
     - tile, routed, sign-off PASS
     - +29.7
     - 0
     - +9.0
     - 0
     - 0
     - 15,192
     - 1,954.4
   * - release-4
     - ECO stage 2, round 2 (full route), sign-off PASS
     - +58.5
     - 0
     - +13.4
     - 0
     - 0
     - 36,262
     - 4,769.2
   * - release-5
     - tile, routed, sign-off PASS
     - +29.7
     - 0
     - +9.0
     - 0
     - 0
     - 15,192
     - 1,954.4
   * - release-5
     - ECO stage 2, round 2 (full route), sign-off PASS
     - +58.5
     - 0
     - +13.4
     - 0
     - 0
     - 36,262
     - 4,769.2
   * - stream-1
     - release-5's databases, power and drop over the stream only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - grid-1
     - ECO stage 2, round 2 (full route), sign-off FAIL on a stale pending row; flat clock FAIL
     - +39.0
     - 0
     - +6.2
     - 0
     - 0
     - 37,301
     - 4,874.3
   * - release-6
     - tile, routed, sign-off PASS
     - +29.7
     - 0
     - +9.0
     - 0
     - 0
     - 15,192
     - 1,954.4
   * - release-6
     - ECO stage 2, round 2 (full route), sign-off PASS
     - +29.9
     - 0
     - +13.2
     - 0
     - 0
     - 37,032
     - 4,843.7

Cells and area of the top are its own standard cells, without tiles and
tables. The rows of top-A and top-B count them after synthesis. From top-D on,
the counts are those of the routed database, with scan, clock tree, hold and
repair buffers. The 36,262 cells of release-1 to release-5 (37,032 in
release-6) are the placed
cells that sign-off counts in the final database, against 27,142 after
synthesis. The record of top-C does not say at which stage its count was
taken. The figures of tile-1 at sign-off come from ``signoff run
signoff/sdm_tile.toml``, recorded in runs/signoff.csv.

2 Records
=========

.. toctree::

   sizing
   tile_1
   top_a
   top_b
   tile_signoff
   top_d
   flat
   top_e
   rebuild
   eco2
   rebuild_2
   rebuild_3
   rebuild_4
   rebuild_5
   port_model
   release_1_0
   views
   release_1_1
   release_1_2
   release_1_3
   power_stream
   release_1_4
   rtl_freeze
