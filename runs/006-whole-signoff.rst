.. ============================================================================
.. 006-whole-signoff.rst
.. Whole sign-off runs of every level and revision; RTL freeze
.. ============================================================================

=====================================================
Run 006: whole sign-off runs and the RTL freeze
=====================================================

Every layout of this run was made by ``make BUILD=build/final-pass`` from
committed files: the partitions of both revisions through ECO, GDS and
their hand-off views, then each revision's top on that hand-off. The base
partitions are those of run 005 (the same DEF and netlists). The final
bank was laid out again from synthesis and gave the same DEF as run 003's
final bank. The scheduler is the same in both revisions, so it is laid
out once and both tops read it (c4a6029).

Partitions
==========

Each partition had a whole run with ``--record``, which wrote its figures
to ``runs/signoff.csv``; the table names the commit that recorded them.
The RTL and the bench of all three runs are those of 5858407. Each run passed all 27 checks that apply, both
modes included. The checks that are not applicable are frozen, antenna,
rebuilt, levels, goals and faults; record is not compared in a recording
run.

==============  ==========  ========  ========  ========  =======  ========  ===========  =========
Level           Recorded    Setup ns  Hold ns   Cells     IR drop  Coverage  Mutants      Verdict
==============  ==========  ========  ========  ========  =======  ========  ===========  =========
bank (base)     f0485fd     +0.014    +0.002    19,276    1.62%    100/100   28/30 19/20  PASS
bank (final)    5165715     +0.017    +0.004    20,570    1.62%    100/98.6  28/30 19/20  PASS
scheduler       ce02b09     +0.028    +0.004    15,368    1.12%    100/98.1  30/30 19/20  PASS
==============  ==========  ========  ========  ========  =======  ========  ===========  =========

Cells are sign-off's synthesized count (``synth_cells``); coverage is lines
and branches in percent; mutants are all drawn and control mutants caught.
The last lines of the three runs::

    SIGNOFF PASS ccsc_bank-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ccsc_bank-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ccsc_sched: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Scan flush
==========

``scripts/scan_flush.py`` shifted a random pattern through all twelve
chains of each revision's routed top with the routed partitions inside
(``7_eco.v`` of each level): 7,530 cycles, no bit wrong, in both
revisions. Its first run on the routed netlists failed every chain that
passes an inverter pair: the trace counted two inversions as parity 2
rather than 0, and so expected those chains inverted. That was a fault of
the check (fixed in c790e6f and the commit after it), not of the chains.

Top on the hand-off
===================

Two changes to the top's flow came from these runs:

* **Port buffers** (1cb0452). Sign-off's electrical check of the final top
  failed ``port_buffers``: rst_n met its two synchronisers with no buffer,
  because the repairs after the tree took the port's buffer out. The top's
  clock file now puts a buffer back at every port that meets other cells
  after the tree (five ``ret_data`` bits in the final revision) and holds
  every buffer at a port from there on. The final top's electrical check
  then passed, 13 of 13.
* **Pin entries** (9993e69). The abstracts now leave out obstructions that
  only repeat a pin, and cut the bloat (no partition metal at all) out of
  a 0.072 um zone behind each M5 edge pin; the top's ECO stage finds by
  query the nets that enter a partition pin from above or from within,
  reroutes them under keep-outs that lie only where no other metal is, and
  removes the keep-outs after the route. Sign-off's routing markers at the
  top fell from 15 to 2 in each revision. The tries that led there, on the
  base top of run 005 (markers of the router's own check):

  ==============================================================  =========
  Try                                                             Markers
  ==============================================================  =========
  Run 005 as it stood                                             20
  Marker nets rerouted as they were                               18
  All 289 nets that enter a pin from within, rerouted             20
  The same with 838 keep-outs                                     24
  Bank nets with vias in pins only on M2 to M4                    20
  Keep-outs over the pins of nine marker nets                     18
  Trimmed abstracts and the ECO step                              8
  Trimmed abstracts, ECO step, keep-outs cut short before metal   8
  ==============================================================  =========

  Two markers stand in each revision: Short/M6 where the router enters an
  M5 pin of a mirrored bank from M7 through a via stack, whose M6 pad
  overlaps the bank's own M6 wire 64 nm inside its edge (base: u_bank2 and
  u_bank3 ``in_flow[0]``; final: ``in_flow[22]``). They are listed in
  ``signoff/pending``.

Stage figures of the two tops (setup at the slow corner, hold the worst of
slow and fast, standard-cell area without the partitions):

