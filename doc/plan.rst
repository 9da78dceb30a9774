.. ============================================================================
.. plan.rst
.. Specification: design, floorplan, clocking and budgets
.. ============================================================================

============================
enid-ccsc Specification
============================

.. sectnum::

Design
======

``ccsc_top`` is the congestion-control flow-state cache and event scheduler of
a 2x400G RDMA NIC, in ASAP7 at 900 MHz. It takes per-flow congestion events on
a 128-bit stream, merges the events of each flow that is waiting or running,
and holds one lock per microengine so that a flow runs on only one of the 16
engines at a time. The record of each flow (rate, window, RTT and ECN
history, 256 bits) is cached in four banks of 256 records each. Misses are
filled from context memory, and dirty records written back, over a 128-bit
AXI4 manager port on its own clock. The ports, encodings and registers are
specified in the interface document.

The block sustains one event in and one dispatch out per cycle when hits
spread over the banks. The hit latency, from event acceptance to dispatch, is
9 cycles in the base revision and 10 in the final revision, against the
requirement of at most 11.

The block is built as a hierarchy of three levels, each with its own
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Instances
     - Contents
   * - ``ccsc_top``
     - the die
     - Ingress and configuration, return buffer, bank input and dispatch
       queues, dispatch and rate outputs, AXI4 manager
   * - ``ccsc_sched``
     - ``u_sched``
     - Pending table, payload store (two 64x64 macros), 16 locks, issue
   * - ``ccsc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 64 sets of 4 ways, tag and state (four 64x28 macros), records (two
       256x128 macros), line state, miss and victim buffers

Two revisions are delivered. The base revision dispatches the newest raw RTT
sample. The final revision, the delay-based variant, computes the minimum and
a smoothed gradient of the record's eight RTT samples on each record read.
Only the bank unit ``ccsc_bank_rtt`` differs (section 12).

Units and Data Flow
===================

Paths
-----

Three paths run through the block.

* Event path. The ingress register (top, west) feeds the scheduler, which
  matches the flow and merges or allocates. An issue takes a lock, reads the
  payload and goes to its bank's input queue in the crossbar band. The bank
  looks up the record and sends the dispatch to its dispatch queue, and the
  dispatch mux loads the east output register.
* Return path. The return buffer (top, west) looks up the engine table for
  flow and bank, releases the lock, and sends the update into its bank's input
  queue. The bank writes the record and sets the dirty bit. The rate field
  goes to the rate output in the east region.
* Miss path. The bank's miss buffer sends a read request to the AXI4 manager
  (top, south-west), which crosses to ``aclk`` and back through asynchronous
  FIFOs. The fill is written to the tag and data macros and the look-up is
  replayed. A dirty victim is read into the victim buffer in the miss
  look-up's own data-macro cycle and written back.

Scheduler
---------

The pending table has ``PEND_ENTRIES`` entries (64). Each entry keeps its flow
ID, bank, lock index, valid and ready bits in flops, and its 128-bit merged
payload in two ``fakeregfile_64x64`` macros (low and high halves). Each of the
16 locks keeps the flow and bank of the engine's current record.

In one cycle an event's flow ID is compared with every entry and every lock.
The locks are seen as they stand after this cycle's release. The table then
commits a merge (the flow has an entry), an allocation of a waiting entry (the
flow holds a lock) or an allocation of a ready entry. A waiting entry becomes
ready on the release of its flow's lock.

An issue needs a ready entry, a free engine, and an issue credit and a miss
credit for the entry's bank. It picks the entry and the engine round robin,
takes the lock, reads the payload and frees the entry. Merges and issues share
the payload read port of the 1R1W macros (section 3.3).

Bank
----

Each bank holds 64 sets of 4 ways. Bank, set and tag come from an invertible
mix of the 24-bit flow ID (2 bank bits, 6 set bits, 16 tag bits), so the flow
of a victim is rebuilt from its tag, set and bank. Each way has one
``fakeram7_64x28`` macro holding the tag word {tag[15:0], state[11:0]}, written
only by fills. State bit 11 marks a fill with a read error, and bits 10:0 are
written 0. The record is split over two ``fakeram_256x128`` macros (bits 127:0
and 255:128) addressed by {set, way}. Valid, dirty, pin, filling and pseudo-LRU
bits (3 a set) are flops cleared by reset.

The four tag macros are read together, and hit, way and state come out in the
same cycle. The way drives the data macro address in that cycle, as in the tag
RAM of *A 110-MHz/1-Mb Synchronous TagRAM*, section III, where hit and state
are output together. The dirty bit is set one cycle after the look-up from a
held index, as that tag RAM writes its dirty bits (same section), so the tag
macros are never rewritten on an update.

A bank takes one operation a cycle from its input queue into one in-order
pipeline. Fills and replays take the slot first. The miss buffer has 4 entries
{flow, engine, payload, way, state} and the victim buffer 2 records.

Top
---

