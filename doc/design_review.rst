.. ============================================================================
.. design_review.rst
.. Design review findings, fixes and covering runs
.. ============================================================================

========================
enid-ccsc Design Review
========================

.. sectnum::

Findings
========

The plan was reviewed before any design work, and reviewed again after the
fixes. The changes of the architecture that followed the first synthesis of
the top, and the decisions forced by the protocol models, were reviewed in the
same way. Each finding below has its failing case, its severity, the fix or
the reason for none, and the bench run, model run or flow run that covers it.
A result is open until a committed run gives it. Flow results name their run
record. A bench result names the commits at which the top-level bench passed
all of its twelve runs, in both revisions at 9626c7e.

.. list-table::
   :header-rows: 1
   :widths: 7 25 7 25 16 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-01
     - The lock was freed only after the bank's update write, so each use of
       an engine took 18 to 20 cycles and 16 engines gave 800 to 890
       dispatches per 1,000 cycles.
     - high
     - The lock is released when the return reads the engine table. The loop
       is 13 cycles (final 14), also with the dispatch FIFO in the bank, and
       the in-order bank queue keeps the update ahead of any re-issue.
     - workload
     - passes (368144e, 9626c7e)
   * - DR-02
     - With a registered ``evt_ready`` falling at 2 free entries, up to 4
       accepted events still needed entries and 2 were lost.
     - high
     - The ingress sends an event to the scheduler only with a pending-table
       credit, so no allocation finds the table full.
     - table_full
     - passes (368144e, 9626c7e)
   * - DR-03
     - An event matched against the old locks while the release searched the
       old table, leaving a blocked entry whose flow held no lock.
     - high
     - The match uses the locks after the cycle's release, and the release
       also sees the entry allocated in that cycle.
     - merge
     - passes (368144e, 9626c7e)
   * - DR-04
     - A victim chosen by a miss could still be hit before the fill, so its
       newest record was later overwritten.
     - high
     - The miss takes its victim at once. Valid clears, the way is marked
       filling with hits masked, and the record goes to the victim buffer in
       the same data-macro cycle.
     - miss
     - passes (368144e, 9626c7e)
   * - DR-05
     - An issue and an update for one bank blocked the single return buffer,
       capping returns at about 800 per 1,000 cycles.
     - high
     - Per-bank input queues in the band, filled in order and passed in one
       cycle when empty, with issue credits.
     - workload
     - passes (368144e, 9626c7e)
   * - DR-06
     - A fifth miss in one bank, or a set with all ways pinned, stalled the
       bank pipeline and then every credit.
     - high
     - The scheduler holds 4 miss credits per bank. Fills and replays use the
       bank's free cycles and are never blocked by issues.
     - miss, pinned
     - passes (368144e, 9626c7e)
   * - DR-07
     - Valid bits in the tag macros were never cleared, so a word left by
       power-up or scan gave a false hit.
     - high
     - Valid bits are flops cleared by reset, flush and victim selection. The
       tag word holds tag and state only.
     - cold, config, scan shift simulation, four-state reset check
     - bench passes (368144e, 9626c7e); scan shift simulation of every
       chain of both routed tops passes (run 010, 67a01f9); the four-state
       reset check of both revisions passes with its fault seen failing
       (run 010), and at the minimum low time of ``rst_n`` at four phases,
       failing at 3.4 ns (run 014, 5f32f8f)
   * - DR-08
     - After a reset in traffic, one side of a FIFO left reset before the
       other, and a read outstanding at the reset returned into a new miss
       with its ID.
     - high
     - The interconnect is reset with the block. In the handshake the
       ``clk`` side enters reset on either domain's reset and holds until it
       has seen the ``aclk`` side in reset. Each side's pointers are cleared
       only while the other side is in reset, and no AR or AW is issued while
       either is.
     - reset
     - passes (368144e, 9626c7e); with three resets of the minimum low time
       and requests waiting at the port, and the memory model reset by
       ``rst_n`` itself, passes and fails at 3.4 ns (run 014, 5f32f8f)
   * - DR-09
     - A return from an engine whose flow had not been dispatched was
       accepted, and the flow was later dispatched twice.
     - high
     - Each engine has a dispatched bit set when ``disp_`` sends. A return
       without it is counted and dropped, and its credit returned.
     - ret_error
     - passes (368144e, 9626c7e)
   * - DR-10
     - The band lacked about 450 tracks for full-width fill and write-back.
     - medium
     - Fill and write-back in 128-bit beats, and a band sized from the net
       count at its worst cut (59.94 um as built).
     - run 002, global route of the placed top
     - No overflow at placement, M4 58.6% and M6 43.8% used at the midline
       (run 002). Routed in both revisions: the global route leaves overflow
       on 246 (base) and 691 (final) gcell edges, which the detailed route
       closes; sign-off finds no marker in the band, and found 2 at bank
       pins in each revision (run 006), where the band's M6 left no room for
       a via stack beside the pin. The top's ECO moves those stacks out
       past the bank's edge; the base top's whole run passes routing with
       no marker (run 007).
   * - DR-11
     - The 3% IR limit was given to each level, so the drops could add to 6%.
     - medium
     - 1% for the top and 2% for a partition, summed by the project's
       script from each level's drop map.
     - IR sign-off at each level and the summed drop
     - closed: bank 1.62%, scheduler 1.12% (run 006); the top with the
       partitions' power 0.45% on VDD and 0.94% on VSS, and summed by
       ``scripts/ir_sum.py`` at each partition's supply pins at most 2.48%
       (u_bank1, VSS) and 1.55% at the scheduler (run 007)
   * - DR-12
     - East output registers balanced to the banks' latency missed the
       ``disp_`` and ``rate_`` output budgets.
     - medium
     - Planned as an early branch for the port registers. Sign-off counts
       port budgets from the mean register arrival and holds port registers
       near it, so the port registers stay at the mean (399.5 ps against
       404.8 ps) and the budgets hold from there.
     - top sign-off timing after routing, slow corner
     - closed: ``disp_`` +0.302 ns, ``rate_`` +0.169 ns, bank to ``disp_``
       register +0.398 ns (run 004)
   * - DR-13
     - An outline from the ratio alone left a 25 x 67 um pocket outside
       every logic region and channels over 12 um.
     - medium
     - Outline from the stacked heights at 1.4:1. The space beside the
       north-east bank belongs to the east region, the AXI4 manager to the
       west region.
     - run 002, floorplan report and floorplan check
     - Channels 1.08 to 8.64 um, check passes at every level
   * - DR-14
     - The first synthesis of the top gave 63,501 cells (21,289 flops)
       against the top's estimate of 12,000 and its ceiling of 24,000. The
       queue depths of the first plan alone held about 20,500 flops, most of
       them in the dispatch queues, the bank input queues and the return
       buffer.
     - high
     - The dispatch queues move into the banks, a 4-entry FIFO with a head
       register each, taken through ``disp_pop``, so a bank dispatches at
       most every other cycle and four banks one a cycle. The top's queues
       shrink to their credit loops (2 issue and 2 update slots a bank, 4
       return slots, FIFOs of 2, no ingress skid FIFO), and their entries
       are clock-gated. The trial synthesis then gave 17,711 cells (7,795
       flops, 58 clock gates) with the partitions as black boxes.
     - run 001, synthesis of the top, workload
     - 17,711 cells (run 001), 18,561 (9626c7e), under the 24,000 ceiling
       and above the 12,000 estimate. Workload passes.
   * - DR-15
     - Between a fill and its replay another miss to the set took the filled
       way as its victim, and the replay missed again. Found by the protocol
       models (a pinned line taken as victim in the pipeline model, 9 steps).
     - high
     - The fill sets the pin of its line, the replay dispatches from the
       pinned line, and the pin stays until the update of the dispatched
       record clears it.
     - model runs, pinned, miss
     - Models without error (*Protocol Models of the Bank*, section 5).
       Bench passes (368144e, 9626c7e).
   * - DR-16
     - The band of 48 um that the first plan gave has 1,231 usable tracks at
       its worst cut, against about 1,297 nets there with the dispatch heads
       of the west banks crossing it.
     - medium
     - The band is 59.94 um, about 1,539 usable tracks, derived from the net
       count at the cut and confirmed by the global route.
     - run 002, global route of the placed top
     - band 59.94 um, 1,771 nets at the midline, no overflow
   * - S-1
     - The dispatch width was given as 256 + 128 + 32 = 416 bits.
     - low
     - The 32-bit RTT field is part of the 128-bit merged event, so
       ``disp_data`` is 384 bits.
     - workload
     - passes (368144e, 9626c7e)
   * - S-2
     - The cell totals did not add up.
     - low
     - 112,000 own cells, about 118,000 placed with trees and repair. The
       final adds about 8% to each bank.
     - run 002, synthesis and placement of every level
     - 109,921 cells synthesized, about 127,000 placed against about 118,000
   * - S-3
     - About 1,250 bank ports on an 88 um edge could be blocked by a macro.
     - low
     - The data macros stand 7.8 um clear of the port edge. The count from
       the fixed ports is about 1,010.
     - run 002, bank pin placement and floorplan check
     - 1,008 pins on the 116.208 um edge, no macro on it, check passes
   * - S-4
     - Merge reads and issue reads share the 1R1W read port with no stated
       arbitration.
     - medium
     - Merges read first. While an issue waits, no pending-table credit is
       returned, which bounds the wait to PEND_ENTRIES - 1 = 63 cycles.
     - merge
     - passes (368144e, 9626c7e)
   * - S-5
     - The top's estimate of 12,000 cells may be low.
     - medium
     - Confirmed by the first synthesis and fixed as DR-14.
     - synthesis of the top
     - see DR-14
   * - R2-1
     - Two write-backs of one flow with different IDs could reach memory in
       the wrong order.
     - high
     - Every write-back of a bank uses one AXI ID, and a miss is served from
       the newest victim copy.
     - miss
     - passes (368144e, 9626c7e)
   * - R2-2
     - The pin started at dispatch and ended at the update, so a miss in
       between could take the line.
     - high
     - The pin is set at the look-up that hits, or by the fill, and cleared
       with the dirty bit from the update's held index.
     - pinned, miss
     - passes (368144e, 9626c7e)
   * - R2-3
     - After a reset, an engine's return of earlier work could be stored as
       another flow's record.
     - high
     - The engines are reset with the block and never return earlier work.
       They start with no credit and get 4 ``ret_credit`` pulses after the
       internal reset ends.
     - reset
     - passes (368144e, 9626c7e)
   * - R2-4
     - A context base change sent earlier flows' records to the new table.
     - high
     - Drain and flush before the base changes, with later events held at the
       ingress.
     - config
     - passes (368144e, 9626c7e)

