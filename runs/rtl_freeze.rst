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
rebuild from a clean checkout, called for no further RTL change: their misses
lay in the clock tree and in the flow's constraints, and were fixed there.

The outlines follow from the frozen RTL as the Specification, sections 7.1 and
7.4, derives them. Their figures and the measured utilization are given in
the next table.

==================================== ======================== ========================
Figure                               Tile                     Top level
==================================== ======================== ========================
Target                               58% of the core          52% of the die, 1.2:1
Area counted                         cell area after scan     tiles and SRAMs with
                                     replacement, 1,830.2 um2 2 um halos (51,476 um2)
                                                              and cell area after
                                                              synthesis (3,465 um2)
Outline                              58.32 x 58.32 um         356.40 x 298.08 um
Rounding                             core side to 0.54 um,    each side up to 2.16 um
                                     margin 1.08 um
Utilization at the floorplan         58.03% (check_floorplan) 52.07% (check_floorplan)
Utilization after routing            61.9% of the core        52.87% (rebuild, cell
                                     (tile-1)                 area 4,693.6 um2)
Aspect ratio                         1:1                      1.196:1
==================================== ======================== ========================

The top level's routed utilization counts the same blocks and halos with the
routed cell area, which the clock tree and the hold buffers raise.
