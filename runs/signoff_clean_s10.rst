make signoff from a clean checkout, third attempt resumed
=========================================================

The clean clone of ``runs/signoff_clean_s9.rst`` (flow of 634d398 to
ec8330f for the stages that ran, brought to 09e1d10, whose later changes
are records only) kept its build folder, which lives under ``/var/cache``,
into the next working session. ``make signoff PORT_CORES=12 TOP_CORES=8
SIGNOFF_CORES=6`` was started again at 05:16 and, since stages rerun only
when their inputs' content changes, went on from the top's global route,
where the previous session had ended. The partition's stages all stood
(``Nothing to be done for 'port-final'``); its sign-off ran again beside
the top's flow.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage (end)
     - setup SS (WNS, TNS)
     - hold SS / FF
     - notes
   * - clock tree (previous session)
     - +1.3 ps, 0
     - -83.9 / -130.6 ps
     - hold repair stopped after 440 buffers (``RSZ-0064``); the cause is
       in ``runs/top_cts_trial_s10.rst``
   * - global route (05:59, 41 minutes)
     - -155.0 ps, -3,615.8 ps
     - -56.6 / -100.3 ps
     - no overflow, 58,579 cells
   * - detailed route (06:31, 32 minutes)
     - 
     - 
     - 0 violations, 12.97 GB peak
   * - ECO round 1 (07:08), extracted
     - -38.5 ps, -184.6 ps
     - +6.4 / -19.7 ps
     - before it: -122.3 ps, hold -85.3 / -119.7 ps; 3 stages at the
       partitions' root, 34 ports buffered, 66 slew buffers, 1,472 new or
       resized cells, every net routed again from the guides
   * - ECO round 2 (07:44), extracted
     - -34.8 ps, -38.4 ps
     - +4.9 / +4.6 ps
     - 2 more stages at the partitions' root, 135 cells
   * - ECO round 3 (08:17), extracted
     - -10.7 ps, -18.1 ps
     - +15.4 / +0.6 ps
     - resizing and hold buffers only, 23 cells
   * - final (08:21)
     - -10.7 ps, -18.1 ps
     - -0.6 / -2.6 ps
     - the flow's own final report with fill; 59,963 cells, 9,370 um2,
       no SLVT

From global route to the final views took 3 hours 3 minutes at 8 threads.
The ECO's partition-root chain moved less than its 22 ps a stage: three
stages in round 1 took the difference between the partitions' flops and the
top's registers only from -58.8 to -50.3 ps, and two more in round 2 to
-2.6 ps.

Port registers of the final database, by the flow's report about the mean
of all 12,625 registers of ``clk``: -21.2 to +44.3 ps at SS, -21.4 to
+26.5 ps at FF; ``ring_clk``'s up to +74.6 ps at SS (2 beyond 30 ps).

Sign-off runs
-------------

