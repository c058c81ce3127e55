Top ECO in rounds: port buffers, clock slew, margins
====================================================

The top's sign-off run ``top_s6`` failed on four checks that the layout
decides: setup (-8.4 ps on eight slot clock-gate enables), clock slew
(185.8 ps at TT against 60 ps on 29 register clock pins), slew (54 pins over
320 ps) and 43 ports with no buffer. Flat timing also read hold 7.6 ps short
at the partitions' input registers, where the top alone read +0.2 ps. Every
run below starts from the same routed database (``7_2_route.odb`` of
``runs/top_grt_s5.rst``) and the routed partition views of
``runs/port_eco_s6.rst``, with
``make top-final -o build/coho_port/9_eco.odb -o build/coho_sch/7_2_route.odb TOP_CORES=8``.

Causes
------

- The 43 bare ports: setup repair at global route took the input buffers off
  ``gnt_ready[0]`` and ``gnt_ready[3]``, and 41 scan ports run straight to a
  partition pin, which ``buffer_ports`` leaves alone.
- Clock slew: the tree builder's long-wire repair (``-repair_clock_nets``,
  14 long wires) left ``wire*`` buffers up to 160 um from the grant skids'
  clock gates that they drive (``net12387``, 294 ps at SS at the gates), one
  ``ring_clk`` leaf spans 185 um of the south edge (118.8 ps), and five port
  delay chains end in a BUFx2 with up to 22 registers (89.4 ps).

Changes to the ECO stage
------------------------

- ``flow/coho_sch/eco_repairs.tcl``: ``buffer_bare_ports`` puts a BUFx4 beside
  each such port; ``repair_clock_slew`` gives a clock net whose registers,
  clock gates or partitions see over 60 ps at SS a driver two sizes up where
  its sinks are near, and otherwise a buffer at each group of sinks. Every
  ``ring_clk`` leaf gets its buffers, so that the ring's port registers move
  together.
- ``repair_design`` before the timing repairs, a 10 ps setup margin, and the
  partitions' hold checks derated by 10% (about 10 ps at FF) in the ECO's
  session, for the 8 ps that flat timing reads worse there.
- Three rounds, each extracted in a session of its own. New buffers are timed
  with no wires in the round that makes them, so the second round repairs on
  their extracted wires and the third only resizes cells and adds hold
  buffers.

Runs
----

A hold margin of 15 ps for every endpoint was tried first: 5,084 endpoints
needed buffers, and the repair stopped at its 5% buffer limit
(``RSZ-0060``, 3,497 buffers). The derate on the partitions' checks replaced
it.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS
     - hold SS / FF
     - port registers beyond 30 ps at SS (clk, ring_clk)
     - cells
   * - before (``top_s6`` database, one round without these changes)
     - -8.4 ps (8 endpoints)
     - +2.7 / +0.2 ps
     - 83 of 892, 0
     - 57,501
   * - one round with the changes (repeaters on runs over 80 um)
     - -42.3 ps (TNS -299.5 ps)
     - +6.7 / -20.6 ps
     - 79, 13 (ring out to +68.1 ps)
     - 57,943
   * - round 1 of the stage as committed
     - -50.4 ps (TNS -375.6 ps)
     - +7.5 / -21.5 ps
     - not reported
     - 
   * - round 2
     - -64.1 ps on one endpoint (TNS -64.1 ps)
     - +7.4 / +1.1 ps
     - 63, 3 (ring out to +51.1 ps)
     - 58,023
   * - round 3 (final views)
     - +6.2 ps (TNS 0)
     - +9.3 / +3.7 ps
     - 68, 3 (ring out to +51.0 ps)
     - 58,037

Each round's detailed route ran from the global route's guides to 0
violations (round 1: 32 min at 8 threads, 12.5 GB). Round 1 added 66 port
buffers, 26 clock buffers, 13 slew buffers and 251 hold buffers. In round 1
the repairs read +10 ps and the routed result -50 ps: the lane and skid
clock gates of port 3 saw their new clock buffers without wires. Round 2
fixed all of those (+9.3 ps and up) and left one path, into
``u_credit_acct.gen_port[4].u_credit.returned_carry``, at -64.1 ps. Its last
two stages are BUFx2 that ``repair_design`` put on a long wire in that
round, timed without their wires (164.7 ps of slew at the register). That is
why the third round only resizes.

