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

**Status: not closed at one commit.** `make signoff` ran once from a clean
checkout at commit 7878db2 (run 009, `runs/009-make-signoff.rst`). The bank
of each revision passed its whole run (SIGNOFF PASS, 27 checks). The
scheduler failed one item of its electrical check (`port_buffers`: port
`rel_valid` meets logic with no buffer between), and the base top failed
its routing check (20 end-of-line keep-out markers on M6 at the
scheduler's west-edge pins) and its levels check, which needs every
partition's run to pass; its 26 other checks passed. The final top's run failed its routing check at the same 20 places, and
was stopped during its DRC check after 24 other checks had passed; its
levels check could not have passed with the scheduler's run failed. Of the own
checks and fault tests, all 35 that ran passed, and the final revision's flat timing and summed
drop did not run, since they read the final top's run (44 items: 39 PASS,
2 FAIL, 3 CANNOT RUN; total 4 h 08 min to the stop). Both causes are mended in the flow
after 7878db2 (commits 9e65bf6 and e89a431): on development layouts of
that flow the scheduler passes sign-off's electrical and routing checks and
both tops pass the routing check with no router marker (run 009), but no
whole run has judged them yet. `make signoff` at one commit is the next
run. Earlier, runs 006 and 007 signed off every level of both revisions
at five different commits, before the RTL change of 25510b3.

## Targets and measured results

