.. ============================================================================
.. 013-release.rst
.. Release 1.1: make signoff with the release bars from a clean checkout at
.. one commit, with change 1 on the final revision, and make handoff
.. ============================================================================

=====================================================
Run 013: release 1.1, make signoff at 00589df
=====================================================

``make signoff SIGNOFF_RUN_MODE=--release SIGNOFF_PART_JOBS=8
SIGNOFF_TOP_JOBS=10`` ran once from a fresh clone of commit 00589df, with
``build/`` a link to an empty folder and an empty ``HOME``, on a machine of
15 cores and 48 GB; ``make handoff`` followed in the same checkout. It
started at 20:27:03 and ended at 22:46:35; ``make handoff`` ended at
22:47:56.

The run rebuilt release 1.0 from the RTL (every level of both revisions to
GDS, the layouts of run 011), applied change 1 to a copy of the sources
(``eco/change1.patch``), laid the change into release 1.0's final bank by
the change's stages (``flow/change1/``), streamed the final top again with
the changed bank, and signed off what release 1.1 ships: the base bank,
the scheduler, the base top, the changed final bank
(``signoff/ccsc_bank-change1.toml``) and the final top with it
(``signoff/ccsc_top-change1.toml``). Release 1.0's final bank and top were
rebuilt as the change's start and not signed off again. Every own check of
the final revision judged the shipped, changed files.

Each whole run applied the release bars, and its record check compared the
run's main figures with the committed ``runs/signoff.csv``: release 1.0's
configurations with run 010's figures, the change's two with run 012's.

Earlier starts
==============

A start at d3beea6, on the machine before this one, had given SIGNOFF PASS
in four whole runs (the base bank, the changed bank, the scheduler and the
base top) when the machine was shut down during the final top's run; its
results were lost with the machine, so none of its figures is used here.
In that start the whole-run slot stood idle for 30 minutes while the
change's layout item waited behind the tops' layouts and own checks.
Commit 9a27d78 gives the change's bank stages to an item of their own right
after the partitions' layouts, beside the base bank's whole run, and the
final top's streaming to the tops' item.

A start at 9a27d78 on this machine was stopped after 20 minutes, when the
final top's ``[frozen]`` table was tried again as the tool row asks
(``signoff/pending``, change1-top-frozen). With release 1.0's final top DEF
as the start, sign-off still stops ("frozen.start is the final layout
itself"), and with its database it still cannot read the schema (0.139 >
0.129). With release 1.0's routed top netlist (``7_eco.v``) as the start,
sign-off judges ports, netlist and clock tree, and the three passed on
that start's layouts (``--only frozen``, 77 s). Commit 00589df adds that
table to the top's change configuration; frozen figures are not part of
the record, so the record of run 012 stands. This run started from it.

Items
=====

The verdict of each item as ``scripts/signoff_all.sh`` wrote it, with its
wall time in seconds:

