.. ============================================================================
.. 010-make-signoff.rst
.. make signoff from a clean checkout at one commit: every whole run passed,
.. one own check missed; the fixes that followed on development layouts
.. ============================================================================

=================================================
Run 010: make signoff at one commit (67a01f9)
=================================================

``make signoff`` ran once from a fresh clone of commit 67a01f9, with
``build/`` a link to an empty folder and an empty ``HOME``, on a machine of
15 cores and 48 GB. It laid out every level of both revisions from the RTL
to GDS, ran the five whole sign-off runs with ``--record`` one at a time
(partitions at ``-j 6``, tops at ``-j 8``), and ran the project's own
checks and the fault test of each own check beside them, two items at a
time. It started at 19:12:38. Commit 67a01f9 is the flow of run 009's
fixes (commits 9e65bf6 and e89a431) with the clock insertion check and its
fault test added as items.

Items
=====

The verdict of each item as ``scripts/signoff_all.sh`` wrote it, with its
wall time in seconds:

==============================  ==========  =======  ==============================================
Item                            Verdict     Wall s   Deciding line (shortened)
==============================  ==========  =======  ==============================================
layout-partitions               PASS        135      bank of both revisions and scheduler to GDS
layout-tops                     PASS        409      both tops to GDS
run-ccsc_bank-base              PASS        1,894    SIGNOFF PASS, 27 passed
run-ccsc_bank-final             PASS        1,814    SIGNOFF PASS, 27 passed
run-ccsc_sched                  PASS        1,444    SIGNOFF PASS, 27 passed
run-ccsc_top-base               PASS        5,255    SIGNOFF PASS, 28 passed
run-ccsc_top-final              PASS        5,087    SIGNOFF PASS, 28 passed
scan-flush-base                 PASS        1,020    14 chains, shift 3,336 cycles, balance met
scan-flush-final                PASS        1,060    14 chains, shift 3,564 cycles, balance met
flat-timing-base                FAIL        685      setup +36.8 ps (slow), hold -0.3 ps (fast)
flat-timing-final               PASS        754      setup +110.6 ps (slow), hold +3.4 ps (fast)
ir-sum-base                     PASS        40       worst sum 2.48% (u_bank1, VSS)
ir-sum-final                    PASS        45       worst sum 2.51% (u_bank1, VSS)
clock-insertion-base            PASS        318      every register clocked; figures below
clock-insertion-final           PASS        323      every register clocked; figures below
floorplan (5 level-revisions)   PASS        9-47     every measured item meets its target
slvt (5 level-revisions)        PASS        3-27     1.42% to 6.70% SLVT, at most 32%
reset-xcheck-base, -final       PASS        0-1      every control output known after release
fault-floorplan                 PASS        54       every fault caught, the passing case passes
fault-scan                      PASS        224      cut link and enable tied low caught
fault-reset                     PASS        3        removed reset caught
fault-flat-timing               PASS        348      one net x40: setup -278.8 ps caught
fault-ir-sum, case-ir-sum-pass  PASS        0        failing case fails, passing case passes
fault-slvt                      PASS        0        66.67% SLVT fails
fault-eq-gate (5)               PASS        39-49    one changed gate: not equivalent
fault-eq-state (5)              PASS        57-479   one changed next state: not equivalent
fault-scan-balance-base         PASS        1,008    joined chains fail the balance check
fault-eq-assign                 PASS        1        netlist copy refuses an assignment
fault-clock-insertion           PASS        152      one clock pin left open: named alone
==============================  ==========  =======  ==============================================

The summary counts 47 items: 46 PASS, 1 FAIL (the base revision's flat
timing) and none that could not run. Its total is 16,726 s (4 h 38 min).
``make signoff`` exited non-zero, as it must with an item failed.

Whole sign-off runs
===================

Every whole run ended in SIGNOFF PASS, at every level of both revisions. Their check lines and
figures are in ``excerpts/010-signoff-*.txt``. The lock check of each run is
N/A, since the clean clone holds no copy of the locked files to compare
with; ``signoff lock`` in the working checkout passes (LOCK PASS). The
record check of each run is N/A: ``--record`` wrote the run's main
figures to ``runs/signoff.csv`` (the clone's file, committed with this
record) instead of comparing them.

The bank's figures in both revisions equal those of runs 006 and 009 to
the last digit (base setup +0.014374 ns, hold +0.001875 ns). The
scheduler passed its electrical check, which run 009 failed at
``rel_valid``: setup +0.0388 ns, hold +0.0067 ns (run 009: +0.043 and
+0.006, before the port nets were held). The base top passed its routing
check, which run 009 failed with 20 end-of-line markers at the scheduler's
M6 pins, and its levels check, since every partition's run passed: setup
+0.0315 ns (slow), hold +0.0086 ns (fast), DRC with no marker in 5,247 s.

