# Coho-SCH

Coho-SCH is the egress credit scheduler of one pipe of eight 400G ports. It takes
up to eight enqueue events a cycle from the buffer manager, hashes each flow into
one of 512 buckets of its port, keeps each port's buckets in finish-tag order in a
sorted candidate cache, and returns one grant stream per port, checked against the
credit that the egress MACs return. It is built for ASAP7 at 850 MHz as the top
level `coho_sch` with eight copies of the hardened partition `coho_port`, each with
six `fakeregfile_128x64` two-port macros (48 in all).

![Top coho_sch by unit](runs/coho_sch_units.png)

The top's placement by unit in the current RTL's build, after its hold
stage (`runs/layout_s17.rst`; `runs/coho_sch_route.png` shows its wiring). The eight partitions `u_port0` to `u_port7`
stand in two rows of four with 10.4 um channels between them. The 40 um strip
along the south edge holds the event distributor in its middle, the credit
accounting on either side and the grant collection's skid buffers under the
columns. The lane pins are on the south edge, the ring pins on the west and the
scan pins on the north. The partition by unit is in `runs/coho_port_units.png`;
both are drawn by `scripts/unit_picture.py`.

## Status

**Both levels are signed off on the current RTL.** Four
RTL defects were mended after the freeze (the design review, rows D1 to D4:
the rotating seed never parted colliding flows, a MAC returning credit in
every cycle kept `CREDIT_POOL` out, a ring reset could split the register
bus's flops, and a bucket's backlog wrapped at 2^24 bytes), followed by
timing changes in the partition (row T1: the hash split at its substitution
step around the pin register, and the backlog's carry into bit 14 deferred
to the pending write). Each defect's test fails on the earlier RTL and
passes now (`runs/defects_s14.rst`), and the bench passes at both levels.

The layout round of the current RTL (efcfae6; `runs/layout_s14.rst` to
`runs/layout_s17.rst`, one build folder):

- Partition: **SIGNOFF PASS coho_port** (29 passed, the record check
  included) at cbcce3d (`signoff run signoff/coho_port.toml -j 3`, 16:24 to
  17:29), as at 2b663a0, on the final views after four ECO rounds (setup
  +4.3 ps, hold +9.5 ps on extracted wires, 0 routing and deck violations).
  Its starting utilization is 54.9% against the 53% target (below).
- Top: **SIGNOFF PASS coho_sch** (28 passed) at b802d58
  (`signoff run signoff/coho_sch.toml -j 6 --record`, 15:57 to 17:28), on
  the final views after three ECO rounds and the fill, slew and hold
  stages. Setup +8.7 ps at SS, hold +4.6 ps at FF (+25.8 ps at SS), port
  registers within 22.7 ps of their mean, clock slew 51.3 ps, 0 router and
  deck violations, LVS, electrical, IR drop 1.193% and power 18.3 mW; the
  bench catches 26 of 30 mutants and 18 of 20 in control, with the new run
  `backlog_carry`. The run stopped the mutants check's proof steps, which do
  not fit this machine at six jobs (below), so no survivor was tried for
  equivalence (`runs/layout_s17.rst`).
- Flat timing, the targets that `signoff` does not measure and scan shift
  at the top pass on the same final views (below).

The earlier RTL (frozen at 8ffc220) was signed off as follows, in one clean
build (`runs/signoff_clean_s12.rst` and `runs/signoff_clean_s13.rst`):
partition **SIGNOFF PASS**, top **SIGNOFF OPEN** (27 passed; open: mutants)
at 624581c. Those figures describe that layout, not the current RTL.

## Targets and results

