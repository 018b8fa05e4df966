.. -----------------------------------------------------------------------------
.. rebuild_2.rst    Second clean rebuild, with a slew margin
.. -----------------------------------------------------------------------------

Rebuild 2: Slew Margin in the Flow's Repair
===========================================

The second ECO stage left the top open on 6 pins over the 320 ps slew limit
(Second ECO Stage, section 4). About 260 nets into the tiles had reached the
routed database between 304 and 320 ps, because the flow's own repair buffers
to the limit on estimated wires. Commit ``09d49e1`` sets ``SLEW_MARGIN = 20``
and ``CAP_MARGIN = 10`` in the top's flow, so that the repair after placement
and after global routing aims 20% under the slew limit. This run took that
commit through ``make signoff NUM_CORES=8`` from a clean clone, with an empty
build folder.

1 Stages
--------

The stages are listed in the next table, with wall times on eight threads.

================================ ================================================ =================
Stage                            Result                                           Time
================================ ================================================ =================
Tile, synthesis to GDS           identical to the record                          22 min
Tile sign-off                    SIGNOFF PASS, setup +3.3 ps, hold +8.7 ps,       7 min
                                 15,252 cells, all figures as recorded
Top, synthesis and floorplan     as before                                        8 min
Top, placement                   repair found 50 slew violations (17 before)      3 min
Top, clock tree                  7,493 hold buffers (5,278 before)                3 min
Top, global route                repair found 249 slew violations (10 before),    40 min
                                 168 buffers, setup -13.8 ps, hold +0.7 ps
                                 (flow, estimated)
Top, detailed route              0 violations, 24.9 GB peak                       51 min
First ECO                        start -25.0 ps setup, -14.7 ps hold, 42 slew     about 60 min
                                 violations, after repair +2.8 / +5.0 ps in its
                                 own view, full reroute with 0 violations
Second ECO, round 1              see section 2
================================ ================================================ =================

The margin did what it was meant to at global route, where the repair found
249 nets over its target of 256 ps and buffered them. It did not keep the
routed database clean, since the first ECO still found 42 nets over the
limit after routing (46 in the earlier rebuild).

2 Second ECO stage, round 1
---------------------------

On the parasitics that sign-off extracted from the first ECO's database, and
with 50 ps of extra setup margin at the tiles' clock pins, the stage started
at -64.33 ps setup, -14.51 ps hold and 26 pins over the slew limit. Seven of
these were clock-gate clock pins in lanes 0 and 1 (up to 404.4 ps), and one
was the input of a leaf buffer (360.7 ps). The stage leaves clock nets to
the tree. It inserted 315 buffers in 200 nets for slew, resized 21 cells for
setup and inserted 181 hold buffers, 514 cells in all, with 10,288 nets to
route again.

The local route ended in its 2nd optimization iteration with DRT-1231 on a
pin of a kept net (``u_lane2/row[141]$_DFF_P_/SI``), after 17,614 and then
1,828 violations. The make recipe then ran the round again in a session of
its own with ``ECO2_FULL_ROUTE=1``, as committed in ``c08351a``: all 44,450
signal nets routed again from the guides. This is the first run of that path.

The full route took 46 minutes on eight threads. Its violations fell from
16,078 after the first iteration to 2,991, 1,952, 278 and 64, and reached 0
in the 10th iteration. The antenna check found no violation, and the
recipe then wrote the final report and the GDS. The make run was stopped
there, before a second round, and sign-off was run instead. The stage
leaves clock nets alone, so a second round could not have repaired the
clock pins above.

3 Sign-off
----------

``signoff run signoff/sdm_top.toml --record -j 12`` on the database of
round 1, in place of the make recipe's plain run so that the figures were
recorded in the clone, ended::

    SIGNOFF FAIL sdm_top (not signed off): 27 passed; failed: clocks;
    open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks ran beside it, with ``make -k check-slvt
check-reset-xstate check-scan-tile check-scan-top check-flat-timing
check-flat-clock``. The figures are given in the next table.

