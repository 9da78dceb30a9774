.. ============================================================================
.. 002-placement.rst
.. First placement of every level on the real netlists
.. ============================================================================

===========================================
Run 002: placement of every level
===========================================

Every level and revision was taken from synthesis to placement with
``make BUILD=build/pd2/clean place-all`` at commit 1bd74a2 (4 threads, about
7 minutes for all). Timing is at the slow corner (SS, 0.63 V, 100 C) with
placement parasitics, 5% OCV, 35 ps setup uncertainty and ideal clocks.

Results
=======

The placed results of each level are given in the following table.

==========  =====  ==================  ======  =====  =====  =========
Level       Rev    Outline (um)        Cells   Flops  Util   WNS (ns)
==========  =====  ==================  ======  =====  =====  =========
ccsc_bank   base   116.208 x 91.800    20,494  6,671  51.3%  +0.023
ccsc_bank   final  116.208 x 91.800    22,006  7,128  54.8%  +0.034
ccsc_sched  both   63.936 x 91.800     16,400  3,228  46.3%  +0.047
ccsc_top    base   343.872 x 245.700   29,027  7,802  15.0%  +0.096
ccsc_top    final  343.872 x 245.700   28,843  7,802  14.3%  -0.012
==========  =====  ==================  ======  =====  =====  =========

The top's cells are its own; 11,008 of them are buffers from timing-driven
placement and repair. The whole design places at about 127,000 cells. The
SLVT share is 4 to 5% at every level. The project's floorplan check
(``scripts/check_floorplan.py``) passes on all six placed layouts.

Crossbar band
=============

The band is 59.94 um high. At its midline 1,771 nets span the cut, and the
global route uses 731 of 1,248 M4 tracks (58.6%) and 410 of 936 M6 tracks
(43.8%), with no overflowed edge. The overflow came down over four runs,
each changed after reading the congestion map, as this table shows.

=========================================================  ==============
Change                                                     Overflowed
                                                           edges
=========================================================  ==============
Scheduler at band level, across the west region's way in   40,885
Scheduler in the north row, west of the north-west bank    193
Band region opened 30 um west, 8.64 um scheduler channel   42
Channel east of the scheduler left outside every region    0
=========================================================  ==============

Open
====

* The final top's worst path runs from the AXI manager's R FIFO read in
  the south-west to ``u_bank1/fill_data`` in the north-east: 14 stages, 5
  of them repeaters, 1.011 ns against 1.076 ns. A register stage on the
  fill broadcast in the band is the fix taken (next RTL round).
* Hold is about -8 ps with ideal clocks and is left to the clock tree.
* The router estimates 4.9% of the top above what detailed routing can
  fill, at the band's west boundary; no detailed route has run yet.
