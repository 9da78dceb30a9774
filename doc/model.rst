.. ============================================================================
.. model.rst
.. Protocol models of the bank miss and write-back path
.. ============================================================================

==========================================
Protocol models of the bank
==========================================

1. Design
=========

The bank's miss, victim and write-back protocol is checked by two Murphi
models, run by ``make model`` with the Rumur model checker. The message model
(``model/ccsc_msgs.m``) treats every look-up as one step and every AXI
transfer as a message, so it checks the protocol between the bank, the engines
and context memory. The pipeline model (``model/ccsc_pipe.m``) fires one rule
per clock edge of the bank and holds the stage registers and the state flops,
so it checks what the bank's own pipeline reads and writes in each cycle.

Both models use the smallest bank in which requests collide. The sizes are
given in the following table.

============================  ==========  ============
Item                          Model       Bank
============================  ==========  ============
Sets                          1           64
Ways                          2           4
Flows mapped to the set       3           any
Miss buffer entries           2           4
Victim buffer entries         2           2
Miss credits                  2           4
============================  ==========  ============

Record contents are reduced to one bit per copy that tells whether the copy
holds the newest value of its flow. An engine return makes the returned
record the newest value, and every other copy of that flow becomes old. Every
check of data is therefore a check that the copy used is the newest one.
Fields of idle entries are undefined, so an idle entry has exactly one state.

The victim way is chosen freely among the ways that are neither pinned nor
filling, so every replacement order, the pseudo-LRU order included, is
covered.

2. Message model
================

The message model holds the bank's lines, miss buffer and victim buffer, the
bank's in-order input queue, the engines, the AXI read and write channels and
context memory. Its steps are listed in the following table.

==============================  ==============================================
Step                            Effect
==============================  ==============================================
issue                           Flow is idle and a miss credit is free. The
                                issue enters the input queue.
engine return                   The update enters the input queue and the
                                lock is released, so a re-issue of the flow
                                queues behind it.
look-up hits                    Pin, dispatch, return the miss credit.
look-up misses                  Allocate a miss buffer entry.
miss takes victim               Any way not pinned and not filling. A dirty
                                victim needs a free victim entry. The fill
                                source is the newest victim copy of the flow,
                                else an AXI read.
update                          Must hit a pinned line. Write the record, set
                                dirty, clear the pin.
memory returns read data        The read samples context memory.
read data arrives, fill         Write the line and pin it for the replay.
fill from victim buffer         As above, from the victim entry.
replay                          Must hit its pinned line. Dispatch.
memory performs write           Writes of one AXI ID in issue order, of
                                different IDs in any order.
write response arrives          Responses of one ID in order. The bank frees
                                its oldest entry with a write outstanding.
==============================  ==============================================

A message that arrives in a state that does not expect it is an error: read
data for a slot with no read outstanding or for another flow, a write response
with no write outstanding, an update that misses or finds its line unpinned,
an issue that hits a pinned line, a miss with no free miss slot, a replay
that misses, and a fill that reads a victim entry that was freed or reused.

The properties are listed in the following table.

==============================================  ==============================
Property                                        Checks
==============================================  ==============================
one line per flow                               ownership
one miss per flow, and none while cached        ownership
a running flow holds a pinned line              ownership
a pinned line has an owner                      ownership
an unpinned line is dirty                       data
an unpinned line holds the newest value         data
the copy a miss would read is the newest        data, write order
dispatch of the newest record (assertion)       data, order
credits match the misses in flight              deadlock
no state without an enabled step                deadlock
bank can drain (from every state)               deadlock
every flow can be dispatched again              deadlock
==============================================  ==============================

The last two are liveness properties in Rumur's sense: from every reachable
state, a state that satisfies them can be reached.

3. Pipeline model
=================

The pipeline model follows the bank pipeline edge by edge, with the stages
given in the following table.

=======  =============================================================
Stage    Work in the cycle
=======  =============================================================
1        Input register, tag macro address.
2        Tag macro output, compare with the valid, filling, pin and
         dirty flops, data macro address; victim choice for a miss.
3        Data macro cycle. At the edge that ends it the op leaves into
         the output register (dispatch) or the victim buffer.
=======  =============================================================

An update writes the data macros at the edge that ends its stage 2. Its dirty
set and pin clear are written from the held index at the edge that ends its
stage 3, and the compare in stage 2 during that cycle sees both through a
bypass. A hit sets the pin at the edge that ends stage 2, so the next look-up
sees it in the flops. A miss clears the victim's valid bit and sets filling at
the same edge, reserves the victim entry with the victim's flow, and reads the
record in its data macro cycle; the record is written into the entry at the
edge that ends stage 3.

