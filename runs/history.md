# History to the clean build of 09e1d10

The status text and the table of targets that the README carried up to the
clean build of 09e1d10 (`signoff_clean_s9` and `signoff_clean_s10`), kept as
they stood then.

The top's GDS on M2 to M9 (`runs/top_eco_s6.rst`, drawn by
`scripts/gds_picture.py`): the eight partitions in two rows of four with the
channels between them, the 40 um strip of top logic along the south edge, and the
top's M7 wiring over the partitions. The supply straps on M7 to M9 run across the
whole die.

**Status: not signed off.** The RTL is frozen at 8ffc220 (the specification,
RTL freeze). The figures of this paragraph come from one `make signoff` of a
clean clone of 09e1d10 (`runs/signoff_clean_s9.rst`,
`runs/signoff_clean_s10.rst`). The partition's `signoff` run ends in SIGNOFF
OPEN: 26 checks pass, static IR drop (0.508%) among them; slack (setup
-8.5 ps at SS on 2 endpoints) and electrical (34 to 41 pins over the slew
limit on one net) are open in `signoff/pending`. The top's `signoff` run
ends in SIGNOFF FAIL: slack fails on setup at SS (-10.7 ps, 2 endpoints) and
routing on one M3 corner spacing; electrical (one pin over the slew limit,
one port without a buffer) and mutants (the proof outgrows the machine, a
`tool:` row) are open; the other checks, ir, clocks, lvs, equiv and bench
among them, pass. The flow has changed since that build
(`runs/port_eco_trial_s10.rst`, `runs/top_cts_trial_s10.rst`), and no clean
build has been made with the changes.

Earlier history: the first full top `signoff` run (`runs/top_signoff_s6.rst`)
ended in SIGNOFF FAIL with 23 checks passed on an older partition build.

Since then (commits 388277d to this one): the partition's macro grid has a
second set of M5 straps over the register files, chosen from IR trials on the
routed database (`runs/port_ir_s7.rst`); the top's ECO runs in three rounds
that buffer the bare ports, repair clock slew and slew, and keep setup and
partition-hold margins (`runs/top_eco_s7.rst`); the scan-shift constraints
time clean (hold +2.7 ps at SS, +0.7 ps at FF, every exception matching
paths, in a `--only` timing run on the `top_s6` database). The top's ECO now
also repairs slew on the extracted wires, which its `repair_design` timed
without wires. Flat timing showed that the partition views hid the slew at
their pins (696 ps at one pin, -23.4 ps of setup flat where the top alone read
+106.1 ps), so the views now limit every data pin to 80 ps and take their
setup constraints at that slew (`runs/signoff_clean_s8.rst`). Two attempts at
`make signoff` from a clean clone stopped in the partition's first ECO round:
once killed for memory beside a top ECO run (`runs/signoff_clean_s7.rst`),
once at 717 router violations left after a `DRT-1231` retry. Those were the
stopped route's markers, which the router keeps within a session, so the ECO
now routes the block again from its guides in a session of its own. None of this
has a full `signoff` verdict yet; the figures in the status above and in the
table are still those of `port_s6_record` and `top_s6`.

