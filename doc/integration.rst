.. -----------------------------------------------------------------------------
.. integration.rst    Notes for integrating the block into the DSP
.. -----------------------------------------------------------------------------

=================================
Rankweil-SDM Integration Notes
=================================

1 Design
========

Rankweil-SDM is the four-dimensional soft demapper of the coherent DSP, a hard
macro on ASAP7 for a compute clock of 1.125 GHz. The DSP places 32 of them for
a 144 GBd dual-polarization line. Each block takes four 4D symbols per cycle
from carrier recovery on its west edge and returns eight 6-bit LLRs per symbol
to the FEC decoder on its east edge, with a constant latency and no
back-pressure. An AXI4-Lite slave on the north edge loads its tables and
scales. The ports, timing and registers are given in the Interface
Specification.

2 Views delivered
=================

``make views`` builds the hand-off views of the block (``sdm_top``) and of the
hardened tile (``sdm_tile``) from the routed databases, under
``build/views/sdm_top`` and ``build/views/sdm_tile``. They are listed in the
next table.

=================== ============================================================
View                Content
=================== ============================================================
GDS                 layout (the block's includes the tiles)
LEF                 abstract with pins, blockages and supply straps
Liberty, slow       timing model at SS, 0.63 V, 100 C
Liberty, typical    timing model at TT, 0.70 V, 25 C
Liberty, fast       timing model at FF, 0.77 V, 0 C
Netlist             final Verilog netlist with scan
SPEF                parasitics extracted from the final layout
SDC                 functional-mode constraints as the flow wrote them
=================== ============================================================

Each Liberty view is written in a session of its own, because a session with
several corners gives the fast view the slow corner's clock-to-output. The
views are written without port drivers, so that the driver of the clock port
is not counted into every arc. In the block's views every arc refers to
``clk``, because a timing model relates its arcs to clock ports only. The AXI
ports, which the block times against ``axi_clk``, therefore need a two-cycle
path at the integrating level (setup 2, hold 1) when the block is timed from
its view. The scan shift constraints are ``constraints/sdm_top_shift.sdc``.

The views' setup and hold checks at the input pins are single values,
characterized at a sharp input edge and not indexed by slew. At the block's
own level the same kind of view, the tile's, read 43.7 ps more setup slack
than flat timing on a tile input that saw 145 ps of slew (runs/eco2.rst). An
integrating level should drive the block's inputs with sharp edges, or leave
about that much setup margin on paths into the block, or time it flat from
the netlist and SPEF.

The SRAM timing views are typical only. Paths through the SRAMs are timed with
a derate of 10%, and every figure that rests on them is an estimate.

3 Clock and reset hookup
========================

3.1 Clock
---------

``clk`` connects at the south-west corner, where the clock spine of the DSP ends
beside carrier recovery. The insertion delay of the block's own tree, from
that pin to its registers and SRAMs, is limited as the Specification, section
8, states. Measured flat on the layout of run rebuild-4, from which the
hand-off views are written, the latest register is clocked 575.5 ps after
the pin at the slow corner and 402.3 ps at the fast corner, and the block's
Liberty views carry the tree in their arcs. The block has no asynchronous clock. ``axi_clk`` is made inside from ``clk`` and never leaves the
block.

3.2 Resets
----------

``rst_n`` and ``axi_rst_n`` connect at the south-west corner. Both are synchronized
inside, and both are timed as synchronous inputs, ``rst_n`` against ``clk`` and
``axi_rst_n`` against ``axi_clk``. Each must be held low for at least its minimum
length, given in the Specification, section 3.3. The compute reset also holds
the AXI side in reset. The AXI reset
alone leaves the symbol stream and the scales untouched. After either reset
the block is disabled until CTRL.ENABLE is set again.

3.3 AXI4-Lite master
--------------------

The AXI4-Lite ports are timed against ``axi_clk``, the divided clock inside the
block. The master must therefore launch and capture on the same ``clk`` edges
as ``axi_clk``. Those edges end the ``clk`` cycles in which ``axi_phase`` is high,
so the master can clock its AXI registers through its own clock gate with
``axi_phase`` as the enable. At chip level the master's clock is then a generated
clock of ``clk`` with the edges 1, 2 and 5, like ``axi_clk`` in the block's own
constraints. The master also launches ``axi_rst_n`` on these edges.

The divider restarts after every compute reset with a new phase, so the master
follows ``axi_phase`` continuously and never counts cycles on its own. While
``axi_in_reset`` is high, the master drops its valid outputs and abandons every
access that has not completed its response handshake. After ``axi_in_reset``
falls, it starts new accesses and repeats those that are still needed. The
Interface Specification, section 8, gives the exact rules.

4 Port budgets
==============

The budgets of the ports are given in the next table. Each delay is the part of
the clock period used outside the block, counted from the mean clock arrival
at the block's port registers. Inputs are driven by a ``BUFx4_ASAP7_75t_L``, and
outputs carry 5 fF, or 10 fF on the LLR outputs.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - Ports
     - Clock
     - Input
     - Output
     - Reason
   * - sym_valid, sym_data
     - clk
     - 360 ps
     -
     - carrier recovery abuts the west edge
   * - llr_valid, llr_data
     - clk
     -
     - 420 ps
     - the FEC decoder sits east beyond a channel
   * - s_axi_*
     - axi_clk
     - 889 ps
     - 889 ps
     - half the axi_clk period each way
   * - axi_phase, axi_in_reset
     - clk
     -
     - 445 ps
     - half the clk period
   * - rst_n
     - clk
     - 445 ps
     -
     - half the clk period
   * - axi_rst_n
     - axi_clk
     - 445 ps
     -
     - half the clk period
   * - test_mode, scan_en, scan_in, scan_out
     - clk
     - 445 ps
     - 445 ps
     - half the clk period, functional mode

In scan shift every port takes 3 ns each way of the 10 ns clock.

5 Power
=======

The block carries VDD and VSS on a mesh of M8 and M9, which the chip feeds from
a bump array of 50 um pitch for each rail. The VSS array is offset by half a
pitch in x and y from the VDD array, which gives 42 VDD and 35 VSS bumps on the
356.40 x 298.08 um die (Specification, section 9.3). The block's IR-drop
analysis takes these bumps as its sources and holds the static drop within 3%
per rail, 2% in the top level and 1% in the tiles. Drop outside the block,
from the chip's supply to the bumps, is not included. The tiles use M1 to M6
and the top level routes signals up to M7, so M8 and M9 over the block carry
power only.

A tile draws 0.97 mW in the sustained workload at the typical corner, with a
static drop of 0.076% (run tile-1). The power and the drop of the block are
not yet measured (see the README for status). Their analysis counts 40 mW for
the eight SRAMs (Specification, section 9.4).

6 Scan
======

The block has full scan, with four chains per tile and eight in the top level,
forty in all. Chain i of tile t uses ``scan_in[4t+i]`` and ``scan_out[4t+i]``, and
the top level's chains use bits 32 to 39. Every chain holds at most 1,000
registers. The chains of every tile hold 334, 334, 334 and 331 registers, as
the scan shift simulation (``scripts/scan_shift.py``) shows, and the data
inverts at every stage of a tile chain. The lengths of the top level's chains
are not yet measured (see the README for status). The divider toggle and the
first stage of each reset synchronizer are not on a chain.

The modes are set as given in the next table.

========== =========== ========= =============================================
Mode       test_mode   scan_en   Use
========== =========== ========= =============================================
func       0           0         normal operation at 889 ps
shift      1           1         scan shift at 10 ns
========== =========== ========= =============================================

``test_mode`` holds the AXI clock divider open, so every register shifts on
``clk``. ``scan_en`` is also the test enable of every other clock gate. Only the
functional and the shift mode are timed, so capture runs at the shift clock.

7 Sign-off
==========

Sign-off status: see the README.
