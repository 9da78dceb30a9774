.. ============================================================================
.. 016-rate-output.rst
.. Release 1.1 signed off again with the rate output part of the top bench's
.. configuration test: make signoff at one commit
.. ============================================================================

=====================================================================
Run 016: release 1.1 with the rate output part, make signoff at 2517e69
=====================================================================

Commit 2517e69 adds to the top bench's configuration test (``+test=config``)
a part on the alternation of the rate output (interface, Rate Output): with
the block idle, eight held flows are returned 7 cycles apart while 120
configuration reads are sent back to back, and each rate update may wait
behind at most one configuration response, counted from the edge at which
it could first be loaded (E16 of its return, interface, Record Return,
Timing). It also adds ``make rate-output-fault``, which runs the
configuration test on ``rtl/`` and on a copy of it in which the rate unit
writes its record of the last word kind only in cycles without a word, so
that a waiting response always goes ahead of a waiting rate update; the
fault test is an item of ``make signoff`` (``fault-rate-output``) and a
step of CI. The RTL, constraints and layout flow are unchanged. The bench is
the bench of every level, so every shipped configuration's bench and
gate-level runs see the new part.

Before this run, the part was run in the simulator (``poppy sim``) on the
RTL of both revisions and on change 1's patched copy: each passes, with no
response ahead of any of the eight rate updates, six of which met a waiting
response. On the edited copy the configuration test fails in both
revisions: two of the eight rate updates waited behind two responses.

``make signoff SIGNOFF_RUN_MODE=--release SIGNOFF_PART_JOBS=8
SIGNOFF_TOP_JOBS=10`` ran from a fresh clone of commit 2517e69, with
``build/`` a link to an empty folder and an empty ``HOME``, on a machine of
15 cores at 2.0 GHz and 47 GB; it started at 10:22:15 and ended at 14:57
(16,483 s, 4 h 35 min), and exited 2. That machine is
slower than the one of runs 013 to 015: the partitions' layouts took 164 s
(68 s in run 013) and the base bank's whole run 1,974 s (521 s in run 015).
All five whole runs ended with SIGNOFF PASS. Before the final top's whole
run, sign-off also ran that configuration's function checks alone on the
same build, beside the base top's run (``signoff run
signoff/ccsc_top-change1.toml -j 4 --only
lock,design,bench,coverage,gatesim,mutants``). ``make handoff`` had not
ended when this record was written.

Items
=====

62 items: 60 PASS, 2 FAIL, none that could not run; ``make signoff``
exited 2. The two failures are the change's open targets,
``change1-masks`` and ``change1-clock-arrival``, with run 015's figures.
Every other item passed, the fault tests included; the new item
``fault-rate-output`` passed in 6 s.

Whole sign-off runs
===================

==================  ======  ===========  ===========  =======  ===============  ========
Configuration       Checks  Setup (ns)   Hold (ns)    Wall s   Gate-level runs  Verdict
==================  ======  ===========  ===========  =======  ===============  ========
ccsc_bank-base      28      +0.0144      +0.0019      1,974    24 of 24         PASS
ccsc_bank-change1   29      +0.0174      +0.0035      2,176    24 of 24         PASS
ccsc_sched          28      +0.0388      +0.0067      1,402    24 of 24         PASS
ccsc_top-base       29      +0.0436      +0.0087      3,779    24 of 24         PASS
ccsc_top-change1    30      +0.1092      +0.0083      4,613    24 of 24         PASS
==================  ======  ===========  ===========  =======  ===============  ========

The check lines and figures of each whole run equal run 015's, except the
times; the base top's run shared the machine with the function checks of
the final top run alone, which passed in 2,604 s (SIGNOFF PARTIAL, as
``--only`` gives; bench 16 of 16, gate-level runs 24 of 24). The check
lines are in ``excerpts/016-signoff-*.txt``.

Coverage and mutants
====================

==================  ======  =========  ===========  ==============  =====================
Configuration       Lines   Branches   Mutants      Control         Run 015
==================  ======  =========  ===========  ==============  =====================
ccsc_bank-base      100%    100%       28 of 30     19 of 20        the same
ccsc_bank-change1   100%    98.6%      28 of 30     19 of 20        the same
ccsc_sched          100%    99.1%      30 of 30     20 of 20        the same
ccsc_top-base       99.7%   99.6%      27 of 30     16 of 20        the same
ccsc_top-change1    99.8%   98.8%      28 of 30     16 of 20        the same
==================  ======  =========  ===========  ==============  =====================

The fault ``make rate-output-fault`` puts into the rate unit is not among
sign-off's mutants of these runs, so the figures above do not show it; the
item ``fault-rate-output`` does.
