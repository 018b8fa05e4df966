.. -----------------------------------------------------------------------------
.. flat.rst    Flat timing, clock, scan and SLVT of run top-D
.. -----------------------------------------------------------------------------

Flat Results of Run top-D
=========================

The project's own scripts read the routed top (run top-D) and the signed-off
tile (run tile-1) together: the top's final netlist and parasitics, and the
tile's netlist and parasitics once for each of its eight instances, with no
net left unannotated. The results are given in the next table.

+----------------------------------+-------------------+-------------------+--------+
| Check (script)                   | Slow corner       | Fast corner       | Result |
+==================================+===================+===================+========+
| Running-minimum loop, setup, all | +194.28 ps        | +505.78 ps        | pass   |
| 8 tiles (flat_timing.tcl)        |                   |                   |        |
+----------------------------------+-------------------+-------------------+--------+
| Running-minimum loop, hold, all  | +38.95 ps         | +13.61 ps         | pass   |
| 8 tiles (flat_timing.tcl)        |                   |                   |        |
+----------------------------------+-------------------+-------------------+--------+
| Whole block, setup               | -104.98 ps        | n/a               | fail   |
+----------------------------------+-------------------+-------------------+--------+
| Whole block, hold                | -13.14 ps         | -14.58 ps         | fail   |
+----------------------------------+-------------------+-------------------+--------+
| Clock insertion, clk             | 645.3 ps (595)    | 413.8 ps          | fail   |
| (flat_clock.tcl)                 |                   |                   |        |
+----------------------------------+-------------------+-------------------+--------+
| Clock insertion, axi_clk         | 644.3 ps (714)    | 424.6 ps          | pass   |
+----------------------------------+-------------------+-------------------+--------+
| Clock skew, clk (flat_clock.tcl) | 147.2 ps (100)    | 104.7 ps          | fail   |
+----------------------------------+-------------------+-------------------+--------+
| Scan shift, 40 chains            | 15,747 scan flops, every chain length | pass   |
| (scan_shift.py)                  | and pattern right                     |        |
+----------------------------------+---------------------------------------+--------+
| SLVT share (slvt_share.py)       | 11.80% of 160,705 cells (limit 25%)   | pass   |
+----------------------------------+---------------------------------------+--------+
| Floorplan and scan targets       | utilization 52.07%, aspect 1.1957,    | pass   |
| (check_floorplan.tcl)            | 5,083 of 5,083 top registers scan     |        |
+----------------------------------+---------------------------------------+--------+

The loop is closed at one cycle in all eight instances. Every path into and
around the running-minimum registers launches at 0 ps and is captured at
889 ps, with the same slack in each tile, since the tiles are one layout.

The block's setup miss runs from the table loader's ``table_read`` register
into the index table's ``addr_in`` pins in lane 3 (-104.98 ps), and its hold
misses are on the symbol input ports and the scan input of the top's first
chain. Both follow from the clock tree of run top-D, which places the
registers on port paths up to 73.5 ps from their mean arrival, and which
misses the insertion and skew limits. The sign-off command's timing group on
the same database agrees on the setup path and adds slew misses (94 pins at
most 370 ps against 320 ps) and a clock-pin slew of 274 ps at a synchronizer
first stage.
