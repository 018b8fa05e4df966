.. -----------------------------------------------------------------------------
.. top_d.rst    Top scan, clock tree and routing
.. -----------------------------------------------------------------------------

Runs top-C and top-D: Scan, Clock Tree and Routing
==================================================

Run top-C added scan at the top. After the floorplan 5,083 of the 5,086
registers are swapped for SDFH cells, the divider toggle and the two
synchronizer first stages staying plain, and after global placement they are
stitched into eight chains (seven of 636 registers and one of 631), each
going up and back down its stripe so that it starts and ends at the south
pins. The flow's SDC also gained a setup-only false path from ``scan_en`` and
``test_mode``, which the functional mode of sign-off holds at 0, taking the
placement slack from -147.1 ps to -9.6 ps.

After the first tree, hold repair stopped at its buffer limit (RSZ-0060 at
7,703 buffers), on shift paths from QN to SI between branches arriving up to
190 ps apart. Run top-D raised the limit (``-max_buffer_percent 35``) and hung
each table's clock pin on the register leaf net within 60 um whose arrival
is nearest the register mean. One table had been hung behind a delay chain
at 1,052 ps. The divider's gate fix moved 505 ps of lateness to 0 ps and
removed 20 delay buffers. Hold then closed at +10 ps in the flow, with 9,303
hold buffers, about 24% of the top's cells.

Global routing finished without overflow (12% usage), and detailed routing
on eight threads reached 0 violations at its sixth iteration after 53
minutes (12,596 violations after the first pass, 1,173 after the second).
The figures are given in the next table. The timing columns of the routed
database come from single-corner OpenSTA sessions with sign-off's functional
view and the flow's extracted parasitics, not from the sign-off command.

========================================  ===============  ===============
Figure                                    Slow             Fast
========================================  ===============  ===============
Setup WNS, functional view                -105.0 ps        +83.4 ps
Setup TNS, functional view                -1,670 ps        0
Hold WNS, functional view                 +18.6 ps         -10.2 ps
Flat skew (registers, tables, tiles)      213.1 ps         157.1 ps
Latest arrival, register or table         645.3 ps         413.8 ps
Latest arrival on axi_clk                 644.3 ps         424.6 ps
Worst clk port register from its mean     -73.5 ps         -53.5 ps
Cells / area                              38,680 / 4,897 um2
----------------------------------------  --------------------------------
Wire length / vias                        693,876 um / 385,611
----------------------------------------  --------------------------------
DRC markers after detailed routing        0
========================================  ===============  ===============

The setup misses are AXI register paths into the index tables' ``addr_in``
pins in lanes 0 and 3. The flow repairs with two corners loaded, which gives
``axi_clk`` the fast corner's source latency, so it never sees these paths
fail and pads them with hold buffers instead. The hold misses are three
shift paths into SI pins in lanes 1 and 2.

The clock tree is the cause of the remaining misses. The stock tree builder
pads every branch to the latest sinks, which are the tiles once their own
insertion (163 to 191 ps slow) is counted, and so pushes the register mean
to about 567 ps. Building without insertion delay gave a mean of 440 ps but
300 ps of skew, and a script that moved late groups up the tree did not
converge (up to 384 ps of skew), so it was left out. The next run must
align the gated groups and the tile clock pins inside the flow, and repair
setup with the slow corner loaded alone.

The first full ``signoff run signoff/sdm_top.toml`` on this database ended::

    SIGNOFF FAIL sdm_top (not signed off): 26 passed; failed: slack, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its slack items agree with the table above and add shift-mode hold misses of
up to -31.8 ps on the reset inputs into the synchronizers' first stages. The
clocks check found 29 of 339 port registers more than 44.45 ps from their
clock's mean (worst ``u_input.input_data[99]``, 73.5 ps early) and a clock-pin
slew of 274 ps at a synchronizer first stage, and the electrical check found
94 pins over the 320 ps slew limit. Bench, gate-level simulation, equivalence,
crossings, coverage, mutants, power, IR drop (1.18% on VDD and 1.46% on VSS,
an estimate, since the SRAMs have typical views only), grid, routing, DRC and
LVS passed. The record check failed only because runs/signoff.csv held no
row for the top yet.

A second run with ``--record`` on the same database, after the three misses
were listed in signoff/pending, ended ``SIGNOFF OPEN sdm_top (not signed
off): 26 passed; open: slack, clocks, electrical`` and wrote the top's
figures to runs/signoff.csv (block power 79.7 mW in the workload at the
typical corner).
