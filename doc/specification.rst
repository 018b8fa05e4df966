.. -----------------------------------------------------------------------------
.. specification.rst    Soft demapper block specification
.. -----------------------------------------------------------------------------

==========================
Rankweil-SDM Specification
==========================

1 Design
========

Rankweil-SDM is the four-dimensional soft demapper of a coherent optical DSP.
It is one hard macro on ASAP7 with a compute clock of 1.125 GHz (889 ps), and
the DSP places 32 of them for a 144 GBd dual-polarization line. In every clk
cycle the block can take four 4D symbols from carrier recovery. For each
symbol it decides the nearest point of the D4 lattice, maps that point to a
member of a 256-point constellation, and returns eight 6-bit LLRs to the FEC
decoder after a constant latency. The constellation labels, the neighbor data
and the LLR scale factors are loaded over AXI4-Lite while the block is idle.

The block is built at two levels. The top level holds the input and output
pipeline, four lanes with their slicers and eight table SRAMs, the registers
and the clock and reset logic. The tile is hardened once and placed eight
times, and each tile turns the neighbor metrics of one symbol into its eight
LLRs.

1.1 Data flow
-------------

A bus word of four symbols is registered at the west edge and carried to the
four lanes, one lane per symbol position. At the second register the block
decides whether to accept the word. Accepted words go to the north tiles and
the south tiles in turn, and a word that cannot be accepted is dropped and
counted.

In each lane the coset slicer rounds the symbol to the nearest D4 point. A
point inside the box of coordinates -4 to 3 addresses the index table
directly, and a point outside it is first folded onto its nearest
constellation member. The index table gives the member's 8-bit label. The
neighbor table row at that label gives the member's coordinates and the label
and validity of each of its 24 nearest D4 neighbors. The lane subtracts the
member from the symbol to form the residual, and passes the label, the
neighbor row and the residual to one of its two tiles.

The tile computes a metric for each neighbor from the residual alone. For each
label bit it keeps the smallest metric among the neighbors that flip that bit,
and it scales this gap into the bit's LLR. The tile outputs merge by their
valid bits and travel to the output register at the east edge.

1.2 Hierarchy
-------------

The top level ``sdm_top`` contains the instances in the following table. Tile
2i is the north tile of lane i and tile 2i+1 its south tile.

=================== ==================== =================================================
Instance            Module               Function
=================== ==================== =================================================
u_clock_reset       sdm_clock_reset      reset synchronizers, AXI clock divider
u_regs              sdm_regs             AXI4-Lite slave, registers, table loader
u_input             sdm_input_stage      input register, accept decision, counters
u_lane0..u_lane3    sdm_lane             slicer, fold, table lookups, residual, tile feed
u_tile0..u_tile7    sdm_tile             metrics, running minima and LLRs
u_output            sdm_output_stage     lane merge, transport, output register
=================== ==================== =================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``sdm_sram_index``, ``sdm_sram_neighbor``, ``sdm_clock_gate`` and ``sdm_sync``.

1.3 Parameters
--------------

The package ``sdm_pkg`` sets the number of candidates that a tile evaluates
per cycle. The values that follow from it are given in the next table.

=============================== ========= ========= ==========================================
Parameter                       N = 12    N = 8     Meaning
=============================== ========= ========= ==========================================
CANDIDATES_PER_CYCLE (N)        12        8         neighbor metrics per tile per cycle
PASSES                          2         3         24 / N, tile cycles per symbol
TILE_LATENCY                    8         9         tile in_valid cycle to out_valid cycle
L                               22        23        sym_valid cycle to llr_valid cycle
Symbols per cycle               4         8/3       8 N / 24, the sustained rate of the block
=============================== ========= ========= ==========================================

N = 12 is built. The choice between 8 and 12 was made from the first
synthesis (section 7.4), and the block rate follows from the formula above.

2 Interfaces
============

The ports are grouped by interface in the following table. The Interface
Specification gives every port, bus format, timing rule and register.

============== ============================================== =========== ===========
Interface      Ports                                          Clock       Edge
============== ============================================== =========== ===========
Clock, resets  clk, rst_n, axi_rst_n                          clk         south-west
Symbols in     sym_valid, sym_data[127:0]                     clk         west
LLRs out       llr_valid, llr_data[191:0]                     clk         east
AXI4-Lite      s_axi_aw*, s_axi_w*, s_axi_b*, s_axi_ar*,      axi_clk     north
               s_axi_r* (12-bit address, 32-bit data)
AXI status     axi_phase, axi_in_reset                        clk         north
Test           test_mode, scan_en, scan_in[39:0],             clk         south
               scan_out[39:0]
============== ============================================== =========== ===========

Neither stream has back-pressure. The LLRs of an accepted word leave exactly L
cycles after it arrived. Words that arrive while the block is disabled, or
faster than the tiles can take them, are dropped and counted.

3 Clocks and resets
===================

3.1 Clocks
----------

The compute clock ``clk`` enters at the south-west corner with a period of
889 ps. The AXI4-Lite clock ``axi_clk`` is ``clk`` passed by an integrated clock
gate (``ICGx1_ASAP7_75t_L`` behind ``sdm_clock_gate``) on every second cycle.
The gate enable is a toggle register in the ``clk`` domain, so ``axi_clk`` has a
period of 1,778 ps and carries the high phase of every second ``clk`` pulse. The
constraints create ``axi_clk`` as a generated clock on the gate output with the
edges 1, 2 and 5 of ``clk``, never on the toggle register. Both clocks come from
one source, so paths between them are timed and need no synchronizer. A path
from ``clk`` to ``axi_clk`` can end one ``clk`` period after its launch, and it is
timed as such.

The gate enable is ``toggle | rst``, and its test enable is ``test_mode``. During
a compute reset and in scan shift ``axi_clk`` therefore runs at the ``clk`` rate.
The port ``axi_phase`` comes from a scan register with the same next state as
the toggle. It is high in the ``clk`` cycles that end in an ``axi_clk`` rising edge,
and the AXI master follows it.

Every other clock gate is an ``sdm_clock_gate`` whose enable is the valid bit
of its register group and whose test enable is ``scan_en``.

3.2 Resets
----------

Both reset inputs are active low and pass a two-stage synchronizer in their own
domain. Every functional register has a synchronous active-high reset, because
no ASAP7 scan register has an asynchronous one. Only control registers are
reset (valid bits, state machines, counters and configuration), while data
registers are not.

The compute reset ``rst_n`` is synchronized on ``clk`` to ``rst``. The tiles
receive ``rst`` through one more register in the top level. The AXI reset
``axi_rst_n`` is synchronized on ``axi_clk`` to a request. The AXI side is held in
reset while ``rst`` is high, while the request is high, and for four ``axi_clk``
edges after ``rst`` falls, counted by a hold counter that ``rst`` loads. The
request takes effect one ``clk`` cycle after it rises, through a ``clk``
register, and ends as soon as it falls. The AXI registers are then first reset
at the edge at which ``axi_in_reset`` rises, as in a compute reset. The
output ``axi_in_reset`` is a ``clk`` register that is high while the AXI side is
in reset, and no AXI ready or valid output is high while it is high.

What each reset does alone is shown in the next table.

