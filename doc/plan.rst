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
     - Ingress and configuration, return buffer, bank input queues, dispatch
       mux, rate output, AXI4 manager
   * - ``ccsc_sched``
     - ``u_sched``
     - Pending table, payload store (two 64x64 macros), 16 locks, free
       engine queue, issue
   * - ``ccsc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 64 sets of 4 ways, tag and state (four 64x28 macros), records (two
       256x128 macros), line state, miss and victim buffers, dispatch FIFO

Two revisions are delivered. The base revision dispatches the newest raw RTT
sample. The final revision, the delay-based variant, computes the minimum and
a smoothed gradient of the record's eight RTT samples on each record read.
Only the bank unit ``ccsc_bank_rtt`` differs (see `Revisions`_).

Units and Data Flow
===================

Paths
-----

Three paths run through the block.

* Event path. The ingress register (top, west) feeds the scheduler, which
  matches the flow and merges or allocates. An issue takes a lock, reads the
  payload and goes to its bank's input queue in the crossbar band. The bank
  looks up the record and writes the dispatch into its own dispatch FIFO. The
  dispatch mux takes one bank's FIFO head a cycle into the east output
  register.
* Return path. The return buffer (top, west) looks up the engine table for
  flow and bank, releases the lock, and writes the update into its bank's
  input queue. The bank writes the record and sets the dirty bit. The rate
  field goes to the rate output in the east region.
* Miss path. The bank's miss buffer sends a read request to the AXI4 manager
  (top, south-west), which crosses to ``aclk`` and back through asynchronous
  FIFOs. The read beats pass the fill stage register in the crossbar band
  on their way to the bank. The fill is written to the tag and data macros
  and the look-up is replayed. A dirty victim is read into the victim buffer
  in the miss look-up's own data-macro cycle and written back through the
  write-back stage register in the band.

Scheduler
---------

The pending table has ``PEND_ENTRIES`` entries (64). Each entry keeps its flow
ID, bank, lock index, valid and ready bits in flops, and its 128-bit merged
payload in two ``fakeregfile_64x64`` macros (low and high halves). Each of the
16 locks keeps the flow of the engine's current record.

In one cycle an event's flow ID is compared with every entry and every lock.
The locks are seen as they stand after this cycle's release. The table then
commits a merge (the flow has an entry), an allocation of a waiting entry (the
flow holds a lock) or an allocation of a ready entry. A waiting entry becomes
ready on the release of its flow's lock.

An issue needs a ready entry, a free engine, and an issue credit and a miss
credit for the entry's bank. The entry is picked by a two-level round robin,
first within each group of 8 entries and then among the 8 groups, each level
with its own pointer. The engine is the free engine that was released longest
ago, read from a 16-entry queue of free engines in release order. The issue
takes the lock, reads the payload and frees the entry. Merges and issues share
the payload read port of the 1R1W macros (see `Scheduler Rules`_).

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

A bank takes one operation a cycle into one in-order pipeline. Operations
from the input queue, fills, replays and flush steps all enter through the
bank's input register. The miss buffer has 4 entries {flow, engine, payload,
way, state, record} and the victim buffer 2 records. Each dispatch leaves the
pipeline into the bank's dispatch FIFO, 4 entries behind a head register that
drives the bank's output port.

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
     - Ingress register (E0) and no further storage, pending-table and
       response credits, type decode, reserved types dropped
   * - Configuration
     - west
     - Register decode, counters, drain and flush sequencer
   * - Return buffer
     - west
     - 4 slots written from the ``ret_`` port (E14), engine table
       (dispatched, flow, bank), update, rate and release (E15), return
       credits
   * - Bank input queues
     - band
     - Per bank 2 issue slots, 2 update slots and a 4-entry order list,
       passed in one cycle when empty
   * - Dispatch mux
     - east
     - Round robin over the four banks' FIFO heads into the ``disp_``
       register, ``disp_pop`` back to the banks
   * - Fill and write-back stages
     - band
     - Fill stage register, which broadcasts each read beat to its bank one
       cycle after the R FIFO pop, and write-back stage register after the
       4:1 AND-OR of the banks' beats (see `Fill and Write-back Stages`_)
   * - Rate
     - east
     - Rate FIFO and response FIFO (2 entries each), alternation,
       ``rate_`` register
   * - AXI4 manager
     - south-west
     - Read and write requests, asynchronous FIFOs with Gray pointers (AR,
       AW and B of 2 entries, R and W of 4), ``aclk`` registers, counters
   * - Reset control
     - west
     - Synchronisers and the crossing reset handshake (see `Reset`_)

SRAMs, clock gates and synchronisers are used only through their wrappers
(``ccsc_sram_64x28``, ``ccsc_sram_256x128``, ``ccsc_rf_64x64``, ``ccsc_icg``,
``ccsc_sync2``). Storage that is written rarely (queue and FIFO entries,
buffer slots, the engine table) is clocked through ``ccsc_icg`` per entry.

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
   * - The fill sets the pin of its line, and the pin stays until the update
       of the dispatched record clears it
     - Between a fill and its replay no other miss can take the line as its
       victim, which would make the replay miss again. The protocol models
       found the case (DR-15).
   * - Dispatch FIFOs in the banks, 4 entries behind a head register, with
       no dispatch queues in the top
     - The first synthesis of the top gave 63,501 cells against its ceiling
       of 24,000 (DR-14). A bank dispatches at most every other cycle, which
       four banks turn into one dispatch a cycle.
   * - No skid FIFO at the ingress
     - The ingress register holds an event that cannot go on, and
       ``evt_ready`` is low while it does. Credits make this rare, and the
       FIFO was part of the top's excess (DR-14).
   * - Crossbar band 59.94 um tall (first estimate 48 um)
     - The nets at the worst cut need the tracks of about 60 um (DR-16, see
       `Crossbar Band`_). The global route of the placed top has no overflow
       (run 002, commit 1bd74a2).
   * - Scheduler in the north bank row, west of the north-west bank
     - With the scheduler at the band's level, across the west region's way
       into the band, the global route overflowed 40,885 gcell edges (run
       002).
   * - Register stages on the fill broadcast and the write-back path, in the
       band
     - The placed final top missed setup by 12 ps on the wire from the R FIFO
       read in the south-west to the fill input of the north-east bank (run
       002). Misses take one cycle more, and the hit path does not pass the
       stages.
   * - Pending table of 64 entries
     - The largest depth that keeps two payload macros, and the depth nearest
       the scheduler's cell estimate (see `Pending Table Depth`_).
   * - An event matched in the cycle in which its entry is issued restarts
       the entry
     - Carrying it in the issue would need its merge result one cycle before
       the merge stage produces it, which would add a cycle to the issue.
   * - Engine choice from a queue of free engines in release order
     - The engine of the next issue is read from flops, so the release input
       passes one multiplexer before the issue decision.
   * - Entry choice by a two-level round robin over 8 groups of 8
     - The pick over 64 entries fits the cycle, and each group keeps its own
       copy of the bank credit flags to hold the fan-out down.
   * - ``rst_n`` and ``bank_id`` registered at the bank's pins
     - The reset arrives late in the cycle and fans out to every control flop
       of the bank. The bank leaves reset one cycle after the scheduler and
       the top's ``clk`` logic.

