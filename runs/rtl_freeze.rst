.. -----------------------------------------------------------------------------
.. rtl_freeze.rst    RTL freeze and the outlines it fixes
.. -----------------------------------------------------------------------------

RTL Freeze
==========

The RTL is frozen at commit ``457901c``. No file under ``rtl/`` has changed
since, and every layout of this record was built from it. The last change
kept the LLR output register from loading while a reset clears
``llr_valid`` (the clock gate of the output stage now takes
``transport_valid & ~rst`` as its enable). The runs after it, top-C to the
rebuild from a clean checkout, called for no further RTL change, because
their misses lay in the clock tree and in the flow's constraints and were
fixed there.

The outlines follow from the frozen RTL as the Specification, sections 7.1 and
7.4, derives them. Their figures and the measured utilization are given in
the next table.

==================================== ======================== ========================
Figure                               Tile                     Top level
==================================== ======================== ========================
Target                               58% of the core          52% of the core, 1.2:1
Area counted                         cell area after scan     tiles and SRAMs at their
                                     replacement, 1,830.2 um2 outlines (44,000 um2)
                                                              and cell area after
                                                              synthesis (3,469 um2)
Outline                              58.32 x 58.32 um         336.96 x 280.80 um
Rounding                             core side to 0.54 um,    each core side up to
                                     margin 1.08 um           2.16 um, margin 2.16 um
Utilization at the floorplan         58.03% (check_floorplan) 52.02% (check_floorplan)
Aspect ratio                         1:1                      1.200:1
==================================== ======================== ========================

Both levels count their blocks and cells at their outlines over the core.
Up to rebuild-4 the top counted each tile and SRAM with its 2 um halo over
the die (51,476 um2 of blocks), which gave 356.40 x 298.08 um and, by the
count above, only 46.3% of the core. Run rebuild-5 is the first run on the
outline in this table.
