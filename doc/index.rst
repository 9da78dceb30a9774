.. ============================================================================
.. index.rst
.. Documents of the enid-ccsc block
.. ============================================================================

==================
enid-ccsc
==================

enid-ccsc is the congestion-control flow-state cache and event scheduler of a
2x400G RDMA NIC, in ASAP7 at 900 MHz. It merges per-flow congestion events,
keeps one lock per microengine, caches 1,024 flow records in four banks and
keeps them in context memory over an AXI4 manager port. Base and final
revisions are delivered, the final with the delay-based RTT fields.

The documents are the following.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Document
     - Content
   * - `plan.rst <plan.rst>`_
     - Specification: units and data flow, pipeline, partition ports,
       credits, memories, floorplan, clocking, reset, power grid, budgets,
       scan, revisions and the derivation of the main sizes
   * - `interface.rst <interface.rst>`_
     - Ports, encodings, registers, handshakes, reset, and the outcome of every
       case in which requests meet
   * - `integration.rst <integration.rst>`_
     - Clocks, reset, AXI4 connection, pins, keep-out, power and hand-off
       views for chip integration
   * - `design_review.rst <design_review.rst>`_
     - Findings of the design review, their fixes and the runs that cover them
   * - `model.rst <model.rst>`_
     - Protocol models of the bank's misses, victims and write-backs, their
       results and the rules they decided
   * - `release.rst <release.rst>`_
     - Release 1.0: the sign-off verdicts of each revision, the hand-off
       views and the command that makes them, what was run outside sign-off
       and not run, and the known weaknesses