Pipeline
========

Hit Latency
-----------

The edges of an uncontended hit are listed below. E0 is the edge at which the
event is accepted, and the latency is counted to the edge that loads the
``disp_`` register. The table was derived from the RTL with the dispatch FIFO
in the bank and the scheduler as described here. It gives the same figures as
the first plan, 9 cycles for the base revision and 10 for the final.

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
     - Dispatch FIFO head register (FIFO passed when empty)
     - RTT stage register
   * - E9
     - ``disp_`` register
     - Dispatch FIFO head register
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
     - ``disp_`` register loaded, engine table entry set one edge later
   * - E10
     - E11
     - Engine sees the dispatch
   * - E14
     - E15
     - Return written into a return buffer slot
   * - E15
     - E16
     - Return accepted: update slot and rate FIFO written, release
       registered
   * - E16
     - E17
     - Engine taken by a new issue, which sees the release in its cycle;
       ``ret_credit`` pulse and ``rate_`` word
   * - E17
     - E18
     - A waiting entry of the same flow, ready from the release, is issued

An engine is therefore held 13 cycles a dispatch (final 14), as in the first
plan. Sixteen engines sustain 16/13 = 1.23 dispatches a cycle (final 1.14), a
margin of 3 cycles (final 2) against the 16-cycle loop at which the engines
would limit the dispatch rate to one a cycle.

Fill and Write-back Stages
--------------------------

The read beats and the write-back beats each pass one register in the
crossbar band, between the AXI4 manager in the south-west and the banks. The
stages split the longest wires of the top, from the manager's FIFOs to the far
banks, into one cycle each side of the band.

* Fill. The head of the R FIFO is popped into the fill stage at an edge, and
  the stage sends the beat to its bank (``fill_valid`` of that bank) in the
  next cycle. The pop needs a beat in the FIFO and every bank's ``fill_ready``
  high in the cycle before, held in a register, so it depends on registered
  state only and never waits for the stage. A bank keeps ``fill_ready`` high
  from the end of its reset on. It enters reset one edge before the manager's
  ``clk`` side and leaves it well before, so a popped beat always meets
  ``fill_ready`` high at its bank, which an assertion in the top checks.
* Write-back. The bank whose ``wb_ready`` is high has its beat taken at an
  edge, through the 4:1 AND-OR of the four banks' beats, into the write-back
  stage. The stage writes the beat into the W FIFO, and the first beat of a
  record its address into the AW FIFO, at the next edge. A grant counts the
  FIFO level, the beat in the stage and the beat taken in this cycle, so a
  granted beat always finds room.

The fill of every miss reaches its bank one cycle later than it would without
the stage, and each write-back beat reaches the W FIFO one cycle later. The hit
latency and the lock loop are unchanged. A beat in either stage keeps the AXI4
crossing busy for the drain.

Scheduler Rules
---------------

The scheduler keeps the following rules. They settle the cases of the design
review findings DR-02 and DR-03 and the scheduler cases of the interface.

* The match sees the locks after this cycle's release. An event whose flow is
  released in its match cycle allocates a ready entry or merges into the
  flow's entry, which the release makes ready.
* A release makes ready a waiting entry allocated in the same cycle. A flow
  never has a waiting entry and no lock.
* The issue decision sees this cycle's release, so a released engine can take
  a new flow in the cycle of its release. A waiting entry of the released flow
  becomes ready at the end of that cycle and is issued one cycle later.
* An event matched in the cycle in which its entry is issued restarts the
  entry. The issue carries the stored payload. The entry stays valid with a
  new payload made from the event alone, as an allocation would make it, and
  waits on the lock that the issue takes. Such an event is not counted as a
  merge and returns no pending-table credit, because the entry keeps it.
* An event matched one cycle or more before the issue decision of its entry is
  carried by that issue.
* A merge reads the stored payload in its commit cycle (E2 to E3) and writes
  the result at E4. A merge behind a commit of the same flow in the cycle
  before takes that commit's result from the write register and leaves the
  read port free. Merge reads take the read port first, and an issue that
  meets one waits a cycle.
* While a merge read holds back a wanted issue, the scheduler returns no
  pending-table credits, from the cycle after the first such cycle. Every
  merge read needs its own event, and every event a credit. The waiting
  entry holds one of the ``PEND_ENTRIES`` credits and no credit comes back
  during the wait, so at most ``PEND_ENTRIES`` - 1 = 63 events can follow,
  and an issue waits at most 63 cycles for the read port.
* Every read of the payload store returns the newest payload. An issue read
  at the edge of a write takes the write register, and one during the write
  in flight takes the merge result.
* A merge gives ``stat_merge`` at E3 of its event and its credit in
  ``ev_credit`` at E4. An issue gives its credit at E4 of the issue. At most
  2 credits are returned a cycle, and the rest wait in a count.
* The issue and miss credits of each bank are counted in the scheduler and
  turned into a flag per bank one cycle ahead of the pick. The pulses on
  ``iss_credit`` and ``miss_credit`` are registered at the pins, so a pulse
  in one cycle can be spent by the pick two cycles later.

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
  look-up always hits (its line is pinned), writes the data macros at the
  edge that starts its stage 2, and sets dirty and clears the pin in its
  line-state change.
* A miss takes its victim in its own look-up. The victim is chosen among the
  ways that are neither pinned nor filling, invalid ways first, then by
  pseudo-LRU. Its valid bit clears and its way is marked filling. A dirty
  victim's record is read into the victim buffer in the same data-macro
  cycle.
* A miss with no victim, or with a dirty victim and the victim buffer full,
  waits in its miss buffer entry. It is retried only after an event that can
  free a victim: a pin cleared, a fill written, or a victim entry freed.
