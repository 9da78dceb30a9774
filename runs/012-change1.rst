.. ============================================================================
.. 012-change1.rst
.. Run 012: change 1 laid into release 1.0's final bank
.. ============================================================================

=================================================
Run 012: Change 1 on Release 1.0's Final Bank
=================================================

Change 1 makes a zero RTT sample an empty history slot in the final
revision (interface, Dispatch Content). Release 1.0 was first rebuilt from
its own scripts on a new machine (``make layout-all``); the scheduler's
whole sign-off run on that build gave the figures of run 011 again (setup
+38.8 ps, hold +6.7 ps, 29 checks), and the patch stage, the routing
stages and the two sign-off configurations of the change were then written
and run on it. The change's whole sign-off runs, which recorded their
figures in ``runs/signoff.csv`` for a release run to compare with, ran at
d365f61 (bank) and d749b40 (top).

Patch
=====

Equivalence of release 1.0's synthesized bank with the patched one named
224 registers whose next state differs: the four first-stage minima of the
RTT unit (16 bits each) and bits 31:0 of the dispatch head and of its four
FIFO entries. A structural trace of the patched RTL reaches the same 224
and the 36 half-sum bits, whose logic did not change. The patch stage
copied those registers' fan-in cones (651 cells) into release 1.0's ECO
database, swept 494 gates that nothing loaded any more, kept 120 old D nets
with the new driver, and placed 86 of those drivers on the old driver's
site, so that those nets kept their wires whole. Every other new cell was
placed with one free site on either side and every start cell locked.

Routing
=======

The first route of the 1,110 changed nets, with every other net held as
special wire, left 23 markers after three rounds, M2 end-of-line spacing
between the pins of new cells placed flush against their neighbours. With
the free site beside each new cell and the nets of each marker and their
neighbours routed again, the route closed. The table below gives the
attempts that followed, each judged on sign-off's extraction of the
changed bank against release 1.0's with the clock arrival comparison of
``scripts/clock_insertion.tcl``.

=====================================================  ===============  =========================
Attempt                                                Clock, SS        Wire within 2 um of edge
=====================================================  ===============  =========================
Held wires, clock nets too; sound wires kept; M2-M4    4.37 ps later    unchanged
M4 kept for the macros' pins (5% of its tracks)        3.79 ps later    unchanged
A track beside clock wires on M4 and up kept free      1.35 ps later    changed (0.42 um)
Two tracks kept free                                   1.47 ps earlier  not judged
Keep-outs also beside long M2 and M3 clock wires       route open       not judged
One track, keep-outs clear of the 2.5 um edge band     1.35 ps later    unchanged
=====================================================  ===============  =========================

Before these, the changed nets' wires were removed and the nets routed
anew: the first net of a head register near the south edge then changed
within 0.42 um of it, so nets that gained or lost a pin keep their sound
wires and the router adds the new connections.

The keep-outs crossed the wires of changed nets near the edge, and the
router moved those wires clear of them, so the last row keeps them out of
the edge band. With two tracks free the tree came out lighter than release
1.0's, since the replaced cones' wires beside it went too. The last row is
the change: 148 of 7,154 clock pins move by more than 1 ps at the slow
corner (at most 1.35 ps, at ``u_disp.g_entry[0].data_q[194]``), and all are
within 1 ps at the fast corner (at most 0.69 ps earlier). It stays in
``signoff/pending``.

A repair stage then sized and buffered the new logic alone on the routed
patch (start cells marked do-not-touch): 34 cells added or resized, 68 nets
routed again. The flow's own timing of the changed bank went from -25 ps
before that stage to +13 ps setup and +5 ps hold.

Results
=======

``scripts/compare_wires.py`` against release 1.0's final bank: 1,534 nets
rerouted, none of them with wire within 2 um of the edge changed; M5 3,214
segments added and 1,500 removed, M6 1,023 and 448, V4 1,065 and 534, V5
588 and 229, so the aim of unchanged M5 and M6 is missed (``change1-masks``
in ``signoff/pending``). The bank's abstract is release 1.0's byte for
byte. The bank cell of the final top's merged GDS equals the changed bank's
GDS shape for shape, and the top's GDS with its banks left out equals
release 1.0's (26 minutes for 125 million shapes, run by hand).

The changed bank's whole sign-off run (excerpt
``excerpts/012-signoff-bank-change1.txt``) ended in SIGNOFF PASS with 29
checks passed and recorded its figures:

=======================================  ===============  ===============
Figure of the final bank                 Release 1.0      Change 1
=======================================  ===============  ===============
Setup slack, SS                          +17.4 ps         +17.4 ps
Hold slack, FF                           +4.0 ps          +3.5 ps
Synthesized cells                        20,570           20,627
Cell area                                4,364.7 um2      4,379.6 um2
Wire length                              212,733 um       215,914 um
Power, workload at TT                    34.95 mW         34.97 mW
Static drop, VDD                         1.62%            1.62%
Coverage, lines and branches             100%, 98.6%      100%, 98.6%
Mutants, all and control                 28/30, 19/20     28/30, 19/20
=======================================  ===============  ===============

Its frozen check against release 1.0's final bank passed: 658 cells added,
494 removed (all listed in ``signoff/ccsc_bank-change1.frozen.toml``),
none resized or moved, 1,534 nets rerouted, and no change of pins, pin
order, outline, ports or clock tree. Its equivalence check proved all
7,128 registers of the routed netlist equal to the patched synthesis.

The final top's configuration could not take a ``[frozen]`` table: sign-off
refuses one whose start is the final layout itself, which the top's DEF is
byte for byte, and its reader cannot open the start database. The item
stands as a tool row in ``signoff/pending`` with the DEF comparison in its
place.

Wall time of the change's layout, measured in a separate build while a
whole sign-off run took 12 cores: 113 s from the patched synthesis to the
views (synthesis 5 s, changed registers 5 s, cones 15 s, patch stage
10 s, route 26 s, repair 14 s, fill and extraction 7 s, GDS 10 s, views
25 s), against 103 s for a full layout of the final bank from synthesis to
its views in the same build. On this machine the layout flow is fast
enough that the change costs about as much as a rebuild; the saving is in
what the change leaves as it was.

The final top's whole sign-off run (excerpt
``excerpts/012-signoff-top-change1.txt``, at d749b40) read the changed
bank's abstract, timing views, GDS and run report, and ended in SIGNOFF PASS
with 29 checks passed, the levels check included, and recorded its figures:
setup +109.2 ps at SS and hold +8.3 ps at FF, as release 1.0's final top
(+109.2 and +8.3 ps), power 168.92 mW (release 1.0 168.78 mW) and wire
length 729,050 um. The run took 41 minutes at ``-j 12``, the bank's 14 at
``-j 8``.