+-----------------------------+-------------------------------+-------------------------------+
| Item                        | Compute reset (rst_n alone)   | AXI reset (axi_rst_n alone)   |
+=============================+===============================+===============================+
| Compute pipeline and tiles  | cleared, the LLRs of every    | untouched, accepted words     |
|                             | accepted word still in flight | drain and leave at their      |
|                             | are discarded                 | normal cycle                  |
+-----------------------------+-------------------------------+-------------------------------+
| Symbol port                 | ignores words, which are      | drops and counts words,       |
|                             | neither accepted nor counted  | because ENABLE is cleared     |
+-----------------------------+-------------------------------+-------------------------------+
| DROPS, SCALE0, SCALE1       | cleared                       | kept, so words in flight keep |
|                             |                               | their scales                  |
+-----------------------------+-------------------------------+-------------------------------+
| CTRL, TABLE_CMD, ROW_BUF,   | cleared                       | cleared                       |
| table loader                |                               |                               |
+-----------------------------+-------------------------------+-------------------------------+
| AXI handshake state         | cleared, an outstanding       | cleared, an outstanding       |
|                             | access is abandoned           | access is abandoned           |
+-----------------------------+-------------------------------+-------------------------------+
| Divider toggle and          | cleared, axi_clk restarts     | untouched                     |
| axi_phase                   | with a new phase              |                               |
+-----------------------------+-------------------------------+-------------------------------+
| axi_in_reset                | high, and for four axi_clk    | high while the synchronized   |
|                             | periods after rst falls       | request is high               |
+-----------------------------+-------------------------------+-------------------------------+
| Table contents              | kept                          | kept                          |
+-----------------------------+-------------------------------+-------------------------------+

When both resets are asserted, the compute reset acts as above, and the AXI
side leaves reset at the later of its two releases. Each reset can be asserted
and released in any order relative to the other. The cycle-exact effect at the
ports is given in the Interface Specification, section 8.

3.3 Minimum reset lengths
-------------------------

The minimum length of each reset is given in the next table. Both figures allow
for a synchronizer that loses the first cycle of an input that is not aligned
with its clock.

=========== ================================== ===================================
Reset       Minimum low time                   Edges with the reset applied
=========== ================================== ===================================
rst_n       4 clk cycles                       at least 3 clk edges
axi_rst_n   4 axi_clk cycles (8 clk cycles)    at least 3 axi_clk edges
=========== ================================== ===================================

The compute reset needs two ``clk`` edges, and four cycles leave at least three.
The first edge clears every valid bit, counter and state machine of the top
level and the divider toggle. Because the gate enable includes ``rst``, every
``clk`` edge with ``rst`` high is also an ``axi_clk`` edge, so the same edge resets
every AXI register and loads the hold counter. The tiles take their reset one
cycle later through the top-level register, and the lane merge behind them
samples a cleared tile output only at the following edge. The second edge of
``rst`` keeps the merge cleared until then, so no LLR of a discarded word can
reach ``llr_valid``.

The AXI reset needs one ``axi_clk`` edge, which clears the handshake state,
CTRL, TABLE_CMD, ROW_BUF and the loader. Its synchronizer runs on ``axi_clk``, so
its input must span ``axi_clk`` edges. Eight ``clk`` cycles hold four of them at
any phase, and at least three see the request. A table request lasts exactly
one ``axi_clk`` period, so a command that has started ends at its normal edge.
The margin keeps ``axi_in_reset`` high for at least five ``clk`` cycles, so a
master that samples it once per ``axi_clk`` period sees it high at two of its
edges at least.

3.4 AXI clock during a compute reset
------------------------------------

While ``rst`` is high the divider's gate enable is held at 1, so ``axi_clk``
passes every ``clk`` pulse and the AXI registers are clocked every 889 ps. The
two-cycle paths between AXI registers do not apply in that state. Every reset
AXI register still takes its reset value at each of these edges, because
``rst`` forces its D input through its own reset gating. With ``rst`` held at 1
by case analysis, static timing finds a constant at the D pin of all 342 reset
registers on ``axi_clk``, each equal to its reset value. These are the
handshake registers, CTRL, the DROPS clear, SCALE0, SCALE1, TABLE_CMD, ROW_BUF
and the hold counter, so no path from another AXI register, a port or ``clk``
reaches them. The edge at which ``rst`` rises is an ``axi_clk`` edge too, and
``rst`` reaches every reset register and the gate enable within one ``clk``
period. When ``rst`` falls, the enable drops before the next edge, and the hold
counter keeps the AXI side in reset for four ``axi_clk`` edges at the normal
rate.

The response registers without reset (``s_axi_rdata``, ``s_axi_bresp``,
``s_axi_rresp``) and the AXI reset synchronizer are clocked at the same rate and
are not timed for it. Their contents after a compute reset are undefined until
the next response loads them. They drive only the ports, their own load-enable
feedback and the scan chain, and ``s_axi_rvalid`` and ``s_axi_bvalid`` stay low
until that load.

Outside a compute reset, ``axi_clk`` rises only at the ``clk`` edges that end a
cycle with ``axi_phase`` high, and the testbench checks in every run that the
AXI output registers change only there. The reset state is timed by
``make check-mode-change`` on the top's sign-off layout and parasitics, with
``axi_clk`` at the ``clk`` period (constraints/sdm_top_reset.sdc). Its worst
slacks on the database of run release-4 are given in the next table.

=============================================== ========== ========== ==========
Paths                                           Setup SS   Hold SS    Hold FF
=============================================== ========== ========== ==========
Reset held, into the reset registers            constant   constant   constant
Entry edge, rst to the reset registers          +209.96 ps +93.42 ps  +66.95 ps
Entry edge, rst to the gate enable              +393.70 ps +313.76 ps +182.12 ps
Entry edge, every AXI reset source              +209.96 ps +65.96 ps  +30.33 ps
=============================================== ========== ========== ==========

4 Datapath arithmetic
=====================

4.1 Number format
-----------------

A coordinate is an 8-bit two's-complement number with four fraction bits. All
arithmetic below works on the integer ``y16`` (-128 to 127), which is sixteen
times the coordinate value. Coordinate ``c`` of a symbol is ``y16_c`` with c = 0
to 3.

4.2 Slicer
----------

The slicer rounds each coordinate to the nearest integer with ties toward
minus infinity. On an odd coordinate sum it re-rounds the coordinate with the
largest rounding error the other way, and the lowest index wins ties. A zero
error is re-rounded upward. The exact procedure is as follows.

::

    r_c = (y16_c + 7) >>> 4            rounded coordinate, 5-bit signed, -8..8
    e_c = y16_c - 16 * r_c             rounding error, -7..8
    if (r_0 + r_1 + r_2 + r_3) is odd:
        j   = index of the largest |e_c|, lowest c on a tie
        r_j = r_j + (e_j >= 0 ? +1 : -1)
    p = r                              decided D4 point, each coordinate -8..8

The rounded coordinates keep five integer bits, because a coordinate of
7.9375 rounds to +8.

4.3 Constellation
-----------------

The constellation is the project's own set of 256 D4 points. Its geometry is
fixed, and its labels are loaded into the tables. It contains the following
points:

* every D4 point of squared norm 2, 4, 6 or 8 (168 points, the origin is not a
  member)
* the sign orbits of (2, 2, 1, 1) with the two 2s on the coordinate pairs
  {0, 2}, {0, 3}, {1, 2} or {1, 3} (64 points)
