Clean build of the closure flow: partition
==========================================

A clean clone with an empty ``build/`` ran ``make port-final`` at 10 threads
(started from a0dcf6d, 12:06 UTC). The partition flow of this build has four
changes against the clean build of 09e1d10 (``runs/signoff_clean_s9.rst``):

- a fanout limit of 48 at placement (``MAX_FANOUT``, the flow's own, outside
  the sign-off constraints), which splits the prefetch's wide age-compare
  selects where they are placed (the 96-load net of the last build, and a
  131-load one beside it);
- setup repair at global route with a 25 ps margin, from the correlation of
  the last build's global routes with their extraction
  (``runs/port_rc_correlation_s11.rst``);
- late port registers moved to an earlier leaf at global route, on the
  routed clock wires;
- the placement repair keeps the don't-use list, and the tree's setup repair
  leaves out the critical-path VT swap.

Two flow files reached the clone while the run went on, each before the stage
that reads it: the global route's move of the late port registers after the
electrical repair (41d8ee6, before global route began) and the partition views
with unloaded outputs, early clock-to-output arcs and derated input checks
(9f27dfa, before the first views). The ECO's first round then stopped in its
``DRT-1231`` handler, which looked the pin's cell up without the escaped
brackets; with that fixed (09029f6) the make was run again from the ECO.
Its content record for the two files above was set to the date of the stages
that had read them, since the second make would otherwise have dated them by
their arrival and routed the block again with the same content.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (end, UTC)
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement (12:30)
     - +0.1
     - +8.6
     - 71,955 cells, 55.5%
   * - clock tree (12:39)
     - -2.1 (TNS -6.6)
     - +9.9
     - port registers -18.3 to +13.8 ps at SS
   * - global route (12:48)
     - +25.1
     - +9.8
     - ``u_prefetch.owned[109]`` +26.5 ps moved to an earlier leaf (+2.1 ps);
       port registers -15.6 to +11.0 ps at SS; no overflow; 59.4%
   * - detailed route (13:54, 65 minutes)
     - not timed
     - not timed
     - 0 violations, 588,621 um of wire
   * - final, extracted (13:56)
     - -10.6 (TNS -105.7)
     - +4.0
     - no slew or capacitance miss; port registers -10.8 to +17.5 ps at SS

Global route read +25.1 ps and extraction -10.6 ps: the loss of 35.7 ps at
the worst endpoint (``u_cache.entry[2020]`` to ``u_cache.entry[820]``, 22
stages inside the cache) is the worst case of the correlation record (34.1
ps), not its median (14.0 ps). The slew limit holds on the extracted wires
with no repair, where the last build had 34 to 41 pins over it on one net.

ECO
---

Round 1 found setup -10.6 ps, hold +4.0 ps, no slew or capacitance miss and
no late port register, repaired, and routed 364 touched nets again over the
other wires::

   eco: setup WNS -10.6 ps, hold WNS 4.0 ps, slew 0, capacitance 0
   eco: slew over 90.0% of the limit at SS: 2 nets, 0 drivers resized, 2 buffers inserted
   eco: 364 nets rerouted

The route stopped at ``DRT-1231`` on ``u_cache.entry\[15\]$_DFFE_PP_/SE``,
and the round took the wires of the 395 nets of the 259 cells within 3 um of
that pin away and routed them again in a session of its own::

   eco: 259 cells within 3.0 um of u_cache.entry\[15\]$_DFFE_PP_, 397 nets
   eco: 395 nets around the pin to be routed again over the other wires, in a session of its own

That session routed clean (1,930 violations on its first pass, 0 after its
fourth, 33 minutes), and the round's repair held on the new extraction.
Rounds 2 and 3 found nothing to repair::

   eco: 0 port registers more than 25.0 ps after their mean at SS
   eco: setup WNS 7.2 ps, hold WNS 6.8 ps, slew 0, capacitance 0
   eco: nothing to repair

