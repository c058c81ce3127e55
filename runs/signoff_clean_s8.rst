make signoff from a clean checkout, second attempt
==================================================

The same clone as ``runs/signoff_clean_s7.rst`` was brought to 39ff4a0 and
``make signoff PORT_CORES=8 TOP_CORES=8 SIGNOFF_CORES=8`` was started again.
Its stages rerun on content, so it went on from the partition's first ECO
round. It did not run end to end.

Partition ECO round 1
---------------------

The round repaired as before (setup -7.5 ps and hold +5.0 ps going in, 6
setup and 137 hold endpoints, 336 nets rerouted). Its detailed route stopped
on ``DRT-1231``::

   eco: no access point at u_cache.entry\[1712\]$_SDFF_PN0_/SE, 96 nets around it routed again (attempt 1)

The second route over the kept wires ran 46 minutes (29.8 GB peak) and ended
with 717 violations spread over the whole block, 408 of them on M2 and 179
on M3 (278 metal spacing, 234 shorts, 162 end-of-line keep-outs)::

   [INFO DRT-0267] cpu time = 05:23:35, elapsed time = 00:46:25, memory = 27063.41 (MB), peak = 29751.08 (MB)
   Error: eco.tcl, 105 eco: 717 routing violations left

``make signoff`` then started the partition's sign-off and, since every step
runs, ``top-final``, whose first prerequisite is the same ECO round. The
second copy of the route was killed by the kernel's out-of-memory killer
(26.4 GB) beside the sign-off run (14.6 GB) and an own STA session. The run
was stopped by hand after that.

Fixes (commit 6f08543):

- On ``DRT-1231``, or on violations left by a route over the kept wires,
  every signal wire is destroyed and the block is routed again from its
  guides (``flow/common/eco_route.tcl``), as the top's ECO does in every
  round. The retry with only the pin's neighbours freed is gone.
- ``make signoff`` starts ``top-final`` only when ``port-final`` has passed,
  so that a failed partition stage is not built again beside the partition's
  sign-off.

The restarted round (run from 19:00) showed that this was not enough. The
incremental route stopped on ``DRT-1231`` at the same pin, 12 minutes into
its first pass with 717 violations counted. The full route in the same
session then began its first pass at those 717, went down as the partition's
own route had (25,518, 5,098, 3,837 after the first three passes, against
25,140, 4,181 and 3,048), and stalled at exactly 718 from its fifth pass on::

   [INFO DRT-0199]   Number of violations = 718.

So the router keeps the markers of a stopped run within a session, and the
717 of the first attempt were those markers too. Since commit 6d2bc6c the
partition's ECO writes the database without signal wires and ends, and
``make`` routes it from the guides in a session of its own
(``flow/coho_port/eco_reroute.tcl``), then fills it
(``flow/coho_port/eco_finish.tcl``). The top's ECO, which destroys every wire
before its only route, fails instead of routing twice in one session.

A third fix (commit d47aa40) came from the restart: ``scripts/content_dates.sh``
gave a file whose content had changed the old date as soon as a second make
had read it (``make signoff`` runs sub-makes), so the change was lost to
every later stage. Each file now keeps the date at which its content was
first seen in the build tree.

Partition views and the top's slew
----------------------------------

``make check-flat`` was run on the top of ``runs/top_eco_s7.rst`` (flow
990be86, old partition views). Its first session gave::

   FLAT func ss setup WNS -23.4 TNS -101.4 hold WNS 9.3 TNS 0.0 ps

The worst path runs from ``u_reg_bus.upper_word[7]`` into
``u_port1/reg_req_data_pin[7]``. Timed on the top alone with the same SPEF
it meets setup by 106.1 ps; there the partition pin sees 695.7 ps of slew
after 230.9 ps of wire. In the flat netlist the partition's input buffer
(BUFx2) behind that pin takes 390.7 ps. The views' setup and hold
constraints are scalars, written at a sharp edge, so the top's timing never
saw the slew; and the views carried no slew limit, so neither the flow's
repairs nor the electrical check saw it either. An own STA pass over every
partition input pin found 193 of 1,072 over 320 ps and 55 over 500 ps
(worst 832 ps). The other three flat sessions were stopped to leave memory
for the partition's route.

Fix (commit e7c1e96): each view is written twice in its corner's session,
with a sharp edge and with 80 ps at every data pin. Setup and recovery
constraints come from the second, the rest from the first, and every data
pin gets ``max_transition : 80``. At ``reg_req_data[7]`` the slow view's
setup constraint moves from -94.6 to -69.7 ps and its hold constraint stays
at 129.4 ps. With these views on the old top, the ECO's slew repair found
569 nets to repair (617 buffers, 15 resized drivers), which the top's
placement and global-route repairs now see from the start.

Open
----

- The run was started again at 20:47 from 6d2bc6c. Round 1 stopped on
  ``DRT-1231`` again and wrote the database without wires; the route in a
  session of its own began at 0 violations and ended clean (24,801, 4,381,
  ..., 87, 5, 3, 3, 0), with no antenna violation, in 79.5 minutes at 8
  threads (26.3 GB peak). Rounds 2 and 3 and the top had not run when this
  was written, and the top has not been built with the new views.
- Each round that meets ``DRT-1231`` costs the full route, about 75 minutes
  at 8 threads, on top of the 12 minutes of the stopped one.