Stage 1 takes, in this order, a fill whose data has arrived, a replay, a
retry of a waiting miss that is armed, and the input queue. A waiting miss is
armed by every held pin clear and every freed victim entry. The input is
chosen freely in every cycle among no op, an issue of an idle flow and the
update of a returned flow. The tightest order of the input queue is kept: a
re-issue of a flow can follow its update in the next cycle. Read data and
write-back acknowledgements arrive between edges. Write-backs complete in
victim buffer order.

The pipeline model checks every property of the message model that concerns
the bank, and in addition the assertions and invariants in the following
table.

==============================================  ==============================
Property                                        Checks
==============================================  ==============================
a pinned line is taken as victim (assertion)    the pin, against engine state
fill writes a pinned way (assertion)            the pin
fill of a way that is not filling (assertion)   victim choice
two misses fill one way (error)                 victim choice
fill from a victim entry not yet written        victim buffer timing
an updated record is never lost                 data across the held write
a waiting miss is armed when a victim is free   no lost retry
==============================================  ==============================

4. Decisions
============

The models fixed the following rules of the bank. Each is part of the bank's
specification, and each was seen to be needed by a run of a variant without
it (section 6).

4.1 The fill pins its line
--------------------------

A fill sets the pin of its way, and the replay that follows dispatches from
the pinned line. Without it, another miss can take the filled way as its
victim before the replay, and the replay misses.

4.2 Same-edge priority between the held write and the compare
---------------------------------------------------------------

At the edge where the held index of an update writes its way, the look-up
that leaves stage 2 wins on the same flops. A pin set by a hit stays set,
because a re-issue of the flow can follow its update in the next cycle. A
victim taken at that edge clears valid and dirty, and the record goes to the
victim buffer as dirty through the bypass.

4.3 Pin and dirty bit reach the next look-up together
-----------------------------------------------------

The stage 2 compare sees the held pin clear and the held dirty set in the
same cycle. If the pin clear is seen first, the next miss takes the line as a
clean victim and drops the returned record.

4.4 A line is released at the held write
----------------------------------------

The compare in the cycle of the held write may take the updated line as its
victim. The data macros were written one edge earlier, so the victim record
read at that edge is the returned one.

4.5 The victim entry is visible from its compare edge
-----------------------------------------------------

A victim entry is reserved, with its flow, at the edge where the miss takes
the victim, and the next look-up searches reserved entries too. Without it, a
miss of the evicted flow in the next cycle reads context memory before the
write-back and dispatches the old record.

4.6 A victim entry is held until its fill reads it
--------------------------------------------------

A miss served from a victim entry keeps that entry. A write response for a
held entry marks it acknowledged, and the fill frees it. Without the hold, the
write response frees the entry, a later victim reuses it, and the fill writes
another flow's record.

4.7 One AXI write ID per bank
-----------------------------

