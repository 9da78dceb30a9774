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

**Status: release 1.1 (change 1 of the final revision) is laid out, recorded and documented; its release run is in progress.** Release 1.1 hands over release 1.0's base revision unchanged and the final revision with change 1 (a zero RTT sample marks an empty history slot: `doc/interface.rst`, Dispatch Content), laid as a functional change into release 1.0's routed final bank without laying out the bank or the top again (`eco/README.rst`, `flow/README.rst` section 6, `runs/012-change1.rst`). The changed final bank and the final top with it have their own sign-off configurations (`signoff/ccsc_bank-change1.toml`, `signoff/ccsc_top-change1.toml`), whose figures run 012 recorded in whole runs of their own: the changed bank ended in SIGNOFF PASS with 29 checks, the top as given in the table below. Open: the clock arrival at 148 of the changed bank's 7,154 clock pins moves by up to 1.35 ps at the slow corner against the 1 ps of the change's target, the bank's M5 and M6 wiring differs from release 1.0's (an aim), and sign-off refuses a `[frozen]` table for the final top, whose DEF is release 1.0's byte for byte (a tool row, with the DEF comparison standing in); `signoff/pending` holds the three with their figures and attempts. Release 1.0 (run 011 at 1646457, signed off at every level of both revisions) is rebuilt exactly by `make signoff` and `make handoff` in a checkout of 1646457. The release notes of both releases are in `doc/release.rst`.

## Targets of change 1 (release 1.1)

Every figure comes from run 012 (`runs/012-change1.rst`): the change's
layout at d749b40 on release 1.0 rebuilt from its own scripts, and the
whole sign-off run of the changed final bank (`--record`, at d365f61, the
same layout).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | final revision only: minimum of the non-zero samples, gradient only with all eight slots | patched bench on the changed bank: 15 of 15 items PASS (latency 10, 1000 dispatches per 1,000 cycles), lines 100%, branches 98.6%, mutants 28/30 and 19/20 (release 1.0 the same); the patched bench fails on release 1.0's RTT unit (25 errors, all on the RTT field) and on entries that keep release 1.0's field (22 errors) | 012 (d365f61) |
| Changed registers | every register whose next state differs, by equivalence | 224: the RTT unit's four first-stage minima and bits 31:0 of the dispatch head and its four entries; sign-off equivalence of the routed bank with the patched synthesis: 7,128 of 7,128 registers | 012 (d365f61) |
| Bank abstract | the LEF of release 1.0 | the same file, byte for byte | 012 (d749b40) |
| Edge wiring | no wire within 2 um of the bank's edge changed | 0 nets (`scripts/compare_wires.py --edge-um 2`) | 012 (d749b40) |
| Start cells | no start cell moved; removed only from the replaced cones | sign-off frozen: 658 cells added, 494 removed (each a gate of a replaced cone, listed), 0 resized, 0 moved; 1,534 nets rerouted | 012 (d365f61) |
| Clock arrival | every bank register within 1 ps of release 1.0 at slow and fast | fast: within 0.69 ps at all 7,154 clock pins; slow: **missed**, 148 pins over 1 ps, at most 1.35 ps (pending, with five attempts) | 012 (d749b40) |
| Bank timing | sign-off slack not negative | setup +17.4 ps (SS), hold +3.5 ps (FF); release 1.0 +17.4 and +4.0 ps | 012 (d365f61) |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (frozen included) | 012 (d365f61) |
| Final top kept | not laid out again; merged bank cell equal to the changed bank's GDS | the top's DEF is release 1.0's byte for byte; the bank cell of the streamed GDS equals the changed bank's GDS shape for shape, and the top's GDS without its banks equals release 1.0's | 012 (d749b40) |
| M5 and M6 (aim) | unchanged wires and vias | **missed**: M5 3,214 segments added and 1,500 removed, M6 1,023 and 448 (pending, three attempts) | 012 (d749b40) |
| Wall time | the change's layout against a full rebuild of the bank | 113 s from the patched synthesis to the views, against 103 s for the final bank's full layout, in one build beside a whole sign-off run | 012 (d749b40) |

## Targets and measured results