============================================ ===================================== ========
Item                                         Result                                Verdict
============================================ ===================================== ========
Setup WNS, every mode and corner             +2.28 ps                              pass
Hold WNS, every mode and corner              +4.19 ps                              pass
Port registers of clk from the mean, SS      54.5 ps (limit 44.45 ps), 45 of 339   fail
Clock-pin slew at TT                         51.7 ps (limit 60 ps)                 pass
Pins over the 320 ps slew limit, SS          13, worst 390.6 ps (clock-gate pins)  open
Flat insertion, clk, SS                      634.7 ps (limit 595 ps)               fail
Flat skew, SS / FF                           145.9 / 119.8 ps (limit 100 ps)       fail
Flat timing, block, SS setup                 -19.33 ps, scan_in[25] into u_tile6   fail
Flat timing, block, FF hold                  -4.33 ps, scan_in[33] into u_lane0    fail
Flat timing, loop in all eight tiles         +194.28 ps setup, +13.71 ps hold      pass
SLVT share                                   12.06% of 164,642 cells               pass
Scan shift, tile and top chains              every chain flushed                   pass
Four-state reset simulation                  0 unknown of 368 samples              pass
Power, workload, TT                          80.71 mW (estimate)                   pass
Static IR drop, VDD / VSS                    1.68% / 1.70% (estimate)              pass
Routing, DRC, LVS                            0 router violations, all pass         pass
============================================ ===================================== ========

The top's own cells came to 42,626 and 5,193.6 um2, against 36,127 and
4,705 um2 in the result of record. The difference is the margin's buffers
and the larger number of hold buffers that the worse tree asked for. The
misses on clocks, flat clock and the clock-gate slew come from the clock tree
described next. The flat setup
miss is again a scan input into a tile, where the tile's Liberty view is
optimistic (Second ECO Stage, section 1), and the flat hold miss is a scan
input at the fast corner. These items stand in signoff/pending.

4 Cause of the clock slew
-------------------------

The clock pins over the limit lie on nets of the tree that feed clock gates
and buffers but no register. The branch alignment of the top's tree
(``flow/sdm_top/clock_align.tcl``) moves a late branch onto a tap up its own
path within 90 um, and it had loaded one tap net, ``delaynet_72_clk``, with
eleven clock gates and four buffers spread over about 100 um. At the
placement estimate of the tree step the gates read 290.1 ps of slew there,
and 404.4 ps once routed. The tree builder repairs no net after the
alignment, and the flow's repair skips clock nets. The earlier rebuild had
the same kind of nets, at up to 186.4 ps estimated, which routed under the
limit. The placement of this run, changed by the new margin, put three of
lane 0's gates 96 um from the tap's driver.

Measured on the tree step's database at the placement estimate
(``make top-clocks``, slow corner), the alignment of this run ended with
its branches up to 83.9 ps from the target, flat skew 173.2 ps, the latest
register at 628.3 ps and a port register 32.4 ps from the mean. The
earlier rebuild read 111.8 ps and 587.2 ps on the same estimate, and 62.6
ps and 560.1 ps once routed.

5 Fix, judged at global route
-----------------------------

Commit ``50345b8`` splits every tap net whose loads read more than 150 ps
of slew at SS at the estimate. The far half of its loads goes on a copy of
its driver at their center, fed from the driver's input. Leaves keep their
limit of 45 ps. Splits and two alignment passes alternate until no net is
split, for at most three rounds. From this run's placement, in a scratch
build, the tree step with the fix and then global routing gave the figures
in the next table.

================================================= ================ ================
Figure, tree step at the placement estimate       Without the fix  With the fix
================================================= ================ ================
Worst clock input slew, SS                        290.1 ps         146.9 ps
Branches from the alignment target, worst         83.9 ps          26.3 ps
Flat skew, slow / fast                            173.2 / 132.4 ps 111.4 / 78.2 ps
Latest register arrival, slow                     628.3 ps         567.0 ps
Port registers of clk from the mean, slow         32.4 ps          16.5 ps
Hold buffers of the tree step                     7,493            4,430
Global route, setup (flow, estimated)             -13.8 ps         +2.6 ps
Global route, hold buffers and endpoints          2,104 endpoints  883 endpoints,
                                                                   1,364 buffers
Global route, time                                40 min           11 min
================================================= ================ ================

The split took 10 nets in its first round and 1 in its second, and none in
its third. The trial was not routed, because a detailed route beside this
run's route or sign-off would not have fitted in memory. The next step is ``make
signoff`` from a clean checkout at the fix.