After round 2 no register clock pin sees over 60 ps at TT (an own STA pass
over every register CLK pin with the round's extracted SPEF; ``signoff`` has
not judged it yet).

Round 3 resized 19 cells and added one delay stage at the registers' clock
root, since the partitions' clock pins now stood 15.5 ps off the registers'
mean (the stage's limit is 11 ps). Its route ended at 0 violations, and the
final views read setup +6.2 ps and hold +3.7 ps at FF, with
``make top-final`` done at 15:04 from commit 990be86.

Open
----

- No full ``signoff`` run has judged the round-3 database. A timing-only run
  (``signoff run signoff/coho_sch.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 12``,
  out folder ``top_s7_timing``) passed every slack item in both modes at
  every corner (its only fail is that the ``coho_sch:slack`` pending row is no
  longer needed), passed corners and parasitics, and left electrical open:
  the port buffers now pass, but 27 pins still exceed 320 ps at SS (worst
  454.5 ps at ``_52120_/D``), which ``repair_design`` in the ECO did not
  reach. Clocks (clock slew and the check's port skew among them), sdc,
  constrained and exceptions passed; the clocks check failed only because
  the ``coho_sch:clocks`` pending row is no longer needed. The run ended in
  SIGNOFF FAIL on those two stale rows (36 minutes at 12 threads); both rows
  are removed.
- Port registers of ``clk`` still spread -22.1 to +50.8 ps at SS (68 beyond
  30 ps), none beyond at FF; ``ring_clk``'s ``ring_out_data`` registers reach
  +51.0 ps.
- Each round reroutes every signal net, which moves timing by up to tens of
  picoseconds against what the repair saw.
- The partition views are still those of ``runs/port_eco_s6.rst``; the new
  macro grid's partition has not been routed to its views.

Signal slew after the third round
---------------------------------

The 27 pins of ``top_s7_timing`` were traced on the round-3 final database
with its SS SPEF (an own STA session; the flow's ``final_electrical.rpt``
lists the same pins and values as ``signoff``):

- 19 are the outputs of INVx2, INVx3 and BUFx2 drivers of nets into the
  partitions' pins (``port_enq_event[*]`` and repair buffers ``place10xxx``),
  up to 180 um long: 320.6 to 399.9 ps at the driver's own pin.
- ``net8395``: a BUFx5 along the south edge drives three loads 118 um away;
  92.5 ps at the driver, 454.5 ps at ``_52120_/D`` (150.7 ps of wire delay).
  The path still met setup by 43.4 ps.
- ``clkbuf_partitions_clk``: the partitions' clock root, a BUFx12 at the
  south edge driving the east and west buffers 345 um apart (367.5 and
  326.2 ps at their inputs). The clocks check does not judge these pins,
  since they are not register clock pins.
- ``_42071_/Y``, an AO21x2 with seven loads (321.3 ps at a load).

Cause: in the ECO session the nets have the SPEF's parasitics, and
``repair_design`` times its own edits without wires (EST-0027, "no estimated
parasitics"). Rounds 1 and 2 reported 41 and 23 slew violations and
"repaired" them with 13 and 1 buffers; round 3 does not run it, and each
round routes every net again.

Fix (commit 803f0db): ``repair_wire_slew`` in ``flow/coho_sch/eco_repairs.tcl``
takes every pin within 30 ps of its limit from ``report_check_types
-max_slew -max_count 5000`` on the extracted wires. An INV or BUF driver gets
the smallest size that brings it to three quarters of the limit; another
driver gets a BUFx6f beside it; where only far loads are near the limit,
each group of them gets a buffer half way to the driver (a BUFx12 on a clock
net). Clock nets are repaired only in rounds 1 and 2, so that the partitions'
clock can be balanced again in the next round.

Trial (rounds 3 and 2 on ``7_3_2_eco.odb`` and its extracted SPEF, stopped
before the detailed route, 4 threads): 66 nets in round 3 and 68 in round 2;
38 and 39 drivers resized, 33 and 35 buffers inserted. Round 3's setup repair
then found the same 4 endpoints as before the change. The slews after the
route have not been measured: the clean ``make signoff`` run is the first
to route them.
