.. ============================================================================
.. release.rst
.. Releases of the enid-ccsc block: what is handed over for each revision,
.. how it is rebuilt, the sign-off verdicts and the known weaknesses
.. ============================================================================

=====================
Release 1.1
=====================

Release 1.1 hands over release 1.0's base revision unchanged and the final
revision with change 1: a zero RTT sample marks an empty history slot, so
the RTT field's minimum skips empty slots and its gradient needs all eight
(interface, Dispatch Content). Nothing else changes: the base revision, the
record layout, the hit latency, the dispatch rate, every port, pin and
outline.

Change 1 is a late change on the released database. The RTL, bench and
reference model change is ``eco/change1.patch``, which make applies to a
copy, so that the release 1.0 files stay as they are and a checkout of
commit 1646457 still rebuilds release 1.0 (``eco/README.rst``). The change
is laid into release 1.0's routed final bank by scripted stages
(``flow/change1/``): the changed registers' logic is carried into the
database, every start cell stays in place, and only the changed nets are
routed, with every other wire held. The final top is not laid out again;
its GDS is streamed again with the changed banks.

What changed for the final revision
===================================

The final bank's abstract, outline, pins and clock tree are release 1.0's.
224 registers take new logic (the RTT unit's four first-stage minima and
bits 31:0 of the dispatch head and its four FIFO entries), 658 cells were
added to each bank and 494 removed, no start cell moved or changed size,
and 1,534 nets were routed again, none of them with wire within 2 um of
the bank's edge changed (run 012, ``runs/012-change1.rst``). The hand-off
of the final revision takes the changed bank's files and views, and the
final top's GDS holds them; the final top's timing models are written on
the changed bank's timing views.

Open targets of the change
==========================

Two targets of the change are not met and stand in ``signoff/pending``
with their figures and attempts, and one sign-off table is replaced by the
project's own check:

* Clock arrival at the bank's registers within 1 ps of release 1.0: met at
  the fast corner (at most 0.69 ps), missed at the slow corner, where 148
  of 7,154 clock pins move by 1.0 to 1.35 ps. The clock wires are held; the
  shift is the coupling of new wires beside the tree and of removed wires.
* Unchanged M5 and M6 wiring (an aim): missed. The replaced logic's nets
  took their M5 and M6 wires with them, and the router added wire there for
  nets that gained a pin.
* The final top's ``[frozen]`` table judges ports, netlist and clock tree
  against release 1.0's routed top netlist. For placement, base layers,
  pins, outline and the metal layers sign-off refuses a start that is the
  layout itself (the top's DEF written for the change is release 1.0's
  byte for byte) and cannot open the start database; ``make signoff``
  compares the two DEFs instead.

Sign-off verdicts of release 1.1
================================

Release 1.1 was signed off by ``make signoff SIGNOFF_RUN_MODE=--release``
from a fresh clone of commit 00589df with an empty ``HOME`` (run 013,
``runs/013-release.rst``, with excerpts of each run's check lines in
``runs/excerpts/013-*``). The run rebuilt release 1.0 from the RTL, applied
change 1, laid it into the final bank and signed off the five
configurations that release 1.1 ships. Every whole run ended in SIGNOFF
PASS with the release bars, and its record check found its main figures
within 2% of the committed record (run 010's for release 1.0's
configurations, run 012's for the change's two).

=====================  ========  =============  ======  ================  ===============
Configuration          Revision  Verdict        Checks  Setup, slow (ns)  Hold, fast (ns)
=====================  ========  =============  ======  ================  ===============
``ccsc_bank``          base      SIGNOFF PASS   28      +0.0144           +0.0019
``ccsc_bank-change1``  final     SIGNOFF PASS   29      +0.0174           +0.0035
``ccsc_sched``         both      SIGNOFF PASS   28      +0.0388           +0.0067
``ccsc_top``           base      SIGNOFF PASS   29      +0.0436           +0.0087
``ccsc_top-change1``   final     SIGNOFF PASS   30      +0.1092           +0.0083
=====================  ========  =============  ======  ================  ===============

