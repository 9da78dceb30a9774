.. ============================================================================
.. integration.rst
.. Integration notes for ccsc_top in the NIC
.. ============================================================================

=============================
enid-ccsc Integration Notes
=============================

.. sectnum::

These notes give the chip team what it needs to place, supply, clock, reset,
time and test ``ccsc_top``. The ports and their protocols are specified in the
interface document, and the floorplan and clock structure in the
specification. Every figure below that was measured names its run: the
measured figures come from the make signoff run at commit 1646457, which
rebuilt every level of both revisions from a clean checkout and ran the
whole sign-off of each, and from the project's own checks on that run's
layouts and sign-off output. Figures that are settings of the flow name the
script that sets them. Release 1.1 changes the final revision's banks
(`Release 1.1`_). The figures of the final revision that the change moved
are given there with their run, and the final revision's figures elsewhere
in these notes are release 1.0's. The release run of release 1.1 at commit
00589df (run 013) rebuilt release 1.0 and gave its base revision's
figures again, to the last recorded digit.

That run signs the block off at every level of both revisions. Each of its
five whole sign-off runs, made with sign-off's release bars, ended in SIGNOFF
PASS: the bank of each revision and the scheduler with 28 checks passed
each, and the base and final tops with 29 each, the levels check included;
the checks that had nothing to judge (lock, frozen, antenna, rebuilt,
faults, and levels at the partitions) were not applicable. Every other item
of the run passed as well, the layouts and the project's own checks with the
fault test of each (47 items in all), among them the flat timing of both
revisions: setup +43.6 ps (base) and +109.2 ps (final) at the slow corner,
hold +8.7 ps and +8.3 ps at the fast corner. The figures below are those of
the layouts of that run.

Block
=====

Outline and Contents
--------------------

The NIC carries one instance of ``ccsc_top``, a hard block of 343.872 x
245.7 um (84,489 um\ :sup:`2`) in ASAP7, routed on M2 to M7. The outline is
derived in the specification (Floorplan, Die) and set by
``flow/ccsc_top/floorplan.tcl``. It holds one scheduler partition
(``u_sched``), four bank partitions (``u_bank0`` to ``u_bank3``), 26 SRAM
macros inside the partitions and no other hard block. The origin of every
coordinate below is the block's south-west corner in R0. The base and final
revisions have the same outline and pins, so either can be placed without a
change to the chip's floorplan (see `Revisions`_).

Pins by Edge
------------

Every signal pin lies on the west, east or south edge, and the north edge has
none. The pins were placed by ``flow/ccsc_top/pins.tcl`` in the base revision,
and the final revision reads the base's placement unchanged. The positions
below are the pins' centres along their edge, read from the outline and pin
file of the base top of the make signoff run at commit 1646457; the final
top's file is the same.

.. list-table::
   :header-rows: 1
   :widths: 10 40 26 24

   * - Edge
     - Ports
     - Position (um)
     - Layers
   * - West
     - ``ret_*`` (262 pins)
     - y 62.796 to 114.768
     - M4, M6
   * - West
     - ``rst_n``
     - y 117.468
     - M4
   * - West
     - ``scan_en``
     - y 120.720
     - M6
   * - West
     - ``clk``
     - y 122.844
     - M4
   * - West
     - ``scan_in[13:0]``, then ``scan_out[13:0]`` (28 pins)
     - y 123.468 to 129.744
     - M4, M6
   * - West
     - ``evt_*`` (130 pins)
     - y 130.956 to 162.704
     - M4, M6
   * - East
     - ``disp_*`` (389 pins)
     - y 93.996 to 200.700
     - M4, M6
   * - East
     - ``rate_*`` (65 pins)
     - y 200.976 to 218.448
     - M4, M6
   * - South
     - ``aclk``
     - x 2.097
     - M3
   * - South
     - ``m_axi_*`` (410 pins)
     - x 2.316 to 93.357
     - M3, M5
   * - North
     - none
     -
     -

Event sources and the engines' return path connect on the west, the engines'
dispatch inputs and the rate consumer on the east, and the AXI4 interconnect
on the south. No pin lies on the east edge at or above y = 220.7 um, the
south side of the monitor keep-out.

Pin File
--------

The pin file of the block is ``pins/ccsc_top.pins.def`` in each revision's
hand-off (see `Hand-off Views`_). It holds the die area and every pin with
its direction, use, layer, shape and place, as the routed layout has them,
and nothing else. The two revisions' files are compared by ``make
handoff-compare`` and must be the same. The files that ``make handoff``
wrote from the two routed tops of the make signoff run at commit 1646457
hold 1,290 pins each (1,288 signal pins, ``VDD`` and ``VSS``), and its
comparison found them, the two revisions' bank pin files (1,010 pins each)
and the bank abstracts the same.

Clocks
======

Clock Pins
----------