* the sign orbits of (3, 1, 0, 0) with the 3 at i and the 1 at j, for (i, j) =
  (0, 2), (2, 0), (1, 3), (3, 1), (0, 3) and (3, 0) (24 points)

The set is symmetric under every sign change of coordinates, and every member
coordinate lies in -3 to 3. Each member has its own 8-bit label, so the labels
are a permutation of 0 to 255. The hardware assumes no particular labeling,
and the testbench uses the labeling that the reference model generates.

4.4 Index address and fold
--------------------------

A decided point inside the box addresses the index table directly. A point
outside the box is replaced by its nearest member, which is found by sign
symmetry from the members with no negative coordinate. A plain clip of each
coordinate to -4..3 is not used, because the nearest member of the clipped
point can differ from the nearest member of the point itself.

::

    in_box = every p_c in -4..3
    q      = in_box ? p : FOLD(p)
    A[11:0] = {q_0[2:0], q_1[2:0], q_2[2:0], q_3[2:0]}     3-bit two's complement each

    FOLD(p):
        s_c = (p_c < 0),  a_c = |p_c|                      a_c in 0..8
        score_j = 2 * sum_c(a_c * F_j,c) - |F_j|^2         j = 0..38, -10..86
        w   = lowest j with the largest score
        q_c = s_c ? -F_w,c : F_w,c

The fold candidates ``F_j`` are the 39 members with no negative coordinate,
sorted by ascending squared norm and then by (c0, c1, c2, c3) in descending
lexicographic order. The package ``sdm_pkg`` holds the same list in the same
order, which is given in the next table.

==== ============== ====== ==== ============== ====== ==== ============== ======
j    F_j            norm   j    F_j            norm   j    F_j            norm
==== ============== ====== ==== ============== ====== ==== ============== ======
0    (1, 1, 0, 0)   2      13   (2, 0, 1, 1)   6      26   (0, 2, 2, 0)   8
1    (1, 0, 1, 0)   2      14   (1, 2, 1, 0)   6      27   (0, 2, 0, 2)   8
2    (1, 0, 0, 1)   2      15   (1, 2, 0, 1)   6      28   (0, 0, 2, 2)   8
3    (0, 1, 1, 0)   2      16   (1, 1, 2, 0)   6      29   (3, 0, 1, 0)   10
4    (0, 1, 0, 1)   2      17   (1, 1, 0, 2)   6      30   (3, 0, 0, 1)   10
5    (0, 0, 1, 1)   2      18   (1, 0, 2, 1)   6      31   (2, 1, 2, 1)   10
6    (2, 0, 0, 0)   4      19   (1, 0, 1, 2)   6      32   (2, 1, 1, 2)   10
7    (1, 1, 1, 1)   4      20   (0, 2, 1, 1)   6      33   (1, 2, 2, 1)   10
8    (0, 2, 0, 0)   4      21   (0, 1, 2, 1)   6      34   (1, 2, 1, 2)   10
9    (0, 0, 2, 0)   4      22   (0, 1, 1, 2)   6      35   (1, 0, 3, 0)   10
10   (0, 0, 0, 2)   4      23   (2, 2, 0, 0)   8      36   (1, 0, 0, 3)   10
11   (2, 1, 1, 0)   6      24   (2, 0, 2, 0)   8      37   (0, 3, 0, 1)   10
12   (2, 1, 0, 1)   6      25   (2, 0, 0, 2)   8      38   (0, 1, 0, 3)   10
==== ============== ====== ==== ============== ====== ==== ============== ======

The hardware scores only the 28 candidates of squared norm 6 or more (j = 11
to 38). A point outside the box has a coordinate of magnitude 4 or more, and
then the best of these candidates scores at least 2 more than every candidate
of norm 2 or 4. Candidates 0 to 10 can therefore never win, and the member
chosen from 28 candidates is the one that the rule above chooses from 39,
with the same tie rule. A comparison of both rules in the reference model
over all 39,713 D4 points outside the box with coordinates in -8..8 finds no
difference.

For every D4 point with coordinates in -8..8, the member that its address
selects lies at the smallest squared distance from the point over all 256
members. The reference model checks this over every such point.

4.5 Index table
---------------

The index table has 256 rows of 128 bits, and each row holds sixteen 8-bit
labels. The row is ``A[11:4]`` and the label within it is ``A[3:0]``, so the label
is ``row_data[8*A[3:0] +: 8]``.

The entry at address A holds the label of ``FOLD(q)``, where q is the point that
A encodes and the fold returns q itself when q is a member. Addresses whose
point has an odd coordinate sum are never looked up and hold 0.

4.6 Neighbor table
------------------

The neighbor table has 256 rows of 256 bits, and the row address is the
member's label. Neighbor k of member m is ``m + v(k)``, where ``v(k)`` is one of
the 24 vectors with two entries of +1 or -1. The bit layout of a row is given
in the next table.

================= ============================================================
Bits              Content
================= ============================================================
9k+8              valid of neighbor k (m + v(k) is a member), k = 0..23
9k+7 : 9k         label of neighbor k, 0 when not valid
216+3c+2 : 216+3c member coordinate m_c, 3-bit two's complement, c = 0..3
255 : 228         0
================= ============================================================

The neighbor index is k = 4P + S. The coordinate pairs and the signs are
numbered as in the next table.

====== ================= ====== ===================
P      pair (i, j)       S      signs (s_i, s_j)
====== ================= ====== ===================
0      (0, 1)            0      (+1, +1)
1      (0, 2)            1      (+1, -1)
2      (0, 3)            2      (-1, +1)
3      (1, 2)            3      (-1, -1)
4      (1, 3)
5      (2, 3)
====== ================= ====== ===================

4.7 Residual and metrics
------------------------

The lane forms the residual from the symbol and the member coordinates of the
neighbor row. The tile then forms one metric per neighbor without a
multiplier, because ``v(k)`` has only two non-zero entries.

::

    res_c    = y16_c - 16 * m_c                       9-bit signed, -176..175
    metric_k = 32 - 2 * (s_i * res_i + s_j * res_j)   12-bit signed

``metric_k`` is sixteen times the squared distance from the symbol to neighbor
k less the squared distance to the member. Its range from the residual range
is -672 to 736. Metrics stay signed, because a neighbor of a folded member can
lie nearer to the symbol than the member itself.

4.8 Gaps, scaling and LLRs
--------------------------