Change 1 After Release 1.0
==========================

Change 1 of the final revision (empty RTT history slots, release 1.1) was
reviewed in the same way before it was laid into release 1.0's final bank.
The table below numbers its findings DR-14 to DR-17, as the change's review
did. The rows of the first table with the same numbers are the plan's
findings. Results measured on the change's layouts at commits 32298a2 to
d365f61 belong to run 012, the change's recorded runs; run 013 is the
release run of release 1.1 at 00589df, whose figures of the change equal
run 012's.

.. list-table::
   :header-rows: 1
   :widths: 7 25 7 25 16 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-14
     - Bank 0's dispatch head waits while the mux serves another bank, and a
       hit whose record holds *s0* = 100 and *s1* to *s7* at zero is written
       into a dispatch FIFO entry. The entry's D pins are fed by the old
       second-stage gates, which the dead-gate sweep keeps because they are
       still loaded, so the dispatch carries a minimum of 0 and a gradient
       of 6 instead of 100 and 0.
     - high
     - The changed registers are every register whose next state differs,
       found by equivalence of release 1.0's netlist with the patched one,
       so the dispatch FIFO entries are among them.
     - Changed registers by equivalence; the bench's ``empty_slots`` phase
       in the run ``test=cold,then=empty_slots``;
       ``make change1-bench-fault-entries``; sign-off equivalence of the
       changed bank
     - 224 changed registers: ``u_rtt.stage_min_01``, ``_23``, ``_45`` and
       ``_67`` (16 bits each) and bits 31:0 of ``u_disp.out_data`` and of
       ``u_disp.g_entry[0..3].data_q``. The phase sends six bursts of 8 hits
       to bank 0 among the other banks' hits (48 burst dispatches of bank
       0, 28 of them behind another bank's dispatch). With entries that load
       release 1.0's field the bench fails with 22 errors, all on the RTT
       field. In the changed bank's sign-off run, equivalence passes with 6
       of 6 items and the bench with 15 of 15 (run 012, and again in the
       release run 013).
   * - DR-15
     - The change's nets and the wires that the router rips up lie near the
       port edge, where the head flops stand, and the router moves
       neighbours' wires even when they are held. A moved M6 segment beside
       a via pad of the top gives an M6 spacing marker at ``u_bankN`` that
       the frozen top cannot repair.
     - high
     - The bank's abstract and its wiring within 2 um of the edge stay
       release 1.0's. The change is routed with every other wire held as
       special wire, a net's wire within 2 um of the edge is never released
       and no routing obstruction reaches within 2.5 um of it. Unchanged
       M5 and M6 wiring is an aim.
     - LEF comparison; ``scripts/compare_wires.py`` on the edge band and on
       M5 and M6; sign-off routing of the changed bank and of the top
     - The bank's abstract is byte for byte release 1.0's (``cmp``). No
       net's wire within 2 um of the edge changed (``compare_wires.py
       --edge-um 2``, 0 nets). Sign-off routing of the changed bank passes.
       M5 and M6 differ from release 1.0, an aim not met, listed in
       ``signoff/pending`` as ``change1-masks`` with the attempts, so the
       bank's ``[frozen]`` table holds no layers (run 012). The final top's
       routing check passes with the changed banks (runs 012 and 013).
   * - DR-16
     - A rerouted clock leaf 5 ps later at the fast corner turns the bank's
       hold slack of +4 ps into -1 ps, and ``[frozen]`` ``clock_tree``
       compares only the tree's cells, places and sinks.
     - high
     - The clock nets are held with every other net, and the track beside
       each clock wire on M4 and above is kept free while the change is
       routed. The clock arrival at every bank register must stay within
       1 ps of release 1.0 at the slow and fast corners. Hold repair may
       add new, listed delay cells.
     - Clock arrival against release 1.0 pin by pin
       (``scripts/clock_insertion.tcl``); sign-off hold of the changed
       bank; flat hold of the final revision
     - The fast corner is within 1 ps at all 7,154 clock pins. The slow
       corner misses, at most 1.35 ps with 148 pins over 1 ps, and is open
       in ``signoff/pending`` as ``change1-clock-arrival``. The changed
       bank's whole sign-off run passes with hold +3.5 ps at FF and setup
       +17.4 ps at SS (run 012). Flat timing of the final revision across
       the hierarchy passes with hold +8.3 ps at the fast corner, as in
       release 1.0, and setup +37.2 ps at the slow corner (run 013).
   * - DR-17
     - The top's layout keys hash the bank's views and its GDS merges the
       bank's GDS. Writing the change's views in place lays the top out
       again, and writing them elsewhere hands off a die GDS without the
       change.
     - high
     - The change has its own stage files and views under
       ``build/change1/ccsc_bank``. ``make change1-top`` streams the final
       top again with the changed bank's GDS to
       ``build/change1/ccsc_top/8_change1.gds``. The top's change
       configuration points its bank LEF, Liberty, GDS and report at the
       change's files.
     - The top's DEF against release 1.0's; ``scripts/compare_gds_cell.py``
       on the bank cell of the merged GDS and on the top without its banks
     - The bank cell in the merged GDS equals the changed bank's GDS, and
       the same comparison fails against the base bank's GDS. The top's DEF
       written for the change is byte for byte release 1.0's, and its GDS
       with the banks left out equals release 1.0's shape for shape (run
       012). The top's ``[frozen]`` table keeps ports, netlist and clock
       tree against release 1.0's routed top netlist (sign-off's frozen
       check, run 013). Sign-off refuses release 1.0's DEF as a start,
       since it is the layout itself, and cannot open the start database,
       so placement, base layers, pins, outline and metal layers stand
       open as a tool row in ``signoff/pending`` with the DEF comparison in
       their place.
   * - Smaller
     - The bench's context memory returns scrambled records, so no young
       flow starts from a zero-filled record. Sign-off DRC samples windows,
       so the changed cells may fall outside them. The new sign-off
       configurations have no recorded figures for a release run to compare
       with.
     - low
     - Zero-filled records are placed in context memory through the memory
       model's backdoor. The DRC sampling is listed, not fixed. The new
       configurations' figures are recorded in a run of their own before a
       release run compares them.
     - The bench's ``empty_slots`` phase; the record run
     - Dispatches with 0 to 8 empty slots are all seen, 52, 44, 55, 60, 61,
       50, 51, 49 and 38 of them in the ``empty_slots`` test alone (run
       012). The changed cells outside DRC's windows are not checked. The
       figures of the new configurations are recorded in run 012.