==================  ===========  ===========  ==========  ===========  ============
Configuration       Setup (ns)   Hold (ns)    IR drop     Cells        Verdict
==================  ===========  ===========  ==========  ===========  ============
ccsc_bank-base      +0.0144      +0.0019      1.62%       19,276       SIGNOFF PASS
ccsc_bank-final     +0.0174      +0.0040      1.62%       20,570       SIGNOFF PASS
ccsc_sched          +0.0388      +0.0067      1.12%       15,310       SIGNOFF PASS
ccsc_top-base       +0.0315      +0.0086      0.94%       110,671      SIGNOFF PASS
ccsc_top-final      +0.1219      +0.0094      0.97%       115,847      SIGNOFF PASS
==================  ===========  ===========  ==========  ===========  ============

Cells are the synthesized count of a partition, and for a top sign-off's
count over all levels (``all_levels_cells``). IR drop is each run's own
static drop from its supply pins.

Layouts
=======

The flow's own figures of the two tops (its timing at the slow corner for
setup and the fast corner for hold after the ECO stage, and the global
router's summary line GRT-9010 at the end of the global route stage):

========  ===================  ==================  ==============
Top       ECO setup / hold     Overflow at grt     Router check
========  ===================  ==================  ==============
base      +0.032 / +0.011 ns   5 gcell edges       0 markers
final     +0.104 / +0.010 ns   47 gcell edges      0 markers
========  ===================  ==================  ==============

These equal the development layouts of run 009 (build/dev3 and dev4 at
e89a431), which the layout flow repeats at its pinned thread count.

Own checks
==========

Flat timing of the base revision
--------------------------------

The flat timing check (``scripts/flat_timing.tcl``) links the routed
netlists of all levels and reads each level's sign-off parasitics. In the
base revision it found setup met at both corners (+36.8 ps at the slow
corner) and one hold miss at the fast corner, -0.3 ps, at
``u_ret.g_slot[0].entry[159]`` from the input port ``ret_data[159]``
(``excerpts/010-flat-timing-base.txt``). Every path inside a level and
every path across a partition's edge met hold (+9.7 ps inside the banks,
+31.3 ps across).

The path is an input port's, and its data counts from the port budget's
reference register, the register nearest the mean clock arrival. The
top's own sign-off sees the partitions through their timing views and
takes the mean over the top's registers alone; it chose
``u_inq0.upd_slot0[100]`` (early arrival 214.5 ps at the fast corner) and
found +8.6 ps on this path. Flat, the mean counts the partitions' 30,000
registers too; the check chose ``u_sched/entry_lock[4][3]`` (205.6 ps), so
the data of every clk input arrives 8.9 ps earlier than the top's sign-off
assumes, and this path misses by 0.3 ps. The specification counts the port
budgets from the mean clock arrival of the block's registers, which is the
flat figure: the miss is real.

In the final revision the same check passed: setup +110.6 ps (slow),
hold +3.4 ps (fast). Its worst hold path is of the same kind, from the
input port ``ret_data[170]``, with the reference register
``u_bank1/u_miss.g_entry[3].record_high_q[68]`` inside a bank; the final
top's layout left that path more slack.

Summed static drop
------------------

``scripts/ir_sum.py`` adds the top's drop at each partition's supply pins
to the partition's own drop:

========  ======  ==========  ==========  ==========  ========
Instance  Rail    Top (mV)    Own (mV)    Sum (mV)    Sum (%)
========  ======  ==========  ==========  ==========  ========
u_bank0   VDD     2.01        11.31       13.32       1.90%
u_bank1   VDD     3.17        11.31       14.48       2.07%
u_bank2   VDD     1.56        11.31       12.87       1.84%
u_bank3   VDD     3.03        11.31       14.34       2.05%
u_sched   VDD     3.02        7.81        10.83       1.55%
u_bank0   VSS     6.53        10.75       17.29       2.47%
u_bank1   VSS     6.58        10.75       17.34       2.48%
u_bank2   VSS     3.18        10.75       13.93       1.99%
u_bank3   VSS     2.32        10.75       13.07       1.87%
u_sched   VSS     2.39        7.19        9.58        1.37%
========  ======  ==========  ==========  ==========  ========

