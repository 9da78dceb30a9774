.. ============================================================================
.. 003-partition-signoff.rst
.. Partitions through routing and their first sign-off runs
.. ============================================================================

=================================================
Run 003: partitions routed and signed off, first
=================================================

The bank (base) went three times through clock tree, route, final and ECO
with a whole ``signoff run`` after each; the scheduler and the final bank
went once, on the third flow. The flow is the one of commit 9b7acca, built
in a scratch folder per layout. Timing below is sign-off's, at the slow
corner for setup and the worst of slow and fast for hold.

First layout of the bank
========================

The first whole run failed four checks::

    SIGNOFF FAIL ccsc_bank-base (not signed off): 24 passed; failed: mutants, gatesim, electrical, record
    FAIL  electrical: 1 of 13 items not passed
        port_buffers: 234 ports meet logic with no buffer or pad between: bank_id[0], bank_id[1], disp_pop, fill_valid, flush_req and 229 more
    FAIL  gatesim: 24 of 24 items not passed
        synth/test=workload: fails from seed1, seed3, ones: %Error: ccsc_sched.v:708: Assertion failed in ccsc_tb.dut.u_sched

The causes and fixes were these.

* Ports without buffers. The placement stage now buffers every port.
* Gate-level runs from random starts. The scheduler's RTL checks fired at
  the first edge, before the reset had reached it through the top's
  synchroniser. The checks now wait for the first reset (commit 65e18cd).
* ``disp_pop`` had the general partition budget of 0.889 ns in the
  constraints, where the specification gives it 0.55 ns; it was the only
  setup miss at global route, and the constraints now follow the
  specification.
* Hold buffers went mostly on scan hops. The clock-tree stage re-stitches
  the chains by clock leaf, which cut the hold buffers from 4,456 to 1,854
  in the same clock-tree test.

Second layout of the bank
=========================

Setup repair after placement rebuilt logic cones, and with the re-stitch it
left eight miss-buffer registers with a wrong next state: sign-off's
equivalence check and the gate-level bench (record bit 157 wrong in
dispatches) both failed. Repair from the clock tree on no longer swaps
pins, and both pass again. The project's own equivalence rule had passed
this layout; ``tools/README.rst`` records that miss.

Third layout
============

The results of the whole runs on the third layout are given in this table.

==================  ========  ========  ========  =======  ======  ============
Level               Setup ns  Hold ns   Latency   Skew     IR      Verdict
==================  ========  ========  ========  =======  ======  ============
ccsc_bank base      +0.014    +0.002    0.189 ns  0.025    1.62%   FAIL
ccsc_sched          +0.028    +0.004    0.146 ns  0.008    1.12%   FAIL
==================  ========  ========  ========  =======  ======  ============

The bank failed only ``mutants`` (23 of 30 caught over all modules, 85%
needed; 17 of 20 in control logic) and ``record`` (no row yet); every
layout, timing, logic and deck check passed, and coverage reached 100% of
lines and branches. The scheduler failed only ``structure``, on 60 event
bits that carry no field of a congestion event; they are now listed with
that reason, and ``--only structure`` passes. The scheduler's run was made
with ``--record``.

The placed and routed figures of the third flow are in this table.

===========  =======  ========  ======  ======  ====  =====  ==========
Level        Cells    Area um2  Util    WNS ns  DRC   Ovf    Insertion
===========  =======  ========  ======  ======  ====  =====  ==========
bank base    23,172   4,088     55.0%   +0.016  0     0      191 ps
scheduler    17,179   2,529     47.5%   +0.025  0     0      145 ps
bank final   24,967   4,365     58.7%   +0.013  0     0      202 ps
===========  =======  ========  ======  ======  ====  =====  ==========

Utilisation here is the project's measure after routing (cells over core
less macros), with clock tree and repair buffers; the targets hold at
placement (run 002). The static drop of the bank (1.62%) and of the
scheduler (1.12%) stay inside the partitions' 2% share.

Open
====

* Mutants of the bank: the bench needs runs that reach the survivors
  (set LRU update, flush walk, miss-buffer armed bit, launch credit,
  dispatch FIFO head enable).
* The final bank has no whole sign-off run yet.
* The partition abstracts cover the pin strip with their obstruction,
  which leaves end-of-line markers at the top (run 004).
