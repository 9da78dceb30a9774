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
* ``003-partition-signoff.rst``: the partitions through routing and their
  first whole sign-off runs, three layouts of the bank.
* ``004-top-route.rst``: the top through clock tree and routing, and its
  sign-off groups.
* ``005-handoff-and-final.rst``: the final bank's whole sign-off run, and
  the top rebuilt on the partitions' routed hand-off.
* ``006-whole-signoff.rst``: whole sign-off runs of every level and
  revision, the scan flush of the routed netlists, the pin-entry ECO at the
  top, flat timing and the RTL freeze. ``excerpts/`` holds short excerpts
  of its reports.
* ``007-top-signoff.rst``: the pin-entry shorts at the mirrored banks
  mended in the top's ECO, the base top's whole sign-off run, the summed
  drop, flat timing and the scan flush on the new layouts.
* ``008-closure.rst``: the global-route overflow in the band (cause and
  three attempts, congestion pictures before and after), router markers,
  the split of the top's scan chains, the equivalence rule's state fault
  and the floorplan check on routed layouts.
* ``009-make-signoff.rst``: ``make signoff`` from a clean checkout at
  7878db2, its item verdicts, the scheduler's and the tops' failures, their
  causes and the fixes tried on development layouts. ``excerpts/`` holds
  its runs' check lines and the base revision's flat timing.
* ``010-make-signoff.rst``: ``make signoff`` from a clean checkout at
  67a01f9: SIGNOFF PASS at every level of both revisions, the base
  revision's flat timing hold miss and its cause, the hand-off, and the two
  changes after it tried on development layouts. ``excerpts/010-*`` holds
  its runs' check lines and both revisions' flat timing.
* ``011-release.rst``: release 1.0, ``make signoff`` with the release
  bars from a clean checkout at 1646457, the first start that sign-off
  refused for the tops, each item's verdict, the whole runs with their
  record checks, the own checks, and ``make handoff`` from its layouts.
  ``excerpts/011-*`` holds its runs' check lines and both revisions' flat
  timing.
* ``012-change1.rst``: change 1 laid into release 1.0's final bank (release
  1.1), the attempts at the clock arrival and the edge wiring, and the
  recorded whole sign-off runs of the changed bank and of the final top
  with it. ``excerpts/012-*`` holds their check lines, and
  ``pictures/ccsc_bank-change1-routed.png`` the changed bank.
* ``013-release.rst``: release 1.1, ``make signoff`` with the release bars
  from a clean checkout at 00589df: release 1.0 rebuilt, change 1 applied
  and laid into the final bank, the five shipped configurations signed
  off, each item's verdict (58 PASS, the change's two open targets FAIL),
  the final top's ``[frozen]`` table tried again, and ``make handoff``.
  ``excerpts/013-*`` holds its runs' check lines and both revisions' flat
  timing.
* ``014-reset-checks.rst``: release 1.1 signed off again with ``make
  signoff`` at 5f32f8f after the reset checks were brought to the
  interface's minimum low time of ``rst_n``: both checks before and after,
  each item's verdict (59 PASS, the change's two open targets FAIL), the
  measured coverage and mutants with the scheduler's three survivors, and
  ``make handoff``. ``excerpts/014-*`` holds its runs' check lines and both
  revisions' flat timing.
* ``015-bench-mutants.rst``: release 1.1 signed off again with ``make
  signoff`` at bbdae72 with the two bench parts that catch the scheduler's
  survivors of run 014 (restart at entry 63, the round robin's bound on a
  ready entry's wait): 59 of 61 items PASS, the scheduler's mutants 30 of 30
  and 20 of 20. ``excerpts/015-*`` holds its runs' check lines.
* ``016-rate-output.rst``: release 1.1's configurations signed off again
  with ``make signoff`` at 2517e69 with the rate output part of the top
  bench's configuration test and its fault test: all five configurations
  SIGNOFF PASS, every figure as in run 015, and the final top's function
  checks run alone beside the base top's run.
  ``excerpts/016-*`` holds the check lines.

Pictures of the placed levels, the routed levels (run 011; the partitions'
are the same as run 010's) and the band's
congestion are under ``pictures/``. ``signoff.csv`` holds the figures that
sign-off recorded in run 010, against which the release runs of run 011
compared their figures, and those of the change's two configurations that
run 012 recorded, against which the release runs of run 013 compared.
