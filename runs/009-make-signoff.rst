.. ============================================================================
.. 009-make-signoff.rst
.. make signoff from a clean checkout at one commit, its two failures and
.. their fixes on development layouts
.. ============================================================================

=================================================
Run 009: make signoff at one commit (7878db2)
=================================================

``make signoff`` ran once from a fresh clone of commit 7878db2, with
``build/`` a link to an empty folder and an empty ``HOME``, on a machine of
15 cores and 48 GB. It laid out every level of both revisions from the RTL
to GDS, ran the whole sign-off runs with ``--record`` one at a time, and
ran the project's own checks and the fault test of each own check beside
them, two items at a time. It started at 13:54:34.

Items
=====

The verdict of each item as ``scripts/signoff_all.sh`` wrote it, with its
wall time in seconds:

==============================  ==========  =======  ==============================================
Item                            Verdict     Wall s   Deciding line (shortened)
==============================  ==========  =======  ==============================================
layout-partitions               PASS        181      bank of both revisions and scheduler to GDS
layout-tops                     PASS        518      both tops to GDS
run-ccsc_bank-base              PASS        1,890    SIGNOFF PASS, 27 passed
run-ccsc_bank-final             PASS        2,051    SIGNOFF PASS, 27 passed
run-ccsc_sched                  FAIL        1,558    SIGNOFF FAIL, 26 passed; failed: electrical
run-ccsc_top-base               FAIL        5,975    SIGNOFF FAIL, 26 passed; failed: routing, levels
run-ccsc_top-final              CANNOT RUN  -        stopped during DRC; routing FAIL, 24 checks passed
scan-flush-base                 PASS        1,035    14 chains, shift 3,336 cycles, balance met
scan-flush-final                PASS        1,090    14 chains, shift 3,564 cycles, balance met
flat-timing-base                PASS        716      setup +77.4 ps (slow), hold +3.4 ps (fast)
flat-timing-final               CANNOT RUN  -        needs the final top's run
ir-sum-base                     PASS        37       worst sum 2.48% (u_bank1, VSS)
ir-sum-final                    CANNOT RUN  -        needs the final top's run
floorplan (5 level-revisions)   PASS        8-38     every measured item meets its target
slvt (5 level-revisions)        PASS        2-23     1.05% to 6.70% SLVT, at most 32%
reset-xcheck-base, -final       PASS        0-1      every control output known after release
fault-floorplan                 PASS        48       16 faults caught, the passing case passes
fault-scan                      PASS        219      cut link and enable tied low caught
fault-reset                     PASS        4        removed reset caught
fault-flat-timing               PASS        351      one net x40: setup -235.0 ps caught
fault-ir-sum, case-ir-sum-pass  PASS        0        3.29% case fails, passing case passes
fault-slvt                      PASS        0        66.67% SLVT fails
fault-eq-gate (5)               PASS        40-52    one changed gate: not equivalent
fault-eq-state (5)              PASS        50-465   one changed next state: not equivalent
fault-scan-balance-base         PASS        1,030    joined chains fail the balance check
fault-eq-assign                 PASS        1        netlist copy refuses an assignment
==============================  ==========  =======  ==============================================

The summary counts 44 items: 39 PASS, 2 FAIL (the scheduler's and the
base top's runs) and 3 CANNOT RUN. The final top's run was stopped during
its DRC check, 47 minutes in, so that the run ended within its time; the
final revision's flat timing and summed drop, which read that run's
output, then did not run. The summary's total is 14,886 s (4 h 08 min).

Whole sign-off runs
===================

The partitions' runs give the figures of the README's table. The bank's
figures in both revisions equal those of run 006 to the last digit (setup
+0.014374 ns, hold +0.001875 ns in the base): the bank's RTL and flow
inputs were unchanged in effect, and the flow repeats at its pinned thread
count. Excerpts of the check lines are in ``excerpts/009-signoff-*.txt``.
The lock check of each run is N/A, since the clean clone holds no copy of
the locked files to compare with; ``signoff lock`` in the working checkout
at 537aa2e compared the three locked files and passed (LOCK PASS).

The scheduler
-------------

::

    FAIL  electrical   12 of 13 items passed, 215 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rel_valid

Read from the placement stage again on the scheduler's floorplan, with the
loads of each port net printed after each step: synthesis leaves
``rel_valid`` on a single buffer, so ``buffer_ports`` skips it (RSZ-0213,
printed under ``-verbose``); setup repair then takes that buffer out and
rebuffers the net from the port, and the port meets a gate and a flop
(``.B1`` and ``.D``). The scheduler's new event ports (commit 25510b3)
changed its timing enough for repair to pick that net.

The fix holds the nets of the ports that ``buffer_ports`` skipped
(``hold_unbuffered_port_nets`` in ``flow/lib/floorplan.tcl``): three in the
scheduler (``rel_valid``, ``rel_engine[2]``, ``scan_en``), none in the
banks, about 480 in the top, whose ports ``buffer_ports`` leaves to their
constraints. A first version held every port net (9e65bf6); the
scheduler then passed, but the final top's router check found one M5
marker at ``u_bank1/in_data[17]``, and sign-off's routing check of it 22
end-of-line markers at the scheduler (below), so the hold was narrowed
(e89a431).

The base top
------------

::

    FAIL  routing      5 of 6 items passed, 3065 s
            fail rules/Lef58EolKeepOut/M6: 20 ... _13612_ and inst:u_sched at 8.285 212.800 um, ...
    FAIL  levels       1 of 2 items passed, 0 s
            fail ccsc_sched: build/signoff/ccsc_sched/report.json says FAIL

The 20 markers are two for each of ten nets, at the ends of the
scheduler's M6 pins on its west edge (``ev_head`` and others). Each pin is
70 nm deep; the scheduler's own wire to it runs 83 nm in from the edge,
and the abstract covers pin and wire with one obstruction, 0 to 83 nm. The
router of the layout flow accepts the pin's end beside that obstruction,
and its own check found no marker; sign-off's reads the 13 nm of
obstruction past the pin's end as foreign metal within the end-of-line
keep-out of the pin's end. The new event ports put M6 pins where the
scheduler's own wires reach past them. The fix draws each edge pin over
its own wire stub, up to 0.1 um past its end, and leaves out the
obstruction that then copies the pin (``extend_pins_over_own_stubs`` in
``flow/stages/views.tcl``; 15 scheduler pins, no bank pin).

The levels check fails because the scheduler's run failed. The other 26
checks of the base top passed, among them bench, coverage, mutants,
equivalence, gate-level simulation, slack at every corner and mode, LVS,
DRC and IR drop.

The final top
-------------

The final top's run passed 24 checks (among them bench, coverage,
mutants, equivalence, gate-level simulation, slack, LVS and IR drop) and
failed its routing check at the same 20 places as the base top. It was
stopped during its DRC check; its levels check could not have passed.

