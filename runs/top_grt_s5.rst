Top level, 40 um strip, port register tree and global route
============================================================

The top was built from a clean ``build/`` on partition views written from the
partition's global route of ``runs/port_route_s5.rst`` (``make top-place`` and
the later stages with ``PORT_VIEW_DIR=build/coho_sch/port_views_grt``, 4
threads). Placement took 10 minutes, the clock tree 4 and each global route
about 22.

Strip
-----

In the last run (``top_route_grtview``) the strip of 30 um under the lower row
overflowed its horizontal tracks after the clock tree (12,260 in a probe), and
the global route did not converge. The strip is now 40 um (commit c37fb81),
and the die is 698.112 x 319.410 um (2.19 to 1). The global route closed with
no overflow, and the strip's layers stayed far from full::

   Layer     Resource     Demand    Usage (%)    Overflow
   M2         1576757     310763      19.71%     0
   M4         1531873     327057      21.35%     0
   M6          974273     131013      13.45%     0
   M7         2200644     101398       4.61%     0

Port register tree
------------------

With the hand-drawn tree unchanged, the leaves with one register came out
23 ps early and those with 24 registers 12 ps late, and a leaf whose registers
the placer had put in a channel above the strip (the grant skids of port 1 and
port 3, up to y = 178 um) was 52 ps late. The tree builder, tried for the port
registers alone in a scratch session, spread them from -57 to +95 ps, so the
hand tree stays. Leaves now split into equal shares of at most 24 registers,
and the registers above the strip get a leaf at their own centroid, driven
from the fourth level. At the start of global route the port chain is
shortened or lengthened to the mean, and groups more than 20 ps early get
delay buffers (31 buffers in 17 groups).

.. list-table::
   :header-rows: 1

   * - stage
     - port registers beyond 30 ps of the mean, SS / FF
     - spread at SS
   * - clock tree, last run
     - 174 / 36
     - -72.8 to +94.2 ps
   * - clock tree, this run
     - 110 / 3
     - -68.8 to +68.3 ps
   * - start of global route, after the trim
     - 4 / 1
     - -22.9 to +44.3 ps
   * - after global route and repair (first try)
     - 329 / 328
     - -46.7 to +36.1 ps
   * - after global route, trimmed again on the routes
     - 99 / 10
     - -26.4 to +39.7 ps

On the routed wires the other registers come out about 30 ps later than on
the placement, so a second trim runs after repair. Two attempts at it crashed
the incremental router: ``EST-0104 inconsistent parasitics state`` when the
parasitics were estimated inside an incremental block, and a segmentation
fault in ``GlobalRouter::addDirtyNet`` when a chain of buffers made by hand in
the database was legalized. The chain on the routes is now made with
``insert_buffer``.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route, first try
     - global route, this run
   * - setup WNS / TNS at SS
     - +0.8 ps / 0
     - -236.2 ps / -9.85 ns
     - -167.3 ps / -2.72 ns
   * - hold WNS at SS / FF
     - +12.0 / +9.4 ps
     - +10.8 / +9.8 ps
     - -12.8 / -5.4 ps
   * - cells, area
     - 55,750, 9,001 um2
     - 56,915, 9,092 um2
     - 56,942, 9,095 um2

The failing paths run from a lane's skid count (``free_count``, ``skid_count``)
to the clock-gate enables of that lane's slot in every port, across the strip.
The clock gates sit near the root of the register tree and are clocked about
200 ps before the registers, which takes that much from the path::

   u_event_dist.gen_lane[6].u_lane.skid_count[0]/CLK      705.2 (launch)
   u_event_dist.gen_port[6].gen_slot[6]...u_icg/CLK        507.2 (capture)
   _52120_/Y (AND4x1)  347.9 ps on a long strip net
   slack                                                   -236.2

Setup repair had reached -16.4 ps before the 886 hold buffers went in, and
the reroute after them lost it again. The second setup repair after that
reroute recovered 69 ps. The second port trim clocks the port registers one
stage later, after hold repair, so hold at their scan inputs fell to -12.8 ps
at SS.

Detailed route
--------------

The route stage first stopped at once: ``DRT-0509 -bottom_routing_layer is
deprecated``, so the layers now come from ``set_routing_layers`` alone. At 8
threads the router then closed in 31 minutes (passes 24,759, 3,515, 2,679, 47, 12, 5,
0) at a peak of 10.5 GB, with 701,248 um of wire and no M8 or M9 signal wire.
Extracted (SPEF from the route, partition views from global route), setup is
better than the global route's estimate::

   route ss: setup WNS -69.7 ps, TNS -737.7 ps, hold WNS -10.1 ps, TNS -47.4 ps
   route ff: setup WNS 319.5 ps, TNS 0.0 ps, hold WNS -22.2 ps, TNS -311.7 ps

Against the routed partition views the partitions' flops come 80.4 ps early
against the top's registers, so the ECO adds four delay stages at the
partition tree's root before it repairs. The ECO did not finish in this revision:

* With the chain made by hand in the database inside the incremental route,
  setup repair stopped with ``EST-0104 inconsistent parasitics state``.
* With the chain from ``insert_buffer`` ahead of ``global_route
  -start_incremental``, that command stopped with ``GRT-0703 No segment was
  found in the routing that connects to the pin position``.
* With the chain from ``insert_buffer`` inside the incremental route, and
  again with the root net's wires destroyed first, setup repair stopped with
  the same GRT-0703 after finding 39 endpoints with setup violations.

So the top has a routed database with no router violations, but no ECO, fill,
final views, GDS or ``signoff`` run. The log does not name the net that
GRT-0703 stops on. The next try destroys every signal wire before the
incremental route and keeps the guides, so that the router starts from guides
alone, and routes the whole top again after the repairs.