* A miss to a flow held in the victim buffer copies the newest copy into its
  miss buffer entry at its look-up and needs no AXI read. Older copies of that
  flow are marked stale when a newer one enters. Victim entries free in order
  on ``wb_done``.
* When both beats of a read have arrived, a fill operation writes the tag word
  and both data halves, sets valid and pin, and clears filling and dirty. The
  replay then hits and dispatches. The pin stays set until the update of the
  dispatched record clears it.
* The input register takes an operation from the input queue in a cycle with
  ``in_ready`` high, and an internal operation (fill, replay or retry, flush
  step) in a cycle with ``in_ready`` low. A fill goes ahead of a replay.
  ``in_ready`` falls while the miss buffer has a fill or replay to launch,
  while a flush is requested or running, and when dispatch slots run short.
* A bank has 5 dispatch slots, one for each FIFO entry and one for the head.
  An issue takes a slot one cycle after it enters the input register, and a
  replay at its launch. A miss gives its slot back at its look-up, and a
  dispatch one cycle after the top has removed it. While ``in_ready`` is high
  one slot is kept spare for the operation that may enter in that cycle.
* The stage 2 result of a hit (base, E8) or the RTT stage (final, E9) enters
  the dispatch FIFO. With the FIFO empty it goes straight into the head
  register. The head is removed at the end of each cycle with ``disp_pop``
  high, and the next entry moves into it at that edge.
* A flush, sent only while no line is pinned and the bank is idle, writes back
  every dirty line through the victim buffer and invalidates every line.

Bank Reset and Flush Timing
---------------------------

The bank registers its ``rst_n`` and ``bank_id`` pins. Its control flops take
their reset values one edge after ``rst_n`` is sampled low, and leave reset one
cycle after ``rst_n`` rises. ``in_ready`` and ``fill_ready`` are low in reset
and rise at the second edge at which ``rst_n`` is sampled high.

``flush_req`` is a one-cycle pulse. ``flush_busy`` rises at the edge that ends
that cycle and falls at the edge at which the flush walk has ended and the
victim buffer is empty. The walk visits the 64 sets in order. A set with no
dirty line has valid and dirty cleared in one cycle. Each dirty line is taken
through the pipeline as a flush step of four cycles, which reads its record
into the victim buffer and clears its valid and dirty bits, and the set is
looked at again. A step waits while the victim buffer is full. With no dirty
line ``flush_busy`` is high for 66 cycles, and each dirty line adds 4 cycles
plus any wait for a victim entry and for the write responses.

Partition Interfaces
====================

Scheduler
---------

The scheduler's ports are listed below. Every output is registered. The edges
are those of the pipeline above.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Clock and reset, ``rst_n`` used without a register
   * - ``ev_valid``, ``ev_head``, ``ev_rtt``
     - in
     - 1, 52, 16
     - Congestion event of type 0 to 5 from the ingress register, sent only
       with a pending-table credit: ``ev_head`` holds event bits 127:76
       (type, flow ID, PSN) and ``ev_rtt`` bits 15:0 (RTT sample)
   * - ``ev_credit``
     - out
     - 2
     - Pending-table credits returned in this cycle, 0 to 2
   * - ``iss_valid``, ``iss_bank``, ``iss_engine``, ``iss_flow``,
       ``iss_payload``
     - out
     - 1, 2, 4, 24, 128
     - Issue at E4, payload with the pending RTT field
   * - ``iss_credit``
     - in
     - 4
     - One pulse per bank when an issue leaves that bank's input queue
   * - ``miss_credit``
     - in
     - 4
     - One pulse per bank when a look-up of an issue or replay hits
   * - ``rel_valid``, ``rel_engine``
     - in
     - 1, 4
     - Release of the lock of one engine, acted on in its own cycle
   * - ``stat_merge``
     - out
     - 1
     - Pulse at E3 of each merged event
   * - ``idle``
     - out
     - 1
     - No event in flight, no valid entry, no lock held, no credit owed
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 1, 2, 2
     - Scan, ``scan_out`` tied low in the RTL

The counts are ISS_CREDITS = 2 and MISS_CREDITS = 4 per bank, and the ingress
starts with ``PEND_ENTRIES`` pending-table credits.

Bank
----

The bank's ports are listed below. Every output is registered.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``, ``bank_id``
     - in
     - 1, 1, 2
     - Clock, reset and bank number, the last two registered at the pins
   * - ``in_valid``, ``in_update``, ``in_engine``, ``in_flow``, ``in_data``
     - in
     - 1, 1, 4, 24, 256
     - Operation from the input queue, sent only in a cycle with
       ``in_ready`` high. An issue carries {128'h0, payload}, an update the
       record.
   * - ``in_ready``
     - out
     - 1
     - The input register can take an operation in this cycle
   * - ``out_valid``, ``out_engine``, ``out_data``
     - out
     - 1, 4, 384
     - Dispatch FIFO head
   * - ``disp_pop``
     - in
     - 1
     - High for the one cycle after the top took the head. The head is
       removed at the end of that cycle.
   * - ``miss_credit``
     - out
     - 1
     - Pulse at E8 for each look-up of an issue or replay that hits
   * - ``mr_valid``, ``mr_slot``, ``mr_flow``, ``mr_ready``
     - both
     - 1, 2, 24, 1
     - Read request of one record, held until ``mr_ready``
   * - ``fill_valid``, ``fill_slot``, ``fill_last``, ``fill_err``,
       ``fill_data``, ``fill_ready``
     - both
     - 1, 2, 1, 1, 128, 1
     - Read beat for a miss slot, beat 0 then beat 1 (``fill_last``).
       ``fill_ready`` is high from the end of reset on.
   * - ``wb_valid``, ``wb_last``, ``wb_flow``, ``wb_data``, ``wb_ready``
     - both
     - 1, 1, 24, 128, 1
     - Write-back beat, record[127:0] first, held until ``wb_ready``
   * - ``wb_done``
     - in
     - 1
     - One pulse per write response of this bank, in issue order
   * - ``flush_req``, ``flush_busy``
     - both
     - 1, 1
     - Flush pulse and its busy flag (see `Bank Reset and Flush Timing`_)
   * - ``idle``
     - out
     - 1
     - No operation in the pipeline, no miss, victim buffer and dispatch
       FIFO empty, no flush
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - 1, 2, 2
     - Scan, ``scan_out`` tied low in the RTL

Credit Loops
============

Every queue that cannot stall its writer is covered by credits. The loops, the
cycles from taking a credit to its next use, and the rates they sustain are
given below. The loop lengths are counted from the RTL.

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
     - Ingress commit (E0), ``ev_credit`` at E4 of a merge or an issue
     - about 6
     - 1 a cycle
     - 1 a cycle
   * - Issue, per bank
     - 2
     - Issue decision (E2 to E3), pulse when the issue leaves the input
       queue (E5 when passed)
     - 5
     - 0.4 a cycle
     - 0.25 a cycle
   * - Miss, per bank
     - 4
     - Issue decision, pulse at E8 of the hit
     - 8
     - 0.5 a cycle
     - 0.25 a cycle
   * - Dispatch slot, per bank
     - 5
     - Stage 0 of the issue (E5 to E6), one cycle after ``disp_pop``
     - 7
     - 0.7 a cycle
     - 0.25 a cycle, 0.5 at most
   * - Return buffer
     - 4
     - Return written (E14), ``ret_credit`` at E16
     - 4 with engines that send in the cycle after a pulse
     - 1 a cycle
     - 1 a cycle
   * - Update slots, per bank
     - 2
     - Return accepted (E15), update leaves the queue (E16)
     - 2
     - 1 a cycle
     - 0.25 a cycle
   * - Rate FIFO
     - 2
     - Return accepted (E15), word leaves (E16)
     - 2
     - 1 a cycle
     - 1 a cycle
   * - Response FIFO
     - 2
     - Read committed (E0), ``resp_free`` at E2, counted at E3
     - 4
     - 0.5 a cycle
     - not specified

The derivation of each size is given in `Queue Sizes`_.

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
sit next to the data macros' address pins (see
`Macro Placement and Orientation`_).

