Clean build of the closure flow: partition signed off, top under way
=====================================================================

The machine's build folder did not survive into this working session, so a
clean clone of 0bed935 with an empty ``build/`` (a link to a new folder under
``/var/cache``) ran ``make signoff PORT_CORES=10 TOP_CORES=8
SIGNOFF_CORES=6`` from 17:25 UTC. Flow changes reached the clone while it
ran, each before the first stage that reads it:

- 419d7b7, pulled at 18:32 while the partition routed: the top's synthesis to
  placement read partition views from the partition's global route, written
  by the partition's own abstract stage, and ``make signoff`` runs the top
  through placement beside the partition's detailed route and ECO. The
  running make still had the old recipe, so the new recipe's ``top-place``
  step was started by hand beside it (``make top-place`` with the same
  settings, 18:32 to 18:52), and the old recipe's ``top-final`` then found
  it up to date and began at the clock tree on the final views.
- 9775431 and 66d8d03, pulled at 19:42 and 20:40: the top's ECO (not yet
  reached) and the partition's pending row for the clock-pin slew, taken out
  before the partition's ``signoff`` run.

Partition
---------

Every stage up to the ECO gave the figures of the clean build of 09029f6
(``runs/signoff_clean_s11.rst``) to the tenth of a picosecond: placement
71,955 cells and +0.1 ps, global route +25.1 ps, detailed route 0
violations (65 minutes, 26.3 GB), extraction -10.6 ps and hold +4.0 ps. ECO
round 1 now also buffered the one clock leaf with register clock pins over
55 ps at SS::

   eco: 1 clock nets with a register clock pin over 55 ps
   eco: clock slew over 55 ps at 8 pins of clknet_2_0__leaf_u_backlog.u_buffer.g_entry[0].entry_clk, clock_slew_buffer_1_15054 at (81.3, 105.1)
   eco: 366 nets rerouted
   eco: no access point at u_cache.entry\[15\]$_DFFE_PP_/SE
   eco: 395 nets around the pin to be routed again over the other wires, in a session of its own (...)
   eco: 0 routing violations after the route

Rounds 2 and 3 found nothing to repair (``eco: setup WNS 7.3 ps, hold WNS
4.9 ps, slew 0, capacitance 0``, ``0 clock nets with a register clock pin
over 55 ps``). The flow's final report after the ECO::

   WNS 7.3 ps
   hold WNS 4.9 ps, TNS 0.0 ps
   cells 78366 (logic 66709, buffers 11273, ties 384), flops 7707, taps 2695, macros 6
   SLVT 9736 of 78366 cells (12.4%)
   utilization 59.5% (cells and taps 10349 um2, macros 1685 um2, core 20241 um2)
   port registers ss: 166, insertion mean 300.4 ps, spread -10.9 to +16.9 ps
   port registers ff: 166, insertion mean 175.6 ps, spread -8.9 to +10.7 ps

ECO round 1 with its reroute session ran from 19:37 to 20:58, rounds 2 and 3
to 21:03, and the views (three corners, one session each) to about 21:10.

``release_coho_port`` (from 21:13, beside the top's clock tree and global
route, 2,036 s)::

   SIGNOFF PASS coho_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (``report.json``)
     - value
   * - setup slack, func SS / TT / FF
     - +7.3 / +240.4 / +292.7 ps
   * - hold slack, func SS / TT / FF (scan_shift the same)
     - +21.7 / +15.4 / +4.9 ps
   * - clock latency (SS), port skew, clock skew, clock slew
     - 303.1 ps, 14.2 ps, 77.2 ps, 46.7 ps
   * - IR drop
     - 0.508% (3.56 mV)
   * - DRC, router violations
     - 0, 0
   * - mutants, in control
     - 90%, 95%
   * - coverage, lines and branches
     - 98.6%, 96.8%
   * - placed cells, cell area, utilisation
     - 78,366, 10,270 um2, 59.5%
   * - wire, vias
     - 588,770 um, 942,555
   * - power (workload)
     - 54.9 mW, 46.2 mW of it in the macros

Before and after, against the clean build of 09029f6:

