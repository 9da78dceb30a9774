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

**Status: every level of both revisions is signed off.** The bank of
each revision and the scheduler pass their whole sign-off runs (SIGNOFF
PASS, 27 checks, run 006), and so does the top of each revision (SIGNOFF
PASS, 29 checks, run 007: base at e28ed85, final at c664fc3). Every whole
run is recorded in `runs/signoff.csv`, and `signoff/pending` is empty.
The tables below say what is measured and where.

## Targets and measured results

Each figure names the run that made it (run record in `runs/`, commit in
parentheses).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.111 ns at SS 0.63 V 100 C, 35 ps setup, 8 ps hold uncertainty | sign-off setup/hold slack: bank +0.014/+0.002 ns (final +0.017/+0.004), scheduler +0.028/+0.004, top +0.072/+0.009 (base), +0.140/+0.008 (final); flat across the hierarchy +0.076/+0.007 (base), +0.078/+0.004 (final) | 006 (f0485fd, ce02b09, 5165715), 007 (e28ed85, c664fc3) |
| Fabric clock `aclk` | 1.666 ns, asynchronous | timed in the top's whole sign-off runs with the core clock above (slack check passes, both revisions) | 007 (e28ed85, c664fc3) |
| Modes | functional and 100 MHz scan shift | both modes in every whole sign-off run | 006, 007 |
| Port budgets | events 0.4 ns, returns 0.5, dispatch 0.5, rate 0.6, AXI 0.75 | in the constraints; met in the top's sign-off timing (DR-12: `disp_` +0.302 ns, `rate_` +0.169 ns) | 004 (9b7acca), 006 |
| Throughput | at least 990 events and 990 dispatches per 1,000 cycles | 1000 and 1000 (base and final); 994.5 dispatches with engines returning after one cycle | sign-off bench, 006, 007 (top whole runs) |
| Hit latency | at most 11 cycles | 9 (base), 10 (final) | sign-off bench, 006, 007 (top whole runs) |
| Coverage | at least 90% of lines and branches at every level | bank 100/100 (final 100/98.6), scheduler 100/98.1, top 99.7/99.4 (final 99.8/98.8) | 006 (f0485fd, ce02b09, 5165715), 007 (e28ed85, c664fc3) |
| Mutants | at least 26 of 30 and 14 of 20 at every level | bank 28/30 and 19/20 (both revisions), scheduler 30/30 and 19/20, top 27/30 and 16/20 (final 28/30 and 16/20) | 006 (f0485fd, ce02b09, 5165715), 007 (e28ed85, c664fc3) |
| SLVT share | at most 32% of cells | 4 to 5% at every level | 002 (1bd74a2) |
| Utilisation | bank 51% (final 55%), scheduler 46% | at placement: bank 52.5% (final 55.6%), scheduler 46.6%; routed: bank 55.0% (final 58.7%), scheduler 47.5% | 006 |
| Top outline | rectangle about 1.4:1, channels at most 12 um | 343.872 x 245.700 um, 1.40:1; every channel within 12 um | 002 (1bd74a2) |
| Pin edges | events and returns west, dispatch and rate east, AXI4 south | as required (`scripts/check_floorplan.py`) | 002 (1bd74a2) |
| Keep-out | 25 x 25 um north-east, no cells, no signal routing below M5 | no cells, no signal wire on any layer after routing | 002 (1bd74a2), 004 (9b7acca) |
| Layers | partitions to M6, top to M7 | as required in the settings and in the routed wires | 003, 004 (9b7acca) |
| Static IR drop | 3% per rail (1% top, 2% partition) | bank 1.62%, scheduler 1.12%; top with the partitions' power 0.45% (VDD) and 0.94% (VSS), final 0.47% and 0.97%; summed by `scripts/ir_sum.py` at each partition's pins, worst 2.48% (u_bank1, VSS; final 2.51%), scheduler 1.55% | 006, 007 (e28ed85, c664fc3) |
| Scan | every chain shifts; partition chains joined at the top | twelve chains, 7,530 shift cycles, no bit wrong on the routed netlists of both revisions (`scripts/scan_flush.py`) | 006 (9993e69), 007 (1ebaed5) |
| Cells (estimates) | bank 20,000, scheduler 20,000, top 12,000 own; about 118,000 placed | synthesized: bank 19,276 (final 20,570), scheduler 15,368, top 18,561; placed: 131,451 (base) and 136,051 (final), of which the top's own 29,392 and 28,692; routed 142,608 and 147,518; sign-off's count over all levels 110,954 (base) and 116,130 (final) | 006, 007 (e28ed85, c664fc3) |
| Sign-off | SIGNOFF PASS at every level, both revisions | SIGNOFF PASS in whole runs: bank base and final, scheduler (27 checks each); top base and final (29 checks each) | 006 (f0485fd, 5165715, ce02b09), 007 (e28ed85, c664fc3) |