``release_coho_port`` (31 minutes, beside the top's global route): SIGNOFF
OPEN, 26 checks passed; open: slack (setup -8.512 ps at SS in func, 2 of
15,846 endpoints) and electrical (34 pins over the slew limit at SS, 37 at
TT, 41 at FF, worst 379 ps, all loads of ``net7603``), both in
``signoff/pending``. IR drop 0.508% (3.56 mV), port skew 31.6 ps, clock
latency 301.7 ps, hold +8.3 ps at FF, mutants 90% and 95% in control.

``release_coho_sch`` (from 08:21, beside nothing else of the build):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - slack
     - FAIL, 32 of 33: setup in func at SS -10.734 ps, from
       ``u_event_dist.gen_lane[7].u_lane.skid_read_index`` to a slot
       clock-gate enable of ``u_event_dist.gen_port[6]``, 2 of 26,615
       endpoints; every hold item passes
   * - electrical
     - OPEN, 10 of 13: ``place12185/A`` at 359 ps against 320 ps (func and
       scan_shift at SS), and port ``crd_valid[7]`` meets logic without a
       buffer
   * - mutants
     - OPEN (``tool:`` row): 23 of 30 caught, 16 of 20 in control; both
       proof steps stopped for memory (``std::bad_alloc``, then killed), so
       no survivor was tried for equivalence; the 11 survivors are those of
       ``runs/mutants_sch_s9.rst``
   * - routing
     - FAIL, 5 of 6: one M3 corner-spacing marker between
       ``clknet_leaf_211_clk_regs`` and ``net15360`` at (311.463, 1.683) um,
       which the flow's route had not reported
   * - drc
     - FAIL, 3 of 4: the same spot, M3.S.6 (corner to corner 20 nm) at
       (311.46, 1.68) um; the deck ran on 448 of the die's 2,240 windows
   * - record
     - FAIL, 15 of 18: ``runs/signoff.csv`` holds ``top_s6``'s figures
       (cell area 9,369.6 against 9,136.9 um2, hold +0.6 ps against
       -377 ps, 23 exceptions against 22)
   * - lock, size, design, equiv, structure, rtl, crossings, bench,
       placement, coverage, grid, gatesim, macros, lvs, power, parasitics,
       corners, ir, clocks, constrained, exceptions, sdc, goals
     - PASS (IR drop 1.285%, 9.0 mV; clock latency 659.8 ps; port skew
       74.6 ps, on ``ring_clk``, within the check's 5% of its period;
       17.9 mW)

``SIGNOFF FAIL coho_sch (not signed off): 23 passed; failed: routing, drc,
slack, record; open: mutants, electrical``, in 90 minutes (08:21 to 09:51,
drc the last).

Port registers by the own check
-------------------------------

``scripts/checks/port_clocks.tcl`` (commit of this record; not part of the
clean clone's ``make check-targets``, so run by hand on the release runs'
netlists and parasitics, one level and corner a session)::

   FAIL port_clocks coho_port ss clk: 165 port registers, insertion 299.4 ps, spread -11.3 to +33.9 ps (worst u_prefetch.owned[109]$_SDFF_PN0_), 1 beyond 30 ps; mean of all 7651 registers 301.7 ps
   FAIL port_clocks coho_port ff clk: 165 port registers, insertion 175.1 ps, spread -9.7 to +30.1 ps, 1 beyond 30 ps
   FAIL port_clocks coho_port tt clk: 165 port registers, insertion 219.8 ps, spread -9.6 to +30.6 ps, 1 beyond 30 ps
   FAIL port_clocks coho_sch ss clk: 892 port registers, insertion 683.1 ps, spread -44.5 to +21.0 ps, 4 beyond 30 ps; mean of all 12625 registers 659.8 ps
   PASS port_clocks coho_sch ff clk: 892 port registers, insertion 405.6 ps, spread -28.9 to +18.9 ps, 0 beyond 30 ps
   FAIL port_clocks coho_sch tt clk: 892 port registers, insertion 507.4 ps, spread -33.7 to +19.8 ps, 4 beyond 30 ps
   FAIL port_clocks coho_sch ss ring_clk: 81 port registers, insertion 212.4 ps, spread -12.7 to +72.8 ps (worst u_ring_endpoint.ring_out_data[3]$_DFF_P_), 2 beyond 30 ps
   FAIL port_clocks coho_sch ff ring_clk: 81 port registers, spread -9.3 to +60.4 ps, 2 beyond 30 ps
   FAIL port_clocks coho_sch tt ring_clk: 81 port registers, spread -10.6 to +65.6 ps, 2 beyond 30 ps

The first version of the check counted the register-file macros and the
partitions as registers and the reset synchronizers as port registers
(partitions' pins 307 ps before the top's port registers); both are left
out since.

Own checks
----------

``make signoff`` ran the checks after the top's sign-off (09:51 to 10:47) and
ended at 10:47 with ``make signoff: failed: signoff-coho_port
signoff-coho_sch checks``:

- ``check-scan-port``, ``check-scan-sch``: pass (76 chains at the top,
  longest 1,148 flops, shifted as traced).
- ``check-xprop``: pass (76 control signals known in each of 400 cycles after
  reset).
- ``check-flat`` (both release netlists and SPEF, every partition copy):
  fail::

     FLAT func ss setup WNS -10.7 TNS -128.8 hold WNS 4.6 TNS 0.0 ps
     FLAT func ff setup WNS 318.9 TNS 0.0 hold WNS -7.2 TNS -37.1 ps
     FLAT scan_shift ss setup WNS 886.5 TNS 0.0 hold WNS 2.8 TNS 0.0 ps
     FLAT scan_shift ff setup WNS 1013.8 TNS 0.0 hold WNS -7.2 TNS -37.1 ps

  The FF hold misses end at ``u_grant_collect.gen_port[4].u_skid.collect_data``
  (partition 4's grant data), which the top's own sign-off meets by +0.6 ps
  on the partition's Liberty view.
- ``check-targets``: every step passes (SLVT 12.4% and 0%, 11.3% over the
  whole design; chains; floorplans, channels 10.37 to 10.53 um, pin order;
  no withdrawn macro) but ``ir_total``, which stopped on the new report
  format (``ir_drop_pct is 'value 0.508... recorded false scale null'``).
  Read since (``scripts/checks/ir_total.tcl`` accepts both forms, and still
  fails its bad case)::

     PASS VDD  partition 0.51% + top 1.08% = 1.59%, at most 2.5%
     PASS VSS  partition 0.49% + top 1.29% = 1.78%, at most 2.5%
