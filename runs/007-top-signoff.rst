.. ============================================================================
.. 007-top-signoff.rst
.. The pin-entry shorts at the mirrored banks mended; whole sign-off of the top
.. ============================================================================

=====================================================
Run 007: pin entries mended, the top signed off
=====================================================

Both tops were laid out again from their final stage by
``make BUILD=build/final-pass eco-base-ccsc_top eco-final-ccsc_top``; only
the top's ECO file changed, so the partitions, their hand-off views and
GDS, and every stage of the tops before ECO are those of run 006.

The two shorts
==============

Run 006 left two routing markers (Short/M6) and the same two LVS shorts in
each revision, at M5 pins of the mirrored banks u_bank2 and u_bank3 on the
band's south edge (base ``in_flow[0]``, final ``in_flow[22]``). Read from
the routed database:

* The router entered each pin from M7 through a V6 and V5 stack on the pin,
  at y 92.816 um. The bank's edge is at 92.868 um, and its own M6 wire
  (``scan_in[1]`` inside the bank, 32 nm wide) runs from 92.772 to 92.804
  um, so the stack's M6 pad, 92.800 to 92.832 um, overlapped it by 4 nm.
* No via on that pin can be legal in the router's reading: the abstract's
  M6 obstruction is wide, so its spacing is 72 nm, which puts any pad
  centre at 92.892 um or above, off the pin.
* Above the edge, every M6 track from 92.928 to about 95.3 um carries a
  band wire or the M6 supply strap over the pin's column, and the track
  below them, 92.880 um, is within 72 nm of the bank's obstruction. The router had no legal place for a
  stack near the pin, which is why keep-outs, layer limits and drawn stubs
  (run 006) left it where it was.

The fix is a step of the top's ECO after its detailed route
(``flow/ccsc_top/eco.tcl``): for each entry of that kind the stack moves
out to the first M6 track whose pads keep the spacing to all fixed metal,
M5 runs from the pin to it, and the band wires in its way are taken up and
routed again; where the net already comes down to M5 further out on the
pin's column, the stack joins it and the M7 jump goes. The wire is written
again with odb's wire encoder; a round trip of 3,001 nets through the
decoder and encoder gave the same shapes. Log lines of the two ECO stages:

::

    base   _11669_ at u_bank2/in_flow[0]: via stack moved from y 92.816 to 92.944 um (6 points), with M5 between; wires taken up: net4153
    base   _10664_ at u_bank3/in_flow[0]: via stack moved from y 92.816 to 92.944 um (5 points), with M5 between; wires taken up: net17553
    base   faulty entries into partition pins left: 0
    final  _11779_ at u_bank2/in_flow[22]: joined the net's stack at y 93.008 um, which now leads nowhere above M5 and goes (4 paths)
    final  _11779_ at u_bank2/in_flow[22]: via stack moved from y 92.816 to 93.008 um (6 points), with M5 between; wires taken up: none
    final  net6145 at u_bank3/in_flow[22]: via stack moved from y 92.816 to 92.944 um (5 points), with M5 between; wires taken up: _08561_
    final  faulty entries into partition pins left: 0

The first version of the step (e28ed85) moved the final's ``_11779_`` to
92.944 um and routed ``net4052`` again, and the route then brought
``_11779_`` back onto its pin; a second move would have put its stack
64 nm below the net's own stack at 93.008 um (cut spacing on V5 and V6).
The step now skips tracks within two pitches of the net's own vias, joins
the net's stack where it meets one, and holds the moved nets while later
rounds route (1ebaed5). The base takes the same path under both versions.

The router's own check of each finished top keeps 6 markers, the same 6
as before the step (M3 spacing at four bank pins, one M6 spacing at the
scheduler and one end-of-line keep-out at a supply strap); sign-off's
tiled routing check reports none of them.

ECO stage figures (setup at the slow corner, hold the worst of slow and
fast):

========  ========  ========  ======  ==========
Revision  WNS ns    Hold ns   DRC     Commit
========  ========  ========  ======  ==========
base      +0.052    +0.009    6       e28ed85
final     +0.114    +0.008    6       1ebaed5
========  ========  ========  ======  ==========

Scan flush
==========

``scripts/scan_flush.py`` on the new routed netlists of both revisions
(``7_eco.v`` of the top, with the routed netlists of the partitions): 12 chains, 7,530
shift cycles each, no bit wrong, in both revisions.

Flat timing
===========

``scripts/flat_timing.tcl`` on the base top's whole run below, with the
partitions' whole runs of run 006: setup +75.8 ps at the slow corner, hold
+7.1 ps at the fast corner, the same worst paths as in run 006
(``runs/excerpts/007-flat-timing-base.txt``).
