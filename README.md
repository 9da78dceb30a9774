# enid-ccsc

enid-ccsc is the congestion-control flow-state cache and event scheduler of a
2x400G RDMA NIC, built in ASAP7 for 900 MHz. It merges per-flow congestion
events into a 64-entry pending table, holds one lock per microengine so that a
flow runs on one of the 16 engines at a time, caches the 256-bit record of
each flow in four banks of 256 records, and fills misses and writes back dirty
records over a 128-bit AXI4 manager port on its own 600 MHz clock. It is a
hierarchy of three levels: the top `ccsc_top`, the scheduler partition
`ccsc_sched` and four copies of the bank partition `ccsc_bank`, with 26 SRAM
macros. Two revisions are built from one tree: `base`, and `final`, the
delay-based variant whose banks compute the minimum and a smoothed gradient of
each record's RTT samples.

![Routed ccsc_top (base): scheduler and two banks in the north row, the crossbar band, two banks in the south row, keep-out at the north-east corner](runs/pictures/ccsc_top-base-routed.png)

**Status: release 1.1 (change 1 of the final revision) is signed off, with two targets of the change open.** Run 013, `make signoff SIGNOFF_RUN_MODE=--release` from a fresh clone at 00589df with an empty `HOME`, rebuilt release 1.0, applied change 1 and gave SIGNOFF PASS with the release bars in all five configurations that release 1.1 ships: the base bank, the scheduler, the base top, the changed final bank (`signoff/ccsc_bank-change1.toml`, 29 checks) and the final top with it (`signoff/ccsc_top-change1.toml`, 30 checks). Of its 60 items 58 passed; the two that failed are the change's open targets, which stand in `signoff/pending` with their figures and attempts: the clock arrival at 148 of the changed bank's 7,154 clock pins moves by up to 1.35 ps at the slow corner against the 1 ps of the target, and the bank's M5 and M6 wiring differs from release 1.0's (an aim). A third row is a tool row: sign-off judges the final top's ports, netlist and clock tree against release 1.0's, but refuses the rest of its `[frozen]` table, since the top is not laid out again and its DEF is its start byte for byte; the DEF comparison stands in. Release 1.1 hands over release 1.0's base revision unchanged and the final revision with change 1 (a zero RTT sample marks an empty history slot: `doc/interface.rst`, Dispatch Content), laid as a functional change into release 1.0's routed final bank without laying out the bank or the top again (`eco/README.rst`, `flow/README.rst` section 6, `runs/012-change1.rst`, `runs/013-release.rst`). Release 1.0 (run 011 at 1646457) is rebuilt exactly by `make signoff` and `make handoff` in a checkout of 1646457. The release notes of both releases are in `doc/release.rst`.

After release 1.1 the interface, specification and integration notes were corrected in eight places to what the design does; the one that binds the chip is the minimum low time of `rst_n`, now six `aclk` cycles (10 ns) instead of two (interface, Reset, Timing). The four-state reset check and the top bench's reset test now apply exactly that minimum, and both fail at the old 3.4 ns. Run 014, `make signoff SIGNOFF_RUN_MODE=--release` from a fresh clone at 5f32f8f, signed off all five configurations again with the changed bench (SIGNOFF PASS, every recorded figure as in run 013; 59 of 61 items PASS, the two failures the change's open targets), in 1 h 22 min (`runs/014-reset-checks.rst`).

The top bench's configuration test now also checks the alternation of the rate output (interface, Rate Output): eight returns, 7 cycles apart, meet a stream of 120 configuration reads, and each rate update may wait behind at most one configuration response. A rate unit in which a waiting response always goes ahead of a waiting rate update passed every test before; it fails the configuration test now (two of the eight rate updates wait behind two responses), which `make rate-output-fault` shows on an edited copy of the RTL as an item of `make signoff` and a step of CI. The RTL is unchanged. CI from a fresh clone at 2517e69 passed 26 of 26 steps. Run 016, `make signoff SIGNOFF_RUN_MODE=--release` from a fresh clone at 2517e69 on a slower machine, signed off all five shipped configurations again with this bench (SIGNOFF PASS, 24 of 24 gate-level runs each, every figure as in run 015; the new item `fault-rate-output` PASS; 60 of 62 items PASS, the two failures the change's open targets; 4 h 35 min) (`runs/016-rate-output.rst`).

