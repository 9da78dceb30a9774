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

**Status: signed off at every level of both revisions at one commit; one
own check missed.** `make signoff` ran once from a clean checkout at
commit 67a01f9 (run 010, `runs/010-make-signoff.rst`). All five whole
sign-off runs ended in SIGNOFF PASS: the bank in both revisions and the
scheduler (27 checks each), and the base and final tops (28 checks each,
the levels check included). Of the project's own checks and their fault
tests, 39 of 40 passed; the flat timing of the base revision missed hold
by 0.3 ps at the fast corner on one input port path (`ret_data[159]`),
since the whole block's mean clock arrival, from which the port budgets
count, lies 8.9 ps earlier than the top's own (47 items: 46 PASS, 1 FAIL,
4 h 38 min). `make handoff` then built and compared the hand-off views of
both revisions from that run. Two changes were made after 67a01f9 and are
not yet judged by a whole run: the layout flow repairs hold at the top's
clk inputs 15 ps beyond the budget (f5811fc), and the top's M7 supply
wires and pins are cut back to the die's edge (e03145b). On development
layouts of both tops with them, flat timing at the fast corner passes
(+7.7 and +5.6 ps) and the router's check finds no marker (run 010).
Release 1.0 (`make signoff SIGNOFF_RUN_MODE=--release` at one commit) is
the next run.

## Targets and measured results

