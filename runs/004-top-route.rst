.. ============================================================================
.. 004-top-route.rst
.. Top through clock tree and routing, sign-off groups
.. ============================================================================

==========================================
Run 004: top routed, sign-off by groups
==========================================

The top (base) went from placement through clock tree, global and detailed
route, final, ECO and GDS with the partitions' GDS merged, with the flow of
commit 9b7acca. The partitions' abstracts, timing views and GDS were copies
made from their routed databases of run 003, not yet the flow's hand-off.
Another whole sign-off run held the machine, so the top ran by groups.

Stages
======

The figures of each stage are given in the following table (setup at the
slow corner, hold the worst of slow and fast).

=========  ========  ========  ========  ==========  ======  ==========
Stage      WNS ns    TNS ns    Hold ns   Overflow    DRC     Area um2
=========  ========  ========  ========  ==========  ======  ==========
place      -0.051    -1.475    ideal     0           \-      5,033
cts        +0.021    0.000     +0.007    \-          \-      4,973
grt        +0.080    0.000     +0.009    0           \-      5,181
final      +0.092    0.000     +0.003    \-          \-      5,181
eco        +0.092    0.000     +0.004    \-          4       5,186
sign-off   +0.098    \-        +0.003    \-          36      5,186
=========  ========  ========  ========  ==========  ======  ==========

At the top the router's repair added 17,400 buffers against crosstalk on
wires over the partitions, which no limit asks for, so global-route repair
is off at the top (``grt_repair_design`` in its setup). The south bank row
moved to y = 1.068 um, found by query, so that M4 tracks cross the mirrored
banks' pin stubs; before, 1,008 pins had no access.

Clock
=====

The partition clock pins come off the tree; a buffer trunk runs along the
band, and the top's registers are balanced to the partitions' insertion
delay. At sign-off ``clk`` has 0.411 ns of latency at the slow corner and
0.020 ns of skew. The partitions' registers arrive 26 to 49 ps after the
top's mean, because the balance was set on placement estimates. The east
output registers sit on the register tree at the mean (399.5 ps against
404.8 ps), not on an early branch: sign-off counts port budgets from the
mean register arrival and holds port registers near it, and the slack is
+0.302 ns at ``disp_`` and +0.169 ns at ``rate_``.

Sign-off groups
===============

On the final layout ``structure``, ``equiv``, ``crossings``,
``parasitics``, ``electrical``, ``slack``, ``corners``, ``exceptions``,
``clocks``, ``constrained`` and ``sdc`` pass; on the layout before the last
ECO ``placement``, ``grid``, ``macros``, ``power`` (10.1 mW, the top's own
cells) and ``ir`` (0.34%) pass. ``routing`` fails::

    fail rules/Lef58EolKeepOut/M4: 26 ... _10397_ and inst:u_sched at 72.144 161.616 um ...
    fail rules/Lef58EolKeepOut/M5: 8 ... _08475_ and inst:u_bank3 at 330.672 92.761 um ...

Each marker is a top wire that ends inside the end-of-line keep-out of a
partition abstract's obstruction, which covers the whole pin strip; the
detailed router does not count markers against a block's obstruction. The
fix is an abstract with room around the pins. ``drc``, ``lvs``,
``levels`` and the function group were not run on the top.

After detailed route the band's midline uses 53% of the M4 tracks and 57%
of the M6 tracks. The keep-out holds no signal wire on any layer.
