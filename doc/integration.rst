.. -----------------------------------------------------------------------------
.. integration.rst    Notes for integrating the block into the DSP
.. -----------------------------------------------------------------------------

=================================
Rankweil-SDM Integration Notes
=================================

1 Design
========

Rankweil-SDM is the four-dimensional soft demapper of the coherent DSP, a hard
macro on ASAP7 for a compute clock of 1.125 GHz (889 ps). The DSP places 32 of
them for a 144 GBd dual-polarization line. Each block takes four 4D symbols
per cycle from carrier recovery on its west edge and returns eight 6-bit LLRs
per symbol to the FEC decoder on its east edge, 22 cycles later and with no
back-pressure. An AXI4-Lite slave on the north edge loads its tables and
scales while the block is idle. The ports, bus formats and registers are given
in the Interface Specification.

The figures in these notes come from the run named beside each of them. The
runs table and records of the repository give the commit of each run, and
the README gives the status of the current release.

2 Outline and pins
==================

The block is a rectangle of 336.96 x 280.80 um (94,618 um2). It contains
eight hardened tiles of 58.32 x 58.32 um in two rows of four and the eight
table SRAMs in the band between the rows. Signals are routed on M1 to M7
inside the block, and M8 and M9 over the whole outline carry the supply mesh
only. The LEF view blocks M1 to M9 over the whole block apart from the pins,
and gives VDD and VSS as pins on the M9 mesh.

The pins are grouped in the next table. Pins on the west and east edges use
M4, and pins on the north and south edges use M5. The positions are those of
run release-4, unchanged since run rebuild-5, and are given in full in the
LEF view.

=================================== ======= ===== ===========================================
Pins                                Edge    Layer Position (um)
=================================== ======= ===== ===========================================
clk                                 south   M5    x = 1.02, at the south-west corner
rst_n, axi_rst_n                    south   M5    x = 5.9 to 6.0
test_mode, scan chains 32 to 39     south   M5    x = 6.1 to 23.9
scan chains of tiles 1, 3, 5, 7     south   M5    x = 33.2 to 33.9, 103.5 to 104.2,
                                                  173.8 to 174.4, 244.0 to 244.7
scan chains of tiles 0, 2, 4, 6     north   M5    the x of the south tile of the column
scan_en                             south   M5    x = 162.6
sym_valid, sym_data[127:0]          west    M4    y = 150.3 to 197.2
llr_valid, llr_data[191:0]          east    M4    y = 196.1 to 217.7
s_axi_*, axi_phase, axi_in_reset    north   M5    x = 22.9 to 33.1
=================================== ======= ===== ===========================================

3 Clocks
========

3.1 Compute clock
-----------------

``clk`` enters at the south-west corner, where the clock spine of the DSP ends
beside carrier recovery. The block contains its own tree from that pin to
every register, tile and SRAM. The chip's tree must therefore deliver
``clk`` to the pin with the block's insertion delay subtracted, so that the
block's registers line up with their neighbors outside.

The insertion and skew seen at the block's registers, measured flat across the
top level and all eight tiles on the final layout and sign-off parasitics, are
given in the next table.

=============================================== ========== ========== ==========
Figure                                          SS         FF         Run
=============================================== ========== ========== ==========
Latest clk register after the clk pin           553.4 ps   382.6 ps   release-6
Latest axi_clk register after the clk pin       553.7 ps   382.4 ps   release-6
Skew across the block                           75.2 ps    65.5 ps    release-6
Port registers of clk, worst from their mean    24.3 ps    17.8 ps    release-6
=============================================== ========== ========== ==========

The specification limits the insertion to 595 ps (714 ps through the
divider), the skew to 100 ps and the port registers to 30 ps from their mean.
The figures above were taken with a BUFx4 driving the pin. A slower edge at
the pin delays the block's first clock buffer and every register with it, by
13 ps at SS from a 5 ps to a 320 ps edge on the netlist of run release-3, and
the timing views carry that dependence (section 9.1). The port budgets of
section 6 are counted from the mean arrival at the port registers, so an
integrating level that times the block from its netlist and SPEF gets the
same figures as sign-off.