Each figure names the run that made it (run record in `runs/`, commit in
parentheses). Run 010 is `make signoff` from a clean checkout at commit
67a01f9: it rebuilt every level of both revisions from the RTL to GDS and
signed each off in a whole run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.111 ns at SS 0.63 V 100 C, 35 ps setup, 8 ps hold uncertainty | sign-off setup/hold slack: bank +0.014/+0.002 ns (final +0.017/+0.004), scheduler +0.039/+0.007, top base +0.031/+0.009, top final +0.122/+0.009; flat across the hierarchy: base setup +36.8 ps (slow), hold -0.3 ps (fast, one input port path: missed), final +110.6/+3.4 ps | 010 (67a01f9) |
| Fabric clock `aclk` | 1.666 ns, asynchronous | timed in both tops' whole runs with the core clock (slack check passes) | 010 (67a01f9) |
| Modes | functional and 100 MHz scan shift | both modes in every whole sign-off run | 010 (67a01f9) |
| Port budgets | events 0.4 ns, returns 0.5, dispatch 0.5, rate 0.6, AXI 0.75 | in the constraints; met in both tops' sign-off timing (slack, constrained and sdc checks pass); flat, hold at `ret_data[159]` missed by 0.3 ps in the base | 010 (67a01f9) |
| Throughput | at least 990 events and 990 dispatches per 1,000 cycles | 1000 and 1000 (base and final); 994.5 dispatches with engines returning after one cycle | sign-off bench, 010 (67a01f9) |
| Hit latency | at most 11 cycles | 9 (base), 10 (final) | sign-off bench, 010 (67a01f9) |
| Coverage | at least 90% of lines and branches at every level | lines/branches: bank 100/100 (final 100/98.6), scheduler 100/98.1, top base 99.7/99.4, top final 99.8/98.8 | 010 (67a01f9) |
| Mutants | at least 26 of 30 and 14 of 20 at every level | bank 28/30 and 19/20 (both revisions), scheduler 30/30 and 19/20, top base 27/30 and 16/20, top final 28/30 and 16/20 | 010 (67a01f9) |
| SLVT share | at most 32% of cells | routed netlists: bank 1.42% (final 6.70%), scheduler 2.55%, top 2.84% (final 1.54%) | 010 (67a01f9) |
| Utilisation | bank 51% (final 55%), scheduler 46% | at placement: bank 52.5% (final 55.6%), scheduler 46.6%; routed: bank 55.0% (final 58.7%), scheduler 47.4% | 010 (67a01f9) |
| Top outline | rectangle about 1.4:1, channels at most 12 um | 343.872 x 245.700 um, 1.40:1; widest empty rectangle 8.10 um (both revisions, routed) | 010 (67a01f9) |
| Pin edges | events and returns west, dispatch and rate east, AXI4 south | as required (`scripts/check_floorplan.py --routed`, every level and revision) | 010 (67a01f9) |
| Keep-out | 25 x 25 um north-east, no cells, no signal routing below M5 | no cell, row, pin or supply wire below M5 in it, routing blocked on M1 to M4 (both revisions, routed) | 010 (67a01f9) |
| Layers | partitions to M6, top to M7 | as required in the settings and in the routed wires | 010 (67a01f9) |
| Static IR drop | 3% per rail (1% top, 2% partition) | bank 1.62% (final 1.62%), scheduler 1.12%; top with the partitions' power 0.94% (final 0.97%); summed by `scripts/ir_sum.py` at each partition's pins: worst 2.48% (base) and 2.51% (final), both at u_bank1 VSS; scheduler 1.55% | 010 (67a01f9) |
| Scan | every chain shifts; partition chains joined at the top | 14 chains, no bit wrong on the routed netlists of both revisions; longest chain a bank's: shift 3,336 cycles (final 3,564); no top chain longer (2,410 and 792 flops) | 010 (67a01f9) |
| Cells (estimates) | bank 20,000, scheduler 20,000, top 12,000 own; about 118,000 placed | synthesized: bank 19,276 (final 20,570), scheduler 15,310, top 18,333 own; sign-off's count over all levels 110,671 (base) and 115,847 (final) | 010 (67a01f9) |
| Global route | no overflow | base top 5 gcell edges, final top 47, each one or two tracks into the share kept back (best of three attempts, run 008) | 010 (67a01f9) |
| Router markers | none in any hand-off database | none at the ECO stage of either top (router's check) and none at the end of detailed routing of every level; sign-off's routing check passes at every level | 010 (67a01f9) |
| Sign-off | SIGNOFF PASS at every level, both revisions | SIGNOFF PASS at every level of both revisions (five whole runs) | 010 (67a01f9) |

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

Frozen figures (run 010, synthesis and placement at 67a01f9):

| Level | Synthesized cells | Outline | Utilisation |
|---|---|---|---|
| `ccsc_bank` (base) | 19,276 | 116.208 x 91.800 um | 52.5% |
| `ccsc_bank` (final) | 20,570 | 116.208 x 91.800 um | 55.6% |
| `ccsc_sched` | 15,310 | 63.936 x 91.800 um | 46.6% |
| `ccsc_top` | 18,333 own | 343.872 x 245.700 um | 14.2% (final 14.3%) |

Utilisation is standard-cell and tap area over the core less macros and
partitions, at placement. The outlines meet the locked goals on
`die_area_um2` (bank 10,900, scheduler 5,950, top 84,500 um2).

## What is closed and what is open

Closed: the specification and the review table (`doc/`), the protocol
models of the bank (`make model`), the RTL of every level and revision, the
bench with its reference model, synthesis, floorplans, placement, clock
trees, routing and GDS of every level and revision, the whole sign-off of
every level of both revisions at one commit (SIGNOFF PASS, run 010 at
67a01f9), coverage and mutants at every level run by sign-off, the scan
flush and chain balance of both revisions, the summed static drop and the
clock insertion of both revisions, the final revision's flat timing, the
floorplan targets on every routed level, the SLVT share of every routed
netlist, the four-state reset check, the fault test of every own check
(run 010), and the hand-off views of both revisions with their outline
and pin comparison (`make handoff` on run 010's layouts; the comparison's
fault test, one pin moved, was seen failing on them).

Open:
- The base revision's flat timing missed hold by 0.3 ps at the fast corner
  (input `ret_data[159]`, run 010), listed in `signoff/pending`. The
  layout flow now repairs hold at the top's clk inputs 15 ps beyond the
  budget (f5811fc); on development layouts of both tops flat timing passes
  (+7.7 ps base, +5.6 ps final), but no whole run has judged it.
- The top's M7 supply wires and pins cut back to the die's edge (e03145b)
  are likewise tried only on development layouts (no pin shape past the
  outline, no router marker).
- So the present commit is not the signed-off one: `make signoff` with
  `SIGNOFF_RUN_MODE=--release` at one commit, for release 1.0, is the next
  run (about 5 hours). `signoff run --release` has not been run.
- The integration notes (`doc/integration.rst`) give the figures of run
  009 (7878db2) where they were measured; run 010's figures of the same
  checks are in its record.

Known weaknesses:
- The final top's global route leaves overflow on 47 gcell edges (base 5)
  after three attempts (run 008), in the band's south half above the south
  banks' pins and at its south-west corner; each edge is one or two tracks
  into the share that global route keeps back, and the detailed route ends
  with no violation (run 010). The development layouts after f5811fc gave
  1 and 34 edges.
- The top is 53% above its own cell estimate.
- Why the equivalence rule once passed a discarded bank layout is not found
  (`tools/README.rst`); the rule catches the same class of fault now, and
  sign-off's own equivalence check is the one that signs off.
- The scan balance fault (two top chains joined) is also caught by the
  chain trace itself, so it does not show the balance check alone.
- The hand-off views hold one SPEF per level (the kit's extraction rules
  have one model), the top's timing models leave out -to and -through
  exceptions and are written in the layout flow's mode (the fast-corner
  model of the development base top written with and without the 15 ps
  input hold margin of f5811fc came out byte for byte the same), and a GDS streamed
  again differs from the signed-off one in its date stamp
  (`flow/README.rst`, Hand-off).
