Clean build of the closure flow: the top's fill, final views and sign-off
========================================================================

This continues the clean build of ``runs/signoff_clean_s12.rst`` (a clone
of 0bed935 with the flow commits up to 66d8d03), whose build folder kept
every database up to the top's third ECO round. Its partition was signed off
there, and its top stopped in the fill stage on ``DRT-1231``.

Flow changes pulled into the clone
----------------------------------

- c547ce3, 4744d9a and 5535dbc: the top's fill stage routes on in sessions
  of its own where the router stops (up to four, as the partition's ECO
  does), and its marker passes route again the nets of every cell within
  1.5 um of a marker between two nets, at most twice. What is left is listed
  in the log and judged by ``signoff``'s deck. ``flow/common/eco_route.tcl``
  was first changed too and then set back to the content that the
  partition's ECO rounds had read, so that the signed-off partition did not
  rerun. Its ``repair_die_markers`` is no longer called.
- 1ad9fb8: the bench's flow-state burst for top mutant 14
  (``runs/mutants_sch_s13.rst``), pulled before both ``signoff`` runs of
  this record.

Since ``scripts/content_dates.sh`` dates a file by its content, the partition
stages stayed up to date and ``make top-final`` began at the fill stage.

Fill stage
----------

``make signoff PORT_CORES=10 TOP_CORES=8 SIGNOFF_CORES=6`` started again at
01:17 UTC. Session 0 checked the die, took the wires of the 83 nets of the
43 markers between two nets, and met ``DRT-1231`` again, as in the earlier
build. It then took the wires of the 432 nets within 3 um of that pin and
handed on to session 1, which routed with 0 violations::

   drc: 299 markers over the die, 256 within one net, 83 nets in markers between two
   eco: no access point at u_event_dist.gen_port\[3\].gen_slot\[5\].u_slot.gen_entry\[0\].stored_event\[12\]$_DFF_P_/SE
   eco: 432 nets around the pin to be routed again over the other wires, in a session of its own (...)
   drc: session 1 of the fill route, 56414 routed nets kept
   drc: 0 routing violations after the route of session 1

Session 1's marker passes, which at first routed again only the nets of
each marker, did not converge. The same corner spacings came back between
the same nets (253, 246 and 246 markers, 16, 10 and 10 nets between two),
so the make was stopped at 02:53 in its third pass. Routed again alone, the
two nets of such a marker meet their fixed neighbours again and the router
takes the same way through. The passes now free the nets of every cell
within 1.5 um of each marker too. Session 1 was run again by hand from the
database that session 0 had written, with the make's own command and
settings (02:56 to 04:14, 8 threads)::

   drc: 0 routing violations after the route of session 1
   drc: 253 markers over the die, 244 within one net, 9 between 16 nets
   drc: 816 nets routed again over the other wires
   drc: 246 markers over the die, 238 within one net, 8 between 15 nets
   drc: 663 nets routed again over the other wires
   drc: 243 markers over the die, 241 within one net, 2 between 4 nets
   drc: left for sign-off: _07441_ net10443 at 257.3460 21.1910 257.3640 21.1990
   drc: left for sign-off: _08217_ _21616_ at 257.6390 17.9460 257.6470 17.9640

Each wider pass cleared the markers that it aimed at and made a few new
ones nearby, so the count of corner spacings between two nets went from 9
to 8 to 2. The route of session 1 took 22 minutes, and each pass 25.

.. list-table::
   :header-rows: 1

   * - router markers over the die
     - before the fill stage
     - after it
   * - all
     - 299
     - 243
   * - between two nets
     - 43 (83 nets)
     - 2 (4 nets), corner spacing on M2 and M3
   * - within one net
     - 256
     - 241

Final views
-----------

