.. ============================================================================
.. 001-top-size.rst
.. Top cell count at the first synthesis
.. ============================================================================

=====================================
Run 001: top cell count at synthesis
=====================================

The first synthesis of ``ccsc_top`` with its partitions as black boxes, at
1.111 ns on the slow corner, gave 63,501 cells, 21,289 of them flops. The
top's own estimate is 12,000 cells and its locked ceiling 24,000. The log
lines are kept in ``tools/excerpts/top-trial-synthesis.txt``.

Cause
=====

The flops sat in storage that the first interface plan between the levels put
in the top, and each stored bit cost about 2.1 cells (flop, enable
multiplexer, inverter), because the kit's flops have no enable.

The storage by unit is given in the following table.

=============================  ==========  ========
Unit                           Flops       Share
=============================  ==========  ========
Bank input queues (4 x 8)      7,152       34%
Dispatch queues (4 x 4)        6,240       29%
Return buffer (8) and engines  3,091       15%
AXI manager                    2,735       13%
Other                          2,000       9%
=============================  ==========  ========

Fix
===

The per-bank dispatch queues moved into the banks as a 4-entry dispatch
FIFO with a head register, taken by the top's round-robin mux with a
registered pop. The input queues went to 2 issue and 2 update slots, the
return buffer to 4 entries, and every wide FIFO entry is written through a
clock gate (``ccsc_icg``), which removes the enable multiplexers. The hit
latency (9 cycles base, 10 final) and the lock loop did not change.

Result
======

The results before and after the change are compared in this table.

==============  ==================  ==================
Figure          First trial         Commit 76d976b
==============  ==================  ==================
Cells           63,501              17,711
Flops           21,289              7,795
Clock gates     2                   58
Area (um2)      9,775               3,053
Clock 1.111 ns  missed by 201 ps    met by 5 ps
==============  ==================  ==================

Slack figures here are the synthesis estimate of the layout, not placed
timing.

The top stays 48% above its estimate of 12,000 cells. The remaining input
queues (4 x 1,475 cells) are the largest unit; moving them into the banks
as well would bring the top near its estimate and the banks to about 20,600
cells, and was not done, because the plan keeps them in the crossbar band.
The banks grew from 17,100 to 19,200 cells (base) with the dispatch FIFO.