Floorplan
=========

Die
---

The die is derived from its contents. Its height is the stack of a bank row,
the crossbar band and a second bank row, and its width follows from the
aspect ratio of about 1.4:1 that the requirements set. Widths are multiples of
0.432 um, the common step of the placement sites and the M3 and M5 tracks, so
that every copy of a partition sits on the top's tracks. Heights are whole
rows of 0.27 um. The values as built are given below, and the top was placed
with them in run 002 (commit 1bd74a2).

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Item
     - Value
     - Derivation
   * - Bank outline
     - 116.208 x 91.8 um
     - `Cell Estimates and Outlines`_
   * - Scheduler outline
     - 63.936 x 91.8 um
     - `Cell Estimates and Outlines`_
   * - Crossbar band
     - 59.94 um
     - `Crossbar Band`_, 222 rows
   * - Edge spacing, north and south
     - 1.08 um
     - Four rows between each bank row and the die edge
   * - Die height
     - 245.7 um
     - 1.08 + 91.8 + 59.94 + 91.8 + 1.08
   * - Die width
     - 343.872 um
     - 1.4 x 245.7, on the 0.432 um step
   * - Aspect ratio
     - 1.40:1
     -
   * - Die area
     - 84,489 um\ :sup:`2`
     -

The first estimate was 353 x 252 um, from an 88 x 92 um bank, a 60 um band
and 4 um edges. The banks came out 28 um wider (see
`Cell Estimates and Outlines`_), which the ratio's width absorbs. The north
row of scheduler, two banks, channels and keep-out takes 335.7 um of the
343.872 um. The die is lower than the estimate mainly because the edge spacing
shrank from 4 to 1.08 um. The outline is frozen at RTL freeze.

Regions and Partition Outlines
------------------------------

The die coordinates below have their origin at the south-west corner. The
partitions are placed as follows (run 002, commit 1bd74a2).

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Instance
     - Position
     - x (um)
     - y (um)
     - Orientation, port edges
   * - ``u_bank0``
     - north-west
     - 80.784 to 196.992
     - 152.82 to 244.62
     - R0, south
   * - ``u_bank1``
     - north-east
     - 201.312 to 317.52
     - 152.82 to 244.62
     - R0, south
   * - ``u_bank2``
     - south-west
     - 95.472 to 211.68
     - 1.08 to 92.88
     - MX, north
   * - ``u_bank3``
     - south-east
     - 216.0 to 332.208
     - 1.08 to 92.88
     - MX, north
   * - ``u_sched``
     - north row, west
     - 8.208 to 72.144
     - 152.83 to 244.63
     - R0, west and east

The scheduler has the banks' height and stands in the north bank row, 8.64 um
west of the north-west bank. Its west edge takes events and releases from the
ingress and the return buffer, which sit south-west of it at the band's level
beside the west pins. Its east edge issues down the 8.64 um channel into the
band's west end. With the scheduler at the band's level, across the west
region's way into the band, the first global route overflowed 40,885 gcell
edges (run 002).

The top's own logic is placed in three regions, which together with the
partitions, the keep-out and the channels cover the die. Each register is
assigned to a region by its module, and every other top cell joins one of
them.

* West region. x from 0 to 50.784 north of the band's south side (y = 92.88),
  and x from 0 to 95.472 south of it. It holds the ingress, configuration,
  flush control, reset synchronisers and return buffer beside the west pins,
  and the AXI4 manager in the south part above its pins. The channel east of
  the scheduler belongs to no region and carries only the issue wires.
* Crossbar band. x from 50.784 to 332.208, y from 92.88 to 152.82. It starts
  30 um west of the north-west bank, in open space, so that the wires from
  the west region and the scheduler's channel spread over the band's whole
  height instead of crowding the corners of the west banks. It holds the bank
  input queues next to their banks, the fill and write-back stage registers,
  and the repeaters of every east-west bus.
* East region. x from 332.208 to 343.872 below the keep-out, and x from
  317.52 to 332.208 between the band's north side and the keep-out. It holds
  the dispatch mux with the ``disp_`` register and the rate unit with the
  ``rate_`` register.

The north-east bank stands 1.352 um west of the keep-out. The south row is
14.688 um further east, which leaves 11.664 um east of the south-east bank for
the east region. The north-east bank is the farthest bank from the east pins.

Crossbar Band
-------------

The top routes M7 only, which is vertical, so no east-west top wire can cross
a partition. Every east-west bus runs in the band, and every bank has its
whole port edge on it. The worst cut lies between the west and east banks. The
nets that cross it, counted from the RTL ports, are given below. The fill and
write-back stage registers change no bus width at the cut.

.. list-table::
   :header-rows: 1
   :widths: 58 12 30

   * - Bus
     - Nets
     - Notes
   * - Issue to the east banks' input queues
     - 135
     - valid, bank, engine, payload (the flow is taken from the payload)
   * - Update to the east banks' input queues
     - 286
     - two pushes, engine, flow, record
   * - Dispatch heads of the west banks to the east region
     - 394
     - after an AND-OR stage west of the cut, with the two valids, grants
       and pops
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
     - 109
     - with the two FIFO credits
   * - Credits, handshakes, flush and status
     - 20
     -
   * - Scan chains, scan enable, reset
     - 10
     -
   * - Total
     - 1,297
     -