.. list-table::
   :header-rows: 1

   * - figure
     - 09029f6 (``runs/signoff_clean_s11.rst``)
     - this build
   * - partition ``signoff``
     - FAIL, 26 passed: clocks (8 pins at 62.2 ps against 60 ps at TT),
       slack and electrical on stale pending rows
     - PASS, 29 passed
   * - clock slew (worst register clock pin)
     - 65.1 ps at SS, 62.2 ps at TT
     - 46.7 ps
   * - setup / hold after the ECO (flow's report)
     - +7.2 / +6.8 ps
     - +7.3 / +4.9 ps

The partition's own checks on this run's netlist and parasitics, run by hand
from the clone (``scripts/checks/port_clocks.tcl`` as
``scripts/checks/targets.sh`` runs it, one corner a session; ``make
check-scan-port``)::

   PASS port_clocks coho_port ss clk: 165 port registers, insertion 300.4 ps, spread -10.8 to +16.9 ps (worst u_cache.entry[1305]$_DFFE_PP_), 0 beyond 30 ps; mean of all 7651 registers 303.1 ps
   PASS port_clocks coho_port ff clk: 165 port registers, insertion 175.6 ps, spread -8.9 to +10.6 ps (worst u_cache.entry[1305]$_DFFE_PP_), 0 beyond 30 ps; mean of all 7651 registers 176.7 ps
   PASS port_clocks coho_port tt clk: 165 port registers, insertion 220.5 ps, spread -8.4 to +12.5 ps (worst u_cache.entry[1305]$_DFFE_PP_), 0 beyond 30 ps; mean of all 7651 registers 222.0 ps
   SHIFT PASS: 8 chains, longest 957 flops
   SCAN PASS: coho_port, 8 chains shift as traced

The partition's hold at FF came out 1.9 ps closer than in 09029f6 (+4.9
ps). Flat timing has read hold inside a block 4 to 6 ps worse than the block
alone, so the flat check may fail here; it has not run on this build yet.

Top
---

``top-place`` on the global-route views (18:32 to 18:52, 8 threads)::

   place: every input with a load has its buffer within 20.0 um of the pin
   WNS: 19.1 ps

When the final views arrived, ``matches_place`` found the same ports and LEF
as the placement's views, and ``top-final`` began at the clock tree (21:13).
Clock tree and global route on the final views (the flow's report, port
registers against the mean of all registers)::

   cts ss: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 12.9 ps, TNS 0.0 ps
   cts ff: setup WNS 343.4 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
   cts taps after repair ss: 51 groups, insertion 576.3 to 602.1 ps, spread 25.8 ps
   grt ss: setup WNS 0.4 ps, TNS 0.0 ps, hold WNS 17.9 ps, TNS 0.0 ps
   grt ff: setup WNS 319.8 ps, TNS 0.0 ps, hold WNS 9.7 ps, TNS 0.0 ps
   port registers ss clk: 891, mean of all 12625 registers 620.7 ps, ports from -18.0 (u_credit_acct.gen_port[6].u_credit.return_bytes[1]$_DFF_P_) to +31.4 (u_event_dist.gen_lane[3].u_lane.enq_ready$_SDFF_PN0_), 23 beyond 30 ps
   port registers ff clk: 891, mean of all 12625 registers 378.3 ps, ports from -12.2 (...) to +25.5 (...), 0 beyond 30 ps
   cells 53982, 8803 um2, SLVT 0.0%

The global route stage took 696 s. ``port_clocks`` measures the spread about
the port registers' own mean, which the ECO rounds 1 and 2 now draw in on the
extracted wires (``runs/top_port_centering_s12.rst``).

Detailed route (21:37 to 22:22, 8 threads): 0 violations, 0 antenna
violations. ECO round 1 on the extracted wires (from 22:23)::

   eco 1 before ss: setup WNS -52.4 ps, TNS -1145.7 ps, hold WNS -36.9 ps, TNS -749.2 ps
   eco 1 before ff: setup WNS 329.9 ps, TNS 0.0 ps, hold WNS -27.5 ps, TNS -870.8 ps
   eco: top registers 616.6 ps, partition pins 307.8 ps plus 263.3 ps inside, difference -45.5 ps
   eco: 2 delay stages at the partitions' root
   eco port skew ss: 891 port registers, mean 621.1 ps, spread -44.6 to +21.3 ps, 0 late and 53 early beyond 22 ps
   port skew ss: mean 621.1 ps, 12 delay buffers for 10 early groups
   eco port skew ff: 891 port registers, mean 385.8 ps, spread -20.2 to +17.1 ps, 0 late and 0 early beyond 22 ps
   eco: 64 outputs buffered: scan_out[12] ... 
   eco: clock slew over 60.0 ps at SS: 2 drivers resized, 3 buffers inserted
   eco: slew over 90.0% of the limit at SS: 144 nets, 58 drivers resized, 127 buffers inserted
   eco: 2370 new or resized cells, 12 port register edits
   eco: 2370 new or resized cells, all 53202 routed nets routed again from their guides

The global route read +0.4 ps of setup and the extracted wires -52.4 ps, a
loss of 52.8 ps, where the partition lost 35.7 ps; so on the extracted
wires 53 clk port registers lay more than 22 ps early of their mean (down to
-44.6 ps at SS, at FF all within 22 ps).

Round 1 routed every net again from the guides (22:27 to 23:00) and read on
its new extraction::

   eco 1 ss: setup WNS -108.7 ps, TNS -168.4 ps, hold WNS 5.9 ps, TNS 0.0 ps
   eco 1 ff: setup WNS 329.7 ps, TNS 0.0 ps, hold WNS -2.8 ps, TNS -4.7 ps