The block takes two clocks, given below. They are asynchronous to each other,
and the block carries its own synchronisers for every crossing. No port is on
a divided clock.

.. list-table::
   :header-rows: 1
   :widths: 12 18 28 42

   * - Clock
     - Frequency
     - Pin
     - Ports
   * - ``clk``
     - 900 MHz (1.111 ns)
     - west edge, M4, level with the middle of the crossbar band
     - every port except ``m_axi_*``; scan chains 0 to 12
   * - ``aclk``
     - 600 MHz (1.666 ns)
     - south edge, M3, west end of the AXI4 pins
     - ``m_axi_*``; scan chain 13

The block's timing assumes a setup uncertainty of 35 ps and a hold
uncertainty of 8 ps on both clocks, derates of 0.95 (early) and 1.05 (late)
on cells and wires, and a ``BUFx2`` driver on every input, the clock pins
included. In scan shift both clocks run at 10 ns with ``scan_en`` high.

Insertion Delay and Skew
------------------------

``clk`` enters on the west edge and runs east along the crossbar band on a
trunk that feeds the five partitions' clock pins and the top's registers.
Each partition has its own tree behind its clock pin, and the top's tree
balances its registers to the partitions' insertion delay (specification,
Clocking). ``aclk`` clocks the AXI4 manager's ``aclk`` side only, in the
south-west of the block.

The insertion delay of each clock was measured by
``scripts/clock_insertion.tcl`` on the sign-off output of the make signoff
run at commit 1646457 (the base top's, bank's and scheduler's run
folders, and the final's likewise). The script links the routed netlist of
the top with those of the partitions flat, reads each level's parasitics as
sign-off extracted them (the kit has one extraction model, so the SS and FF
files are the same) with the kit's slow (SS) or fast (FF) Liberty, and reads
the block's constraints in mode ``func`` with the clocks propagated. It then
takes the late arrival of the clock's rising edge at every register clock
pin, counted from the clock pin, with the driver and the derates above. The
tables give, for each level, the number of registers, the earliest, mean and
latest arrival, and the skew (latest less earliest). The top's level holds
the top's own registers, and "all" every register of the clock. The 28
clock pins of the 26 macros, all on ``clk`` inside the partitions, are
counted apart. No register of either clock is triggered by a falling edge,
and none is a latch. The script fails when a register or macro clock pin
has no clock; it was seen to fail once, as its fault test requires (see
below).

The base revision's figures are given below (ps).

.. list-table::
   :header-rows: 1
   :widths: 8 10 9 8 8 8 7 8 8 8 7

   * - Clock
     - Level
     - Registers
     - Slow earliest
     - Slow mean
     - Slow latest
     - Slow skew
     - Fast earliest
     - Fast mean
     - Fast latest
     - Fast skew
   * - ``clk``
     - top
     - 7,245
     - 410.3
     - 420.1
     - 431.5
     - 21.2
     - 240.5
     - 247.7
     - 255.6
     - 15.1
   * - ``clk``
     - ``u_bank0``
     - 6,677
     - 373.3
     - 393.0
     - 407.0
     - 33.6
     - 217.7
     - 229.3
     - 236.6
     - 18.9
   * - ``clk``
     - ``u_bank1``
     - 6,677
     - 395.4
     - 415.0
     - 429.1
     - 33.6
     - 233.9
     - 245.4
     - 252.8
     - 18.9
   * - ``clk``
     - ``u_bank2``
     - 6,677
     - 387.7
     - 407.3
     - 421.3
     - 33.6
     - 226.4
     - 238.0
     - 245.3
     - 18.9
   * - ``clk``
     - ``u_bank3``
     - 6,677
     - 395.9
     - 415.5
     - 429.6
     - 33.6
     - 234.5
     - 246.0
     - 253.4
     - 18.9
   * - ``clk``
     - ``u_sched``
     - 3,230
     - 387.0
     - 395.9
     - 402.4
     - 15.4
     - 227.5
     - 234.5
     - 240.6
     - 13.0
   * - ``clk``
     - all
     - 37,183
     - 373.3
     - 409.1
     - 431.5
     - 58.2
     - 217.7
     - 240.8
     - 255.6
     - 37.9
   * - ``aclk``
     - top
     - 806
     - 182.9
     - 186.5
     - 188.5
     - 5.6
     - 102.2
     - 106.0
     - 110.3
     - 8.1

In the base revision the clock reaches the partitions' clock pins (the
first cell inside each) at 214.6 ps (``u_bank0``) to 264.8 ps (``u_sched``)
at the slow corner and 128.7 to 157.9 ps at the fast corner, and the macro
clock pins at 373.3 to 398.1 ps (slow) and 221.3 to 240.4 ps (fast).

The final revision's figures are given below (ps). Each revision's top and
bank were placed and their trees built on their own, so the two differ; the
final's top registers sit about 3 ps later than the base's at the slow corner
and 1 ps later at the fast corner, and the skew within each bank is lower at
the slow corner (21.0 against 33.6 ps) and 0.8 ps higher at the fast
corner.

