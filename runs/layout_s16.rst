Layout round of the mended RTL: the top's route, ECO rounds and sign-off
=======================================================================

The round of ``runs/layout_s14.rst`` and ``runs/layout_s15.rst`` went on in
the same build folder, from a clone of 2b663a0 (the flow and RTL of c681a7d,
the partition's final views of ``runs/layout_s15.rst``). Since
``scripts/content_dates.sh`` dates files by content, ``make top-final
TOP_CORES=8`` started from the top's routed ``7_2_route.odb`` (detailed route
with 0 violations, 29 minutes, 10.1 GB peak).

Partition sign-off
------------------

``signoff run signoff/coho_port.toml -j 6`` at 2b663a0 on the partition's
final views, without ``--record`` (05:52 to 06:28)::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS coho_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those that the run with ``--record`` of
``runs/layout_s15.rst`` wrote: setup +4.3 ps at SS, hold +9.5 ps at FF,
78,169 synthesized cells, 10,768 um2 of cells, 55.0 mW, mutants passed.

Top ECO rounds
--------------

Each round repairs on the extracted wires and routes every net again from its
guides (about 30 minutes, 12.2 GB peak, 8 threads). The figures before a
round are extracted; those after it are the round's own estimate, before its
route.

.. list-table::
   :header-rows: 1

   * - round
     - before it
     - repair
     - after it (estimate)
   * - 1
     - SS setup -81.9 ps (TNS -945.9), hold -26.1 ps; FF hold -26.6 ps
       (TNS -729.3)
     - partition clock 38.1 ps early against the top's registers: 2 delay
       stages at the partitions' root; 44 late port registers moved at SS,
       19 at FF; 64 outputs buffered; 1 clock-slew buffer; 107 slew
       buffers; 2,294 new or resized cells
     - SS setup -35.9 ps, hold +5.6 ps; FF hold -12.9 ps
   * - 2
     - SS setup -35.9 ps, hold +4.3 ps; FF hold -12.9 ps
     - 1 delay stage (difference -20.3 ps); 1 port register moved; a
       clock-slew buffer on ``clknet_4_12_0_clktap_strip_10_ports`` (80.2 ps,
       12 sinks); 36 slew buffers; 123 cells
     - SS setup -5.0 ps, hold +6.8 ps; FF hold -5.2 ps
   * - 3
     - SS setup -5.0 ps, hold +6.8 ps; FF hold -5.1 ps
     - no clock edit (difference +4.7 ps); 16 slew buffers; 54 cells
     - SS setup +12.0 ps, hold +7.1 ps; FF hold +4.6 ps

The worst paths before round 1 were the register bus into port 1
(``u_port1/reg_req_data[12]``, -81.9 ps) and the event distributor's
arbiter registers of port 5 (-59.0 ps); the route had taken 81.9 ps from
the global route's 0.0 ps.

Fill and slew stages
--------------------

The fill stage's marker passes (07:00 to 07:35)::

   drc: 264 markers over the die, 230 within one net, 34 between 67 nets
   drc: 2886 nets routed again over the other wires
   drc: 220 markers over the die, 215 within one net, 5 between 10 nets
   drc: 396 nets routed again over the other wires
   drc: 215 markers over the die, 214 within one net, 1 between 2 nets
   drc: left for sign-off: net21310 net22386 at 377.0460 178.4030 377.0640 178.4110

The slew stage buffered 7 nets (14 buffers, 21 nets routed again). The final
report at 08:01, with sign-off's input delays (no flow margin) and both
corners loaded in one session, read::

   final ss: setup WNS 2.6 ps, TNS 0.0 ps, hold WNS -5.2 ps, TNS -31.8 ps
   final ff: setup WNS 307.2 ps, TNS 0.0 ps, hold WNS -12.5 ps, TNS -721.3 ps
   port registers ss clk: 891, mean of all 12626 registers 610.0 ps, ports from -18.7 (...) to +37.9 (u_grant_collect.gen_port[4].u_skid.gnt_data[0]$_DFFE_PP_), 12 beyond 30 ps
   cells 54492, 8871 um2, SLVT 0.0%

Every hold miss of that report ends at an input register (lane events,
credit returns). They were not read as misses at this point, wrongly; see
the sign-off run below.

Twelve port registers read +34.5 to +37.9 ps against the 30 ps limit at SS.
Cause: round 2 buffered the clock leaf ``clknet_4_12_0_clktap_strip_10_ports``
for slew after round 1 had moved late port registers onto it, and round 3
centres no port register. The 12 sinks of that buffer were the 12 late
registers. Fix: the slew stage, the last that routes, now moves port
registers beyond 22 ps to an earlier leaf within 40 um, with no clock
buffer after it (ecaad57). Run again from the fill database (08:12)::

   eco port skew ss: 891 port registers, mean 611.3 ps, spread -20.0 to +36.7 ps, 12 late and 0 early beyond 22 ps
   eco port skew ss: mean 611.3 ps at ss, 12 late sinks moved, 0 left without an earlier leaf within 40 um
   eco port skew ff: 891 port registers, mean 377.1 ps, spread -13.1 to +19.9 ps, 0 late and 0 early beyond 22 ps
   eco: 26 nets routed again