The changed bank's and the final top's runs include the frozen check
against release 1.0: the bank with 658 cells added, 494 removed, none
resized or moved and 1,534 nets rerouted; the top with its ports, netlist
and clock tree unchanged against release 1.0's routed top netlist. The base
revision's figures equal release 1.0's.

Of the 60 items of ``make signoff`` 58 passed, in 2 h 19 min. The own
checks of the final revision ran on the shipped, changed files: flat
timing across the hierarchy (setup +37.2 ps at the slow corner, hold
+8.3 ps at the fast corner; release 1.0 +109.2 and +8.3 ps), the summed
static drop (worst 2.51%), clock insertion (every register clocked), the
scan flush of all 14 chains (shift 3,820 cycles), the floorplan targets,
the SLVT share (bank 6.50%, top 2.06%) and the reset check. Change 1's own
checks passed but two: ``change1-clock-arrival`` and ``change1-masks``,
the open targets above. Every fault test passed.

Hand-off views of release 1.1
=============================

``make handoff`` ran in the same checkout after run 013 in 81 s: 63 files
for each revision, made as for release 1.0 (below). The final revision's
bank files (GDS, routed netlists, SPEF, abstract, timing views) are change
1's, its top GDS is release 1.0's final top streamed with the changed
banks, and its top timing models are written on the changed bank's timing
views; its other top views are release 1.0's. The outline and pin
comparison found the two revisions the same (top 1,290 pins, bank 1,010
pins and its abstract), and its fault test, run by hand on these views,
failed naming the moved pin.

Known weaknesses of release 1.1
===============================

Release 1.0's weaknesses (below) hold for release 1.1, and the README lists
each. Change 1 adds these:

* The clock arrival at 148 of the changed bank's 7,154 clock pins moves by
  1.0 to 1.35 ps at the slow corner, against the change's 1 ps target; the
  fast corner is within 0.69 ps.
* The bank's M5 and M6 wiring and vias differ from release 1.0's, so the
  change is not confined to the lower masks (an aim).
* Sign-off judges the final top's ports, netlist and clock tree against
  release 1.0's, but not its placement, base layers, pins, outline and
  metal layers: it refuses a start that is the layout itself and cannot
  read the start database. ``make signoff`` compares the two DEFs byte for
  byte instead, and the top's GDS without its banks was compared with
  release 1.0's once by hand.
* The final revision's flat setup slack fell from +109.2 to +37.2 ps: the
  worst path is now change 1's second-stage minimum into a bank's dispatch
  head.
* Sign-off's DRC samples windows of the die, so the changed cells may lie
  outside the windows that it drew.
* The patch copies shared logic rather than reusing the database's, so it
  adds more cells than a minimal patch would.
* ``make signoff`` gives the whole runs no slot of their own, and in run
  013 the scheduler's run waited 12 minutes behind own checks.

Corrections to release 1.1's documents and checks
=================================================

The design, constraints and layouts of release 1.1 are unchanged. Eight
statements of the interface, the specification and the integration notes
now say what the design does. Two of them change what the chip must give
the block or may rely on:

* ``rst_n`` must stay low for at least six cycles of ``aclk`` (10 ns), not
  two (3.4 ns) (interface, Reset, Timing). After a shorter reset a request
  that waited at the AXI4 port when ``rst_n`` fell can still be valid when
  it rises, so an interconnect reset with ``rst_n`` takes it, and its data
  later fills a new miss with the same ID; after a short power-up reset the
  AXI4 control outputs are unknown for the first ``clk`` cycles.
* The AXI4 request valids stay low for at least 10 ns after ``rst_n``
  rises (interface, AXI4 Manager Port, Reset).

The others give the timing that a source or an engine sees: ``evt_ready``
after a drain-starting write, a return sent in the last cycle of reset,
the issue-to-dispatch distance of the final revision (7 edges), an event
matched in the cycle of an immediate issue, ``ret_credit`` pulses for slots
freed during the first four, a second return at the edge at which its
engine takes a dispatch, and the traffic that a counter read may leave
out.

