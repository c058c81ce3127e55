Partition ECO rounds: macro clock buffers on the straps
=======================================================

The partition of ``port_route_s5`` (RTL 8ffc220) missed static IR drop at
sign-off by 0.11 points, at one cell: the register files' clock buffer
``clkbuf_macro_2`` (BUFx12f) in the channel between backlog macro 0 and flow
bank 0. The ECO stage was changed to fix it on the routed database and was run
again from ``8_final.odb`` with ``make port-final PORT_CORES=12`` (flow of
1f5ce87 and the commit that adds this record).

Cause of the drop
-----------------

Sign-off's voltage map had 17 nodes over 0.8%, all on one rail segment at
y = 124.47 um between x = 41.7 and 43.8 um::

   0.448%  x 39.47  beside the M5 strap at x 39.37
   0.618%  x 40.42
   0.824%  x 41.72
   0.907%  x 42.39  clkbuf_macro_2

The core grid's M5 straps stop at the macro grid's 2 um halo, so the rail
segment beside the macro is fed from one strap only, and the buffer sat 3.02 um
beyond it. The clock tree stage places each macro's buffer 3 um beside its
macro, where the straps end.

Fix
---

The ECO moves each macro clock buffer whose centre lies more than 1 um from a
core-grid VDD strap onto the nearest one, and lets the legalizer shift its
neighbours in the row (``flow/coho_port/strap_buffers.tcl``). Three of six
moved (2.32, 1.67 and 3.02 um off). Their nets and the neighbours' nets were
routed again with the timing repairs.

Two faults of the ECO stage came up on the way:

- Extraction inside the ECO's own session left the routed nets so that the
  detailed router routed every net again over its old wires (1,204,460
  violations at 30% of the first pass, stopped; the memory then ran out with
  the top's ECO beside it). The SPEF now comes from a session of its own
  (``flow/common/extract.tcl``), and the first pass ended with 909.
- The ECO read the final views' SPEF, which a previous ECO had already
  replaced, so a second ECO on ``8_final.odb`` timed the wrong parasitics.

Rounds
------

Each round's reroute moves some wires, so the stage runs three rounds, the last
one repairing setup with a 3 ps margin.

.. list-table::
   :header-rows: 1

   * - round
     - input (extracted)
     - repair
     - nets rerouted
     - router passes
     - after (extracted)
   * - 1
     - setup -20.9 ps, hold +3.9 ps
     - 3 buffers moved, 6 resized, 144 hold buffers
     - 395
     - 909, 334, 311, 1, 1, 0
     - setup 0.0 ps, hold -0.3 ps (two scan shift paths)
   * - 2
     - setup 0.0 ps, hold -0.3 ps
     - 32 hold buffers
     - 80
     - 220, 163, 162, 1, 0
     - setup -0.04 ps (one cache entry), hold +6.6 ps
   * - 3 (3 ps setup margin)
     - setup -0.04 ps, hold +6.6 ps
     - 3 cells to a faster threshold, 1 hold buffer
     - 9
     - 150, 85, 85, 8, 2, 2, 0
     - setup +4.4 ps, hold +6.8 ps

Each round's detailed route took 25 to 36 minutes at 12 threads however few
nets it rerouted, with a peak of 31.8 GB.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``port_route_s5`` after its ECO
     - after the three rounds
   * - setup WNS / TNS at SS
     - 0.0 ps / 0
     - +4.4 ps / 0
   * - hold WNS at FF
     - +6.9 ps
     - +6.8 ps
   * - port registers at SS, spread (mean)
     - -10.6 to +24.8 ps (302.2 ps)
     - -10.5 to +23.7 ps (302.1 ps)
   * - port registers at FF, spread (mean)
     - -9.4 to +23.3 ps (176.3 ps)
     - -9.3 to +16.5 ps (176.2 ps)
   * - cells, utilization, SLVT
     - 77,979, 59.2%, 12.4%
     - 78,020, 59.2%, 12.4%
   * - farthest macro clock buffer from a core strap
     - 3.02 um
     - 0.87 um

These are the flow's own figures. The sign-off run on this database is in
``runs/port_signoff_s6.rst``.
