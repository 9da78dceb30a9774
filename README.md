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

**Status: not signed off.** Every level and revision has been synthesized,
placed, routed and streamed to GDS. The bank (base) fails its whole sign-off
run only on mutants and on the missing record row, and the scheduler only on
a structure item that is now listed; the top has passed sign-off by groups
except routing markers at the partition pins. The tables below say what is
measured and where.

## Targets and measured results

Each figure names the run that made it (run record in `runs/`, commit in
parentheses). "Open" means that nothing has measured the target yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 1.111 ns at SS 0.63 V 100 C, 35 ps setup, 8 ps hold uncertainty | sign-off setup/hold slack: bank +0.014/+0.002 ns (final +0.017/+0.004), scheduler +0.028/+0.004, top +0.107/+0.009; flat across the hierarchy +0.052 setup, +0.003 hold (run 004's top) | 003 (9b7acca), 005 (309cf11), flat timing (ee17997) |
| Fabric clock `aclk` | 1.666 ns, asynchronous | constrained; included in the top's placed timing above | 002 (1bd74a2) |
| Modes | functional and 100 MHz scan shift | both modes read by `signoff --early` on the top: pass | e698b1c |
| Port budgets | events 0.4 ns, returns 0.5, dispatch 0.5, rate 0.6, AXI 0.75 | written in the constraints; `signoff --early` sdc check on the top: pass | e698b1c |
| Throughput | at least 990 events and 990 dispatches per 1,000 cycles | 1000 and 1000 (base and final) | bench `workload` (368144e) |
| Hit latency | at most 11 cycles | 9 (base), 10 (final) | bench `workload` (368144e) |
| SLVT share | at most 32% of cells | 4 to 5% at every level | 002 (1bd74a2) |
| Utilisation | bank 51% (final 55%), scheduler 46% | bank 51.3% (final 54.8%), scheduler 46.3% | 002 (1bd74a2) |
| Top outline | rectangle about 1.4:1, channels at most 12 um | 343.872 x 245.700 um, 1.40:1; every channel within 12 um | 002 (1bd74a2) |
| Pin edges | events and returns west, dispatch and rate east, AXI4 south | as required (`scripts/check_floorplan.py`) | 002 (1bd74a2) |
| Keep-out | 25 x 25 um north-east, no cells, no signal routing below M5 | no cells, no signal wire on any layer after routing | 002 (1bd74a2), 004 (9b7acca) |
| Layers | partitions to M6, top to M7 | as required in the settings and in the routed wires | 003, 004 (9b7acca) |
| Static IR drop | 3% per rail (1% top, 2% partition) | bank 1.62%, scheduler 1.12%, top 0.34% of its own cells; the sum at the partitions is open, because the top's analysis so far left out the partitions' power | 003, 004 (9b7acca) |
| Cells (estimates) | bank 20,000, scheduler 20,000, top 12,000 own; about 118,000 placed | synthesized: bank 19,335 (final 20,605), scheduler 15,370, top 18,054; placed in all: about 127,000 | 002 (1bd74a2) |
| Sign-off | SIGNOFF PASS at every level, both revisions | bank base: FAIL on mutants and record only; bank final: FAIL on a stale pending row (its mutants pass) and record only; scheduler: FAIL on one structure item, since listed; top base: timing groups pass, routing keeps 15 markers at partition pins, whole run not finished; final top not built on the hand-off | 003 (9b7acca), 005 (309cf11) |

The top is 50% above its own cell estimate at synthesis (18,054 cells, run 002); `runs/001-top-size.rst` gives the
cause and what was done. The scheduler stays below its estimate at the
largest pending-table depth that keeps two payload macros (64 entries).

## What is closed and what is open

Closed: the specification and the review table (`doc/`), the protocol models
of the bank (`make model`), the RTL of every level and revision, the bench
with its reference model (twelve runs, passing at every level and revision),
synthesis, floorplans, placement, clock trees, routing and GDS of every level,
equivalence of the synthesized and placed netlists to the RTL, coverage of
the partitions (bank 100% of lines and branches, scheduler 100% and 97%),
the scheduler's mutants (30 of 30, 18 of 20), flat timing across the
hierarchy.

Open: mutants of the bank and the top (23 of 30 each, 26 needed); a whole
sign-off run of the top and of the final revision; the routing markers at
the partition pins (the partitions' abstracts need room around the pins);
the summed static drop with the partitions' power in the top's analysis;
RTL freeze. Each open sign-off item stands in `signoff/pending` with its
figure and reason.

## Using the repository

`make ci` is the test command: the bench on the RTL at every level and
revision through `signoff run --only lock,design,bench`, synthesis of every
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