- CI's time rests on each step's measured share of the cores: on a machine
  with fewer than 15 cores the five benches no longer start at once, and on
  one shared with other work its 14 minutes (f5811fc) will not hold.
- The M1 and M2 rails of the edge rows lie on the die's edge, half their
  width (9 nm) outside it, and the M5 straps' via landings at the south
  and north edges reach 23 nm past it, as pdngen draws them; only pins
  and M7 wires are cut back to the edge (e03145b). In run 010's layouts
  the supply pins themselves still reach 9 nm past the outline (an M7 pair
  between the south banks and three 18 nm corner stubs).
- A comment in `rtl/ccsc_reset_ctrl.v` says the clock side waits until the
  `aclk` side has been seen in reset for four cycles; the logic counts
  three cycles and leaves reset on the fourth clock edge, as the
  specification says (three consecutive `clk` cycles). The comment is left
  as it is, since the RTL is frozen.
- The lock comparison is N/A in a checkout without the locked copies
  beside it, as in runs 009 and 010; `signoff lock` in the working
  checkout passes (LOCK PASS at f5811fc).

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
of both revisions to GDS (ECOs included), runs `signoff run` whole with
`--record` on the five configurations (bank base and final, scheduler, top
base and final; one at a time), and runs the project's own checks on the
hand-off databases: scan flush with the chain balance, flat timing across the
hierarchy, the summed static drop, the clock insertion delay and skew, the
floorplan and scan targets on the routed layouts, the SLVT share of each
routed netlist, the four-state reset check, and the fault test of each own
check (47 items). It ends with one line per item and its verdict, writes
them to `build/signoff-summary.txt`, and exits non-zero when any item fails
or cannot run. `make signoff SIGNOFF_RUN_MODE=--release` runs the whole runs
with the release bars instead of `--record`, whose record check then
compares the figures with the committed `runs/signoff.csv`. At 67a01f9
(run 010) it took 4 h 38 min on 15 cores and 48 GB: the layouts of all
levels 9 minutes, the whole runs of the banks 32 and 30 minutes and of the
scheduler 24, the tops' 88 and 85 minutes (DRC most of each, at `-j 8`),
and the final revision's flat timing 13 minutes after the last run. It
needs about 25 GB of disk. Start it on an empty `build/` (a link to a
roomy disk) in the background.

`make handoff` writes the hand-off views of each revision to
`build/handoff/<rev>/` from the ECO-stage databases and the sign-off run
folders under `build/signoff/`, and compares the two revisions' outlines and
pins (`flow/README.rst`, Hand-off). It needs every level's sign-off verdict
to be PASS. After run 010, in the same checkout, it took 91 s for the base
revision and 94 s for the final and the comparison (63 files a revision;
outline and pins the same in both). `tests/faults/pin_file_fault.py` on
those views moved `evt_valid` by 2.16 um in a copy of the final's pin file,
and the comparison failed naming it.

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