## Targets of change 1 (release 1.1)

Every figure comes from run 013 (`runs/013-release.rst`), the release run
of release 1.1 at 00589df, unless the row names run 012 (`runs/012-change1.rst`),
the change's first layout and recorded runs, whose figures run 013 gave
again to the last recorded digit, or run 014 (`runs/014-reset-checks.rst`),
which gave run 013's figures again with the changed reset checks.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | final revision only: minimum of the non-zero samples, gradient only with all eight slots | patched bench on the changed bank: 15 of 15 items PASS (latency 10, 1000 dispatches per 1,000 cycles), lines 100%, branches 98.6%, mutants 28/30 and 19/20 (release 1.0 the same); the patched bench fails on release 1.0's RTT unit (25 errors, all on the RTT field) and on entries that keep release 1.0's field (22 errors) | 013 (00589df) |
| CI | the patched bench on RTL beside the others, near 20 minutes | `.ci/run` from a fresh clone with an empty `HOME`: 26 of 26 steps PASS in 1,799 s (30 minutes) on a machine of 15 cores at 2.0 GHz, which took 2.4 times as long for the partitions' layouts and 3.8 times as long for the base bank's sign-off run as the machine of runs 013 to 015 (see Using the repository); on that machine, at 9054592, 25 of 25 in 537 s. The changed bank's bench with coverage and mutants is the longest step (1,720 s; 517 s) | CI at 2517e69, CI at 9054592 |
| Changed registers | every register whose next state differs, by equivalence | 224: the RTT unit's four first-stage minima and bits 31:0 of the dispatch head and its four entries; sign-off equivalence of the routed bank with the patched synthesis: 7,128 of 7,128 registers | 013 (00589df) |
| Bank abstract | the LEF of release 1.0 | the same file, byte for byte | 013 (00589df) |
| Edge wiring | no wire within 2 um of the bank's edge changed | 0 nets (`scripts/compare_wires.py --edge-um 2`) | 013 (00589df) |
| Start cells | no start cell moved; removed only from the replaced cones | sign-off frozen: 658 cells added, 494 removed (each a gate of a replaced cone, listed), 0 resized, 0 moved; 1,534 nets rerouted | 013 (00589df) |
| Clock arrival | every bank register within 1 ps of release 1.0 at slow and fast | fast: within 0.69 ps at all 7,154 clock pins; slow: **missed**, 148 pins over 1 ps, at most 1.35 ps (pending, with five attempts) | 013 (00589df) |
| Bank timing | sign-off slack not negative | setup +17.4 ps (SS), hold +3.5 ps (FF); release 1.0 +17.4 and +4.0 ps | 013 (00589df) |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen included), release bars, record within 2%; again with the reset checks at the minimum low time | 013 (00589df), 014 (5f32f8f) |
| Final top kept | not laid out again; merged bank cell equal to the changed bank's GDS | the top's DEF is release 1.0's byte for byte; the bank cell of the streamed GDS equals the changed bank's GDS shape for shape, sign-off's frozen check: ports, netlist and clock tree 0 changes against release 1.0's routed top netlist (013, 00589df); the top's GDS without its banks equals release 1.0's (compared once by hand, 012, d749b40) | 013 (00589df) |
| M5 and M6 (aim) | unchanged wires and vias | **missed**: M5 3,214 segments added and 1,500 removed, M6 1,023 and 448 (pending, three attempts) | 013 (00589df) |
| Wall time | the change's layout against a full rebuild of the bank | 113 s from the patched synthesis to the views, against 103 s for the final bank's full layout, in one build beside a whole sign-off run (012); in run 013 the change's item took 78 s, from the patch to the views, and the layouts of all three partitions side by side 68 s | 012 (d749b40), 013 (00589df) |

## Targets and measured results