``make top-final`` went on from the fill stage (04:14 to 04:19: final
report, mode constraints, GDS). The flow's final report on its own
extraction::

   final ss: setup WNS 11.5 ps, TNS 0.0 ps, hold WNS 14.9 ps, TNS 0.0 ps
   final ff: setup WNS 322.7 ps, TNS 0.0 ps, hold WNS 2.6 ps, TNS 0.0 ps
   port registers ss clk: 891, mean of all 12625 registers 618.7 ps, ports from -16.0 (...) to +28.5 (...), 0 beyond 30 ps
   port registers ss ring_clk: 81, mean of all 120 registers 182.5 ps, ports from -8.1 (...) to +2.5 (...), 0 beyond 30 ps
   cells 56347, 8997 um2, SLVT 0.0%

Its electrical report listed scan-enable pins of port 3's slots at up to
410 ps, which the stage did not stop on (see the slew stage below).

Partition release run
---------------------

``signoff run signoff/coho_port.toml --release -j 6`` at 1ad9fb8, with the
bench's new test, beside the fill stage (03:27 to 04:10)::

   SIGNOFF PASS coho_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the partition run of ``runs/signoff_clean_s12.rst``:
setup +7.3 ps at SS, hold +4.9 ps at FF, mutants 90% and 95% in control,
lines 98.6%, branches 96.8%, 78,366 cells, 54.9 mW. The record check passed
(17 of 17), and the bench's twelve runs took 28.4 s of simulation.

Top sign-off run
----------------

``signoff run signoff/coho_sch.toml -j 6 --record`` at 1ad9fb8 under a
44 GB limit a process, from 04:26 to 06:27 (the deck last, at 7,203 s)::

   SIGNOFF FAIL coho_sch (not signed off): 23 passed; failed: routing, drc, slack, record; open: mutants, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC, slack and record failed only because their pending rows had
nothing left under them, and those rows are now gone. What the run measured:

.. list-table::
   :header-rows: 1

   * - check
     - clean build of 09e1d10 (``runs/signoff_clean_s10.rst``)
     - this build
   * - setup at SS
     - -10.7 ps (2 endpoints)
     - +11.5 ps
   * - hold (worst corner)
     - +0.6 ps
     - +2.6 ps at FF (+11.2 ps at SS)
   * - routing, deck
     - one M3.S.6 corner spacing
     - 0 router violations, 0 opens, 0 deck violations in 448 windows
   * - slew
     - one pin at 359 ps, ``crd_valid[7]`` without a buffer
     - 106 scan-enable pins over 320 ps at SS (383.7 ps), every port buffered
   * - clk port registers about their mean
     - 74.6 ps (``ring_clk``), 4 clk registers beyond 30 ps
     - 28.5 ps at SS, 0 beyond 30 ps at every corner; ``ring_clk`` 8.1 ps
   * - clock slew, latency
     - not recorded
     - 47.4 ps, 618.7 ps at SS
   * - IR drop (top share)
     - 1.285%
     - 1.313% (9.19 mV)
   * - mutants
     - 23 of 30 (proof steps out of memory)
     - 25 of 30, 18 of 20 in control (proof steps stopped by hand)
   * - cells, area, power
     - 59,963 placed, 9,369.6 um2
     - 56,347 placed, 8,996.5 um2, 18.1 mW

The mutant check's two proof steps started side by side about ten minutes in.
The spread step was held while the proof step ran, but with the run's
controller at 12 GB and its timing sessions beside it the machine had no
memory left at 04:52 (spread step at 30.2 GB), so both steps were stopped by
hand at 04:54 to keep the other checks from the kernel's memory killer. No
survivor was tried for equivalence. Survivors 4, 5, 9, 10, 11 (all) and 105,
109 (control); 14 is caught by the new test.

The slew misses are port 3's slot scan-enable net (``net23052``, a BUFx24
into 77 loads) and two scan-enable nets of port 5's grant skid. The flow's
own timer gives the same pins from round 3's database, so the last ECO round
left them: its slew repair judged the wires of round 2, and its reroute of
every net then lengthened these. The flow's final report listed them, but no
stage repairs after the last reroute.

Own checks
----------