The four-state reset check and the top bench's reset test now apply exactly
the minimum low time, the check at four phases of the fall of ``rst_n`` and
the test with an AR, an AW and a W valid waiting at the port; both fail with
``rst_n`` low for 3.4 ns. Run 014 (``runs/014-reset-checks.rst``) signed off
the five shipped configurations again with them: SIGNOFF PASS in each with
the release bars, every recorded figure as in run 013, and 59 of the 61
items of ``make signoff`` passed, the two failures the change's open
targets. The scheduler's mutants were 29 of 30 and 18 of 20 there (run
013: 30 and 19): run 013's bench caught two round-robin mutants and one
restart mutant only through its reset of 5.6 ns, below the minimum. Two bench
parts added after run 014, the restart at the pending table's last entry and
a bound on the wait of a ready entry under the round robin, catch all three
(30 of 30 and 20 of 20, sign-off's mutants of the scheduler run alone at
bbdae72).

The top bench's configuration test now checks the alternation of the rate
output (interface, Rate Output) with a part of its own: eight returns, 7
cycles apart, meet a stream of 120 configuration reads sent back to back,
and each rate update may wait behind at most one configuration response.
Before it, a rate unit in which a waiting configuration response always
went ahead of a waiting rate update passed every test; the configuration
test now fails on it, with two of the eight rate updates waiting behind two
responses. ``make rate-output-fault`` shows that failure on an edited copy
of the RTL, as an item of ``make signoff`` and a step of CI. The converse
bound of the same section, a response waiting behind at most one rate
update, has no bench part of its own: a rate unit in which rate updates
always go first passed the top bench's tests. Run 016
(``runs/016-rate-output.rst``, ``make signoff`` with the release bars at
2517e69) signed off the five shipped configurations again with the new
part: SIGNOFF PASS in each, every figure as in run 015.

=====================
Release 1.0
=====================

Release 1.0 is the design and flow of commit 1646457, with the records of
its sign-off in the commits after it. At that commit ``make signoff`` ran once
from a fresh clone with ``build/`` a link to an empty folder and an empty
``HOME`` (run 011, ``runs/011-release.rst``), in release mode:

.. code-block:: sh

   make signoff SIGNOFF_RUN_MODE=--release

Every whole sign-off run applied the release bars, under which an open item
fails, and its record check compared the run's main figures with the
committed record (``runs/signoff.csv``, written by run 010 at 67a01f9):
each must lie within 2% of the recorded value, a slack within 2% of the
period. Two changes to the top alone landed after run 010 (the hold margin
at its clk inputs in the layout flow, and its supply pins cut back to the
die's edge) and moved the tops' figures; the record check judged whether
they stayed within those bounds. A first start at the same commit, which
asked sign-off to write the tops' figures to the record in the release runs
themselves, was refused by sign-off (a release compares with the record,
which is written in a run of its own); ``runs/011-release.rst`` gives both.
The commits after 1646457 change only ``runs/``, ``README.md``,
``doc/`` and a comment in ``signoff/signoff.mk``.

Both revisions are released from the one tree: ``base``, and ``final``, the
delay-based variant whose banks compute the minimum and a smoothed gradient
of each record's RTT samples. Their outline and pins are the same.

Sign-off verdicts
=================

Every whole run ended in SIGNOFF PASS with the release bars, and every
item of ``make signoff`` passed (47 of 47, 2 h 40 min). The figures are run
011's (``runs/011-release.rst``, with excerpts of each run's check lines in
``runs/excerpts/011-*``).

