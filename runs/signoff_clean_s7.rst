make signoff from a clean checkout, first attempt
=================================================

``make signoff PORT_CORES=8 TOP_CORES=8 SIGNOFF_CORES=8`` was started in a
fresh clone of 7f2ae08 with an empty ``build/`` (the partition's synthesis
had been built in it from 567e8c0, whose synthesis inputs are the same). It
did not run end to end.

What ran
--------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - partition synthesis to detailed route
     - 77,757 cells, 59.1% after global route; detailed route 72 min at 8
       threads to 0 violations, 24.9 GB peak
   * - partition fill and first final views
     - setup -7.5 ps (TNS -20.5 ps), hold +5.0 ps, port registers -11.0 to
       +31.6 ps at SS
   * - partition ECO round 1
     - repairs made (336 nets rerouted), then its detailed route was killed by
       the kernel's out-of-memory killer 2.5 minutes in, at 22 GB, while the
       top's ECO route of ``runs/top_eco_s7.rst`` ran beside it. So
       ``port-final`` failed, and ``top-final`` with it.
   * - ``signoff`` on the partition's first final views
     - SIGNOFF FAIL: 26 passed; failed: slack (setup -7.5 ps, before the
       ECO); open: ir
   * - ``signoff`` on the top
     - SIGNOFF FAIL: nothing of the top had been built in the clone

The partition's ir, read before the ECO rounds that move the macro clock
buffers onto the core straps, was 0.735% on VDD and 0.814% on VSS, both at
``clkbuf_macro_2`` (42.55, 124.47), the buffer that the first ECO round
moves. The register files no longer hold the worst point (0.804% at flow
bank 0 with the old macro grid).

Cause and fix
-------------

The clean run and a top ECO were started side by side, and the two detailed
routes (22 GB and 12.5 GB) with a sign-off process over 20 GB took the
machine's 47 GB. The clean run has to run alone, or beside nothing over a few
gigabytes, on this machine. It takes about 4 hours for the partition and 5
for the top, so it does not fit one working session and has to be resumed:
its stages rerun on content (``scripts/content_dates.sh``), so a second
``make signoff`` in the same clone continues from the partition's ECO.
