.. -----------------------------------------------------------------------------
.. top_b.rst    Top placement on the routed tile's views
.. -----------------------------------------------------------------------------

Run top-B: Placement on the Tile's Views
========================================

The die was derived again from the routed tile's LEF (58.32 um). Tiles and
tables of 51,476 um2 with 2 um halos and 3,465 um2 of cells, at 52% and 1.2:1,
give 356.40 x 298.08 um. The tiles stand in two rows of four with channels of
11.952 um, and the tables in the band between them, each lane's index and
neighbor table facing a 20 um logic channel under the west half of its tiles,
where the tile's 216 neighbor pins lie.

With the flow's SDC the worst setup slack at placement was -147.1 ps, from
``scan_en`` into the tiles' ``scan_en`` pins and the clock gates' test
enables. In the functional mode of sign-off, which holds ``scan_en`` and
``test_mode`` at 0, the worst path was -11.4 ps, from a tile's ``scan_out``
to its port with ideal clocks, where the tile's own insertion delay (191 ps
in its view) is not yet offset by an earlier tile clock pin. Register to
register the slack was +152.3 ps, the top-to-tile inputs +327 ps, the tile
outputs to the lane merge +419 ps and ``axi_clk`` +248.5 ps.

The placed layout is shown in runs/sdm_top_placed.png, drawn by the top
flow's picture script. The logic gathers in the band's logic channels and
along the north side of the band, and the rows south of the tables are
nearly empty.

Open after this run: scan replacement and stitching at the top, the clock
tree on the real views, and routing.
