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

**Status: not signed off.** The design has been taken through placement at both
levels. Clock trees, routing, GDS and the full `signoff` run are not done yet.

## Targets and results

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition at placement, SS, 5% OCV, 35 ps, scan flops in | 1.176 ns (WNS no worse than -59 ps at placement) | WNS +1.2 ps, TNS 0 | `runs/port_place_62e2938.rst` (62e2938) |
| core clock, top at placement | 1.176 ns | WNS -0.9 ps, TNS -0.9 ps on the partition abstract (estimate: abstract from a placed partition with ideal clocks) | `runs/top_place_abstract.rst` (top RTL 02c050f, flow 6081cef) |
| grant rate, sustained workload | 1000 permille | 991 | bench `test=workload` (f159cc0) |
| idle latency, enqueue to grant | at most 14 cycles | 13 | bench `test=workload` (f159cc0) |
| enqueue acceptance, 64-byte line rate, random ports | at least 700 permille per lane | 850 | bench `test=line_rate` (f159cc0) |
| partition cells | about 24,000 (limit 48,000, synthesis at most 1.5 times) | 72,159 after synthesis at CACHE_DEPTH 16, 64,269 placed logic cells | `runs/port_place_62e2938.rst` (62e2938) |
| top cells | about 14,000 to 19,000 (limit 28,000) | 41,828 after synthesis, 39,300 of them logic | `runs/top_place_standin.rst` |
| SLVT share | at most 25% | partition 10.6%, top 0% | as above |
| partition starting utilization | 53% | 53.0% (56.4% after placement) | as above |
| channels between partitions | at most 12 um | 10.31 to 10.53 um, die 688.2 x 304.8 um (2.26:1) | `runs/top_place_abstract.rst` |
| withdrawn macro fakeram_256x128 | no reference | none in the kit copy, netlists, LEF sets or floorplans checked | `scripts/check_withdrawn.sh` in CI |
| static IR drop, timing with extracted parasitics, DRC, LVS | see the specification | not run | |

The bench figures come from `signoff run signoff/coho_sch.toml --only bench` on
commit f159cc0: 14 of its 15 items pass, and the run `test=collisions` fails (see
Open items). The cell counts are far above the estimates. The estimate did not
count the 512-bucket bitmaps and age counts (2,048 flops), the 131-bit cache entries
and the two 16-entry forwarding buffers, and the 128 distributor slots at the top.
CACHE_DEPTH is at 16, the end of its range nearest the estimate.

## What is closed and what is open

Closed:
- Specification, interface, integration notes and the review table with a covering
  test or run for every finding (doc/).
- Murphi models of record ownership and of the partition pipeline (`make model`, run
  outside CI, about 5 minutes).
- Full-size RTL of both levels, and a self-checking testbench with a reference model.
- Kit set-up without the withdrawn macro, constraints by mode, own floorplan, power
  grid, scan swap and placement stages for both levels, and the partition abstract.

Open (each that signoff judges stands in `signoff/pending`):
- Bench run `test=collisions`: a head fed at line rate gets 342 grants in 800 cycles,
  and a next grant sized before its return event arrives can be smaller than the
  head packet, which stops that bucket (review cases S4 and S1).
- Sustained grant rate 991 permille against 1000.
- The bench runs take 75 s together against the 40 s that gate simulation and
  mutants need; mutants and coverage are not in CI yet.
- Scan capacity at the top: 12,360 core scan flops against 10,500 that seven core
  chains of 1,500 allow; the top needs at least ten chains or fewer flops.
- Clock trees, routing, GDS, IR drop and the full `signoff` run.
- The outline is not fixed: the partition came out at 157 x 124 um of core (19,600 um2)
  instead of about 120 x 95 um, so the die grows to 688 x 305 um against the planned 530 x 240 um.

## Use

Tools on the machine: `signoff` (the project's sign-off command, required),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog and `rumur` (Debian package) for the models.

| command | what it does |
|---|---|
| `make ci` | the test command: the CI checks below, ending with a line `ci: N passed, N failed` |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make port-place`, `make top-place` | each level through placement (`build/coho_port/`, `build/coho_sch/`) |
| `make port-abstract` | partition LEF and Liberty per corner, each corner in its own session |
| `make model` | both Murphi models and their counterexample switches |

`make ci` runs the benches at both levels, the partition from synthesis through global
placement with its gate on unconstrained endpoints, unmatched constraints, illegal
macros and unconnected supplies, the project's checks on their bad inputs from
`tests/cases/`, and `signoff --early` on the placed partition and on the top's
netlist. It takes about an hour on 4 cores, over the 20 minutes it aims at, because
partition synthesis and placement alone take about 35 minutes.

`build/` is where every run writes. Stages rerun when their inputs' content changes
(`scripts/content_dates.sh`), not their dates.
