# Coho-SCH

Coho-SCH is the egress credit scheduler of one pipe of eight 400G ports. It takes
up to eight enqueue events a cycle from the buffer manager, hashes each flow into
one of 512 buckets of its port, keeps each port's buckets in finish-tag order in a
sorted candidate cache, and returns one grant stream per port, checked against the
credit that the egress MACs return. It is built for ASAP7 at 850 MHz as the top
level `coho_sch` with eight copies of the hardened partition `coho_port`, each with
six `fakeregfile_128x64` two-port macros (48 in all).

![Top coho_sch by unit](runs/coho_sch_units.png)

The top's placement by unit in the last clean build (09e1d10,
`runs/signoff_clean_s10.rst`). The eight partitions `u_port0` to `u_port7`
stand in two rows of four with 10.4 um channels between them. The 40 um strip
along the south edge holds the event distributor in its middle, the credit
accounting on either side and the grant collection's skid buffers under the
columns. The lane pins are on the south edge, the ring pins on the west and the
scan pins on the north. The partition by unit is in `runs/coho_port_units.png`;
both are drawn by `scripts/unit_picture.py`.

## Status

**The partition `coho_port` is signed off; the top `coho_sch` is not.** The
RTL is frozen at 8ffc220 (the specification, RTL freeze).

A clean build of the closure flow (clone of 0bed935, flow changes of 419d7b7
to 66d8d03 pulled in before the stages that read them,
`runs/signoff_clean_s12.rst`) took the partition from synthesis to its final
views with one repairing ECO round, and its `signoff` run gave **SIGNOFF
PASS coho_port** (29 checks passed, 5 not applicable): setup +7.3 ps at SS,
hold +4.9 ps at FF, clock slew 46.7 ps, port skew 14.2 ps, IR drop 0.508%.
The top of that build was placed beside the partition's route on views from
the partition's global route and routed with no violation, and its third
ECO round had met timing on its own extraction (setup +11.5 ps at SS, hold
+8.8 / +2.6 ps at SS / FF) when this was written. Its fill stage then stopped in the router
(`DRT-1231`, a pin without an access point, while it routed again the nets
of 83 markers that its check over the die had found), so its final views,
`signoff` and the own checks have not run. The last top
`signoff` verdict is still SIGNOFF FAIL, from the clean build of 09e1d10
(`runs/signoff_clean_s10.rst`), and the table below holds that build's top
figures unless a row names a later run.

## Targets and results

Partition rows: clean build of this session (`runs/signoff_clean_s12.rst`). Top rows: clean build of 09e1d10 unless the row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| partition setup and hold, extracted | 1.176 ns, met | setup +7.3 ps at SS, hold +4.9 ps at FF (`signoff`) | `runs/signoff_clean_s12.rst` |
| partition slew | Liberty limit (320 ps), clock pins 60 ps | none over either; clock slew 46.7 ps (`signoff` electrical and clocks pass) | `runs/signoff_clean_s12.rst` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, 5 not applicable | `runs/signoff_clean_s12.rst` |
| partition port registers about their mean | within 30 ps | `port_clocks`: -10.8 to +16.9 ps at SS, -8.9 to +10.6 ps at FF, -8.4 to +12.5 ps at TT | `runs/signoff_clean_s12.rst` |
| partition static IR drop | at most 0.8% | 0.508% | `runs/signoff_clean_s12.rst` |
| top setup and hold, extracted | 1.176 ns, met | setup -10.7 ps at SS (2 of 26,615 endpoints), hold passes at every corner | `runs/signoff_clean_s10.rst` |
| top routing and DRC | clean | one M3 corner spacing (M3.S.6) | `runs/signoff_clean_s10.rst` |
| top slew and port buffers | Liberty limit, every port buffered | one pin at 359 ps, `crd_valid[7]` without a buffer | `runs/signoff_clean_s10.rst` |
| top port registers about their mean | within 30 ps at every corner | clk -44.5 to +21.0 ps at SS (4 beyond), ring_clk up to +72.8 ps (2 beyond at every corner) | `runs/signoff_clean_s10.rst` |
| top static IR drop, fed at the bumps | at most 1.7% | VSS 1.285%, VDD 1.078% | `runs/signoff_clean_s10.rst` |
| IR drop of both levels | at most 2.5% | VDD 1.59%, VSS 1.78% | `runs/signoff_clean_s10.rst` |
| flat timing, both modes, SS and FF | met | func SS setup -10.7 ps, func FF hold -7.2 ps, scan_shift FF hold -7.2 ps | `make check-flat` in `runs/signoff_clean_s10.rst` |
| grant rate, sustained workload | one grant per port per cycle (1000 permille) | 1000 over the saturated window; the run fails below it | `signoff` bench, `runs/bench_workload_s11.rst` (b53f694) |
| enqueue to grant without contention | at most 14 cycles | 13, the worst over 158 uncontended events of the workload run (94 under traffic) | `signoff` bench, `runs/bench_workload_s11.rst` (b53f694) |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30; top 23 of 30 and 16 of 20 in the release run without the proof step, which outgrows the machine; with this session's bench, 24 of 30 and 18 of 20 counted by hand on that run's mutant netlist | `runs/signoff_clean_s10.rst`, `runs/mutants_sch_s11.rst` |
| outline | partition 162.000 x 128.790 um, top 698.112 x 319.410 um | as specified (die 20,864 um2 and 222,983 um2, aspect 2.19) | floorplans |
| cells | 206,000 placed in all (estimate) | 683,587 placed (partition 77,953, top 59,963); the specification, Sizes, derives the difference | `runs/signoff_clean_s10.rst` |
| withdrawn macro fakeram_256x128 | no reference | none in 301 files: netlists of both levels, every stage's LEF set, the partition abstract, every database and the hand-off set | `make check-withdrawn`, `runs/handoff_trial.rst` |

