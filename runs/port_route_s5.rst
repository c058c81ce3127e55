Partition on the frozen RTL, routed, ECO and GDS
================================================

The partition was built from a clean ``build/`` on the RTL of 8ffc220 with the
flow of ce0eeff: ``make port-grt PORT_CORES=8``, then ``make port-final
PORT_CORES=12`` for the detailed route, fill, final views, ECO and the views
after the ECO. Synthesis through global route took 43 minutes.

Margins at global route
-----------------------

The first routed partition (``port_route_s3``) lost 18 ps of setup between
the global-route estimate and extraction, and 46 wires from the input buffers
to the pin registers broke the 320 ps slew limit. The global-route stage now
repairs with a slew margin of 25%, a capacitance margin of 15% and a setup
margin of 10 ps::

   WNS 10.0 ps
   TNS 0.0 ps
   hold WNS 9.8 ps, TNS 0.0 ps
   cells 77807 (logic 66712, buffers 10711, ties 384), flops 7707, taps 2695, macros 6

Detailed route
--------------

At 12 threads the router closed in 58 minutes (passes 25,032, 4,483, 3,373,
60, 5, 4, 4, 0) at a peak of 27.0 GB, with 584,732 um of wire. For the first
15 minutes a second route of the same database at 4 threads ran beside it,
started by a fault in the Makefile (the top's build on other partition views
still depended on the partition abstract). It was stopped. It shared the log
file, so the log's first pass is interleaved, but the database and reports
come from the 12-thread run alone. The Makefile was fixed in c37fb81.

Extraction and ECO
------------------

Extracted, the route missed setup by 20.9 ps on six endpoints, from the cache
entries to the tag stage, with 81 ps of clock skew against the path::

   u_cache.entry[1847]$_SDFF_PN0_/CLK   339.5 (launch clock)
   u_tag.b1[47]$_DFF_P_/CLK             258.4 (capture clock)
   slack                                -20.9

No wire broke a slew or capacitance limit. The ECO stage resized six cells
and added 144 hold buffers for the endpoints under its 10 ps hold margin,
rerouted 362 nets in 30 minutes (peak 30.6 GB) to no violations, and wrote the
final views and abstract again.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - detailed route, extracted
     - after the ECO, extracted
   * - setup WNS / TNS at SS
     - +10.0 ps / 0
     - -20.9 ps / -45.6 ps
     - 0.0 ps / 0
   * - hold WNS at FF
     - +9.8 ps
     - +3.9 ps
     - +6.9 ps
   * - slew and capacitance misses
     - 0
     - 0
     - 0
   * - port registers at SS, spread (mean)
     - -16.0 to +25.1 ps (330.8 ps)
     - -10.6 to +24.7 ps (301.9 ps)
     - -10.6 to +24.8 ps (302.2 ps)
   * - port registers at FF, spread (mean)
     - -12.0 to +24.4 ps (191.3 ps)
     - -9.4 to +23.2 ps (176.0 ps)
     - -9.4 to +23.3 ps (176.3 ps)
   * - cells, utilization
     - 77,807, 59.1%
     - 77,807, 59.1%
     - 77,979, 59.2%
   * - SLVT share
     - 12.4%
     - 12.4%
     - 12.4%
   * - router violations
     - overflow 0
     - 0
     - 0

The picture ``runs/coho_port_route.png`` shows the routed GDS (M2 to M9) and
was drawn by ``scripts/gds_picture.py``. The register-file macros along the
north edge have no layout in the kit and show only their outlines and pins.

These are the flow's own figures. The sign-off run on this database is in
``runs/port_signoff_s5.rst``.