3.2 Divided AXI clock
---------------------

``axi_clk`` is made inside the block from ``clk`` by a clock gate that passes
every second pulse, so it has a period of 1,778 ps and never leaves the block.
The AXI ports are timed against it. ``axi_phase`` is high in the ``clk``
cycles that end in an ``axi_clk`` rising edge. The master takes those ``clk``
edges as its own clock edges, launching the AXI inputs and ``axi_rst_n`` there
and sampling the AXI outputs there. It can clock its AXI registers through its
own clock gate with ``axi_phase`` as the enable. At chip level its clock is
then a generated clock of ``clk`` with the edges 1, 2 and 5, like ``axi_clk``
in the block's own constraints.

The divider restarts after every compute reset with a new phase, so the
master follows ``axi_phase`` continuously and never counts cycles on its own.
While ``axi_in_reset`` is high, ``axi_phase`` has no meaning, because
``axi_clk`` runs at the ``clk`` rate during a compute reset.

``axi_in_reset`` is high while the AXI side is in reset, for either reset, and
no AXI ready or valid output is high meanwhile. The master then drops its
valid outputs and abandons every access whose response handshake has not
completed. An abandoned access may or may not have taken effect. After
``axi_in_reset`` falls, the master finds the phase from ``axi_phase`` again,
starts new accesses and repeats those that are still needed. The Interface
Specification, section 8, gives the cycle-exact rules.

4 Resets
========

``rst_n`` and ``axi_rst_n`` are active low and connect at the south-west
corner. Each passes a two-stage synchronizer inside and is timed as an
asynchronous input, with at most 889 ps from the pin to the first stage and
no hold check. The compute reset clears the pipeline, the tiles, the registers
and the divider, and holds the AXI side in reset too. The AXI reset alone
clears the AXI side and the table loader and leaves the symbol stream, the
scales and the drop counter untouched. The tables keep their contents through
either reset. After either reset the block is disabled until CTRL.ENABLE is
set again.

The minimum length of each reset is given in the next table.

=========== ================================== ===================================
Reset       Minimum low time                   Edges with the reset applied
=========== ================================== ===================================
rst_n       4 clk cycles                       at least 3 clk edges
axi_rst_n   4 axi_clk cycles (8 clk cycles)    at least 3 axi_clk edges
=========== ================================== ===================================

At power-up both resets are asserted together with ``clk`` running. The AXI
side leaves reset four ``axi_clk`` edges after the compute reset is released,
or when the AXI reset is released if that is later, and ``axi_in_reset``
falls then. The resets can be asserted and released in any order relative to
each other.

5 Tables and scales
===================

The index and neighbor tables and the two scales are loaded over AXI4-Lite
while the block is idle, in the following steps:

1. Write CTRL with 0, so that the block stops accepting words.
2. Read STATUS until IDLE reads 1. Words in flight drain within 22 cycles.
3. Write each row into ROW_BUF and then its command into TABLE_CMD. Every
   response must be OKAY.
4. Write SCALE0 and SCALE1.
5. Write CTRL with 1.

Both tables must be loaded in full after power-up before ENABLE is set, which
takes 3,584 writes. The scales are 0 after a compute reset. The Interface
Specification, section 7, gives the row layout, the commands and the
read-back procedure. Words that arrive while the block is disabled are dropped
and counted in DROPS.

6 Port budgets
==============