===============  ========  =============  ======  ================  ===============
Level            Revision  Verdict        Checks  Setup, slow (ns)  Hold, fast (ns)
===============  ========  =============  ======  ================  ===============
``ccsc_bank``    base      SIGNOFF PASS   28      +0.0144           +0.0019
``ccsc_bank``    final     SIGNOFF PASS   28      +0.0174           +0.0040
``ccsc_sched``   both      SIGNOFF PASS   28      +0.0388           +0.0067
``ccsc_top``     base      SIGNOFF PASS   29      +0.0436           +0.0087
``ccsc_top``     final     SIGNOFF PASS   29      +0.1092           +0.0083
===============  ========  =============  ======  ================  ===============

Checks counts the checks passed. Setup and hold are the worst slacks at
those corners, over both modes. Each run's record check found its main figures within 2% of
the committed record. The checks with nothing to judge were N/A in each
run: lock (the clean clone holds no copy of the locked files; ``signoff
lock`` in the working checkout passed), frozen, antenna (the kit has no
antenna rules), rebuilt, faults, and at the partitions levels. The
scheduler is laid out once and held by both tops.

The project's own checks of each revision passed in the same run: flat
timing across the hierarchy (base setup +43.6 ps, hold +8.7 ps; final
+109.2 and +8.3 ps), the summed static drop (worst 2.48% and 2.51%,
against 3%), clock insertion (every register clocked), the scan flush of all
14 chains with the balance check, the floorplan targets, the SLVT share and
the reset check, each beside its fault test.

Hand-off views
==============

The views of each revision are made from the ECO-stage databases of that
run and its sign-off run folders, in the same checkout, with

.. code-block:: sh

   make handoff          # both revisions, then the outline and pin comparison
   make handoff-base     # build/handoff/base/
   make handoff-final    # build/handoff/final/

``make handoff`` needs every level's sign-off verdict to be PASS, and stops
when a layout or constraint file differs from the one that the sign-off run
read. It writes, for each revision, into ``build/handoff/<rev>/``:

=====================================  =========================================
Files                                  Contents
=====================================  =========================================
``gds/ccsc_top.gds``                   The top with the partitions and the
                                       macros merged in
``gds/ccsc_bank.gds``,                 Each partition's own GDS
``gds/ccsc_sched.gds``
``lef/ccsc_top.lef``                   Abstract of the top, with obstructions on
                                       M1 to M4 over the monitor keep-out
``lef/ccsc_bank.lef``,                 The partitions' abstracts
``lef/ccsc_sched.lef``
``lib/<level>_<corner>.lib``           Timing models at the slow, typical and
                                       fast corners, of the top and of each
                                       partition
``netlist/<level>.v``,                 Routed netlist of each level, without
``netlist/<level>.phys.v``             and with the physical-only cells
``spef/<level>.spef``                  Parasitics of each level (one extracted
                                       set; see the weaknesses)
``sdc/<level>.func.sdc``,              Constraints of the functional and the
``sdc/<level>.shift.sdc``              scan shift mode, as the routed design is
                                       timed
``pins/<level>.pins.def``              Outline and pins: die area and every pin
                                       with its layer, shape, place and
                                       direction
``signoff/<level>/``                   The sign-off run's ``report.json``, its
                                       worst setup and hold paths at the slow
                                       and fast corners in each mode, and the
                                       checksums of the files it read
``MANIFEST.tsv``                       Every file with its size and sha256
=====================================  =========================================

``make handoff`` ran in the same clean checkout after run 011, with an
empty ``HOME``, in 74 s for both revisions: 63 files for each, every
level's verdict PASS and the files that each run read the same as those
handed over, and the outline and pin comparison the same in both revisions
(top 1,290 pins, bank 1,010 pins and its abstract). The comparison's fault
test, ``tests/faults/pin_file_fault.py``, moved ``evt_valid`` by 2.16 um in
a copy of the final's pin file, and the comparison failed naming it.

``doc/integration.rst`` tells the chip team how to place, power, clock,
reset and scan the block; ``flow/README.rst`` (Hand-off) says how each view
is written.

What was signed off, run outside sign-off, and not run
======================================================