Rows name their run. "Current RTL" figures come from the layout round of
`runs/layout_s15.rst` to `runs/layout_s17.rst`; "earlier RTL" figures from the
clean build of `runs/signoff_clean_s12.rst` and `runs/signoff_clean_s13.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup and hold, extracted | 1.176 ns, met | current RTL: partition setup +4.3 ps, hold +9.5 ps; top setup +8.7 ps at SS, hold +4.6 ps at FF and +25.8 ps at SS, both modes (sign-off, after the hold stage; -17.4 ps at inputs before it). Earlier RTL: partition +7.3 / +4.9 ps, top setup +11.5 ps at SS, hold +2.6 ps at FF | `runs/layout_s15.rst`, `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst` |
| sign-off | SIGNOFF PASS at both levels | current RTL: partition SIGNOFF PASS, 29 passed, record included (cbcce3d, and 2b663a0); top SIGNOFF PASS, 28 passed (b802d58; OPEN at bb59a40, before `backlog_carry`). Earlier RTL: partition PASS (also `--release`); top OPEN, open: mutants | `runs/layout_s16.rst`, `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst` |
| slew | Liberty limit (320 ps), clock pins 60 ps | current RTL: electrical passed at both levels, top clock slew 51.3 ps. Earlier RTL: none over (top: 106 scan-enable pins before the slew stage, 0 after) | `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst` |
| routing and DRC | clean | current RTL: 0 router and 0 deck violations at both levels, LVS passed. Earlier RTL: the same | `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst` |
| port registers about their mean | within 30 ps at every corner | current RTL: partition -10.0 to +18.1 ps at SS, -9.0 to +11.9 ps at FF; top clk within 20.1 ps at SS, 20.9 ps at TT, 22.7 ps at FF (sign-off; +37.9 ps before the slew stage's moves), ring_clk within 7.5 ps. Earlier RTL: top clk -21.9 to +22.5 ps at SS | `runs/layout_s15.rst`, `runs/layout_s16.rst`, `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst` |
| static IR drop | partition at most 0.8%, top at most 1.7%, both at most 2.5% | current RTL: top VSS 1.193% (8.35 mV), VDD 0.857%; partition 0.51%; both VDD 1.36%, VSS 1.68%. Earlier RTL: partition 0.508%; top 1.313%; both VDD 1.38%, VSS 1.81% | `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst`, `make check-targets` |
| flat timing, both modes, SS and FF | met | current RTL: met; func setup +2.6 ps at SS, hold +23.9 ps (SS), +4.6 ps (FF); scan_shift hold +27.2 ps (SS), +4.6 ps (FF). Earlier RTL: scan_shift hold -11.8 ps (SS), -7.3 ps (FF) | `make check-flat` on the final views after the hold stage (`runs/layout_s17.rst`), `runs/signoff_clean_s13.rst` |
| grant rate, sustained workload | one grant per port per cycle (1000 permille) | 1000 over the saturated window, also on the current RTL; the run fails below it | `signoff` bench, `runs/bench_workload_s11.rst` (b53f694), `runs/defects_s14.rst` |
| enqueue to grant without contention | at most 14 cycles | 13, the worst over 158 uncontended events of the workload run (94 under traffic); 13 on the current RTL | `signoff` bench, `runs/bench_workload_s11.rst` (b53f694), `runs/defects_s14.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | current RTL: partition 27 of 30, 19 of 20 (a new draw; survivor 90 shown equivalent by a SAT proof outside the check, `runs/mutant90_s15.rst`), passed again in its sign-off run; top 26 of 30 and 18 of 20 with `backlog_carry` (whole run at b802d58, proof steps stopped), 25 of 30 before it. Earlier RTL: top 25 of 30, 18 of 20 | `runs/defects_s14.rst`, `runs/layout_s16.rst`, `runs/layout_s17.rst` |
| starting utilization, partition | 53% | 54.9% on the current RTL (efcfae6), a listed miss of the floorplan check; 52.8% on the frozen RTL | `runs/port_utilization_s15.rst` |
| outline | partition 162.000 x 128.790 um, top 698.112 x 319.410 um | as specified (die 20,864 um2 and 222,984 um2, aspect 2.19) | `runs/signoff_clean_s13.rst` |
| cells | 206,000 placed in all (estimate) | current RTL: top 56,266 cells (9,000 um2) in the flow's final report after the hold stage, 39,959 logic cells at sign-off; partition 82,690 in the flow's final report, 717,786 in all. Earlier RTL: 683,297 placed (partition 78,366, top 56,369); the specification, Sizes, derives the difference | `runs/layout_s15.rst`, `runs/layout_s17.rst`, `runs/signoff_clean_s13.rst` |
| withdrawn macro fakeram_256x128 | no reference | current RTL: none in the 47 hand-off files (`runs/layout_s17.rst`) and in 269 files of the build before the top's hold stage (`runs/layout_s16.rst`). Earlier RTL: none in 301 files: netlists of both levels, every stage's LEF set, the partition abstract, every database and the hand-off set | `make check-withdrawn`, `runs/handoff_trial.rst` |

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
  the fill's marker passes and the slew stage included (on the earlier RTL;
  the hold stage was added in the current RTL's round, on its database).
