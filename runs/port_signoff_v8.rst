Partition, early sign-off on the v8 global route
================================================

``signoff run signoff/coho_port.toml --early build/coho_port/7_1_grt.odb``
on the globally routed v8 partition, with ideal clocks and no parasitics. It
holds both modes' SDC to the specification's clock, uncertainty, derate and port
budget limits, checks that nothing is unconstrained and that every exception has
a reason and matches paths, and judges the taps::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 16 s
   PASS  exceptions   3 of 3 items passed, 404 s
   PASS  constrained  19 of 19 items passed, 404 s
   PASS  sdc          20 of 20 items passed, 405 s
   figures: timed_endpoints=31690 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL coho_port (not signed off): 5 passed

The two exceptions are the case analysis on ``scan_en`` in each mode. The size
check on the v8 netlist passed on its own (67,047 cells without buffers and
ties, against at most 72,000).

The full run on the final database (``make port-signoff``, drc in a run of its
own after the rest) is queued behind the v8 detailed route and had not started
when this record was written, so slack, clocks, electrical, routing, power, IR,
DRC and LVS of the routed partition are not judged here.