The top holds the units below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Unit
     - Region
     - Function
   * - Ingress
     - west
     - Ingress register (E0), 4-entry skid FIFO, pending-table credits,
       type decode, reserved types dropped
   * - Configuration
     - west
     - Register decode, counters, drain and flush sequencer
   * - Return buffer
     - west
     - Input register and 8 slots, engine table (dispatched, flow, bank),
       update, release and rate registers (E15), return credits
   * - Bank input queues
     - band
     - Per bank 4 issue slots and 4 update slots with an arrival-order FIFO,
       update first on a tie, passed in one cycle when empty
   * - Dispatch queues and mux
     - band, east
     - Per bank 4 entries passed in one cycle when empty, round robin over the
       banks into the ``disp_`` register
   * - Fill and write-back
     - band
     - Fill beats broadcast to the banks, write-back beats collected round
       robin
   * - Rate
     - east
     - Rate queue and response queue (4 entries each), alternation,
       ``rate_`` register
   * - AXI4 manager
     - south-west
     - Read and write requests, asynchronous FIFOs (AR, AW, W, R, B, 4
       entries, Gray pointers), ``aclk`` registers, counters
   * - Reset control
     - west
     - Synchronisers and the crossing reset handshake (section 8)

SRAMs, clock gates and synchronisers are used only through their wrappers
(``ccsc_sram_64x28``, ``ccsc_sram_256x128``, ``ccsc_rf_64x64``, ``ccsc_icg``,
``ccsc_sync2``).

Decisions of This Specification
-------------------------------

The following decisions refine the first plan of the block, each for the
reason given.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Decision
     - Reason
   * - Pending-table credits between top and scheduler, in place of a count
       of reserved entries behind a registered ``evt_ready``
     - The ingress sends an event only with a credit, so no allocation can
       find the table full (DR-02) and no margin has to be derived from the
       pipeline depth.
   * - The dispatched bit of each engine is kept in the top's engine table
       next to the ``disp_`` register, not in the scheduler's locks
     - The return path needs it in the cycle the return reaches the head of
       the buffer, without a round trip to the scheduler.
   * - One AXI write ID per bank
     - Write-backs of a bank complete in order, so two write-backs of one flow
       reach memory in order.
   * - The fill sets the pin of its line
     - Between a fill and its replay no other miss can take the line as its
       victim, which would make the replay miss again.
   * - Crossbar band 60 um tall (first estimate 48 um)
     - The M6 straps and the queues' own wiring take part of the tracks
       (section 6.3).
   * - Partition ``rst_n`` not registered at the pin
     - Every ``clk`` register leaves reset at the same edge (section 8).

Pipeline
========

Hit Latency
-----------

The edges of an uncontended hit are listed below. E0 is the edge at which the
event is accepted, and the latency is counted to the edge that loads the
``disp_`` register.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Edge
     - Base
     - Final
   * - E0
     - Ingress register (top)
     - same
   * - E1
     - Scheduler input register
     - same
   * - E2
     - Match committed, entry allocated ready
     - same
   * - E3
     - Issue committed, lock taken, payload read address in the macros
     - same
   * - E4
     - Issue output register
     - same
   * - E5
     - Bank input register (input queue passed when empty)
     - same
   * - E6
     - Tag macros read, compare follows
     - same
   * - E7
     - Data macros read at {set, way}
     - same
   * - E8
     - Bank output register
     - RTT stage register
   * - E9
     - ``disp_`` register (dispatch queue passed when empty)
     - Bank output register
   * - E10
     -
     - ``disp_`` register

The latency is 9 cycles (base) and 10 (final), a margin of 2 and 1 cycles
against 11. A register added on a long wire of this path comes out of that
margin and out of the lock loop below.

Lock Loop
---------

An engine is held from the issue that takes its lock to the release by its
return. The edges below assume an engine that returns 4 cycles after it sees
``disp_valid``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Base
     - Final
     - Event
   * - E3
     - E3
     - Lock taken
   * - E9
     - E10
     - ``disp_`` register loaded
   * - E10
     - E11
     - Engine sees the dispatch
   * - E14
     - E15
     - Return sampled into the return input register
   * - E15
     - E16
     - Return accepted, update, release and rate registers loaded
   * - E16
     - E17
     - Engine taken by a new issue, which sees the release in its cycle
   * - E17
     - E18
     - A waiting entry of the same flow, ready from the release, is issued

An engine is therefore held 13 cycles a dispatch (final 14). Sixteen engines
sustain 16/13 = 1.23 dispatches a cycle (final 1.14), a margin of 3 cycles
(final 2) against the 16-cycle loop at which the engines would limit the
dispatch rate to one a cycle.

Scheduler Rules
---------------

The scheduler keeps the following rules. They settle the cases of the design
review findings DR-02 and DR-03 and of section 11.1 of the interface.

* The match sees the locks after this cycle's release. An event whose flow is
  released in its match cycle allocates a ready entry or merges into the
  flow's entry, which the release makes ready.