Bench Runs
==========

The findings above are covered by the following runs of the top-level bench,
besides the model and flow runs named in the table. Each run is one
``+test=`` setting of the bench on ``ccsc_top``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Spread hits over 256 flows, engines returning 4 cycles and 1 cycle
       after dispatch, throughput and hit latency figures
   * - merge
     - Back-to-back merges, merges into a running flow, a release in the
       cycle of a match, and an event matched in the cycle in which its
       entry is issued at every entry of the pending table (entry 63 with
       the table full and one credit given back by another issue)
   * - miss
     - Eight misses in one bank with slow reads, set thrashing, write-backs
       of one record outstanding together
   * - pinned
     - All ways of a set pinned, evictions around updates and hits
   * - table_full
     - Every engine held and the pending table filled (64 entries); with the
       table kept full by slow engines, no event waits for more than 80
       dispatches of its bank (the round robin's 63 issues and a margin)
   * - config
     - Registers, unmapped addresses, reserved types, base change, flush;
       eight returns 7 cycles apart in a stream of 120 configuration reads,
       each rate update waiting behind at most one configuration response
       (the alternation of the rate output)
   * - axi_error
     - SLVERR and DECERR on reads and writes
   * - ret_error
     - Returns from engines that hold no record, a second return for one
       dispatch
   * - reset
     - A reset of 12 cycles in traffic with reads and writes outstanding, and
       three of the interface's minimum low time, at three phases against
       both clocks, with an AR, an AW and a W valid waiting at the port when
       ``rst_n`` falls; the memory model leaves reset with ``rst_n`` and
       fails on an AR, AW or W valid in the first 10 ns after the rise. Each
       reset is followed by an access in its first cycle
   * - cold
     - A reset while the tag macros hold earlier flows' tags, after which
       every first access reads from memory
   * - empty_slots
     - Release 1.1 only, after ``cold`` in the same run: young flows from
       zero-filled records with 0 to 8 samples, zeros between samples,
       0xFFFF beside zeros, all-zero records, record-invalid fills, and
       bursts of hits to bank 0 whose results wait in its dispatch FIFO
       entries
   * - random
     - Random mix of all traffic, seeds 1 and 2 (two runs)