The budgets of the ports are given in the next table. Each delay is the part
of the clock period used outside the block, counted from the mean clock
arrival at the block's port registers. The block was timed with every input
driven by a ``BUFx4_ASAP7_75t_L`` and with 5 fF on every output, or 10 fF on
the LLR outputs. The two resets are bounded from the pin inside the block
instead.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Ports
     - Clock
     - Input
     - Output
     - Reason
   * - sym_valid, sym_data
     - clk
     - 360 ps
     -
     - carrier recovery abuts the west edge
   * - llr_valid, llr_data
     - clk
     -
     - 420 ps
     - the FEC decoder sits east beyond a channel
   * - s_axi_*
     - axi_clk
     - 889 ps
     - 889 ps
     - half the axi_clk period each way
   * - axi_phase, axi_in_reset
     - clk
     -
     - 445 ps
     - half the clk period
   * - rst_n
     - clk
     - asynchronous, 889 ps from the pin to the synchronizer
     -
     - two-stage synchronizer inside, no hold check
   * - axi_rst_n
     - axi_clk
     - asynchronous, 889 ps from the pin to the synchronizer
     -
     - two-stage synchronizer inside, no hold check
   * - test_mode, scan_en, scan_in, scan_out
     - clk
     - 445 ps
     - 445 ps
     - half the clk period, functional mode

In scan shift every port takes 3 ns each way of the 10 ns shift clock.

7 Power
=======

The block has two rails, VDD at 0.70 V nominal and VSS. Each is fed through a
bump array of 50 um pitch that lands on crossings of the M8 and M9 mesh of its
own net. The arrays are centred on the die, with the VSS array about half a
pitch from the VDD array, and each line stands on a strap of its net with its
16 um pad at least 7 um inside the die. They are given in the next table, in
um from the die's lower-left corner.

===== ============================ ============================ =====
Rail  x                            y                            Bumps
===== ============================ ============================ =====
VDD   17.16 + 50 i, i = 0 to 6     17.16 + 50 j, j = 0 to 4,    42
                                   and 262.16
VSS   44.66 + 50 i, i = 0 to 5     39.66 + 50 j, j = 0 to 4     30
===== ============================ ============================ =====

The static IR drop is limited to 3% per rail from the bumps to the cells. The
top level's grid takes 2% of it and the tiles' grids 1%, and drop outside the
block, from the chip's supply to the bumps, is not included. Power and drop
are taken over the sustained symbol stream, the bench's throughput window of
1,998 cycles at 1.125 GHz, at the typical corner. Each SRAM counts its own
Liberty power plus 6 mW (256x256) or 4 mW (256x128), 65.9 mW for the eight at
the stream. The measured figures are given in the next table.

=================================== ============ ================================
Figure                              Block        Run
=================================== ============ ================================
Power, stream window, TT            166.8 mW     release-6 (release 1.4)
Static IR drop, top-level grid, VDD 1.64%        release-6 (release 1.4)
Static IR drop, top-level grid, VSS 1.80%        release-6 (release 1.4)
Static IR drop, tile grid, VDD      0.234%       stream-1 and release-6
Static IR drop, tile grid, VSS      0.199%       stream-1 and release-6
=================================== ============ ================================

Of the 166.8 mW, the eight tiles draw 63.9 mW, the eight SRAMs 65.9 mW and
the top's own cells 37.0 mW (clock 10.8, sequential 11.3, combinational
14.9, with 1.1 mW of leakage among them). Both top rails are within the 2%
share; VSS is 0.10% over the aim of 1.7% that the specification (section
9.4) sets for the typical-only SRAM views. On release 1.3's layout the top's
VSS drop was 2.61% at the stream's power (run stream-1).

The block's power and drop are estimates, because the SRAMs have typical
timing and power views only. Over the whole workload run, most of which is
the table load with the tiles idle, release 1.3 drew 80.5 mW.

8 Scan
======

The block has full scan, with four chains per tile and eight in the top level,
forty in all. Chain i of tile t uses ``scan_in[4t+i]`` and ``scan_out[4t+i]``,
and the top level's chains use bits 32 to 39. Every chain holds at most 1,000
registers. The divider toggle and the first stage of each reset synchronizer
are not on a chain. After the clock tree, the chains are put in the order of
their clock branches, and a lockup latch joins two branches where the shift
path would otherwise need hold buffers.

The modes are set as given in the next table.

========== =========== ========= =============================================
Mode       test_mode   scan_en   Use
========== =========== ========= =============================================
func       0           0         normal operation at 889 ps
shift      1           1         scan shift at 10 ns
========== =========== ========= =============================================