========  =====  ========  ========  ========  ===============  ======  ==========
Revision  Stage  WNS ns    TNS ns    Hold ns   Overflow         DRC     Area um2
========  =====  ========  ========  ========  ===============  ======  ==========
base      place  -0.049    -1.364    +0.018    \-               \-      4,990
base      cts    -0.035    -0.068    +0.007    \-               \-      4,863
base      grt    +0.019    0.000     +0.009    246 tracks       \-      5,329
base      final  +0.052    0.000     +0.002    \-               \-      5,329
base      eco    +0.052    0.000     +0.009    \-               8       5,332
final     place  -0.208    -0.208    +0.018    \-               \-      4,944
final     cts    +0.011    0.000     +0.005    \-               \-      4,897
final     grt    +0.096    0.000     +0.008    691 tracks       \-      5,166
final     final  +0.114    0.000     +0.005    \-               \-      5,166
final     eco    +0.114    0.000     +0.008    \-               8       5,171
========  =====  ========  ========  ========  ===============  ======  ==========

The DRC column is the router's own check of the finished layout; sign-off
finds 2 of those in each revision. The global route leaves overflow on a
few hundred gcell edges of the band; the detailed route closes them.

GDS of the top
==============

The first whole run of the base top failed ``lvs`` on ``gds/cells``: the
mirrored banks u_bank2 and u_bank3 stood 91.8 um low in the GDS. KLayout
takes a relative LEF path from the DEF's folder, did not find the
partitions' abstracts there, warned, and placed the banks as empty cells
without an outline, so the mirror went about the wrong line. The stream
now gets absolute LEF paths (8a517b1); the banks then stood at their
places in the GDS of both revisions, and the run was made again.

Top, whole runs
===============

Base
----

The whole run of the base top (``signoff run signoff/ccsc_top.toml -D
build=build/final-pass -j 4 --record``, started at 8a517b1) had reported
these checks when this record was written; drc (72 of its 175 windows
done), mutants, levels and record were still running::

    PASS  lock, size, structure, design, crossings, placement, equiv, rtl,
          coverage, parasitics, electrical, slack, corners, grid, bench,
          power, macros, exceptions, constrained, clocks, sdc, ir, gatesim
    FAIL  lvs          6 of 7 items passed, 1952 s
            fail shorts: 2 shorts: _10664_ to net8163, _11669_ to net655
    OPEN  routing      5 of 6 items passed, 4314 s
            fail rules/Short/M6: 2 ... _10664_ and inst:u_bank3 at 262.748 92.802 um,
            _11669_ and inst:u_bank2 at 142.231 92.802 um [open: ...]

The two shorts are the two routing markers: the M6 pad of the via stack
into each M5 pin overlaps the bank's own M6 wire, which runs 64 nm inside
the bank's edge, by 4 nm. They are real faults and stand in
``signoff/pending`` (the lvs rows were added after this run had started,
so it reports lvs as FAIL rather than OPEN). The timing reports of the run
give setup +0.072 ns at the slow corner and hold +0.009 ns at the fast
corner in the functional mode.

Final
-----

The final top was judged by groups, each with its own ``--out``:
``--only routing,timing`` on the layout before the port-buffer change
(electrical failed ``port_buffers`` at rst_n, which led to 1cb0452; the
run on the layout after it passed electrical 13 of 13, slack 36 of 36,
corners and parasitics), ``--only routing`` on the layout of 9993e69 (2
Short/M6 markers at u_bank2 and u_bank3 ``in_flow[22]``) and ``--only
lvs,drc`` on the same layout (lvs: the 2 shorts at those pins; drc was
stopped unfinished to leave the machine to the base top's whole run). A
whole run of the final top has not been made.

Flat timing and summed drop
===========================

``scripts/flat_timing.tcl`` timed the base top flat, with each level's
final netlist and parasitics from the whole sign-off runs above: setup
+75.8 ps at the slow corner and hold +7.1 ps at the fast corner; the worst
crossing paths run from a bank's miss request registers into the AXI4
manager's AR entries (``runs/excerpts/006-flat-timing-base.txt``).
The final revision, timed the same way with the top's parasitics from an
``--only parasitics`` run, gives setup +77.5 ps and hold +5.1 ps
(``runs/excerpts/006-flat-timing-final.txt``).

The top's static drop in the base top's whole run, with each partition
drawing the power of its own run, is 0.45% on VDD and 0.94% on VSS, within
the top's 1% share. Its worst point plus the bank's own worst drop (1.62%)
gives at most 2.56%, under the 3% limit; this is a bound from the two
worst figures, not the summed map. ``scripts/ir_sum.py`` reads the top
run's report, which is written when the run ends, and has not been run on
it.