.. list-table::
   :header-rows: 1
   :widths: 8 10 9 8 8 8 7 8 8 8 7

   * - Clock
     - Level
     - Registers
     - Slow earliest
     - Slow mean
     - Slow latest
     - Slow skew
     - Fast earliest
     - Fast mean
     - Fast latest
     - Fast skew
   * - ``clk``
     - top
     - 7,245
     - 413.1
     - 423.3
     - 434.1
     - 21.0
     - 239.7
     - 248.9
     - 257.7
     - 18.0
   * - ``clk``
     - ``u_bank0``
     - 7,134
     - 395.7
     - 406.3
     - 416.7
     - 21.0
     - 225.9
     - 236.1
     - 245.5
     - 19.7
   * - ``clk``
     - ``u_bank1``
     - 7,134
     - 385.6
     - 396.2
     - 406.6
     - 21.0
     - 223.1
     - 233.3
     - 242.8
     - 19.7
   * - ``clk``
     - ``u_bank2``
     - 7,134
     - 409.9
     - 420.5
     - 430.9
     - 21.0
     - 235.1
     - 245.3
     - 254.8
     - 19.7
   * - ``clk``
     - ``u_bank3``
     - 7,134
     - 387.2
     - 397.8
     - 408.2
     - 21.0
     - 224.7
     - 234.9
     - 244.4
     - 19.7
   * - ``clk``
     - ``u_sched``
     - 3,230
     - 391.1
     - 400.0
     - 406.5
     - 15.4
     - 231.0
     - 238.0
     - 244.1
     - 13.0
   * - ``clk``
     - all
     - 39,011
     - 385.6
     - 408.1
     - 434.1
     - 48.5
     - 223.1
     - 239.6
     - 257.7
     - 34.6
   * - ``aclk``
     - top
     - 806
     - 190.7
     - 192.4
     - 194.2
     - 3.5
     - 109.4
     - 111.3
     - 115.9
     - 6.5

In the final revision the clock reaches the partitions' clock pins at 208.2
ps (``u_bank1``) to 268.8 ps (``u_sched``) at the slow corner and 128.2 to
161.4 ps at the fast corner, and the macro clock pins at 388.5 to 418.3 ps
(slow) and 232.0 to 247.8 ps (fast).

The script's fault test, ``tests/faults/clock_insertion_fault.py``, copies
the top's sign-off netlist with the clock pin of one register left open or
tied low, runs the script on the copy at the slow corner, and passes only
when the script exits 1 and names that clock pin alone. On the base
revision of the make signoff run at commit 1646457, on which the
unedited design passes at both corners, it was run twice: with the clock pin
of ``fill_stage_data[0]`` (the first scan flop of the netlist) left open, as
the run's own item, and, run once more outside ``make signoff`` on the same
sign-off output, with that of ``u_disp.disp_data[0]`` tied low. In
both the script exited 1 with one clock pin without a clock, the one that
was cut.

Reset
=====

``rst_n`` is active low and resets both clock domains. It is asynchronous to
both clocks and enters each domain through a two-flop synchroniser
(``ccsc_sync2``) in ``ccsc_reset_ctrl``. The registers that are reset are
reset synchronously, since the kit's scan flops have no asynchronous reset,
so both clocks must run while the block is reset. The block's timing bounds
the wire from the ``rst_n`` pin to the synchronisers to one ``clk`` period
(1.111 ns) and checks no hold from the pin.

Minimum Low Time
----------------

``rst_n`` must stay low, with both clocks running, for the minimum low time
that the interface gives (Reset, Timing). A shorter pulse may be sampled by
the ``aclk`` synchroniser alone, which resets the clock crossing but not the
``clk`` logic, and the misses whose requests were in the crossing would then
never be filled; or it may end while an AXI4 valid output is still high, so
that an interconnect that leaves reset with ``rst_n`` takes a request from
before the reset (interface, Reset).

Sequence
--------

The sequence below follows from the synchronisers and the crossing reset
handshake of ``ccsc_reset_ctrl`` (specification, Reset, Timing).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Time
   * - The top's ``clk`` logic and the scheduler enter reset;
       ``evt_ready`` is low and ``ret_credit`` gives no credit
     - At the third ``clk`` edge after ``rst_n`` falls
   * - The banks enter reset (their reset is registered once more at their
       pins)
     - One ``clk`` cycle later
   * - The AXI4 valid outputs and ``rready``, ``bready`` go low
     - At the fourth ``aclk`` edge after ``rst_n`` falls (the fifth if the
       first sample is uncertain); until then a valid that was high stays
       high
   * - The top's ``clk`` logic and the scheduler leave reset; ``evt_ready``
       rises and the 4 ``ret_credit`` pulses start in the first cycle after
     - At the third or fourth ``clk`` edge after ``rst_n`` rises
   * - The banks leave reset
     - One ``clk`` cycle later, which the ports do not show
   * - The ``aclk`` side of the crossing leaves reset
     - About 15 ns (9 ``aclk`` cycles) after ``rst_n`` rises
   * - The ``clk`` side of the crossing leaves reset; the AXI4 port may issue
       its first request
     - About 17 ns (15 ``clk`` cycles) after ``rst_n`` rises