``test_mode`` holds the AXI clock divider open, so every register shifts on
``clk``. ``scan_en`` is also the test enable of every other clock gate. Only
the functional and the shift mode are timed, so capture runs at the shift
clock.

Scan shift and capture change every register and can write the tables, so
both resets are applied and the tables loaded again after scan.

The kit's clock gate (``ICGx1``) conditions its falling clock arc on
``(ENA) + (!ENA * SE)``. With the test enable held at 1, OpenSTA reads that
condition as constant and disables the rising arc from CLK to GCLK as well,
so every register behind a clock gate gets no clock edge, and ``axi_clk``,
which the shift SDC creates on the divider gate's output, starts there with
no source latency. Timed flat in this way on the final netlists and SPEF of
run release-4, the shift mode left 23,912 endpoints unconstrained
(``check_setup -unconstrained_endpoints``), among them every tile chain
output, and the AXI registers lost the clock tree up to the gate, which
``make check-mode-change`` of the same run puts at 332.4 ps at SS. The
functional mode is not affected. The sign-off timer reads the gate without
the condition, and ``make top-margins`` removes it from its own Liberty copies
for the same reason. An integrating level that times the shift mode in
OpenSTA must do the same, so that every chain is timed with its full clock
tree.

9 Hand-off views
================

``make views``, which ``make signoff`` also runs, writes the views of the
block (``sdm_top``) and of the hardened tile (``sdm_tile``) from the routed
databases under ``build/views``. They are listed in the next table.