* A release makes ready a waiting entry allocated in the same cycle. A flow
  never has a waiting entry and no lock.
* The issue decision sees this cycle's release, so a released engine can take
  a new flow in the cycle of its release. A waiting entry of the released flow
  becomes ready at the end of that cycle and is issued one cycle later.
* An event that matches an entry in the cycle in which that entry is issued is
  folded into the issue's payload, and its merge write is dropped.
* Merge reads take the payload read port first. A merge into the entry
  written in the cycle before takes the old payload from the write register
  and leaves the port free. An issue that meets a merge read waits a cycle.
* While an issue waits on the read port, the scheduler returns no
  pending-table credits. The ingress then stops once its credits are spent, so
  an issue waits at most PEND_ENTRIES + 4 cycles.
* Every read of the payload store returns the newest payload. A read at the
  edge of a write to the same entry takes the write data.

Bank Rules
----------

The bank pipeline has three stages after the input register. Stage 0 (E5)
hashes the flow, drives the tag macro address and reads the set's line state.
Stage 1 (E6) compares the four tags, picks hit or victim and drives the data
macro address. Stage 2 (E7) reads or writes the data macros and registers the
line-state change of the operation, which is applied at the next edge from the
held index. The operation one slot behind sees that change through a bypass.
The bank keeps the following rules.

* Hit means valid, not filling and tag equal.
* An issue or replay look-up that hits sets the pin of its line. An update
  look-up always hits (its line is pinned), writes the data macros in its
  stage 2 cycle, and sets dirty and clears the pin in its line-state change.
* A miss takes its victim in its own look-up. The victim is chosen among the
  ways that are neither pinned nor filling, invalid ways first, then by
  pseudo-LRU. Its valid bit clears and its way is marked filling. A dirty
  victim's record is read into the victim buffer in the same stage 2 cycle.
* A miss with no victim, or with a dirty victim and the victim buffer full,
  waits in its miss buffer entry and retries when a way or a buffer entry
  frees.
* A miss to a flow held in the victim buffer is filled from the newest copy,
  and older copies of that flow are marked stale. Victim entries free in order
  on ``wb_done``.
* When both beats of a read have arrived, a fill operation writes the tag word
  and both data halves, sets valid and pin, and clears filling. The replay
  then hits, dispatches and returns the miss credit.
* A look-up that may dispatch holds a dispatch credit. A miss returns it.
* A flush, sent only while no line is pinned and the bank is idle, writes back
  every dirty line through the victim buffer and invalidates every line.

Credit Loops
============

Every queue that cannot stall its writer is covered by credits. The loops, the
cycles from taking a credit to its next use, and the rates they sustain are
given below. The loop lengths are by the pipeline above and are confirmed by
the ``workload`` run.

.. list-table::
   :header-rows: 1
   :widths: 20 9 25 10 18 18

   * - Credit
     - Count
     - Taken, returned
     - Loop
     - Sustained rate
     - Needed
   * - Pending table
     - 64
     - Ingress commit (E0), merge (E2) or issue (E3)
     - about 6
     - 1 a cycle
     - 1 a cycle
   * - Issue, per bank
     - 4
     - Issue (E3), issue leaves the input queue (E5)
     - about 5
     - 0.8 a cycle
     - 0.25 a cycle
   * - Miss, per bank
     - 4
     - Issue (E3), hit registered in the bank (E8)
     - about 8
     - 0.5 a cycle
     - 0.25 a cycle
   * - Dispatch, per bank
     - 4
     - Look-up (E5), entry leaves the dispatch queue (E9)
     - about 6
     - 0.67 a cycle
     - 0.25 a cycle
   * - Return buffer
     - 8
     - Engine sends, ``ret_credit`` (E16 for E14)
     - 2 in the block, the rest at the engines
     - 1 a cycle up to 6 cycles at the engines
     - 1 a cycle
   * - Update slots, per bank
     - 4
     - Return accepted (E15), update leaves the queue (E16)
     - about 3
     - more than 1
     - 0.25 a cycle
   * - Rate queue
     - 4
     - Return accepted, word leaves
     - about 3
     - 1 a cycle
     - 1 a cycle
   * - Response queue
     - 4
     - Read committed, response leaves
     - about 4
     - 1 a cycle
     - not specified

The return buffer depth follows from its loop. A return sampled at E14 is
accepted at E15 and its credit is in the ``ret_credit`` register at E16. With
engines that send in the cycle after they see a credit, 3 credits would keep
one return a cycle. The other 5 cover the engines' credit counter and up to
two register stages each way in the NIC, and absorb the cycles in which the
head waits for an update slot or the rate queue.

Memories
========

The block holds 26 macros, listed below. All pins are on the macro's left
edge on M4. A macro mirrored about the vertical axis (MY) faces its pins to
the right.

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 26 26

   * - Macro
     - Size (um)
     - Count
     - Use
     - Wrapper
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 16
     - Tag and state, one per way, 4 a bank
     - ``ccsc_sram_64x28``
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - Record halves, 2 a bank
     - ``ccsc_sram_256x128``
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 2
     - Payload halves, scheduler
     - ``ccsc_rf_64x64``