Both clocks must run until the crossing handshake has completed, about 17 ns
after ``rst_n`` rises. An event or a return may be sent in the first cycle
in which ``evt_ready`` is high. Events accepted before the crossing leaves
reset are processed, and their misses wait for it.

What the Chip Resets with the Block
-----------------------------------

* The AXI4 interconnect between the block and context memory is reset with
  the block, so no transfer from before the reset is in flight afterwards.
  Since the block's AXI4 valid outputs fall only at the fourth ``aclk`` edge
  after ``rst_n`` falls, the interconnect must ignore them for the first five
  ``aclk`` cycles of its reset.
* The microengines are reset with the block. They start with no return credit
  and hold no record, and may return records only with the credits that the
  block gives after reset.
* A reset discards the dirty records held in the cache. To keep them in
  context memory, write CTRL bit 0 and wait for the response of a
  configuration read sent behind it, before the reset.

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

The outputs ``m_axi_arlen``, ``arsize``, ``arburst``, ``awlen``, ``awsize``,
``awburst``, ``wstrb``, the 5 low bits of ``araddr`` and ``awaddr`` and the 2
low bits of ``awid`` are constants, driven by tie cells and not by registers.
The inputs ``m_axi_bid[1:0]`` are not used.

Ports and Budgets
=================

Port Budgets
------------

The block's port budgets are given below. Each is the time taken outside the
block, in nanoseconds. Each counts from the clock arrival at one reference
register of the port's clock: the top's own register of that clock whose
arrival, midway between early and late, lies nearest the mean over all the
top's own registers of that clock (the top's level in `Insertion Delay and
Skew`_). The hand-off constraints name it (``-reference_pin``). The block's
timing assumes a
``BUFx2`` driver on every input and a 5 fF load on every output, and minimum
delays of 0.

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
   * - ``scan_in``, ``scan_out``, functional mode
     - clk (chains 0 to 12), aclk (chain 13)
     - 0.333 (clk), 0.500 (aclk)
     - 0.333 (clk), 0.500 (aclk)
   * - every port, scan shift
     - both at 10 ns
     - 3.0
     - 3.0

``scan_en`` is held constant in each mode of sign-off, so no budget applies to
it (see `Scan`_). ``rst_n`` is covered in `Reset`_.

