Partition, global and detailed route on RTL v7
==============================================

Global route (``make port-grt``, 8 threads) on the v7 clock tree database with
the macros on their own clock buffers. Signals route on M2 to M6 and the clock
on M4 to M6, with a resource adjustment of 0.25 on every layer. Repair after
routing runs at SS and FF on global-route parasitics.

Routing closed without overflow on the first pass, at 40% of the derated
resources::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          2411352        970458           40.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 706968 um

Setup read 77 ps worse on routed parasitics than after the tree. The worst
endpoints are clock gate enables and the backlog buffer's free count into the
prefetch, 19 to 23 cells deep. Repair closed setup (+0.8 ps), but the hold
buffers that followed were legalized next to a clone on a 55-load enable net,
and after the incremental reroute that path stood at -52.5 ps::

   29   23.5   60.4  174.8  977.8 ^ clone13894/Y (BUFx8_ASAP7_75t_R)
   ...
   -52.5   slack (VIOLATED)   u_backlog.u_buffer.free_count[3] -> u_prefetch.e2_active

The stage now repairs setup once more on the final routes before it writes
the database.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (estimate)
     - routed, before repair
     - routed, after repair
   * - setup WNS (SS)
     - +0.2 ps
     - -77.2 ps
     - -52.5 ps (2 endpoints under -1 ps)
   * - hold WNS (FF)
     - +9.9 ps
     - -10.2 ps
     - +9.4 ps (290 hold buffers)
   * - overflow
     -
     - 0
     - 0
   * - cells, SLVT share
     - 74,546, 11.0%
     -
     - 74,877, 11.2%
   * - utilization
     - 59.3%
     -
     - 59.4%

The check of antennas on the global routes ran for over 12 minutes without
result and was stopped. The ASAP7 technology LEF has no antenna rules and the
kit no diode cell (GRT-0246), so that check now waits for the detailed routes.

Detailed routing of this database (4 threads, beside the v8 placement) took 15
minutes for pin access and was killed by the kernel's OOM killer at 70% of the
first iteration, 59 minutes in, at 17.3 GB, while two 15 GB equivalence runs
of another level shared the machine::

   Completing 70% with 14929 violations.
   elapsed time = 00:59:04, memory = 17305.96 (MB).
   Killed

So v7 has no routed database. The v8 run routes with 8 threads and nothing
else of ours beside it.