The horizontal layers give the following tracks per um of band height. M4 has
a 0.048 um pitch (20.8 tracks). M6 has a 0.064 um pitch (15.6 tracks), of
which the M6 straps (a VDD and VSS pair of 0.288 um every 5.4 um) take about
14%, leaving 13.4. M2 is left to the cells. At 75% usable, 60 um gives
60 x 34.2 x 0.75 = 1,539 tracks, so the through nets take 84% and leave about
240 tracks with M2 for the queues' own wiring. The first estimate of 48 um
gives 1,231 tracks, on which the through nets would need 105%. The band is
built 59.94 um high, the nearest whole number of rows.

The global route of the placed base revision confirms the height (run 002,
commit 1bd74a2). At the midline between the north banks (x = 199.152 um),
1,771 nets have pins on both sides. The route crosses it with 731 nets on the
1,248 M4 tracks of the band (58.6%) and 410 nets on its 936 M6 tracks
(43.8%), and no gcell edge of the die overflows. The final revision gives
1,770 nets, 57.9% and 44.6%. The count from the placed pins is 37% above the
count from the ports, and has not been broken down by bus.

Macro Placement and Orientation
-------------------------------

Within a bank (coordinates of the bank in R0, port edge at y = 0) the macros
are placed as follows (run 002). The south banks are the same layout mirrored
(MX).

.. list-table::
   :header-rows: 1
   :widths: 24 10 24 24 18

   * - Macro
     - Orient.
     - x (um)
     - y (um)
     - Pins face
   * - Record bits 127:0
     - MY
     - 0 to 16.72
     - 7.776 to 91.776
     - east
   * - Record bits 255:128
     - R0
     - 99.488 to 116.208
     - 7.776 to 91.776
     - west
   * - Tag way 0, way 1
     - MY
     - 21.72 to 36.35
     - 85.776 to 91.776, 79.296 to 85.296
     - east
   * - Tag way 2, way 3
     - R0
     - 79.858 to 94.488
     - 85.776 to 91.776, 79.296 to 85.296
     - west

The data macros stand along the bank's west and east edges, flush with the
north edge, with their pins facing inward and 7.8 um clear of the port edge so
that no macro blocks it. Their address and control pins are at the north end
and their read data pins at the south end, next to the port edge. The tag
macros stand 5 um from the data macros' address pins, which leaves room for
the address escape, with the compare logic between them (x from 36.35 to
79.858). The record path runs from the read data pins south to the dispatch
FIFO and its head register at the port edge. The input register is at the
port edge and drives the tag macro address about 80 um north, which has a
whole cycle.

Within the scheduler the two payload macros stand one above the other at the
middle of the east side, 6 um from the east edge (x from 49.576 to 57.936, y
from 17.664 to 45.664 and from 46.176 to 74.176), in R0 so that their pins
face west toward the pending table. The issue output register sits in the
strip between the macros and the east edge. The pending table and its
comparators fill the middle of the scheduler, with the event input register
at the west edge.

Pins by Edge
------------

The top's pins are placed as follows (run 002, commit 1bd74a2). Pins on the
west and east edges use M4 and M6, and pins on the south edge M3 and M5.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Ports
     - Placement (um)
   * - West
     - ``ret_*`` (262)
     - y 62.8 to 114.8
   * - West
     - ``rst_n``, ``scan_en``
     - y 117.5, y 120.7
   * - West
     - ``clk``
     - y 122.85, level with the band's centre
   * - West
     - ``scan_in``, ``scan_out`` (24)
     - y 123.4 to 129.7
   * - West
     - ``evt_*`` (130)
     - y 131.0 to 162.7
   * - East
     - ``disp_*`` (389)
     - y 94.0 to 200.7, from the band's south side
   * - East
     - ``rate_*`` (65)
     - y 201.0 to 218.5
   * - South
     - ``aclk``, ``m_axi_*`` (410)
     - x 2.1 to 93.4, ``aclk`` at the west end
   * - North
     - none
     -

No pin lies on the east edge at or above y = 220.7, which is the keep-out.

Each bank has all its pins on its port edge, on M3 and M5, 1,008 signal pins
on the 116.208 um edge. From west to east they follow the data flow: the low
record half of the input and the output under the west data macro, the fill
beats, the input and output controls, the merged event, the write-back beats,
and the high record half under the east data macro. ``clk`` is in the middle
of the edge.

The scheduler has two port edges, on M4 and M6. The west edge carries the
release, the event input and ``ev_credit`` from its south end, then scan,
reset, ``idle`` and ``stat_merge``, 144 pins in all. The east edge
carries ``iss_credit``, ``miss_credit`` and the issue fields at its south end
and the payload halves beside their macros, 168 pins, with ``clk`` in its
middle.

Keep-out
--------

The keep-out for the chip's process and thermal monitor is the square x from
318.872 to 343.872, y from 220.7 to 245.7. It holds no cells, no rows and no
rails, and no routing on M1 to M4. Power straps on M5 and above may cross it.
The north-east bank keeps 1.352 um from it.

Channels
--------

A channel is a space between partitions, or between a partition and the die
edge or keep-out, that holds no top logic besides repeaters. The requirements
limit it to 12 um. The channels of this floorplan, as built, are listed below.
Every other space belongs to a logic region.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Channel
     - Width
   * - South bank row to the south edge, north bank row to the north edge
     - 1.08 um
   * - Between the two banks of a row
     - 4.32 um
   * - Scheduler to the north-west bank
     - 8.64 um
   * - North-east bank to the keep-out
     - 1.352 um

The floorplan script reports the outline and every channel and stops on one
wider than 12 um. The project's floorplan check measures the widest empty
rectangle between partitions, keep-out, regions and edges against 12 um, and
passes on every placed level and revision in run 002 (DR-13).

Clocking
========