The table below is release 1.1's. Every figure comes from run 013: `make
signoff SIGNOFF_RUN_MODE=--release` from a fresh clone at commit 00589df,
which rebuilt every level of both revisions from the RTL to GDS, laid
change 1 into the final bank, and signed off each shipped configuration in
a whole run with the release bars (`runs/013-release.rst`). The final
revision's figures are those with change 1; where the change moved one,
release 1.0's (run 011, at 1646457, `runs/011-release.rst`) follows it.
Every base revision figure equals run 011's. Run 014 (at 5f32f8f,
`runs/014-reset-checks.rst`) rebuilt and signed off the same layouts again
with the reset checks at the minimum low time of `rst_n` and gave every
figure of run 013 again, except coverage and mutants, which the changed
bench measured anew; those rows give run 014's.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.111 ns at SS 0.63 V 100 C, 35 ps setup, 8 ps hold uncertainty | sign-off setup/hold slack: bank +0.014/+0.002 ns (final +0.017/+0.0035; release 1.0 +0.017/+0.004), scheduler +0.039/+0.007, top base +0.044/+0.009, top final +0.109/+0.008; flat across the hierarchy (`scripts/flat_timing.tcl`): base setup +43.6 ps (slow), hold +8.7 ps (fast), final +37.2/+8.3 ps (release 1.0 +109.2/+8.3; the worst final path is now change 1's second-stage minimum into a bank's dispatch head) | 013 (00589df) |
| Fabric clock `aclk` | 1.666 ns, asynchronous | timed in both tops' whole runs with the core clock (slack check passes); flat, the base's worst hold path is an `aclk` input's (`m_axi_rdata[89]`, +8.7 ps) | 013 (00589df) |
| Modes | functional and 100 MHz scan shift | both modes in every whole sign-off run | 013 (00589df) |
| Port budgets | events 0.4 ns, returns 0.5, dispatch 0.5, rate 0.6, AXI 0.75 | in the constraints; met in both tops' sign-off timing (slack, constrained and sdc checks pass) and in the flat timing of both revisions | 013 (00589df) |
| Throughput | at least 990 events and 990 dispatches per 1,000 cycles | 1000 and 1000 (base and final); 994.5 dispatches with engines returning after one cycle (sign-off bench) | 013 (00589df) |
| Hit latency | at most 11 cycles | 9 (base), 10 (final) (sign-off bench) | 013 (00589df) |
| Coverage | at least 90% of lines and branches at every level | lines/branches: bank 100/100 (final with change 1 100/98.6, as release 1.0), scheduler 100/99.1, top base 99.7/99.6, top final 99.8/98.8 (on change 1's RTL) | 014 (5f32f8f) |
| Mutants | at least 26 of 30 and 14 of 20 at every level | bank 28/30 and 19/20 (both revisions), scheduler 30/30 and 20/20 (run 015, bbdae72; 29/30 and 18/20 in run 014 before two bench parts were added), top base 27/30 and 16/20, top final 28/30 and 16/20 | 014 (5f32f8f) |
| Reset | no control output unknown after reset; each reset tested in traffic | four-state check with `rst_n` low for exactly six `aclk` cycles at four phases: every control output known, no AXI4 request valid in the first 10 ns (both revisions; at 3.4 ns all four runs fail); bench: a reset of 12 cycles in traffic and three of the minimum with an AR, AW and W waiting at the port, the memory model reset by `rst_n` itself (passes; at 3.4 ns fails) | 014 (5f32f8f) |
| SLVT share | at most 32% of cells | routed netlists: bank 1.42% (final 6.50%; release 1.0 6.70%), scheduler 2.55%, top 1.91% (final 2.06%) | 013 (00589df) |
| Utilisation | bank 51% (final 55%), scheduler 46% | at placement: bank 52.5% (final 55.6%), scheduler 46.6%; routed: bank 55.0% (final 58.9%; release 1.0 58.7%), scheduler 47.4% | 013 (00589df) |
| Top outline | rectangle about 1.4:1, channels at most 12 um | 343.872 x 245.700 um, 1.40:1; widest empty rectangle 8.10 um (both revisions, routed) | 013 (00589df) |
| Pin edges | events and returns west, dispatch and rate east, AXI4 south | as required (`scripts/check_floorplan.py --routed`, every level and revision) | 013 (00589df) |
| Keep-out | 25 x 25 um north-east, no cells, no signal routing below M5 | no cell, row, pin or supply wire below M5 in it, routing blocked on M1 to M4 (both revisions, routed) | 013 (00589df) |
| Layers | partitions to M6, top to M7 | as required in the settings and in the routed wires | 013 (00589df) |
| Static IR drop | 3% per rail (1% top, 2% partition) | bank 1.62% (final 1.62%), scheduler 1.12%; top with the partitions' power 0.94% (final 0.97%); summed by `scripts/ir_sum.py` at each partition's pins: worst 2.48% (base) and 2.51% (final), both at u_bank1 VSS; scheduler 1.55% | 013 (00589df) |
| Scan | every chain shifts; partition chains joined at the top | 14 chains, no bit wrong on the routed netlists of both revisions; longest chain a bank's: shift 3,336 cycles (final 3,564); no top chain longer (2,410 and 792 flops) | 013 (00589df) |
| Cells (estimates) | bank 20,000, scheduler 20,000, top 12,000 own; about 118,000 placed | synthesized: bank 19,276 (final 20,627; release 1.0 20,570), scheduler 15,310, top 18,333 own; sign-off's count over all levels 110,671 (base) and 116,075 (final; release 1.0 115,847) | 013 (00589df) |
| Global route | the flow's own aim (not a requirement): no gcell edge over the adjusted capacity | missed: base top 1 gcell edge, final top 16, each by one track into the share kept back (best of three attempts, run 008); detailed routing ends with no violation | 013 (00589df) |
| Router markers | none in any hand-off database | none at the ECO stage of either top (router's check) and none at the end of detailed routing of every level; none on the nets of change 1 after its route (the router's other markers there lie between held wires and the stage's obstructions); sign-off's routing check passes at every level | 013 (00589df) |
| Sign-off | SIGNOFF PASS at every level, both revisions | SIGNOFF PASS at every level of both revisions with the release bars (five whole runs of the shipped configurations, 28 to 30 checks each, every record check within 2% of the recorded figures); again with the changed bench, 24 of 24 gate-level runs in each | 013 (00589df), 014 (5f32f8f) |

The top is 53% above its own cell estimate at synthesis (18,333 cells against
12,000); `runs/001-top-size.rst` gives the cause and what was done. The
scheduler stays below its estimate at the largest pending-table depth that
keeps two payload macros (64 entries).

## RTL freeze

The RTL was frozen at commit 65e18cd. It changed once after the freeze, in
commit 25510b3, for two findings of a reading of the landed work: the
ingress registered event bits 75:32, which no unit read (44 flops in the
synthesized and routed top), and the top's own core-clock flops formed one
scan chain of 7,274 flops, which set the block's shift at more than twice
what the partitions need; they now form three chains. The bench, coverage
and mutants of the top were run again on the new RTL (run 009). Change 1
of release 1.1 changes the final revision's RTT unit and dispatch
entries by a patch applied to a copy (`eco/change1.patch`); the committed
RTL stays release 1.0's.

Frozen figures (run 011, synthesis and placement at 1646457; the partitions' are those of run 010 too):

| Level | Synthesized cells | Outline | Utilisation |
|---|---|---|---|
| `ccsc_bank` (base) | 19,276 | 116.208 x 91.800 um | 52.5% |
| `ccsc_bank` (final) | 20,570 (change 1: 20,627, run 013) | 116.208 x 91.800 um | 55.6% (placement kept by change 1) |
| `ccsc_sched` | 15,310 | 63.936 x 91.800 um | 46.6% |
| `ccsc_top` | 18,333 own | 343.872 x 245.700 um | 14.3% (final 14.2%) |

Utilisation is standard-cell and tap area over the core less macros and
partitions, at placement. The outlines meet the locked goals on
`die_area_um2` (bank 10,900, scheduler 5,950, top 84,500 um2).

## What was signed off, run outside sign-off, and not run

Signed off by `signoff run --release` with SIGNOFF PASS at every level of
both revisions, release 1.1's final revision with change 1 (run 013; release
1.0 in run 011): the design description, the bench on the RTL with
its throughput, latency, coverage and mutants, the same bench on the
synthesized and routed netlists without delays, size, equivalence,
structure and clock domain crossings, the frozen comparison of the
changed final bank and of the final top with release 1.0's, placement,
macros and power grid,
routing, power and static drop from each level's own supply pins, DRC on
sampled windows, the layout's metal traced against the netlist, timing at
every corner and mode with parasitics, clocks, electrical rules,
constraints and exceptions, the partitions' runs at the top, the goals of
the locked limits and the record of figures. `doc/release.rst` lists what
sign-off's notes say each check left out (DRC windows, no device LVS deck,
no antenna rules, estimated power, typical-only macro views, one RC set,
the top timed with the partitions' views).

Run outside sign-off by `make signoff`, as the project's own checks under
`scripts/`, each with a fault test seen to fail in the same run: scan flush
and chain balance on the routed netlists, flat timing across the hierarchy,
the summed static drop from the top's supply pins to each partition's
cells, clock insertion delay and skew at every register, the floorplan
targets on the routed layouts, the SLVT share of each routed netlist, and
the four-state reset check at the minimum low time of `rst_n`, with the
top bench's resets at the port seen passing at that minimum and failing
at 3.4 ns; and change 1's own targets: the changed
bank's abstract against release 1.0's, its wiring in the edge band and on
M5 and M6, the clock arrival at each of its clock pins against release
1.0's, the bank cell of the final top's GDS against the changed bank's
GDS, the final top's DEF against release 1.0's, the committed list of
removed cells, and the patched bench on release 1.0's logic. Each of the
change's comparisons has its own fault test in the same run, except the
two byte comparisons (`cmp`) and the list. `make handoff` compares the two
revisions' outlines and pins, with a fault test that moves one pin.

Not run: a device-level LVS, a dynamic voltage drop analysis, a gate-level
simulation with back-annotated delays, test pattern generation, and any
test on silicon.

## What is closed and what is open

Closed: the specification and the review table (`doc/`), the protocol
models of the bank (`make model`), the RTL of every level and revision, the
bench with its reference model, synthesis, floorplans, placement, clock
trees, routing and GDS of every level and revision, the whole sign-off of
every level of both revisions at one commit with the release bars (release
1.0: SIGNOFF PASS, run 011 at 1646457; release 1.1: SIGNOFF PASS in the
five shipped configurations, run 013 at 00589df), coverage and mutants at
every level run by sign-off, the project's own checks and their fault
tests (scan flush and chain balance, flat timing, summed static drop and
clock insertion of both revisions, floorplan targets on every routed level,
the SLVT share of every routed netlist, the four-state reset check at the
minimum low time of `rst_n`), the reset test of the bench at that minimum
with requests waiting at the port (run 014), the rate output part of the configuration test with its fault test (run 016), the hand-off views of both revisions with their outline and pin comparison
(`make handoff`, run 013; the comparison's fault test, one pin moved, was
seen failing on run 011's and run 013's views, by hand), the integration notes
(`doc/integration.rst`) and the release notes (`doc/release.rst`).

Closed for release 1.1 (change 1): the patch in `eco/` with the bench's
empty-slot and queued-entry cases, the patched bench on the changed bank
with coverage and mutants at release 1.0's bars and seen failing on release
1.0's RTT unit, the changed registers found by equivalence, the change laid
into release 1.0's final bank by scripted stages with its abstract, edge
wiring, placement and clock tree kept, the final top kept and streamed again
with the changed banks, the whole sign-off of the changed bank and of the
final top with it (SIGNOFF PASS, recorded in run 012 and with the release
bars in run 013), the hand-off of release 1.1's final revision (`make
handoff`, run 013), the review rows DR-14 to DR-17 of the change
(`doc/design_review.rst`) and the specification of both RTT functions
(`doc/interface.rst`). `make signoff` at 00589df: 58 of 60 items PASS;
at 5f32f8f (run 014): 59 of 61; at 2517e69 (run 016): 60 of 62.

Open: the clock arrival target of the change at the slow corner (148 of
7,154 clock pins move by 1.0 to 1.35 ps), the aim of unchanged M5 and M6,
and the part of the final top's `[frozen]` table that sign-off refuses
(placement, base layers, pins, outline and metal layers of a layout that is
its start byte for byte; a tool row, tried again at 9a27d78, at 9054592 and at 2517e69
with the same result; the DEF comparison stands in). Each stands in `signoff/pending`
with its figure, cause and attempts; the first two are the two failing
items of `make signoff`. No locked limit misstates the requirements. The
flow's own aim of no global-route overflow is missed at both tops (first
weakness below).

Known weaknesses:
- Global route of the final top leaves 16 gcell edges over the adjusted
  capacity (base 1), each by one track into the share that global route
  keeps back, after three attempts at the band's congestion (run 008);
  detailed routing ends with no violation in both (runs 011 and 013).
- The top is 53% above its own cell estimate.
- Why the equivalence rule once passed a discarded bank layout is not found
  (`tools/README.rst`); the rule catches the same class of fault now, and
  sign-off's own equivalence check is the one that signs off.
- The scan balance fault (two top chains joined) is also caught by the
  chain trace itself, so it does not show the balance check alone.
- The hand-off views hold one SPEF per level (the kit's extraction rules
  have one model), the top's timing models leave out -to and -through
  exceptions and are written in the layout flow's mode, and a GDS streamed
  again differs from the signed-off one in its date stamp
  (`flow/README.rst`, Hand-off).
- CI's time rests on each step's measured share of the cores: on a machine
  with fewer than 15 cores the five benches no longer start at once, and on
  one shared with other work its 9 minutes (9054592) will not hold.
- The M1 and M2 rails of the edge rows lie on the die's edge, half their
  width (9 nm) outside it, and the M5 straps' via landings at the south
  and north edges reach 23 nm past it, as the grid generator draws them;
  the supply pins and the M7 wires end at the edge (e03145b).
- A comment in `rtl/ccsc_reset_ctrl.v` says the clock side waits until the
  `aclk` side has been seen in reset for four cycles; the logic counts
  three cycles and leaves reset on the fourth clock edge, as the
  specification says (three consecutive `clk` cycles). The comment is left
  as it is, since the RTL is frozen.
- The lock comparison is N/A in a checkout without the locked copies
  beside it, as in runs 011 and 013; `signoff lock` in the working checkout
  passes (LOCK PASS at 1646457 and at 00589df).
- `make signoff` runs the clock insertion check's fault test with one
  clock pin left open only; the case with a clock pin tied low was run once
  by hand on run 011's base top (`doc/integration.rst`, Insertion Delay and
  Skew), not by `make signoff`.
- The flow's figures of the development layouts tried after run 010 were
  not repeated by the clean build: from the clock tree on, the tops'
  layouts differ from them (`runs/011-release.rst`).
- Change 1: on this machine the change's layout (113 s in run 012, 78 s
  in run 013) takes about as long as a full layout of the final bank
  (103 s in run 012); what it saves is what it leaves as it was, not time.
- Change 1 lowers the final revision's flat setup slack from +109.2 ps to
  +37.2 ps at the slow corner: the worst path is now its second-stage
  minimum into a bank's dispatch head (run 013). It passes, with less
  margin than release 1.0 had.
- Change 1: sign-off's DRC samples windows of the die, so the changed cells
  may lie outside the windows that it drew.
- Change 1: the patch copies shared logic (such as the head's select
  decode) rather than reusing the database's, so it adds more cells than a
  minimal patch would; 86 of the 120 kept D nets have their driver on the
  old driver's site, the other 34 were routed again.
- Change 1: the structural cross-check of the changed registers was seen
  failing once by hand (one unrelated register added to the list), not by
  `make signoff`; the top's GDS comparison without its banks (125 million
  shapes, 26 minutes) was run once by hand and is not part of `make
  signoff`.
- `make signoff` gives the whole runs no slot of their own: make takes
  ready items in no fixed order, so a whole run can wait behind own checks.
  Run 013 (after 9a27d78 moved the change's layout beside the base bank's
  run) lost 12 minutes that way before the scheduler's run, against 30
  minutes in the start at d3beea6 before the changed bank's run, and run
  014 11 minutes before the changed bank's run.
- In run 014 three mutants of the scheduler survived the bench (22 and 91
  on the round-robin pointers, 99 on the restart of entry 63), which run
  013's bench had caught only through its reset of 5 `clk` cycles, below
  the minimum low time (`runs/014-reset-checks.rst`). Two bench parts
  were added after it: the restart at entry 63 (`+test=merge`) and a
  bound on the wait of a ready entry under the round robin
  (`+test=table_full`, at most 80 dispatches of its bank, a bound set with
  a margin over the 63 issues that the round robin allows, not a figure of
  the specification). With them sign-off's mutants of the scheduler, run
  alone at bbdae72 (`signoff run --only lock,design,bench,coverage,mutants`),
  give 30 of 30 and 20 of 20, and run 015, `make signoff` with the release
  bars at bbdae72, signed off all five configurations with them (59 of 61
  items PASS; `runs/015-bench-mutants.rst`).

- The rate output's alternation is checked from one side only. The
  configuration test requires that a rate update wait behind at most one
  configuration response, and `make rate-output-fault` shows it failing on
  a rate unit in which responses always go first. The interface's other
  bound, a response waiting behind at most one rate update, has no bench
  part of its own: a rate unit in which rate updates always go first
  (`take_resp = resp_ready & ~rate_ready` in a copy of `rtl/ccsc_rate.v`)
  passed the eleven tests of the top bench (`+test=random` with seed 1) in
  the simulator at 2517e69.

## Using the repository

`make ci` is the test command: the bench on the RTL at every level and
revision through `signoff run --only lock,design,bench` (with coverage and
mutants at every level but the final top), synthesis of every level with its
SLVT share, the bank through global placement with the project's floorplan
and scan check, equivalence of its netlists with the fault tests of the
equivalence rule, `signoff run --early` on every level, and a four-state reset
check at the minimum low time of `rst_n` with its faults and the top bench's
resets at the port at and below that minimum, and the top bench's
configuration test on a rate unit in which configuration responses always go
ahead of rate updates (`make rate-output-fault`); and change 1's patched copy with its bench on the changed bank
(with coverage and mutants) and on the final top, and the patched bench's
two fault targets. It first checks that the tools are installed (`tools/check_tools.sh`),
then runs independent steps side by side within the machine's cores and
memory. `.ci/run` installs what it uses and calls it. It ends with a line that
counts the passed and failed steps and the wall time. Measured at 2517e69
from a fresh clone with an empty `HOME` on a free machine of 15 cores at
2.0 GHz and 47 GB: 26 steps passed in 1,782 s (`.ci/run` whole,
installation included, 1,799 s: 30 minutes), over the aim of 20 minutes.
That machine is slower than the one of runs 013 to 015: the partitions'
layouts, whose inputs are unchanged, took 164 s there against 68 s, and
the base bank's whole sign-off run 1,974 s against 521 s. The benches with
coverage and mutants start at once and set the time: the changed bank
1,720 s, the base bank 1,283 s, the base top 1,077 s, the scheduler
1,071 s. On the earlier machine, at 9054592, 25 steps passed in 534 s
(`.ci/run` whole 537 s: 9 minutes), the changed bank 517 s, the base top
455 s, the banks 358 and 354 s, the scheduler 305 s; at 00589df, 23 steps
took 919 s;
each step is counted for the cores it used on average, at its pinned
thread count (`tests/ci_steps.sh`). At f5811fc, before change 1, 19 steps
took 832 s.

`make signoff` is the closure: from a clean checkout it lays out every level
of both revisions to GDS (ECOs included), applies change 1 to a copy of the
sources and lays it into the final bank, streams the final top again with
the changed bank, runs `signoff run` whole on the five configurations that
release 1.1 ships (bank base, changed final bank, scheduler, top base and
final top with the changed banks; one at a time), and runs the project's
own checks on the hand-off databases: scan flush with the chain balance,
flat timing across the hierarchy, the summed static drop, the clock
insertion delay and skew, the floorplan and scan targets on the routed
layouts, the SLVT share of each routed netlist, the four-state reset check,
change 1's own targets, and the fault test of each own check (62 items). It ends with one line per item and its verdict, writes
them to `build/signoff-summary.txt`, and exits non-zero when any item fails
or cannot run. By default the whole runs take `--record`, which writes
their main figures to `runs/signoff.csv`; `make signoff
SIGNOFF_RUN_MODE=--release` gives them the release bars instead, and their
record check compares the figures with the committed file (within 2%).
`SIGNOFF_PART_RUN_MODE` and `SIGNOFF_TOP_RUN_MODE` set the flag of the
partitions' and of the tops' runs apart; sign-off refuses `--release` and
`--record` together. For release 1.1 (run 013, at 00589df, from a fresh
clone with an empty `HOME`) `make signoff SIGNOFF_RUN_MODE=--release
SIGNOFF_PART_JOBS=8 SIGNOFF_TOP_JOBS=10` took 2 h 19 min on 15 cores and
48 GB: the layouts of the partitions 68 s, change 1's stages 78 s, the tops
216 s, the whole runs of the banks 14 and 15 minutes and of the scheduler
10, the tops' 38 and 41 minutes, and the final revision's own checks about
7 minutes after the last run; it exited 2, with the change's two open
targets as its only failing items. For release 1.0 (run 011, at 1646457)
it took 2 h 40 min. Run 014 (at 5f32f8f, the same command and machine)
took 1 h 22 min. It needs about 26 GB of disk. Start it on an empty `build/` (a link to a roomy disk)
in the background.

`make handoff` writes the hand-off views of each revision to
`build/handoff/<rev>/` from the ECO-stage databases and the sign-off run
folders under `build/signoff/`, and compares the two revisions' outlines and
pins (`flow/README.rst`, Hand-off). It needs every level's sign-off verdict
to be PASS. The final revision's views come from change 1's files. After
run 013, in the same checkout, it took 81 s for both revisions and the
comparison (63 files a revision; outline and pins the same in both; after
run 011, 74 s). `tests/faults/pin_file_fault.py build/handoff`, run by hand on run 013's views, moved `evt_valid` by 2.16 um in a copy of the final's pin file, and the comparison failed naming it (as on run 011's).

Other targets: `make` or `make layout-all` (every level and revision
through routing, ECO and GDS), `make place-all` (every level and revision
to placement), `make place-base-ccsc_bank` (one level), `make model` and
`make model-faults` (protocol models; not run in CI).

The project needs the sign-off command `signoff` (version 1.6d), which
judges every level (`signoff/*.toml`, with the locked limits in
`signoff/*.limits.toml`), and the tools named in `tools/README.rst`, which
also says which tool runs each step. `make model` needs Debian's `rumur`
package; the pictures need ImageMagick. A machine of 15 cores and 48 GB ran
every target here.

| Folder | Contents |
|---|---|
| `rtl/`, `rtl/final/` | RTL; `rtl/final/ccsc_bank_rtt.v` replaces `rtl/ccsc_bank_rtt.v` in the final revision |
| `tb/` | bench, reference model, engine and AXI memory models, macro simulation models |
| `designs/` | design descriptions per level and revision |
| `constraints/` | timing constraints by level and mode |
| `flow/` | layout flow: Tcl library, and setup, floorplan, pins, clock and ECO files per level; hand-off rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `model/` | Murphi models of the bank's protocol |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations, the locked limits and `make signoff` |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs, run records, pictures, report excerpts |
| `tests/` | test inputs, faults that show each own check failing, the CI steps |
