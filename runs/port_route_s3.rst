Partition, first routed database and GDS
=========================================

The partition was taken from global placement to GDS on the RTL of commit
a146ea8 with the scan stitch of bd59a7e (``make port-grt PORT_CORES=8``, then
the detailed route at 8 threads and ``make port-final`` at 4 threads, flow of
commit 35387ff). Its RTL has since changed twice (21e9d89, 8ffc220), so this
layout is a trial of the stages, not the hand-off. The same flow on the RTL of
8ffc220 stands at global route in ``build/coho_port_s4``.

Detailed routing
----------------

The last detailed route (``port_route_v8``) spent 40 minutes on its first pass
and an hour on each of the next, and still had 5,814 violations a third of the
way through its third pass. Most were end-of-line rules on M2, where global
routing had put 63% of the capacity to use while M5 and M6 stayed at 15 to
20%::

   Viol/Layer          M1     V1     M2     V2     M3 ...
   EOL                  0      0   2557      0    472
   eolKeepOut           0      0  13164      0   1606

We gave every cell one free site on each side in global and detailed
placement, and held back more of M2 and M3 from the global router (0.5, 0.4,
0.2 and 0.1 of M2, M3, M4 and M5 to M6, in place of 0.25 everywhere). M2 demand
fell from 304,602 to 219,517 and M5 and M6 took twice their former share, with
no overflow. Utilization at global route stayed at 59.3%.

.. list-table::
   :header-rows: 1

   * - pass
     - ``port_route_v8``
     - this run
   * - 0
     - 34,230 (40 min)
     - 25,304 (36 min)
   * - 1
     - 6,427 (61 min)
     - 4,044 (58 min)
   * - 2
     - 5,814 at 60%, stopped
     - 3,329 (46 min)
   * - 3
     -
     - 100
   * - 4 to 6
     -
     - 4, 4, 0

The route closed with no violations after 2 hours 55 minutes at a peak of
26.7 GB, with 593,381 um of wire.

Timing on the extracted layout
------------------------------

Extraction cost 18 ps of setup against the global route's estimate. The worst
paths run from the cache's entries into other entries (21 cells deep), and the
port registers' inputs break the slew limit where the input buffers drive long
wires::

   WNS -16.6 ps
   TNS -394.6 ps
   hold WNS 5.3 ps, TNS 0.0 ps
   vtime_pin[1]$_DFF_P_/D   320.00  473.27 -153.27 (VIOLATED)

The ECO stage (repair_design, setup and hold repair, incremental route on 357
nets) was still routing when this record was written.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route (after repair)
     - detailed route, extracted
   * - setup WNS / TNS at SS
     - +1.5 ps / 0
     - -1.9 ps / -7.9 ps
     - +1.6 ps / 0
     - -16.6 ps / -394.6 ps
   * - hold WNS at FF
     -
     - +9.7 ps
     - +10.0 ps
     - +5.3 ps
   * - port registers at SS, spread (mean)
     -
     -
     - -14.9 to +17.4 ps (299.5 ps)
     - -10.0 to +25.5 ps (273.3 ps)
   * - cells, utilization
     - 72,932, 55.8%
     -
     - 78,550, 59.3%
     - 78,550 and fill
   * - overflow, DRC
     -
     -
     - 0
     - 0 router violations
   * - slew and capacitance misses
     -
     -
     -
     - 46 and 1

Not yet run on this database: the sign-off checks after the ECO, and the
views after the ECO. The pre-ECO final views were given to ``signoff`` (out
folder ``port_pilot8``); its results are in ``runs/port_signoff_pilot.rst``.