Signed off by ``signoff run`` with SIGNOFF PASS, at every level of both
revisions: the design description against the sources; the bench against
the reference model on the RTL, with its throughput, latency, coverage and
mutants; the same bench on the synthesized and the routed netlist without
delays; the synthesized size; equivalence of the
routed netlist with the synthesized one and with the RTL; structure and
clock domain crossings; placement, macros and power grid; routing; power
and static drop from the level's own supply pins; DRC; the layout traced
against the netlist; timing at every corner and mode with its parasitics;
clocks, electrical rules, constraints and exceptions; the partitions'
sign-off at the top; and the goals of the locked limits.

Sign-off's own notes say what each of these left out; the ones that bear
on the hand-off are these:

* DRC ran the kit's deck on a drawn sample of the die's windows (36 of 120
  at the bank, 175 of 875 at the top; ``--seed`` draws others), and does
  not judge markers in the rules that the kit's stock blocks break too.
* The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The SRAM macros are taken as
  their LEF pins; at the top, the partitions are traced to their pins and
  checked inside by their own runs.
* The kit has no antenna rules, so antennas were not checked.
* Power comes from activity without cell delays (no glitch power), and the
  macros' power from their Liberty files and the configured macro power, so
  power and static drop are estimates. The drop is static, from the level's
  own supply pins held ideal.
* Paths through the SRAM macros are timed with their typical-only views,
  derated; one set of RC rules serves the slow and the fast corner; the top
  is timed with the partitions' timing views, not flat.
* Equivalence holds ``scan_en`` at 0 and does not compare the scan outputs;
  the crossings check does not search the shift mode.

Run outside sign-off, by ``make signoff`` as the project's own checks,
each with a fault test seen to fail in the same run: the scan flush and
chain balance on the routed netlists, the flat timing of the whole block
across the hierarchy, the summed static drop from the top's supply pins to
each partition's cells, the clock insertion delay and skew to every
register, the floorplan targets on the routed layouts, the SLVT share of
each routed netlist, and the four-state reset check. ``make handoff``
compares the two revisions' outlines and pins, and its fault test moves
one pin.

Not run: a device-level LVS, a dynamic voltage drop analysis, a
gate-level simulation with back-annotated delays, test pattern generation,
and any test on silicon.

Known weaknesses
================

Each is also listed in the README.

* Global route of the final top leaves 16 gcell edges over the
  adjusted capacity, and the base top 1, each by one track into
  the share that global route keeps back; detailed routing ends with no
  violation in both (run 011). Three attempts at the band's congestion are
  recorded in ``runs/008-closure.rst``.
* The top has 18,333 cells of its own at synthesis, 53% above its estimate
  of 12,000 (``runs/001-top-size.rst``).
* Why the equivalence rule once passed a discarded bank layout is not
  found (``tools/README.rst``); the rule catches the same class of fault
  now, and sign-off's own equivalence check is the one that signs off.
* The scan balance fault (two top chains joined) is also caught by the
  chain trace itself, so it does not show the balance check alone.
* The hand-off holds one SPEF per level (the kit's extraction rules have
  one model); the top's timing models leave out -to and -through
  exceptions and are written in the layout flow's mode; a GDS streamed
  again differs from the signed-off one in its date stamp
  (``flow/README.rst``, Hand-off).
* The M1 and M2 rails of the edge rows lie on the die's edge, half their
  width (9 nm) outside it, and the M5 straps' via landings at the south and
  north edges reach 23 nm past it, as the grid generator draws them; the
  supply pins and the M7 wires end at the edge.
* A comment in ``rtl/ccsc_reset_ctrl.v`` says that the clock side waits
  for four cycles of the ``aclk`` side in reset; the logic counts three, as
  the specification says. The RTL is frozen, so the comment stands.
* In a clean clone the lock comparison of each run is N/A, as there is no
  copy of the locked files beside it; ``signoff lock`` in the working
  checkout at 1646457 passed (LOCK PASS, three locked files).
* The layout flow's figures of the development layouts tried after run 010
  (``runs/010-make-signoff.rst``) were not repeated by the clean build:
  from the clock tree on, the tops' layouts differ from them.
