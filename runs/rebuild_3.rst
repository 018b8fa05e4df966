.. -----------------------------------------------------------------------------
.. rebuild_3.rst    Third rebuild: the tap split in the clock tree
.. -----------------------------------------------------------------------------

Rebuild 3: Tap Split in the Top's Clock Tree
============================================

Run rebuild-2 failed at the top on its clock tree, because the branch
alignment had loaded one tap net with eleven clock gates. Commit
``50345b8`` splits tap nets over 150 ps of estimated slew. This run took the
fix through ``make signoff NUM_CORES=8``, with two more changes to the second
ECO stage (commit ``eec0388``, section 2).

0 How the run was made
----------------------

The clone was made at ``563608f``, and its build folder was a copy of
rebuild-2's, whose flow inputs up to the clock tree were the same in content.
The first ``make signoff`` in it redid no stage of the top before the ECO
stages. The top's stages followed the flow's own make, which does not track
the project's hook scripts, so the changed ``clock_align.tcl`` and
``cts_post.tcl`` left rebuild-2's tree in place. That make was stopped at
once. Commit ``e5d4392`` gives each top stage a stamp that depends on its hook
scripts and config sections (README, section "Use"), and CI tested the stamps
with ``tests/stage_stamp_test.sh`` (removed since, in ``d054b8c``). The clone
was brought to that commit. The stamps of synthesis, floorplan and placement
were written directly, since those stages' inputs were unchanged from
rebuild-2. The clock tree's stamp was left out, so ``make signoff`` removed
the tree's results and redid the tree and every later stage. The tile and
the top up to placement are thus rebuild-2's, which came from a clean
checkout at ``09d49e1`` with the same inputs.

While the detailed route ran, the clone was brought to ``eec0388``, which
changes only ``flow/sdm_top/eco2.tcl``. The second ECO stage ran with it.

1 Stages
--------

The stages are listed in the next table, with wall times on eight threads.

================================ ================================================ =================
Stage                            Result                                           Time
================================ ================================================ =================
Tile, synthesis to GDS           rebuild-2's (inputs unchanged)                   --
Tile sign-off                    SIGNOFF PASS, 27 passed, as recorded             7 min
Top, synthesis to placement      rebuild-2's (inputs unchanged)                   --
Top, clock tree                  tap nets split 10, then 1, then 0, no clock      2.5 min
                                 input over 150 ps estimated, 4,430 hold buffers
Top, global route                repair found 173 slew violations, 94 buffers,    10 min
                                 1,364 hold buffers on 883 endpoints, setup
                                 +2.56 ps (flow, estimated), overflow 0
Top, detailed route              0 violations after the 4th iteration,            39 min
                                 23.5 GB peak
First ECO                        start +10.26 ps setup, -15.76 ps hold, 18 slew   42 min
                                 violations, 14 buffers for slew, 164 hold
                                 buffers, full reroute with 0 violations
Second ECO, round 1              local route stopped, full route (section 2)      56 min
Second ECO, round 2              local route stopped, full route (section 2)      79 min
================================ ================================================ =================

The tree step split 10 tap nets, then 1, then none, and left no clock input
over 150 ps at the placement estimate, as in the trial of rebuild-2. Global
routing took 10 minutes instead of 40, and the first ECO started from far
fewer misses than in rebuild-2 (+10.26 ps setup against -25.0 ps, 18 slew
violations against 42).

2 Second ECO stage
------------------

Commit ``eec0388`` adds two steps to the stage, both from rebuild-2's flat
timing misses:

- A tile input whose setup slack on the view, margin included, is under
  100 ps and whose slew is over 100 ps gets a ``BUFx4f`` beside its pin. The
  view's setup checks hold for a sharp edge, and rebuild-2's worst flat path
  spent 167 ps in the tile's first buffer behind a 343 ps edge.
- The 8 top registers whose SI the scan inputs reach get 15 ps more hold
  uncertainty, since flat timing read hold 4.33 ps short there where the
  top's view read it met.

The two rounds of the stage are compared in the next table, on the sign-off
parasitics and with the 50 ps tile margin in setup.

================================ ====================================== ======================================
Figure                           Round 1                                Round 2
================================ ====================================== ======================================
Start: setup, hold               -36.52 ps, -10.98 ps                   -62.18 ps, -19.79 ps
Start: pins over 320 ps          3                                      3
Slow tile inputs buffered        12 (tiles 0, 2 and 6)                  0
Repair                           238 buffers on 157 nets for slew at    44 cells resized, setup repair
                                 304 ps, 2 drivers sized, 10 cells      stopped at -38.54 ps on
                                 resized, 166 hold buffers, setup       u_tile0/scan_in[3], 11 hold buffers
                                 +0.43 ps, hold +5.05 ps in its view
Cells changed                    421, with 7,812 nets to route again    67, with 1,793 nets
Local route                      DRT-1231 at once on                    DRT-1231 in its 2nd iteration on
                                 ``u_regs.scale[14]`` SE                ``u_lane1/gen_delay[5]...[11]`` SI
Full route (fallback)            37,693 nets, 0 violations              37,741 nets, 0 violations
================================ ====================================== ======================================

