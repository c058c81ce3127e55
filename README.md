# Coho-SCH

Coho-SCH is the egress credit scheduler of one pipe of eight 400G ports. It takes
up to eight enqueue events a cycle from the buffer manager, hashes each flow into
one of 512 buckets of its port, keeps each port's buckets in finish-tag order in a
sorted candidate cache, and returns one grant stream per port, checked against the
credit that the egress MACs return. It is built for ASAP7 at 850 MHz as the top
level `coho_sch` with eight copies of the hardened partition `coho_port`, each with
six `fakeregfile_128x64` two-port macros (48 in all).

![Top coho_sch by unit](runs/coho_sch_units.png)

The top's placement by unit in the clean build of
`runs/signoff_clean_s13.rst` (its final database after the slew stage). The eight partitions `u_port0` to `u_port7`
stand in two rows of four with 10.4 um channels between them. The 40 um strip
along the south edge holds the event distributor in its middle, the credit
accounting on either side and the grant collection's skid buffers under the
columns. The lane pins are on the south edge, the ring pins on the west and the
scan pins on the north. The partition by unit is in `runs/coho_port_units.png`;
both are drawn by `scripts/unit_picture.py`.

## Status

**The partition is signed off on the current RTL; the top is not yet.** Four
RTL defects were mended after the freeze (the design review, rows D1 to D4:
the rotating seed never parted colliding flows, a MAC returning credit in
every cycle kept `CREDIT_POOL` out, a ring reset could split the register
bus's flops, and a bucket's backlog wrapped at 2^24 bytes), followed by
timing changes in the partition (row T1: the hash split at its substitution
step around the pin register, and the backlog's carry into bit 14 deferred
to the pending write). Each defect's test fails on the earlier RTL and
passes now (`runs/defects_s14.rst`), and the bench passes at both levels.

The layout round of the current RTL (efcfae6, `runs/layout_s14.rst` and
`runs/layout_s15.rst`, one build folder):

- Partition: **SIGNOFF PASS coho_port** at c681a7d, on the final views after four ECO rounds
  (setup +4.3 ps, hold +9.5 ps on extracted wires, 0 routing and deck
  violations), with its figures recorded in `runs/signoff.csv`. Its starting
  utilization is 54.9% against the 53% target (below).
- Top: rebuilt from synthesis on the partition's final views, through its
  clock tree (setup +3.2 ps, hold +11.2 ps at SS) and global route (no
  overflow, setup 0.0 ps, hold +10.3 ps); its detailed route and ECO rounds
  were running at the last commit. No top `signoff` run has been made on the
  current RTL.

The earlier RTL (frozen at 8ffc220) was signed off as follows, in one clean
build (a clone of 0bed935 with the flow commits up to 624581c,
`runs/signoff_clean_s12.rst` and `runs/signoff_clean_s13.rst`). These
figures describe that layout, not the current RTL:

- Partition: **SIGNOFF PASS coho_port** (29 passed, 5 not applicable), also
  with `--release` at 1ad9fb8.
- Top: **SIGNOFF OPEN coho_sch** (27 passed; open: mutants) on the final
  views after the slew stage, at 624581c. The mutants check read 25 of 30
  without its proof steps, which cannot run within a whole top run on this
  machine (a tool limit, below).
- Own checks on that build: scan shift and four-state reset passed at both
  levels, `port_clocks` passed at every corner, and flat timing missed hold
  on top input ports in scan_shift by 11.8 ps (see below).

## Targets and results