``make -f flow/checks.mk checks`` on the same build, from 04:54::

   SCAN PASS: coho_port, 8 chains shift as traced
   SCAN PASS: coho_sch, 76 chains shift as traced
   XPROP PASS: 76 control signals known in each of 400 cycles after a 60 ns reset
   FAIL func ss setup WNS 7.3 TNS 0.0 hold WNS -3.7 TNS -8.0 ps
   PASS func ff setup WNS 327.1 TNS 0.0 hold WNS 2.6 TNS 0.0 ps
   FAIL scan_shift ss setup WNS 883.1 TNS 0.0 hold WNS -2.6 TNS -4.7 ps
   PASS scan_shift ff setup WNS 1013.4 TNS 0.0 hold WNS 3.5 TNS 0.0 ps
   FLAT FAIL: 2 of 4 mode and corner runs
   PASS port_clocks coho_sch ss clk: 891 port registers, insertion 624.6 ps, spread -21.9 to +22.5 ps (...), 0 beyond 30 ps; mean of all 12625 registers 618.7 ps
   PASS port_clocks coho_sch ss ring_clk: 81 port registers, insertion 183.1 ps, spread -8.7 to +1.8 ps (...), 0 beyond 30 ps
   PASS port_clocks coho_sch ff clk: 891 port registers, insertion 387.0 ps, spread -14.5 to +10.2 ps (...), 0 beyond 30 ps
   PASS port_clocks coho_sch tt clk: 891 port registers, insertion 474.4 ps, spread -17.2 to +14.3 ps (...), 0 beyond 30 ps
   TARGETS FAIL: ir_total
   checks: 4 passed, failed: check-flat check-targets

``ir_total`` failed because it ran before the top's run had written its
report. Flat hold fails at SS on top input ports of the credit accounting,
which flat and top-alone timing treat alike except for the clock: the input
delay counts from ``u_reg_bus.request_word[5]``, which reads 580.2 ps in
``signoff``'s top timing and 565.3 ps flat, while the capture register
``u_credit_acct.gen_port[7].u_credit.return_bytes[5]`` reads 674.3 ps in
both. The same path meets hold by +11.2 ps in ``signoff``. The 15 ps lie in
the strip's register tree, which in flat timing also carries the partitions'
clock pins as their netlists load it; that cause is not yet confirmed.

Slew stage
----------

A stage between fill and final (``flow/coho_sch/eco_slew.tcl``, 60950a4 and
18d4634) extracts the filled database, buffers or resizes every net with a
pin over 90% of its slew limit at SS or FF, and routes only the nets it
touched. On this build (05:27 to 06:05, 6 threads)::

   eco: slew 1.28 of the limit at 50 loads of net23052, buffers at their groups
   eco: slew 1.22 of the limit at 57 loads of net15395, buffers at their groups
   eco: slew 1.13 of the limit at 47 loads of net15389, buffers at their groups
   eco: slew over 90.0% of the limit at SS: 9 nets, 0 drivers resized, 22 buffers inserted
   eco: 31 nets routed again

The router's detailed route took 29 minutes for the 31 nets. ``make
top-final`` then gave setup +11.5 ps and hold +14.7 ps at SS, hold +2.6 ps at
FF, and an empty electrical report. The top's ``signoff`` run on these final
views was started at 06:33 with the pending rows of 624581c.

Flat timing's port reference
----------------------------

The flat check read the flow's SDC, whose port delays count from the
register nearest the mean clock arrival of all registers (``signoff``'s
``at_mean_arrival``). Read flat, that mean takes in the partitions' 61,208
registers too, and a session stopped after its constraints printed the
register chosen::

   chosen clk,u_port3/u_prefetch.queue[0][39]$_DFF_P_/CLK ...
   chosen ring_clk,u_ring_endpoint.request_data[11]$_DFFE_PP_/CLK ...

