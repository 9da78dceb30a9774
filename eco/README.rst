.. ============================================================================
.. README.rst
.. Change 1 sources and how make applies them
.. ============================================================================

==================
enid-ccsc Changes
==================

1. Change 1
===========

Change 1 is the one change after release 1.0, and release 1.1 ships it. It
alters the RTT field of the final revision's dispatch. A zero sample marks an
empty history slot, so the minimum is taken over the samples that are not
zero, and the gradient is zero unless all eight slots hold a sample
(*enid-ccsc Interface*, Dispatch Content). The base revision does not change.

The change is made as a functional ECO on release 1.0's final bank database.
The repository keeps release 1.0's RTL, bench and layout scripts as they
are, so that make still rebuilds release 1.0's databases, on which the
change is laid. The sources of the change are held in this folder and
listed in the table below.

========================  ======================================================
File                      Contents
========================  ======================================================
``change1.patch``         The change to the RTL, the bench and the reference
                          model: the final revision's RTT unit, the reference
                          function of the field, an engine model that never
                          writes a zero sample, memory and reference models
                          that take records placed by the bench, and the
                          bench's ``empty_slots`` test
``change1_designs.py``    Writes the design descriptions of the patched copy:
                          bank and top of the final revision, and the bank
                          with release 1.0's RTT unit for the bench fault test
``change1.mk``            Make rules of the patched copy and of the bench
                          fault tests
========================  ======================================================

The ``empty_slots`` test runs after the ``cold`` test, in the same bench
run (``+test=cold +then=empty_slots``), so the bench keeps its twelve runs.
Its records come from context memory with zeros in the older slots, as a
young flow's do, and include zeros between samples, 0xFFFF beside zeros,
all-zero records and record-invalid fills. Bursts of hits to bank 0 among
the other banks' hits make its results wait in the dispatch FIFO entries.

2. Patched Copy
===============

``make change1-src`` copies ``rtl/``, ``tb/`` and ``designs/`` to
``build/change1/src`` and applies ``change1.patch`` to the copy. The patch
must apply exactly, with no fuzz, offset or rejected hunk, or the rule
stops. ``change1_designs.py`` then writes the copy's design descriptions to
``build/change1/src/designs``, with every path under the copied folders
moved into the copy. The checkout itself is never patched.

The copy is made again only when the content of its inputs changes. Its key
(``build/change1/src.key``) holds the checksums of the patch, the two make
and Python files and every file of the copied folders.

The rules that read the copy are listed in the following table.

=================================  ============================================
Target                             Action
=================================  ============================================
``change1-src``                    The patched copy and its design descriptions
``change1-bench-fault``            The patched bench (``+test=empty_slots``) on
                                   release 1.0's RTT unit. Passes only when the
                                   bench fails, and every error names the RTT
                                   field ``disp_data[31:0]``
``change1-bench-fault-entries``    The same on the patched RTL with dispatch
                                   FIFO entries that load release 1.0's field
                                   (``tests/faults/change1_entry_fault.py``),
                                   which shows that the test's records pass
                                   through the entries, not only the head
=================================  ============================================

The synthesis of the patched bank, the changed registers and the proofs are
described in ``tools/README.rst``, and the layout stages of the change in
``flow/README.rst`` (Change 1 after Release 1.0).

3. Rebuilding a Release
=======================

Release 1.0 is rebuilt from its own commit. Its sign-off run 011 was made
this way.

.. code-block:: sh

   git checkout 1646457
   make signoff SIGNOFF_RUN_MODE=--release
   make handoff

Release 1.1 is rebuilt from the commit that it names. There ``make
signoff`` rebuilds release 1.0 as the change's start, lays the change into
its final bank, signs off what release 1.1 ships and runs the project's own
checks, and ``make handoff`` writes the base revision of release 1.0 and the
changed final revision.

.. code-block:: sh

   make signoff
   make handoff

At any commit after release 1.0, the layout rules of release 1.0 still
rebuild its databases exactly (``make layout-all``), because the RTL,
constraints and layout stages that they read are release 1.0's.