On a new machine with an empty `build/` (commits a2d3e2d to 09e1d10), a
third `make signoff` from a clean clone took the partition from synthesis to
its final views in 4 hours 53 minutes at 12 threads; its ECO rounds did not
converge (two of them laid out every net again after `DRT-1231`), and it
ended at setup -8.5 ps with 41 pins over the slew limit on one 96-load net
(`runs/signoff_clean_s9.rst`). The same run, resumed in the next working
session from its last finished stage (`runs/signoff_clean_s10.rst`), took
the top from global route through three ECO rounds, fill and GDS in 3 hours
at 8 threads, and ran the top's `signoff`: slack fails only setup at SS in
func (-10.7 ps at 2 of 26,615 endpoints, slot clock-gate enables), hold
passes at every corner, electrical is open on one pin over the slew limit
and one port without a buffer, routing fails one M3 corner spacing between a
clock leaf and a signal net, mutants stay open for memory, and ir, clocks,
lvs, equiv, bench, gatesim and coverage pass. The partition's sign-off on
the same views is SIGNOFF OPEN with 26 checks passed (slack and electrical
open as listed). Trials beside that run found the causes of the three
remaining partition misses and of the top tree's hold problem, and the flow
now carries their fixes, not yet through a clean build
(`runs/port_eco_trial_s10.rst`, `runs/top_cts_trial_s10.rst`): the
partition's ECO repairs slew on its extracted wires, moves a port register that lies more than 25 ps after the port
registers' mean onto an earlier leaf, and after `DRT-1231` routes again only
around the pin; two such rounds on the clean build's final database ended at
setup +4.2 ps, hold +24.4 / +9.6 ps, no slew miss and port registers within
-10.9 to +19.7 ps, by the flow's timer (not judged by `signoff`); the top's tree moves the registers of leaves more than
40 ps late (25 leaves at the east end of the strip, 110 to 213 ps late) onto
earlier leaves, and its root chain grows one stage at a time, which took
hold after the tree's repair from -130.6 ps to +9.3 ps at FF. A new check
(`make check-targets`, `port_clocks`) measures the port registers' spread
about their own mean at every corner and fails on the clean build's
partition (+33.9 ps at SS).

## Targets and results (as of 09e1d10)

