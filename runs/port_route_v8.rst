Partition, clock tree and routing on RTL v8
===========================================

The whole partition flow rerun from synthesis on RTL v8 (``make port-final``):
synthesis, floorplan, grid, scan and placement at 4 threads, the clock tree and
global route at 4 threads beside other runs, detailed route at 8 threads. At
53% starting utilization the core grew to 159.84 x 126.63 um (v7: 157.36 x
124.47 um), because synthesis gave 75,034 cells against 71,543.

The tree left two port registers 36 ps ahead of the mean at SS, both in the
backlog write buffer's entry 9, against the specification's 30 ps::

   port registers ss: 166, insertion mean 324.4 ps, spread -36.4 to +12.8 ps

The global route stage now starts by giving every port register that is more
than 20 ps early a BUFx2 of its own in front of its clock pin::

   port clock: u_backlog.u_buffer.g_entry[9].entry_bucket[2]$_DFF_P_ 36.4 ps early, buffered
   port registers ss: 166, insertion mean 324.7 ps, spread -17.4 to +12.5 ps

Global routing closed without overflow, at 40.5% of the derated resources.
Setup read 56 ps worse on routed parasitics. Repair at SS and FF, the hold
buffers, and a second setup pass on the final routes (4 endpoints, 3 buffers)
left setup and hold met, so detailed routing was started.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (ideal clock)
     - clock tree
     - global route, before repair
     - global route, after repair
   * - setup WNS / TNS (SS)
     - -0.3 / -0.3 ps
     - -1.1 / -1.1 ps
     - -55.5 ps / -6.4 ns
     - +0.2 ps / 0
   * - hold WNS (FF / SS)
     - not judged
     - +9.4 / +16.1 ps
     - -12.5 ps (FF)
     - +10.0 / +16.3 ps
   * - port registers, spread at SS (mean)
     -
     - -36.4 to +12.8 ps (324.4 ps)
     - -17.4 to +12.5 ps (324.7 ps)
     - -20.1 to +14.5 ps (334.2 ps)
   * - port registers, spread at FF (mean)
     -
     - -19.6 to +12.3 ps (189.2 ps)
     - -13.4 to +12.1 ps (189.4 ps)
     - -15.3 to +14.4 ps (196.5 ps)
   * - overflow
     -
     -
     - 0
     - 0
   * - cells (buffers), SLVT share
     - 73,082 (5,643), 10.7%
     - 78,756 (10,889), 10.5%
     -
     - 79,112 (11,245), 10.5%
   * - cell and tap area, utilization
     - 9,620 um2, 55.9%
     - 10,338 um2, 59.4%
     -
     - 10,366 um2, 59.5%
   * - hold buffers
     -
     - 3,595
     -
     - 295 more

Detailed routing (8 threads) spent 50 minutes on pin access and the first
iteration and ended it with 34,230 violations at 23.6 GB; the second iteration
was at 26,171 after 16 minutes. The route, the fill, the extracted final views,
the ECO and the abstract follow in the same make run, and sign-off after them.
Their figures are not in this record.