Every write-back of a bank uses AWID {bank, 2'b00}, and a write response
frees the oldest entry with a write outstanding. With one ID per victim entry,
two write-backs of one flow complete out of order, the response of the
younger frees the older entry, and the next miss reads an old record from
context memory.

4.8 Retries are armed by events
-------------------------------

A waiting miss retries only after a held pin clear or a freed victim entry,
ahead of the input queue. A retry that failed does not come back until one of
these events, so retries cannot hold back the updates that would free a way.
The invariant "a waiting miss is armed when a victim is free" fails when the
freed victim entry does not arm the waiting misses.

4.9 Every unpinned line is dirty
--------------------------------

Every dispatch ends in a return, and every return sets the dirty bit. A valid
line that is not pinned is therefore always dirty, and every eviction of a
valid line is a write-back. Both models prove this as an invariant.

It follows that a miss never finds two copies of its flow in the victim
buffer. A second copy of a flow can enter the buffer only while the first is
outstanding, which fills both entries. Once a valid line has been evicted
with invalid ways taken first, every candidate victim is a dirty line, so the
miss waits for a free entry, and write responses free the older copy first.
The message model asserts this, and a variant that serves a miss from any
victim copy instead of the newest gives no counterexample (271,102 states).
Marking older copies is therefore not needed for correctness at this size.
The rule is kept as a guard, and the testbench must assert that a miss never
finds two copies of its flow.

5. Results
==========

The figures below were measured by ``make model`` with Rumur 2025.02.02, the
verifier compiled by gcc with ``-O2 -mcx16`` and run with 8 threads and
symmetry reduction off. Symmetry reduction permutes flows and gives false
reports for a liveness property about one flow, so it is not used.

=============  ==========  =============  ==========  ============
Model          States      Rules fired    Wall time   Result
=============  ==========  =============  ==========  ============
ccsc_msgs      271,102     930,645        6 s         no error
ccsc_pipe      439,267     2,108,810      11 s        no error
=============  ==========  =============  ==========  ============

With four flows instead of three, the message model reaches 2,252,305 states
in 64 s and the pipeline model 3,784,481 states in 135 s, both with no error.
These two runs, made by hand with the same options, are not part of
``make model``.

6. Counterexamples and bench tests
==================================

Each counterexample below is reproduced by a deliberate fault. The four in
``model/faults/`` are run by ``make model-faults``, which fails unless each
gives its named counterexample. The others were run once while the rules of
section 4 were decided. Each becomes the bench test given in the table.

.. list-table:: Counterexamples and the bench tests they become
   :header-rows: 1
   :widths: 22 22 56

   * - Fault
     - Counterexample
     - Bench test
   * - Pin clear seen one cycle before the dirty bit (``pipe-pin-before-dirty``)
     - an updated record is never lost (17 steps)
     - Engine returns flow A; the next op of the bank is an issue of flow B of
       the same set that misses, with every other way pinned. A's write-back
       must carry the returned record.
   * - Held pin clear wins over a hit's pin set (``pipe-pin-clear-wins``)
     - a running flow holds a pinned line (18 steps)
     - Return of A followed in the next cycle by a re-issue of A, then a miss
       of B in the same set. A's line must stay pinned until A's next return
       and must never be a victim.
   * - One AXI ID per victim entry (``msgs-write-id-per-entry``)
     - the copy a miss would read is the newest (22 steps)
     - Two write-backs of one flow outstanding, the AXI model answering B
       late. Every AWID is {bank, 2'b00}, and a later miss of the flow
       dispatches the newest record.
   * - Miss reads memory while its flow has a write-back outstanding
       (``msgs-read-around-write-back``)
     - dispatch of a record that is not the newest (18 steps)
     - Evict dirty flow A, then miss A while the AXI model holds A's write.
       No AR for A is issued and A is dispatched with its newest record.
   * - Fill does not pin its line
     - replay misses (message model); a pinned line is taken as victim
       (pipeline model, 9 steps)
     - Fill of A with a miss of B to the same set in the cycle between A's
       fill and its replay, every other way pinned. A is dispatched once.
   * - Victim entry freed by its write response before its fill
     - victim entry freed before its fill (18 steps)
     - Miss of A served from the victim buffer with a short B delay and fills
       of other slots ahead of A's. A is dispatched with its newest record.
   * - Freed victim entry does not arm waiting misses
     - a waiting miss is armed when a victim is free (35 steps)
     - All ways of a set dirty and the victim buffer full; the only event
       that frees a victim is a write response. The waiting miss retries and
       is dispatched.
   * - Miss searches only written victim entries, not reserved ones
     - dispatch of a record that is not the newest (26 steps)
     - Miss of B evicts dirty A, and an issue of A follows in the next cycle
       with the AXI write held. A is served from the victim buffer.

The first run of the pipeline model also stopped on "a pinned line is taken
as victim": a victim was taken in the cycle of the held write. This was an
error of the model's own ownership check, not of the design, and led to the
rule of section 4.4. The test of the first row above covers this case.

7. What the models leave out
============================

The models leave out the following, which the bench covers:

* more than one set and bank, four ways and four miss buffer entries
* the scheduler's pending table, merges and lock table, beyond one lock per
  flow and the miss credits
* dispatch credits and the dispatch queue
* flush, configuration writes and changes of the context base
* fill and write-back errors (RRESP and BRESP) and the record-invalid mark
* reset, and the clock crossing to the AXI clock
* the two beats of a fill or write-back, which are one message here

In the pipeline model, AXI writes complete in victim buffer order and read
data samples context memory when it arrives; the write ordering of AXI is
checked by the message model only. The liveness properties show that the bank
can always drain, not how long a flow waits. With three flows the pipeline
model never has two misses waiting at once, which needs four flows.

8. Running the models
=====================

``make model`` generates the verifier of each model with ``rumur``, compiles
it with gcc ``-O2 -mcx16``, and runs it with a limit of five minutes. It fails
on any property failure, a time-out, or a missing tool. ``make model-faults``
applies each patch in ``model/faults/`` to a copy of its model and fails
unless the run gives the counterexample named in the patch's second line. The
models need the Debian package ``rumur``, and neither target runs in CI.
