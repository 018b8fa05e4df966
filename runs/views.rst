.. -----------------------------------------------------------------------------
.. views.rst    Timing views against the netlist
.. -----------------------------------------------------------------------------

==================================
Timing Views Against the Netlist
==================================

1 Finding
=========

In run release-1, ``make check-views`` failed at every corner. The block's
Liberty views read more slack than its netlist with the sign-off SPEF, as the
next lines of its report show for the slow corner (slack in ps).

::

    slow     sym     input setup       700.97     662.86      38.11  FAIL
    slow     s_axi   input setup       809.29     761.38      47.91  FAIL
    slow     s_axi   input hold       -378.54    -405.79      27.25  FAIL
    slow     llr     output hold       559.91     544.53      15.38  FAIL
    slow     reset   input setup      1107.86     660.64     447.22  FAIL

Across the three corners the differences were 23 to 48 ps of input setup,
11 to 27 ps of input hold, 10 to 19 ps of output hold and 312 to 447 ps on
the reset inputs. The views were then written by ``write_timing_model`` in
the flow's session of each corner, from the routed database and the flow's
own SPEF.

2 Causes
========

Each difference was traced on the database of release-1 by timing single
ports on both sides and by reading the OpenSTA source of the model writer.

1. **Derates.** The model writer moves the constraints' derates aside while it
   times the block, so its setup and hold values are those of a block without
   on-chip variation. A derate of the integrating level acts on delay arcs and
   never on check arcs. The input setup difference is 5% of the data path and
   5% of the clock latency, about 38 ps at SS, and the input hold difference
   comes the same way.
2. **Reset bound.** The reset inputs are bounded by ``set_max_delay
   -ignore_clock_latency 889``. The model writer subtracts the register's clock
   latency (411 ps for ``rst_n``) from each check value all the same, which a
   check relative to ``clk`` then returns as extra slack.
3. **One delay for both analyses.** A clock-to-output arc holds only the
   latest arrival, so hold at the outputs was timed on the slowest path.
4. **Port net parasitics.** After ``write_timing_model`` returns, the port
   nets have no parasitics in the session: a path to ``llr_data[29]`` read
   720.61 ps after the call, where it read 741.71 ps with the nets annotated.
   The clock-to-output tables were also built at the driver's own load, and a
   load at the far end of a resistive output wire comes out faster than in
   the netlist (10.5 ps on ``s_axi_rdata`` at FF).

3 Fix
=====

``flow/timing_view.tcl`` writes both levels' Liberty views from the hand-off
netlist and the sign-off SPEF of the same corner in a timer session of its
own. It calls ``write_timing_model``, reads the SPEF again, and then rewrites
the values.

- Each setup and hold value is the worst, over the path ends of one input
  edge, of arrival plus check less latency (setup) or latency less arrival
  plus check (hold), with the derates on. Recovery counts as setup and
  removal as hold. The reset bound counts no latency, and any other path
  delay stops the writer.
- Each clock-to-output table is moved so that at the specified load it gives
  the latest arrival without derates (late view, ``NAME_CORNER.lib``) or the
  earliest (early view, ``NAME_CORNER_early.lib``).
- The writer stops if any check or clock-to-output value of the model finds
  no figure, or if it found a margin for which the model has no arc.

The view check reads the late view with ``read_liberty -max`` and the early
one with ``-min``. The tile gets the same views and a check of its own
(``make check-tile-views``). The top's flow still reads the tile's abstract
views from the flow, which the top's margins and the flat timing check cover.

4 Result
========

The views were written at commit a86e312 from the database of release-1, and
both checks passed at all three corners. The largest difference of each kind
is given in ps in the next table.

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

The reset inputs now differ by 4.3 ps at SS, from 447.2 ps. The tile's
abstract view, as the top's flow reads it, differs from the tile's netlist by
up to 17.9 ps of input setup and 15.8 ps of input hold at SS.