Both rounds' local routes stopped on DRT-1231 and fell back to a full
route. The full route moves every wire, so the next round's extraction
differs from what the repair saw. Round 1 ended its repair at +0.43 ps in
its own view, and round 2 found -62.18 ps on the new wires. The repair of
new nets is also timed without parasitics (EST-0027, wire load models),
which reads optimistic on long nets.

The worst paths of both rounds were the north tiles' scan inputs. Their
ports sit on the south edge of the die (``flow/sdm_top/pins.tcl``), about
240 um of wire across the band from the tiles' pins. On tile 0, scan_in[3]
runs through a ``BUFx12f`` that alone takes 151 ps. No buffer beside the
pin can recover that.

3 Sign-off
----------

After the stage, make was stopped as its sign-off began, and
``signoff run signoff/sdm_top.toml --record -j 12`` and ``make -k
check-slvt check-reset-xstate check-scan-tile check-scan-top
check-flat-timing check-flat-clock`` ran side by side on the database of
round 2. The figures went to the clone's runs/signoff.csv, and the
repository's copy keeps those of the result of record. The command ended::

    SIGNOFF FAIL sdm_top (not signed off): 26 passed; failed: slack;
    open: clocks, electrical; not applicable: frozen, antenna, rebuilt,
    faults, record

The results of the command and of the project's checks are listed in the next
table.

============================================ ===================================== ========
Item                                         Result                                Verdict
============================================ ===================================== ========
Setup WNS, func SS                           -22.26 ps, scan_in[11] to             fail
                                             u_tile2/scan_in[3]
Output setup, func SS                        -17.93 ps, u_tile0/scan_out[1] to     fail
                                             scan_out[1]
Hold WNS, every mode and corner              +4.25 ps                              pass
Port registers of clk from the mean          45.6 / 48.3 / 50.2 ps at SS / TT /    open
                                             FF (limit 44.45 ps), 6 / 13 / 26 of
                                             339, led by u_input.input_data[39]
Pins over the 320 ps slew limit, SS          3, worst 352.8 ps at the input of     open
                                             the ECO buffer beside
                                             u_tile6/scan_in[1]
Flat insertion, clk, SS                      553.4 ps (limit 595 ps)               pass
Flat skew, SS / FF                           84.4 / 74.2 ps (limit 100 ps)         pass
Flat timing, block, SS setup                 -38.31 ps, scan_in[11] into u_tile2   fail
Flat timing, block, hold SS / FF             +10.17 / +4.25 ps                     pass
Flat timing, loop in all eight tiles         +194.28 ps setup                      pass
SLVT share                                   12.52% of 157,933 cells               pass
Scan shift, tile and top chains              every chain flushed                   pass
Four-state reset simulation                  0 unknown of 368 samples              pass
Power, workload, TT                          80.32 mW (estimate)                   pass
Static IR drop, VDD / VSS                    1.66% / 1.62% (estimate)              pass
Routing, DRC, LVS                            0 router violations, all pass         pass
============================================ ===================================== ========

The top's own cells came to 35,917 and 4,698.5 um2. The clock tree's fix
did its work. Flat insertion and skew pass, no clock pin is over the slew
limit, and the port registers of clk are 6 over the limit by at most
1.15 ps at SS, against 45 over by up to 10 ps in rebuild-2. They stand 16.5
ps from the mean at the tree step's estimate and 45.6 ps routed. The clock
path of u_input.input_data[39] runs through ``wire6806``, a ``BUFx16f``
that the tree step's clock-net repair put on a long net to 8 leaf buffers.
It takes 59.4 ps at the estimate and 95.9 ps on the routed parasitics (slow
corner), while its path to that point, and the path to the register that the
port budget takes as reference, came out about 30 to 45 ps faster once
routed.

Every setup miss, in the command and in flat timing, is on a north tile's
scan path across the band, and so are two of the three slew misses, at the
inputs of the ECO's buffers beside u_tile6's scan inputs 1 and 0 (352.8 ps
at SS for the first, 348.6 and 321.3 ps at TT). The third, 332.2 ps at
``_07025_/A2``, is on a data net into ``u_output.gen_merge[2].merged[45]``.
The result is short of the result of record (SIGNOFF OPEN, Second ECO Stage,
section 4), which therefore stayed in force, and signoff/pending lists this
run's misses.

4 Scan ports beside their tiles, judged at global route
-------------------------------------------------------

Commit ``c3bbeb8`` puts each tile's scan ports on the die edge beside its own
row, in the margin or channel west of the column. The south row's ports are on
the south edge and the north row's on the north edge. It was judged from this
run's floorplan, through placement, the tree step and global routing in a
scratch build on four threads, with the results in the next table. The
setup slack of the scan inputs is read on the tile's view with 27 ps of
uncertainty.

================================================= =============== ===============
Figure, global route (flow, estimated)            This run        Ports moved
================================================= =============== ===============
North tiles' scan inputs, worst setup slack, SS   13.8 ps         160.5 ps
All 32 tile scan inputs, worst setup slack        13.8 ps         152.5 ps
Scan inputs under 150 ps of slack, slew           11, up to 322   none
Flow setup                                        +2.56 ps        +9.40 ps
Hold buffers, tree step / global route            4,430 / 1,364   5,634 / 1,145
Overflow                                          0               0
================================================= =============== ===============

The tree step split 11 tap nets and then none, and left no clock input over
150 ps. Run rebuild-4 took that commit through ``make signoff``.
