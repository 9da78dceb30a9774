.. ============================================================================
.. 014-reset-checks.rst
.. Release 1.1 signed off again after the reset checks were brought to the
.. interface's minimum low time of rst_n: make signoff at one commit
.. ============================================================================

=====================================================================
Run 014: release 1.1 with the reset checks, make signoff at 5f32f8f
=====================================================================

Commit 4e7402a corrected eight statements of the interface, the
specification and the integration notes; among them the minimum low time of
``rst_n`` is now six ``aclk`` cycles (10 ns), where it was two (3.4 ns).
Commit 9054592 brought the project's reset checks to that minimum: the
four-state reset check applies exactly six ``aclk`` cycles at four phases of
the fall of ``rst_n``, the top bench's reset test applies three resets of
that length with an AR, an AW and a W valid waiting at the port, and its
AXI4 memory model is the interconnect reset by ``rst_n`` itself. Neither
commit changes the RTL, the constraints or the layout flow. The bench is
the bench of every level, so this run signed off every shipped
configuration again with it, gate-level runs included.

``make signoff SIGNOFF_RUN_MODE=--release SIGNOFF_PART_JOBS=8
SIGNOFF_TOP_JOBS=10`` ran once from a fresh clone of commit 5f32f8f (the
two commits above and the retried tool row), with ``build/`` a link to an
empty folder and an empty ``HOME``, on a machine of 15 cores and 48 GB; it
started at 07:55:14 and ended at 09:18:02 (4,968 s, 1 h 22 min), and
``make handoff`` followed in the same checkout in 40 s. The build folder
then held 26 GB.

The reset checks before and after
=================================

Both checks were run on the unchanged RTL of the base revision in the
simulator (``poppy sim``), before this run, with the old and the new low
time:

* Four-state reset check (``make reset-xcheck``), four phases of the fall.
  With ``rst_n`` low for 3.4 ns: FAIL in all four runs, ``arvalid``,
  ``awvalid``, ``wvalid``, ``rready`` and ``bready`` unknown in the first
  two ``clk`` cycles after the rise and the request valids not low at two
  ``aclk`` edges. With six ``aclk`` cycles: PASS in all four runs, in both
  revisions.
* Top bench ``+test=reset`` (``make reset-bench-fault``), three resets at
  the port. With 3.4 ns: BENCH FAIL with 25 errors, among them six ``aclk``
  edges with a request valid after the rise, requests from before the reset
  taken, and a dispatch of flow 6a7d88 carrying the record read for another
  flow. With six ``aclk`` cycles: BENCH PASS, the falls at 0.805, 0.955 and
  0.444 ns after a ``clk`` edge and at 0.176, 0.651 and 1.517 ns after an
  ``aclk`` edge.

``tests/faults/reset_faults.py`` requires the first row's failure besides
its removed reset, and ``make reset-bench-fault`` the second row's both
outcomes; both are items of ``make signoff`` (``fault-reset``,
``fault-reset-bench``) and steps of CI. Under Verilator, in sign-off's
bench, the reset test passed with the falls at 0.805, 0.955 and 0.444 ns
after a ``clk`` edge and 0.131, 0.651 and 1.472 ns after an ``aclk`` edge;
the twelve runs took 3.4 s together.

Items
=====

61 items: 59 PASS, 2 FAIL, none that could not run. ``make signoff`` exited
2, as it must while an item fails. The two failures are the change's open
targets, ``change1-masks`` (6,165 more segments on M4 to M6 with their vias;
an aim) and ``change1-clock-arrival`` (slow corner: 148 clock pins moved by
more than 1 ps, at most 1.346 ps at ``u_disp.g_entry[0].data_q[194]``; fast
within 0.687 ps), each in ``signoff/pending``; their figures equal run 013's.
The new item ``fault-reset-bench`` passed (2 s), and ``fault-reset`` passed
with the short reset caught (4 s). Every other item passed with the deciding
line of run 013; ``reset-xcheck-base`` and ``-final`` now report four runs
each. The layouts took 38 s (partitions), 46 s (change 1's stages) and
117 s (tops).

The whole-run slot stood idle once, from the end of the base bank's run
(08:04:44) to the start of the changed bank's run (08:15:28), 11 minutes,
while make gave both slots to own checks; the weakness of run 013 stands.

Whole sign-off runs
===================

Every whole run ended in SIGNOFF PASS with the release bars; the record
check passed in each. The check lines are in ``excerpts/014-signoff-*.txt``.
The lock check of each run is N/A, since the clean clone holds no copy of
the locked files; ``signoff lock`` in the working checkout after the run
passed (LOCK PASS).

==================  ======  ===========  ===========  =======  ===============  ========
Configuration       Checks  Setup (ns)   Hold (ns)    Wall s   Gate-level runs  Verdict
==================  ======  ===========  ===========  =======  ===============  ========
ccsc_bank-base      28      +0.0144      +0.0019      532      24 of 24         PASS
ccsc_bank-change1   29      +0.0174      +0.0035      588      24 of 24         PASS
ccsc_sched          28      +0.0388      +0.0067      364      24 of 24         PASS
ccsc_top-base       29      +0.0436      +0.0087      1,218    24 of 24         PASS
ccsc_top-change1    30      +0.1092      +0.0083      1,365    24 of 24         PASS
==================  ======  ===========  ===========  =======  ===============  ========

The figures line of each run equals run 013's to the last digit: the
layouts are the same, built again from the same files at a pinned thread
count, and no recorded figure comes from the reset test. The frozen checks
gave run 013's figures (changed bank: 658 cells added, 494 removed, 0
resized, 0 moved, 1,534 nets rerouted; final top: ports, netlist and clock
tree unchanged).