===============================  ==========  =======  ==============================================
Item                             Verdict     Wall s   Deciding line (shortened)
===============================  ==========  =======  ==============================================
layout-partitions                PASS        68       bank of both revisions and scheduler to GDS
layout-change1                   PASS        78       patched copy, change 1's bank stages and views
layout-tops                      PASS        216      both tops to GDS; final top streamed with change 1
run-ccsc_bank-base               PASS        840      SIGNOFF PASS, 28 passed
run-ccsc_bank-change1            PASS        921      SIGNOFF PASS, 29 passed (frozen included)
run-ccsc_sched                   PASS        621      SIGNOFF PASS, 28 passed
run-ccsc_top-base                PASS        2,302    SIGNOFF PASS, 29 passed
run-ccsc_top-change1             PASS        2,459    SIGNOFF PASS, 30 passed (frozen included)
scan-flush-base                  PASS        561      14 chains, shift 3,592 cycles, balance met
scan-flush-final                 PASS        510      14 chains, shift 3,820 cycles, balance met
flat-timing-base                 PASS        416      setup +43.6 ps (slow), hold +8.7 ps (fast)
flat-timing-final                PASS        418      setup +37.2 ps (slow), hold +8.3 ps (fast)
ir-sum-base                      PASS        25       worst sum 2.48% (u_bank1, VSS)
ir-sum-final                     PASS        20       worst sum 2.51% (u_bank1, VSS)
clock-insertion-base             PASS        187      every register clocked
clock-insertion-final            PASS        173      every register clocked
floorplan (5 level-revisions)    PASS        4-20     every measured item meets its target
slvt (5 level-revisions)         PASS        1-11     1.42% to 6.50% SLVT, at most 32%
reset-xcheck-base, -final        PASS        1        every control output known after release
change1-lef                      PASS        0        changed bank's LEF is release 1.0's, byte for byte
change1-edge                     PASS        7        no wire within 2 um of the edge changed
change1-masks                    FAIL        8        6,165 more segments on frozen layers (aim; pending)
change1-clock-arrival            FAIL        36       slow: 148 pins over 1 ps, at most 1.346 ps (pending)
change1-gds-cell                 PASS        141      bank cell of the final top equals change 1's GDS
change1-top-def                  PASS        0        final top's DEF is release 1.0's, byte for byte
change1-release-parasitics       PASS        144      sign-off's extraction of release 1.0's final bank
fault-floorplan                  PASS        26       every fault caught, the passing case passes
fault-scan                       PASS        111      cut link and enable tied low caught
fault-reset                      PASS        2        removed reset caught
fault-flat-timing                PASS        198      one net x40: setup -299.0 ps caught
fault-ir-sum, case-ir-sum-pass   PASS        0        failing case fails, passing case passes
fault-slvt                       PASS        0        66.67% SLVT fails
fault-eq-gate (5)                PASS        18-30    one changed gate: not equivalent
fault-eq-state (5)               PASS        25-257   one changed next state: not equivalent
fault-scan-balance-base          PASS        651      joined chains fail the balance check
fault-eq-assign                  PASS        0        netlist copy refuses an assignment
fault-clock-insertion            PASS        84       one clock pin left open: named alone
fault-change1-wires              PASS        26       a moved edge wire and an M5 wire caught
fault-change1-gds-cell           PASS        176      merged bank cell against the base bank fails
fault-change1-clock-arrival      PASS        38       one leaf's load raised: its 24 pins named alone
change1-bench-fault              PASS        3        patched bench fails on release 1.0's RTT logic
change1-frozen-list              PASS        1        the committed removed-cell list is the stage's
===============================  ==========  =======  ==============================================

The summary counts 60 items: 58 PASS, 2 FAIL, none that could not run. Its
total is 8,372 s (2 h 19 min), and ``make signoff`` exited 2, as it must
while an item fails. The two failures are the change's open targets, each
in ``signoff/pending`` with its figure and attempts; their figures equal
run 012's. The build folder then held 26 GB.

The changed bank's run started as the base bank's ended (20:42:11), since
the change's layout item (78 s) now runs beside the base bank's run. The
whole-run slot still stood idle once: when the changed bank's run ended at
20:57:32, make gave both slots to own checks, and the scheduler's run
started only at 21:09:55, 12 minutes later. make picks ready items in no
fixed order; the whole runs would need a chain of their own to keep their
slot busy.

Whole sign-off runs
===================

Every whole run ended in SIGNOFF PASS with the release bars (``release``
true in each ``report.json``). Their check lines and figures are in
``excerpts/013-signoff-*.txt``. The record check passed in each run: 19
figures compared in each (18 for the scheduler), each within 2% of the
record. The lock check of each run is N/A, since the clean clone holds no
copy of the locked files; ``signoff lock`` in the working checkout at
00589df compared the three locked files and passed (LOCK PASS).