Each figure names the run that made it (run record in `runs/`, commit in
parentheses). Run 009 is `make signoff` from a clean checkout at commit
7878db2: it rebuilt every level of both revisions from the RTL to GDS and
signed each off in a whole run.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.111 ns at SS 0.63 V 100 C, 35 ps setup, 8 ps hold uncertainty | sign-off setup/hold slack: bank +0.014/+0.002 ns (final +0.017/+0.004), scheduler +0.043/+0.006, top base +0.080/+0.003; flat across the hierarchy +0.077/+0.003 ns (base: setup at the slow corner, hold at the fast; 0 failing endpoints) | 009 (7878db2) |
| Fabric clock `aclk` | 1.666 ns, asynchronous | timed in the base top's whole run with the core clock (slack check passes) | 009 (7878db2) |
| Modes | functional and 100 MHz scan shift | both modes in every whole sign-off run | 009 (7878db2) |
| Port budgets | events 0.4 ns, returns 0.5, dispatch 0.5, rate 0.6, AXI 0.75 | in the constraints; met in the base top's sign-off timing (slack, constrained and sdc checks pass) | 009 (7878db2) |
| Throughput | at least 990 events and 990 dispatches per 1,000 cycles | 1000 and 1000 (base and final); 994.5 dispatches with engines returning after one cycle | sign-off bench, 009 (7878db2) |
| Hit latency | at most 11 cycles | 9 (base), 10 (final) | sign-off bench, 009 (7878db2) |
| Coverage | at least 90% of lines and branches at every level | bank 100/100 (final 100/98.6), scheduler 100/98.1, top base 99.7/99.4; final top: the coverage check passed (its figures are written only at the end of a run, which was stopped) | 009 (7878db2) |
| Mutants | at least 26 of 30 and 14 of 20 at every level | bank 28/30 and 19/20 (both revisions), scheduler 30/30 and 19/20, top base 27/30 and 16/20; final top: the mutants check passed (figures written only at the end of a run) | 009 (7878db2) |
| SLVT share | at most 32% of cells | routed netlists: bank 1.4% (final 6.7%), scheduler 4.6%, top 2.8% (final 1.1%) | 009 (7878db2) |
| Utilisation | bank 51% (final 55%), scheduler 46% | at placement: bank 52.5% (final 55.6%), scheduler 46.5%; routed: bank 55.0% (final 58.7%), scheduler 47.3% | 009 (7878db2) |
| Top outline | rectangle about 1.4:1, channels at most 12 um | 343.872 x 245.700 um, 1.40:1; widest empty rectangle 8.10 um (both revisions, routed) | 009 (7878db2) |
| Pin edges | events and returns west, dispatch and rate east, AXI4 south | as required (`scripts/check_floorplan.py --routed`, every level and revision) | 009 (7878db2) |
| Keep-out | 25 x 25 um north-east, no cells, no signal routing below M5 | no cell, row, pin or supply wire below M5 in it, routing blocked on M1 to M4 (both revisions, routed) | 009 (7878db2) |
| Layers | partitions to M6, top to M7 | as required in the settings and in the routed wires | 009 (7878db2) |
| Static IR drop | 3% per rail (1% top, 2% partition) | bank 1.62% (final 1.62%), scheduler 1.12%; base top with the partitions' power 0.94%; summed by `scripts/ir_sum.py` at each partition's pins in the base: worst 2.48% (u_bank1, VSS), scheduler 1.55% | 009 (7878db2) |
| Scan | every chain shifts; partition chains joined at the top | 14 chains, no bit wrong on the routed netlists of both revisions; longest chain a bank's: shift 3,336 cycles (final 3,564); no top chain longer (2,410 and 792 flops) | 009 (7878db2) |
| Cells (estimates) | bank 20,000, scheduler 20,000, top 12,000 own; about 118,000 placed | synthesized: bank 19,276 (final 20,570), scheduler 15,310, top 18,333 own; placed top own 29,054; sign-off's count over all levels 110,671 (base) | 009 (7878db2) |
| Global route | no overflow | base top 3 gcell edges, final top 55, each one or two tracks into the share kept back (best of three attempts) | 008 (7878db2) |
| Router markers | none in any hand-off database | none at the ECO stage of every level of both revisions (router's check); sign-off's routing check of the base top found 20 (scheduler's M6 pins), mended after 7878db2 | 008, 009 (7878db2) |
| Sign-off | SIGNOFF PASS at every level, both revisions | bank base and final SIGNOFF PASS; scheduler FAIL (electrical); top base FAIL (routing, levels); top final FAIL (routing), stopped during DRC | 009 (7878db2) |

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

Frozen figures (run 009, synthesis and placement at 7878db2):

| Level | Synthesized cells | Outline | Utilisation |
|---|---|---|---|
| `ccsc_bank` (base) | 19,276 | 116.208 x 91.800 um | 52.5% |
| `ccsc_bank` (final) | 20,570 | 116.208 x 91.800 um | 55.6% |
| `ccsc_sched` | 15,310 | 63.936 x 91.800 um | 46.5% |
| `ccsc_top` | 18,333 own | 343.872 x 245.700 um | 14.3% |

Utilisation is standard-cell and tap area over the core less macros and
partitions, at placement. The outlines meet the locked goals on
`die_area_um2` (bank 10,900, scheduler 5,950, top 84,500 um2).

## What is closed and what is open

Closed: the specification and the review table (`doc/`), the protocol
models of the bank (`make model`), the RTL of every level and revision, the
bench with its reference model, synthesis, floorplans, placement, clock
trees, routing and GDS of every level and revision, the whole sign-off of
the bank in both revisions at 7878db2, coverage and mutants at every level
run by sign-off, the scan flush and chain balance of both revisions, the
floorplan targets on every routed level, the SLVT share of every routed
netlist, the four-state reset check, and the fault test of every own check
(run 009). The equivalence rule catches a changed next state (run 008).

Open:
- `make signoff` at one commit with SIGNOFF PASS at every level: at
  7878db2 the scheduler (electrical) and the base top (routing, levels)
  failed, and the final top failed its routing check at the same places.
  The flow after it mends both causes on development layouts
  (run 009); a whole run at one commit is the next work.
- Release 1.0 (`signoff run --release` on every level) is not made; the
  hand-off views (`make handoff`) were last built and compared on the
  layouts of run 007, not on the present ones, since
  `make handoff` stops on a sign-off verdict that is not PASS.
- The integration notes (`doc/integration.rst`) give the figures of the
  run at 7878db2 where they were measured; the clock insertion figures come
  from `scripts/clock_insertion.tcl` on that run.
- `signoff/pending` is empty: the failures of run 009 are mended at the
  present commit, where no row would have anything under it; they are
  listed here and in run 009's record until a whole run shows them closed.

Known weaknesses:
- The final top's global route leaves overflow on 55 gcell edges after
  three attempts (base 3), in the band's south half above the south banks'
  pins and at its south-west corner; each edge is one or two tracks into
  the share that global route keeps back, and the detailed route ends with
  no violation (run 008). The development layouts of the present flow gave
  5 and 47 edges.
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
- CI takes 27.5 minutes on a free machine of 15 cores, above the aim of
  20: its bench steps with coverage and mutants hold 4 to 8 threads each
  for 11 to 14 minutes, and they do not all fit at once.
- The top's supply pins reach 9 nm outside its outline: a short M7 pair
  between the south banks starts at y -0.009 um, and M1 and M2 `VSS` stubs
  sit at the corners, in the DEF and in the abstract; the chip's tools may
  flag them.
- A comment in `rtl/ccsc_reset_ctrl.v` says the clock side waits until the
  `aclk` side has been seen in reset for four cycles; the logic counts
  three cycles and leaves reset on the fourth clock edge, as the
  specification says (three consecutive `clk` cycles). The comment is left
  as it is, since the RTL is frozen.
- The lock comparison is N/A in a checkout without the locked copies
  beside it, as in run 009; `signoff lock` in the working checkout passed
  at 537aa2e.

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
counts the passed and failed steps and the wall time. Measured at 8d2fd36 from a fresh clone with an empty `HOME` on a free
machine of 15 cores and 48 GB: 19 steps passed in 1,650 s (27.5 min), against
the aim of 20 minutes; the longest steps are the benches with coverage
and mutants of the base top (773 s), the bank (823 and 834 s) and the
scheduler (692 s), and the last two banks' and the scheduler's could start
only once the first ones left cores free.

`make signoff` is the closure: from a clean checkout it lays out every level
of both revisions to GDS (ECOs included), runs `signoff run` whole with
`--record` on the five configurations (bank base and final, scheduler, top
base and final; one at a time), and runs the project's own checks on the
hand-off databases: scan flush with the chain balance, flat timing across the
hierarchy, the summed static drop, the floorplan and scan targets on the
routed layouts, the SLVT share of each routed netlist, the four-state reset
check, and the fault test of each own check. It ends with one line per item
and its verdict, writes them to `build/signoff-summary.txt`, and exits
non-zero when any item fails or cannot run. At 7878db2 its items took: the layouts of all levels 12 minutes, the
whole runs of the banks 32 and 34 minutes and of the scheduler 26, the base
top's 100 minutes (DRC 99 minutes of it at `-j 8`); with the final top's
run of about the same length the whole takes about 5 h 30 min on 15 cores
and 48 GB. That run was stopped during the final top's DRC, at 4 h 08 min. Start it on an
empty `build/` (a link to a roomy disk) in the background.

`make handoff` writes the hand-off views of each revision to
`build/handoff/<rev>/` from the ECO-stage databases and the sign-off run
folders under `build/signoff/`, and compares the two revisions' outlines and
pins (`flow/README.rst`, Hand-off). It needs every level's sign-off verdict to be PASS; at 7878db2 it was not
run.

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