Each row names its run and the commit of the RTL and flow it was made from.
The partition rows come from RTL 8ffc220, with the flow of ce0eeff to the
route and of d1ed3d4 for the ECO rounds.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, partition after global route (SS setup, FF hold) | 1.176 ns, setup and hold met | WNS +10.0 ps, TNS 0, hold +9.8 ps, overflow 0, 77,807 cells, 59.1% | `runs/port_route_s5.rst` |
| core clock, partition after detailed route and three ECO rounds, extracted | 1.176 ns, setup and hold met | flow: WNS +4.4 ps, TNS 0, hold +6.8 ps, no slew or capacitance miss; `signoff`: slack, electrical, corners and clocks pass (setup +4.4 ps, hold +6.8 ps) | `runs/port_eco_s6.rst`, `runs/port_signoff_s6.rst` (d1ed3d4) |
| core clock, partition after three ECO rounds, clean build, extracted | 1.176 ns, setup and hold met | flow: setup -8.5 ps (TNS -13.8 ps), hold +8.3 ps, 41 pins over the slew limit; `signoff`: slack open (setup -8.512 ps, 2 of 15,846 endpoints), electrical open, 26 checks pass | `runs/signoff_clean_s9.rst`, `runs/signoff_clean_s10.rst` (09e1d10) |
| partition port registers, spread about their mean insertion | within 30 ps | -10.5 to +23.7 ps at SS (mean 302.1 ps), -9.3 to +16.5 ps at FF, extracted; `signoff` port skew 21.1 ps at SS | `runs/port_eco_s6.rst`, `runs/port_signoff_s6.rst` |
| partition port registers, spread about their mean, clean build | within 30 ps at every corner | `make check-targets` step `port_clocks` fails: 165 registers, -11.3 to +33.9 ps at SS (insertion 299.4 ps), -9.7 to +30.1 at FF, -9.6 to +30.6 at TT, one register (`u_prefetch.owned[109]`) beyond 30 ps; `signoff` clocks passes with its own, wider allowance | `runs/signoff_clean_s10.rst` (09e1d10) |
| partition routing and DRC | no router violation, DRC clean | 0 router violations after each ECO round; `signoff` drc, routing, lvs pass | `runs/port_signoff_s6.rst` |
| partition static IR drop | at most 0.8% | 0.508% (3.56 mV), `signoff` ir passes; 0.804% in `port_s6_record` before the second set of macro-grid straps | `runs/signoff_clean_s9.rst` (634d398) |
| top static IR drop, fed at the bumps | at most 1.7% | VDD 1.184%, VSS 1.408%, at the root clock buffers beside the clock pin | `runs/top_signoff_s6.rst` |
| top static IR drop, clean build | at most 1.7% | VSS 1.285% (9.0 mV), VDD 1.078%, at the root clock buffers; `signoff` ir passes | `runs/signoff_clean_s10.rst` |
| IR drop of both levels together | at most 2.5% | VDD 0.51% + 1.08% = 1.59%, VSS 0.49% + 1.29% = 1.78% (`scripts/checks/ir_total.tcl` on both release reports, read by hand after the run's own step could not parse the new report format) | `runs/signoff_clean_s10.rst` (09e1d10) |
| core clock, top after clock tree and global route (partition global-route views) | 1.176 ns, setup and hold met | clock tree: setup +0.8 ps, hold +12.0 ps SS and +9.4 ps FF; global route: no overflow, setup -167.3 ps (TNS -2.72 ns, lane count to slot clock-gate enables), hold -12.8 ps SS and -5.4 ps FF | `runs/top_grt_s5.rst` |
| core clock, top after detailed route, extracted (partition global-route views) | 1.176 ns, setup and hold met | 0 router violations in 31 min at 8 threads; setup -69.7 ps (TNS -0.74 ns), hold -10.1 ps SS and -22.2 ps FF | `runs/top_grt_s5.rst` |
| core clock, top after ECO and second route, extracted (routed partition views) | 1.176 ns, setup and hold met | 0 router violations; setup -8.4 ps (TNS -18.7 ps, 8 endpoints), hold +2.7 ps SS and +0.2 ps FF; 54 pins over the 320 ps slew limit | `runs/top_eco_s6.rst` (baf8d34) |
| core clock, top after three ECO rounds, clean build, extracted | 1.176 ns, setup and hold met | flow after round 3: setup -10.7 ps (TNS -18.1 ps), hold +15.4 ps SS and +0.6 ps FF; final database -10.7 ps, hold -0.6 / -2.6 ps by the flow's own count; `signoff` slack: only setup func SS fails (-10.734 ps, 2 of 26,615 endpoints), hold passes at every corner; 59,963 cells | `runs/signoff_clean_s10.rst` (09e1d10) |
| flat timing across the hierarchy, final netlists and SPEF | setup and hold met in both modes at SS and FF | func SS setup -15.5 ps, func FF hold -7.6 ps, scan_shift SS hold -377 ps (reset path) | `make check-flat`, `runs/top_signoff_s6.rst` |
| flat timing, clean build | setup and hold met in both modes at SS and FF | func SS setup -10.7 ps (TNS -128.8 ps), hold +4.6 ps; func FF hold -7.2 ps (TNS -37.1 ps) at partition 4's grant data into the top's skid; scan_shift hold +2.8 ps SS, -7.2 ps FF | `make check-flat` in `runs/signoff_clean_s10.rst` |
| top port registers, spread about the mean of all registers (the specification holds them within 30 ps of their own mean; `port_clocks` measures both) | within 30 ps | final, extracted: clk 83 of 892 beyond 30 ps at SS (-23.2 to +51.2 ps), none at FF; ring_clk none (-5.5 to +29.5 ps) | `runs/top_eco_s6.rst` |
| top port registers, clean build, final | within 30 ps of their mean at every corner | `port_clocks` (892 clk and 81 ring_clk registers) fails: clk -44.5 to +21.0 ps at SS (4 beyond), -28.9 to +18.9 ps at FF, -33.7 to +19.8 ps at TT (4 beyond); ring_clk up to +72.8 ps at SS, +60.4 ps at FF (2 beyond at each corner). The flow's report about the mean of all 12,625 registers: clk -21.2 to +44.3 ps at SS | `runs/signoff_clean_s10.rst` (09e1d10) |
| grant rate, sustained workload | 1000 permille | 1000 | `signoff` bench (port_s6_record) |
| idle latency, enqueue to grant | at most 14 cycles | 13 | `signoff` bench (port_s6_record) |
| bench runs | every run passes, under 40 s together | 12 pass, 17.1 s of simulation (`--only bench`), 20.8 s in the full run port_s6 beside other runs | `signoff` bench (7153ecd) |
| coverage of lines and branches | 90% | top 98.76% and 97.29% (bea786c); partition passes in `signoff` coverage | `make coverage-sch`, `runs/port_signoff_s5.rst` |
| mutants caught | 26 of 30, 14 of 20 in control | partition 27 of 30 and 19 of 20; top 23 of 30 and 16 of 20 with no survivor tried for equivalence, since the proofs outgrow the machine (open) | `runs/port_signoff_s6.rst`, `runs/signoff_clean_s10.rst` |
| partition cells | about 24,000 (synthesis at most 72,000 logic cells) | 74,203 after synthesis at CACHE_DEPTH 16 (`signoff` size passes) | `runs/port_signoff_s5.rst` |
| top cells | about 14,000 to 19,000 (limit 28,000) | 41,828 after synthesis, 39,300 of them logic | `runs/top_place_standin.rst` (02c050f) |
| SLVT share | at most 25% | partition 12.4% after the ECO rounds, top 0% | `runs/port_eco_s6.rst` |
| partition starting utilization | 53% | core 159.84 x 126.63 um (die 162.00 x 128.79 um), 55.5% after placement, 59.2% after the ECO | `runs/port_route_s5.rst` |
| outline | about 2.2 to 1 | top die 698.112 x 319.410 um (2.19 to 1, 0.223 mm2), strip 40 um (specification, Floorplan) | `build/coho_sch` floorplan (c37fb81) |
| scan chains | at most 1,500 flops, one clock each | partition 8 chains of up to 957 flops, shifted through by `make check-scan-port`; top 11 core chains of up to 1,148 and one ring chain of 115 | `make check-scan-port` (07ad1eb), top clock tree (c37fb81) |
| channels between partitions | at most 12 um | 10.368 um across, 10.530 um between the rows | `build/coho_sch` floorplan (c37fb81) |
| withdrawn macro fakeram_256x128 | no reference | none in the kit copy, netlists, LEF sets, floorplans or the partition abstract | `scripts/check_withdrawn.sh` in CI and in the abstract stage |

The cell counts are far above the estimates. The estimate did not count the
512-bucket bitmaps and age counts (2,048 flops), the 131-bit cache entries and
the two 16-entry forwarding buffers, and the 128 distributor slots at the top.
CACHE_DEPTH is at 16, the end of its range nearest the estimate.

## Closed and open (as of 09e1d10)

Closed:
- Specification, interface, integration notes and the review table with a covering
  test or run for every finding (doc/). RTL freeze and the floorplan are in the
  specification.
- Murphi models of record ownership and of the partition pipeline (`make model`, run
  outside CI, about 5 minutes).
- Full-size RTL of both levels, and a self-checking testbench with a reference model.
  Every bench run passes, `test=collisions` included, and coverage is above 90% at
  both levels and in CI.
- The partition from a clean `build/` through synthesis, scan, placement, clock tree,
  global and detailed route, three ECO rounds, fill, GDS, final views and abstract
  per corner (`make port-final PORT_CORES=12`, about 5 hours). Its `signoff` run on
  the clean build passes 26 checks, static IR drop (0.508%) and mutants (27 of 30)
  among them (`runs/signoff_clean_s10.rst`).
- Scan: 76 chains at the top ports (12 of the top, 8 per partition), stitched by
  location, no chain on two clocks. On the final databases of this revision
  `make check-scan-port` and `make check-scan-sch` shift through every chain as
  traced (longest 957 and 1,148 flops).
- The top through clock tree, routing, three ECO rounds, fill, final views and GDS
  (`make top-final`, about 3 hours from global route at 8 threads); its `signoff`
  run on the clean build passes 23 checks, hold at every corner, IR drop against
  the bumps (1.285%), clocks, lvs and equiv among them (`runs/signoff_clean_s10.rst`).

Open (each that signoff judges stands in `signoff/pending`):
- Partition setup, slew and port-register spread on the clean build: setup
  -8.5 ps, 34 to 41 pins over the slew limit on one 96-load net, one port
  register at +33.9 ps (the own check `port_clocks` fails;
  `runs/signoff_clean_s10.rst`). The ECO now repairs all three; two rounds of
  it on that build's final database reached setup +4.2 ps, no slew miss and
  -10.9 to +19.7 ps (`runs/port_eco_trial_s10.rst`), not yet in a clean build
  nor judged by `signoff`. The solver's reading of a register file depends on
  where the straps fall over it (a strict superset of a grid read 11.40 mV
  against 5.2 mV), which is listed as a weakness of the ir check.
- Top setup: -10.7 ps at SS on 2 slot clock-gate enables in the clean build;
  one M3 corner-spacing marker (routing and drc) that the flow's router did
  not report; one pin over the slew limit and one port (`crd_valid[7]`)
  without a buffer; the record check, whose file still holds `top_s6`'s
  figures. The top's clock tree had 25 late leaves at the east end of the
  strip (110 to 213 ps), which left hold to many buffers in the ECO; the tree
  now moves their registers (hold +10.1 / +9.3 ps after the tree's repair in
  a trial, `runs/top_cts_trial_s10.rst`), but 384 late registers found no
  earlier leaf within 60 um, and a trunk of the strip's own is not written.
- Top port registers: in the clean build -21.2 to +44.3 ps about the mean of
  all registers at SS (`ring_clk` up to +74.6 ps). `signoff` clocks passes
  them with its own allowance (5% of the period); the specification's 30 ps
  about their own mean is held by `port_clocks`, which fails on that build:
  clk -44.5 to +21.0 ps at SS (4 registers beyond 30 ps, their mean 683.1 ps
  against 659.8 ps for all registers), none beyond at FF, 4 at TT; ring_clk
  up to +72.8 ps (2 registers at every corner).
- Any partition change rebuilds the top from synthesis (its views change), so
  the next clean `make signoff` takes about 5 hours for the partition and 5
  for the top and runs across working sessions.
- The top's mutant run needs more memory than the machine has: both proof
  steps fail while mapping the partitions' memories (23 of 30 and 16 of 20
  caught in the clean build, not a verdict). Of its 11 survivors, six cannot
  reach an output by our reading of the RTL (no proof ran) and five survive
  the bench (`runs/mutants_sch_s9.rst`).