In the base top's sign-off of the make signoff run at commit 1646457,
the mean clock arrival that the budgets count from (midway between early and
late, over the top's own registers) was 390.1 ps for ``clk`` and 170.2 ps for
``aclk`` at the slow corner, 288.8 and 123.9 ps at the typical corner, and
231.4 and 97.8 ps at the fast corner. Its clock check found the port
registers within 7.9 ps of that mean on ``clk`` and within 4.9 ps on
``aclk``, against bounds of 55.6 ps and 83.3 ps.

Registers behind Each Port
--------------------------

Every input is sampled and every output changes at the rising edge of its
clock. Every output except the AXI4 constants above is driven by a register.
The registers that each port group reaches through logic alone (inputs), or
that reach it (outputs), are listed below with their count and their mean
late clock arrival, measured by ``scripts/clock_insertion.tcl`` on both
revisions of the make signoff run at commit 1646457; the counts are the
same in both. All of them are the top's own registers, in the modules named;
no port reaches a partition's register without one of the top's in between.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 8 9 9 9 9

   * - Ports
     - Registers
     - Count
     - Clock
     - Base, slow (ps)
     - Base, fast (ps)
     - Final, slow (ps)
     - Final, fast (ps)
   * - ``evt_*`` in
     - Ingress register (E0) and the ready logic, in the west region
       (``u_ingress``)
     - 101
     - clk
     - 415.4
     - 244.2
     - 416.4
     - 245.3
   * - ``evt_ready``
     - Ready register (``u_ingress``)
     - 1
     - clk
     - 417.9
     - 248.0
     - 418.1
     - 249.9
   * - ``ret_*`` in
     - The 4 return buffer slots (E14) and the return path behind them, in
       the west region (``u_ret``)
     - 1,096
     - clk
     - 423.3
     - 244.9
     - 422.5
     - 248.3
   * - ``ret_credit``
     - Credit register (``u_ret``)
     - 1
     - clk
     - 424.5
     - 249.2
     - 420.6
     - 249.9
   * - ``disp_*``
     - ``disp_`` register of the dispatch mux, in the east region
       (``u_disp``)
     - 389
     - clk
     - 417.3
     - 252.9
     - 420.2
     - 255.1
   * - ``rate_*``
     - ``rate_`` register of the rate unit, in the east region (``u_rate``)
     - 65
     - clk
     - 418.3
     - 253.4
     - 420.0
     - 254.9
   * - ``m_axi_*`` in
     - ``aclk`` registers of the AXI4 manager that the inputs reach: FIFO
       writes and handshake state (``u_axi``)
     - 571
     - aclk
     - 186.5
     - 105.6
     - 192.2
     - 111.0
   * - ``m_axi_*`` out
     - AXI4 output registers (``u_axi``)
     - 210
     - aclk
     - 186.6
     - 106.5
     - 192.8
     - 111.5

The sign-off clock check holds the port registers near the mean arrival that
the budgets count from.

Engine Return Path
------------------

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
monitor. ``flow/ccsc_top/floorplan.tcl`` makes it with a placement blockage
and routing obstructions on M1 to M4 over the whole square, so that the
square holds no cells, no rows and no tap cells, no supply rails, and no
signal or supply metal or vias on M1 to M4. The block keeps M5 to M7 over
the square. In the routed base and final tops of the make signoff run at
commit 1646457, the square holds the block's M5, M6 and M7 supply straps
(5, 4 and 2 of each net) with their V5 and V6 vias, and no instance and no
signal wire on any layer; the router may still take M5 to M7 there for the
block's own signal wires in a later layout.

The abstract of the block (``lef/ccsc_top.lef``) states this as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layers
     - Abstract over the square
   * - M1 to M4
     - Obstructed over the whole square, by obstructions that the hand-off
       adds to the abstract for the keep-out
   * - M5, M6, M7
     - The block's own obstructions, as over the rest of the block: its
       shapes as drawn within 2 um of the north and east edges, and one
       closed obstruction further in. They cover 87.2% of the square on
       M5, 86.2% on M6 and 85.3% on M7; the rest, in the 2 um strips along
       the north and east edges between the block's own shapes, is open
   * - M8, M9, Pad
     - Open: the block has no metal there

Comment lines at the head of the abstract's ``OBS`` section state these
shares. The figures above are from the abstracts ``lef/ccsc_top.lef`` that
``make handoff`` wrote (``flow/stages/views.tcl``, then
``flow/stages/handoff_views.tcl`` with the view ``keepout``) from the
routed base and final tops of the make signoff run at commit 1646457; both
revisions give the same shares.

The chip places the monitor in the square, where the block has no metal below
M5. The chip may route over the whole block, the square included, on M8 and
above. Its router sees the square obstructed on M1 to M4 and, on M5 to M7,
obstructed as far as the shares above, so the monitor's own wiring inside
the square is drawn by the chip apart from its block-level routing.

Power
=====

Supply Pins
-----------

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are its
M7 straps, which run north to south over the whole height of the die, the
monitor keep-out included. They are set by the top's grid in
``flow/ccsc_top/floorplan.tcl``. They are listed below; the figures of the
routed layout are from the pin file of the base top of the make signoff run
at commit 1646457, and the final's are the same.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Value
   * - Layer and direction
     - M7, vertical, from the south edge to the north edge
   * - Strap width
     - 0.544 um
   * - Order and spacing
     - ``VDD`` first from the west, ``VSS`` 1.6 um east of it (edge to
       edge)
   * - Pair pitch
     - 10.8 um
   * - Offset
     - 2.7 um from the west edge to the centre of the first ``VDD`` strap
       (x 2.428 to 2.972); the first ``VSS`` strap is at x 4.572 to 5.116
   * - Full-height straps
     - 32 of each net, the last pair at x 337.228 to 337.772 (``VDD``) and
       339.372 to 339.916 (``VSS``)
   * - Further M7 pin shapes
     - One shorter pair in the channel between the two south banks,
       ``VDD`` at x 212.48 to 213.024 and ``VSS`` at x 214.656 to 215.2,
       from the south edge to y 95.604

Below M7 the top's own rows have M1 and M2 rails, M5 straps (0.12 um, a
pair every 5.4 um) and M6 straps (0.288 um, a pair every 5.4 um), and the M7
straps join each partition's M6 supply pins (``flow/lib/pdn.tcl`` for the
partitions' grid). The ends of the top's M1 and M2 rails and of its M6
straps at the west and east edges are part of the supply pins as well, as
stubs of 18 to 32 nm on the edge; they are no place to connect the chip's
grid. The
chip's grid joins the block's M7 straps from M8, with V7 vias wherever an M8
strap of the chip crosses them. M8 and above are open over the whole block.

Static Drop
-----------

The block's static drop limit is 3% of the supply per rail, counted from its
own supply pins, the M7 straps, down to every cell and macro. It is shared as
1% for the top's grid and 2% inside each partition, and only the sum is
judged (design review DR-11). The chip budgets its own drop, from its supply
to the block's M7 pins, apart from these 3%.

