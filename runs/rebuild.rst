.. -----------------------------------------------------------------------------
.. rebuild.rst    make signoff from a clean checkout
.. -----------------------------------------------------------------------------

Rebuild from a Clean Checkout
=============================

``make signoff`` was run in a fresh clone with an empty ``build`` folder, at
commit ``d1eaeb3``, on seven threads. It rebuilt the tile from synthesis to
GDS and its views, signed the tile off, and built the top from synthesis to
GDS. It stopped at the top's ECO stage, whose rule named a file that no rule
makes. Commit ``bf2907b`` fixed that rule, and ``make signoff`` was started
again in the same clone, where the tile's results were already up to date.
The ECO that it ran took up every signal wire, as commit ``10f11c5`` has it,
because that file was updated in the clone before the stage began. The layout
of the figures below is this rebuild's.

The verdicts were::

    SIGNOFF PASS sdm_tile: 27 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF FAIL sdm_top (not signed off): 26 passed; failed: clocks, record;
    open: slack, electrical

The tile's figures equalled the recorded ones, so its record check passed.
The top failed ``clocks`` only on a pending row that nothing failed under any
more, and ``record`` because its figures had changed since run top-D. With
the row removed, ``signoff run signoff/sdm_top.toml --record`` on the same
database ended::

    SIGNOFF OPEN sdm_top (not signed off): 27 passed; open: slack, electrical

Because ``make signoff`` stops at the first failed level, its own checks were
run next with ``make check-slvt check-reset-xstate check-scan-tile
check-scan-top check-flat-timing check-flat-clock``. The results of both are
given in the next table.

============================================ ================================ ========
Item                                         Result                           Verdict
============================================ ================================ ========
Setup WNS, every mode and corner             +18.2 ps                         pass
Hold WNS, func and shift, FF                 -0.54 ps at one SRAM wd_in pin   open
Pins over the 320 ps slew limit, SS          15, worst 357.8 ps               open
Port registers from the mean, clk, SS        28.5 ps (limit 44.45 ps)         pass
Clock-pin slew at TT                         46.9 ps (limit 60 ps)            pass
Mean register arrival, clk, SS               492.4 ps                         n/a
Flat insertion, clk, SS / FF                 560.0 / 388.2 ps (limit 595 ps)  pass
Flat insertion, axi_clk, SS                  553.8 ps (limit 714 ps)          pass
Flat skew, SS / FF                           63.2 / 54.1 ps (limit 100 ps)    pass
Flat timing, loop in all eight tiles         +194.28 ps setup, +13.71 ps hold pass
Flat timing, block                           -25.4 ps setup SS, -0.54 ps hold fail
SLVT share                                   12.35% of 157,991 cells          pass
Scan shift, tile and top chains              flushed                          pass
Four-state reset simulation                  0 unknown of 368 samples         pass
Power, workload, TT                          80.3 mW (estimate)               pass
Static IR drop, VDD / VSS                    1.57% / 1.67% (estimate)         pass
Router violations, DRC markers judged        0, 0                             pass
============================================ ================================ ========

The flow's tree aligned 515 branches to 527.3 ps at the placement estimate,
with every branch within 20.6 ps of it, after splitting 7 slow leaves. Repair
added 5,278 hold buffers after the tree and 1,055 after global routing. The
ECO repaired the routed database (209 instances added) and routed every
signal net again from the guides, which took about 50 minutes.

The two open items are the ECO's own residue. Its repair saw the parasitics
from before the reroute, with a hold margin of 5 ps, and the reroute then
lengthened a few nets. A second ECO round, or a repair on the rerouted
parasitics before the final report, is the next step. The flat view's setup
miss is a path from ``scan_in[3]`` into a scan input of tile 0, which
sign-off, timing the tile by its Liberty view, passes. It was not analyzed
further.

``make views`` then wrote the hand-off views of both levels from the rebuilt
databases under ``build/views``. The block's LEF is 356.4 x 298.08 um with 517
pins, and the clock-to-output of ``llr_data[0]`` at the smallest load of its
tables is 720.8 ps slow, 561.5 ps typical and 473.9 ps fast, each corner
written in a session of its own.

The second ECO stage later ran in the same clone, on this database, as
recorded in Second ECO Stage.