- Hand-off views with their manifest, on the current RTL's signed-off build
  (`make handoff RELEASE_TOP=build/signoff/final_coho_sch`: 47 files, pin
  order and withdrawn macro checked, `runs/layout_s17.rst`).
- Own checks on the current RTL's final views after the top's hold stage:
  flat timing in both modes at SS and FF (`make check-flat`), the targets
  that `signoff` does not measure, IR drop of both levels together
  included (`make check-targets`), and scan shift through the top's 76
  chains (`make check-scan-sch`), all passed (`runs/layout_s17.rst`).

Open (each miss that `signoff` judges stands in `signoff/pending`):
- Top input hold margin: `flow/sdc/coho_sch.sdc` moves the inputs' minimum
  delay later by `FLOW_INPUT_HOLD_MARGIN`, which eases hold instead of
  tightening it, so the top's stages from the clock tree to the slew stage
  repair input hold 25 ps short, and the hold stage makes up for it by
  passing -25 to that formula. The SDC's sign is not yet corrected, since
  that reruns the top from its clock tree (`runs/layout_s16.rst`).
- The partition's scan shift, four-state reset, reset-data, ring-reset
  split and withdrawn-macro checks were last run before the top's hold
  stage (`runs/layout_s16.rst`), which changes only the top; they passed.
- Partition starting utilization: 54.9% against the 53% target. The
  outline was fixed at RTL freeze and is at its die-area limit; the 32-bit
  backlog of row D4 grew the synthesized partition by 431 um2. The floorplan
  check reports it, and passes only while its findings are exactly the
  misses listed in `flow/coho_port/listed_misses.txt`
  (`runs/port_utilization_s15.rst`).
- Release 1.0 is not signed off.

Known weaknesses of the verification:
- The top's whole sign-off runs of this round ran at six jobs, where the
  mutants check starts two proof steps side by side (Yosys memory_map of the
  whole top, about 32 GB each) that this 47 GB machine does not hold. A
  watch outside the flow stopped those steps, and the check then counted
  without trying survivors for equivalence, as its note says. A proof can
  only replace a survivor, so such a count is never higher than the full
  check's. `make signoff` runs the top's sign-off at one job instead, where
  the steps fit, which takes many hours (`runs/layout_s17.rst`).
- The largest bucket backlog in any bench run is 218,139,645 bytes
  (`backlog_carry`, 0x0D008BFD), so backlog bits 28 to 31 are held, added and
  compared only in runs that leave them at zero. Reaching bit 31 needs over
  131,000 events of the largest packet at one port.
- Top survivors 5, 9, 10 and 11 have no test: a pending-write forward of an
  entry that drains in the same cycle (it forwards the data that the macro
  then holds), a slot entry's clock gate with its clock inverted (no change
  in a zero-delay simulation), a register-state compare read as equivalent,
  and a skid entry's clock-gate enable during reset (its data reaches the
  output only after a push has loaded it). None was proved equivalent
  (`runs/layout_s16.rst`, `runs/layout_s17.rst`).
- Partition survivors 11, 12 and 16 have no test: an extra read enable whose
  data is never taken, a macro write clock inverted (no change in a
  zero-delay simulation), and a prefetch carry term for a case that the bank
  choice never lets happen (`runs/defects_s14.rst`).
- The test that catches partition mutant 13 lowers a quantum below a queued
  packet, outside the interface's quantum rule.
- The forced-split reset bench proves nothing once the register bus reads a
  synchronous copy; the structural check (`make check-reset-data`) carries
  that guarantee.
- The top's bench runs take longer than the 40 s together that the bench
  asks for: 49 s in the whole run at bb59a40 and 65 s beside other runs at
  4a62d54 (34.4 s before `backlog_carry`, which adds about 17,500 cycles).
  The check notes it and passes.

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
