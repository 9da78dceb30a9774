.. ============================================================================
.. 008-closure.rst
.. Global-route overflow in the band, router markers, scan balance, the
.. equivalence rule: the work before the sign-off at one commit
.. ============================================================================

=====================================================================
Run 008: overflow, router markers, scan balance, equivalence rule
=====================================================================

This run holds the development layouts that decided the changes landed
before the sign-off at one commit (run 009). Every level of both revisions
was laid out with ``make -j3 layout-all BUILD=build/dev`` on the working
tree; the last such build is the tree of commit 7878db2, whose flow the
sign-off run uses. Figures are the flow's own (its timing at the slow
corner for setup and the fast corner for hold, and the global router's
log), not sign-off's.

Global-route overflow in the band
=================================

Before
------

The tops of run 007 (d7837ae) were laid out again on this machine to the
global route stage, in a separate checkout of that commit. The global
router's summary line (GRT-9010) after the stage's first route and after
its last, incremental one:

============  ===============  ===============
Revision      First route      End of stage
============  ===============  ===============
base          242 edges        221 edges
final         665 edges        683 edges
============  ===============  ===============

Run 007's record gives 246 and 691 for the same layouts. Every such edge
"has free tracks": the overflow is into the fifth of each layer's tracks
that global route keeps back for the detailed router.

The congestion pictures (``write_congestion_picture`` in
``flow/lib/report.tcl``, drawn from the guides of the stage's last route:
the usage of each 0.57 um gcell over its tracks on the horizontal layers
M2, M4, M6 or the vertical layers M3, M5, M7, green to yellow, and the
overflowing edges in red) show where it sits:

* horizontal overflow in one gcell column along the band's west region
  edge (x about 50.8 um), from the band's south edge to its north edge;
* vertical overflow in one gcell row along the band's south edge west of
  the south-west bank (y about 92.9 um, x 50 to 95 um).

.. image:: pictures/008-ccsc_top-final-grt-h-before.png
   :alt: Final top at d7837ae, horizontal layers: red column at the band's west edge

.. image:: pictures/008-ccsc_top-final-grt-v-before.png
   :alt: Final top at d7837ae, vertical layers: red row at the band's south edge west of the south-west bank

The base pictures (``008-ccsc_top-base-grt-*-before.png``) show the same
two lines, fainter. The placement beside those edges is what loads them:
the top's logic regions are fenced, and the placer packs the cells of the
west region and of the band against their common edge, about 670 cells in
the 2 um column beside it against 100 to 200 elsewhere. The wires between
the west region (event ingress, return path, AXI4 manager) and the band
cross that edge, and those from the AXI4 manager also cross the band's
south edge west of the south-west bank. The final revision had about 720
more buffers from the top's repair than the base, 116 of them at that
edge, which is why it overflowed about three times as much on the same
pins and outlines.

Attempts
--------

The three attempts, each on the one before, and the overflow after each
(GRT-9010 after the first route and at the end of the stage):

==  ==========================================================  ==============  ==============
#   Change                                                      Base            Final
==  ==========================================================  ==============  ==============
1   The ingress no longer registers event bits 75:32 (44         41 / 102        46 / 71
    flops of the west region, next to the edge), and the top's
    own clk flops are split into three chains stitched by
    location (scan wiring across the band shortened); both
    in commit 25510b3
2   Partial placement blockages, 40% at most, 4 um deep on       76 / 96         42 / 69
    both sides of the band's west edge and of its south edge
    west of the south-west bank
3   Global route keeps a fifth of M2's tracks (pin access:       5 / 3           15 / 55
    the cells' pins are on M1 and are entered from M2) and a
    tenth of M3 to M7, which carry the band's buses and the
    partitions' pins; the blockages of attempt 2 made hard
    partial blockages that guide the second global placement
    pass only (commits e7fce0f and 7878db2)
==  ==========================================================  ==============  ==============

The figures of attempts 1 and 2 come from earlier development builds,
whose pictures were not kept. The two changes of attempt 1
were not separated.

Attempt 2 first set the blockages soft and partial at once. Its DEF then
held ``+ SOFT + PARTIAL 40``, which DEF does not allow and the layout
readers refuse (the picture step stopped on it, ODB-0421); whether the
global placer honoured such a blockage is not known. A hard partial
blockage over the row end caps at those edges fails the placement check
(DPL-0033), so the blockages are now destroyed after the second global
placement pass (``flow/stages/place.tcl``). With the per-layer reserve of
attempt 3 and the soft blockages the tops ended at 32 (base) and 42
(final) edges; with the hard blockages in the second pass, at 3 and 55.
The latter is the flow that landed.