The summed drop of each revision was computed by ``scripts/ir_sum.py`` on the
sign-off output of the make signoff run at commit 1646457: the top's drop
at each partition's supply pins plus that partition's own worst drop, with
1.0 mW per 64x28 macro, 4.5 mW per 256x128 macro and 2.0 mW per 64x64 macro,
against a supply of 0.700 V (3% is 21.0 mV). The worst partition of each
rail is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 14 14 14 14

   * - Revision
     - Rail
     - Partition
     - Top (mV)
     - Own (mV)
     - Sum (mV)
     - Sum (%)
   * - base
     - VDD
     - ``u_bank1``
     - 3.17
     - 11.31
     - 14.48
     - 2.07%
   * - base
     - VSS
     - ``u_bank1``
     - 6.58
     - 10.75
     - 17.34
     - 2.48%
   * - final
     - VDD
     - ``u_bank1``
     - 3.27
     - 11.31
     - 14.58
     - 2.08%
   * - final
     - VSS
     - ``u_bank1``
     - 6.80
     - 10.75
     - 17.55
     - 2.51%

In both revisions every partition's sum is within 3% on both rails; the
top's own worst drop, from its M7 pins, is 0.45% on ``VDD`` and 0.94% on
``VSS`` in the base and 0.47% and 0.97% in the final, all at ``u_bank1``,
within its 1% share. The base top's total power in sign-off's power check,
at the typical corner with the activity of the ``workload`` run, is
164.5 mW, and the final top's 168.8 mW.

Scan
====

Chains
------

The block has 14 scan chains, on ``scan_in[13:0]`` and ``scan_out[13:0]``.
No chain crosses a clock domain, and no chain ends on the first stage of a
synchroniser (the first stages are not scanned). Chains 0 to 9 are the
partitions' own chains, passed through the top; chains 10 to 12 hold the
top's ``clk`` registers, split by x into three columns of equal count and
stitched by location; chain 13 holds the top's ``aclk`` registers.

The chains are listed below with their length in flops and, in brackets,
whether ``scan_out`` gives the bits as shifted in (true) or inverted.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 24 24

   * - Chains
     - Registers
     - Clock
     - Base
     - Final
   * - 1:0
     - Scheduler (``u_sched``)
     - clk
     - 1,614 each (true)
     - 1,614 each (true)
   * - 3:2
     - Bank 0 (``u_bank0``)
     - clk
     - chain 2: 3,336 (true); chain 3: 3,335 (inverted)
     - 3,564 each (true)
   * - 5:4
     - Bank 1 (``u_bank1``)
     - clk
     - chain 4: 3,336 (true); chain 5: 3,335 (inverted)
     - 3,564 each (true)
   * - 7:6
     - Bank 2 (``u_bank2``)
     - clk
     - chain 6: 3,336 (true); chain 7: 3,335 (inverted)
     - 3,564 each (true)
   * - 9:8
     - Bank 3 (``u_bank3``)
     - clk
     - chain 8: 3,336 (true); chain 9: 3,335 (inverted)
     - 3,564 each (true)
   * - 12:10
     - Top, ``clk`` registers, in three columns by x
     - clk
     - 2,410 each (true)
     - 2,410 each (true)
   * - 13
     - Top, ``aclk`` registers
     - aclk
     - 792 (true)
     - 792 (true)

The lengths were traced
by ``scripts/scan_flush.py`` in the routed netlists of the make signoff run
at commit 1646457, which then shifted a random pattern through every
chain of the whole block in a gate-level simulation, with both clocks at
the shift period: 3,592 shift cycles in the base and 3,820 in the final, and
no bit wrong on any chain in either revision. The kit's
scan flop (``SDFH``) has an inverting output only, so each stage inverts,
and a chain of odd length gives its input inverted at its output.

Shift
-----

Shift runs at 100 MHz: both clocks at 10 ns with ``scan_en`` high. The
block's shift timing is checked in sign-off's mode ``shift``, with a budget
of 3.0 ns on every scan input and output as on every other port; in the base
top's sign-off of the make signoff run at commit 1646457 the slack check
passed in both modes (shift setup +523 ps, hold +9 ps at the worst corner).
A load or unload takes as many cycles as the longest chain, a bank chain:
3,336 cycles in the base revision and 3,564 in the final, 33.4 and 35.6 us at
100 MHz. No chain
of the top's own registers is longer than the longest partition chain, which
``scripts/scan_flush.py`` checks. The procedure is the following.

#. With both clocks stopped, set ``scan_en`` to 1.
#. Run ``clk`` and ``aclk`` at 10 ns for as many cycles as the longest chain
   of each clock, with the pattern on ``scan_in[N]``. ``scan_out[N]`` first
   gives the bits that the chain held; after as many cycles as the chain
   has flops it gives the bits shifted in, in order, inverted where the
   chain's length is odd.