The fault test of the check (``tests/views_fault.sh``) has five cases, all of
which fail as they must: no view, the slow view timed at the fast corner, the
late view read for hold (18.3 ps of output hold), the tile's abstract view as
the hand-off view (15.6 ps of input hold) and LLR ports without output
delays.

5 Input checks on a transition axis
===================================

The views of release 1.1 gave each input one setup and one hold value,
found with a sharp edge at the pin. The second ECO stage had already met the
cost of that on the tile's abstract view: an input that saw 145 ps of slew
read 43.7 ps more setup slack than flat timing. The hand-off views carried
the same kind of value, and the view check could not see it, because its
inputs were driven by a BUFx4 with a short edge (11.4 ps at the tile's
``in_valid``). With 150 ps at every data input, the old views fail by 20 to
34 ps, as the next lines of the tile's report show.

::

    slow     feed    input setup       608.97     588.16      20.81  FAIL  slow-edge
    slow     feed    input hold       -138.74    -116.54     -22.20  FAIL  slow-edge
    slow     scan    input setup       240.09     205.91      34.18  FAIL  slow-edge

``flow/timing_view.tcl`` now finds every input's margins at the kit's seven
transition points (5 to 320 ps), with ``set_input_transition`` on every data
input and ``clk`` left ideal, and writes each check as a table on a template
whose variable is ``constrained_pin_transition``. In a one-cell wrapper on the
tile's slow view, ``in_valid`` then read a rise setup of 40.81 ps at 5 ps,
41.59 ps at 7.5 ps and 64.15 ps at 150 ps, as the table interpolates, and
86.35 ps at 500 ps by extrapolation. The view check gained a slow-edge
comparison with 150 ps at every data input on both sides. A driving cell
takes precedence over ``set_input_transition`` in OpenSTA (without the
drivers cleared, ``in_valid`` kept its 11.4 ps edge), so the check clears
them and stops unless every data port shows the transition.

Both levels' views were written from the netlists and SPEF of run release-2.
The largest input differences in ps are given in the next table for the old
and new views in the slow-edge comparison.

======= ======= ============ ========== ============ ==========
Level   Corner  Old setup    Old hold   New setup    New hold
======= ======= ============ ========== ============ ==========
block   slow    31.4         29.2       0.3          0.1
block   typical 29.1         23.5       1.7          1.7
block   fast    25.4         20.4       2.0          2.2
tile    slow    34.2         22.4       4.4          5.9
tile    typical 31.4         21.3       2.7          3.6
tile    fast    26.5         18.1       1.8          2.4
======= ======= ============ ========== ============ ==========

In the plain comparison the block's largest input difference rose from
4.4 ps to 7.5 ps (``s_axi`` setup at SS) and the tile's from 2.6 ps to
6.2 ps. The old single values, taken at a sharp edge, had offset part of two
errors that remain: the driver's delay into the view pin's lumped
capacitance, and at the tile the BUFx4 edge at ``clk``, which slows the
first clock buffer by 4.1 ps in the netlist. The output figures did not
change.

Writing the views took 94 to 100 s a corner for the tile and 231 to 276 s
for the block on four threads, with at most 0.6 GB. The file times of
release-2 give about 36 s and 62 s for the single values. The fault test
gained a case that cuts every check table of the block's slow views back to
its first point. It fails the slow-edge
comparison by 17.1 to 30.0 ps of input setup and hold, while the plain
comparison passes, and all six cases failed as they must. The flows of the
tile and the block, which read the tile's abstract views, were not rerun,
and ``make views`` was not run as a whole.

The views of release 1.2, written by ``make views`` from the databases of
run release-3, are identical to these, byte for byte (runs/release_1_2.rst).

6 Tables on the clock transition
================================

