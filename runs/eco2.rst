.. -----------------------------------------------------------------------------
.. eco2.rst    Second ECO stage on sign-off's parasitics
.. -----------------------------------------------------------------------------

Second ECO Stage
================

The rebuild from a clean checkout left the top open on one hold endpoint at
-0.54 ps and 15 pins over the 320 ps slew limit, and the flat timing of the
block failed by -25.4 ps on a path from ``scan_in[3]`` into a scan input of
tile 0. The first ECO stage had repaired on the flow's own extraction, before
its full reroute, and the route then lengthened a few nets. A second stage,
``flow/sdm_top/eco2.tcl`` (``make top-eco2``), repairs the routed database on
the parasitics that the sign-off command extracts from it, one file a corner,
and runs in rounds until a round finds nothing to repair.

1 Cause of the flat timing miss
-------------------------------

The failing path was timed twice on the rebuild's database at SS: once as
sign-off times it, with the tile's Liberty view, and once flat, with the
tile's netlist and parasitics. The flat arrival at the tile's first buffer
equals the hierarchical arrival at the tile pin (1203.6 against 1201.1 ps).
The difference lies in the view's setup check at ``scan_in[3]``:

- The view writes its setup checks as scalars (-67.1 ps rise, -64.4 ps fall),
  characterized at a sharp input edge. In the block the pin sees 145 ps of
  slew, and the tile's first buffer then takes 49 ps instead of about 22.
- Flat, the data need 138.5 ps from the pin to the register and the capture
  clock 175.6 ps from the tile's clock pin, which with the register's 14.0 ps
  setup time gives an equivalent setup of -23.2 ps, 41 ps later than the
  view's.

Sign-off therefore read +18.24 ps on this path where flat timing read
-25.43 ps, 43.7 ps apart. The second ECO stage gives every path into a tile
50 ps of extra setup uncertainty at the tiles' clock pins, so that the
repair holds these paths to the flat figure. Sign-off's own constraints are
unchanged.

2 Round 1, commit ``01b5a4d``
-----------------------------

The first version ran one round on the rebuild's database, on eight threads,
in 58 minutes. In the ECO's view (both corners, the extra margin at the
tiles, the reset inputs timed as scan shift times them) it started at
-22.19 ps setup (the ``scan_in[3]`` path), -5.67 ps hold and 15 pins over
the slew limit. It inserted 51 buffers in 74 nets for slew, resized 9 cells
for slew and 5 for setup, and inserted 101 hold buffers, so 164 cells were
new, resized or moved. Only the other cells were locked while the placement
was legalized. The router took up the 322 nets of those cells and the nets of
every cell within 2 um by 1 um of one, 5,373 nets in all, and ended with 0
violations after four iterations.

``signoff run signoff/sdm_top.toml --record`` on that database gave setup
+26.6 ps and hold +4.36 ps, so that ``slack`` failed only on its pending row,
which nothing failed under any more. ``electrical`` stayed open on 6 pins over
320 ps at SS, worst 332.1 ps at ``_06884_/A2``. Four of the six had been over
the limit before the round. The repair buffers a net by its estimated tree,
which is shorter than these routed nets (about 45 fF of wire on 200 um nets
into the tiles), so it saw nothing to do. Flat timing passed at both corners,
with setup +4.02 ps (``scan_in[10]`` into tile 2) and hold +4.36 ps.

3 Round 2, commit ``6e06889``
-----------------------------

The stage then repaired slew to 95% of the limit (304 ps) and sized up, one
drive step a pass, each driver that the routed parasitics still showed over
that target. This version ran as a single round outside make, with the make
recipe's arguments, on four threads and on the database of round 1. It started
at +5.86 ps setup and +4.49 ps hold in the ECO's view, with the same 6 pins
over the limit. It inserted 246 buffers in 154 nets, sized up 5 drivers and
inserted 7 hold buffers, 257 cells in all, with 4,057 nets to route again.
One output port, ``llr_data[49]``, stayed over the ECO's target of 304 ps at
374 ps. Its slew comes from the load that the constraints put on the port,
which no limit of Liberty or the SDC covers.

The local route stopped in its 2nd optimization iteration with DRT-1231 on a
pin of a net that it had kept
(``u_lane3/gen_delay[10].symbol_register[8]$_DFF_P_/D``),
and the stage then routed every signal net again from the guides, as it is
written to do.
That route ended with 373 violations, the same in every iteration from the
5th to the last, on clock nets beside the supply rails. The database of this
trial was set aside, and the round's first database was restored as the
result of record. Commit ``c08351a`` changed the stage so that a round whose
route stops or ends with violations fails, and the make recipe runs it again
from the same database with ``ECO2_FULL_ROUTE=1`` in a session of its own,
where every signal net is routed from the guides as in the first ECO. That
path was first run in rebuild-2, where it routed clean (Rebuild 2: Slew
Margin in the Flow's Repair, section 2).

4 Result of record
------------------

The database of record is that of round 1, in the clone of the clean
rebuild, with ``build`` at ``/var/cache/rankweil/rebuild_build``. With the
pending file of ``c08351a``, ``signoff run signoff/sdm_top.toml --record``
on it ended::

    SIGNOFF OPEN sdm_top (not signed off): 28 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks were run on the same database with ``make
check-slvt check-reset-xstate check-scan-tile check-scan-top
check-flat-timing check-flat-clock``, and all passed. ``make top-views``
wrote the block's views from it, one corner a session. The figures are given
in the next table.

============================================ ================================ ========
Item                                         Result                           Verdict
============================================ ================================ ========
Setup WNS, every mode and corner             +26.6 ps                         pass
Hold WNS, every mode and corner              +4.36 ps                         pass
Pins over the 320 ps slew limit, SS          6, worst 332.1 ps                open
Port registers from the mean, clk, SS        27.9 ps (limit 44.45 ps)         pass
Clock-pin slew at TT                         47.1 ps (limit 60 ps)            pass
Flat insertion, clk, SS / FF                 560.1 / 387.9 ps (limit 595 ps)  pass
Flat insertion, axi_clk, SS                  555.3 ps (limit 714 ps)          pass
Flat skew, SS / FF                           62.6 / 53.7 ps (limit 100 ps)    pass
Flat timing, block, SS setup / FF hold       +4.02 ps / +4.36 ps              pass
Flat timing, loop in all eight tiles         +194.28 ps setup, +13.71 ps hold pass
SLVT share                                   12.37% of 158,143 cells          pass
Scan shift, tile and top chains              1,333 and 15,747 flops flushed   pass
Four-state reset simulation                  0 unknown of 368 samples         pass
Power, workload, TT                          80.3 mW (estimate)               pass
Static IR drop, VDD / VSS                    1.57% / 1.67% (estimate)         pass
Router violations, DRC markers judged        0, 0                             pass
============================================ ================================ ========

The block's LEF is 356.4 x 298.08 um with 517 pins, and the clock-to-output
of ``llr_data[0]`` at the smallest load of its tables is 720.7 ps slow,
561.3 ps typical and 473.7 ps fast.

The six pins over the slew limit stay open in signoff/pending. A round of
the stage as committed now, with the routed slew repair and the full route
in a session of its own, is the next step. The better cure lies earlier.
The flow's own repair buffers to the limit on estimated wires, so many nets
into the tiles reach the routed database between 304 and 320 ps, where any
reroute can carry them over. A slew margin in the flow's repair after
placement and after global routing would leave the ECO little to do, and it
needs a new run of the top.