``clk`` enters on the west edge level with the band's centre. The top builds
a trunk east along the band to its end at the east region. Branches from the
trunk reach the five partition clock pins (the middle of each bank's port
edge and of the scheduler's east edge) and the top's registers. ``aclk``
enters on the south edge and clocks the AXI4 manager's ``aclk`` side only.

The top's ``clk`` registers fall into two groups.

* Partition tier. Every top register that faces a partition (input queues,
  ``disp_pop``, fill and write-back stages, update, release and credit
  registers) is balanced to the partitions' register latency, so the paths
  between them carry no skew.
* Port tier. The registers at the ``clk`` ports (the ``evt_`` ingress
  register, the return buffer slots, ``evt_ready`` and ``ret_credit``, and
  the ``disp_`` and ``rate_`` output registers) share one lower latency. The
  east output registers hang on an early branch near the end of the trunk
  (DR-12), and the west port registers are delayed to match them.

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
     - see `Wires Between Partitions`_

Inside each partition the macros' clock pins hang on the register tree (see
`Memories`_). The partitions' trees are built with the clock wire estimate of
M5.

Reset
=====

Synchronisers and Handshake
---------------------------

The block has one reset input, ``rst_n``, active low. Every register uses a
synchronous reset, because the ASAP7 scan flops have no asynchronous reset,
and only control state is reset. ``rst_n`` is synchronised into ``clk`` by
``ccsc_sync2``. That copy, ``rst_clk_n``, resets the top's ``clk`` logic and
the scheduler, and drives the banks' ``rst_n`` pins, where it is registered
once more. Its net runs in one cycle from the synchroniser, placed in the west
region, to the top's ``clk`` registers, the scheduler's registers and
the banks' reset registers. ``rst_n`` is also synchronised into ``aclk``, and
that copy starts the reset of the clock crossing.

The two sides of the clock crossing have their own resets, derived by a
handshake in ``ccsc_reset_ctrl``.

* The ``clk`` side leads. It enters reset when either synchronised reset is
  seen in ``clk``, and stays in reset until it has seen the ``aclk`` side in
  reset for three consecutive ``clk`` cycles after both resets have ended.
  A reset that only one clock samples thus resets both sides.
* The ``aclk`` side enters reset on its own synchronised reset or when it sees
  the ``clk`` side in reset. After its own reset it waits until it has seen
  the ``clk`` side in reset, and then leaves reset once the ``clk`` side has
  left.
* The FIFO pointers of each side are cleared only while the other side is
  seen in reset, so a pointer never jumps under a running reader.
* The AXI4 manager's ``clk`` logic (grants, fills, write responses) is held
  in reset until both sides have left, and its ``aclk`` logic (the AXI4
  output registers, ``rready`` and ``bready``) while either side is seen in
  reset in ``aclk``.

Timing
------

The reset timing that follows from these registers is given below. The
figures in cycles come from a simulation of ``ccsc_reset_ctrl`` with both
clocks at their nominal periods.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Time
   * - Top ``clk`` logic and scheduler in reset
     - From the third ``clk`` edge after ``rst_n`` falls to the third after
       it rises
   * - Banks in reset
     - One ``clk`` cycle later than the above at both ends
   * - AXI4 valid outputs low
     - From the fourth ``aclk`` edge after ``rst_n`` falls, the first at
       which the crossing reset is seen
   * - ``aclk`` side leaves reset
     - About 15 ns (9 ``aclk`` cycles) after ``rst_n`` rises
   * - ``clk`` side of the crossing leaves reset
     - About 17 ns (15 ``clk`` cycles) after ``rst_n`` rises

``rst_n`` must stay low, with both clocks running, for the minimum low time
that the interface document gives (Reset, Timing). A shorter pulse seen by
the ``aclk`` synchroniser alone resets the crossing but not the ``clk`` logic,
and the misses whose requests were in the crossing would never be filled.

What a reset does at the ports, and what a reset of one clock domain alone
would mean, are specified in the interface document. The AXI4 interconnect and
the engines are reset with the block. The engines start with no return credit
and get 4 ``ret_credit`` pulses in the first 4 cycles after the ``clk`` domain
leaves reset, so no return from before the reset can be stored.

Power Grid
==========

Each partition has M1 and M2 rails on the cell rows, M5 straps (0.12 um, a
VDD and VSS pair every 5.4 um) and M6 straps (0.288 um, a pair every 5.4 um),
with its supply pins on M6. A macro grid connects each macro's M4 supply pins
to M5 over the macro. The top has the same grid in its regions and adds M7
straps (a VDD and VSS pair every 10.8 um) over the whole die, joined to the
partitions' M6 straps. The M6 to M7 vias use a cut pitch of 0.078 um. The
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

``ret_valid`` drives the clock gate enables of the return buffer slots within
its 0.576 ns, and ``evt_valid`` the ingress register's clock gate and the
ready logic within its 0.676 ns.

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
   * - ``wb_ready``, ``mr_ready``, ``disp_pop``
     - bank
     - 0.55
     -
     - 8.0
   * - ``rst_n``
     - sched
     - 0.45
     -
     - 8.0
   * - ``bank_id``, ``scan_en``
     - sched, bank
     - constant
     -
     - constant

The exceptions are inputs that feed logic before their first register. The
release drives the issue decision and the free engine queue in its own cycle,
so the scheduler keeps 0.676 ns for it. Its register in the top sits within
about 60 um of the scheduler's west edge. The bank's write-back and miss
request handshakes advance their output registers in the cycle, and
``disp_pop`` drives the head register's clock gate and the FIFO pointers.
Their top registers sit in the band next to the bank. The scheduler's reset
has 0.626 ns inside the partition for its buffer tree, since it is not
registered at the pin. The bank registers its reset, which then has a whole
cycle inside the bank.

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
   * - Return buffer slot to the far bank's update slot (E14 to E15)
     - about 330
     - 1.076
     - engine table read, credit check, slot clock gate enable
   * - Return buffer slot to the rate FIFO in the east region (E14 to E15)
     - about 330
     - 1.076
     - as above
   * - Update slot to the bank's input register (E15 to E16)
     - about 20
     - 0.667
     - input queue mux
   * - West bank FIFO head to ``disp_`` register (E8 to E9)
     - about 190
     - 0.667 - 0.20 = 0.47
     - round robin grant, AND-OR 2:1 and 2:1
   * - R FIFO head in the AXI4 manager to the far bank's fill input,
       through the fill stage in the band
     - about 300 in all
     - 1.076 to the stage, 0.667 after it
     - R FIFO read mux and bank decode before the stage
   * - Far bank's write-back beat to the W FIFO, through the write-back
       stage in the band
     - about 300 in all
     - 0.667 to the stage, 1.076 after it
     - 4:1 AND-OR before the stage, context base adder after it

