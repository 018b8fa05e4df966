.. -----------------------------------------------------------------------------
.. design_review.rst    Review findings and their fixes
.. -----------------------------------------------------------------------------

==========================
Rankweil-SDM Design Review
==========================

1 Findings
==========

The specification was reviewed against the requirements before any design
work, by working concrete cases through it, and only faults that a failing
case shows were kept. Findings R1 to R9 came from that review, and C1 to C3
from a second reading of the specification against the requirements.
Findings L1 to L5 came from a reading of the signed-off layout of run
rebuild-4 and its reports, and V1 from the gate-level simulation of run
rebuild-5. H1 and H2 came from timing the hand-off views and constraints of
release 1.2 flat against the final netlists of run release-4. P1 to P3 came
from measuring power and drop over the sustained stream on the databases of
release 1.3 (run stream-1), G1 to G5 from a review of the top's new grid
against the requirements and the kit's rules before its first flow run, and
P4 from that run. Each
finding, its fix and the test or run that covers it are given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - After a compute reset the divider restarts in whichever cycle the
       synchronizer releases, and no port showed the phase of axi_clk. A
       master on the other phase launches 889 ps late, and every AXI transfer
       misses its half-period budget.
     - serious
     - The output axi_phase, registered on clk, marks the clk cycles that end
       in an axi_clk edge. The AXI ports are constrained against axi_clk, and
       the master follows axi_phase after every reset.
     - +test=reset_compute, +test=axi
   * - R2
     - With axi_clk stopped during a compute reset, no AXI register received
       its synchronous reset. A ready or valid output stayed high through the
       reset, and four-state simulation showed X on the AXI outputs.
     - serious
     - During a compute reset the divider toggle is cleared and its gate held
       open, so the AXI registers see clk edges. The AXI side stays in reset
       for four axi_clk edges after the release, and no AXI ready or valid is
       high in reset.
     - +test=reset_compute, +test=reset_axi, +test=reset_both
   * - R3
     - At N = 8 a tile needs three cycles per symbol, but words were steered
       to the tiles by cycle parity. Words in cycles 0, 1 and 3 sent the third
       word to a tile that was still busy with the second.
     - serious
     - Accepted words alternate between the tiles by a toggle that flips on
       each accepted word. A word is accepted only when its tile is free, and
       a word beyond that is dropped and counted.
     - +test=drops, +test=workload
   * - R4
     - A neighbor of a folded member can lie nearer the symbol than the
       member, which makes the gap negative. The specification under review
       gave the LLR the sign of the decided bit regardless, and a magnitude
       saturated to six bits overflowed once it was negated.
     - serious
     - Metrics, running minima and gaps are signed, and masked candidates
       enter as 2047. The signed gap is scaled, rounded half up, saturated to
       -31..+31 and then negated for a decided bit of 1.
     - +test=fold, +test=edge, model/test_model.py
   * - R5
     - Input registers in the west and output registers in the east met the
       100 ps skew limit but lay up to 60 ps from their mean arrival, while
       sign-off holds registers on port paths within 30 ps of it.
     - serious
     - The port registers of each clock hang on matched clock branches within
       30 ps of one arrival. The top's flow moves every branch of its tree to
       one arrival of its sinks (flow/sdm_top/clock_align.tcl).
     - sign-off check clocks, runs top-E to release-1. In release-1 the
       worst port register of clk stands 18.8 ps from the mean (see L2).
   * - R6
     - Tile supply straps on M7 put tile metal above the M1 to M6 that the
       tiles may use, and took M7 away from the top level over every tile.
     - serious
     - The tile grid and supply pins end at M6. The top level reaches them
       through its own M7 straps and vias over the tiles.
     - sign-off check routing, tile level
   * - R7
     - The SRAM area came from the Liberty area attribute (16,512 um2) instead
       of the LEF outlines (16,790 um2), which made the die too small.
     - minor
     - The die is sized from the LEF outlines. Halos are row keep-outs and are
       not counted as occupied area, which gives about 337 x 281 um.
     - die derivation of run rebuild-5, floorplan check
   * - R8
     - A symbol on an integer point with an odd coordinate sum has every
       rounding error zero, so the re-rounding direction was undefined. A
       coordinate of 7.9375 rounds to +8, which wraps in four integer bits.
     - minor
     - A zero error is re-rounded upward, and rounded coordinates keep five
       integer bits.
     - +test=edge, model/test_model.py
   * - R9
     - The drop counter is itself in reset during a compute reset, so it cannot
       count the words that arrive then. A table read-back during traffic
       collides with lookups on the single-port macro.
     - minor
     - Words that arrive during a compute reset are neither accepted nor
       counted, as the interface states. Read-backs are refused with SLVERR
       unless the block is idle, like table writes.
     - +test=drops, +test=axi, +test=reset_compute
   * - C1
     - A compute reset alone discards an outstanding AXI access. The master is
       not reset and only follows axi_phase, so it waits forever for the
       response, and a BVALID already high is withdrawn.
     - serious
     - The output axi_in_reset, registered on clk like axi_phase, is high while
       the AXI side is in reset. The master abandons outstanding accesses while
       it is high and starts again after it falls.
     - +test=reset_compute, +test=reset_both
   * - C2
     - An AXI reset alone cleared the scales under words already accepted, so
       wrong LLRs left with llr_valid high.
     - serious
     - Only the compute reset clears the scales. The AXI reset alone clears
       ENABLE, the loader and the handshake state, and accepted words drain
       with the scales that were loaded.
     - +test=reset_axi, +test=scales
   * - C3
     - A clip of each coordinate to -4..3 before the index lookup can select
       the wrong member. The point (0, 0, 1, 5) clips to (0, 0, 1, 3), whose
       table entry (0, 0, 0, 2) lies at squared distance 10 from the point,
       while the member (1, 0, 0, 3) lies at 6.
     - serious
     - A point outside the box is folded onto its nearest member, found by
       sign symmetry among the 39 members with no negative coordinate. The
       hardware scores only the 28 of squared norm 6 or more, which choose
       the same member outside the box. The fold takes two pipeline stages,
       so the latency at N = 12 is 22 cycles instead of 20.
     - model/test_model.py (every D4 point in -8..8), +test=fold
   * - L1
     - The top counted each tile and SRAM with its 2 um halo as occupied area
       and divided by the die, while the tile counts its core without halos.
       By the flow's own count the top started at 46.3% of its core, and the
       die (106,236 um2) was about 12% larger than 52% allows.
     - serious
     - The core is sized from the blocks and cells at their outlines, the die
       adds the core margin (336.96 x 280.80 um), and the bump arrays are
       centered on it. The halos stay as row keep-outs.
     - floorplan check (fails on rebuild-4's outline at 46.25%), die-area
       goal of sign-off, run rebuild-5
   * - L2
     - The port registers of clk stood 34.0 ps from the clk mean after
       routing, against 30 ps, although the tree step's estimate had them
       within 18.3 ps. 53% of the routed clock wire lay on M2 and M3, at more
       than twice the resistance that the estimate assumes.
     - serious
     - The second ECO stage aligns the port registers on the sign-off
       parasitics, timing each trial on one corrected estimate, because a
       mix of extracted and estimated nets missed the routed result by up
       to 40.6 ps.
     - sign-off clocks check, runs rebuild-5 and release-1 (18.8 ps)
   * - L3
     - About 6,900 hold buffers, a fifth of the top's cells, sat mostly on
       scan shift paths between branches of the clock tree that arrive up to
       190 ps apart.
     - moderate
     - Chains are reordered after the clock tree so that consecutive
       registers share a branch, with a lockup latch where a chain crosses
       between branches.
     - make hold-classes (4,272 in release-1, 1,177 on shift paths), scan
       shift simulation
   * - L4
     - The full route of each ECO round moved the slew of nets that no repair
       touched, by 55 ps at the 95th percentile of the pins over 240 ps, while
       the repair aimed 16 ps under the limit. The second ECO stage also read
       no parasitics for 742 gated-clock drivers with escaped names.
     - moderate
     - Slew and capacitance are repaired 15% under their limits and setup
       with 10 ps of margin, and the escaped names are matched to the
       parasitics.
     - make top-route-variation, make top-margins, run rebuild-5
   * - L5
     - During a compute reset the divider's gate is held open and axi_clk
       runs at the clk rate, while sign-off times axi_clk at 1,778 ps and the
       flow gives paths between AXI registers two cycles.
     - moderate
     - None needed. With rst held, every reset AXI register has its reset
       value as a constant at D, and rst reaches them within one clk period.
       The testbench checks that the AXI outputs change only at axi_clk edges
       outside a compute reset.
     - make check-mode-change, every bench run
   * - V1
     - The testbench judged AXI handshakes from the first cycle, before the
       power-up reset had reached the AXI registers. A random start with
       s_axi_bvalid high (seed 2 on the final netlist of rebuild-5, seed 13
       on the RTL) then stopped the run on a null handle in the testbench.
     - minor
     - Handshakes are judged from the cycle in which the power-up reset has
       acted, as every other port check is, and a response with no access
       waiting is reported as a fault.
     - sign-off gatesim with seeds 1 to 3, and the RTL bench with seed 13
   * - H1
     - The block's timing views were written through the tile's abstract,
       and the block's view check read the same abstract. At the 64 ports
       wired to tile pins (scan_in and scan_out 0 to 31) the views read up
       to 27.3 ps more input setup slack and 14.8 ps more output hold slack
       at SS than flat timing, and the check passed.
     - moderate
     - The block's views are written through the tile's late and early
       hand-off views. The check's netlist side times the tiles flat from
       their netlist and SPEF, and the tile chain ports form their own
       group.
     - make check-views (within 5.64 ps), make check-views-fault (case
       tile_abstract_in_block fails by 32.8 ps)
   * - H2
     - With the kit's Liberty as shipped, OpenSTA disables the clock gates'
       rising arc when their test enable is held, so the shift SDC leaves
       23,912 endpoints unclocked in a flat analysis and starts axi_clk at
       the divider gate with no latency.
     - minor
     - None in the design. The sign-off timer reads the gate without the
       arc's condition. The integration notes give the same change for an
       integrating level, as make top-margins makes it in its own shift
       session.
     - integration notes, section 8; make top-margins (shift hold at FF)
   * - P1
     - Power and drop took their activity from the whole workload run, most
       of which is the table load with every tile behind its clock gate. The
       block was rated at 80.5 mW and its tile at 0.97 mW. Over the stream's
       throughput window the tile draws 7.99 mW and the block 166.2 mW, and
       the top's VSS drop is 2.61%, over its 2% share (run stream-1).
     - serious
     - The bench prints the window's start and end, and both sign-off
       configurations take power and drop over it. The top's grid was
       designed again from the measured drop (P3, specification section
       9.4).
     - runs stream-1, grid-1 and release-6, top sign-off power and ir
   * - P2
     - The documents counted 40 mW for the eight SRAMs. The sign-off adds the
       fixed 6 mW and 4 mW to each SRAM's own Liberty power, so at the
       stream they count 65.9 mW.
     - minor
     - None in the design, because the count is on the safe side. The
       specification (section 9.4) and the integration notes (section 7)
       state what is counted.
     - run stream-1
   * - P3
     - The rows end on the row grid just outside the 2 um macro halo, so the
       VSS rail on the row edge next to each tile lay 16 nm (south) or 64 nm
       (north) from the grid's halo of the same size. The grid generator left
       out that rail's via stacks to M5 over each tile's width, and cells on
       it were fed from the channels, up to 32.4 um away. It held the VSS
       peak of run stream-1 (18.3 mV at wire6356).
     - serious
     - The tile grid's halo in y is half a row smaller than the rows' one.
       A floorplan check holds every rail point within 5.5 um of a via
       stack.
     - make check-floorplan-top and check-floorplan-tile (rail taps), make
       check-faults (a rail planted without via stacks fails)
   * - G1
     - With M8 and M9 straps at 5 um, the committed VSS bump points
       (x = 47.16 + 50 i) fall on VDD straps, all 90 of them, and the drop
       solver stops on a VSS grid that is not connected.
     - serious
     - Both source lists are written again from the new floorplan and
       committed with the grid. A floorplan check holds every source on a
       strap of its own net.
     - make check-floorplan-top (bump sources), make check-faults (VSS
       sources planted on the VDD points fail)
   * - G2
     - The bump lines were moved to the nearest strap without regard to the
       pad's 7 um clearance to the die edge. On release 1.3's die the VDD row
       at 12.16 um left 4.16 um, and the first candidate list left 5.64 um at
       the north edge.
     - minor
     - A line moves to the nearest strap of its net that keeps the
       clearance, so one VDD row step is 45 um. The specification (section
       9.3) gives the arrays as built.
     - make top-bumps on the floorplan of run grid-1
   * - G3
     - The 2.7 um M5 pitch puts a core strap on the M5 track of 534 of the
       3,080 tile signal pins within 3 um of the pin, against 264 before.
       Global route showed no overflow, but pin access had not been routed.
     - moderate
     - None before the run. Such a pin changes layer in the 1.865 um gap
       between the strap ends and the tile. Run grid-1 routed with no
       violation and passed DRC.
     - run grid-1 (detailed route and DRC)
   * - G4
     - The power window starts 12 cycles after the first symbol, while the
       pipeline is 22 stages deep, so the output stages are idle in the first
       10 of its 1,998 cycles.
     - minor
     - None. The window is the bench's throughput window, and the
       understatement is 0.5% of the window at the output stages alone. The
       specification (section 9.4) says so.
     - run stream-1
   * - G5
     - The smaller halo adds one grid warning (PDN-0110, no M5 to M6 via at
       x = 32.3 um, y = 62.6 um on VDD), on a strap end that is fed from the
       west.
     - minor
     - None. The run record lists the warning as expected.
     - run grid-1 (floorplan log)
   * - P4
     - The M5 straps at 2.7 um take 6.8% of M5's routing capacity, which
       placement reads through its routing estimate. In run grid-1 the
       placement moved, the tree step aligned the clock about 52 ps later than
       in release-5, and the flat clock check failed on insertion (651.9 ps
       at scan_lockup_5 against 595 ps) and on skew (120.5 ps against
       100 ps). The port registers of clk stood 39.0 ps from their mean
       against 30 ps.
     - serious
     - M5 to M7 keep the pitches of release 1.3, and the grid keeps the
       tile grid's smaller halo and the wider M8 and M9 mesh. With it the
       placement and the tree step of release-5 come back cell for cell
       (501.5 ps), where M7 at 5.4 um also moved them (529.9 ps). The drop
       study reads 1.58% on VDD and 1.75% on VSS on release 1.3's placement.
     - run grid-1 (make check-flat-clock, top sign-off clocks); placement
       and tree probes (Power at the Sustained Stream, section 6); run
       release-6, in which the tree aligned at about 501.5 ps, flat insertion
       was 553.4 ps, flat skew 75.2 ps and the port registers of clk 24.3 ps
       from their mean, with drop 1.64% VDD and 1.80% VSS