The top is 55% above its own cell estimate at synthesis (18,561 cells);
`runs/001-top-size.rst` gives the cause and what was done. The scheduler
stays below its estimate at the largest pending-table depth that keeps two
payload macros (64 entries).

## RTL freeze

The RTL is frozen at commit 65e18cd: nothing under `rtl/` has changed
since, and the bench and design descriptions are those of 5858407. Frozen
figures (run 006):

| Level | Synthesized cells | Outline | Utilisation |
|---|---|---|---|
| `ccsc_bank` (base) | 19,276 | 116.208 x 91.800 um | 52.5% |
| `ccsc_bank` (final) | 20,570 | 116.208 x 91.800 um | 55.6% |
| `ccsc_sched` | 15,368 | 63.936 x 91.800 um | 46.6% |
| `ccsc_top` | 18,561 own | 343.872 x 245.700 um | 14.5% (final 14.3%) |

Utilisation is standard-cell and tap area over the core less macros and
partitions, at placement (`3_place.util.rpt` of each level, run 006).
From here on an RTL change needs a reason from a report, a review finding
or a failing test, named in its commit.

## What is closed and what is open

Closed: the specification and the review table (`doc/`), the protocol
models of the bank (`make model`), the RTL of every level and revision, the
bench with its reference model, synthesis, floorplans, placement, clock
trees, routing and GDS of every level and revision, whole sign-off runs
(SIGNOFF PASS at every level of both revisions), the summed static drop (`scripts/ir_sum.py`),
coverage and mutants at every level, the scan flush of both revisions,
flat timing across the hierarchy of both revisions, the RTL freeze.

Open: no sign-off item; `signoff/pending` is empty. The two LVS shorts and
routing markers at mirrored bank pins of run 006 are mended by the top's
ECO (run 007).

Known weaknesses: the project's equivalence rule (registers unpaired,
reference powered up free) once passed a routed bank netlist that sign-off's
equivalence check and the gate-level bench showed to be wrong
(`tools/README.rst`); sign-off's own check stands. The top's ingress
registers event bits 75:32, which no unit reads. The scan chains of the
top's own core-clock registers hold 7,274 flops against 3,336 in a bank
chain, which lengthens the shift but breaks no check. The top's global
route leaves overflow on 246 (base) and 691 (final) gcell edges of the
band, which its detailed route closes.

## Using the repository

`make ci` is the test command: the bench on the RTL at every level and
revision through `signoff run --only lock,design,bench` (with coverage and
mutants at every level but the final top), synthesis of every
level with its SLVT share, the bank through global placement with the
project's floorplan and scan check, equivalence of its netlists, `signoff run
--early` on every level, and a four-state reset check. `.ci/run` installs
what it uses and calls it. It ends with a line that counts the passed and
failed steps.

Other targets: `make` or `make layout-all` (every level and revision through routing, ECO and GDS), `make place-all` (every level and revision to placement),
`make place-base-ccsc_bank` (one level), `make model` and `make model-faults`
(protocol models; not run in CI).

The project needs the sign-off command `signoff`, which judges every level
(`signoff/*.toml`, with the locked limits in `signoff/*.limits.toml`), and
the tools named in `tools/README.rst`, which also says which tool runs each
step. `make model` needs Debian's `rumur` package; the pictures need
ImageMagick.

| Folder | Contents |
|---|---|
| `rtl/`, `rtl/final/` | RTL; `rtl/final/ccsc_bank_rtt.v` replaces `rtl/ccsc_bank_rtt.v` in the final revision |
| `tb/` | bench, reference model, engine and AXI memory models, macro simulation models |
| `designs/` | design descriptions per level and revision |
| `constraints/` | timing constraints by level and mode |
| `flow/` | layout flow: Tcl library, and setup, floorplan, pins, clock and ECO files per level |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `model/` | Murphi models of the bank's protocol |
| `scripts/` | the project's own checks of targets that sign-off does not measure |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs, run records, pictures |
| `tests/` | test inputs, faults that show each own check failing, the CI steps |