The kit gives the 64x28 macro an empty model and the register file a model
with other ports, so the project keeps its own simulation models of all three
in ``tb/models``, with the pins of the LEF views. A read at the edge of a write
to the same word returns the old word, the output holds between reads, and a
write of the 256x128 macro replaces the word.

The macros have a typical timing view only. It gives 0.218 ns clock to output,
and 0.050 ns setup and 0.050 ns hold on every input. Timing uses a 10% derate
on the macros, so every figure that rests on them is an estimate. The hold
need is met by buffers near each pin, about five an input at the fast corner.
Each data macro has 139 inputs on one edge, so a 4 um strip along its pin
edge is held to a placement density of 60% to leave room for them.

The macros' clock pins are taken off the clock tree builder's macro tree and
hung on the register tree after it is built, so their arrivals match the
registers that drive and take their pins.

The tightest bank path runs from the tag macros through the compare to the
data macro address. It has 1.111 - 0.24 (tag access with derate) - 0.055
(data setup with derate) - 0.035 (uncertainty) = 0.78 ns for the compare, the
way encode, the address mux and about 20 um of wire. The tag macros therefore
sit next to the data macros' address pins (section 6.4).

Floorplan
=========

Die
---

The die is derived from its contents. Its height is the stack of a bank row,
the crossbar band and a second bank row, and its width follows from the
aspect ratio of about 1.4:1 that the requirements set.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Value
     - Derivation
   * - Bank outline
     - 88 x 92 um
     - Section 13.2
   * - Crossbar band
     - 60 um
     - Section 6.3
   * - Edge spacing, north and south
     - 4 um
     - Channel for the bank rows' edges
   * - Die height
     - 252 um
     - 4 + 92 + 60 + 92 + 4
   * - Die width
     - 353 um
     - 1.4 x 252
   * - Die area
     - 88,956 um\ :sup:`2`
     -

The width left over by the ratio goes to the west region, which keeps its
cells at low density. The outline is a planned estimate, re-derived from the
first synthesis and frozen at RTL freeze.

Regions and Partition Outlines
------------------------------

The die coordinates below have their origin at the south-west corner. The
partitions are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 22 24

   * - Instance
     - Position
     - x (um)
     - y (um)
     - Orientation, port edge
   * - ``u_bank0``
     - north-west
     - 146 to 234
     - 156 to 248
     - R0, south
   * - ``u_bank1``
     - north-east
     - 238 to 326
     - 156 to 248
     - R0, south
   * - ``u_bank2``
     - south-west
     - 161 to 249
     - 4 to 96
     - MX, north
   * - ``u_bank3``
     - south-east
     - 253 to 341
     - 4 to 96
     - MX, north
   * - ``u_sched``
     - west
     - 65 to 142
     - 164 to 241
     - R0, south

The top's own logic is placed in three regions, which together with the
partitions and the keep-out cover the die.

* West region. Everything west of the banks (x below 146 north of y = 96, x
  below 161 south of it), less the scheduler. The ingress, configuration and
  return buffer sit at the west edge level with the band, the scheduler north
  of them, and the AXI4 manager in the south part above its pins.
* Crossbar band. x from 146 to 341, y from 96 to 156. It holds the bank input
  queues, the dispatch queues and the first stage of the dispatch mux, the
  fill broadcast and the write-back collection, and the repeaters of every
  east-west bus.
* East region. x from 341 to 353 below the keep-out, and x from 326 to 353
  between y = 156 and the keep-out. It holds the last stage of the dispatch
  mux, the rate unit and the ``disp_`` and ``rate_`` registers.

The keep-out pushes the north bank row 15 um west of the south row (25 um of
keep-out and 2 um of spacing, less the 12 um east region beside the south-east
bank). The north-east bank is the farthest bank from the east pins.

Crossbar Band
-------------

The top routes M7 only, which is vertical, so no east-west top wire can cross
a partition. Every east-west bus runs in the band, and every bank has its
whole port edge on it. The worst cut lies between the west and east banks. The
nets that cross it are counted below.

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Bus
     - Nets
     - Notes
   * - Issue to the east banks' input queues
     - 159
     - valid, bank, engine, flow, payload
   * - Update to the east banks' input queues
     - 287
     - valid, bank, engine, flow, record
   * - Dispatch of the west banks to the east region
     - 389
     - after a 2:1 stage west of the cut
   * - Fill beats to the east banks
     - 134
     - two valids, slot, last, error, data
   * - Write-back beats of the east banks
     - 155
     - after a 2:1 stage east of the cut
   * - Miss read requests of the east banks
     - 54
     - two banks of 27
   * - Rate updates and configuration responses to the east region
     - 108
     -
   * - Credits, handshakes, flush and status
     - 20
     -
   * - Scan chains, scan enable, reset
     - 10
     -
   * - Total
     - 1,316
     -

