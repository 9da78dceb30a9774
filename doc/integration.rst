.. ============================================================================
.. integration.rst
.. Integration notes for ccsc_top in the NIC
.. ============================================================================

=============================
enid-ccsc Integration Notes
=============================

.. sectnum::

Block
=====

The NIC carries one instance of ``ccsc_top``, a hard block of 343.872 x
245.7 um in ASAP7, routed up to M7. The outline is the one placed in run 002
(commit 1bd74a2) and is frozen at RTL freeze. It contains one
scheduler partition and four bank partitions, 26 SRAM macros and no other
hard block. The base and final revisions have the same outline, pins and
views, and either can be placed without a change to the chip's floorplan.
The ports and their protocols are specified in the interface document.

Clocks
======

The block takes two clocks, given below. They are asynchronous to each other,
and the block carries its own synchronisers for every crossing.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Clock
     - Frequency
     - Pin
     - Ports
   * - ``clk``
     - 900 MHz (1.111 ns)
     - west edge
     - every port except ``m_axi_*``
   * - ``aclk``
     - 600 MHz (1.666 ns)
     - south edge
     - ``m_axi_*``

The block's timing assumes a setup uncertainty of 35 ps and a hold
uncertainty of 8 ps on both clocks at the block's pins. In scan shift both
clocks run at 10 ns with ``scan_en`` high. No port is on a divided clock.

Reset
=====

``rst_n`` is active low and resets both clock domains. The chip must meet the
following conditions.

* ``rst_n`` stays low for at least two cycles of ``aclk`` (3.4 ns) with both
  clocks running, so that the synchroniser of each domain samples it low. The
  crossing handshake then completes by itself, and both clocks must run until
  it has, about 17 ns after ``rst_n`` rises.
* The AXI4 interconnect between the block and context memory is reset with
  the block, so no transfer from before the reset is in flight afterwards.
  The block's AXI4 valid outputs fall at the fourth ``aclk`` edge after
  ``rst_n`` falls, not at once, so the interconnect must ignore them for the
  first five ``aclk`` cycles of its reset.
* The microengines are reset with the block. They start with no return credit
  and hold no record.

After ``rst_n`` rises the block raises ``evt_ready`` and gives 4
``ret_credit`` pulses from the first cycle after its ``clk`` domain leaves
reset, three or four ``clk`` edges after the rise. The engines may return
records only with those credits. The AXI4 port issues its first request no
earlier than about 15 ns after the rise. A reset discards the dirty records
held in the cache. To keep them in context memory, write CTRL bit 0 and wait
for the response of a configuration read sent behind it, before the reset.

AXI4 Connection
===============

The block is an AXI4 manager with 128-bit data, 40-bit addresses and 4-bit
IDs. It uses INCR bursts of two 16-byte beats, full write strobes, up to 16
reads and 8 writes outstanding, and one write ID per bank. The block has no
ports for ``AxCACHE``, ``AxPROT``, ``AxLOCK``, ``AxQOS``, ``AxREGION`` or user
signals. The interconnect ties them to the values that context memory needs
for normal data accesses. The subordinate must keep the AXI4 ordering of
responses with one ID, which the block relies on for its write-backs. The
block may present the write data of a burst before its address, as AXI4
allows, and the interconnect must accept W beats ahead of their AW.

Pins by Edge
============

The pins are placed as below (run 002, frozen with the outline). The origin
is the block's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 40 26 24

   * - Edge
     - Ports
     - Position (um)
     - Layers
   * - West
     - ``ret_*``
     - y 62.8 to 114.8
     - M4, M6
   * - West
     - ``rst_n``, ``scan_en``, ``clk``
     - y 117.5, 120.7, 122.85
     - M4, M6
   * - West
     - ``scan_in``, ``scan_out``
     - y 123.4 to 129.7
     - M4, M6
   * - West
     - ``evt_*``
     - y 131.0 to 162.7
     - M4, M6
   * - East
     - ``disp_*``
     - y 94.0 to 200.7
     - M4, M6
   * - East
     - ``rate_*``
     - y 201.0 to 218.5
     - M4, M6
   * - South
     - ``aclk``, ``m_axi_*``
     - x 2.1 to 93.4
     - M3, M5
   * - North
     - none
     -
     -

Event sources and the engines' return path connect on the west, the engines'
dispatch inputs and the rate consumer on the east, and the AXI4 interconnect
on the south.

Engine Return Path
==================

The return buffer has 4 slots, and the engines share 4 return credits. A
slot freed at one edge gives its ``ret_credit`` pulse one cycle later, and the
loop carries one return a cycle when the engines send a return in the cycle
after they see a pulse. Every register stage that the chip adds between the
block and the engines, in either direction, adds one cycle to the loop and
lowers the sustained return rate, and with it the dispatch rate, to
4/(4 + n) a cycle for n added stages. The ``ret_`` and ``ret_credit`` ports
should therefore reach the engines without added register stages.

Keep-out
========

The north-east corner of the block, a square of 25 x 25 um (x 318.872 to
343.872, y 220.7 to 245.7), is kept free for the chip's process and thermal
monitor. The block places no cells and no routing below M5 there. The chip may
place the monitor and route to it on M1 to M4 in that square.

Power
=====

The block's supply pins are its M7 straps, VDD and VSS pairs every 10.8 um
over the whole die. The chip's grid connects to them from M8. The block's
static drop budget is 3% per rail from its M7 straps down, shared as 1% for
the top's grid and 2% inside each partition. The chip's drop above M7 is the
chip's own budget.

Port Timing
===========

The block's port budgets are given below. Each is the time taken outside the
block, counted from the mean clock arrival at the block's port registers. The
block's timing assumes a BUFx2 driver on every input and a 5 fF load on every
output.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``evt_*``
     - clk
     - 0.40
     - 0.40
   * - ``ret_*``
     - clk
     - 0.50
     - 0.50
   * - ``disp_*``
     - clk
     -
     - 0.50
   * - ``rate_*``
     - clk
     -
     - 0.60
   * - ``m_axi_*``
     - aclk
     - 0.75
     - 0.75
   * - every port, scan shift
     - both at 10 ns
     - 3.0
     - 3.0

Scan
====

The block has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``: two
for the scheduler, two for each bank, one for the top's ``clk`` registers and
one for its ``aclk`` registers. ``scan_en`` selects shift. In functional
operation it must be held at 0.

Hand-off Views
==============

The views below are delivered for each revision. The final revision reuses
the base's outline and pin files unchanged, so its LEF has the same pins. At
this version no view has been produced yet.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - Layout of ``ccsc_top`` with the partitions and macros merged
   * - LEF
     - Abstract of ``ccsc_top``: outline, pins, keep-out and routing
       obstructions up to M7
   * - Liberty
     - Timing model at the slow and fast corners, one written per corner
   * - Netlist
     - Verilog netlist of ``ccsc_top`` and the partitions, with scan
   * - SPEF
     - Parasitics at the slow and fast corners
   * - SDC
     - Constraints of the functional and shift modes
   * - Outline and pins
     - The outline and the pin placement files that both revisions share
