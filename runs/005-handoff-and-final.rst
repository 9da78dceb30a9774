.. ============================================================================
.. 005-handoff-and-final.rst
.. Final bank signed off by a whole run; top on the real hand-off
.. ============================================================================

==================================================
Run 005: final bank, and the top on the hand-off
==================================================

The flow of commit 309cf11 writes each partition's hand-off (abstract and
Liberty at three corners from the routed ECO-stage database) and builds the
top on it alone. ``make BUILD=build/final-pass`` rebuilt the base partitions
of run 003 to the same DEF and netlists.

Final bank
==========

The whole run of the final bank (``-D rev=final``) passed 26 checks,
among them timing (setup +0.017 ns, hold +0.004 ns), routing, DRC, LVS,
gate-level simulation from random starts and coverage. Its mutants pass;
what failed was a pending row written for the base, which now names the
base alone, and the missing record row::

    SIGNOFF FAIL ccsc_bank-final (not signed off): 26 passed; failed: mutants, record
    FAIL  mutants      2 of 3 items passed, 4927 s
            fail pending/all: nothing fails under the pending row ccsc_bank:mutants:all: remove the row

Top on the hand-off
===================

The top was rebuilt from synthesis on the partitions' routed hand-off. The
stage figures are given in this table (setup at the slow corner, hold the
worst of slow and fast).

=========  ========  ========  ========  =============  ======  ==========
Stage      WNS ns    TNS ns    Hold ns   Overflow       DRC     Area um2
=========  ========  ========  ========  =============  ======  ==========
place      -0.079    -1.162    +0.019    \-             \-      4,942
cts        -0.013    -0.025    +0.007    \-             \-      4,841
grt        +0.035    0.000     +0.005    279 tracks     \-      5,256
final      +0.055    0.000     +0.004    \-             \-      5,256
eco        +0.055    0.000     +0.008    \-             19      5,270
sign-off   +0.107    \-        +0.009    \-             15      5,270
=========  ========  ========  ========  =============  ======  ==========

Sign-off's timing groups pass; routing keeps 15 markers::

    fail rules/Metal_Spacing/M6: 3 ... _09641_ and inst:u_bank0 at 153.372 152.874 um ...
    fail rules/Short/M6: 3 ... _10664_ and inst:u_bank3 at 262.748 92.802 um ...
    fail rules/Lef58EolKeepOut/M4: 9 ... _14008_ and inst:u_sched at 8.208 155.136 um ...

The end-of-line markers at the scheduler's pins fell from 30 (run 004) to
9, and those at the banks' M5 pins are gone. Three abstracts with rooms cut
around each pin were tried and not kept, as this table shows.

=====================================  ===================================
Room around each pin                   Result at the top
=====================================  ===================================
Along the pin, 0.2 um deep             47 scheduler pins without access
One track each side, 0.2 um deep       1,590 violations after 4 rounds
Ahead of the pin, 0.06 um deep         692 violations after 13 minutes
None, grown obstruction (kept)         19 violations, 15 at sign-off
=====================================  ===================================

The six M6 markers at the bank edges need an ECO that reroutes the nets at
the partition pins; the ECO stage does not yet do that. A whole run of the
top started on this layout; its ``levels`` check needs passing whole runs
of the partitions on the same GDS and RTL, which do not exist yet.
