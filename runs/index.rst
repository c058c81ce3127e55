Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``port_place_v1``
     - partition
     - global placement
     - -707.7
     - -4,073
     - not timed
     - routability target missed (1.166)
     - not run
     - 11,656 cells, 1,685 macros
   * - ``port_place_v4``
     - partition
     - detailed placement
     - +0.7
     - 0
     - not timed
     - not measured
     - not run
     - 9,247 cells and taps, 1,685 macros, 19,407 core
   * - ``port_place_62e2938``
     - partition
     - detailed placement
     - +1.2
     - 0
     - not timed
     - not measured
     - not run
     - 9,352 cells and taps, 1,685 macros, 19,586 core
   * - ``top_place_standin``
     - top (stand-in partition)
     - detailed placement
     - +3.9
     - 0
     - not timed
     - not measured
     - not run
     - 6,400 cells
   * - ``top_place_abstract``
     - top (partition abstract)
     - detailed placement
     - -0.9
     - -0.0009
     - not timed
     - none at global route (probe)
     - not run
     - 45,057 cells, die 209,760
   * - ``bench_f159cc0``
     - both
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``port_cts_v7``
     - partition (RTL v7, uncommitted revision)
     - clock tree
     - +0.2
     - 0
     - +9.9 (FF)
     - not routed
     - not run
     - 9,927 cells and taps, 59.3%
   * - ``port_route_v7``
     - partition (RTL v7)
     - global route; detailed route killed (out of memory)
     - -52.5
     - -0.082
     - +9.4 (FF)
     - 0
     - not reached
     - 9,953 cells and taps, 59.4%
   * - ``port_route_v8``
     - partition (RTL a146ea8)
     - global route; detailed route running
     - +0.2
     - 0
     - +10.0 (FF)
     - 0
     - 34,230 after the first pass
     - 10,366 cells and taps, 59.5% of 20,241 core
   * - ``port_signoff_v8``
     - partition (RTL a146ea8)
     - early sign-off on the global route
     - 
     - 
     - 
     - 
     - 
     - PARTIAL, no failure
   * - ``top_cts_placedview``
     - top (placed partition views)
     - clock tree
     - -93.8
     - -1.10
     - -199.0 (SS)
     - not routed
     - not run
     - 60,078 cells, 9,267
   * - ``top_route_placedview``
     - top (placed partition views)
     - global route stopped (no convergence)
     - -255.9 (probe, before repair)
     - -34.3
     - -333.4 (SS)
     - 60,714 (probe)
     - not reached
     - 60,078 cells
   * - ``top_signoff_placedview``
     - top (placed partition views)
     - signoff checks on the clock tree database
     - 
     - 
     - 
     - 
     - 
     - see the record
   * - ``port_route_s3``
     - partition (RTL a146ea8)
     - detailed route, fill, GDS, final views; ECO running
     - -16.6 (extracted)
     - -0.39
     - +5.3 (FF)
     - 0
     - 0 router violations
     - 78,550 cells, 10,322 cells and taps, 1,685 macros, 20,241 core
   * - ``port_grt_s4``
     - partition (RTL 8ffc220)
     - global route (detailed route started)
     - +0.1
     - 0
     - +10.0 (FF)
     - 0 (42.8%)
     - not routed
     - 77,742 cells, 10,278 cells and taps, 1,685 macros, 20,241 core
   * - ``top_cts_grtview``
     - top (partition global-route views)
     - clock tree
     - -16.2
     - -0.016
     - -96.0 (SS), -82.0 (FF)
     - not routed
     - not run
     - 55,427 cells, 8,998
   * - ``top_route_grtview``
     - top (partition global-route views)
     - global route stopped at iteration 27 of 50
     - 
     - 
     - 
     - 142 (10-iteration probe on placement), 12,260 (probe on the clock tree)
     - not reached
     - 
   * - ``port_route_s5``
     - partition (RTL 8ffc220, flow ce0eeff)
     - detailed route, ECO, fill, GDS, final views, abstract
     - 0.0 (extracted, after the ECO)
     - 0
     - +6.9 (FF)
     - 0 (42.8%)
     - 0 router violations
     - 77,979 cells, 10,297 cells and taps, 1,685 macros, 20,241 core
   * - ``top_grt_s5``
     - top (partition global-route views, strip 40 um)
     - global route
     - -167.3
     - -2.72
     - -12.8 (SS), -5.4 (FF)
     - 0
     - not routed
     - 56,942 cells, 9,095 um2, die 222,984
   * - ``port_eco_s6``
     - partition (RTL 8ffc220, flow d1ed3d4)
     - three ECO rounds on the routed database, final views, abstract, sign-off OPEN (ir)
     - +4.4 (extracted)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router violations, 0 DRC
     - 78,020 cells, 10,300 cells and taps, 1,685 macros, 20,241 core
   * - ``top_eco_s6``
     - top (routed partition views of ``port_eco_s6``)
     - ECO, second detailed route, fill, final views, GDS, first full sign-off run
     - -8.4 (extracted)
     - -0.019
     - +2.7 (SS), +0.2 (FF)
     - 0
     - 0 router violations
     - 57,501 cells, 9,137 um2, die 222,984
   * - ``top_eco_s7``
     - top (routed partition views of ``port_eco_s6``, flow 990be86)
     - three ECO rounds, fill, final views, GDS, timing-only sign-off run
     - +6.2 (extracted)
     - 0
     - +9.3 (SS), +3.7 (FF)
     - 0
     - 0 router violations
     - 58,037 cells
   * - ``signoff_clean_s7``
     - partition (clean clone, 7f2ae08)
     - detailed route, fill, first final views; ECO round 1 killed for memory
     - -7.5 (extracted, before the ECO)
     - -0.021
     - +5.0 (FF)
     - 0
     - 0 router violations at detailed route
     - 77,757 cells, 59.1% after global route
   * - ``signoff_clean_s8``
     - partition (clean clone, 39ff4a0)
     - ECO round 1 route after a ``DRT-1231`` retry
     - -7.5 (before the round)
     - -0.021
     - +5.0 (FF)
     - 0
     - 717 router violations left
     - not measured
   * - ``signoff_clean_s9``
     - partition (clean clone on a new machine, 634d398)
     - synthesis to final views and abstract, three ECO rounds
     - -8.5 (extracted, after round 3)
     - -0.014
     - +8.3 (FF)
     - 0
     - 0 router violations after each round
     - 77,953 cells, 59.2%
   * - ``top_trial_s9``
     - top (pre-ECO views of ``signoff_clean_s9``, flow ec8330f)
     - placement, clock tree, global and detailed route
     - +0.1 (global route)
     - 0
     - +11.0 (SS), +10.0 (FF)
     - 0
     - 0 router violations
     - 57,409 cells, 9,144 um2
   * - ``port_rc_correlation_s11``
     - partition (analysis of ``signoff_clean_s9``'s databases)
     - global route against extraction, no stage built
     - +6.6 (global route) against -7.5 (extracted)
     - not run
     - not run
     - 0
     - not run
     - not measured
   * - ``top_turnaround_s11``
     - top (dry runs on a copy of the clean build)
     - make dependency graph only, no stage ran
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - ``handoff_trial``
     - both levels (``make handoff`` on the clean build of 09e1d10)
     - hand-off views, 47 files and a manifest
     - as the release runs
     - as the release runs
     - as the release runs
     - 0
     - as the release runs
     - not measured
   * - ``flat_view_error_s11``
     - both levels (analysis of the clean build of 09e1d10)
     - partition views against flat timing, per pin class
     - not run
     - not run
     - view 27.1 ps optimistic at FF (``collect_data[5]``)
     - not run
     - not run
     - not measured
   * - ``top_route_drc_s11``
     - top (copies of the clean build's databases, windows)
     - placement to global route, DRC windows
     - +0.1 (global route)
     - not measured
     - -34.4 (SS), -53.0 (FF) before the ECO
     - 0
     - 1 M3.S.6 in the window before, 0 after
     - 59,481 cells
   * - ``top_trunk_trial_s11``
     - top (clean build's placement and partition views)
     - clock tree and global route with the strip trunk
     - -14.5 (after the tree's repair)
     - not measured
     - +23.5 (SS), +10.3 (FF) after the tree's repair
     - not run
     - not run
     - 53,446 cells, 8,844 um2 after the tree
   * - ``bench_workload_s11``
     - both levels
     - RTL bench (``--only lock,design,bench``)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1000 permille, worst uncontended latency 13 cycles over 158 events
   * - ``mutants_sch_s11``
     - top
     - mutants applied by hand to a copy of the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3 and 100 caught; 14, 92 and 105 survive
   * - ``signoff_clean_s11``
     - partition (clean clone, 09029f6)
     - synthesis to final views, one repairing ECO round, partition ``signoff`` (FAIL: clocks on 8 pins at TT)
     - +7.2 (extracted, after the ECO)
     - 0
     - +6.8 (FF)
     - 0
     - 0 router violations
     - 78,365 cells, 59.5%
   * - ``mutants_sch_s12``
     - top
     - ``signoff --only mutants`` at ``-j 4`` and ``-j 1``, stopped in the proof step for memory
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - spread step alone: 1,836 s, 31,953 MB peak
   * - ``top_port_centering_s12``
     - top (trial, views from the partition's global route)
     - clock tree and global route; port-register centering on the global routes
     - +0.2 (global route, SS)
     - 0
     - +10.9 (SS), +2.1 (FF)
     - none reported
     - not run
     - 54,227 cells, 8,820 um2
   * - ``signoff_clean_s12``
     - partition and top (clean clone, 0bed935 with 419d7b7 to 66d8d03)
     - partition to ``signoff`` (PASS); top through three ECO rounds, fill stopped on ``DRT-1231``
     - partition +7.3 (signoff, SS); top +11.5 (ECO round 3, extracted)
     - 0
     - partition +4.9 (FF); top +8.8 / +2.6 (ECO round 3)
     - none reported
     - partition 0
     - partition 78,366 cells, 59.5%; top 53,982 cells at global route
   * - ``mutants_sch_s13``
     - top
     - bench runs on ``signoff``'s mutant netlist, mutants 14 and 105 by select
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - mutant 14 caught by ``backlog_burst``; 105 survives
   * - ``signoff_clean_s13``
     - partition and top (clean clone of 0bed935, flow up to 624581c)
     - top fill in two sessions, slew stage, final views, ``signoff`` OPEN (mutants only), partition ``--release`` PASS, own checks
     - top +11.5 (signoff, SS); partition +7.3
     - 0
     - top +2.6 (FF), +11.2 (SS); partition +4.9 (FF)
     - 0 router violations
     - 0 in 448 windows (top), 0 (partition)
     - top 56,347 cells, 8,996.5 um2; partition 78,366 cells
   * - ``handoff_s13``
     - partition and top
     - ``make handoff`` on the clean build of ``signoff_clean_s13``: HANDOFF PASS, 47 files
     - as ``signoff_clean_s13``
     - 0
     - as ``signoff_clean_s13``
     - not run
     - not run
     - not run
   * - ``defects_s14``
     - partition (trials of the mended RTL) and both benches
     - defect tests before and after their mends; partition trials stopped at detailed route (6f71f10) and after the clock tree (11697ab)
     - -23.1 after the tree, +0.5 at global route (6f71f10); -29.3 after the tree (11697ab)
     - -0.197 (6f71f10, tree); -0.128 (11697ab, tree)
     - +9.8 (6f71f10, tree)
     - not read
     - not run
     - 82,473 and 82,041 cells after the tree
   * - ``layout_s14``
     - partition and top (efcfae6, empty ``build/``)
     - partition through detailed route, top through placement (round under way)
     - partition +0.3 after the tree, +24.3 at global route; top +10.9 at placement
     - 0
     - partition +9.1 at global route
     - partition 0 at global route
     - not run
     - partition 82,446 cells, 61.8%
   * - ``port_utilization_s15``
     - partition (synthesis of 8ffc220 and efcfae6, outside the build)
     - the floorplan check's starting utilization after the RTL mends; area by unit; area script and buffer removal measured
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11,108.0 um2 of cells and macros, 54.88% of the core (8ffc220: 10,676.6 um2, 52.75%)
   * - ``mutant90_s15``
     - partition and both benches
     - partition mutants (27 of 30, 19 of 20); survivor 90 proved equivalent by hand; ``lock,design,bench`` at both levels
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - mutants 970 s; bench 681 s (top), 668 s (partition)
   * - ``layout_s15``
     - partition (efcfae6 RTL, build of ``layout_s14``)
     - four ECO rounds on the routed partition, final views; sign-off and the top's flow started
     - partition +4.3 after the ECO rounds (-2.3 before)
     - 0
     - partition +9.5 (FF) after the ECO rounds
     - not read
     - 0 after each round's route
     - partition 82,690 cells, 61.9%
   * - ``layout_s16``
     - both (efcfae6 RTL, build of ``layout_s14``)
     - partition sign-off PASS; top routed, three ECO rounds, fill, slew and hold stages, sign-off before the hold stage's present form
     - top +11.9 at SS (sign-off)
     - 0
     - top -17.4 (FF) at inputs (sign-off), before the hold stage's present form
     - not read
     - 0 router, 0 deck (top)
     - top 54,500 placed cells, 8,871.6 um2
   * - ``layout_s17``
     - top (efcfae6 RTL, build of ``layout_s14``)
     - hold stage routed, final views; sign-off PASS at both levels
     - top +8.7 at SS (sign-off)
     - 0
     - top +4.6 (FF), +25.8 (SS) (sign-off)
     - not read
     - 0 router, 0 deck (top)
     - top 9,000.4 um2 of cells