.. list-table::
   :header-rows: 1

   * - step (UTC)
     - time
     - result
   * - detailed route, 10 threads (12:48 to 13:54)
     - 65 min
     - 0 violations
   * - ECO round 1: extraction, repair, route over the kept wires up to
       ``DRT-1231`` (14:48 to 15:18)
     - 30 min
     - 364 nets touched, stopped at ``DRT-1231``
   * - ECO round 1: route of the 395 nets around the pin in a session of its
       own (15:18 to 15:52)
     - 33 min
     - 0 violations
   * - ECO rounds 2 and 3, extraction and check (15:52 to 15:59)
     - 7 min
     - nothing to repair
   * - final views and abstract, three corners (to 16:05)
     - 6 min
     - 464 check values derated, 51 clock-to-output arcs with early twins

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (flow's timer, extracted)
     - clean build of 09e1d10
     - this build
   * - setup at global route
     - +6.6 ps
     - +25.1 ps
   * - setup after detailed route
     - -7.5 ps
     - -10.6 ps
   * - ECO rounds that repaired, full reroutes after ``DRT-1231``
     - 3, 2
     - 1, 0
   * - setup, hold after the ECO
     - -8.5 ps, +8.3 ps
     - +7.2 ps, +6.8 ps
   * - pins over the slew limit after the ECO
     - 34 to 41
     - 0
   * - port registers about their mean at SS
     - -11.3 to +33.9 ps
     - -10.8 to +16.9 ps
   * - cells, utilization
     - 77,953, 59.2%
     - 78,365, 59.5%

Not yet run on this build when this record was written: the partition's
``signoff`` run (started beside the top's flow at 16:11), the top's flow from
its clock tree (the partition's new Liberty restarts it there; synthesis to
placement had run at 14:39 on a copy of the first views, whose ports and LEF
are the same), the top's ``signoff`` and the own checks.

Partition sign-off
------------------

``make signoff`` from the same clone (09029f6, 16:11 UTC) found the
partition's final views up to date and ran ``signoff`` on them beside the
top's flow (``build/signoff/release_coho_port``, 28 minutes)::

   FAIL  electrical   13 of 14 items passed, 438 s
           fail pending/*: nothing fails under the pending row coho_port:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 440 s
           fail pending/*: nothing fails under the pending row coho_port:slack: remove the row
   FAIL  clocks       8 of 10 items passed, 802 s
           fail slew/func/TT: 62.191 ps (at most 60), u_backlog.u_buffer.g_entry[0].entry_bucket[1]$_DFF_P_/CLK; 8 of 7651 pins over
   SIGNOFF FAIL coho_port (not signed off): 26 passed; failed: slack, clocks, electrical
   figures: ... setup_slack_ns=0.007231 hold_slack_ns=0.006778 ...

Slack and electrical pass on the design and failed only on their pending
rows, which the record of the previous build still held; they are removed
since. ir, drc, routing, lvs, equiv, bench, gatesim, coverage, mutants, goals
(die area 20,864 um2) and record pass.

The clocks miss is new with this build's tree: 8 of the 9 flops of one gated
leaf (``clknet_2_0__leaf_u_backlog.u_buffer.g_entry[0].entry_clk``, driven by
a BUFx12f) sit on one long wire at 62.2 ps at TT (65.1 ps at SS), over the
60 ps that sign-off holds clock pins to at TT. The tree's repair and the ECO
load only SS and FF and judge slew against Liberty's 320 ps, so nothing in the
flow saw it. The ECO now buffers the far pins of any register leaf over 55 ps
at SS (``repair_clock_pin_slew`` in ``flow/common/wire_slew.tcl``, 21717b6);
on this build's final database it inserts one BUFx8 at the 8 pins' centroid,
which brings them to 16 ps by the placement estimate. A trial of the three
ECO rounds with it, on a copy of this build's databases, was started at 16:44
and had not ended when this record was written.

The top's flow went on from its clock tree on the new views (the Liberty
changed, the ports and LEF did not): the tree's repair ended at setup +3.5
ps, hold +12.6 / +8.3 ps, with every port register of both clocks within 30
ps of the mean of all registers. Its route, ECO rounds, ``signoff`` and the
own checks had not run when this was written; with the partition's ECO
changed they run again from the top's clock tree in the next build.