#. Stop both clocks and set ``scan_en`` to 0.
#. Before functional operation, reset the block as in `Reset`_. The
   contents of a shift are not defined, and a reset after a shift leaves the
   block in the same state as any other reset.

Sign-off holds ``scan_en`` constant in each mode (0 in ``func``, 1 in
``shift``), so the timing of its change is not signed off. The layout flow
builds its buffer tree to reach the flops of both clocks within one ``clk``
cycle from the pin, a constraint of the flow only. Each clock gate takes it
as its test enable, so shift
clocks every register. In functional operation ``scan_en`` must be held at
0. The hand-off has no test patterns: the modes that sign-off checks are functional
operation and shift.

Revisions
=========

Two revisions are delivered, base and final (the delay-based variant). They
differ in one unit of the bank, ``ccsc_bank_rtt``: the base dispatches the
newest raw RTT sample, and the final computes the minimum and a smoothed
gradient of the record's eight RTT samples (interface, Dispatch Content). The
final's unit adds one pipeline stage, so its hit latency is 10 cycles against
the base's 9 and its lock loop 14 cycles against 13, and it adds 6.7% to
each bank's synthesized cells (20,570 against 19,276 in the make signoff run
at commit 1646457) in the same bank outline.

What is common to both revisions:

* the outline of the top and of each partition, the macro placement and the
  floorplan, which both read from the same scripts;
* every pin, its layer, shape and place: the final's floorplan reads the pin
  placement file that the base wrote (``build/base/<level>/pins.tcl``), and
  ``make handoff-compare`` fails on any difference between the two
  revisions' pin files of the top and the bank, or between the bank's
  abstracts (in the make signoff run at commit 1646457 the pin files
  compared the same, see `Pin File`_);
* the supply pins, the keep-out and what its abstract leaves open;
* the scheduler, which is laid out once and held by both tops;
* the ports, protocols, constraints, port budgets, reset, and the scan ports
  and the assignment of the chains.

What differs is the following:

* the bank's logic, and with it the contents of bits 31:0 of the merged
  event in ``disp_data``, the hit latency and the lock loop;
* the layout inside the outlines: each revision's bank and top are placed
  and routed on their own, so each revision has its own GDS, netlists,
  parasitics, timing models and clock insertion delays;
* the length of the bank chains (see `Scan`_).

Release 1.1
===========

Release 1.1 changes the final revision alone (change 1). A zero RTT sample
marks an empty history slot, so bits 31:16 of the RTT field give the minimum
of the samples that are not zero, and bits 15:0 give the gradient only when
all eight slots hold a sample (interface, Dispatch Content). The base
revision, the record layout, the hit latency, the dispatch rate, every port,
pin and outline, the supply pins and the scan ports are those of release
1.0.

The change was made as a late functional change on release 1.0's routed
final bank. Release 1.0's final bank was rebuilt from its own scripts, the
changed registers' logic was laid into that database with every start cell
in place and every other wire held, and the final top was not laid out
again. Its DEF, netlist, parasitics and timing paths of its own logic are
release 1.0's, and only its GDS, which holds the changed banks, was streamed
again. The figures of this section come from the release run of release
1.1 at commit 00589df (run 013, ``runs/013-release.rst``), which gave the
figures of the change's first recorded runs (run 012,
``runs/012-change1.rst``) again, and the table below gives what changed for
the final revision.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the final revision
     - Release 1.0 (run 011)
     - Release 1.1 (run 013)
   * - Bank's synthesized cells (patched RTL)
     - 20,570
     - 20,627
   * - Bank's setup slack at SS, hold slack at FF (sign-off)
     - +17.4 ps, +4.0 ps
     - +17.4 ps, +3.5 ps
   * - Bank's power on the workload (TT)
     - 34.95 mW
     - 34.97 mW
   * - Bank's cell area, wire length
     - 4,364.7 um2, 212,733 um
     - 4,379.6 um2, 215,914 um
   * - Bank's abstract (LEF), outline and pins
     - release 1.0
     - the same file, byte for byte
   * - Clock arrival at the bank's 7,154 clock pins
     - release 1.0
     - within 0.69 ps at FF; up to 1.35 ps later at SS, 148 pins over
       1 ps (open, see below)
   * - Flat timing of the final revision across the hierarchy: setup at
       SS, hold at FF
     - +109.2 ps, +8.3 ps
     - +37.2 ps, +8.3 ps
   * - Final top's cells over all levels (sign-off)
     - 115,847
     - 116,075
   * - Summed static drop, worst rail (``scripts/ir_sum.py``)
     - 2.51% (u_bank1 VSS)
     - 2.51% (u_bank1 VSS)

The change added 658 cells to each bank and removed 494 (the gates of the
replaced logic); no cell of release 1.0 moved or changed size, and 1,534
nets were routed again, none of them with wire within 2 um of the bank's
edge changed. 224 registers take new logic: the four first-stage minima of
the RTT unit and bits 31:0 of the dispatch head and of its four FIFO
entries. No register was added, and the clock tree is release 1.0's.

