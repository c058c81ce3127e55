# Coho-SCH

Coho-SCH is the egress credit scheduler of one pipe of eight 400G ports. It takes
up to eight enqueue events a cycle from the buffer manager, hashes each flow into
one of 512 buckets of its port, keeps each port's buckets in finish-tag order in a
sorted candidate cache, and returns one grant stream per port, checked against the
credit that the egress MACs return. It is built for ASAP7 at 850 MHz as the top
level `coho_sch` with eight copies of the hardened partition `coho_port`, each with
six `fakeregfile_128x64` two-port macros (48 in all).

![Placed partition coho_port](runs/coho_port_place.png)

The picture shows the placed partition: the six macros along the north edge (four
flow-state banks in the middle, the backlog macros at the ends), standard cells in
blue. It was drawn by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py`
from the placement database of the run `runs/port_place_62e2938.rst`.

**Status: not signed off.** The partition has been routed without violations
and streamed to GDS once, on the RTL of commit a146ea8, as a trial of the stages.
The RTL has changed twice since (a held record that closes the remainder
livelock, and a fix of the tag window), and the same flow on the current RTL
stands at global route. The top has a clock tree on partition views from global
route and does not finish global routing yet. No level has a clean `signoff` run.

## Targets and results

Each row names its run and the commit of the RTL and flow it was made from.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition at placement, SS, 5% OCV, 35 ps, scan flops in | 1.176 ns (WNS no worse than -59 ps at placement) | WNS +1.3 ps | `port_grt_s4` (RTL 8ffc220, flow 35387ff) |
| core clock, partition after clock tree and global route (SS setup, FF hold) | 1.176 ns, setup and hold met | clock tree WNS 0.0 ps, hold +9.6 ps; global route WNS +0.1 ps, TNS 0, hold +10.0 ps, overflow 0 (42.8% usage), 77,742 cells, 59.1% | `port_grt_s4` (RTL 8ffc220, flow 35387ff) |
| partition port registers on the current RTL | within 30 ps | -16.0 to +25.1 ps at SS (mean 330.8 ps), -12.0 to +24.4 ps at FF, at global route | `port_grt_s4` |
| partition after detailed route, extracted, SS setup / FF hold | 1.176 ns, setup and hold met | WNS -16.6 ps, TNS -394.6 ps, hold +5.3 ps; 0 router violations; 46 slew and 1 capacitance misses; ECO stage not finished | `runs/port_route_s3.rst` (RTL a146ea8, flow 35387ff) |
| partition port registers, spread about their mean insertion | within 30 ps | -10.0 to +25.5 ps at SS (mean 273.3 ps), -8.4 to +16.0 ps at FF, extracted | `runs/port_route_s3.rst` |
| core clock, top after clock tree (partition views from global route) | 1.176 ns | setup -16.2 ps, hold -96.0 ps at SS and -82.0 ps at FF after repair; global route stopped at iteration 27 of 50 | `runs/top_route_grtview.rst` (f6db796) |
| top port registers, spread about their mean | within 30 ps | 174 of 890 beyond 30 ps at SS (-72.8 to +94.2 ps) after the clock tree | `runs/top_route_grtview.rst` |
| grant rate, sustained workload | 1000 permille | 1000 | bench `test=workload` (bea786c) |
| idle latency, enqueue to grant | at most 14 cycles | 13 | bench `test=workload` (bea786c) |
| bench runs | 11 runs, under 40 s together | 11 pass; 25.9 s of simulation in one run, 39.5 s on a loaded machine | `make bench-port bench-sch` (bea786c) |
| coverage of lines and branches | 90% | top 98.76% and 97.29%; partition 98.6% and 96.8% (eb10c38) | `make coverage-sch` (bea786c), `make coverage-port` (eb10c38) |
| mutants caught | 26 of 30, 14 of 20 in control | partition 25 of 30 and 19 of 20; top not measurable (over 35 GB) | `make mutants-port` (eb10c38) |
| partition cells | about 24,000 (synthesis at most 72,000 logic cells) | 73,727 after synthesis at CACHE_DEPTH 16, 65,938 of them logic (RTL 21e9d89) | `signoff --only size` |
| top cells | about 14,000 to 19,000 (limit 28,000) | 41,828 after synthesis, 39,300 of them logic | `runs/top_place_standin.rst` (02c050f) |
| SLVT share | at most 25% | partition 12.4% at global route (`port_grt_s4`), 10.5% after routing (`port_route_s3`), top 0% | as above |
| partition starting utilization | 53% | 53.0%, core 159.84 x 126.63 um (die 162.00 x 128.79 um); 59.3% at global route | `runs/port_route_s3.rst` |
| outline | about 2.2 to 1 | top die 698.112 x 309.150 um (2.26 to 1, 0.216 mm2) on the partition outline above | `runs/top_route_grtview.rst` |
| scan chains | at most 1,500 flops, one clock each | partition 8 chains of 952 to 957 (RTL 8ffc220); top 11 core chains of up to 1,124 and one ring chain of 115 | `build/coho_port_s4` global placement, `runs/top_cts_placedview.rst` |
| channels between partitions | at most 12 um | 10.37 um across, 10.53 um between the rows | `runs/top_route_grtview.rst` |
| withdrawn macro fakeram_256x128 | no reference | none in the kit copy, netlists, LEF sets, floorplans or the partition abstract | `scripts/check_withdrawn.sh` in CI and in the abstract stage |
| static IR drop, DRC, LVS | see the specification | not yet judged on a routed database | |

The cell counts are far above the estimates. The estimate did not count the
512-bucket bitmaps and age counts (2,048 flops), the 131-bit cache entries and
the two 16-entry forwarding buffers, and the 128 distributor slots at the top.
CACHE_DEPTH is at 16, the end of its range nearest the estimate.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the review table with a covering
  test or run for every finding (doc/).
- Murphi models of record ownership and of the partition pipeline (`make model`, run
  outside CI, about 5 minutes).
- Full-size RTL of both levels, and a self-checking testbench with a reference model.
  Every bench run passes, `test=collisions` included, and coverage is above 90% at
  both levels.
- Kit set-up without the withdrawn macro, constraints by mode, and the partition's
  own stages from floorplan through detailed route, fill, GDS, final views and
  abstract per corner, each of which has now run once.
- Scan: 76 chains at the top ports (12 of the top, 8 per partition), stitched by
  location, no chain on two clocks.

Open (each that signoff judges stands in `signoff/pending`):
- Partition mutants 25 of 30 against 26. The top's mutant run needs more memory
  than the machine has (retried with signoff 1.6d).
- Partition layout on the current RTL (8ffc220): detailed route (about 3 hours at
  8 threads), ECO, final views and `signoff`. The routed trial on a146ea8 misses
  setup by 16.6 ps after extraction, and slew at the port registers' inputs.
- Top: horizontal overflow in the strip under column 1 after the clock tree, hold
  repair that stops early (RSZ-0064), port registers up to 94 ps from their mean,
  then routing, GDS and `signoff`.
- IR drop with bump sources, flat timing on routed netlists, `make signoff` end to
  end. The RTL is not declared frozen, since the layout runs have not yet been
  through sign-off on the current RTL.
- The bench's 40 s budget holds unloaded (25.9 s) but not on a loaded machine
  (39.5 s).
- CI takes about an hour on 4 cores with the partition mutants, over the
  20 minutes it aims at.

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
| `make port-final` | the partition through clock tree, routing, fill, final views, abstract per corner and ECO (`PORT_CORES=8` for a full run) |
| `make port-signoff` | `signoff run` on the partition's final views |
| `make check-scan`, `check-xprop`, `check-flat`, `check-targets`, `checks-cases` | the project's own checks (scan shift through every chain, four-state reset, flat timing, targets that `signoff` does not measure) and each one failing on its bad input |
| `make signoff` | both levels to GDS, `signoff run` on both and the own checks (not yet run end to end) |
| `make model` | both Murphi models and their counterexample switches |

`make ci` runs the benches at both levels, top coverage, the partition mutants, the four-state reset check,
the partition from synthesis through global placement with its gate on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the
project's checks on their bad inputs from `tests/cases/`, and `signoff --early` on the
placed partition and on the top's netlist (synthesized against partition views
written from global placement). From a clean clone of 31194ac with an empty HOME it
passed all 8 steps in 40 minutes on 4 cores, over the 20 minutes it aims at.

`build/` is where every run writes. Stages rerun when their inputs' content changes
(`scripts/content_dates.sh`), not their dates.
