.. ============================================================================
.. interface.rst
.. Ports, registers and ordering rules of ccsc_top
.. ============================================================================

==========================
enid-ccsc Interface
==========================

.. sectnum::

Overview
========

The block takes per-flow congestion events and configuration accesses on one
128-bit stream, merges the events of each flow into a pending entry, looks up
the flow's 256-bit record in a four-bank cache and dispatches record and merged
event to one of 16 microengines. Updated records come back on a credit link and
the rate field of each goes out on the rate output. Records that are not cached
are read from context memory, and dirty records are written back, over an AXI4
manager port.

All ports except ``m_axi_*`` belong to ``clk`` (900 MHz). The ``m_axi_*`` ports
belong to ``aclk`` (600 MHz, asynchronous to ``clk``). Every input is sampled
and every output changes at the rising edge of its clock. In this document an
edge named E\ *n* is the *n*\ -th rising edge of ``clk`` after the edge E0 at
which an event is accepted.

Ports
=====

The ports of ``ccsc_top`` are listed below. Every output is driven by a
register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``aclk``
     - in
     - 1
     -
     - Fabric clock of the AXI4 port, 600 MHz
   * - ``rst_n``
     - in
     - 1
     - none
     - Reset of the whole block, active low (section 10)
   * - ``evt_valid``
     - in
     - 1
     - clk
     - Event stream, valid
   * - ``evt_ready``
     - out
     - 1
     - clk
     - Event stream, ready
   * - ``evt_data``
     - in
     - 128
     - clk
     - Event or configuration access (section 3)
   * - ``ret_valid``
     - in
     - 1
     - clk
     - Record return, valid
   * - ``ret_engine``
     - in
     - 4
     - clk
     - Engine that returns the record
   * - ``ret_data``
     - in
     - 256
     - clk
     - Updated record (section 5)
   * - ``ret_credit``
     - out
     - 1
     - clk
     - One return-buffer credit for each cycle in which it is high
   * - ``disp_valid``
     - out
     - 1
     - clk
     - Dispatch, valid for one cycle
   * - ``disp_engine``
     - out
     - 4
     - clk
     - Engine that receives the dispatch
   * - ``disp_data``
     - out
     - 384
     - clk
     - {record[255:0], merged event[127:0]} (section 4)
   * - ``rate_valid``
     - out
     - 1
     - clk
     - Rate output, valid for one cycle
   * - ``rate_data``
     - out
     - 64
     - clk
     - Rate update or configuration read response (section 6)
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``, ``m_axi_ar*``, ``m_axi_r*``
     - both
     -
     - aclk
     - AXI4 manager, 128-bit data, 40-bit address, 4-bit ID (section 7)
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 14
     - both
     - Scan chain inputs (section 9)
   * - ``scan_out``
     - out
     - 14
     - both
     - Scan chain outputs (section 9)

Event Stream
============

Handshake
---------

An event is transferred at every rising edge of ``clk`` at which ``evt_valid``
and ``evt_ready`` are both high. That edge is E0 of the event. ``evt_ready`` is
a register output and never depends on ``evt_valid`` in the same cycle. The
block places no rule on ``evt_valid`` or ``evt_data`` between transfers, so a
source may withdraw or change an event that has not been transferred.

``evt_ready`` is low in the following cases, and is otherwise high:

* during reset, and until the first cycle after the ``clk`` domain leaves
  reset (section 10.2),
* from the second edge after a configuration write that starts a drain and
  flush goes on (from the first, if that edge accepts a transfer) until the
  flush has ended (section 8.2),
* while the ingress register holds an event that cannot go on. An event waits
  there for a pending-table credit (congestion events), for room in the
  configuration response FIFO (configuration reads), behind a configuration
  write in the cycle before, or behind a drain.

The ingress has no storage besides its register. An event accepted while it
cannot go on stays in the register. ``evt_ready`` falls at the edge that
accepts it and rises at the edge at which it goes on. An event accepted at the
edge after a configuration write goes on (leaves the ingress register) waits
one cycle this way, and one accepted at either of the two edges after a
drain-starting write goes on waits until the flush has ended.

Events are processed in the order in which they were transferred. An event
that has been transferred is never dropped, except for the reserved types
below.

Event Encoding
--------------