==================  ===========  ===========  ==========  ===========  ==============  ============
Configuration       Setup (ns)   Hold (ns)    IR drop     Cells        Cell area um2   Verdict
==================  ===========  ===========  ==========  ===========  ==============  ============
ccsc_bank-base      +0.0144      +0.0019      1.62%       19,276       4,088           SIGNOFF PASS
ccsc_bank-change1   +0.0174      +0.0035      1.62%       20,627       4,380           SIGNOFF PASS
ccsc_sched          +0.0388      +0.0067      1.12%       15,310       2,522           SIGNOFF PASS
ccsc_top-base       +0.0436      +0.0087      0.94%       110,671      5,190           SIGNOFF PASS
ccsc_top-change1    +0.1092      +0.0083      0.97%       116,075      5,070           SIGNOFF PASS
==================  ===========  ===========  ==========  ===========  ==============  ============

Cells are the synthesized count of a partition and sign-off's count over
all levels for a top (``all_levels_cells``; release 1.0's final top
115,847: the difference, 228, is four banks of 57 more synthesized cells,
20,627 against 20,570). The base revision's figures equal run
011's, and the change's equal run 012's, to the last recorded digit: the
layouts are the same, built again from the same files at a pinned thread
count.

The changed bank's frozen check compared it with release 1.0's final bank
as rebuilt in this run: 658 cells added, 494 removed (each listed in
``signoff/ccsc_bank-change1.frozen.toml``), none resized or moved, and
1,534 nets rerouted. The final top's frozen check compared its ports,
netlist and clock tree with release 1.0's routed top netlist: 0 changes in
each; its placement, base layers, pins, outline and metal layers are the
tool row of ``signoff/pending``, for which ``change1-top-def`` stands in.

Own checks of the final revision
================================

Flat timing of the final revision across the hierarchy: setup +37.2 ps at
the slow corner and hold +8.3 ps at the fast one, no endpoint failing, no
register clock pin without a clock, every driver with parasitics
(``excerpts/013-flat-timing-final.txt``). The worst setup path now lies in
the banks: from ``u_rtt.stage_min_45[1]`` (the second stage of change 1's
minimum) to ``u_disp.out_data[24]`` (the dispatch head), 37.2 ps, against
120.7 ps for the worst path inside a bank and 109.2 ps for the final top
in run 011. The bank's own sign-off setup slack (+17.4 ps) is set by an
input port path in both releases. The base revision's flat timing is run
011's, line for line (``excerpts/013-flat-timing-base.txt``).

Summed static drop of the final revision: worst 2.51% at u_bank1 VSS (top
6.80 mV, bank 10.75 mV), as in run 011; every rail within 3%.

Clock insertion of the final revision: every register clocked; at the slow
corner the banks' registers see 385.7 to 431.0 ps and the whole block 385.7
to 434.1 ps (skew 48.5 ps), at the fast corner 223.6 to 257.7 ps (34.1 ps).
The changed bank's clock arrival against release 1.0's (``change1-clock-
arrival``): within 0.69 ps at all 7,154 clock pins at the fast corner; at
the slow corner 148 pins moved by more than 1 ps, at most 1.346 ps at
``u_disp.g_entry[0].data_q[194]``, as in run 012.

Scan flush of the final revision: 14 chains, 0 bits wrong, shift 3,820
cycles, the longest partition chain 3,564 flops.

M5 and M6 of the changed bank against release 1.0's (an aim): M5 3,214
segments and vias added and 1,500 removed, M6 1,023 and 448, V4 1,065 and
534, V5 588 and 229, as in run 012.

Hand-off
========

``make handoff`` then wrote both revisions' views in 81 s: 63 files a
revision, the final's from the change's files (the changed bank's GDS,
netlist, SPEF, abstract and timing views, the final top's GDS streamed with
it, and the final top's timing models written on the changed bank's
views). The comparison of the two revisions passed: the top's die
(343.872 x 245.700 um) and 1,290 pins, and the bank's die (116.208 x
91.800 um) and 1,010 pins in its DEF and LEF, the same in both.