Clean build of `runs/signoff_clean_s12.rst` and `runs/signoff_clean_s13.rst`
(the earlier RTL; partition `signoff` PASS, top `signoff` OPEN at 624581c
after the slew stage), unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| setup and hold, extracted | 1.176 ns, met | current RTL: partition setup +4.3 ps, hold +9.5 ps; top not routed yet. Earlier RTL: partition +7.3 / +4.9 ps, top setup +11.5 ps at SS, hold +2.6 ps at FF | `runs/layout_s15.rst`, `runs/signoff_clean_s12.rst`, `runs/signoff_clean_s13.rst` |
| sign-off | SIGNOFF PASS at both levels | current RTL: partition SIGNOFF PASS (with --record; the run before it failed only the record), top not run. Earlier RTL: partition PASS (also `--release`); top OPEN, open: mutants | `runs/layout_s15.rst`, `runs/signoff_clean_s13.rst` |
| slew | Liberty limit (320 ps), clock pins 60 ps | none over at either level (top: 106 scan-enable pins before the slew stage, 0 after); clock slew 46.7 / 47.4 ps | `runs/signoff_clean_s13.rst` |
| routing and DRC | clean | 0 router violations and 0 deck violations at both levels | `runs/signoff_clean_s13.rst` |
| port registers about their mean | within 30 ps at every corner | current RTL: partition -10.0 to +18.1 ps at SS, -9.0 to +11.9 ps at FF. Earlier RTL: partition -10.8 to +16.9 ps at SS; top clk -21.9 to +22.5 ps at SS (within 30 ps at FF and TT), ring_clk -8.7 to +1.8 ps | `port_clocks`, `runs/signoff_clean_s13.rst` |
| static IR drop | partition at most 0.8%, top at most 1.7%, both at most 2.5% | partition 0.508%; top 1.313% (9.19 mV); both VDD 1.38%, VSS 1.81% | `runs/signoff_clean_s13.rst`, `make check-targets` |
| flat timing, both modes, SS and FF | met | setup met; func hold +14.7 ps (SS), +2.6 ps (FF); scan_shift hold -11.8 ps (SS), -7.3 ps (FF) | `make check-flat` after the slew stage, `runs/signoff_clean_s13.rst` |
| grant rate, sustained workload | one grant per port per cycle (1000 permille) | 1000 over the saturated window, also on the current RTL; the run fails below it | `signoff` bench, `runs/bench_workload_s11.rst` (b53f694), `runs/defects_s14.rst` |
| enqueue to grant without contention | at most 14 cycles | 13, the worst over 158 uncontended events of the workload run (94 under traffic); 13 on the current RTL | `signoff` bench, `runs/bench_workload_s11.rst` (b53f694), `runs/defects_s14.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | current RTL: partition 27 of 30, 19 of 20 (a new draw; survivor 90 shown equivalent by a SAT proof outside the check, `runs/mutant90_s15.rst`); top not run. Earlier RTL: top 25 of 30, 18 of 20, with no survivor tried for equivalence | `runs/defects_s14.rst`, `runs/mutants_sch_s13.rst` |
| starting utilization, partition | 53% | 54.9% on the current RTL (efcfae6), a listed miss of the floorplan check; 52.8% on the frozen RTL | `runs/port_utilization_s15.rst` |
| outline | partition 162.000 x 128.790 um, top 698.112 x 319.410 um | as specified (die 20,864 um2 and 222,984 um2, aspect 2.19) | `runs/signoff_clean_s13.rst` |
| cells | 206,000 placed in all (estimate) | 683,297 placed (partition 78,366, top 56,369); the specification, Sizes, derives the difference | `runs/signoff_clean_s13.rst` |
| withdrawn macro fakeram_256x128 | no reference | none in 301 files: netlists of both levels, every stage's LEF set, the partition abstract, every database and the hand-off set | `make check-withdrawn`, `runs/handoff_trial.rst` |

The history of earlier builds and the longer table are in `runs/history.md`,
and every run is listed in `runs/index.rst`.

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (doc/).
- Full-size RTL of both levels and a self-checking testbench with a reference
  model; every bench run passes at both levels on the current RTL
  (`runs/defects_s14.rst`).
- The four defects of review rows D1 to D4, each with a test that failed
  before the mend, and the structural check of reset copies read as data
  (`make check-reset-data`).
- Both levels from a clean `build/` to GDS with `make signoff`, ECO rounds,
  the fill's marker passes and the slew stage included (on the earlier RTL).
- Hand-off views (`make handoff`) and the check that no view references the
  withdrawn macro (`make check-withdrawn`), on the earlier RTL's build.

Open (each miss that `signoff` judges stands in `signoff/pending`):
- The top's layout round on the current RTL: its detailed route, ECO rounds
  and `signoff`, then the own checks on both levels (flat timing, targets,
  scan, hand-off). Only the partition's figures above describe the current
  RTL's layout.
- Top mutants (a tool limit, marked `tool:` in `signoff/pending`): on the
  earlier RTL, 25 of 30. The check's two proof steps need about 32 GB each
  and do not fit within a whole top run on this 47 GB machine, and at one
  job the run's deck alone would take about 12 hours. The same check run
  alone (`signoff run signoff/coho_sch.toml --only mutants -j 1`) stands in;
  it has not yet run to its end.
- Flat timing: on the earlier build, `check-flat` missed hold in scan_shift
  by 11.8 ps at SS and 7.3 ps at FF on the top's credit inputs, because the
  port delays' reference register moves by 15 ps or more between sessions
  against 5 ps of hold margin at the inputs. The flow's stages from the clock
  tree on now repair input hold 25 ps beyond the budget
  (`FLOW_INPUT_HOLD_MARGIN`, `flow/sdc/coho_sch.sdc`); the new build will
  show whether that closes it.
- Partition starting utilization: 54.9% against the 53% target. The
  outline was fixed at RTL freeze and is at its die-area limit; the 32-bit
  backlog of row D4 grew the synthesized partition by 431 um2. The floorplan
  check reports it, and passes only while its findings are exactly the
  misses listed in `flow/coho_port/listed_misses.txt`
  (`runs/port_utilization_s15.rst`).
- Release 1.0 is not signed off.

Known weaknesses of the verification:
- No bench run takes a bucket's backlog above 2^25 bytes (`deep_backlog`
  reaches 18,021,300), so backlog bits 25 to 31 are held, added and compared
  only in runs that leave them at zero. Such a run needs over 32,000 events
  of the largest packet at one port (`runs/mutant90_s15.rst`).
- Partition survivors 11, 12 and 16 have no test: an extra read enable whose
  data is never taken, a macro write clock inverted (no change in a
  zero-delay simulation), and a prefetch carry term for a case that the bank
  choice never lets happen (`runs/defects_s14.rst`).
- The test that catches partition mutant 13 lowers a quantum below a queued
  packet, outside the interface's quantum rule.
- The forced-split reset bench proves nothing once the register bus reads a
  synchronous copy; the structural check (`make check-reset-data`) carries
  that guarantee.
- The top's twelve bench runs took 41.3 s together on a loaded machine,
  above the 40 s that the bench asks for (the check still passed).

## Use

Tools on the machine: `signoff` (the project's sign-off command, required),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog and `rumur` (Debian package) for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: the CI checks below, ending with a line `ci: N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make coverage-sch`, `make mutants-port` | coverage of the top bench, mutants of the partition |
| `make port-place`, `make top-place` | each level through placement (`build/coho_port/`, `build/coho_sch/`) |
| `make port-final`, `make top-final` | each level to its final views and GDS, ECO rounds included |
| `make port-signoff`, `make top-signoff` | `signoff run` on a level's final views |
| `make check-scan`, `check-xprop`, `check-reset-data`, `check-reset-split`, `check-flat`, `check-targets`, `check-withdrawn`, `checks-cases` | the project's own checks (scan shift through every chain, four-state reset, reset copies that assert asynchronously and are read as data, a ring reset split at the register bus, flat timing, targets that `signoff` does not measure, the withdrawn macro) and each one failing on its bad input |
| `make signoff` | both levels to GDS, `signoff run` on both and the own checks |
| `make handoff` | the hand-off views of both levels with a manifest, in `build/handoff/` |
| `make model` | both Murphi models and their counterexample switches |

`make ci` runs the benches at both levels, top coverage, the partition mutants,
the four-state reset check, the reset data check, the partition from synthesis through global
placement with its gate on unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, the project's checks on their bad
inputs from `tests/cases/`, and `signoff --early` on the placed partition and
on the top's netlist.

`build/` is where every run writes. Stages rerun when their inputs' content
changes (`scripts/content_dates.sh`), not their dates, and each top stage
reruns only for the part of the partition's views that it reads
(`runs/top_turnaround_s11.rst`).