For each label bit b (bit 0 is the label's LSB) the tile keeps the smallest
metric among the valid neighbors whose label differs from the member's label
in that bit. The scale register value ``scale_b`` then turns the gap into the
LLR, with rounding half up and saturation. The exact procedure is as follows.

::

    flip_k,b   = valid_k & (label_k[b] ^ label_m[b])
    masked_k,b = flip_k,b ? metric_k : 2047
    gap_b      = min over k = 0..23 of masked_k,b        signed
    if gap_b == 2047:
        llr_pre = +31
    else:
        llr_pre = sat_-31..+31((gap_b * scale_b + 128) >>> 8)
    llr_b = label_m[b] ? -llr_pre : llr_pre             6-bit two's complement

``scale_b`` is an 8-bit unsigned value. The LLR is about
``gap_b * scale_b / 256``, which is the difference of squared distances times
``scale_b / 16``. A bit that no valid neighbor flips gives the saturated value.
A negative gap reverses the sign of the LLR, and -32 is never produced. The
result does not depend on N.

Every metric is even, because it is 32 less twice a sum. The only odd gap is
therefore the mask value 2047, and a compare with another odd constant (2045,
for example) never matches. For a scale of 4 or more the scaled mask saturates
to the same LLR by itself, so the compare with 2047 changes the result only
when ``scale_b`` is 0 to 3. Only a bit that no valid neighbor flips, under
such a scale, can show a fault in that compare.

4.9 Value ranges
----------------

The widths of the main values are summarized in the next table.

================== ============ ==============================
Value              Format       Range
================== ============ ==============================
y16_c              8 signed     -128..127
r_c                5 signed     -8..8
e_c                5 signed     -7..8
p_c                5 signed     -8..8
score_j            8 signed     -10..86
q_c                3 signed     -4..3
m_c                3 signed     -3..3
res_c              9 signed     -176..175
metric_k, gap_b    12 signed    -672..736, masked 2047
scale_b            8 unsigned   0..255
llr_b              6 signed     -31..31
================== ============ ==============================

5 Pipeline and latency
======================

5.1 Top-level pipeline
----------------------

Register stages are numbered by the ``clk`` edge after the port cycle 0, in
which ``sym_valid`` is high. The stages are listed in the next table.

============== ============== ======================================================
Edge, N = 12   Edge, N = 8    Stage
============== ============== ======================================================
1              1              input register (west)
2              2              transport to the lanes, accept decision, tile toggle,
                              drop and drain counters
3              3              slicer A, rounding and errors
4              4              slicer B, parity fix, p
5              5              fold A, scores and first compare levels
6              6              fold B, argmax and in-box select, index address
7              7              index SRAM clock
8              8              label register (16 to 1 select)
9              9              neighbor SRAM clock (address = label)
10             10             row capture register
11             11             residual and tile feed (both tiles of the lane)
12..19         12..20         tile
20             21             lane merge (by each tile's out_valid)
21             22             transport register
22             23             output register (east)
============== ============== ======================================================

Every lane has the same stages, so every symbol of a word leaves in the same
cycle. The accept decision steers each accepted word to the north tiles or the
south tiles by a toggle that flips on every accepted word, never by cycle
parity. A word is accepted only when the selected tile has taken no symbol in
the last PASSES - 1 cycles, so every accepted symbol finds its tile free and
the latency stays constant.

5.2 Tile pipeline
-----------------

Every tile input is captured in a register at the tile edge, and every output
comes straight from a register, so nothing combinational crosses the tile
boundary. The tile stages, counted from the ``in_valid`` cycle, are listed in the
next table.

==================== ==============================================================
Edge                 Stage
==================== ==============================================================
1                    input capture (label, row, residual on in_valid, scale always)
2                    metrics of the first N candidates
3                    flip masking and first tree levels
4                    N-to-1 minimum per bit
5 .. 4 + PASSES      running minimum per bit, one pass per cycle
5 + PASSES           scaled and rounded gaps
6 + PASSES           LLR output register (out_valid)
==================== ==============================================================

The running minimum per bit is a loop of one cycle that holds one 12-bit
signed compare and one select. The flip masking and the tree lie ahead of it,
so they are not part of the loop.

5.3 Timing
----------

The planning estimates and the measured figures are given in the next table.
The budget of a register path is the 889 ps period less the 27 ps setup
uncertainty.

============================= ============ ========== ==================================
Path                          Estimate     Budget     Measured
============================= ============ ========== ==================================
Running-minimum loop          about 310 ps 862 ps     slack +194.56 ps flat, all eight
                                                      tiles, run release-4
SRAM read with 10% derate     218 ps       862 ps     not measured on its own
Clock insertion, far tile     about 410 ps 595 ps     latest register of the block
                                                      551.9 ps flat, run release-4
============================= ============ ========== ==================================

In the sign-off of run release-4 the routed tile has a worst setup slack of
+29.7 ps at SS, from ``scan_en`` into the SE pin of a register, and a worst
hold slack of +9.0 ps at FF, from ``scale`` into its capture register. Flat
timing across tile and top on the same run gives a setup slack of +58.46 ps
at SS and a hold slack of +28.24 ps at SS and +9.33 ps at FF. The paths into
the running-minimum registers of every tile keep at least +13.20 ps of hold
at FF.

6 Memories
==========

The eight SRAMs are placed in the top level behind wrappers, one index and one
neighbor macro per lane. The four copies of each table hold the same content,
because each lane needs its own read port. The macros are listed in the next
table.

========== =================== ============== ======= =======================================
Table      Macro               Size (um)      Count   Row content
========== =================== ============== ======= =======================================
Index      fakeram_256x128     16.72 x 84.0   4       sixteen 8-bit labels
Neighbor   fakeram7_256x256    33.25 x 84.0   4       24 x (valid, label), member coordinates
========== =================== ============== ======= =======================================

The macros have a single port and no write mask. AXI4-Lite assembles a row in
a 256-bit buffer, and a command writes it to all four copies or reads one copy
back. The loader drives ``table_req`` for exactly one ``axi_clk`` period (two ``clk``
cycles), and read data is captured into the row buffer at the ``axi_clk`` edge
that ends it. Table commands run only while the block is idle, so they never
meet a lookup and the lane gives neither side priority.

The kit's SRAM models OR the data on a write and return X when the macro is not
enabled. The wrappers therefore drive ``ce_in`` high only for a lookup or a table
access, keep X away from ``ce_in`` and ``we_in``, and no output depends on
``rd_out`` after a cycle with ``ce_in`` low. Every pin lies on the west edge of the
macro in M4, with read data in the lower 37 um, write data above it and address
and control at the top. M1 to M4 are blocked over the macro. Macros are placed
in R0 or MY only, because a rotated M4 pin edge cannot be reached.

The macro timing views are typical only (0.7 V, 25 C). The constraints derate
the macros by 10% instead of 5%, and every figure that rests on them is an
estimate.

7 Sizes and floorplan
=====================

7.1 Tile outline
----------------

The tile is square, and its core holds the tile's cells after scan
replacement at 58% utilization. Synthesis maps every register to DFFHQNx1 to
DFFHQNx3, and scan replacement turns each into the SDFHx1 to SDFHx3 of the
same drive, which adds 0.0729 um2 a register (0.3645 um2 for SDFHx1 against
0.2916 um2 for DFFHQNx1). The core side is rounded to a multiple of 0.54 um,
which is two rows of 0.270 um and ten sites of 0.054 um, so that a tile
mirrored about the x axis keeps its rows and sites on the grid of the top
level. A margin of 1.08 um (four rows) on every side separates the rows from
the die edge.

::

    A_scan = A_synth + 0.0729 um2 * registers
    C      = sqrt(A_scan / 0.58), to the nearest multiple of 0.54 um
    T      = C + 2 * 1.08 um

The derivation from the synthesis of run tile-1 is given in the next table.

================================== ============================================
Figure                             Value
================================== ============================================
Cells after synthesis              13,917
Registers                          1,333
Clock gates                        7
Cell area after synthesis          1,733.0 um2
Added by scan replacement          1,333 x 0.0729 um2 = 97.2 um2
Cell area after scan replacement   1,830.2 um2 (1,830.1 um2 after the flow's
                                   replacement)
Core area at 58%                   3,155.5 um2
Core side C                        56.16 um (104 x 0.54 um, 56.17 um exact)
Die side T                         58.32 um
================================== ============================================

The planning estimate was a side of about 70 um, from 22,000 cells at about
0.13 um2 each. The RTL synthesizes to fewer cells, at about 0.125 um2 a cell.
With its clock tree, lockup latch and repair buffers the routed tile holds
15,192 cells and 1,954.4 um2 in the sign-off of run release-4. The first
routed tile (run tile-1) held 15,252 cells and 1,952.9 um2, which was 61.9% of
the core.

7.2 Tile pins
-------------

Every signal pin and the clock pin lie on the south edge of the tile, which
faces the table band. The pins are on M5, 0.024 um wide and 0.192 um long,
centered on M5 tracks (0.048 um pitch, 0.012 um offset) and spread evenly over
their range. Their order from west to east is given in the next table, where T
is the die side.

=================== ======================================================= =====
Range (um)          Pins                                                    Count
=================== ======================================================= =====
1 to T/2 - 1        in_neighbors[0] to in_neighbors[215]                    216
T/2                 clk                                                     1
T/2 + 1 to T - 1    in_valid, in_label, in_residual, rst, scan_en,          168
                    scan_in, scale, then out_valid, out_llr, scan_out
=================== ======================================================= =====

The neighbor rows take the west half alone, because they are more than half
of all pins. The outputs close the east end of the edge, towards the LLR output
of the block. The supply pins are the M6 straps of the tile grid (section 9.1).

7.3 Tile port budgets
---------------------

The tile's port delays count from the mean clock arrival at its registers, so
each budget is the part of the 889 ps period that the top level uses outside
the tile. The budgets rest on the cell figures in the next table, read from
the kit's Liberty at the slow corner.

=============================================== ===============
Cell figure (SS, LVT)                           Value
=============================================== ===============
DFFHQNx2 clock to QN, 0.5 fF load               56 ps
BUFx4 driving 12 fF (about 60 um and a pin)     49 to 52 ps
AO22x1, two-way select                          33 ps
SDFHx1 setup on D                               23 ps
SDFHx1 setup on SE                              53 to 57 ps
ICGx1 setup on SE                               53 ps
=============================================== ===============

The feed register of a lane drives both of its tiles, and the far tile lies
about 100 um away across the SRAM column. Clock to output (56 ps), two
repeaters (100 ps), the wire (10 ps) and the late derate (8 ps) take about
175 ps. The port registers of the top level may stand 30 ps from the tile's
mean arrival, which gives 205 ps, so the input budget is 220 ps. The tile keeps
642 ps, of which its input buffer and capture register use about 60 ps.

The outputs reach the lane merge register over about 100 um with two
repeaters (100 ps), the select between the lane's two tiles (33 ps), the setup
(23 ps) and the derate, about 165 ps in all. With the 30 ps offset this is
195 ps, so the output budget is 200 ps. Every output comes straight from a
register.

``rst`` and ``scale`` come from the west end of the block, up to about 300 um
away. Clock to output, five or six repeaters and the offset take about 390 ps,
and both get half the period (445 ps), as the other synchronous ports of the
block do.

``scan_en`` is also the test enable of the tile's seven clock gates, which sit
at the root of the tile's clock tree, about 140 ps ahead of the mean register
arrival. With the gate's 53 ps setup, the uncertainty and the input buffer, the
tile needs about 250 ps after the pin. The test ports therefore take 550 ps
outside the tile, which leaves the top level 105 ps beyond its own 445 ps port
budget to reach the tiles.

The budgets are given in the next table. Every minimum delay is 0, which puts
the hold margin of the boundary inside the tile, and every input is driven by
a ``BUFx4_ASAP7_75t_L``. In scan shift every port takes 3.0 ns each way of the
10 ns clock, with the same drivers and loads.

================================================ ========= ========= =======
Ports                                            Input     Output    Load
================================================ ========= ========= =======
in_valid, in_label, in_neighbors, in_residual    220 ps
rst, scale                                       445 ps
scan_en, scan_in                                 550 ps
out_valid, out_llr                                         200 ps    10 fF
scan_out                                                   550 ps    5 fF
================================================ ========= ========= =======

7.4 Block sizes
---------------

The top-level utilization of 52% counts the tiles, the SRAMs and the top-level
cells at their outlines over the core, as the tile counts its own core. The
row keep-out of 2 um around each block is not part of the count. The core is
a rectangle of about 1.2:1. Each side is rounded up to 2.16 um, the least
common multiple of the row height (0.270 um), the site width (0.054 um) and
the M4 and M5 pitch (0.048 um), and the die adds a margin of 2.16 um on every
side.

::

    A_core = (8 * T^2 + A_sram + A_top) / 0.52
    W_core = sqrt(1.2 * A_core), rounded up to 2.16 um
    H_core = sqrt(A_core / 1.2), rounded up to 2.16 um
    W_die  = W_core + 4.32 um,   H_die = H_core + 4.32 um

The derivation was made for run rebuild-5, on the routed tile of run
rebuild-4, and every later run up to release-4 has the same outline. It is
given in the next table.

=================================================== ==========================
Item                                                Value
=================================================== ==========================
8 tiles, 58.32 x 58.32 um each                      27,210 um2
4 fakeram_256x128, 16.72 x 84.0 um each             5,618 um2
4 fakeram7_256x256, 33.25 x 84.0 um each            11,172 um2
Blocks at their outlines                            44,000 um2
Top-level cells after synthesis (27,142 cells)      3,469 um2
Core area at 52%                                    91,286 um2
Core, exact                                         330.97 x 275.81 um
Core, on the 2.16 um grid                           332.64 x 276.48 um
Die, with a margin of 2.16 um                       336.96 x 280.80 um
Die area                                            94,618 um2
=================================================== ==========================

With the scan registers in place the floorplan stands at 52.02% of the core
(tiles 27,210 um2, SRAMs 16,790 um2, cells 3,840 um2, core 91,968 um2).
Earlier runs, up to rebuild-4, counted each block with its halo over the die,
which gave 356.40 x 298.08 um (106,236 um2) and only 46.3% of the core by the
count above.

The die is 1.200:1. Its width must also hold four tiles and three channels of
at most 12 um, and its height two tiles and the table band (section 7.5).

The planning estimates and the measured sizes are compared in the next table.
Cell counts are taken after synthesis, before the clock trees and repair.

=============================== ===================== ===================== ===========
Figure                          Planning estimate     Measured              Run
=============================== ===================== ===================== ===========
Tile cells                      22,000                13,917                tile-1
Tile cell area after scan       about 2,860 um2       1,830.1 um2           tile-1
Tile side T                     about 70 um           58.32 um              tile-1
Top-level cells                 12,000                27,142                release-4
Top-level registers             not estimated         5,086, 44 clock gates release-4
Top-level cell area             about 1,900 um2       3,469.2 um2           release-4
SRAM LEF outlines               16,790 um2            16,790 um2
Block cells                     188,000               138,478               release-4
Die outline                     about 366 x 305 um    336.96 x 280.80 um    release-4
=============================== ===================== ===================== ===========

The block count is eight tiles of 13,917 cells and the top level's 27,142. It
falls short of the estimate at either candidate rate, and N = 12 comes nearest
(a tile has 11,173 cells at N = 8, Sizing at the First Synthesis), so
``CANDIDATES_PER_CYCLE`` is 12. The estimate is not reached by adding logic.
The top level is larger than planned, because the out-of-range fold (about
1,390 cells a lane) and the 256-bit read-back multiplexer of the table loader
(about 2,300 cells) were not in the estimate.

7.5 Floorplan
-------------

The tiles form two rows of four, with the table band between them. Lane i owns
column i, which holds its north tile, its two SRAMs in the band and its south
tile. The north tiles are placed R0 at the top of the core with their pins on
the south edge, and the south tiles are placed MX at the bottom. Every tile
therefore faces the band with its pins, and its clock pin lies at the middle
of that edge. Tile origins lie on a 0.192 um grid, a common multiple of the M4
to M7 pitches, so that the tile pins sit on tracks of the top level. The tile
pitch is the tile side plus 12 um, rounded down to that grid, which gives
70.272 um and plain channels of 11.952 um between the tiles of a row.

In each band column the index SRAM (MY, pins east) and the neighbor SRAM (R0,
pins west) face each other across a logic channel of 20 um, which holds 16 um
of rows inside the halos. The channel lies under the west half of the column's
tiles, where the tile's 216 neighbor pins are. The index SRAM faces the slicer
and fold logic, and the neighbor SRAM faces the row capture and tile feed, so
no 216-bit row crosses a channel between tiles. A band column needs 73.97 um,
more than the tile pitch, so the band columns step 73.97 um and the band is
centered on the west quarter lines of the tiles. The SRAM origins lie on a
multiple of 0.048 um in y, so every M4 pin of an SRAM lies on an M4 track.

The band also carries the symbol bus from the west edge and the LLR bus to the
east edge. Its standard-cell rows above and below the SRAMs hold all
top-level logic, and the AXI4-Lite registers sit at its west end. Rows
narrower than 14 um are removed, so the channels between tiles carry routing
only. The placement of run release-4, unchanged since run rebuild-5, is given
in the next table, in um.

=============================== ====== ========= ========= ========= =========
Instance                        Orient x0        y0        x1        y1
=============================== ====== ========= ========= ========= =========
u_tile0                         R0     33.984    220.224   92.304    278.544
u_tile1                         MX     33.984    2.304     92.304    60.624
u_tile2                         R0     104.256   220.224   162.576   278.544
u_tile3                         MX     104.256   2.304     162.576   60.624
u_tile4                         R0     174.528   220.224   232.848   278.544
u_tile5                         MX     174.528   2.304     232.848   60.624
u_tile6                         R0     244.800   220.224   303.120   278.544
u_tile7                         MX     244.800   2.304     303.120   60.624
u_lane0/u_index_ram.u_macro     MY     16.320    98.496    33.040    182.496
u_lane0/u_neighbor_ram.u_macro  R0     52.992    98.496    86.242    182.496
u_lane1/u_index_ram.u_macro     MY     90.240    98.496    106.960   182.496
u_lane1/u_neighbor_ram.u_macro  R0     126.912   98.496    160.162   182.496
u_lane2/u_index_ram.u_macro     MY     164.160   98.496    180.880   182.496
u_lane2/u_neighbor_ram.u_macro  R0     201.024   98.496    234.274   182.496
u_lane3/u_index_ram.u_macro     MY     238.272   98.496    254.992   182.496
u_lane3/u_neighbor_ram.u_macro  R0     274.944   98.496    308.194   182.496
=============================== ====== ========= ========= ========= =========

The table band spans y = 60.624 to 220.224 um (159.6 um), with about 38 um of
cell rows above and below the SRAMs. The west margin from the core edge to
tile 0 is 31.824 um, and the strip west of lane 0's index SRAM, about 12 um
wide, carries routing only.

7.6 Pins
--------

The pins are placed by interface, and their regions follow from the tile
positions. The clock pin sits at the south-west corner, where the clock spine
of the DSP ends beside carrier recovery. Pins use M4 on the west and east edges
and M5 on the north and south edges. Each tile's four chains leave at the die
edge beside its own row, in the margin or channel west of its column, so that
no chain of a north tile crosses the band. The pins of run release-4,
unchanged since run rebuild-5, are given in the next table, where the chains
of tile t are scan bits 4t to 4t+3.

=================================== ======= ==========================================
Pins                                Edge    Position (um)
=================================== ======= ==========================================
clk                                 south   x = 1.02
rst_n, axi_rst_n                    south   x = 5.9 to 6.0
test_mode, chains 32 to 39          south   x = 6.1 to 23.9
chains of tiles 1, 3, 5 and 7       south   x = 33.2 to 33.9, 103.5 to 104.2,
                                            173.8 to 174.4 and 244.0 to 244.7
chains of tiles 0, 2, 4 and 6       north   the same x as the south tile of the
                                            column
scan_en                             south   x = 162.6, the middle channel
sym_valid, sym_data                 west    y = 150.3 to 197.2, in the band
llr_valid, llr_data                 east    y = 196.1 to 217.7, in the band
s_axi_*, axi_phase, axi_in_reset    north   x = 22.9 to 33.1, above the west margin
=================================== ======= ==========================================

8 Clock tree
============

The clock enters at the south-west corner. A trunk runs to the middle of the
band, and a balanced tree branches along the band to each lane column. From
there it runs north and south to the tile clock pins, the SRAM clock pins and
the band registers. The top-level tree is built to the arrival that the tile's
own tree needs, so that all registers and macro clock pins of the block lie
within the skew limit. The registers on the port paths of each clock (symbol
inputs in the west, LLR outputs in the east, AXI registers in the north-west)
hang on matched branches, because sign-off times port budgets from their mean
arrival. The divider's clock gate is moved up its branch until the ``axi_clk``
registers arrive with the ``clk`` registers, because the tree builder otherwise
balances it as a sink of its own and delays ``axi_clk`` by several hundred ps.

The tree's trunk and tap nets are routed on M4 to M7, close to the M5
resistance that the tree step estimates with, and the leaf nets on the signal
layers. The leaves still come out of the route up to about 40 ps away from the
estimate, each by its own amount, while the registers of one leaf stay within
2 ps of each other. The second ECO stage therefore measures the port registers
of ``clk`` on the sign-off parasitics and resizes or reconnects the leaf and tap
buffers above the worst of them, one change at a time, until every port
register stands within 24 ps of the mean. The 6 ps under the target are left
for the route that follows. Each trial is timed on estimated parasitics for
every net, with each clk pin corrected by its difference between extraction
and estimate, because a trial timed on a mix of extracted and estimated nets
was up to 40.6 ps off the routed result, and the corrected estimate 4.1 ps
(Port Register Alignment on One Parasitics Source, section 3).

The tile's tree starts at its clock pin, with the seven clock gates at its
root and one subtree of LVT buffers (BUFx4 to BUFx12) below each.

The clock targets are listed in the next table.

=============================================== ===================
Target                                          Limit
=============================================== ===================
Insertion delay to any register or SRAM         595 ps
Insertion delay through the divider             714 ps
Skew across the block                           100 ps
Port registers of one clock from their mean     30 ps
=============================================== ===================

In the sign-off of run release-1, and equally in release-4, the tile's mean
insertion delay at the slow corner is 189.4 ps and its skew 19.6 ps. Across
the block, measured flat on the same runs, the latest register is clocked at
551.9 ps at the slow corner and the skew is 78.3 ps. In the top's sign-off of
these runs the port registers of clk lie up to 18.8 ps from their mean (TT),
within the 30 ps above.

9 Power and layers
==================

9.1 Tile grid
-------------

The tiles route on M1 to M6 only. The tile grid ends at M6, and its M6 straps
are the tile's supply pins. Its layers are given in the next table.

====== ============================ ========== ===============
Layer  Use                          Width      Pitch, one net
====== ============================ ========== ===============
M1, M2 rails                        0.018 um   0.54 um
M5     straps                       0.12 um    2.7 um
M6     straps and supply pins       0.288 um   5.4 um
====== ============================ ========== ===============

Most of the drop lies in the single-cut via stacks from M2 to M5 and in the
rails between two M5 straps. The M5 pitch is therefore half the M6 pitch,
because at 5.4 um the flow's own analysis read 0.96%, too close to the tile's
share of 1%.

9.2 Top-level grid
------------------

The top level routes signals on M1 to M7. Its M7 straps cross the M6 straps of
every tile and join them with vias, and its M5 straps join the M4 supply bars
of the SRAMs. M8 and M9 carry a mesh to the die edge. The VDD and VSS straps of
a layer are half a pitch apart. The layers are given in the next table, in um.

====== ============================ ======== ============== ========
Layer  Use                          Width    Pitch, one net Offset
====== ============================ ======== ============== ========
M1, M2 rails                        0.018    0.54           0
M5     core straps                  0.12     5.4            0.30
M6     core straps                  0.288    5.4            0.513
M7     straps, also over the tiles  0.544    10.8           2.0
M8     mesh                         1.5      5.0            2.5
M9     mesh                         1.5      5.0            2.5
====== ============================ ======== ============== ========

Most of the drop near dense clock buffers lies in the single-cut via stacks
from M2 to M5 and in the rails between two M5 straps, as in the tile, and M5
at the tile's 2.7 um pitch halved it in run grid-1. Those straps, however,
took 6.8% of M5's routing capacity, which the placement reads, so the
placement moved and the clock tree came out about 52 ps later, over the
limits on insertion and skew (section 8). M7 at 5.4 um moved the placement
as well. M5 to M7 therefore keep their pitches, and with them the placement
and clock tree of release 1.3. The M8 and M9 straps keep the 1.0 um spacing
that the layers require beside wires of 1 um and wider, stay below the
1.805 um width at which a via needs two cuts, and their pitch divides the
bump pitch.

The rows end on the row grid just outside the 2 um macro halo. Around a tile
the grid's halo is half a row smaller in y, because with equal halos the via
stacks of the rail on the edge row next to the tile reach into the grid's
halo and are left out. That rail, a VSS one at both band edges, was then fed
only from the channels, up to 32.4 um away. The floorplan check holds every
rail point of both levels within 5.5 um of a via stack, one M5 strap pitch
of a net at the top.

9.3 Bumps
---------

Each rail is fed by a bump array of 50 um pitch. VDD has as many columns and
rows as fit with 7 um between a 16 um pad and the die edge, and VSS has one
fewer of each, about half a pitch away. Both arrays are centered on the die.
Each line then moves to the nearest strap of its net on which the pad keeps
that clearance, at most 5 um, so that each bump sits on a crossing of the M8
and M9 straps of its own net. A bump feeds its M9 strap at three points
(y - 6, y and y + 6 um). The sign-off configuration takes the bumps as its
sources, and the floorplan check holds each on a strap of its own net. The
arrays on the die of run grid-1 are given in the next table.

===== ============================ ============================ =====
Rail  x (um)                       y (um)                       Bumps
===== ============================ ============================ =====
VDD   17.16 + 50 i, i = 0 to 6     17.16 + 50 j, j = 0 to 4,    42
                                   and 262.16
VSS   44.66 + 50 i, i = 0 to 5     39.66 + 50 j, j = 0 to 4     30
===== ============================ ============================ =====

The top VDD row stands 45 um above the one below it, because the row at
267.16 um would leave its pad 5.64 um from the die edge. On the die of
release 1.3 the lines stood on the 10 um straps of that grid, and the lowest
VDD row left 4.16 um.

9.4 Power and drop
------------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top level is allowed 2% and the tile 1%. Power and drop
are taken at the typical corner over the workload's throughput window of
1,998 cycles (1,776.2 ns), which holds the sustained symbol stream. The table
load before it, in which every tile stands behind its clock gate, is left out.
The window starts 12 cycles after the first symbol, so the output stages of
the 22-stage pipeline are still idle in its first 10 cycles (0.5%). Each SRAM
counts its own Liberty power plus 6 mW for a 256x256 macro or 4 mW for a
256x128 macro, 65.9 mW for all eight at the stream, and each tile counts the
power of its own sign-off.

The top's grid is sized from the stream's power. At 166.2 mW and 0.70 V each
rail carries 237.5 mA, which is 5.65 mA for each of the 42 VDD bumps and
7.92 mA for each of the 30 VSS bumps. At the 0.401 ohm per square that the
drop analysis takes for M8 and M9, a 1.5 um strap has 0.267 ohm per um, or
13.4 ohm over the 50 um between two bumps of a rail.
Spread evenly over the die, the load is 2.51 uA per um2, so a strap at 5 um
pitch collects 12.6 uA per um, and the middle of a strap fed at both ends
lies 1.05 mV from its ends (1.97 mV with the 1.6 um straps at 10 um of
release 1.3). The mesh takes more of the worst drop than that, because only
the strap under a bump is fed directly. Each tile draws 11.4 mA per rail
through the top's M7 straps over it and their vias to its M6 pins.

The drop study (``make top-drop-study``) solves the static drop again with
the resistance of one group of layers divided by 1,000, and so gives that
group's share of the worst drop. On the placement of release 1.3 at the
stream's power (run stream-1) it gives the shares in the next table, in mV,
for that release's grid and for the grid of run grid-1 (with M5 at 2.7 um)
drawn on the same placement.

====== ==== ========== ======== ======= =========== ==============
Grid   Rail Worst drop M8 to M9 M7, V7  M5, M6, V5, M1 to M4, V1
                                        V6          to V4
====== ==== ========== ======== ======= =========== ==============
old    VDD  13.81      5.10     3.22    6.25        5.70
old    VSS  18.25      2.94     0.82    0.96        8.81
grid-1 VDD  6.34       2.25     1.18    3.03        0.37
grid-1 VSS  6.97       2.89     1.17    2.70        0.10
====== ==== ========== ======== ======= =========== ==============

Drawn on the same placement, the grid as built (the tile grid's halo and the
new mesh, with M5 to M7 unchanged) gives 11.08 mV (1.58%) on VDD and
12.24 mV (1.75%) on VSS, with the mesh taking 2.65 mV and 3.18 mV of them.
That is within the 2% share by 0.25%, about the aim of 1.7% that leaves room
for the SRAMs' typical-only views.

On the old grid the VSS peak lay on the untapped edge rail above tile 1
(wire6356 at 61.6, 62.6 um), whose drop was mostly in M1 and M2, and the VDD
peak in the 16 um column of rows between lane 0's two SRAMs, where clock leaf
and delay buffers cluster at the end of rails fed from one side. On the new
grid of run grid-1 the VDD peak stays in that column (clkload2 at 50.3,
164.4 um), 0.906%, and the VSS peak moves to the supply pins of tile 0,
0.995%. The figures measured by the sign-off are given in the next table.

=================================== ======== ============ ============ ============
Figure                              Tile     Block,       Block,       Block,
                                             stream-1     grid-1       release-6
=================================== ======== ============ ============ ============
Power, stream window, typical       7.99 mW  166.2 mW     167.5 mW     166.8 mW
Static IR drop, VDD                 0.234%   1.97%        1.04%        1.64%
Static IR drop, VSS                 0.199%   2.61%        1.01%        1.80%
=================================== ======== ============ ============ ============

Run stream-1 timed release 1.3's layout, whose VSS drop exceeds the top's
share. Run grid-1 built a first new grid, with M5 at 2.7 um, and both of its
peaks lie at clkbuf_leaf_1_clk (50.4, 165.0 um) in lane 0's column between
the SRAMs. Run release-6 built release 1.4 with the grid as given in section
9.2. Its peaks lie in the same column, at wire11911 (50.4, 158.5 um) on VDD
and u_lane0/delaybuf_67_clk (50.4, 164.2 um) on VSS. Both rails are within
the 2% share, and VSS stands 0.10% over the aim of 1.7%. Of release-6's
166.8 mW, 63.9 mW are in the eight tiles, 65.9 mW in the eight SRAMs and
37.0 mW in the top's own cells (10.8 mW clock, 11.3 mW sequential, 14.9 mW
combinational, with 1.1 mW of leakage among them).

The block's figures are estimates, because the SRAMs have typical views only.

10 Test
=======

The block has full scan. Every register is a scan register except the divider
toggle and the first stage of each reset synchronizer. Each tile has four
chains and the top level has eight, and every chain holds at most 1,000
registers. Chains are stitched in layout, so the RTL leaves ``scan_in`` unread
and ties the top's ``scan_out`` bits to 0.

After global placement the registers of each level are split into vertical
stripes of equal count, one chain each, and each stripe is threaded in bands
of eight rows, alternating direction. Once the clock tree is built, each chain
is ordered again so that the registers of one leaf of the tree follow each
other, with its registers, length and end points kept. Where a chain passes
from a leaf to a later one by more than the shift path's own hold tolerance
at the fast corner, a lockup latch (DLLx1, open while the launching clock is
low) is placed beside the launching register and clocked from its leaf.
Without the reordering most of the top's hold buffers sat on shift paths
between leaves up to 190 ps apart. SDFH has only a QN output, so the data
inverts at every stage of a chain. The chain lengths are given in the next
table.

=================== ================================= =========================
Chains              Registers                         Source
=================== ================================= =========================
Tile, 0 to 3        334, 334, 334 and 331 (1,333)     scan shift simulation
                                                      (scripts/scan_shift.py)
Top level, 32 to 39 636 in seven chains and 631       scan shift simulation
                    (5,083)
=================== ================================= =========================

Clock gates are inserted behind ``sdm_clock_gate`` on every register group with
a common enable, and their test enable is ``scan_en``. The divider gate takes
``test_mode`` instead, which holds it open, so that every register shifts on
``clk``. The two timed modes are listed in the next table.

========= ============= =========== ========= ===========================
Mode      clk period    test_mode   scan_en   Timed
========= ============= =========== ========= ===========================
func      889 ps        0           0         setup SS, hold SS and FF
shift     10 ns         1           1         setup SS, hold SS and FF
========= ============= =========== ========= ===========================

SLVT cells make up at most 25% of all cells. LVT is the main threshold and is
not restricted. In run release-4 the routed tile has 12.41% SLVT cells (1,885
of 15,192), and the routed block 12.33% of its 157,798 cells.

11 Verification
===============

The reference model (Python, in ``model/``) implements section 4 exactly. It
generates the labeling, both table contents, the scale sets and the expected
LLRs of every stimulus set, and keeps them in ``tests/cases/``. Its own tests
(``model/test_model.py``) check the fold over every D4 point in -8..8, the fold
candidate list against ``sdm_pkg``, the table contents and the bus formats.

The self-checking testbench drives ``sdm_top`` from its ports only, and it is
written from this specification and the Interface Specification. Its runs are
selected by plusarg and listed in the next table.

===================== ===============================================================
Run                   Covers
===================== ===============================================================
+test=workload        sustained stream at the full rate, throughput, constant
                      latency, activity for power
+test=random          random symbols against the model's LLRs
+test=edge            slicer ties, odd parity on integer points, range limits
+test=fold            folded points near and beyond the constellation edge
+test=scales          scale loading, refusal unless idle, a second scale set
+test=drops           accept rule, drop count, clear and saturation
+test=axi             register map, response codes, strobes, table load and
                      read-back
+test=reset_compute   compute reset alone in mid-traffic and mid-transfer
+test=reset_axi       AXI reset alone in mid-traffic and mid-transfer
+test=reset_both      both resets at minimum length, from a random start state
===================== ===============================================================

The testbench prints the figures ``candidates_per_cycle``, ``symbols_per_kcycle``,
``latency_min_cycles`` and ``latency_max_cycles``. Sign-off requires a sustained
rate no more than one symbol per 1,000 cycles below 8000 N / 24 symbols per
1,000 cycles, a latency of at most 24 cycles and no spread between the smallest
and the largest latency. The testbench always runs on the whole block, and
the figures measured in the sign-off runs of tile and block in run release-4
are given in the next table.

=================================== ====================== ======================
Figure                              Required               Measured
=================================== ====================== ======================
candidates_per_cycle                8 to 12                12
symbols_per_kcycle                  at least 3,999         4,000
latency_min_cycles                  at most 24             22
latency_max_cycles                  equal to the minimum   22
=================================== ====================== ======================

The latency was 22 cycles in every run of the testbench. The project's own
scripts measure flat timing across tile and top (the running-minimum loop in
all eight tiles), clock skew and insertion delay, utilization, the SLVT share,
the scan shift through every chain and the four-state reset simulation.

12 Targets
==========

The targets of the block are listed in the next table. Measured results are
kept with the runs.

====================== ===========================================================
Target                 Value
====================== ===========================================================
Compute clock          1.125 GHz (889 ps) at SS, 0.63 V, 100 C with 5% OCV, hold
                       also at FF
AXI4-Lite clock        562.5 MHz, divided 2:1 from clk inside the block, no
                       asynchronous clock
Clock uncertainty      27 ps setup, 8 ps hold
Symbol input delay     360 ps, because carrier recovery abuts the west edge
LLR output delay       420 ps, because the FEC decoder sits east beyond a channel
AXI4-Lite port delays  half the axi_clk period each way, on the north edge
Modes                  functional, and scan shift at 100 MHz, full scan and clock
                       gating throughout
Outline                rectangle of about 1.2:1 holding eight square tiles
Starting utilization   58% in the tiles, 52% at the top level
Channels               plain channels between tiles at most 12 um wide
Layers                 M1 to M6 in the tiles, M1 to M7 at the top level, M8 and M9
                       for power
Clock insertion delay  at most 595 ps, 714 ps through the divider, clock pin at the
                       south-west corner
Clock skew             at most 100 ps across the block
Threshold mix          SLVT at most 25% of cells, LVT unrestricted
Static IR drop         at most 3% per rail (2% top level, 1% tile), with 6 mW per
                       256x256 and 4 mW per 256x128 macro
Latency                at most 24 clk cycles from symbol in to LLRs out, and
                       constant
Throughput             8 N / 24 symbols per cycle, four at N = 12
====================== ===========================================================
