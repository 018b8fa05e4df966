.. -----------------------------------------------------------------------------
.. top_a.rst    Top floorplan and clock tree trial
.. -----------------------------------------------------------------------------

Run top-A: Floorplan and Clock Tree Trial
=========================================

The top was synthesized (26,965 cells, 5,086 registers, 44 clock gates,
16.4% SLVT), floorplanned and placed while the tile was still being built,
on a planned abstract of the tile of the planned side (56.70 um) with its
pins in the tile flow's order. That abstract was never committed. Without the
tile's Liberty the timer saw no path into or out of a tile.

At placement the worst setup slack was +24.0 ps, on ``scan_en`` into the
clock gates' test enables, and +140.8 ps register to register. Hold at the
fast corner was -14.1 ps on table write data into the macros' ``wd_in``,
which needs 50 ps of hold.

A clock tree trial showed the divider's clock gate hung behind 24 delay
buffers, so the ``axi_clk`` registers arrived 353 ps after the ``clk``
registers. Repair after the tree then read -719 ps setup and -652 ps hold
and stopped at its buffer limit (RSZ-0060). The post-tree script now moves
the gate's clock pin up its branch, which brought the offset to +29 ps, and
hold repair closed at +9.5 ps with 5,400 buffers. The remaining setup miss
of -122.8 ps was again ``scan_en`` into the clock gates.