An edit of the interface's prose (2b663a0) had dated ``doc/pin_order.csv``,
which is generated from it, and so every top stage out of date; the rule now
replaces the table only when its content changes (ecaad57), and the table
came out the same.

Top mutants, the stand-in
-------------------------

``signoff run signoff/coho_sch.toml --only mutants -j 1`` at 2b663a0, its
processes given the highest OOM score, beside the top's ECO rounds (12 GB).
The first attempt (04:56) ran both proof steps to their end (spread 32.2 GB
peak, proof likewise, 25 minutes each), and its controller was then stopped
by the kernel's OOM killer at 05:58, when the partition's sign-off run
started beside it. The second (06:38 to 08:11) ran to its end::

   OPEN  mutants      1 of 2 items passed, 5567 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large

In control logic 18 of 20 were caught (at least 14 needed). The survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading
   * - 1 (all)
     - ``coho_port_pkg.sv:99``, a group propagate of the backlog macro's
       write-data adder (bits 25 and 26) stuck at 1, port 1
     - wrong only in an add whose backlog has bits 27 and 28 and 14 to 24
       set, bits 25 and 26 not both set, and a carry out of bit 13: a
       backlog of about 436,000,000 bytes, over 26,000 of the largest events
       at one bucket. No bench run goes above 2^25 bytes (a known weakness)
   * - 5 (all)
     - ``write_buffer.sv:206``, a lookup match term of port 3's flow write
       buffer stuck at 0
     - not analysed in this round
   * - 9 (all)
     - a slot clock gate's clock inverted
     - no change in a zero-delay simulation
   * - 10 (all)
     - ``port_regs.sv:90``, ``state == COLLECT`` of port 1's register
       block with bit 0 stuck at 0
     - read as equivalent: ``executing`` then also holds in ``PRODUCT``
       (001), but ``beat`` advances only in ``COLLECT`` and is 0 in
       ``PRODUCT``, so ``beat == 2`` is false there
   * - 11 (all)
     - ``grant_skid.sv:76``, ``rst_n`` stuck at 1 in the ``!rst_n`` term of a
       skid entry's clock-gate enable
     - read as unobservable: the entry is then not loaded during reset, and
       its data reaches the output register only by a pop, after a push
       has loaded it
   * - 105, 109 (control)
     - a prefetch pause compare and a cache adder's propagate term
     - not analysed in this round

So the proof step fits the machine when run alone, but it proved no survivor
equivalent, and the check misses its bar by one mutant: the bench has to
catch one more. That is open.

Hold stage
----------

The slew stage's moves clock the 12 registers up to 35 ps earlier, so they
launch earlier into the next flop of their scan chains. The final report then
read a shift path into ``u_credit_acct.gen_port[4].u_credit.return_bytes[13]``
(SI) at -29.6 ps at FF. A hold stage (``eco_slew.tcl`` with ``ECO_HOLD=1``,
ecaad57 and later) repairs hold on the slew stage's extracted wires and routes
only the touched nets again. Its first form, in the flow's usual session
(both corners, test pins free, the flow's input margin), found 6 endpoints
and inserted 8 buffers (14 nets routed again, 09:00 to 09:10).

A sign-off run with ``--only slack,clocks`` on that database (09:12 to
09:27, ``build/signoff/top_timing_s16``) then failed hold at every corner and
in both modes, at input registers only::

   fail hold/func/SS: -0.016587 ns (at least 0), enq_data[489] to u_event_dist.gen_lane[7].u_lane.in_event[41]$_DFF_P_/D; 62 of 26616 endpoints miss, by 0.4312 ns in all
   fail hold/func/TT: -0.014609 ns (at least 0), enq_data[489] to u_event_dist.gen_lane[7].u_lane.in_event[41]$_DFF_P_/D; 70 of 26616 endpoints miss, by 0.3624 ns in all
   fail hold/func/FF: -0.017394 ns (at least 0), enq_data[489] to u_event_dist.gen_lane[7].u_lane.in_event[41]$_DFF_P_/D; 371 of 26616 endpoints miss, by 2.113 ns in all

Setup passed at every corner and mode. The input delays count from
``u_event_dist.gen_lane[3].u_lane.in_event[21]`` (lane 3's branch of the
port strip), whose early arrival at FF is 352.3 ps, against 404.1 ps late at
the capture register of lane 7; the two clock paths share only 106 ps.

Cause, found by reading the top SDC: its input hold margin
(``FLOW_INPUT_HOLD_MARGIN``, 25 ps in every stage from the clock tree on)
sets the inputs' minimum delay to +25 ps, which makes the data arrive later
and so eases hold by 25 ps instead of tightening it. Every stage since the
clock tree repaired input hold 25 ps short, which the flow's own reports
could not show. An analysis session in sign-off's form (fast corner alone,
test pins held, no margin) on the slew stage's database took sign-off's
reference register and read the same -17.39 ps, with 368 input endpoints
below 0 ps, 599 below 20 ps and 736 below 30 ps of 928.