The views of release 1.2 timed every register from an ideal edge at
``clk``. Their checks were tables over the data input's transition only, the
clock-to-output tables ran over the load only, and the clock tree arcs were
single values. An integrating level delivers ``clk`` with the edge of its
last clock buffer, which slows the block's first clock buffer and so every
register behind it. On the tile's slow netlist of release-3 the capture
latency of the 50 worst setup ends moved by 1.4 ps at a 5 ps edge, 5.6 ps at
20 ps and 43.2 ps at 320 ps, against an ideal edge, all by the same amount.
Over all 1,334 registers the spread of the latest clock arrivals stayed at
20.0 to 20.1 ps. The block's first clock buffer is a BUFx12f, and there the
latency moved by 13.0 ps from 5 to 320 ps.

The view check gained a slow-clock comparison, with 120 ps at ``clk`` on both
sides and the 150 ps edge kept at every data input. The views of release 1.2
fail it at every corner of the tile, by 14.4 to 27.1 ps, as the next lines of
its report show. At the block they differ by up to 8.8 ps, inside the 10 ps
tolerance.

::

    slow     static  input hold       -104.40    -131.55      27.15  FAIL  slow-clock
    slow     result  output setup      288.91     261.95      26.96  FAIL  slow-clock
    fast     feed    input setup       603.62     618.03     -14.41  FAIL  slow-clock

``flow/timing_view.tcl`` now writes every check as a table over
``constrained_pin_transition`` and ``related_pin_transition`` on the kit's
seven points, every clock-to-output delay as a table over the transition at
``clk`` and the load, and the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs as tables over the transition at ``clk``. The
data axis is timed with 5 ps at ``clk`` and the clock axis with 5 ps at the
data inputs, and each point is their sum less the common point. Because the
clock edge moves every register by the same latency, the sum is exact as long
as that holds, so the writer also times the far corner (320 ps on both axes)
and stops if any check misses it by more than 1 ps. It missed by at most
0.08, 0.15 and 0.00 ps at the tile's three corners and by 0.00 ps at the
block's. The reset inputs, whose bound ignores the latency, have flat clock
axes.

The views of both levels were written with the new writer from the
netlists and SPEF of run release-3, on four threads beside the routing of run
release-4, and checked at every corner. The largest differences in ps are
given in the next table, for the views of release 1.2 and the new ones.

======= ======= ========== ========== ==========
Level   Corner  Comparison Old        New
======= ======= ========== ========== ==========
block   slow    plain      7.5        4.5
block   slow    slow edge  0.3        4.5
block   slow    slow clock 8.8        2.3
block   typical slow clock 6.0        0.5
block   fast    slow clock 4.5        0.4
tile    slow    plain      6.2        1.4
tile    slow    slow edge  5.9        1.5
tile    slow    slow clock 27.1       0.1
tile    typical slow clock 20.9       0.1
tile    fast    slow clock 16.1       0.1
======= ======= ========== ========== ==========

The tile now agrees within 1.5 ps in every comparison, its BUFx4 edge at
``clk`` included. At the block every path reads about 4.5 ps later from the
view when ``clk`` keeps its driver. The BUFx4 there drives the view pin's
lumped 11.6 fF and gives a 41.7 ps edge, while in the netlist the resistance
of the ``clk`` wire shields the driver and the first buffer sees a faster
edge. The old views' 0.3 ps in the block's slow-edge comparison came from
two errors that cancelled, the missing clock axis and this lumped load. Both
views pass the plain and slow-edge comparisons.

Writing the views on four threads took 188 to 210 s a corner for the tile
and 468 to 576 s for the block, about twice the time of the single clock
point. The fault test gained a case that drops the clock axis from the tile's
slow views (``tests/views_cut.py``), which fails the slow-clock comparison by
23.1 ps of input setup, and its scalar case now cuts the two-axis tables with
the same script. All seven cases failed as they must on the new views. The
flows of both levels read the tile's abstract views and were not rerun, and
``make views`` was not run as a whole.

7 Tiles inside the block's views
================================

