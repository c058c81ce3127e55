Top ECO on the routed partition views, fill, final views and GDS
================================================================

The top's routed database of ``runs/top_grt_s5.rst`` (routed against partition
views from the partition's global route) was taken through the ECO stage
against the routed partition's abstract of ``runs/port_eco_s6.rst``, then fill,
final views, the modes' constraints and GDS:
``make top-final -o build/coho_sch/7_2_route.odb -o build/coho_port/9_eco.odb
TOP_CORES=8`` (the two ``-o`` keep make from rebuilding what was current).

Getting the ECO through
-----------------------

Four faults stopped the stage before it ran through. Each fix is in the flow.

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix
   * - ``GRT-0703`` in ``repair_timing -setup`` (session before)
     - buffer removal merges two nets' routes, and the incremental router finds
       no segment at the merged pin in routes read back from the database
     - setup repair with ``-skip_buffer_removal``
   * - 1,567,223 violations at 60% of the router's first pass
     - extraction in the ECO's own session left the routed nets so that the
       router routed every net again over its old wires (the partition showed
       the same, 1,204,460)
     - the SPEF comes from a session of its own (``flow/common/extract.tcl``)
   * - ``DRT-1231``, a flop pin without an access point, on an untouched net
       beside the new cells
     - the kept wires around it
     - the nets of the changed cells' neighbours go too, and a stop on
       ``DRT-1231`` reroutes the pin's surroundings and tries again (it cleared
       one pin an attempt)
   * - 10,273 violations left after 64 passes, none of them cleared after the
       fifth
     - the 5,424 rerouted nets could not get past the 51,500 kept ones
     - every signal wire is destroyed after the incremental global route, and
       the whole top is routed again from the guides

Repairs
-------

Extracted against the routed partition views, the route read::

   route ss: setup WNS -69.7 ps, TNS -743.5 ps, hold WNS -10.1 ps, TNS -47.4 ps
   route ff: setup WNS 316.3 ps, TNS 0.0 ps, hold WNS -22.2 ps, TNS -308.3 ps
   eco: top registers 664.1 ps, partition pins 324.0 ps plus 255.1 ps inside, difference -85.0 ps
   eco: 4 delay stages at the partitions' root

The partitions' own tree is 85 ps shorter in the routed views than in the
global-route views that the top's tree was balanced against, so four
BUFx4 stages went ahead of the partitions' clock root. Setup repair resized 47
cells (30 of them to a faster threshold) and added one buffer, to an estimate
of +0.017 ps. Hold repair at a 5 ps margin added 554 buffers. 598 cells were
new or resized.

Routing again
-------------

With every signal wire destroyed and the guides kept, the router took 36
minutes at 8 threads (passes 24,866, 3,506, 2,547, 46, 11, 11, 0; peak
13.5 GB), to 701,330 um of wire against 701,248 um before. No antenna
violation was reported.

Fill
----

The fill stage stopped with ``DPL-0050`` (no fillers for RVTN): the setup
repair had swapped 30 cells to the regular threshold, and the stage offered
only the low threshold's fillers. It now places both.

GDS
---

The first top GDS stopped in the stream-out script, which takes the format
from the file name and got ``8_final.gds.tmp``. The temporary file is now
``8_final.tmp.gds``.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - routed, extracted, global-route partition views
     - after the ECO and the second route, extracted, routed partition views
   * - setup WNS / TNS at SS
     - -69.7 ps / -743.5 ps
     - -8.4 ps / -18.7 ps (8 endpoints)
   * - hold WNS at SS / FF
     - -10.1 ps / -22.2 ps
     - +2.7 ps / +0.2 ps
   * - port registers of clk beyond 30 ps of the mean, SS / FF
     - 99 / 10 (at global route)
     - 83 (-23.2 to +51.2 ps) / 0 (-27.0 to +24.0 ps)
   * - port registers of ring_clk beyond 30 ps, SS / FF
     - 13 at SS (after the clock tree)
     - 0 (-5.5 to +29.5 ps) / 0
   * - slew over 320 ps
     - not reported
     - 54 pins, worst 455.7 ps (``_52120_/D``)
   * - cells, area, SLVT
     - 56,942, 9,095 um2, 0%
     - 57,501, 9,137 um2, 0%

Seven of the eight setup misses are lane counts to the slot clock-gate
enables of ``u_event_dist``, whose gates are clocked about 200 ps before
their registers. The ECO stage does not run ``repair_design``, so the long
wires that the route left over the slew limit stayed. Both need another ECO
round (``repair_design``, and setup repair with a margin against the reroute),
which was not run in this revision.
