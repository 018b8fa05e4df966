.. -----------------------------------------------------------------------------
.. port_model.rst    Port register alignment on one parasitics source
.. -----------------------------------------------------------------------------

===============================================
Port Register Alignment on One Parasitics Source
===============================================

1 Cause
=======

The second ECO stage aligns the port registers of ``clk`` on the parasitics
that sign-off extracted from the routed database. In run rebuild-5 the third
round reached its target of 24 ps on its own figures, and the route after it
left the worst port register 47.1 ps from the mean (sign-off limit 44.45 ps,
specification 30 ps). The cause was traced on the database before the third
round (``6_final_pre_eco2_3.odb``, with the parasitics that round read) and on
the routed database after it, with ``scripts/port_model.tcl`` and
``scripts/port_model.py``.

Through the full route of the round, the 322 port registers whose clock path
no change had touched moved by -1.5 to +3.8 ps. The 16 registers on changed
leaves moved by -35.7 to +23.6 ps, and the two registers on leaf 27 came out
18.5 ps later instead of the 22 ps earlier that the round had predicted.

Two faults in the trials account for it. A change re-estimated only its own
nets from the placement, while the nets around it kept their extracted
parasitics, and the estimate runs about 20 ps later than the extraction on
average (mean over 5,086 clk pins), by a different amount on each leaf. A
tried change that connected pins through the database also left its nets
without parasitics until the next repair command. A first version of the fix,
with all nets estimated but without estimating the touched nets again, timed
every sink below a tried tap 111 ps early. The share of each fault in the
third round's error was not separated.

2 Fix
=====

Since ``9e7ece9`` the alignment times its trials on one source. At its start
every net is estimated, and each clk pin keeps its difference between the
extracted and the estimated arrival as a correction. Every net that a tried
change touches is estimated again at once. After the alignment, the ECO stage
reads the extracted parasitics again, so that the repairs that follow see
the extracted wires and only the nets that the alignment created stay
estimated.

3 Results
=========

The third round's own changes were replayed on the same database and compared
with the routed database after that round, at SS. Each source's error
against the routed offsets of the 338 port registers is given in the next
table, in ps.

=============================== ========== ========== ============
Prediction                      Mean error Max error  Worst offset
=============================== ========== ========== ============
Routed, after the round                                47.10
Mixed sources, as aligned       1.31       40.58      26.16
One estimate, corrected         0.97       4.06       47.77
=============================== ========== ========== ============

The registers with the largest error are given in the next table, as offsets
from the clk mean in ps.

================================ ======== ======== ======== =========
Register                         Before   Routed   Mixed    Corrected
================================ ======== ======== ======== =========
u_lane1/tile_valid_s             28.65    47.10    6.52     47.77
u_lane2/tile_valid_s             27.77    45.93    5.74     46.87
u_input.input_data[26]           -24.75   -1.36    -6.02    -5.42
u_input.input_data[25]           -24.64   -1.31    -5.92    -5.31
================================ ======== ======== ======== =========

On the same database, the alignment of ``9e7ece9`` makes six changes and
ends at a corrected worst of -24.0 ps (``u_output.llr_data[16]``, FF), with
the latest register at 553.7 ps, in 96 s. Its trials on leaf 27 read the
resize that the third round had kept as a step to 36.5 ps, and it takes the
tap above instead. Whether the route keeps the result is shown by the run
that follows this change (runs table).

4 Reproduction
==============

The figures above come from the following commands, run in a build that
holds the two databases in folders of their own. The first replays the
alignment script of ``afa8585`` and the second measures the routed database.

::

    make --eval 'm: ; $(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/port_model.tcl)' m \
        TOP_WORK=<before> PORT_MODEL_MODE=replay PORT_MODEL_SPEF=<round 3 parasitics> \
        PORT_MODEL_ALIGN=<port_align.tcl of afa8585> PORT_MODEL_OUT=<prefix>
    make --eval 'm: ; $(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/port_model.tcl)' m \
        TOP_WORK=<after> PORT_MODEL_MODE=measure PORT_MODEL_SPEF=<sign-off parasitics> \
        PORT_MODEL_ALIGN=flow/sdm_top/port_align.tcl PORT_MODEL_OUT=<routed>
    scripts/port_model.py <prefix> <routed>.measured

Only the SS corner is compared. The replay is timed on the ECO stage's
session and corners, without its repairs, so it predicts the clock tree
alone.

5 First round of release-1
==========================

In run release-1 the first round of the second ECO stage resized five clock
buffers on the west branch that feeds the input registers
(``clkbuf_2_1_0_clk_regs`` and ``clkbuf_1_0_0_clk_regs`` twice each,
``clkalign_leaf_17`` once). On its corrected estimate it stopped at a worst of
38.3 ps, over its target of 24 ps, because no further change improved it.
The route after the round left the worst port register 16.8 ps from the mean
at SS, and the second round made no change. The round was replayed with the
commands of section 4 on the database before it (``6_final_pre_eco2.odb``
with the round's parasitics) and measured on the database that the second
round extracted. The replay made the same five changes with the same worst
offsets as the run's log (54.2, 48.6, 43.9, 41.4, 39.7 and 38.3 ps). The mean
offsets of each group of port registers at SS are
given in the next table, in ps from the clk mean.

=============== ===== ========= ========= ======== ======== ========
Registers       Count Extracted Estimate  Estimate Estimate Routed
                      before    before    after    change   change
=============== ===== ========= ========= ======== ======== ========
Input           129   +31.03    +6.48     -7.42    -13.89   -37.81
Output          194   -3.98     +5.44     +6.00    +0.56    +1.29
Other           16    +5.39     +1.84     +0.33    -1.51    -5.72
=============== ===== ========= ========= ======== ======== ========

On the estimate the resizes moved the input registers by 13.9 ps, and through
the route by 37.8 ps. The west branch's extracted arrival is 24.5 ps later
against the mean than its estimate, because its trunk carries more load when
extracted, and a stronger driver recovers more of an extracted load. The
correction of each clk pin is a constant taken before the trials, so it does
not follow a resized driver, and the corrected model underestimates a resize
of a buffer high in the tree by a factor of about 2.7. In the third round of
rebuild-5 the errors came from leaf delay buffers, which the correction
serves. The replay's worst offset on the corrected estimate is 36.8 ps, and its
largest error on one register 38.2 ps (``u_input.input_data[56]``).

The stage was not changed for this. The error lay on the safe side in
release-1, and the second round, which starts from the routed result, would
correct an overshoot. A model that keeps the extracted parasitics of a
resized driver's nets, whose wires a resize does not change, and estimates
only the nets that an inserted buffer creates, would serve both kinds of
change, and has not been tried.
