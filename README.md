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

**Status: not signed off.** The partition has been taken through clock tree and
global route on the frozen partition RTL, and its detailed route is running. The
top has a clock tree on placed partition views but does not route yet. No level
has a GDS or a full `signoff` run.

## Targets and results

Figures from the RTL of commit a146ea8 (partition and top) unless the row says
otherwise.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition at placement, SS, 5% OCV, 35 ps, scan flops in | 1.176 ns (WNS no worse than -59 ps at placement) | WNS -0.3 ps, TNS -0.3 ps | `runs/port_route_v8.rst` (a146ea8) |
| core clock, partition after clock tree and global route (SS setup, FF hold) | 1.176 ns, setup and hold met | WNS +0.2 ps, TNS 0, hold +10.0 ps, overflow 0 (40.5% usage) | `runs/port_route_v8.rst` (a146ea8, flow 6c7a7e8) |
| partition port registers, spread about their mean insertion | within 30 ps | -20.1 to +14.5 ps at SS (mean 334 ps), -15.3 to +14.4 ps at FF, at global route | `runs/port_route_v8.rst` |
| core clock, top after clock tree (estimate: partition views from placement) | 1.176 ns | setup -93.8 ps, hold -199.0 ps at SS; global route does not converge | `runs/top_cts_placedview.rst`, `runs/top_route_placedview.rst` |
| grant rate, sustained workload | 1000 permille | 1000 | bench `test=workload` (9006535) |
| idle latency, enqueue to grant | at most 14 cycles | 13 | bench `test=workload` (9006535) |
| bench runs | 11 runs, under 40 s together | 10 pass, `test=collisions` fails; 34 s | `signoff --only bench` (9006535) |
| coverage of lines and branches | 90% | 98.5% and 96.6% without `test=collisions` (the check needs every run to pass) | `signoff --only coverage` (9006535) |
| mutants caught | 26 of 30, 14 of 20 in control | partition 22 of 30 and 19 of 20; top not measured (over 20 GB) | `signoff --only mutants` on coho_port, without `test=collisions` (bd59a7e) |
| partition cells | about 24,000 (synthesis at most 72,000 logic cells) | 75,034 after synthesis at CACHE_DEPTH 16, 67,047 of them logic | `signoff --only size` (a146ea8) |
| top cells | about 14,000 to 19,000 (limit 28,000) | 41,828 after synthesis, 39,300 of them logic | `runs/top_place_standin.rst` (02c050f) |
| SLVT share | at most 25% | partition 10.5% at global route, top 0% | as above |
| partition starting utilization | 53% | 53.0% (59.5% at global route), core 159.84 x 126.63 um | `runs/port_route_v8.rst` |
| scan chains | at most 1,500 flops, one clock each | partition 8 chains of 947 to 954; top 11 core chains of up to 1,124 and one ring chain of 115 | `runs/port_route_v8.rst`, `runs/top_cts_placedview.rst` |
| channels between partitions | at most 12 um | 10.31 to 10.53 um on the earlier outline; 7.78 um if the top keeps its columns for the larger partition | `runs/top_place_abstract.rst` |
| withdrawn macro fakeram_256x128 | no reference | none in the kit copy, netlists, LEF sets or floorplans checked | `scripts/check_withdrawn.sh` in CI |
| static IR drop, extracted timing, DRC, LVS | see the specification | not run | |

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
  The partition RTL is frozen for layout at commit a146ea8.
- Kit set-up without the withdrawn macro, constraints by mode, and the partition's
  own stages from floorplan through clock tree, global and detailed route, fill,
  final views, abstract per corner and a scripted ECO stage.
- Scan: 76 chains at the top ports (12 of the top, 8 per partition), stitched by
  location, no chain on two clocks.

Open (each that signoff judges stands in `signoff/pending`):
- Bench run `test=collisions`: the two pieces of a returned packet can circulate
  (64 grants in a row with no packet on one bucket). The specification lists the
  case as open. Coverage can't be judged while the run fails.
- Partition mutants 22 of 30 against 26. The top's mutant run needs more memory
  than the machine has.
- Partition detailed route, GDS, final views and signoff on them. The detailed route of the
  database in `runs/port_route_v8.rst` had 5,814 violations left in its third pass when
  it was stopped. That database was stitched before the fix of bd59a7e, so its netlist
  still drives each `scan_out` twice; the next run from placement does not.
- Top: hold repair after the clock tree stops at its buffer cap (scan chains stitched
  before the tree cross branches up to 280 ps apart), and global route overflows
  over the partitions (`runs/top_route_placedview.rst`). The top floorplan still
  has to take the larger partition outline.
- IR drop with bump sources, flat timing on routed netlists, `make signoff` end to
  end, RTL freeze of the top and the outline.
- CI takes about 45 minutes on 4 cores, over the 20 minutes it aims at.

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

`make ci` runs the benches at both levels, top coverage, the four-state reset check,
the partition from synthesis through global placement with its gate on unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies, the
project's checks on their bad inputs from `tests/cases/`, and `signoff --early` on the
placed partition and on the top's netlist (synthesized against partition views
written from global placement). From a clean clone of 31194ac with an empty HOME it
passed all 8 steps in 40 minutes on 4 cores, over the 20 minutes it aims at.

`build/` is where every run writes. Stages rerun when their inputs' content changes
(`scripts/content_dates.sh`), not their dates.