Fix in this round (4466cd8): the hold stage runs in that form and passes a
margin of -25 ps to the SDC's formula, which puts the inputs' minimum delay
25 ps earlier. The SDC and the stages before the hold stage are unchanged; a
build from the start would still repair input hold 25 ps short until the
hold stage, which is open (the SDC's sign to be corrected and the top run
again from the clock tree). The hold stage in this form (09:47)::

   [INFO RSZ-0046] Found 618 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -42.394 | -14581.646 | u_event_dist.gen_lane[7].u_lane.in_event[41]$_DFF_P_/D
      final |       0 |     122 |            0 |    +0.1% |   5.013 |   0.000 | u_credit_acct.gen_port[1].u_credit.return_bytes[10]$_DFF_P_/D
   eco: 1706 new or resized cells for hold
   eco: 3363 nets routed again

After the route (10:26; the router stopped once on ``DRT-1231`` at
``u_event_dist.gen_lane[0].u_lane.in_event[18]`` and routed on in a session
of its own, 0 violations), the flow's final report, written to a scratch
folder while the sign-off run below still read the build's final views::

   final ss: setup WNS -19.4 ps, TNS -111.5 ps, hold WNS 25.8 ps, TNS 0.0 ps
   final ff: setup WNS 307.3 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
   port registers ss clk: 891, mean of all 12626 registers 610.1 ps, ports from -18.7 (...) to +20.1 (...), 0 beyond 30 ps
   port registers ff clk: 891, mean of all 12626 registers 374.4 ps, ports from -10.4 (...) to +22.7 (...), 0 beyond 30 ps
   cells 56198, 8995 um2, SLVT 0.0%

Hold was met, but setup at SS missed by 19.4 ps at the grant skids' clock-gate
enables of ports 7 and 4 (``u_grant_collect.gen_port[7].u_skid.gen_entry[7].u_gate.u_icg/ENA``):
with the slow corner not loaded, the repair put delay on ``gnt_ready`` paths
into those enables. The stage now loads both corners (7110aa0) and was run
again from the slew stage's database at 10:38.

The second run of the stage, with both corners loaded (10:38)::

   [INFO RSZ-0046] Found 624 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -44.074 | -15558.903 | u_event_dist.gen_lane[7].u_lane.in_event[41]$_DFF_P_/D
      final |       0 |      31 |            0 |    +0.1% |   5.006 |   0.000 | u_event_dist.gen_lane[4].u_lane.in_event[29]$_DFF_P_/D
   eco: 1774 new or resized cells for hold
   eco: 3514 nets routed again

Its detailed route was running at the last commit of this record; no final
report or sign-off run has been made on its result.

Top sign-off run
----------------

``signoff run signoff/coho_sch.toml -j 6 --record`` at 469c30e (09:12 to
10:52) on the final views of 09:10 (the slew stage's port register moves and
the hold stage's first form), under a 44 GB limit a process, with a watch
that stopped the mutants check's Yosys steps. The watch's pattern also
caught the step that writes the mutated netlist, so the check stopped
without a count (``yosys exited with -15``) and stands as open under its
pending row::

   SIGNOFF FAIL coho_sch (not signed off): 26 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (SS, TT, FF, func)
     - +11.9, +205.8, +314.4 ps
   * - hold slack (SS, TT, FF, both modes)
     - -16.6, -14.6, -17.4 ps (62, 70 and 371 input endpoints)
   * - port skew, clock slew, clock latency (SS)
     - 22.6 ps, 51.5 ps, 610.0 ps
   * - router and deck violations
     - 0 and 0
   * - IR drop, power
     - 1.159% (8.1 mV), 17.9 mW
   * - cells, cell area, wire
     - 54,500 placed (39,959 logic), 8,871.6 um2, 680,250 um
   * - bench, coverage
     - 16 runs in 34.4 s, lines 98.8%, branches 97.4%

``--record`` wrote these figures to ``runs/signoff.csv``, the failing hold
slack among them; a later run on the hold stage's result will move them.

Own checks
----------

On the build of this record (partition final views; top final views of
09:10), each passed::

   SCAN PASS: coho_port, 8 chains shift as traced
   SCAN PASS: coho_sch, 76 chains shift as traced
   XPROP PASS: 76 control signals known in each of 400 cycles after a 60 ns reset
   RESET DATA PASS: 4 rst_sync outputs and the reset pins of coho_sch, coho_port
   SPLIT PASS
   WITHDRAWN PASS: 269 files, none references fakeram_256x128

Not run on it: ``check-flat``, ``check-targets`` and the hand-off.