Fixes on development layouts
============================

Both fixes were built into every level of both revisions from the
synthesis on (``make -j2 layout-all BUILD=build/dev3``, then the
partitions' views and both tops again in ``build/dev4``), and judged by
``signoff run --only``:

===============================  ============================  ==================================
Level                            Check                         Result
===============================  ============================  ==================================
scheduler                        electrical, routing           PASS (13 of 13, 6 of 6)
base top                         routing                       PASS (6 of 6)
final top                        routing                       PASS (6 of 6)
===============================  ============================  ==================================

On those layouts the router's check finds no marker in either top, the
flow's own timing after ECO is +0.032 / +0.011 ns (base) and +0.104 /
+0.010 ns (final), and the global route ends with 5 (base) and 47 (final)
overflowing edges. A whole run of each level at one commit has not been
made on this flow.

Own checks
==========

Scan flush with the chain balance, on the routed netlists of both
revisions: 14 chains, no bit wrong; the longest chain is a bank's, 3,336
flops (final 3,564), and no top chain is longer (three clk chains of 2,410
and one aclk chain of 792 flops).

``check_floorplan.py --routed`` passes on every level and revision:
utilisation at placement 52.5% and 55.6% (banks), 46.5% (scheduler);
routed 55.0%, 58.7% and 47.3%; the top's die 343.872 x 245.700 um
(1.400:1), widest empty rectangle 8.10 um, no signal pin off its edge,
the keep-out clear, routed layers within M6 and M7.

SLVT share of the routed netlists: bank 1.42% (final 6.70%), scheduler
4.59%, top 2.81% (final 1.05%).

Flat timing of the base revision across the hierarchy (``flat_timing.tcl``
on the three whole runs' output): worst setup +77.4 ps at the slow corner,
worst hold +3.4 ps at the fast corner, no failing endpoint
(``excerpts/009-flat-timing-base.txt``). Summed static drop of the base
(``ir_sum.py``), by partition and rail, in mV (top, own, sum):

::

    u_bank0    VDD   2.01  11.31  13.32  1.90%     VSS  6.53  10.75  17.29  2.47%
    u_bank1    VDD   3.17  11.31  14.48  2.07%     VSS  6.58  10.75  17.34  2.48%
    u_bank2    VDD   1.56  11.31  12.87  1.84%     VSS  3.18  10.75  13.93  1.99%
    u_bank3    VDD   3.03  11.31  14.34  2.05%     VSS  2.32  10.75  13.07  1.87%
    u_sched    VDD   3.02   7.81  10.83  1.55%     VSS  2.39   7.19   9.58  1.37%

Every fault test that ran saw its check fail on the bad input, the new
ones among them: a changed next state in each level's synthesised and
placed netlist (equivalence), two top chains joined (scan balance), a
continuous assignment in the bank's routed netlist (the equivalence rule's
netlist copy), and the floorplan faults with their new edits.

Wall time
=========

Measured per item (table above): the layouts of every level take 12
minutes, the whole runs 32, 34 and 26 minutes for the partitions and 100
minutes for the base top, of which DRC took 99 minutes at ``-j 8``. The
whole runs go one at a time, so the whole target takes about 5 h 30 min
with the final top's run; the own checks run beside the whole runs and add
about 15 minutes after the last one.

CI at 537aa2e, from a fresh clone with an empty ``HOME``, ran its 19 steps
in 2,426 s with ``CI_THREADS=8`` while this run's whole runs held 6 to 8
cores; all passed. At 8d2fd36, again from a fresh clone with an empty
``HOME``, on the free machine (budget 15 threads), the 19 steps passed in
1,650 s: the bench steps with coverage and mutants took 773 s (base top, 8
threads), 823 and 834 s (bank base and final) and 692 s (scheduler), and
the last three started at 773 s, once the first left cores free.