The horizontal layers give the following tracks per um of band height. M4 has
a 0.048 um pitch (20.8 tracks). M6 has a 0.064 um pitch (15.6 tracks), of
which the M6 straps (a VDD and VSS pair of 0.288 um every 5.4 um) take about
14%, leaving 13.4. M2 is left to the cells. At 75% usable, 60 um gives
60 x 34.2 x 0.75 = 1,539 tracks, so the through nets take 86% and leave about
220 tracks with M2 for the queues' own wiring. The first estimate of 48 um
would leave the through nets at 107% of the usable tracks. The band is
confirmed, and resized if needed, from the congestion map of the first top
global route with the partition abstracts (DR-10).

Macro Placement and Orientation
-------------------------------

Within a bank (coordinates of the bank in R0, port edge at y = 0) the macros
are placed as follows. The south banks are the same layout mirrored (MX).

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - Macro
     - Orient.
     - x (um)
     - y (um)
     - Pins face
   * - Record bits 127:0
     - MY
     - 2.0 to 18.72
     - 6.0 to 90.0
     - east
   * - Record bits 255:128
     - R0
     - 69.28 to 86.0
     - 6.0 to 90.0
     - west
   * - Tag way 0, way 1
     - MY
     - 22.0 to 36.63
     - 82 to 88, 74 to 80
     - east
   * - Tag way 2, way 3
     - R0
     - 51.37 to 66.0
     - 82 to 88, 74 to 80
     - west

The data macros stand along the bank's west and east edges with their pins
facing inward, 6 um clear of the port edge so that no macro blocks it. Their
address and control pins are at the north end and their read data pins at the
south end, next to the port edge. The tag macros and the compare column
between them (x from 36.63 to 51.37) sit next to the data macros' address
pins. The record path runs from the read data pins south to the output
register at the port edge. The input register is at the port edge and drives
the tag macro address about 75 um north, which has a whole cycle.

Within the scheduler (R0, port edge at y = 0) the payload macros are placed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - Macro
     - Orient.
     - x (um)
     - y (um)
     - Pins face
   * - Payload bits 63:0
     - MY
     - 42.0 to 50.36
     - 8.0 to 36.0
     - east
   * - Payload bits 127:64
     - R0
     - 62.0 to 70.36
     - 8.0 to 36.0
     - west

The merge logic and the issue output register sit between the two macros and
below them at the port edge. The flow-ID table and its comparators fill the
middle of the scheduler, around the event input register.

Pins by Edge
------------