Only the dispatch path crosses from the partition tier to the port tier, and
its 0.47 ns for about 190 um, the grant and two AND-OR levels is the tightest.
A register added on it would cost a cycle of hit latency and lock loop.
Without the fill stage the whole fill wire had one cycle, and it missed setup
by 12 ps in the placed final top (run 002, commit 1bd74a2).

Scan
====

The design has 14 scan chains, assigned as in the scan section of the
interface. Two are for the scheduler, two for each bank, three for the top's
``clk`` registers and one for its ``aclk`` registers. ``scan_out`` is tied low
in the RTL and the chains are stitched in the netlist. The flops are swapped
for scan flops after the floorplan and stitched by location after a first
global placement, in each partition and in the top. The top's ``clk`` flops
are split by x into three columns of equal count, one chain each, so that no
top chain is longer than a partition's chain and the longest partition chain
sets the shift. No chain crosses a clock domain, and no chain ends on the
first stage of a synchroniser. ``scan_en`` gets a buffer tree, and each clock
gate takes it as its test enable, so shift clocks every register. The scan
ports of the top's own chains lie on the west edge with the partitions'.

The chain lengths below were counted in the stitched and routed netlists by
``scripts/scan_flush.py`` (run 008, development build of commit 7878db2).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops a chain
     - Content
   * - Scheduler, 2
     - 1,614
     - pending table, locks, issue and rate registers
   * - Bank, 2 each
     - 3,336 and 3,335 (final 3,564 each)
     - line state, buffers, stage registers, dispatch FIFO
   * - Top ``clk``, 3
     - 2,410
     - input queues, return buffer and AXI4 ``clk`` side (see
       `Cell Estimates and Outlines`_)
   * - Top ``aclk``, 1
     - 792
     - AXI4 registers and R FIFO storage

A bank chain is the longest and sets the shift: 3,336 cycles a load in the
base revision and 3,564 in the final, 33.4 us and 35.6 us at 100 MHz.

Revisions
=========

The base and final revisions share every level name, port, outline, pin and
limit. They differ in one source file, ``rtl/ccsc_bank_rtt.v`` for the base
and ``rtl/final/ccsc_bank_rtt.v`` for the final, and each revision has its own
design description, selected by the configuration variable ``rev``. No
instance overrides a parameter.

The final unit adds one pipeline stage in front of the dispatch FIFO, so the
hit latency is 10 cycles and the lock loop 14. It adds about 8% to each bank's
cells, which raises the bank's utilisation from 51.3% to 54.8% in the same
outline (run 002, commit 1bd74a2). The final's bank floorplan reads the base's
committed outline and pin files, and the top floorplan is the same for both.
The scheduler is the same in both revisions, so its layout is made once, in
the base revision, and both tops hold it; each top holds its own revision's
bank.

Sizes and Margins
=================

Pending Table Depth
-------------------

The requirements accept 32 to 96 entries, and this plan allows 32 to 64. The
table does not set the throughput. A credit is held about 6 cycles for an event
that allocates and issues at once (see `Credit Loops`_), so 6 entries sustain
one event a cycle. The depth sets how many distinct flows can wait while the
engines are busy, which is the coalescing depth. Above 64 entries the payload
needs a second pair of 64-row macros, which would make 28 macros against the 26
of the requirements, so it is not planned. Each entry costs about 150 to 190
cells (32 flops, a 24-bit comparator, its share of the pick and encode logic
and its write enables). At 32 entries the scheduler would shrink by about 5,500
cells.

The depth is 64. The scheduler synthesizes at 15,370 cells with 64 entries
(commit 1bd74a2), 23% below its estimate of 20,000, and places at 46.3% in
its outline (run 002). A deeper table would come nearer the estimate but needs
a second pair of payload macros, so 64, the largest depth that keeps two
payload macros, is the depth nearest the estimate.

Queue Sizes
-----------

The sizes of the top's and the bank's queues follow from their credit loops
(see `Credit Loops`_) and from the rate each must carry. They are given
below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Queue
     - Size
     - Derivation
   * - Issue slots of a bank input queue (ISS_CREDITS)
     - 2
     - The issue credit loop is 5 cycles, so 2 credits carry 0.4 issues a
       cycle into one bank, above the 0.25 of spread hits.
   * - Update slots of a bank input queue (UPD_SLOTS)
     - 2
     - An update is written at E15 and can leave at E16, when its credit is
       counted back, so 2 slots carry one update a cycle into a ready bank.
   * - Order list of a bank input queue
     - 4
     - One place per issue and update slot.
   * - Dispatch FIFO of a bank
     - 4 and the head
     - The slot loop is 7 cycles and one bank can dispatch at most every
       other cycle, so 0.5 x 7 = 3.5 slots keep it busy. The fifth slot
       covers a replay launched while issues are in flight.
   * - Return buffer (RET_DEPTH)
     - 4
     - A slot written at E14 is freed at E15 and gives its pulse at E16. An
       engine that sends in the cycle after it sees the pulse has its next
       return written at E18, so the loop is 4 cycles and 4 slots carry one
       return a cycle. Each further cycle n that the engines or the NIC add
       to the loop lowers the rate to 4/(4 + n).
   * - Return credit pulses after reset
     - 4
     - One per slot, since the engines start with none.
   * - Rate FIFO
     - 2
     - The pop is the credit, so an entry written at E15 is free for an
       acceptance at E16, and 2 entries carry one update a cycle.
   * - Response FIFO
     - 2
     - Configuration reads need no rate. Its loop of 4 cycles gives 0.5
       reads a cycle.
   * - Ingress storage
     - the ingress register
     - An event that cannot go on stays in the register and ``evt_ready``
       falls, so no event is lost without a skid FIFO.
   * - AXI4 FIFOs AR, AW and B
     - 2
     - One entry per two-beat burst. A free entry reaches the writer about
       six ``aclk`` cycles after it was written (two synchronisers and a
       registered ready).
   * - AXI4 FIFOs R and W
     - 4
     - With the same 6-cycle loop, 4 entries carry about two thirds of a beat
       per ``aclk`` cycle, matching one AR or AW entry per two beats.

Cell Estimates and Outlines
---------------------------

The cell estimates of the requirements and the counts of each level at
synthesis and placement are given below. The synthesized counts are those of
commit 1bd74a2, which run 002 placed. Placed counts include the scan swap,
timing repair and buffers of placement, and no clock tree.

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 22 24

   * - Level
     - Estimate
     - Synthesized
     - Placed (run 002)
     - Utilisation (run 002)
   * - Bank, base
     - 20,000
     - 19,335
     - 20,494
     - 51.3%
   * - Bank, final
     - about 21,600
     - 20,605
     - 22,006
     - 54.8%
   * - Scheduler
     - 20,000
     - 15,370
     - 16,400
     - 46.3%
   * - Top, own (base)
     - 12,000
     - 18,054
     - 29,027, 11,008 of them buffers
     - not set (15.0%)
   * - Whole design (base)
     - 112,000 (about 118,000 placed)
     - 110,764
     - 127,403
     -