=================== ============================================================
View                Content
=================== ============================================================
GDS                 layout (the block's includes the tiles)
LEF                 abstract with pins, blockages and supply straps
Liberty, slow       late and early timing models at SS, 0.63 V, 100 C
Liberty, typical    late and early timing models at TT, 0.70 V, 25 C
Liberty, fast       late and early timing models at FF, 0.77 V, 0 C
Netlist             final Verilog netlist with scan
SPEF, slow          parasitics of the final layout at SS
SPEF, typical       parasitics of the final layout at TT
SPEF, fast          parasitics of the final layout at FF
SDC, functional     constraints of the functional mode
SDC, scan shift     constraints of the scan shift mode
=================== ============================================================

The files are named after the level with the corner or mode appended, for
example ``sdm_top_slow.lib``, ``sdm_top_slow_early.lib``,
``sdm_top_fast.spef`` and ``sdm_top_shift.sdc``. The SPEF files are the
sign-off command's own extraction of the final database. The kit has one set
of extraction rules, so the three files carry the same values. Each mode's
SDC is read in a session of its own on the built tree, with the mode selected
as sign-off selects it, and written with every port budget referred to the
register nearest the mean clock arrival.

9.1 Timing views
----------------

The Liberty views are written from the hand-off netlist and the SPEF of the
same corner, one session a corner, because a session with several corners
gives the fast view the slow corner's clock-to-output. Port drivers are
cleared, so that the driver of the clock port is not counted into every arc.
OpenSTA's ``write_timing_model`` gives the arcs, and the values are then set
as follows.

- Setup and hold at each input. The model writer sets the constraints'
  derates aside, so its check values carry no on-chip variation, and a
  derate at the integrating level does not reach a check arc. Each value is
  found again with the 5% derates on: data arrival plus the register's check
  less the clock latency (setup), or latency less arrival plus check (hold),
  the worst over the path ends of one input edge.
- Transitions. Each check is a table over the transition at the input pin
  (``constrained_pin_transition``) and at ``clk`` (``related_pin_transition``),
  on the kit's seven points of 5, 10, 20, 40, 80, 160 and 320 ps. The data
  axis is found with that transition set at every data input and 5 ps at
  ``clk``, and the clock axis with 5 ps at the inputs. The clock edge moves
  every register of the tree by the same latency, so each point is the sum
  of both axes less their common point. The writer also times the far corner
  (320 ps on both axes) and stops if the sum misses it by more than 1 ps.
- Reset inputs. Their bound of one compute period counts from the pin with
  the clock latency ignored, so their setup value counts no latency.
- Clock to output. Each table runs over the transition at ``clk`` and the
  output load. Each row is moved so that, at the specified load (the pin's
  capacitance with 10 fF on the LLR outputs and 5 fF on the others), it gives
  the latest arrival without derates in the late view and the earliest in the
  early view, for that transition at ``clk``. The integrating level applies
  its own derates to these arcs.
- Clock tree. The insertion arcs of ``clk`` (``min_clock_tree_path`` and
  ``max_clock_tree_path``) are tables over the transition at ``clk``, each
  point moved by the change of the earliest or latest register arrival from
  an ideal edge.

The late view serves setup and the early view hold: an integrating level
reads them with ``read_liberty -max`` and ``read_liberty -min``. In the
block's views every arc refers to ``clk``, because a timing model relates its
arcs to clock ports only. The AXI ports, which the block times against
``axi_clk``, therefore need a two-cycle path at the integrating level (setup
2, hold 1) when the block is timed from its view.

The tables give an integrating level the setup and hold of each input for
the slew of its own driver and of its clock. A slow data edge delays the
block's first gate, so setup grows and hold shrinks along the data axis. In
the views of run release-4, the setup of a tile input grows by 23 to 39 ps at
SS from 5 to 160 ps, and that of a block input by 12 to 33 ps. A slow clock
edge delays the first clock buffer and with it every register, so setup
shrinks and hold and the clock-to-output delay grow along the clock axis. On
the netlists of run release-3 an edge of 320 ps moved the registers by about
42 ps at the tile against 5 ps at SS, and by only 13 ps at the block, whose
first clock buffer is larger (Timing Views Against the Netlist, section 6).
Beyond 320 ps the timer extrapolates the last two points.

The top's own flow and its sign-off time each tile through the tile's
abstract views (``build/sdm_tile/views``), which ``write_timing_model``
writes without these corrections. Their check arcs carry no on-chip
variation, and their clock-to-output delay has one table for both analyses.
On the database of run rebuild, a path from ``scan_in[3]`` into tile 0,
whose tile pin sees 145 ps of slew, read 43.7 ps more setup slack through the
abstract than flat (Second ECO Stage, section 1), and on the tile of run
release-1 the abstract read up to 17.9 ps more input setup slack than the
tile's netlist at SS at a sharp edge. The top covers the error with 50 ps of
extra setup margin on paths into the tiles in its second ECO stage and with
the flat timing check across both levels.

The block's timing views are written with the tile's own hand-off views in
place of each tile, the late view read for the late analysis and the early
view for the early one. This matters at the ports wired to tile pins through
a port buffer alone, ``scan_in[0]`` to ``scan_in[31]`` and ``scan_out[0]``
to ``scan_out[31]``. No other port reaches a tile before a register of the
top level. The views of release 1.2 and earlier were written through the
abstract instead, and their figures at these 64 ports are optimistic. Timed
in the functional mode on the final netlists and SPEF of run release-4, once
through the abstract and once flat, the worst slack of these ports differs
as given in the next table in ps, where a negative figure means that the
abstract is optimistic.

================ ======== ======== ========= ========
Ports            Check    SS       TT        FF
================ ======== ======== ========= ========
scan_in[0:31]    setup    -27.3    -17.7     -12.8
scan_in[0:31]    hold     -7.5     -5.1      -4.3
scan_out[0:31]   setup    -4.3     -3.2      -3.0
scan_out[0:31]   hold     -14.8    -10.3     -7.7
================ ======== ======== ========= ========

Every other port agreed within 0.01 ps. An integrating level that reads the
views of release 1.2 or earlier must allow these figures on the tile chain
ports. Written through the tile's hand-off views from the same databases,
the block's views agree with flat timing within 5.64 ps at these ports
(Timing Views Against the Netlist, section 7).

9.2 View check
--------------

``make check-views`` (the block) and ``make check-tile-views`` (the tile)
time each level's ports from its late and early views in a one-cell wrapper,
and from its netlist with the SPEF of the same corner, both under the
functional constraints with the budgets counted from the clock edge at
``clk``. Three comparisons are made. In the plain one every input keeps the
constraints' BUFx4 driver. In the slow-edge one every data input of both
sides gets a transition of 150 ps in place of the driver, and in the
slow-clock one ``clk`` gets 120 ps as well. Both transitions lie between the
tables' points, so the interpolation is tested too. A check fails where a
port group's worst slack differs by more than 10 ps in any comparison. The
next table gives the largest difference of each kind in ps, for the tile's
views with the clock axis, written from the databases of run release-3, and
the block's views written through them from those of run release-4, which
are identical (Timing Views Against the Netlist, sections 6 and 7).

======= ======= ========== ============ ========== ============= ============
Level   Corner  Comparison Input setup  Input hold Output setup  Output hold
======= ======= ========== ============ ========== ============= ============
block   slow    plain      4.4          4.2        4.8           5.6
block   typical plain      3.5          3.5        3.8           3.8
block   fast    plain      3.0          3.0        3.2           3.3
block   slow    slow edge  5.3          4.6        4.8           5.6
block   typical slow edge  4.3          3.8        3.8           3.8
block   fast    slow edge  3.6          3.3        3.2           3.3
block   slow    slow clock 0.5          2.3        2.2           0.7
block   typical slow clock 0.4          0.4        0.5           0.4
block   fast    slow clock 0.3          0.4        0.8           0.3
tile    slow    plain      1.4          0.3        0.6           1.4
tile    typical plain      1.0          0.3        0.5           1.0
tile    fast    plain      0.8          0.3        0.4           0.8
tile    slow    slow edge  1.5          0.6        0.6           1.4
tile    typical slow edge  1.1          0.5        0.5           1.0
tile    fast    slow edge  0.8          0.5        0.4           0.8
tile    slow    slow clock 0.1          0.1        0.1           0.1
tile    typical slow clock 0.1          0.1        0.1           0.1
tile    fast    slow clock 0.1          0.1        0.1           0.1
======= ======= ========== ============ ========== ============= ============

The block's differences with a driver at ``clk`` come from the view's
lumped pin capacitance. The BUFx4 drives the whole 11.6 fF of the ``clk``
net at once and gives the view a 41.7 ps edge at SS, while in the netlist the
wire's resistance shields the driver and the first clock buffer sees a
faster one. Every path of the block then reads about 4.5 ps later from the
view, and the tile chain ports, whose tile views add up to 1.5 ps, up to
5.6 ps. The views of release 1.2, whose tables have no clock axis, differ by
up to 8.8 ps at the block and 27.1 ps at the tile in the slow-clock
comparison. The views of release 1.1, whose input checks are single values,
differ in the slow-edge comparison by up to 31.4 ps of input setup and
29.2 ps of input hold at the block, and by up to 34.2 ps and 22.4 ps at the
tile. The views of release 1.0, written by ``write_timing_model`` alone, read
23 to 48 ps more input setup slack, 11 to 27 ps more input hold slack and 10
to 19 ps more output hold slack than the netlist, and 312 to 447 ps more on
the reset inputs.

The netlist side of ``make check-views`` times the block flat, with the tile
netlist and the tile's SPEF of the corner in each of the eight instances, so
the check covers the paths through the tiles as well. The tile chain ports
form a group of their own (``tile_scan``), apart from the top level's chains.
Through the abstract, that group fails the check at SS by up to 32.8 ps,
which the view fault test confirms in every run. Up to release 1.2 the
netlist side read the abstract as well and could not see this error.

The SRAM timing views are typical only. Paths through the SRAMs are timed with
a derate of 10%, and every figure that rests on them is an estimate.

10 Open items
=============

The block passes every check of the sign-off in release 1.4 (run release-6),
whose view checks pass at all three corners. The views of release 1.3 agree with each level's netlist and SPEF within
5.64 ps in every comparison, the block's timed flat with its tiles
(section 9.2). The README lists what is open.