These are the base revision's, against a limit of 3% (21.0 mV) per rail.
In the final revision the sums are within 0.11 mV of these at the
partitions (the banks' own drop is the same to 0.01 mV), worst 2.51% at
``u_bank1`` VSS (17.55 mV).

Clock insertion
---------------

``scripts/clock_insertion.tcl`` on the base revision's sign-off output,
fast corner, clock ``clk`` (late arrival at the register clock pins):
top 7,245 registers at 239.3 to 256.1 ps (skew 16.8 ps), banks 6,677
registers each at 218.7 to 246.9 ps (skew 18.9 ps within a bank),
scheduler 3,230 at 228.1 to 241.2 ps, 37,183 registers in all at 218.7
to 256.1 ps (37.4 ps); at the slow corner 369.6 to 424.3 ps (54.7 ps).
``aclk`` reaches its 806 registers at 107.4 to 115.2 ps (fast). In the
final revision the 39,011 clk registers are reached at 394.8 to 446.9 ps
(slow) and 225.4 to 268.1 ps (fast), and the partitions' clock pins at
217.6 to 291.6 ps (slow) and 130.5 to 174.1 ps (fast). The clock reaches the partitions' clock pins at 129.6 ps
(``u_bank0``) to 158.5 ps (``u_sched``) at the fast corner and 210.6 to
265.5 ps at the slow corner. Its fault test left the clock pin of
``fill_stage_data[0]`` open in a copy of the netlist, and the check
failed naming that pin alone.

Scan
----

Both revisions shift every one of the 14 chains with no bit wrong. The
longest chain is a bank chain, 3,336 flops (base) and 3,564 (final); the
top's own clk chains hold 2,410 flops each and its aclk chain 792.

After the run
=============

Two changes were made after 67a01f9, each tried on development layouts of
the tops laid out from run 010's synthesized netlists and partition views
(``build/dev5`` to ``dev7``); neither has been judged by a whole run yet.

The input ports' hold
---------------------

The layout flow cannot see the partitions' registers either, so it cannot
repair against the whole block's mean arrival. Its constraints now ask for
hold at the clk inputs against a minimum input delay 15 ps below the
budget's, in the flow's mode only (``constraints/ccsc_top.sdc``, commit
f5811fc); sign-off's modes are unchanged. The flow's own timing of the
base top at the fast corner had given this path +12.0 ps against
sign-off's +8.6, so the margin covers the flat shift of 8.9 ps and the
flow's optimism of 3.4 ps. On the base top laid out again with it
(``build/dev6``), a ``signoff run --only parasitics`` gave the sign-off
extraction, and the flat timing check at the fast corner on it with run
010's partition runs passed: hold +7.7 ps (top), +9.7 ps inside the
banks, +25.8 ps across partition edges; setup +342.4 ps. The flow's ECO
stage ended at +0.080 / +0.008 ns with no router marker and 1 gcell edge
of overflow at global route. The hand-off's timing model of the top is
written in the flow's mode: written from that layout at the fast corner
with the constraints of f5811fc and of 67a01f9, the two Liberty files were
the same byte for byte, so the margin does not reach the model. The final top laid out again with both changes (``build/dev7``) gave,
in the same way, flat hold +5.6 ps and setup +345.4 ps at the fast corner
(PASS), ECO +0.079 / +0.006 ns, no router marker, and 34 gcell edges of
overflow at the end of global route (47 in run 010).

Supply pins past the outline
----------------------------

pdngen's M7 pair in the 4.3 um channel between the south banks
(x = 212.752 and 214.928 um) started 9 nm below the die, and the supply
pins drawn on it with it; the rails' pin stubs of 18 x 18 nm at three die
corners reached 9 nm past the outline too (8 pin shapes in all). The top's
floorplan now cuts M7 supply wires and pins back to the die's edge and
leaves the corner stubs out of the pins (``clip_supply_to_die`` in
``flow/lib/pdn.tcl``, commit e03145b). The M1 and M2 rails of the edge
rows still lie half outside the die's edge, as the kit's rails are drawn
on the row boundary; cutting them would halve their width. On the base top
laid out again (``build/dev5``), no pin shape lies past the outline, and
the ECO stage ended at +0.045 / +0.010 ns with no router marker.

CI
==

CI at f5811fc, from a fresh clone with an empty ``HOME`` on the free
machine (15 cores, budget 15), with each step counted for the cores it
used on average in the CI run at 8d2fd36 (commit 1ef182e): all 19 steps
passed in 832 s, and ``.ci/run`` with its installation took 839 s. The
five benches with coverage and mutants started at once and took 792 s
(base top, 3,199 s of processor time), 825 and 832 s (banks), 727 s
(scheduler) and 214 s (final top); synthesis, placement, equivalence, the
early runs and the reset check ran beside them and ended by 604 s. At
8d2fd36 the same steps had taken 1,650 s, since the benches could not all
start at once.