Two targets of the change are open. The clock arrival at 148 of the bank's
clock pins moved by more than 1 ps at the slow corner (at most 1.35 ps),
from the coupling of the new wires to the held clock wires and the removal
of the replaced logic's wires beside them; the bank's own sign-off passes
with the hold slack above, and the flat timing of the final revision across
the hierarchy passes with the hold slack of release 1.0 (+8.3 ps). Its
setup slack fell to +37.2 ps: the worst path now runs from the second stage
of the new minimum (``u_rtt.stage_min_45``) into a bank's dispatch head
(``u_disp.out_data``), inside the bank. The bank's M5 and M6 wiring
differs from release 1.0's, so the change is not confined to the lower
masks. Both stand in ``signoff/pending`` with their attempts.

Hand-off Views
==============

Files
-----

``make handoff`` writes the hand-off of each revision to
``build/handoff/<rev>/`` and then compares the two revisions' outlines and
pins; ``make handoff-base``, ``make handoff-final`` and ``make
handoff-compare`` run the parts. Every view is written from the routed
hand-off of each level (the ECO stage), and both revisions hold the base
revision's scheduler. In release 1.1 the final bank's views come from change
1's stage (``build/change1/ccsc_bank/8_change1.*`` and its views), the final
top's GDS is release 1.0's top streamed again with the changed banks, its
timing models are written on the changed bank's timing views, and its other
views are release 1.0's. The files of one revision are listed below; ``<level>``
is ``ccsc_top``, ``ccsc_bank`` and ``ccsc_sched``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``gds/<level>.gds``
     - Layout of the level; the top's holds the partitions and the macros
   * - ``lef/ccsc_top.lef``
     - Abstract of the top: outline, signal pins on M3 to M6, the supply
       pins (see `Power`_), the block's own obstructions on M1 to M7 and
       on the threshold implant layers, and the keep-out's obstructions on
       M1 to M4 with the comment lines of `Keep-out`_
   * - ``lef/<partition>.lef``
     - The partitions' abstracts that the top was built with
   * - ``lib/ccsc_top_<corner>.lib``
     - Timing model of the top at the slow, typical and fast corner, one
       written per corner with that corner alone loaded, from the
       constraints without input drivers
   * - ``lib/<partition>_<corner>.lib``
     - The partitions' timing views that the top was built with
   * - ``netlist/<level>.v``
     - Routed netlist without the physical-only cells (fill, tap, decap),
       with the scan chains
   * - ``netlist/<level>.phys.v``
     - Routed netlist with every cell and the supply connections
   * - ``spef/<level>.spef``
     - Parasitics of the flow's extraction. The kit's extraction rules hold
       one model, so the slow, typical and fast timing all read this file;
       sign-off extracts its SS and FF parasitics itself, and those stay in
       its run folders
   * - ``sdc/<level>.func.sdc``, ``sdc/<level>.shift.sdc``
     - Constraints of the functional and the shift mode as the routed design
       is timed: clocks propagated, and each port budget naming its
       reference register
   * - ``pins/<level>.pins.def``
     - Outline and pins: the die area and every pin with its direction, use,
       layer, shape and place
   * - ``signoff/<level>/``
     - The sign-off run's ``report.json``, its worst setup and hold paths at
       SS and FF in each mode, and ``inputs.tsv``, the checksum of each
       layout and constraint file that the run read beside that of the file
       handed over
   * - ``MANIFEST.tsv``
     - Every file of the revision with its size in bytes and its sha256

The hand-off stops when a level's sign-off verdict is not PASS, or when a
file that the run read differs from the one handed over. A GDS is the only
exception: each stream carries its date, so a GDS streamed again differs and
is listed, and the DEF that it was streamed from is compared instead.

``make handoff`` ran once in the clean checkout of the make signoff run at
commit 1646457, after that run, with an empty ``HOME``: it wrote 63 files
for each revision and the two manifests, found every level's sign-off
verdict PASS and the files that each run read the same as those handed
over, and compared the two revisions' outlines and pins the same, in 74 s
for both revisions.

Pin Comparison
--------------

``make handoff-compare`` runs ``scripts/compare_pins.py`` on the two
revisions' pin files of the top and of the bank, and on the two revisions'
bank abstracts. It fails on any difference in the die area or ``SIZE``, or
in a pin's name, direction, use, layer, shape or place, and names each
difference; it exits 0 when the files are the same, 1 on a difference and 2
when it cannot run. ``tests/faults/pin_file_fault.py`` moves one pin in a
copy of the final's pin file and passes only when the comparison exits 1
naming that pin. On the views of the make signoff run at commit 1646457 it
moved ``evt_valid`` by 2.16 um, and the comparison failed with that one
difference.
