Layout round of the mended RTL: partition stages
================================================

The build folder of the earlier clean build did not survive into this
working session, so the round starts from an empty ``build/``: a clone of
efcfae6 (the RTL of review rows D1 to D4 and T1) ran ``make port-final
PORT_CORES=10``, with synthesis to the scan stage taken from a run at 6
threads of the same commit's partition inputs (those stages do not depend
on the thread count). ``make top-place TOP_CORES=8`` ran beside the
partition's detailed route on the partition's global-route views.

Partition
---------

.. list-table::
   :header-rows: 1

   * - stage (end, UTC)
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement (19:32)
     - +1.0
     - +8.8
     - 76,074 cells, 8,059 flops, 57.8%
   * - clock tree (19:41)
     - +0.3 (TNS 0)
     - +7.4
     - port registers -28.9 to +17.6 ps at SS (174 registers)
   * - global route (19:55)
     - -53.3 before repair, +24.3 after
     - +9.1
     - no overflow (M2 70.0%, M3 63.5%); port registers -11.0 to +16.2 ps
       at SS; 82,446 cells, 61.8%
   * - detailed route (21:02, 66 minutes)
     - not timed
     - not timed
     - 0 violations, peak 28.1 GB
   * - final, extracted (21:05)
     - -2.3 (TNS -4.1)
     - +0.3
     - port registers -10.1 to +18.0 ps at SS, -9.0 to +11.9 ps at FF;
       10.3% SLVT

The clean build of the earlier RTL read +25.1 ps at global route
(``runs/signoff_clean_s11.rst``), so the timing changes of row T1 bring the
widened backlog and the keyed hash back to where the block stood. The worst
endpoints after the clock tree are now the lookup stage's age reads
(``u_flow.clear_busy`` to ``u_prefetch.e2_age[1]``, +0.3 ps) and the
cache's write-back register, not the backlog table.

Extraction took 26.6 ps from the global route's +24.3 ps, near the median
of the correlation record, and left five endpoints within 2.3 ps of the
limit, all from the backlog buffer's free count to the prefetch's owned
bits::

   -2.3    19  u_backlog  u_prefetch  u_backlog.u_buffer.free_count[4]$_SDFF_PN1_/QN -> u_prefetch.owned[86]$_SDFF_PN0_/D

The ECO rounds follow on the extracted wires.

Top through placement
---------------------

``make top-place TOP_CORES=8`` ran from 19:58 beside the partition's
detailed route, on the views written from the partition's global route:
synthesis, floorplan (channels 10.368 um across, 10.530 um between rows),
grid, scan (chains 0 to 10 of 1,141 to 1,148 flops on ``clk``, chain 11 of
117 on ``ring_clk``) and placement, which ended at 20:12 with every loaded
input's buffer within 20 um of its pin and ``WNS: 10.9 ps``. The clock tree
and the later stages wait for the partition's final views.

ECO round 1 (from 21:14) read the extracted database as the final report
did and repaired the slew and the clock leaves, then began to route the
touched nets again::

   eco: setup WNS -2.3 ps, hold WNS 0.3 ps, slew 0, capacitance 0
   eco: 5 clock nets with a register clock pin over 55 ps
   eco: slew over 90.0% of the limit at SS: 1 nets, 0 drivers resized, 1 buffers inserted
   eco: 418 nets rerouted

The round's route, the later rounds, the views and ``signoff`` at both
levels had not run when this record was written.
