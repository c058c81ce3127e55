Top trial on the partition's pre-ECO views
==========================================

While the clean build of the partition went through its ECO rounds, the top
was built in ``build/`` of the working tree on the views that the clean
build wrote from the partition's first final database (before its ECO
rounds, with the 80 ps pin limits of ``runs/signoff_clean_s8.rst``), with
``make top-grt TOP_CORES=4 PORT_VIEW_DIR=...`` and then the route and the
first ECO round. The aim was to run each top stage once on this machine
before the clean build reaches it. All processes of the trial ran at nice 5
and with the highest out-of-memory score, beside the partition's route at
12 threads.

Global route stopped on EST-0104
--------------------------------

The first attempt failed in the global-route stage, after the port chain
and reroute, at the setup repair that follows::

   [ERROR EST-0104] inconsistent parasitics state
   Error: grt.tcl, 133 EST-0104

The stage called ``global_connect`` for the supplies of the hold buffers and
then ``estimate_parasitics -global_routing``. ``global_connect`` edits the
database outside the resizer's view, and the estimate from global routes
does not clear the nets that it marked, so the next repair refused to start.
The same lines had run in ``top_s7``; the repair commands on this machine
are stricter about it. Since commit ec8330f the supplies are connected once,
after the last repair. The second attempt ran through (17 minutes at 4
threads).

A second fault showed in the same trial. Every make rebuilt the top from its
floorplan, because ``doc/pin_order.csv`` was always older than
``scripts/pin_order.tcl``: ``scripts/content_dates.sh`` dated each file at
the second its content was first seen, and a fresh checkout spread those
dates over the few seconds of the pass. Since commit 7aec8b1 a pass gives
all the files it sees for the first time one date.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - placement
     - +35.0 ps
     - not timed
     - 1,717 slew repairs in the first repair_design, 4,382 buffers
   * - clock tree
     - +2.1 ps
     - +11.3 / +8.9 ps
     - 56,801 cells; 7 delay stages at the registers' root
   * - global route
     - +0.1 ps
     - +11.0 / +10.0 ps
     - no overflow (12.3% of resources used), 57,409 cells, 9,144 um2
   * - detailed route, extracted
     - -92.9 ps (TNS -0.93 ns, 31 endpoints)
     - +8.9 / -25.7 ps
     - 0 violations after 56.5 minutes at 4 threads, 9.8 GB peak

At global route 22 pins are still over their slew limit: 11 of
``u_port1``'s register-request and virtual-time pins (up to 446 ps against
80 ps), six of ``u_port5``'s, the partitions' west clock buffer (363 ps
against 320 ps) and one logic pin. The worst, ``u_port1/reg_req_data[15]``,
is driven by a BUFx24 at the end of a chain of long-wire buffers, whose
last wire carries 45 fF and adds 143 ps. These are the nets that the ECO's
slew repair on the extracted wires is for (``runs/top_eco_s7.rst``).

Extracted, the routed top misses setup at the slot clock-gate enables
(``u_event_dist.gen_port[2].gen_slot[2].u_slot.gen_entry[1].u_gate.u_icg/ENA``,
-92.9 ps) and the arbiters' event registers, the same endpoints as in
``runs/top_grt_s5.rst``, where the route had gained instead. The first ECO
round then ran its repairs through on this machine without ``EST-0104``:
4 delay stages at the partitions' root (difference -91.1 ps), 35 ports
buffered, the clock-slew buffers, and the slew repair on the extracted
wires (35 nets, 1 driver resized, 42 buffers), 430 new or resized cells in
all. Its route from the guides ended with 0 violations, and the extracted
round-1 database meets setup at SS by 0.4 ps with hold +1.3 ps at SS and
-13.1 ps at FF (TNS -50.3 ps), which the second and third rounds are for.
They were not run in the trial.

Port registers
--------------

The clock-tree stage balanced the top's registers against the partitions
with 7 delay stages at the registers' root. That moved the partitions' pins
from 389.5 to 311.2 ps as well, since the clock port's net lost most of its
load, so the balance overshot from +144.4 ps to -66.5 ps. At global route,
the 892 port registers of ``clk`` spread from -15.5 to +35.1 ps about the
mean of all registers at SS (5 beyond 30 ps) and -13.7 to +24.2 ps at FF.
The 81 of ``ring_clk`` spread from -11.7 to +55.6 ps, 12 beyond 30 ps, at
both corners. The specification holds port registers within 30 ps of their
own mean, which ``signoff``'s port skew check judges.
