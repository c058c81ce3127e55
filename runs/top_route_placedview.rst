Top level, global route on the placed partition view
=====================================================

Global route stage of the top (``make -f flow/coho_sch.mk top-grt``, 4
threads) on the clock tree database of ``top_cts_placedview``: 60,078 cells,
routing on M2 to M7 with 0.25 of every layer held back, against the partition
views written from the partition's placement. The run was stopped after 1 hour
49 minutes because it did not converge, and no database was written. Detailed
routing was not started.

What the router did
-------------------

Pin access took 20 minutes. The router then ran its 50 extra iterations
against overflow, took the double-spacing rule off one gated clock net and
started the 50 iterations again::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_event_dist.gen_port\[1\].gen_slot\[2\]...
   [INFO GRT-0102] Start extra iteration 1/50

A probe on the same database (``reports/grt_probe_congestion.rpt``) took the
non-default rules off all 428 clock nets and stopped after five iterations to
show where the overflow stands::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1366520        289321           21.17%             4 /  0 / 1681
   M3             1724979        349018           20.23%             1 /  2 / 31664
   M4             1325896        324611           24.48%             4 /  0 / 858
   M5             1276477        113483            8.89%             1 /  1 / 25580
   M6              841460        158665           18.86%             7 /  0 / 708
   M7              808198          3652            0.45%             0 /  1 / 223
   Total          7343530       1238750           16.87%            17 /  4 / 60714

Cause
-----

Of the overflow in the report's 12,139 cells, 10,013 lie over the partitions,
in cells that the router gives no vertical capacity at all (7,347 over the
lower row, 2,666 over the upper row). The plan brings the upper row's buses to
the strip over the lower row on M7, which the partitions' LEF leaves free, but
the router uses 0.45% of M7 and sees none of it as capacity over the blocks,
so those nets are laid across the partitions on the 2D grid and overflow
there. The rest (1,338) is horizontal, in the strip under ports 0 to 3, where
the lane buses meet the event distributor's slots and their gated clock nets.

Timing on the probe's global route, with the test pins free and the partition
paths left out: setup WNS -255.9 ps, TNS -34.3 ns at SS, +164.5 ps at FF; hold
WNS -333.4 ps at SS and -284.2 ps at FF, before any repair on the routed wires.
The worst setup endpoints are the enables of the event distributor's clock
gates and the credit and grant counters.

Next
----

Find why the global router gives M7 over the partitions no capacity (the
partition grid's halo, the M7 straps, or the blocks' own blockage) and let the
upper row's buses use it. Give the clock nets no double-spacing rule in the
strip, or route them on M5 and M7 only. Only then rerun from the clock tree, and
judge the run again at global route. Against the placed view the partition
boundary timing means nothing, so the same must be repeated on the routed view.

.. list-table::
   :header-rows: 1

   * - figure
     - stock stage
     - probe (no NDR, 5 iterations)
   * - run time
     - stopped at 1 h 49 min
     - 9 min
   * - overflow
     - not converged after 50 iterations
     - 60,714 (M3 31,664, M5 25,580)
   * - wire length
     - not reported
     - 835,486 um
   * - setup WNS / TNS at SS
     - not reached
     - -255.9 ps / -34.3 ns
   * - hold WNS at SS / FF
     - not reached
     - -333.4 / -284.2 ps
   * - DRC count
     - not routed
     - not routed