The fields of ``evt_data`` are given below. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 127:124
     - Type. 0 ACK, 1 NACK, 2 CNP, 3 ECN mark, 4 RTT sample, 5 timer,
       8 configuration write, 9 configuration read. Every other value is
       reserved.
   * - 123:100
     - Flow ID, 24 bits, for types 0 to 5. Every value is valid.
   * - 99:76
     - PSN, 24 bits, for ACK and NACK
   * - 15:0
     - RTT sample, 16 bits unsigned, for type 4
   * - 123:116
     - Configuration tag, echoed in the read response (types 8 and 9)
   * - 115:108
     - Configuration register word address (types 8 and 9)
   * - 31:0
     - Configuration write data (type 8)

An event of a reserved type is dropped at the ingress and counted in
``CNT_BAD_EVENT``. It takes no pending-table credit and has no other effect.

Merged Event
------------

The events of one flow that wait for the same dispatch are merged into one
128-bit payload. The first event sets the payload as in the column
*allocate*, and each later event *e* changes it as in the column *merge*. The
counts saturate at 255.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Bits
     - Field
     - Merge
     - Allocate
   * - 127:124
     - Type of the newest event
     - type of *e*
     - type of *e*
   * - 123:100
     - Flow ID
     - unchanged
     - flow of *e*
   * - 99
     - Timer seen
     - OR (type 5)
     - type is 5
   * - 98
     - ECN seen
     - OR (type 3)
     - type is 3
   * - 97
     - CNP seen
     - OR (type 2)
     - type is 2
   * - 96
     - NACK seen
     - OR (type 1)
     - type is 1
   * - 95:88
     - Event count
     - +1
     - 1
   * - 87:80
     - ACK count
     - +1 for an ACK
     - 1 for an ACK, else 0
   * - 79:72
     - ECN count
     - +1 for an ECN mark
     - 1 for an ECN mark, else 0
   * - 71:64
     - CNP count
     - +1 for a CNP
     - 1 for a CNP, else 0
   * - 63:40
     - Newest PSN
     - PSN of *e* for ACK or NACK, else unchanged
     - PSN of *e* for ACK or NACK, else 0
   * - 39:32
     - RTT sample count
     - +1 for an RTT sample
     - 1 for an RTT sample, else 0
   * - 31:0
     - RTT field
     - {16'h0, sample} for an RTT sample, else unchanged
     - {16'h0, sample} for an RTT sample, else 0

The bank replaces bits 31:0 at dispatch (section 4.2).

Dispatch
========

Timing
------

A dispatch is one cycle with ``disp_valid`` high. ``disp_engine`` names the
engine and ``disp_data`` carries {record[255:0], merged event[127:0]}. There is
no ready signal. The block dispatches only to an engine that holds no
dispatched record, so the engine is idle. At most one dispatch is sent per
cycle. The scheduler assigns the engine when it issues the flow, taking the
free engine that was released longest ago (after reset, engines 0 to 15 in
turn). Misses and the four banks reorder issues, so the order of dispatches
of different flows, and the sequence of engines seen at ``disp_``, are
free.

The hit latency is the number of ``clk`` cycles from the edge E0 at which an
event is accepted to the edge at which its dispatch is loaded into the
``disp_`` register. ``disp_valid`` is therefore first seen high at the edge
after that. For an event that allocates a new entry and hits in the cache, with
no other traffic, the latency is 9 cycles for the base revision and 10 cycles
for the final revision. The requirement is at most 11.

Each bank holds its dispatches in a FIFO of 4 entries behind a head register.
The dispatch mux takes one head a cycle, round robin over the banks that show
a head, and does not take from a bank in the cycle after it took that bank's
head. A bank thus dispatches at most every other cycle, and one dispatch a
cycle needs heads in at least two banks.

Dispatch Content
----------------

``disp_data[383:128]`` is the flow's record as the cache holds it at the
look-up, which includes every accepted return of the flow (section 11.2).
``disp_data[127:0]`` is the merged event, with bits 31:0 replaced as follows.

* Base revision. If the RTT sample count (bits 39:32) is not zero, bits 31:0
  keep the newest raw sample, {16'h0, sample}. Otherwise they are
  {16'h0, record[79:64]}, the record's newest RTT sample.
* Final revision. Bits 31:0 are computed from the record's eight RTT samples
  *s0* to *s7* as the table below gives, for release 1.0 and for release 1.1
  (change 1). The gradient *g* is
  ((*s0* + *s1* + *s2* + *s3*) - (*s4* + *s5* + *s6* + *s7*)) shifted right
  arithmetically by 4 bits and saturated to 16 bits. The sums are unsigned,
  so *g* always lies in -16384 to 16383 and the saturation never acts.

In release 1.1 a sample of zero marks an empty history slot. A record's RTT
history fills from *s0*, so a flow that has taken fewer than eight samples
holds zero in its older slots: a record fresh from context memory is all
zero, and the engines never write a sample of zero. Release 1.0 reads every
slot as a sample.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Release 1.0
     - Release 1.1 (change 1)
   * - 31:16
     - Unsigned minimum of *s0* to *s7*
     - Unsigned minimum of the samples among *s0* to *s7* that are not zero;
       zero when all eight are zero
   * - 15:0
     - *g*
     - *g* when all eight samples are not zero; otherwise zero

For example, a record with *s0* = 100 and *s1* to *s7* zero gives a minimum
of 0 and a gradient of 6 in release 1.0, and a minimum of 100 and a gradient
of 0 in release 1.1. The base revision, the record layout, the hit latency
and the dispatch rate are the same in both releases.

A record whose fill had a read error carries type 4'hF ("record invalid") in
bits 127:124 of every dispatch until an engine has returned the record once
(section 7.4).

The record is laid out as follows. Context memory holds the same layout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 255:224
     - Rate, 32 bits
   * - 223:192
     - Window, 32 bits
   * - 191:64
     - RTT history, sample *k* (16 bits unsigned) at [64+16\ *k*\ +15 :
       64+16\ *k*], *k* = 0 newest to 7 oldest
   * - 63:32
     - ECN history, defined by the engines
   * - 31:0
     - Defined by the engines

Flow Rules
----------

The dispatches seen at the port follow these rules.

* Each accepted congestion event is carried by exactly one dispatch of its
  flow. The event count of a dispatch gives the number of events it carries,
  up to the saturation at 255.
* A flow has at most one dispatch outstanding. A dispatch of flow F is sent
  only after the return of F's previous dispatch has been accepted.
* Every event carried by a dispatch of F was accepted after every event
  carried by F's previous dispatch.

Which of two successive dispatches carries an event that arrives while its
flow is being issued depends on the cycle (section 11.1). The testbench checks
the counts and the order for every flow, and the exact split for uncontended
hits.

Record Return
=============

Credits
-------

An engine may start a return only with a credit. The engines share one return
buffer of 4 slots and hold one credit count between them. After reset the
engines hold no credit, and the block raises ``ret_credit`` in each of the
first 4 cycles after the ``clk`` domain leaves reset, which gives 4 credits.
After that, ``ret_credit`` is high for one cycle for each slot that is freed,
one cycle after the slot is freed. A slot freed during those 4 cycles gets its
pulse after them. A return is one cycle with ``ret_valid``
high, and uses one credit. The 4 credits carry one return a cycle if the
engines send a return in the cycle after they see a pulse.

Acceptance
----------

The return buffer processes its returns in arrival order, one per cycle. A
return whose engine holds a dispatched record is accepted, which has the
following effects.

* The record is written to the flow's cache line and the line becomes dirty.
* The engine's lock is released, and the engine may get a new dispatch.
* A rate update {flow, ret_data[255:224]} is queued for the rate output.
* ``CNT_RETURNS`` counts the return, and the slot is freed with one
  ``ret_credit`` pulse.

A return whose engine holds no dispatched record is dropped. The same applies
to a second return from one engine with no dispatch between the two. The
return is counted in ``CNT_RET_DROPS``, its slot is freed with one
``ret_credit`` pulse, and no cache line, lock or rate output changes.

A return sent without a credit while all 4 slots are full is dropped and
counted in ``CNT_RET_DROPS``. It gives no ``ret_credit`` pulse. A return sent
without a credit that finds a free slot is processed like any other, and the
engines then hold one credit more than there are slots.

The head of the buffer waits while the update slots of its bank or the rate
FIFO are full, and later returns wait behind it.

Timing
------

With an engine that returns 4 cycles after it sees ``disp_valid``, the return
loop is as follows for the base revision. The dispatch is loaded at E9 and
seen by the engine at E10. The return is sampled into a slot at E14 and
accepted in the cycle that ends at E15. Its ``ret_credit`` pulse and its rate
word are loaded at E16, and the engine can take a new flow at E16. An engine
is thus held for 13 cycles a dispatch (14 for the final revision), and 16
engines sustain one dispatch per cycle.

Rate Output
===========

``rate_valid`` is high for one cycle per word. The two kinds of word are given
below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Rate update
     - Configuration read response
   * - 63:62
     - 2'b01
     - 2'b10 data, 2'b11 error (unmapped address)
   * - 61:56
     - 0
     - 0
   * - 55:32
     - Flow ID
     - 55:48 tag, 47:40 register word address, 39:32 zero
   * - 31:0
     - Rate, record[255:224] of the accepted return
     - Read data, 0 on error

Rate updates leave in the order in which their returns were accepted, and
responses in the order of their reads. Each kind waits in a FIFO of 2 entries.
When both kinds wait, the output alternates between them, so a response at the
head of its FIFO waits behind at most one rate update. A configuration read
accepted at E0, with no rate update waiting, is loaded into the ``rate_``
register at E2. A return accepted at E15 has its rate update loaded at E16
when no response waits.

AXI4 Manager Port
=================

Signals
-------

The AXI4 port carries the following signals. Signals of AXI4 not listed here
are not ports of the block (section 4 of the integration notes).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Signals
     - Values
   * - ``m_axi_arvalid``, ``arready``, ``arid[3:0]``, ``araddr[39:0]``,
       ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
     - ``arid`` = {bank, miss slot}, ``arlen`` = 1, ``arsize`` = 4,
       ``arburst`` = INCR
   * - ``m_axi_rvalid``, ``rready``, ``rid[3:0]``, ``rdata[127:0]``,
       ``rresp[1:0]``, ``rlast``
     - Two beats a burst
   * - ``m_axi_awvalid``, ``awready``, ``awid[3:0]``, ``awaddr[39:0]``,
       ``awlen[7:0]``, ``awsize[2:0]``, ``awburst[1:0]``
     - ``awid`` = {bank, 2'b00}, ``awlen`` = 1, ``awsize`` = 4,
       ``awburst`` = INCR
   * - ``m_axi_wvalid``, ``wready``, ``wdata[127:0]``, ``wstrb[15:0]``,
       ``wlast``
     - ``wstrb`` all ones, ``wlast`` on the second beat
   * - ``m_axi_bvalid``, ``bready``, ``bid[3:0]``, ``bresp[1:0]``
     -

Every burst moves one record of 32 bytes. The record of flow F lies at byte
address CTX_BASE + F x 32, modulo 2\ :sup:`40`. Beat 0 carries record[127:0]
and beat 1 carries record[255:128]. The block keeps the AXI4 rules on the
manager side. VALID never waits for READY, and a VALID signal stays high with
its payload unchanged until the transfer.

Reads
-----

A miss that is not served from the victim buffer issues one read burst. Each
bank has at most 4 reads outstanding, one per miss slot, so the port has at
most 16, each with its own ID. Read data of different IDs may interleave, and
the block accepts it. The block relies on the subordinate to give exactly two
beats per burst with ``rlast`` on the second. ``rready`` is high while the read
data FIFO (4 beats) has room. Read requests wait in a FIFO of 2 entries.

Writes
------

A dirty record that leaves the cache is written back in one write burst. All
write-backs of a bank use one AWID, so AXI4 completes them in issue order,
and two write-backs of one flow reach memory in the order in which they were
made. Each bank has at most 2 writes outstanding (its victim buffer), so the
port has at most 8. The two beats of a record follow each other in the W
FIFO, and the write data follow the order of the addresses. ``AW`` and ``W``
are driven from separate FIFOs (2 addresses, 4 beats), and neither waits for
the other's handshake, so the beats of a write may reach the port before its
address. ``bready`` is high while the response FIFO (2 entries) has room.

Errors
------

A read burst with a response other than OKAY on either beat is counted once in
``CNT_AXI_RD_ERR``. The record is written to the cache as received and marked
with a read error (tag state bit 11). Every dispatch from that line carries
type 4'hF while the line is clean. A return from the engine makes the line
dirty and ends the marking.

A write burst with a response other than OKAY is counted in
``CNT_AXI_WR_ERR``. It is not repeated, and its victim buffer entry is freed.
Context memory then keeps the older copy of that record.

The block does not check the subordinate for protocol faults. A response with
an ID that has no outstanding transfer has no defined outcome.

Reset
-----

``rst_n`` is also the reset of the AXI4 interface, and the interconnect must be
reset with the block. The AXI4 outputs are reset through the clock-crossing
reset. ``arvalid``, ``awvalid``, ``wvalid``, ``rready`` and ``bready`` are
low from the first ``aclk`` edge at which the crossing reset is seen, which is
the fourth rising edge of ``aclk`` after ``rst_n`` falls (the fifth if the
first sample is uncertain). Until that edge a valid signal that was high stays
high. They stay low until both sides of the crossing have left reset, at
least 10 ns after ``rst_n`` rises, and no request is issued before (section
10).

Configuration Registers
=======================

Access
------

A configuration access is an event of type 8 (write) or 9 (read) on the event
stream, and takes effect in stream order. A write produces no response. A read
produces one response on the rate output, with the tag and address of the
read. Every register is 32 bits wide and addressed by word. Reserved bits read
0 and ignore writes.

The registers are listed below. Every register resets to the value shown.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - RO
     - 0xCC5C0100
     - Block identification
   * - 0x01
     - CTRL
     - RW
     - 0
     - Bit 0 FLUSH. Writing 1 starts a drain and flush. Reads 1 while one is
       in progress. Other bits reserved.
   * - 0x02
     - CTX_BASE_LO
     - RW
     - 0
     - Bits 31:5 are context base address bits 31:5. Bits 4:0 read 0.
   * - 0x03
     - CTX_BASE_HI
     - RW
     - 0
     - Bits 7:0 are context base address bits 39:32. Other bits reserved.
   * - 0x04
     - STATUS
     - RO
     - 0
     - Bit 0 drain and flush in progress. Bits 31:16 engines that hold a
       dispatched record, one bit per engine.
   * - 0x08
     - CNT_EVENTS
     - RO
     - 0
     - Congestion events accepted (types 0 to 5)
   * - 0x09
     - CNT_MERGES
     - RO
     - 0
     - Events merged into a pending entry
   * - 0x0A
     - CNT_DISPATCHES
     - RO
     - 0
     - Dispatches sent
   * - 0x0B
     - CNT_RETURNS
     - RO
     - 0
     - Returns accepted
   * - 0x0C
     - CNT_RET_DROPS
     - RO
     - 0
     - Cycles in which a return was dropped (section 5.2)
   * - 0x0D
     - CNT_MISSES
     - RO
     - 0
     - AXI read bursts issued
   * - 0x0E
     - CNT_WRITEBACKS
     - RO
     - 0
     - AXI write bursts issued
   * - 0x0F
     - CNT_AXI_RD_ERR
     - RO
     - 0
     - Read bursts with a response other than OKAY
   * - 0x10
     - CNT_AXI_WR_ERR
     - RO
     - 0
     - Write bursts with a response other than OKAY
   * - 0x11
     - CNT_CFG_ERR
     - RO
     - 0
     - Accesses to unmapped addresses, and writes to RO registers
   * - 0x12
     - CNT_BAD_EVENT
     - RO
     - 0
     - Events of a reserved type

Every counter is 32 bits and wraps. A read returns the value at the cycle in
which the read is decoded, one cycle after its E0. Events, configuration
accesses, dispatches and returns of the 8 cycles before that may or may not
be included, so the order between a counter read and the traffic just ahead
of it, configuration accesses included, is free. CNT_MISSES and
CNT_WRITEBACKS count a burst when it is queued for the AXI4 port, and
CNT_AXI_RD_ERR and CNT_AXI_WR_ERR count a response when the ``clk`` side takes
it from the crossing. A read after the block has been idle for 16 cycles
returns exact counts.

A read of an unmapped address returns an error response (kind 2'b11, data 0)
and counts in ``CNT_CFG_ERR``. A write to an unmapped address or to an RO
register counts in ``CNT_CFG_ERR`` and changes nothing. A write of CTRL with
bit 0 clear changes nothing.

Drain and Flush
---------------

A write of CTX_BASE_LO or CTX_BASE_HI, whatever its value, or of CTRL with bit
0 set starts a drain and flush. The ingress holds every later event,
configuration accesses included, and the block proceeds as follows.

#. Drain. The block waits until the pending table is empty, every engine has
   returned its record, and every bank input queue, bank pipeline, miss
   buffer, victim buffer, dispatch FIFO, AXI4 FIFO and the fill and
   write-back stage registers between them are empty. The state must hold for
   8 cycles in a row.
#. Flush. Each bank writes back every dirty line and invalidates every line,
   then waits until every write is acknowledged. No line is pinned during the
   flush, because the drain has taken every return. The block again waits
   for 8 quiet cycles.
#. Apply. A written base takes effect, and the ingress resumes in the next
   cycle.

Events accepted before the write are processed with the old base, and their
write-backs go to the old table. Events accepted after the write are
processed with the new base. The drain waits for every engine without a time
limit, so an engine that never returns its record stops the block.

A read behind the write is held until the flush has ended, so CTRL bit 0 and
STATUS bit 0 read 0 from the event stream. The response to the first read
after the write marks the end of the flush. A read of CTX_BASE_LO or
CTX_BASE_HI behind the write returns the new value.

Scan
====

The scan ports serve the scan shift mode only, with ``scan_en`` high and both
clocks at 10 ns. In functional operation ``scan_en`` must be 0. The 14 chains
are assigned as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Chain
     - Registers
   * - 1:0
     - Scheduler
   * - 3:2
     - Bank 0
   * - 5:4
     - Bank 1
   * - 7:6
     - Bank 2
   * - 9:8
     - Bank 3
   * - 12:10
     - Top, ``clk`` domain, split by place into three chains
   * - 13
     - Top, ``aclk`` domain

The contents of a shift are not defined. A reset after a shift leaves the
block in the same state as any other reset (section 10.1).

Reset
=====

What a Reset Does
-----------------

``rst_n`` resets both clock domains. A reset has the following outcome.

* Every cache line is invalid, whatever the tag and data macros hold,
  including after a scan shift. The first look-up of every flow misses.
* The pending table, the locks, the engine table, every queue, the miss and
  victim buffers and the return buffer are empty. Events, returns and
  dispatches in flight are discarded.
* Records that were dirty in the cache are lost. Context memory keeps the last
  copy written back. To keep every record, write CTRL bit 0 before the reset
  and wait for the response of a read behind it.
* The configuration registers and counters take their reset values.
* The engines must be reset with the block. They start with no credit and
  hold no dispatched record, so no return from before the reset reaches the
  cache.

Timing
------

``rst_n`` is synchronised into each clock domain. ``rst_n`` must stay low for
at least six cycles of ``aclk`` (10 ns) with both clocks running, so that
both synchronisers sample it low and the AXI4 valid outputs are low before
``rst_n`` rises. While the ``clk`` domain is in reset no port of it accepts a
transfer. ``evt_ready`` is low, ``ret_credit`` gives no credit, and a return
sampled before the edge at which the domain leaves reset is not stored. The
``ret_`` port samples from that edge, at which ``evt_ready`` rises, so a
return sent in the last cycle in which ``evt_ready`` is low is processed like
a return without a credit (section 5.2). The ``clk`` domain enters reset at the
third rising edge of ``clk`` after ``rst_n`` falls. ``evt_ready`` rises, and
the 4 ``ret_credit`` pulses start, in the first cycle after the ``clk`` domain
leaves reset, which is after the third or fourth rising edge of ``clk`` that
follows the rise of ``rst_n``. An event or a return may be sent in that first
cycle. The banks leave reset one cycle later, which the ports do not show,
since the first event reaches a bank four cycles after its acceptance.

The AXI4 port follows the crossing reset (section 7.5). Its ``clk`` side
leaves reset about 17 ns (15 ``clk`` cycles) after ``rst_n`` rises. Events
accepted before that are processed, and their misses wait for it.

A Reset of One Clock Domain
---------------------------

The block has one reset input for both clock domains. Both synchronisers take
``rst_n``, so a reset of one domain alone cannot happen from the pins while
both clocks run. For completeness, its outcome would be the following.

* ``clk`` domain alone. The cache and the tables would restart empty while the
  ``aclk`` side of the crossing kept its queues, its outstanding transfers and
  their beats. Those beats could then be taken as fills of new misses with the
  same IDs, and a stale record would reach the cache.
* ``aclk`` domain alone. The AXI4 side would lose its outstanding transfers
  while the banks still waited for their fills and acknowledgements. Those miss
  slots and victim entries would never free, and every flow that needs them
  would stop.

To exclude both, the ``clk`` side of the crossing enters reset when either
domain's reset is seen and stays there until it has seen the ``aclk`` side in
reset. The ``aclk`` side follows the ``clk`` side, and the pointers of each
side are cleared only while the other side is seen in reset. A pulse on
``rst_n`` that only the ``aclk`` synchroniser samples would still reset the
crossing but not the ``clk`` logic, with the first outcome above turned round
(misses whose requests were in the crossing never filled). The minimum low
time of section 10.2 excludes it.

Ordering and Collision Rules
============================

Scheduler
---------

The cases in which requests meet on one flow, entry or engine have the
following outcomes. An event is matched in the cycle from its E1 to its E2.
An entry is issued in the cycle that ends 6 edges (7 in the final revision)
before its dispatch is loaded into ``disp_`` when its look-up hits and no
queue holds it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A later event of a flow matched before the cycle in which the flow's
       entry is issued (two events in consecutive cycles included)
     - The later event merges into the entry. One dispatch carries both.
   * - Event of flow F while F holds an engine and has no pending entry
     - A new entry waits until F's return is accepted, and is then dispatched
       with the record that the return wrote.
   * - Event of F matched in the cycle in which F's lock is released (the
       cycle after the return is accepted)
     - The event sees the lock as released. It merges into F's waiting entry,
       which becomes ready, or allocates a ready entry. A flow is never left
       with a waiting entry and no lock.
   * - Event of F matched one cycle or more before the cycle in which F's
       entry is issued
     - The issue carries the event. Its count is in that dispatch.
   * - Event of F matched in the cycle in which F's entry is issued
     - The issue carries the entry's earlier events only. The entry stays
       pending with this event alone, waits on the engine that the issue
       takes, and is dispatched after that dispatch's return. The event is
       not counted in ``CNT_MERGES``.
   * - Event of F matched after F's entry was issued
     - A new entry waits for F's next dispatch.
   * - A merge and an issue need the payload read port in one cycle
     - The merge reads first and the issue waits. A merge behind an event of
       the same flow in the cycle before needs no read. While an issue waits,
       the scheduler returns no pending-table credits, so the stream stops
       within the credits that the ingress holds. An issue waits at most
       PEND_ENTRIES - 1 = 63 cycles for the read port.
   * - Pending table full
     - Congestion events wait in the ingress and ``evt_ready`` falls. No event
       is lost.
   * - Several ready entries
     - Two-level round robin, within each group of 8 entries and among the 8
       groups. Entries are not visible at the ports, so the order is free.
   * - Several free engines
     - The engine released longest ago is taken. After reset the engines
       are taken in the order 0 to 15.

Banks
-----

The cases in which operations meet on one bank, line or buffer have the
following outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An issue and an update for one bank in one cycle
     - The update is written into its slot at the edge that accepts it
       (E15 of its return). An issue presented to the queue in the cycle
       before that edge goes ahead of the update, and one presented in the
       cycle after it goes behind.
   * - An update of F and a later issue of F
     - The update is written into the bank's in-order queue at E15 of its
       return, the edge at which F's release is registered. The earliest
       issue of F is presented to the queue after E18, so its look-up follows
       the update and the dispatch carries the returned record.
   * - A look-up for a line that a miss has chosen as its victim
     - Cannot hit. From the miss's look-up on, the way is marked filling and
       its hits are masked.
   * - A miss to a set whose four ways are pinned or filling, or whose dirty
       victim finds the victim buffer full
     - The miss waits in its miss buffer entry and retries when a way or a
       buffer entry frees. It is dispatched after its fill.
   * - A miss to a flow whose record is in the victim buffer (write-back not
       yet acknowledged)
     - Filled from the newest copy in the buffer, with no AXI read.
   * - The acknowledge of a write-back and a miss of that flow in one cycle
     - Filled from the buffer or read from memory. Both give the same record,
       and the order is free.
   * - Two write-backs of one flow outstanding
     - Same AWID, completed in order. Memory ends with the newer record.
   * - A fill and new operations for the bank
     - The fill takes the pipeline slot (``in_ready`` low). The filled line is
       pinned from the fill until the update of the dispatched record, so no
       other miss can take it before its replay, which hits and dispatches.
   * - A bank's dispatch FIFO fills up
     - The bank holds 5 dispatch slots and lowers ``in_ready`` before they
       run out, so issues wait in its input queue and the scheduler. No
       dispatch is lost.
   * - A fifth miss in one bank
     - Cannot occur. The scheduler holds 4 miss credits per bank, and a fifth
       issue to the bank waits in the pending table.
   * - Two operations on one line in consecutive pipeline slots
     - The second sees the first's changes of valid, dirty, pin, filling and
       replacement state.

Return Path and Outputs
-----------------------

The cases in which returns, dispatches and outputs meet have the following
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Return from an engine that holds no dispatched record
     - Dropped and counted, one ``ret_credit`` pulse (section 5.2).
   * - Return without a credit while the buffer is full
     - Dropped and counted, no ``ret_credit`` pulse.
   * - Return processed in the cycle in which its engine is dispatched to
     - The dispatch sets the engine's entry and the return is judged on the
       entry before it, so the return is dropped. An engine cannot return
       before it has seen its dispatch. A return sampled at the edge at which
       its engine samples ``disp_valid`` is judged on the new entry and
       accepted as that dispatch's return.
   * - Return at the head while its bank's update slots or the rate FIFO are
       full
     - The head waits, and later returns wait behind it in order.
   * - A dropped return and a return without a credit that finds the buffer
       full, in one cycle
     - Both are dropped. ``CNT_RET_DROPS`` counts cycles with a drop, so
       the two add one to it.
   * - A rate update and a configuration response in one cycle
     - They alternate (section 6).

Configuration
-------------

The cases in which configuration accesses meet traffic have the following
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Configuration write and events
     - Stream order. A write that starts a drain holds every later event.
   * - Counter read and traffic in flight
     - The order is free (section 8.1).
   * - Configuration read while the response FIFO is full
     - The read waits in the ingress register, and ``evt_ready`` falls.
   * - Two drain-starting writes in a row
     - Two drains and flushes, one after the other. The second finds the cache
       empty.
   * - Events during a drain and flush
     - Wait in the ingress and are processed with the new base.

Ordering and Error Rules
------------------------

The six ordering and error rules of the block are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 5 27 48 20

   * - No.
     - Rule
     - Outcome
     - Bench run
   * - 1
     - A re-issue reads the record of the flow's last return.
     - The update is in the bank's in-order queue before the lock is
       released, so every later look-up of the flow follows it.
     - workload, random
   * - 2
     - A miss to a flow in the victim buffer or in an unacknowledged write.
     - Served from the newest buffer copy. No read of an address is
       outstanding while a write to it is.
     - thrash
   * - 3
     - Consecutive events, an event with a release, an issue with a merge.
     - Merge, ready entry, and an issue that carries every event matched
       before its cycle (section 11.1).
     - merge
   * - 4
     - Return without dispatch, unmapped access, AXI error.
     - Sections 5.2, 8.1 and 7.4, each with its counter. A dropped return
       frees its credit.
     - reterr, config, axierr
   * - 5
     - Configuration order, base change, flush.
     - Stream order. The base changes after the drain and flush, with later
       events held (section 8.2).
     - config
   * - 6
     - After reset, and after scan shift and reset, every line invalid.
     - Valid bits are flops cleared by reset. The macros' contents are never
       read as a hit.
     - unknown, reset

Cases Settled in the Second Review
----------------------------------

Four cases were settled after the first design review. Each has the outcome
given here.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Outcome
     - Bench run
   * - Two write-backs of one flow could reach memory in the wrong order when
       they carried different IDs.
     - Every write-back of a bank uses one AWID, so they complete in order. A
       miss is filled from the newest victim copy, never an older one.
     - thrash
   * - The pin started at dispatch and ended at the update write, so a miss in
       between could take the line as its victim.
     - The pin is set by the look-up that hits (or by the fill that serves a
       miss), and cleared with the dirty bit from the held index of the
       update.
     - pinned, thrash
   * - After a reset, an engine's return from before the reset could be
       stored as another flow's record.
     - The engines are reset with the block and never return earlier work.
       They start with no credit and get 4 ``ret_credit`` pulses after the
       ``clk`` domain leaves reset.
     - reset
   * - A base change could send earlier flows' records to the new table.
     - The block drains and flushes before the base changes, and holds later
       events at the ingress.
     - config