The report of the worst 40 groups lists partition 1's inputs as the worst it
shows (``u_port1/vtime[2]`` -30.8 ps, ``u_port1/reg_req_data[10]`` -18.7
ps); the -108.7 ps is one endpoint,
``u_event_dist.gen_port[1].u_arbiter.port_enq_event[1]$_DFF_P_/D``
(arrival 1,764.4 ps against 1,655.7 ps required), whose path was not read
before this was written.
Round 2 (from 23:01) found the partitions' clock 30.0 ps behind the top's
registers, and on the new wires 8 port registers late: round 1's clock-slew
buffers (``clkslew_net_120902`` and ``clkslew_net_220903``) had put them
+29.4 to +34.3 ps after the port registers' mean, beyond ``port_clocks``'s
30 ps. The centering moved all 8 to earlier leaves of the same strip taps::

   eco port skew ss: 891 port registers, mean 624.2 ps, spread -26.7 to +34.3 ps, 8 late and 9 early beyond 22 ps
   eco port skew ss: u_grant_collect.gen_port\[3\].u_skid.write_index\[1\]$_SDFF_PN0_ +34.3 ps moved from clkslew_net_220903 to clknet_2_0__leaf_clktap_strip_7_ports (+0.3 ps)
   eco port skew ss: mean 624.2 ps at ss, 8 late sinks moved, 0 left without an earlier leaf within 40 um
   eco port skew ff: 891 port registers, mean 386.5 ps, spread -15.5 to +10.0 ps, 0 late and 0 early beyond 22 ps

Round 2 repaired 163 cells and made 11 port-register edits, routed every
net again (23:05 to 23:40) and read::

   eco 2 ss: setup WNS -28.2 ps, TNS -28.2 ps, hold WNS 8.7 ps, TNS 0.0 ps
   eco 2 ff: setup WNS 327.6 ps, TNS 0.0 ps, hold WNS -3.0 ps, TNS -13.9 ps

Setup fails at one endpoint again in port 1's arbiter
(``u_event_dist.gen_port[1].u_arbiter.port_enq_event[33]$_DFF_P_/D``,
-28.2 ps), and hold at FF on the shift and skid paths of
``u_event_dist.gen_lane[4]`` and port 7's slots (-3.0 to -2.5 ps). Round 3
(23:41 to about 00:18) repaired 58 cells, made no port-register edit, routed
every net again and met both corners on its extraction::

   eco 3 ss: setup WNS 11.5 ps, TNS 0.0 ps, hold WNS 8.8 ps, TNS 0.0 ps
   eco 3 ff: setup WNS 328.9 ps, TNS 0.0 ps, hold WNS 2.6 ps, TNS 0.0 ps

The fill stage then stopped. Its check of the last route over the die found
router markers that the route's own count had not reported, and its reroute
of their nets stopped in the router on a pin without an access point::

   drc: 299 markers over the die, 256 within one net, 83 nets in markers between two
   [ERROR DRT-1231] Pin u_event_dist.gen_port\[3\].gen_slot\[5\].u_slot.gen_entry\[0\].stored_event\[12\]$_DFF_P_/SE does not have access point
   Error: fill.tcl, 14 DRT-1231

The partition's ECO meets the same router stop with a second session that
routes again the nets of every cell within 3 um of the pin
(``flow/coho_port/eco_reroute.tcl``); the top's fill stage has no such step
yet. ``top-final`` failed there at 00:31, the make's top ``signoff`` then
stopped on the missing final database, and the make was stopped by hand.

Not run: the rest of the fill stage, the final views, the top's
``signoff``, and ``make check-flat``, ``check-scan-sch`` and
``check-targets`` on this build. The clone's build folder keeps every
database up to the third ECO round; once the fill stage can route past
``DRT-1231``, ``make signoff`` in it reruns only the stages whose inputs'
content changed.

Fill trial after the stop
-------------------------

Two sessions run by hand (scripts not in the repository) on a copy of the
clean build's ``7_3_eco.odb``, 12 threads, with ``flow/common/eco_route.tcl``
as it stands: the first took the wires of the 83 nets of the markers between
two nets, routed, met the same ``DRT-1231`` and, as the partition ECO does,
took the wires of the 432 nets within 3 um of the pin's cell and wrote the
database; the second routed them over the other wires (18 minutes) and
checked the die again::

   trial: 299 markers, 83 nets
   eco: 432 nets around the pin to be routed again over the other wires, in a session of its own (...)
   trial: session 2, 56414 routed nets kept
   trial: session 2 violations 0
   trial: after session 2, 253 markers, 9 between two nets

So the second session gets past the router's stop, and markers between two
nets remain (9 of 253), which the fill stage's further passes would take up.
The fill stage does not yet run a second session; that, and the passes after
it, are the next change. Not run: filler placement, the final views and
timing on this trial's database.
