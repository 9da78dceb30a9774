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

Base top, whole run
===================

``signoff run signoff/ccsc_top.toml -D build=build/final-pass -j 8
--record``, started at e28ed85 on the layout of that commit, passed every
check that applies, both modes included
(``runs/excerpts/007-signoff-top-base.txt``)::

    SIGNOFF PASS ccsc_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  =====================================================
Check                  Figure
=====================  =====================================================
slack                  setup +0.072 ns, hold +0.009 ns, 36 of 36 items
routing                0 violations, 0 shorts, 0 of 35,803 signal nets open
lvs                    0 shorts, 0 of 35,805 nets open
drc                    0 violations, 258 rules, 175 windows (5,112 s)
ir                     VDD 0.45%, VSS 0.94% (3.17 and 6.58 mV at u_bank1)
coverage               lines 99.7% (1,188 of 1,191), branches 99.4% (489 of 492)
mutants                27 of 30, control 16 of 20
clocks                 port skew 8.4 ps on clk and 4.6 ps on aclk (slow)
levels                 bank and scheduler whole runs PASS; 110,954 cells at
                       all levels (sign-off's count)
power                  164.9 mW
=====================  =====================================================

The run took 91 minutes on 8 cores, most of it in drc. Its 17 figures are
in ``runs/signoff.csv`` (9e8b2e2).

Summed drop
===========

``scripts/ir_sum.py`` on the base top's whole run, with the bank's and the
scheduler's whole runs of run 006 (drop at each partition's supply pins in
the top's map, plus the partition's own worst drop):

::

    instance   rail    top (mV)    own (mV)    sum (mV)  sum (%)
    u_bank0    VDD         2.01       11.31       13.32    1.90%  ok
    u_bank1    VDD         3.17       11.31       14.48    2.07%  ok
    u_bank2    VDD         1.56       11.31       12.87    1.84%  ok
    u_bank3    VDD         3.03       11.31       14.34    2.05%  ok
    u_sched    VDD         3.03        7.81       10.84    1.55%  ok
    u_bank0    VSS         6.53       10.75       17.29    2.47%  ok
    u_bank1    VSS         6.58       10.75       17.34    2.48%  ok
    u_bank2    VSS         3.18       10.75       13.93    1.99%  ok
    u_bank3    VSS         2.32       10.75       13.07    1.87%  ok
    u_sched    VSS         2.40        7.19        9.59    1.37%  ok
    PASS: every partition's summed drop is within 3.0 % of the supply

The worst sum, 2.48% at u_bank1 on VSS, is within the 3% limit of design
review DR-11.

Final top, whole run
====================

``signoff run signoff/ccsc_top.toml -D build=build/final-pass -D rev=final
-j 12 --record``, started at c664fc3 on the layout of 1ebaed5, passed every
check that applies, both modes included
(``runs/excerpts/007-signoff-top-final.txt``)::

    SIGNOFF PASS ccsc_top-final: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  =====================================================
Check                  Figure
=====================  =====================================================
slack                  setup +0.140 ns, hold +0.008 ns, 36 of 36 items
routing                0 violations, 0 shorts, 0 of 33,533 signal nets open
lvs                    0 shorts, 0 of 33,535 nets open
drc                    0 violations, 258 rules, 175 windows (4,322 s)
ir                     VDD 0.47%, VSS 0.97% (3.27 and 6.80 mV at u_bank1)
coverage               lines 99.8% (1,210 of 1,213), branches 98.8% (504 of 510)
mutants                28 of 30, control 16 of 20
levels                 final bank and scheduler whole runs PASS; 116,130
                       cells at all levels (sign-off's count)
power                  169.0 mW
=====================  =====================================================

The run took 74 minutes on 12 cores. Its 17 figures are in
``runs/signoff.csv``. An earlier ``--only routing,lvs,slack`` run on the
same layout gave the same passes. With the final bank's whole run of run
006, every level of both revisions is now signed off.

``scripts/ir_sum.py`` on this run, with the final bank's and the
scheduler's runs of run 006, gives at most 2.51% (u_bank1, VSS) and 1.55%
at the scheduler; every sum passes. ``scripts/flat_timing.tcl`` on it
gives setup +77.5 ps at the slow corner and hold +4.0 ps at the fast
corner; the worst hold path lies within the top's own logic (top to top),
3.8 ps below the top's own sign-off hold (+7.8 ps), and no crossing path is worse
than +29.7 ps (``runs/excerpts/007-flat-timing-final.txt``).

Reproduction
============

After the final top's change to the ECO file (1ebaed5), the base top's
ECO stage was run again by ``make BUILD=build/final-pass
eco-base-ccsc_top``: its DEF and netlist were bit-identical to those that
the base top's whole run judged. The GDS carries its write time in its
header, so its checksum differs.
