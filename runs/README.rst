.. ============================================================================
.. README.rst
.. Table of runs and their records
.. ============================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table of
runs (``runs.csv``) lists every such run by level, with the stage it
reached and its main figures at the slow corner: WNS and TNS of setup,
worst hold, global-route overflow, DRC count and standard-cell area. An
empty field means that the stage does not produce the figure.

.. csv-table:: Runs
   :file: runs.csv
   :header-rows: 1

Synthesis slack is the synthesis estimate of the layout. Placement slack is
timed with placement parasitics and ideal clocks, so hold is not yet
meaningful there.

Records
=======

* ``001-top-size.rst``: the top's cell count at the first synthesis, and
  the move of the dispatch queues into the banks.
* ``002-placement.rst``: placement of every level, the crossbar band's
  congestion and the overflow fixes.

Pictures of the placed levels and of the band's congestion are under
``pictures/``.