- The `backlog_burst` bench run passes on the frozen RTL with no slack: its bursts
  take the partition's pending-write buffer to exactly 8 entries. A change of the
  buffer's timing can fail it without a fault.
- The ECO stages take each round's detailed route over the whole die: 25 to 56
  minutes per partition round however few nets changed, and the top's ECO
  routes every net again (about 30 minutes at 8 threads). The partition ECO's
  route after `DRT-1231` around the pin has not yet met a `DRT-1231`.
- The own check `port_clocks` fails on its made case (`make checks-cases`: one
  port register's leaf buffer derated eightfold, 12 registers beyond 30 ps at
  FF, up to +92.3 ps) and on a missing file; it fails on the clean build's
  partition as well, so on that build the case does not yet show a failure
  that the unchanged input would not give.
- `make signoff` ran end to end once, resumed across two working sessions
  from a clean clone of 09e1d10 (`runs/signoff_clean_s9.rst`,
  `runs/signoff_clean_s10.rst`), and failed: both sign-off runs (partition
  OPEN, top FAIL) and the checks `check-flat` (func FF hold -7.2 ps) and
  `check-targets` (its IR-total step could not read the new report format,
  fixed since: 1.59% and 1.78% against 2.5%). Scan shift and the four-state
  reset check passed.
