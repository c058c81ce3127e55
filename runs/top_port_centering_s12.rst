Top trial: clock tree and global route on the new views, and the ECO's port-register centering
=============================================================================================

The clean build of this session (``runs/signoff_clean_s12.rst``) placed the
top beside the partition's detailed route, on partition views written from
the partition's global route by the partition's own abstract stage
(``abstract: 464 check values derated, 51 clock-to-output arcs with early
twins 23.3 to 35.6 ps earlier`` at SS, insertion 227.1 / 325.3 ps min / max at
SS). This trial ran the top's clock tree and global route stages on a copy of
that placement, with those views (``FLOW_CORNERS="ss ff"``, test pins free,
4 threads, nice 5), from an export of commit 445547f, in a folder of its own
under ``/var/cache``. It judges the flow before the clean build's own top
stages, which read the partition's final views.

Stage figures (the flow's own report; port registers against the mean of all
registers of their clock)::

   cts ss: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 12.9 ps, TNS 0.0 ps
   cts ff: setup WNS 343.4 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
   cts taps after repair ss: 51 groups, insertion 576.3 to 602.1 ps, spread 25.8 ps
   port registers ss clk: 891, mean of all 12625 registers 588.1 ps, ports from -8.9 (...) to +23.8 (...), 0 beyond 30 ps
   grt ss: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps
   grt ff: setup WNS 329.0 ps, TNS 0.0 ps, hold WNS 2.1 ps, TNS 0.0 ps
   port registers ss clk: 891, mean of all 12625 registers 624.6 ps, ports from -14.0 (u_grant_collect.gen_port[7].u_skid.gen_entry[1].stored_data[17]$_DFF_P_) to +22.8 (u_grant_collect.gen_port[0].u_skid.level[2]$_SDFF_PN0_), 0 beyond 30 ps
   port registers ff clk: 891, ... ports from -11.7 (...) to +20.2 (...), 0 beyond 30 ps
   cells 54227, 8820 um2, SLVT 0.0%

The global route stage took 1,022 s. No overflow was reported.

Centering on the global routes
------------------------------

``center_port_registers`` (``flow/coho_sch/port_skew.tcl``), which the top's
ECO rounds 1 and 2 now run on the extracted wires, was run on the trial's
global-route database with the global route's parasitics, as a test of the
procedure (the script is not part of the repository). Against the port
registers' own mean, as ``port_clocks`` measures::

   eco port skew ss: 891 port registers, mean 635.8 ps, spread -25.1 to +11.7 ps, 0 late and 2 early beyond 22 ps
   port skew ss: mean 635.8 ps, 2 delay buffers for 1 early groups
   eco port skew ff: 891 port registers, mean 393.4 ps, spread -20.3 to +9.7 ps, 0 late and 0 early beyond 22 ps
   (after legalisation and the incremental route)
   eco port skew ss: 891 port registers, mean 635.9 ps, spread -21.9 to +16.7 ps, 0 late and 0 early beyond 22 ps

The first run stopped with SIGFPE in ``dpl::Opendp::pointOffMacro``, called
from ``insert_buffer``'s legalisation, since no detailed placement had run in
the session; the ECO now sets the detailed placer up first with every cell
locked (``init_detailed_placer``). The two stages moved the group of
``u_grant_collect.gen_port[7].u_skid.gen_entry[1]`` by 41.9 ps, 21 ps a
stage at SS, where the call assumed 15 ps, so the ECO's step is now 21 ps.

Not run: detailed routing, extraction and the ECO on this trial. The late
side (a register moved to an earlier leaf) had nothing to do here.