After attempt 3 the overflow of the base is 3 edges. The final's 55 edges
sit, by the congestion report of the stage (which lists 54 of them), in
the band's south half above the two south banks' pin rows (horizontal,
x 100 to 190 um, y 90 to 110 um, 39 edges), at the band's south-west
corner (vertical, x 70 to 95 um, y 91 to 92 um, 11 edges) and in the
band's north-east (horizontal, 4 edges); each is one or two tracks over
the adjusted capacity, and every one has free tracks. The pictures after:

.. image:: pictures/008-ccsc_top-final-grt-h-after.png
   :alt: Final top after attempt 3, horizontal layers: no overflow column at the west edge

.. image:: pictures/008-ccsc_top-final-grt-v-after.png
   :alt: Final top after attempt 3, vertical layers: the row at the south edge west of the south-west bank is shorter and fainter

Three different attempts leave overflow in the final top, so the item
stays listed (README, weaknesses). The detailed route still stands: the
overflow is into the share that global route keeps back, never beyond the
layers' tracks, and the detailed router of both tops ends with no
violation (DRT-0199: 0) and its check after the ECO finds none
(DRT-9903: 0 violations).

Timing of the development tops (flow's own figures, setup at the slow
corner, hold at the fast corner): base +0.015 / +0.007 ns at global route
and +0.040 / +0.003 ns after ECO; final +0.077 / +0.004 and +0.072 /
+0.010 ns.

Router markers
==============

The router's own check of run 007's tops left six markers: four M3
spacing markers at the banks' pin ``in_data[244]``, one M6 marker at the
scheduler's ``iss_payload[52]`` and one end-of-line marker at the north
VSS rail end beside the monitor keep-out. Their causes and fixes are in
``flow/README.rst``: the partitions' abstracts close the gaps beside their
pins (``flow/stages/views.tcl``), and the top's floorplan cuts the rail
end back right after its power grid (``clear_rail_ends`` in
``flow/lib/pdn.tcl``). Built from the floorplan on, every level of both
revisions ends its ECO stage with no marker (DRT-0199 and DRT-9903: 0
violations).

Scan chains
===========

The top's own clk flops now form three chains (10 to 12) split by x and
stitched by location, and its aclk flops one (13). ``scan_flush.py`` on
the routed netlists of the development build, with the balance check that
it now makes:

========  ==================  ================  ===============  ===============  ============
Revision  Scheduler (0, 1)    Banks (2 to 9)    Top clk (10-12)  Top aclk (13)    Shift
========  ==================  ================  ===============  ===============  ============
base      1,614 each          3,336 / 3,335     2,410 each       792              3,336 cycles
final     1,614 each          3,564 each        2,410 each       792              3,564 cycles
========  ==================  ================  ===============  ===============  ============

Every chain shifted 256 cycles past its length with no bit wrong. The
longest chain is now a bank chain, so the shift is 3,336 cycles (base)
and 3,564 (final), against 7,530 before. The fault test
(``tests/faults/scan_balance_fault.py``: chains 10 and 11 joined) made
the check fail with ``FAIL: scan balance`` (chain 11 at 4,820 flops).

Equivalence rule
================

The rule's settings (registers free, the reference powered up free) had
once passed a discarded bank layout with eight registers of a wrong next
state. The same class of fault, built as ``eq-state-fault``
(``tests/faults/netlist_state_fault.py``: the D pin of one register moved
to the D net of the next lower bit), gave NOT-EQUIVALENT (exit 1) on:

* the bank's synthesised and placed netlists, register
  ``u_miss.g_entry[0].record_high_q[29]`` (record bit 157), 40 s each,
  eqcheck naming that register as the suspect;
* the scheduler's synthesised and placed netlists (the script's own
  choice of register), 22 s for the placed one;
* the top's synthesised netlist (``u_rate.rate_data[1]``), 49 s.

The bank's routed netlist of the same build is equivalent (exit 0, 10 s).
Free registers and a free power-up state do not hide a changed next
state, and why the discarded layout passed is not found
(``tools/README.rst``). The netlist copy now refuses continuous
assignments, and its fault test (``tests/faults/netlist_assign_fault.py``)
sees it refuse one.

Floorplan check on routed layouts
=================================

``check_floorplan.py --routed`` on the routed DEFs first failed at two
items that the routed DEF cannot show: the banks' utilisation (55.0% and
58.7% routed, against 51% and 55% at placement) and the top's empty
rectangles (50 um), because the top's clock stage removes the logic
regions. It now reads both from the level's placed DEF and prints the
routed utilisation beside it; every level of both revisions passes. The
floorplan faults needed new edits for the top's new netlist (instance
names, the input buffer on ``scan_in[10]``, the regions that the placed
top now holds); all 16 are caught again and the passing case passes.
