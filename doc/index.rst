.. -----------------------------------------------------------------------------
.. index.rst    Rankweil-SDM documents
.. -----------------------------------------------------------------------------

======================
Rankweil-SDM Documents
======================

Rankweil-SDM is the four-dimensional soft demapper of a coherent optical DSP,
a hard macro on ASAP7 at 1.125 GHz that turns four 4D symbols per cycle into
eight LLRs each. Its documents are listed in the next table.

===================================== ==========================================
Document                              Content
===================================== ==========================================
Rankweil-SDM Specification            design, clocks and resets, arithmetic,
                                      pipeline, memories, sizes, tile ports,
                                      floorplan, clock tree, power grid, test,
                                      verification, targets
Rankweil-SDM Interface Specification  ports, bus formats, stream timing,
                                      AXI4-Lite protocol, registers, table
                                      access, resets at the ports
Rankweil-SDM Design Review            review findings, their fixes and the tests
                                      that cover them
Rankweil-SDM Integration Notes        views, hookup, port budgets, power, scan
===================================== ==========================================

.. toctree::

   specification
   interface
   design_review
   integration