The history of earlier builds and the longer table are in `runs/history.md`,
and every run is listed in `runs/index.rst`.

## Closed and open

Closed:
- Specification, interface, integration notes and the review table (doc/).
- Full-size RTL of both levels and a self-checking testbench with a reference
  model; every bench run passes and coverage is above 90% at both levels.
- Both levels from a clean `build/` to GDS, ECO rounds included, with both
  `signoff` runs, scan shift through every chain, the four-state reset check,
  flat timing and the targets that `signoff` does not measure
  (`make signoff`, about 10 hours with the levels one after the other; the
  top now runs through placement beside the partition's detailed route, on
  views from the partition's global route).
- The partition `coho_port`: SIGNOFF PASS from a clean build
  (`runs/signoff_clean_s12.rst`).
- Hand-off views (`make handoff`) and the check that no view references the
  withdrawn macro (`make check-withdrawn`).

Open (each miss that `signoff` judges stands in `signoff/pending`):
- The top's fill stage needs the partition ECO's second route session for
  `DRT-1231` (`runs/signoff_clean_s12.rst`); the clean build's top stopped
  there after its ECO rounds met timing.
- The top on the closure flow: setup at the slot clock-gate enables, the M3
  corner spacing, the slew pin and the unbuffered port, the port registers of
  both clocks, flat FF hold and the record file. Each has a cause and a fix in
  the flow from trials (`runs/top_trunk_trial_s11.rst`,
  `runs/top_route_drc_s11.rst`, `runs/flat_view_error_s11.rst`), and none has
  a `signoff` verdict yet. On global routes of a trial, 5 clk port registers
  at SS still lay beyond 30 ps of their mean, and a rebalance of the tap groups
  made it worse and was reverted; the top's first two ECO rounds now draw the
  clk port registers to their mean on the extracted wires, not yet run on a
  routed top.
- The top's mutants: the check has not run to its end with its proof step.
  One proof step fits the machine when it runs alone (31,953 MB peak,
  `runs/mutants_sch_s12.rst`), so `make signoff` now runs the top's `signoff`
  last at one job. Of the bench's survivors 14 still passes every run; 4, 5,
  10 and 11 are argued unobservable by reading, which is not a proof.
- Release 1.0 waits for a clean `make signoff` of the closure flow. The
  hand-off views have so far been built only from the clean build of 09e1d10
  (`runs/handoff_trial.rst`), which is not signed off.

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
| `make check-scan`, `check-xprop`, `check-flat`, `check-targets`, `check-withdrawn`, `checks-cases` | the project's own checks (scan shift through every chain, four-state reset, flat timing, targets that `signoff` does not measure, the withdrawn macro) and each one failing on its bad input |
| `make signoff` | both levels to GDS, `signoff run` on both and the own checks |
| `make handoff` | the hand-off views of both levels with a manifest, in `build/handoff/` |
| `make model` | both Murphi models and their counterexample switches |

`make ci` runs the benches at both levels, top coverage, the partition mutants,
the four-state reset check, the partition from synthesis through global
placement with its gate on unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, the project's checks on their bad
inputs from `tests/cases/`, and `signoff --early` on the placed partition and
on the top's netlist.

`build/` is where every run writes. Stages rerun when their inputs' content
changes (`scripts/content_dates.sh`), not their dates, and each top stage
reruns only for the part of the partition's views that it reads
(`runs/top_turnaround_s11.rst`).
