.. -----------------------------------------------------------------------------
.. sizing.rst    First synthesis counts and the candidate rate
.. -----------------------------------------------------------------------------

Sizing at the First Synthesis
=============================

The RTL was synthesized at both candidate rates with Yosys, mapped to the
ASAP7 LVT library at the slow corner, flat, before scan replacement. The
counts are given in the next table, where the top's own count takes the tiles
and tables as black boxes.

=================================  ===========  ===========
Item                               N = 12       N = 8
=================================  ===========  ===========
Tile cells                         13,563       11,173
Tile registers                     1,333        1,164
Tile cell area (um2)               1,791        1,507
Top's own cells                    15,226       15,226
Block, 8 tiles and the top         123,730      104,610
=================================  ===========  ===========

The specification estimates 188,000 cells in all, 22,000 a tile and 12,000 in
the top. Both rates fall short, and N = 12 comes nearest, so
``CANDIDATES_PER_CYCLE`` is 12. The block then takes four symbols every
cycle. The estimate is not met by adding logic. The flow's own synthesis,
with the platform's settings and the tiles as black boxes, later gave 13,917
cells a tile and 26,965 in the top. The cause of the difference at the top
was not analyzed. With the flow's counts the block holds about 138,300 cells
before the clock tree and repair.

The top's own logic is larger than planned because the out-of-range fold
(about 1,390 cells a lane) and the 256-bit read-back multiplexer of the table
loader (about 2,300 cells) were not in the planning estimate.