Each deviation from the estimates has its own cause.

* Bank. The base is 3% below its estimate and the final 5% below the
  estimate with the drop's 8%. The
  dispatch FIFO, which moved into the banks after the top's first synthesis,
  added about 2,100 cells a bank (run 001).
* Scheduler. 23% below its estimate at 64 entries (see
  `Pending Table Depth`_).
* Top, synthesized. 50% above its estimate of 12,000 and below its ceiling of
  24,000. The bank input queues, about 1,475 cells a bank, stay in the band
  (run 001). The fill and write-back stages raised the top to 18,561 cells at
  the synthesis of commit 9626c7e.
* Top, placed. Timing-driven placement and repair added 11,008 buffers on the
  top's long wires, which span the 344 um die.
* Whole design. About 127,000 cells are placed against the requirements'
  about 118,000. The plan allowed about 6,000 cells for trees and repair in
  all, and the top's buffers alone take 11,008. The final revision places at
  about 133,300.

The first outlines took 0.125 um\ :sup:`2` a cell, which gave 88 x 92 um for
the bank (2,500 um\ :sup:`2` of cells at 51% and 3,160 um\ :sup:`2` of
macros) and 77 x 77 um for the scheduler (2,500 um\ :sup:`2` at 46% and 468
um\ :sup:`2`). The bank's placed cells average about 0.19 um\ :sup:`2`, mainly
because a third of them are flops of 0.29 um\ :sup:`2` or more. The outlines as
built are derived from the placed cell area (taps included) and the utilisation
targets, with the height set by the stacked contents, as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Level
     - Height
     - Width
   * - Bank
     - 91.8 um (340 rows): the 84.0 um data macro and 7.8 um on the port
       side, so that no macro stands on the port edge
     - (3,829 / 0.51 + 3,160) / 91.8 = 116.2 um, rounded up to 269 x 0.432
       = 116.208 um
   * - Scheduler
     - 91.8 um, the banks' height, so that it stands in the north bank row
     - (2,480 / 0.46 + 468) / 91.8 = 63.8 um, rounded up to 148 x 0.432 =
       63.936 um

The final bank fills the same outline to 54.8%.

The flops of the top, counted from the RTL, are given below.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Storage
     - Flops
     - Count
   * - Bank input queues
     - about 3,400
     - 4 x (2 x 132 + 2 x 284 + control)
   * - Dispatch mux and ``disp_`` register
     - about 400
     - 389 + bank, pops and pointer
   * - Return buffer, engine table, credits
     - about 1,550
     - 4 x 272 + 16 x 26 + control
   * - AXI4 manager and FIFOs
     - about 1,560
     - FIFO entries, ``aclk`` registers, pointers and synchronisers
   * - Ingress register
     - about 145
     - 128 and control
   * - Rate unit, configuration and counters
     - about 760
     - 2 FIFOs of 2, ``rate_``, 11 counters, base registers
   * - Total
     - about 7,800
     -

The first synthesis of the top with the earlier queue depths, dispatch queues
in the top and a skid FIFO at the ingress gave 63,501 cells, 21,289 of them
flops, against the 24,000-cell ceiling of the top's limits. With the dispatch
queues in the banks the trial synthesis of the top, with the partitions as
black boxes, gave 17,711 cells, 7,795 of them flops and 58 clock gates (run
001, commit 76d976b, DR-14). The placed top has 7,802 flops (run 002). The
fill and write-back stages add about 290 flops.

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
     - 1,297 nets on 1,539 usable (estimate)
     - M4 58.6% and M6 43.8% used, no overflow (run 002)
   * - Tag to data address path
     - 0.78 ns for logic and wire
     - to be measured
   * - Partition pin to register
     - 0.187 ns
     - one buffer and the flop setup
   * - Dispatch path, bank to east register
     - 0.47 ns for 190 um and the mux
     - about 0.1 ns by the wire estimate
   * - Top's own cells
     - 18,561 at synthesis (commit 9626c7e)
     - 23% against 24,000
   * - Return credits
     - 4
     - none for a cycle added outside the block
   * - Static IR drop
     - 1% top, 2% partition
     - 3% in all
   * - Pending table
     - 64 entries
     - 58 beyond the 6 that throughput needs

Protocol Model
==============

The write-back order, the victim buffer and the miss replay are the bank's
main protocol, so they are model-checked in Murphi. A message model and a
pipeline model of the bank, their sizes, results, decisions, counterexamples
and what they leave out are described in the document *Protocol Models of the
Bank* (`model.rst <model.rst>`_). Its decisions are part of this
specification. The bank keeps them as follows.

* The fill pins its line (DR-15), and the pin stays until the update of the
  dispatched record clears it.
* Pin clear and dirty set reach the next look-up together, from one held
  line-state change, and a look-up that takes a victim at the edge of that
  change sees it through the bypass.
* A victim entry is searched from the edge after the look-up that took it.
* The record of a victim entry that serves a miss is copied into the miss
  buffer entry at the miss's look-up. The copy takes the place of holding the
  victim entry until the fill, which the models describe, so a write response
  may free the entry at any time after.
* One AXI write ID per bank.
* A waiting miss is retried only after a pin clear, a fill or a freed victim
  entry.

Open Risks
==========

The following weaknesses are known from this plan and are not yet settled.

* The return buffer has 4 slots, which carry one return a cycle only if the
  engines and the NIC add at most one cycle to the credit loop. Each added
  register stage lowers the return rate, and with it the dispatch rate, to
  4/(4 + n) a cycle.
* The band's global route has no overflow (run 002), but no detailed route
  has run. The router estimates 4.9% of the top above what detailed routing
  can fill, at the band's west boundary.
* The top's own placement holds 11,008 buffers (run 002), and the whole
  design places at about 127,000 cells against about 118,000.
* The macros have a typical view only, so the bank's tag to data path and the
  hold buffers on the macro pins are estimates until sign-off at both corners.
* The AXI4 valid outputs fall at the fourth ``aclk`` edge after ``rst_n``
  falls, not at once (see the interface's reset section).
* A drain and flush waits for every engine without a time limit (see the
  interface's drain and flush section).
