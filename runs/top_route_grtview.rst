Top level, clock tree and global route on the partition's global-route views
===========================================================================

The top was rebuilt from synthesis on partition views written from the
partition's global route (``make -f flow/coho_sch.mk top-port-views``, then the
stages with ``PORT_VIEW_DIR=build/coho_sch/port_views_grt``, 4 threads). These
views carry the partition's own clock tree, and their LEF has the new outline
of 162.000 x 128.790 um, so the die grew to 698.112 x 309.150 um (2.26 to 1)
with channels of 10.37 um across and 10.53 um between the rows. The floorplan
check passes on the new placement.

M7 over the partitions
----------------------

In the last run the router used 0.45% of M7 and left the cells over the
partitions with no vertical capacity. A query of the router's grid
(``dbGCellGrid`` capacity and usage per layer) over a partition read M7 as
9 tracks, all 9 taken, while the abstract obstructs only M1 to M6 and the M7
straps cross it at 10.8 um. The cause is in the global router itself: when a
block's obstruction reaches the layer just below the top routing layer, it
copies that obstruction onto the top layer, so with M7 on top every partition
blocked M7 as well.

The global route now runs with M8 as its top layer at zero capacity
(``flow/coho_sch/routing_layers.tcl``, used by the route and ECO stages), so
M7 stays open over the partitions. M8 keeps no demand and detailed routing
still stops at M7::

   Layer     Direction    Resources     Resources    Reduction (%)
   M7         Vertical      2905039       2081513          28.35%
   M8         Horizontal    3987509             0          100.00%

Strip
-----

The horizontal overflow left after the fix sits in the strip at
x = 250 to 300 um, where the lane buses meet the event distributor's slots.
The clock tree is now built with ``-apply_ndr none``, so the 200 gated clock
nets there take one track each instead of two.

Clock tree
----------

The partition tree got two delay stages at its root. The views give 212 to
305 ps inside the partition at SS, and we take the midpoint as its mean::

   cts: top registers 676.0 ps, partition pins 365.3 ps plus 258.7 ps inside, difference -52.0 ps
   cts: 2 delay stages at the partitions' root
   cts: top registers 674.0 ps, partition pins 414.0 ps plus 258.7 ps inside, difference -1.3 ps

With the chains restitched by clock leaf, hold TNS at SS before repair was
-94.4 ns, against -187.7 ns in the last run without the restitch. Hold repair then stopped after 58 buffers with
``RSZ-0064``. The worst hold endpoints are the lane input registers of lanes 5
and 6 and the credit input registers, which the port tree clocks up to 95 ps
after the mean, while their inputs have a minimum delay of 0 from the mean.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed views, last run
     - global-route views, this run
   * - die
     - 688.2 x 304.8 um
     - 698.1 x 309.2 um
   * - global-route probe on the placement, 10 iterations
     - not run
     - 142 (M2 57, M4 72, M6 12, M7 0)
   * - global-route probe on the tree, 10 iterations
     - 60,714 (5 iterations, M3 31,664, M5 25,580)
     - 12,260 (M2 3,898, M4 4,353, M6 3,942, M7 12)
   * - M7 resources (derated)
     - 808,198
     - 2,081,513
   * - setup WNS / TNS at SS after the tree
     - -93.8 ps / -1.10 ns
     - -16.2 ps / -0.016 ns
   * - hold WNS / TNS at SS after the tree
     - -199.0 ps / -101.0 ns
     - -96.0 ps / -25.3 ns
   * - setup / hold WNS at FF after the tree
     - +274.1 / -155.1 ps
     - +295.6 / -82.0 ps
   * - hold buffers
     - 8,548 (the cap)
     - 58 (stopped, RSZ-0064)
   * - partitions' flops against the top's registers at SS
     - not balanced (placed view)
     - -1.3 ps
   * - port registers beyond 30 ps of the mean (SS / FF)
     - 50 / 36 of 892
     - 174 / 36 of 890, from -72.8 to +94.2 ps at SS
   * - placed standard cells
     - 60,078
     - 55,427, 8,998 um2

Open
----

The probe on the clock tree database still shows 12,260 of overflow after 10
iterations, against 142 on the placement. Of its 6,575 congested cells, 6,569
are horizontal, and nearly all lie at x = 250 to 300 um from the die's foot
up to y = 50 um, that is in the strip under column 1 and over the south edge
of ``u_port2``, where the router has no horizontal track. The nets there are
mostly the repair buffers' nets and the clock nets of the register and port
trees. Why the tree stage moves so much demand into that spot has not been
found yet.

The full global route stage was stopped in its overflow iterations, at 27 of
50 after 80 minutes and over four minutes an iteration by then, so no
database was written, and its overflow, the repairs on the routed wires and
detailed routing were not reached.

The port tree leaves 174 port registers beyond 30 ps at SS, most of them in
the grant skids and lanes 5 and 6, and those registers carry the worst hold
endpoints. Why hold repair stopped after 58 buffers has not been found.