The top's pins are placed as follows. Pins on the west and east edges use M4
and M6, and pins on the south edge M3 and M5.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Ports
     - Placement (um)
   * - West
     - ``ret_*`` (262)
     - y 66 to 120
   * - West
     - ``rst_n``, ``clk``
     - y 123, y 126 (level with the band's centre)
   * - West
     - ``evt_*`` (130)
     - y 130 to 160
   * - West
     - ``scan_*`` (25)
     - y 170 to 180
   * - East
     - ``disp_*`` (389)
     - y 78 to 174, centred on the band
   * - East
     - ``rate_*`` (65)
     - y 180 to 196
   * - South
     - ``m_axi_*`` (410), ``aclk``
     - x 10 to 150, ``aclk`` at x 80
   * - North
     - none
     -

No pin lies on the east edge at or above y = 227, which is the keep-out.

Each partition has all its pins on its port edge, on M3 and M5. A bank has
about 1,010 pins on an 88 um edge. The input, fill, write-back and miss
request pins take the west half, the dispatch output the east half, and
clock, reset, credits, flush and scan the middle. Half the pins on each layer
use about one M3 track in five and one M5 track in four. The scheduler has
about 320 pins on its 77 um edge, the event input in the west part, the issue
output and credits in the east part, and ``clk`` in the middle.

Keep-out
--------

The keep-out for the chip's process and thermal monitor is the square x from
328 to 353, y from 227 to 252. It holds no cells, no rows and no rails, and no
routing on M1 to M4. Power straps on M5 and above may cross it. The north-east
bank keeps 2 um from it.

Channels
--------

A channel is a space between partitions, or between a partition and the die
edge or keep-out, that holds no top logic besides repeaters. The requirements
limit it to 12 um. The channels of this floorplan are listed below. Every
other space belongs to a logic region.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Channel
     - Width
   * - South bank row to the south edge, north bank row to the north edge
     - 4 um
   * - Between the two banks of a row
     - 4 um
   * - Scheduler to the north-west bank
     - 4 um
   * - North-east bank to the keep-out
     - 2 um

The floorplan script reports the outline and every empty rectangle between
partitions, keep-out, regions and edges, measured against 12 um (DR-13).

Clocking
========

``clk`` enters on the west edge level with the band's centre. The top builds
a trunk east along the band to its end at the east region. Branches from the
trunk reach the five partition clock pins, each in the middle of its port
edge, and the top's registers. ``aclk`` enters on the south edge and clocks
the AXI4 manager's ``aclk`` side only.

The top's ``clk`` registers fall into two groups.

* Partition tier. Every top register that faces a partition (queues, fill and
  write-back stages, update and release registers) is balanced to the
  partitions' register latency, so the paths between them carry no skew.
* Port tier. The registers at the ``clk`` ports (the ``evt_`` and ``ret_``
  input registers, ``evt_ready`` and ``ret_credit``, and the ``disp_`` and
  ``rate_`` output registers) share one lower latency. The east output
  registers hang on an early branch near the end of the trunk (DR-12), and the
  west port registers are delayed to match them.

Port budgets count from the mean clock arrival at the port registers, and the
sign-off clock check holds the port registers near that mean. The port tier
thus keeps every port budget whatever the partitions' latency. The paths from
the partition tier to the east output registers lose the difference, and the
paths from the west port registers into the partition tier gain it in setup
and need it as hold delay. The planned latencies are estimates, to be measured
after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Point
     - Latency (ns)
     - Note
   * - Trunk, ``clk`` pin to the far partition clock pins
     - about 0.15
     - estimate
   * - Partition insertion delay
     - about 0.25
     - estimate, each partition's own tree
   * - Partition tier
     - about 0.40
     - trunk plus insertion
   * - Port tier
     - about 0.20
     - trunk end plus a short branch
   * - Difference taken by the bank to ``disp_`` path
     - about 0.20
     - section 10.3

Inside each partition the macros' clock pins hang on the register tree
(section 5). The partitions' trees are built with the clock wire estimate of
M5.

Reset
=====

The block has one reset input, ``rst_n``, active low. It is synchronised into
``clk`` and into ``aclk`` by ``ccsc_sync2``. Every register uses a synchronous
reset, because the ASAP7 scan flops have no asynchronous reset, and only
control state is reset. The ``clk`` copy drives the ``rst_n`` pins of the
partitions and the top's ``clk`` logic, so every ``clk`` register leaves reset
at the same edge. The net runs from the synchroniser, placed at the west end
of the band, to every ``clk`` register in one cycle (section 10.2).

The crossings between the two domains use a reset handshake. Each domain's own
reset is synchronised into the other domain. Each side of the crossing is held
in reset while its own reset or the other domain's is seen, and its Gray
pointers are cleared only once the other side is known to be in reset as well.
A pointer thus never jumps under a running reader, and no AR or AW request is
issued while either domain is in reset.

What a reset does at the ports, its timing, and what a reset of one clock
domain alone would mean are specified in section 10 of the interface. A reset
of one domain alone cannot happen from the pins, because both synchronisers
take ``rst_n``, and the integration requires both clocks to run for at least
16 ``aclk`` cycles while it is low. The AXI4 interconnect and the engines are
reset with the block. The engines start with no return credit and get 8
``ret_credit`` pulses in the first 8 cycles after the ``clk`` domain leaves
reset, so no return from before the reset can be stored.

Power Grid
==========

Each partition has M1 and M2 rails on the cell rows, M5 straps (0.12 um, a
VDD and VSS pair every 5.4 um) and M6 straps (0.288 um, a pair every 5.4 um),
with its supply pins on M6. A macro grid connects each macro's M4 supply pins
to M5 over the macro. The top has the same grid in its regions and adds M7
straps (a VDD and VSS pair every 10.8 um) over the whole die, joined to the
partitions' M6 straps. The M6 to M7 vias use a cut pitch of 0.34 um. The
keep-out has no rails and no metal below M5.

The static drop limit of 3% per rail is shared between the levels, since their
drops add (DR-11). The top may drop 1% from its supply points on M7 to the
partitions' supply pins and to its own cells. A partition may drop 2% from its
pins to its cells and macros. Each level's own sign-off reports its drop, and
the project's script adds the top's drop at each partition's pins to that
partition's worst drop. The drop is computed with 1.0 mW per 64x28 macro,
4.5 mW per 256x128 macro and 2.0 mW per 64x64 macro, and the cells' power from
the activity of the ``workload`` run.

Timing Budgets
==============

Top Ports
---------

The requirements set the top's port budgets below. Each counts from the mean
clock arrival at the port registers, and the block's share is the period less
the budget and the setup uncertainty of 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Block's share (ns)
   * - ``evt_*``
     - clk
     - 0.40
     - 0.40
     - 0.676
   * - ``ret_*``
     - clk
     - 0.50
     - 0.50
     - 0.576
   * - ``disp_*``
     - clk
     -
     - 0.50
     - 0.576
   * - ``rate_*``
     - clk
     -
     - 0.60
     - 0.476
   * - ``m_axi_*``
     - aclk
     - 0.75
     - 0.75
     - 0.881
   * - every port, mode ``shift``
     - both
     - 3.0
     - 3.0
     - 6.965

Partition Ports
---------------

Every partition port is registered next to its pin, except where the table
below says otherwise. Of the 1.111 ns period, the top owns 0.6 (0.667 ns) for
the wires and logic between partitions, and each end has 0.2 (0.222 ns) inside
its partition. A partition's input and output delays are thus 0.8 of the
period, and its own share is 0.222 ns less the 35 ps of uncertainty, which is
0.187 ns for a clock to output or a pin to register path. The minimum delays
are 0, so each partition holds hold at its own pins and the top holds hold on
its wires.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Ports
     - Level
     - Input max (ns)
     - Output max (ns)
     - Shift (ns)
   * - every port not listed below
     - sched, bank
     - 0.889
     - 0.889
     - 8.0
   * - ``rel_valid``, ``rel_engine``
     - sched
     - 0.40
     -
     - 8.0
   * - ``wb_ready``, ``mr_ready``
     - bank
     - 0.55
     -
     - 8.0
   * - ``rst_n``
     - sched, bank
     - 0.45
     -
     - 8.0
   * - ``bank_id``, ``scan_en``
     - sched, bank
     - constant
     -
     - constant

The exceptions are inputs that feed logic before their first register. The
release drives the issue decision in its own cycle (section 3.3), so the
scheduler keeps 0.676 ns for it. Its register in the top sits within about
60 um of the scheduler's port edge. The bank's write-back and miss request
handshakes advance their output registers in the cycle, and their top
registers sit in the band next to the bank. The reset has 0.626 ns inside a
partition for its buffer tree, since it is not registered at the pin.

Wires Between Partitions
------------------------

The top's longest paths and their budgets are listed below. Wire delay on M4
and M6 with repeaters is taken as about 1 ps per um at the slow corner, an
estimate to be measured at the first global route.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Path
     - Length (um)
     - Budget (ns)
     - Content
   * - Scheduler issue register to the far bank's input register (E4 to E5)
     - about 260
     - 0.667
     - input queue pass-through mux
   * - Update register to the far bank's input register (E15 to E16)
     - about 330
     - 0.889
     - input queue pass-through mux
   * - West bank output register to ``disp_`` register (E8 to E9)
     - about 190
     - 0.667 - 0.20 = 0.47
     - queue pass-through, round robin 2:1 and 2:1
   * - Return head to the rate queue in the east region
     - about 330
     - one register stage in the band
     - outside the latency paths

Only the dispatch path crosses from the partition tier to the port tier, and
its 0.47 ns for about 190 um and two mux levels is the tightest. A register
added on it would cost a cycle of hit latency and lock loop.

Scan
====

The design has 12 scan chains, assigned as in section 9 of the interface. Two
are for the scheduler, two for each bank, one for the top's ``clk`` registers and
one for its ``aclk`` registers. ``scan_out`` is tied low in the RTL and the
chains are stitched in the netlist. The flops are swapped for scan flops after
the floorplan and stitched by location after a first global placement, in
each partition and in the top. No chain crosses a clock domain, and no chain
ends on the first stage of a synchroniser. ``scan_en`` gets a buffer tree, and
each clock gate takes it as its test enable, so shift clocks every register.

The planned chain lengths are estimates, to be counted in the stitched
netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops a chain
     - Source of the estimate
   * - Scheduler, 2
     - about 1,600
     - 3,200 flops, table and locks most
   * - Bank, 2 each
     - about 1,900 (final 2,100)
     - line state, buffers, stage registers
   * - Top ``clk``, 1
     - about 19,600
     - queues and return buffer (section 13.2)
   * - Top ``aclk``, 1
     - about 900
     - AXI4 registers and FIFO storage

The top ``clk`` chain is about ten times longer than the others and sets the
shift time, about 196 us a load at 100 MHz (section 15).

Revisions
=========

The base and final revisions share every level name, port, outline, pin and
limit. They differ in one source file, ``rtl/ccsc_bank_rtt.v`` for the base
and ``rtl/final/ccsc_bank_rtt.v`` for the final, and each revision has its own
design description, selected by the configuration variable ``rev``. No
instance overrides a parameter.

The final unit adds one pipeline stage, so the hit latency is 10 cycles and
the lock loop 14. It adds about 8% to each bank's cells, which raises the
bank's utilisation from 51% to about 55% in the same outline. The final's bank
floorplan reads the base's committed outline and pin files, and the top
floorplan is the same for both.

Sizes and Margins
=================

Pending Table Depth
-------------------

The requirements accept 32 to 96 entries, and this plan allows 32 to 64 with
64 planned. The table does not set the throughput. A credit is held about 6
cycles for an event that allocates and issues at once (section 4), so 6
entries sustain one event a cycle. The depth sets how many distinct flows can
wait while the engines are busy, which is the coalescing depth. Above 64
entries the payload needs a second pair of 64-row macros, which would make 28
macros against the 26 of the requirements, so it is not planned. Each entry
costs about 150 to 190 cells (32 flops, a 24-bit comparator, its share of the
pick and encode logic and its write enables). At 32 entries the scheduler
would shrink by about 5,500 cells. The depth stays 64 unless the first
synthesis misses the scheduler's 46% utilisation in its outline.

Cell Estimates and Outlines
---------------------------

The cell estimates of the requirements and the outlines derived from them are
given below, with an average cell area of 0.125 um\ :sup:`2` taken as an
estimate until the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 14 18 20

   * - Level
     - Cells
     - Cell area (um\ :sup:`2`)
     - Macros (um\ :sup:`2`)
     - Utilisation
     - Outline (um)
   * - Bank
     - 20,000
     - 2,500
     - 3,160
     - 51% (final 55%)
     - 88 x 92
   * - Scheduler
     - 20,000
     - 2,500
     - 468
     - 46%
     - 77 x 77
   * - Top, own
     - 12,000 (requirements)
     - see below
     -
     - not set
     - 353 x 252

The bank outline gives 8,096 - 3,160 = 4,936 um\ :sup:`2` for cells, and
2,500 / 4,936 = 51%. With 8% more cells in the final, 2,700 / 4,936 = 55%.
The scheduler gives 5,929 - 468 = 5,461 um\ :sup:`2`, and 2,500 / 5,461 = 46%.
The estimates sum to 112,000 cells, about 118,000 placed with the clock trees
and repair.

The queue depths fixed for the top hold the following flops.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Storage
     - Flops
     - Count
   * - Bank input queues
     - 7,136
     - 4 x (4 x 156 + 4 x 284 + 24)
   * - Dispatch queues and ``disp_`` register
     - 6,597
     - 4 x 4 x 388 + 389
   * - Return input register, 8 slots, engine table, E15 registers
     - 3,070
     - 261 + 8 x 260 + 16 x 27 + 297
   * - AXI4 manager and FIFOs
     - about 2,000
     - 5 FIFOs of 4, ``aclk`` registers
   * - Ingress register and skid FIFO
     - 660
     - 5 x 128 and control
   * - Rate unit, configuration and counters
     - about 975
     -
   * - Total
     - about 20,500
     -

With read multiplexers, control and about one repeater every 50 um on each of
the 1,316 band nets, the top's own cell count is estimated between 30,000 and
40,000, well above the requirements' estimate of 12,000 and above the ceiling
of 24,000 cells in the top's limits. The first synthesis measures it (to be
measured). The band would then also hold about 6,500 um\ :sup:`2` of cells in
its 11,700 um\ :sup:`2`, a density of about 55% beside the through routing.

