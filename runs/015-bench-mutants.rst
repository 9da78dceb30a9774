.. ============================================================================
.. 015-bench-mutants.rst
.. Release 1.1 signed off again with the two bench parts that catch the
.. scheduler's survivors of run 014: make signoff at one commit
.. ============================================================================

========================================================================
Run 015: release 1.1 with the added bench parts, make signoff at bbdae72
========================================================================

Run 014 left three mutants of the scheduler alive (22, 91 and 99;
``runs/014-reset-checks.rst``). Commit c1578eb adds to ``+test=merge`` the
restart at the pending table's entry 63, which the restart sweep never
reached, and commit bbdae72 adds to ``+test=table_full`` a bound on the wait
of a ready entry under the two-level round robin: with the table kept full
by engines that return after 20 cycles, no event of an idle flow may wait
for more than 80 dispatches of its bank (63 issues by the round robin and a
margin). The RTL, constraints and layout flow are unchanged. Before this
run, the mutants made by hand in copies of the RTL were simulated with the
twelve runs in ``poppy sim``: the merge run fails with entry 63's restart
stuck at 0 (an event left waiting), and the table_full run fails with the
group pointers held at 0 (at most 789 dispatches of a bank before an event)
and with group 2's pointer moved on other groups' issues (171), where the
RTL gives at most 56 (54 under Verilator).

``make signoff SIGNOFF_RUN_MODE=--release SIGNOFF_PART_JOBS=8
SIGNOFF_TOP_JOBS=10`` ran once from a fresh clone of commit bbdae72, with
``build/`` a link to an empty folder and an empty ``HOME``, on a machine of
15 cores and 48 GB; it started at 11:41:32 and ended at 13:04:35 (4,986 s, 1 h 23 min),
and ``make handoff`` followed in the same checkout in 44 s, with the revision comparison passing.

Items
=====

61 items: 59 PASS, 2 FAIL, none that could not run; ``make signoff`` exited
2. The two failures are the change's open targets, ``change1-masks`` and
``change1-clock-arrival``, with run 014's figures. Every other item passed,
the fault tests included.

Whole sign-off runs
===================

==================  ======  ===========  ===========  =======  ===============  ========
Configuration       Checks  Setup (ns)   Hold (ns)    Wall s   Gate-level runs  Verdict
==================  ======  ===========  ===========  =======  ===============  ========
ccsc_bank-base      28      +0.0144      +0.0019      521      24 of 24         PASS
ccsc_bank-change1   29      +0.0174      +0.0035      604      24 of 24         PASS
ccsc_sched          28      +0.0388      +0.0067      358      24 of 24         PASS
ccsc_top-base       29      +0.0436      +0.0087      1,241    24 of 24         PASS
ccsc_top-change1    30      +0.1092      +0.0083      1,408    24 of 24         PASS
==================  ======  ===========  ===========  =======  ===============  ========

The figures line of each run equals run 014's, and so run 013's, to the last
digit. The check lines are in ``excerpts/015-signoff-*.txt``.

Coverage and mutants
====================

==================  ======  =========  ===========  ==============  =====================
Configuration       Lines   Branches   Mutants      Control         Run 014
==================  ======  =========  ===========  ==============  =====================
ccsc_bank-base      100%    100%       28 of 30     19 of 20        the same
ccsc_bank-change1   100%    98.6%      28 of 30     19 of 20        the same
ccsc_sched          100%    99.1%      30 of 30     20 of 20        29 and 18
ccsc_top-base       99.7%   99.6%      27 of 30     16 of 20        the same
ccsc_top-change1    99.8%   98.8%      28 of 30     16 of 20        the same
==================  ======  =========  ===========  ==============  =====================

The scheduler has no survivor. The survivors of the banks and the tops are
run 014's.