So flat timing counted the top's input delays from a partition register,
where the top's own sign-off counts them from a top register
(``u_reg_bus.request_word[5]``) and the hand-off constraints from the one
that the flow resolved (``8_final.func.sdc``). ``check-flat`` now reads the
top's resolved mode constraints where they exist (``flow/checks.mk``,
``scripts/checks/flat_timing.sh``). One session at func SS on the release
runs' netlists and parasitics after the slew stage (06:58 to 07:17)::

   PASS func ss setup WNS 7.3 TNS 0.0 hold WNS 14.7 TNS 0.0 ps

Not yet run with the change: func FF and both scan_shift corners.

``make -f flow/checks.mk check-flat`` with the change, on the release runs'
netlists and parasitics after the slew stage (07:18 to 07:52, two sessions
at a time)::

   PASS func ss setup WNS 7.3 TNS 0.0 hold WNS 14.7 TNS 0.0 ps
   PASS func ff setup WNS 322.6 TNS 0.0 hold WNS 2.6 TNS 0.0 ps
   FAIL scan_shift ss setup WNS 883.1 TNS 0.0 hold WNS -11.8 TNS -38.7 ps
   FAIL scan_shift ff setup WNS 1013.4 TNS 0.0 hold WNS -7.3 TNS -159.4 ps
   FLAT FAIL: 2 of 4 mode and corner runs

The scan_shift constraints were resolved in a session of their own and took
another reference register (``u_event_dist.gen_port[6].u_arbiter.port_enq_event[12]``
against ``u_event_dist.gen_port[2].u_arbiter.port_enq_event[29]`` in func),
and the same credit inputs now miss hold by up to 11.8 ps. ``signoff``'s own
runs chose other registers again (``u_reg_bus.request_word[5]`` before the
slew stage, a register of ``u_credit_acct.gen_port[2]`` after it, in func
at SS). So the register nearest the mean moves by 15 ps or more between
sessions, while the top's ECO keeps only 5 ps of hold margin at its inputs.
Both figures miss: the fix belongs in the design's margin (hold repair at
the input ports with a margin that covers the spread of candidate
references, or one named reference register in the top's SDC), not in the
check. Not run: that fix.

Top sign-off run after the slew stage
-------------------------------------

``signoff run signoff/coho_sch.toml -j 6 --record`` at 624581c on the slew
stage's final views, 06:30 to 08:11, its proof steps stopped as they started
(a watch on the run's own folder)::

   SIGNOFF OPEN coho_sch (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the mutants, whose row in ``signoff/pending`` names
the tool's limit. Electrical now passes at every mode and corner (worst
slew a partition pin at 69.6 ps of its 80 ps limit, every port buffered).

.. list-table::
   :header-rows: 1

   * - figure
     - before the slew stage (run of 04:26)
     - after it (run of 06:30)
   * - verdict
     - FAIL (four stale pending rows), open: mutants, electrical
     - OPEN, open: mutants
   * - pins over the slew limit at SS
     - 106
     - 0
   * - setup at SS, hold at FF / SS
     - +11.5 ps, +2.6 / +11.2 ps
     - +11.5 ps, +2.6 / +11.2 ps
   * - port skew, clock slew, IR drop
     - 28.5 ps, 47.4 ps, 1.313%
     - 28.5 ps, 47.4 ps, 1.313%
   * - cells, cell area, wire
     - 56,347, 8,996.5 um2, 683,782 um
     - 56,369, 8,999.7 um2, 683,878 um
   * - deck, router
     - 0, 0
     - 0, 0
   * - mutants
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

``runs/signoff.csv`` holds this run's figures.

Targets after the slew stage
----------------------------

``make -f flow/checks.mk check-targets`` once the second run had written its
report (08:11 to 08:16)::

   PASS VDD  partition 0.51% + top 0.87% = 1.38%, at most 2.5%
   PASS VSS  partition 0.49% + top 1.31% = 1.81%, at most 2.5%
   PASS slvt_whole       top and 8 partitions: 683297 cells, 11.4% SLVT, at most 25%
   PASS port_clocks coho_sch ff clk: 891 port registers, insertion 386.9 ps, spread -14.4 to +10.1 ps (...), 0 beyond 30 ps
   TARGETS PASS