Margins
-------

The main margins of this plan are summarised below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Plan
     - Margin
   * - Hit latency
     - 9 (final 10) cycles
     - 2 (final 1) against 11
   * - Lock loop
     - 13 (final 14) cycles
     - 3 (final 2) against 16
   * - Band tracks at the worst cut
     - 1,316 nets on 1,539 usable
     - 14%
   * - Tag to data address path
     - 0.78 ns for logic and wire
     - to be measured
   * - Partition pin to register
     - 0.187 ns
     - one buffer and the flop setup
   * - Dispatch path, bank to east register
     - 0.47 ns for 190 um and two muxes
     - about 0.13 ns by the wire estimate
   * - Static IR drop
     - 1% top, 2% partition
     - 3% in all
   * - Pending table
     - 64 entries
     - 58 beyond the 6 that throughput needs

Protocol Model
==============

The write-back order, the victim buffer and the miss replay are the bank's
main protocol, so they are model-checked in Murphi before the bank RTL is
frozen. One model covers the messages between a bank, its victim buffer, the
AXI4 read and write channels (with reordering between IDs) and memory, at the
smallest size at which requests collide. A second model follows the bank
pipeline cycle by cycle, with its tables and only the bypasses stated in
section 3.4. Both check ownership, data, order and deadlock. They had not been
run when this version was written. Their findings, what their writer had to
decide, and what each model leaves out will be added here, and each
counterexample becomes a bench case.

Open Risks
==========

The following weaknesses are known from this plan and are not yet settled.

* The top's own cell count is estimated at 30,000 to 40,000 against a ceiling
  of 24,000 (section 13.2). The storage is set by the queue depths. Keeping
  the function with fewer top cells needs a change of those depths or a move
  of the dispatch queues into the banks, which the first synthesis will
  decide.
* The band carries about 1,316 nets and about 55% cell density together. Its
  height is set from a track count, and the first top global route confirms
  it.
* The top ``clk`` scan chain holds about 19,600 flops against about 1,600 to
  2,100 in the other chains, so shift time is ten times what balanced chains
  would give. Balancing needs more top chains, which is a change of the
  ``scan_*`` port width.
* The macros have a typical view only, so the bank's tag to data path and the
  hold buffers on the macro pins are estimates until sign-off at both corners.
* A drain and flush waits for every engine without a time limit (interface,
  section 8.2).