The block's timing views were written with the tile's abstract views in
place of each tile, and the block's view check read the same abstract on its
netlist side, so it compared the writer with itself wherever a path crossed
a tile. Every other path of the block starts or ends at a top-level
register, but ``scan_in[0]`` to ``scan_in[31]`` and ``scan_out[0]`` to
``scan_out[31]`` reach the tiles' chain pins through one port buffer each.
Timed in the functional mode on the final netlists and SPEF of run
release-4, once through the abstract and once flat with the tile netlist and
SPEF in all eight instances, those 64 ports read up to 27.3 ps more input
setup slack and 14.8 ps more output hold slack at SS through the abstract,
while every other port agreed within 0.01 ps. About 15 ps of the input figure
went away with the derates removed on both sides, which is the on-chip
variation that the abstract's checks lack. The output hold error stayed, as
the abstract has one clock-to-output table for both analyses. The check had
not seen this, because its scan group also held the eight top-level chains,
whose slack is worse.

The writer now reads the tile's hand-off views in place of the abstract,
the late view with ``read_liberty -max`` and the early view with ``-min``,
and stops unless both are loaded and the block holds the tile. The top's
flow and sign-off still read the abstract. The netlist side of the block's
check now times the block flat: the tile netlist is read ahead of the
block's, the abstract is left out (OpenSTA links a library cell ahead of a
module of the same name, so the side stops if any tile is not linked to its
netlist), and the tile's SPEF of the corner is read onto every instance
after the block's SPEF. The annotation check counts the block and each tile
apart. The tile chains form their own group, ``tile_scan``.

The old netlist side read the block's SPEF twice, once before and once after
the constraints. On the flat design a second read cut the nets that cross
into a tile at the tile pin (1,538 partly annotated drivers), and a second
read of the tile SPEF added its capacitance again, which put ``tile_scan``
121.6 ps off without tripping the annotation check. Each SPEF is now read
once, before the constraints, and the figures of the top-only groups did not
change.

The block's views were written with the new writer from the netlist and
SPEF of run release-4 and the tile's clock-axis views of section 6, and
checked at every corner. The largest difference of each group in ps is
given in the next table, with views through the abstract checked the same
way, at SS only, as the fault test does.

============ ========= ========= ========= ========== ====================
Group        SS        TT        FF        At SS in   Through the abstract
============ ========= ========= ========= ========== ====================
tile_scan    5.64      4.32      3.63      slow-edge  32.84 (FAIL)
scan         4.50      3.69      3.18      slow-edge  4.50
sym          4.55      3.74      3.30      slow-edge  4.55
llr          4.48      3.68      3.17      plain      4.48
s_axi        4.49      3.70      3.34      slow-edge  4.49
reset        0.27      0.21      0.20      plain      0.27
status       4.49      3.70      3.18      plain      4.49
============ ========= ========= ========= ========== ====================

The new views pass every comparison within 5.64 ps. Through the abstract,
``tile_scan`` fails every comparison at SS, by 26.69 ps (plain), 32.84 ps
(slow edge) and 27.94 ps (slow clock) of input setup and by 19.24 ps and
14.33 ps of output hold, and every other group passes with the same figures
as the new views. The flat ``tile_scan`` slacks equal those of the
functional-mode study above to the hundredth. The offset of about 4.5 ps on
the top-only groups is the lumped ``clk`` pin load of section 6 and was
there before. ``make check-tile-views`` passed unchanged, within 1.46 ps.

The fault test gained a case that writes the slow views through the abstract
and expects ``tile_scan`` to fail, and all eight cases failed as they must.
The block's views took 5.9 to 6.4 minutes a corner on four threads, and the check 3.3 minutes for three corners, each flat
netlist session 51 to 66 s. The runs used make with every other prerequisite
held old, so ``make views`` and ``make signoff`` were not run as a whole,
and CI was not run. The flat comparison above was made with an OpenSTA
session of its own that is not part of the repository, and the new check
repeats its ``tile_scan`` figures.