The table below is release 1.0's. Every figure comes from run 011: `make signoff SIGNOFF_RUN_MODE=--release`
from a clean checkout at commit 1646457, which rebuilt every level of both
revisions from the RTL to GDS and signed each off in a whole run with the
release bars (`runs/011-release.rst`).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.111 ns at SS 0.63 V 100 C, 35 ps setup, 8 ps hold uncertainty | sign-off setup/hold slack: bank +0.014/+0.002 ns (final +0.017/+0.004), scheduler +0.039/+0.007, top base +0.044/+0.009, top final +0.109/+0.008; flat across the hierarchy (`scripts/flat_timing.tcl`): base setup +43.6 ps (slow), hold +8.7 ps (fast), final +109.2/+8.3 ps | 011 (1646457) |
| Fabric clock `aclk` | 1.666 ns, asynchronous | timed in both tops' whole runs with the core clock (slack check passes); flat, the base's worst hold path is an `aclk` input's (`m_axi_rdata[89]`, +8.7 ps) | 011 (1646457) |
| Modes | functional and 100 MHz scan shift | both modes in every whole sign-off run | 011 (1646457) |
| Port budgets | events 0.4 ns, returns 0.5, dispatch 0.5, rate 0.6, AXI 0.75 | in the constraints; met in both tops' sign-off timing (slack, constrained and sdc checks pass) and in the flat timing of both revisions | 011 (1646457) |
| Throughput | at least 990 events and 990 dispatches per 1,000 cycles | 1000 and 1000 (base and final); 994.5 dispatches with engines returning after one cycle (sign-off bench) | 011 (1646457) |
| Hit latency | at most 11 cycles | 9 (base), 10 (final) (sign-off bench) | 011 (1646457) |
| Coverage | at least 90% of lines and branches at every level | lines/branches: bank 100/100 (final 100/98.6), scheduler 100/98.1, top base 99.7/99.4, top final 99.8/98.8 | 011 (1646457) |
| Mutants | at least 26 of 30 and 14 of 20 at every level | bank 28/30 and 19/20 (both revisions), scheduler 30/30 and 19/20, top base 27/30 and 16/20, top final 28/30 and 16/20 | 011 (1646457) |
| SLVT share | at most 32% of cells | routed netlists: bank 1.42% (final 6.70%), scheduler 2.55%, top 1.91% (final 2.06%) | 011 (1646457) |
| Utilisation | bank 51% (final 55%), scheduler 46% | at placement: bank 52.5% (final 55.6%), scheduler 46.6%; routed: bank 55.0% (final 58.7%), scheduler 47.4% | 011 (1646457) |
| Top outline | rectangle about 1.4:1, channels at most 12 um | 343.872 x 245.700 um, 1.40:1; widest empty rectangle 8.10 um (both revisions, routed) | 011 (1646457) |
| Pin edges | events and returns west, dispatch and rate east, AXI4 south | as required (`scripts/check_floorplan.py --routed`, every level and revision) | 011 (1646457) |
| Keep-out | 25 x 25 um north-east, no cells, no signal routing below M5 | no cell, row, pin or supply wire below M5 in it, routing blocked on M1 to M4 (both revisions, routed) | 011 (1646457) |
| Layers | partitions to M6, top to M7 | as required in the settings and in the routed wires | 011 (1646457) |
| Static IR drop | 3% per rail (1% top, 2% partition) | bank 1.62% (final 1.62%), scheduler 1.12%; top with the partitions' power 0.94% (final 0.97%); summed by `scripts/ir_sum.py` at each partition's pins: worst 2.48% (base) and 2.51% (final), both at u_bank1 VSS; scheduler 1.55% | 011 (1646457) |
| Scan | every chain shifts; partition chains joined at the top | 14 chains, no bit wrong on the routed netlists of both revisions; longest chain a bank's: shift 3,336 cycles (final 3,564); no top chain longer (2,410 and 792 flops) | 011 (1646457) |
| Cells (estimates) | bank 20,000, scheduler 20,000, top 12,000 own; about 118,000 placed | synthesized: bank 19,276 (final 20,570), scheduler 15,310, top 18,333 own; sign-off's count over all levels 110,671 (base) and 115,847 (final) | 011 (1646457) |
| Global route | the flow's own aim (not a requirement): no gcell edge over the adjusted capacity | missed: base top 1 gcell edge, final top 16, each by one track into the share kept back (best of three attempts, run 008); detailed routing ends with no violation | 011 (1646457) |
| Router markers | none in any hand-off database | none at the ECO stage of either top (router's check) and none at the end of detailed routing of every level; sign-off's routing check passes at every level | 011 (1646457) |
| Sign-off | SIGNOFF PASS at every level, both revisions | SIGNOFF PASS at every level of both revisions with the release bars (five whole runs, 28 or 29 checks each, every record check within 2% of run 010's figures) | 011 (1646457) |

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
and mutants of the top were run again on the new RTL (run 009).

Frozen figures (run 011, synthesis and placement at 1646457; the partitions' are those of run 010 too):

| Level | Synthesized cells | Outline | Utilisation |
|---|---|---|---|
| `ccsc_bank` (base) | 19,276 | 116.208 x 91.800 um | 52.5% |
| `ccsc_bank` (final) | 20,570 | 116.208 x 91.800 um | 55.6% |
| `ccsc_sched` | 15,310 | 63.936 x 91.800 um | 46.6% |
| `ccsc_top` | 18,333 own | 343.872 x 245.700 um | 14.3% (final 14.2%) |

Utilisation is standard-cell and tap area over the core less macros and
partitions, at placement. The outlines meet the locked goals on
`die_area_um2` (bank 10,900, scheduler 5,950, top 84,500 um2).

## What was signed off, run outside sign-off, and not run

Signed off by `signoff run --release` with SIGNOFF PASS at every level of
both revisions (run 011): the design description, the bench on the RTL with
its throughput, latency, coverage and mutants, the same bench on the
synthesized and routed netlists without delays, size, equivalence,
structure and clock domain crossings, placement, macros and power grid,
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
the four-state reset check. `make handoff` compares the two revisions'
outlines and pins, with a fault test that moves one pin.

Not run: a device-level LVS, a dynamic voltage drop analysis, a gate-level
simulation with back-annotated delays, test pattern generation, and any
test on silicon.

## What is closed and what is open

Closed: the specification and the review table (`doc/`), the protocol
models of the bank (`make model`), the RTL of every level and revision, the
bench with its reference model, synthesis, floorplans, placement, clock
trees, routing and GDS of every level and revision, the whole sign-off of
every level of both revisions at one commit with the release bars
(SIGNOFF PASS, run 011 at 1646457), coverage and mutants at every level run by sign-off,
the project's own checks and their fault tests (47 of 47 items of `make signoff`: scan flush and chain balance, flat timing, summed static drop and clock insertion of both revisions, floorplan targets on every routed level, the SLVT share of every routed netlist, the four-state reset check), the
hand-off views of both revisions with their outline and pin comparison
(`make handoff` on run 011's layouts; the comparison's fault test, one pin moved, was seen failing on them), the integration notes (`doc/integration.rst`, figures
of run 011) and the release note (`doc/release.rst`).

Closed for release 1.1 (change 1): the patch in `eco/` with the bench's
empty-slot and queued-entry cases, the patched bench on the changed bank
with coverage and mutants at release 1.0's bars and seen failing on release
1.0's RTT unit, the changed registers found by equivalence, the change laid
into release 1.0's final bank by scripted stages with its abstract, edge
wiring, placement and clock tree kept, the final top kept and streamed again
with the changed banks, the changed bank's whole sign-off (SIGNOFF PASS,
run 012), the hand-off of release 1.1's final revision (`make handoff`), the
review rows DR-14 to DR-17 of the change (`doc/design_review.rst`) and the
specification of both RTT functions (`doc/interface.rst`).

Open: the clock arrival target of the change at the slow corner (148 of
7,154 clock pins move by 1.0 to 1.35 ps), the aim of unchanged M5 and M6,
and the final top's `[frozen]` table, which sign-off refuses for a layout
that is its start byte for byte (a tool row; the DEF comparison stands in);
each stands in `signoff/pending` with its figure, cause and attempts. No
locked limit misstates the requirements. The flow's own aim of no
global-route overflow is missed at both tops (first weakness below).

Known weaknesses:
- Global route of the final top leaves 16 gcell edges over the adjusted
  capacity (base 1), each by one track into the share that global route
  keeps back, after three attempts at the band's congestion (run 008);
  detailed routing ends with no violation in both (run 011).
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
  one shared with other work its 14 minutes (f5811fc) will not hold.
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
  beside it, as in run 011; `signoff lock` in the working checkout passes
  (LOCK PASS at 1646457).
- `make signoff` runs the clock insertion check's fault test with one
  clock pin left open only; the case with a clock pin tied low was run once
  by hand on run 011's base top (`doc/integration.rst`, Insertion Delay and
  Skew), not by `make signoff`.
- The flow's figures of the development layouts tried after run 010 were
  not repeated by the clean build: from the clock tree on, the tops'
  layouts differ from them (`runs/011-release.rst`).
- Change 1: on this machine the change's layout (113 s) takes about as
  long as a full layout of the final bank (103 s); what it saves is what it
  leaves as it was, not time.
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
- `make signoff` for release 1.1 starts the changed bank's whole run only
  after the change's layout item, which make reached after other checks:
  in the release run at d3beea6 the whole-run slot stood idle for 30
  minutes (17:26 to 17:56) while the own checks ran. Giving the change's
  layout to the partitions' and tops' layout items would remove the wait.
- Change 1: CI was not run after the change landed; the steps of the
  patched bench (`tests/ci_steps.sh`) ran one by one (the changed bank's
  bench with coverage and mutants, the top's bench, the two bench fault
  targets), not as one CI run.

## Using the repository

`make ci` is the test command: the bench on the RTL at every level and
revision through `signoff run --only lock,design,bench` (with coverage and
mutants at every level but the final top), synthesis of every level with its
SLVT share, the bank through global placement with the project's floorplan
and scan check, equivalence of its netlists with the fault tests of the
equivalence rule, `signoff run --early` on every level, and a four-state reset
check. It first checks that the tools are installed (`tools/check_tools.sh`),
then runs independent steps side by side within the machine's cores and
memory. `.ci/run` installs what it uses and calls it. It ends with a line that
counts the passed and failed steps and the wall time. Measured at f5811fc
from a fresh clone with an empty `HOME` on a free machine of 15 cores and
48 GB: 19 steps passed in 832 s (`.ci/run` whole, installation included,
839 s: 14 minutes), within the aim of 20 minutes. The five benches with
coverage and mutants start at once and set the time: the base top 792 s,
the banks 825 and 832 s, the scheduler 727 s; each step is counted for the
cores it used on average, at its pinned thread count (`tests/ci_steps.sh`).

`make signoff` is the closure: from a clean checkout it lays out every level
of both revisions to GDS (ECOs included), runs `signoff run` whole on the
five configurations (bank base and final, scheduler, top base and final;
one at a time), and runs the project's own checks on the hand-off
databases: scan flush with the chain balance, flat timing across the
hierarchy, the summed static drop, the clock insertion delay and skew, the
floorplan and scan targets on the routed layouts, the SLVT share of each
routed netlist, the four-state reset check, and the fault test of each own
check (47 items). It ends with one line per item and its verdict, writes
them to `build/signoff-summary.txt`, and exits non-zero when any item fails
or cannot run. By default the whole runs take `--record`, which writes
their main figures to `runs/signoff.csv`; `make signoff
SIGNOFF_RUN_MODE=--release` gives them the release bars instead, and their
record check compares the figures with the committed file (within 2%).
`SIGNOFF_PART_RUN_MODE` and `SIGNOFF_TOP_RUN_MODE` set the flag of the
partitions' and of the tops' runs apart; sign-off refuses `--release` and
`--record` together. For release 1.0 (run 011, at 1646457, from a fresh
clone with an empty `HOME`) `make signoff SIGNOFF_RUN_MODE=--release` took
2 h 40 min on 15 cores and 48 GB: the layouts of all levels about 5 minutes,
the whole runs of the banks 19 and 18 minutes and of the scheduler 12,
the tops' 49 and 52 minutes (DRC most of each, at `-j 8`), and the final
revision's own checks about 7 minutes after the last run. It needs about
25 GB of disk. Start it on an empty `build/` (a link to a roomy disk)
in the background.

`make handoff` writes the hand-off views of each revision to
`build/handoff/<rev>/` from the ECO-stage databases and the sign-off run
folders under `build/signoff/`, and compares the two revisions' outlines and
pins (`flow/README.rst`, Hand-off). It needs every level's sign-off verdict
to be PASS. After run 011, in the same checkout, it took 74 s for both revisions and the comparison (63 files a revision; outline and pins the same in both). `tests/faults/pin_file_fault.py build/handoff` on those views moved `evt_valid` by 2.16 um in a copy of the final's pin file, and the comparison failed naming it.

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