Coverage and mutants
====================

The bench changed, so coverage and mutants were measured again:

==================  ======  =========  ===========  ==============  =====================
Configuration       Lines   Branches   Mutants      Control         Run 013
==================  ======  =========  ===========  ==============  =====================
ccsc_bank-base      100%    100%       28 of 30     19 of 20        the same
ccsc_bank-change1   100%    98.6%      28 of 30     19 of 20        the same
ccsc_sched          100%    99.1%      29 of 30     18 of 20        98.1%, 30 and 19
ccsc_top-base       99.7%   99.6%      27 of 30     16 of 20        99.4%, 27 and 16
ccsc_top-change1    99.8%   98.8%      28 of 30     16 of 20        the same
==================  ======  =========  ===========  ==============  =====================

Each meets the bars (90% of lines and branches; 26 of 30 and 14 of 20).
The scheduler now has three survivors where it had one:

* 22: ``group_grant[2]`` inverted in the enable of ``local_above`` (group
  2's round-robin pointer moves on the other groups' issues instead of its
  own);
* 91: the reset of ``local_above`` taken with ``rst_n`` inverted (the
  pointer is held at 0 while the block runs, so the group's entries are
  taken in fixed order);
* 99: ``restart`` of entry 63 stuck at 0 (an event matched in the cycle in
  which entry 63 is issued would be lost).

Each mutant was made by hand in a copy of the RTL and the twelve runs of
the bench at 9054592 and at e95730e (run 013's) were simulated on it in
``poppy sim``. The new bench passes all three. The old bench failed only
its reset test, and only with "AW changed or dropped before awready" or "W
changed or dropped before wready" after its reset of 5 ``clk`` cycles
(5.6 ns), shorter than the minimum low time: a request that waited at the
port across that reset was dropped after it, which the design does below
the minimum, and the mutants' changed timing made the old model see it. So
run 013's bench caught them by a reset that the interface does not allow,
not by their function.

Mutants 22 and 91 change only the order in which the ready entries of a
group are issued, which the interface leaves free (Ordering and Collision
Rules, Scheduler: several ready entries), so no check of the ports fails on
them; a bench would need a bound on the wait of a ready entry. For mutant
99, the bench's restart sweep (``+test=merge``) makes the restart at every
entry but 63: a probe in a copy of the RTL showed restarts at entries 0 to
62 and none at 63. An event reaches the scheduler only with a pending-table
credit, and a credit comes back one cycle after its entry is freed, so when
entry 63 is allocated with the 63 others valid, the second event of the flow
has no credit until an entry is freed; a restart at entry 63 needs the entry
to wait and a credit to come back before it is issued, which the sweep does
not arrange. The three stand as listed misses in the README.

Own checks of both revisions
============================

Flat timing (``excerpts/014-flat-timing-*.txt``): base setup +43.6 ps at the
slow corner and hold +8.7 ps at the fast one, final +37.2 and +8.3 ps, no
endpoint failing, every register clocked and every driver with parasitics;
the worst final path is still change 1's second-stage minimum
(``u_bank0/u_rtt.stage_min_45[1]`` to ``u_bank0/u_disp.out_data[24]``).
Summed static drop: worst 2.48% (base) and 2.51% (final), both at u_bank1
VSS. Clock insertion of the final revision: 385.7 to 434.1 ps at the slow
corner (skew 48.5 ps), every register clocked. Scan flush: 14 chains, 0 bits
wrong, shift 3,592 (base) and 3,820 (final) cycles. All as in run 013.

Hand-off
========

``make handoff`` wrote both revisions' views in 40 s (63 files a revision),
and the comparison of the two revisions passed: the top's die (343.872 x
245.700 um) and 1,290 pins, and the bank's die (116.208 x 91.800 um) and
1,010 pins in its DEF and LEF, the same in both.
