.. -----------------------------------------------------------------------------
.. top_e.rst    Top clock branch alignment and run top-E
.. -----------------------------------------------------------------------------

Run top-E: Clock Branch Alignment
=================================

Run top-D left the flat clock skew at 147 ps and the latest register at
645 ps, because the tree builder balances the 44 clock gates, the ungated
registers and the tiles coarsely and pads every branch towards the tiles.
Read on run D's tree, the gates' clock pins arrived between 397 and 537 ps,
while the delay below a gate ranged from 75 ps (two levels) to 190 ps (the
input stage). The flow also repaired with axi_clk at the fast corner's source
latency, which hid the AXI paths into the index tables' address pins.

Three changes went into the flow on run D's placement.

- ``flow/sdm_top/clock_align.tcl`` moves every branch of the built tree, a
  clock gate or a leaf buffer, as a whole. A late branch moves up its own path
  to the root, to the latest tap that is early enough within 90 um, and an
  early one gets delay buffers. Leaves below a gate aim at their gate's mean,
  and the gates, the ungated leaves and the tiles (with their own insertion of
  177.4 ps from the slow view) at one target. Each table gets a buffer of its
  own, so that it moves as a branch. Every pass measures the arrivals with
  the timer.
- The flow times the AXI registers on ``clk`` through the divider's gate,
  with two-cycle paths between them and at their ports, so that each corner
  keeps its own latency. Sign-off still times ``axi_clk``.
- The flow's repair checks the hold of the reset inputs against the mean
  register arrival, as scan shift does.

The alignment was judged at the placement estimate on run D's placement,
slow corner, midway between early and late arrival. The results are given in
the next table.

==================================================== ========== ========== ==========
Tree (run D's placement, placement estimate)         Sink mean  Latest     Spread
==================================================== ========== ========== ==========
Stock builder, run D                                 567.4 ps   633.7 ps   139.8 ps
Aligned, LVT buffers (run E)                         565.3 ps   591.8 ps   53.5 ps
Aligned, SLVT buffers                                531.2 ps   565.7 ps   52.9 ps
Aligned, SLVT buffers, slow leaves split             528.5 ps   550.5 ps   42.7 ps
Builder without insertion delay, aligned             475.6 ps   571.1 ps   194.3 ps
==================================================== ========== ========== ==========

Without the builder's insertion delay the registers aligned at 474 ps, but
the tiles could not come earlier than 520 to 571 ps, and taps beyond 90 um
for the tiles loaded the trunk until the whole tree drifted late. That trial
was dropped.

1 Run top-E
-----------

Run top-E took the LVT version through repair, global and detailed routing
(47 minutes on eight threads, 0 violations at the end). The flow's repair
found no setup violation after the tree and 2 after global routing, and
added 6,284 and 836 hold buffers (9,303 in run D). Its routed database was
judged by ``signoff run signoff/sdm_top.toml --only slack,clocks,electrical``.
The figures are given in the next table, next to run D's.

========================================= ================== ==================
Figure (SS unless named)                  Run top-D          Run top-E
========================================= ================== ==================
Setup WNS, every mode and corner          -105.0 ps          +19.9 ps
Hold WNS, func, FF                        -10.2 ps           -7.2 ps (26 ends)
Hold WNS, shift, SS (reset inputs)        -26.1 ps           -73.9 ps
Port registers from the mean, clk         73.5 ps            within 44.45 ps
Clock-pin slew at TT                      274 ps             117 ps (40 pins)
Pins over the 320 ps slew limit           94                 72
Latest late arrival, clk / axi_clk        645.3 / 644.3 ps   598.5 / 604.3 ps
Mean register arrival, clk                533.6 ps           521.2 ps
Wire length                               693,876 um         668,575 um
========================================= ================== ==================

The AXI setup paths passed at every corner. The reset inputs' shift-mode hold
is worse, because run E's tree was built before the flow checked it. The 40
slow clock pins are all on builder leaves of the input stage and of one lane
stage, spanning up to 95 um, whose routed slew came out about a quarter above
the placement estimate. Two changes followed for the next build: SLVT clock
buffers, which take about 30 ps off every arrival, and a split of every leaf
whose clock slew exceeds 45 ps at the estimate, after which the split leaves
are aligned again. A margin of 20 ps above the earliest common arrival keeps
branches that moved up from loading their taps past the target.

2 ECO stage
-----------

``flow/sdm_top/eco.tcl`` (``make top-eco``) repairs the routed database with
both corners, the flow's constraints and the routed SPEF, and runs the final
report and GDS again. Its first trial on run E repaired 43 slew violations
(28 buffers) and 126 hold endpoints (156 buffers), and found no setup
violation. Rerouting only the nets of changed instances then stopped at
``DRT-1231`` on the scan input of an untouched register, after three
iterations that stayed near 370 violations, where moved cells lay under old
wires. The stage now takes up the wires of every signal net and routes them
again from the guides.

3 Flat clock of run top-E
-------------------------

``make check-flat-clock`` on run E's routed netlists and SPEF, before any
ECO, gave the figures in the next table.

============================ ============== ==============
Figure                       Slow           Fast
============================ ============== ==============
Skew, midpoint               71.3 ps        64.1 ps
Latest late arrival, clk     598.5 ps       395.4 ps
Latest late arrival, axi_clk 604.3 ps       390.7 ps
============================ ============== ==============

The skew now meets the 100 ps limit at both corners, and the insertion misses
its 595 ps limit at the slow corner by 3.5 ps, at an input-stage register.
The SLVT tree of the next build is meant to close that gap.

The ECO trial with every signal wire taken up was stopped in its second
routing iteration, because it and the rebuild's detailed routing together
left 3 GB of the machine's memory. It was not run again on run E.
