Partition ECO trial: slew on the extracted wires, late port register, local reroute
===================================================================================

The clean build of ``runs/signoff_clean_s9.rst`` ended its three ECO rounds
at setup -8.5 ps with 41 pins over the slew limit, all loads of ``net7603``
(a BUFx24 with 96 loads in the prefetch's age compare), and with one port
register, ``u_prefetch.owned[109]``, 30.1 to 33.9 ps after the port
registers' mean at every corner. The trial took a copy of that build's last
database (``9_eco.odb``) through further ECO rounds with the flow of the
working tree, in a folder of its own under ``/var/cache``, with the make
rule's steps written out in a script: extraction in its own session, then
``flow/coho_port/eco.tcl``, then ``eco_reroute.tcl`` sessions while a
reroute database is left. All at nice 5 and the highest out-of-memory score.

First round (as the flow's round 1 or 2, 4 threads)
---------------------------------------------------

::

   eco: 1 port registers more than 25.0 ps after their mean at SS
   eco: setup WNS -8.5 ps, hold WNS 8.3 ps, slew 41, capacitance 0
   port skew: u_prefetch.owned\[109\]$_SDFF_PN0_ +33.9 ps, no earlier leaf within 20 um
   eco: slew 1.18 of the limit at 46 loads of net7603, buffers at their groups
   eco: slew 0.92 of the limit at 5 loads of net6981, buffers at their groups
   eco: slew over 90.0% of the limit at SS: 2 nets, 0 drivers resized, 4 buffers inserted
   eco: 22 nets rerouted

The detailed route over the kept wires ran in the ECO's own session, with
no ``DRT-1231``, and ended with 0 violations after about an hour at 4
threads (25.6 to 27.4 GB). Extracted again and timed in a session of its own:

::

   eval ss: setup WNS -16.9 ps, TNS -27.4 ps, hold WNS 24.5 ps, TNS 0.0 ps
   eval ff: setup WNS 264.7 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps
   eval slew 0 cap 0
   port registers ss: 166, insertion mean 299.6 ps, spread -11.0 to +33.6 ps

The slew misses are gone. Setup is worse: the new worst path passes the
buffer put in for ``net6981``, whose five loads the grouping (then cut
along x only) had taken as one group over the block's height, and which
takes 154.8 ps. A new buffer's nets have no parasitics until the next
round's extraction, so the round's setup repair timed it without its wires.
Since then the groups are also cut along y, the last round repairs only pins
over the limit, and a later round repairs setup on the extracted wires. The
port register found no earlier leaf within 20 um: every leaf there is as
late. Read on that database, the nearest earlier one lies 35 um away, and
the reach is now 40 um.

Second round (as the flow's round 3, 6 threads)
-----------------------------------------------

On the first round's database, with the changes above::

   port skew: u_prefetch.owned\[109\]$_SDFF_PN0_ +33.6 ps moved from clknet_leaf_95_clk_regs to clknet_leaf_86_clk_regs (mean +6.0 ps)
   eco: slew over 100.0% of the limit at SS: 0 nets, 0 drivers resized, 0 buffers inserted

Its setup repair resized one cell (WNS +4.2 ps by its own count, which does
not see the moved clock pin's new wire) and added one hold buffer. A first
attempt at this round was stopped by the out-of-memory killer when the top's
sign-off started beside it; the second ran alone beside the top's sign-off
and the checks. Its detailed route over the kept wires (6 changed nets) went
through without ``DRT-1231`` and ended with 0 violations in 56 minutes at 6
threads (29.6 GB peak). Extracted again and timed in a session of its own::

   eval ss: setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 24.4 ps, TNS 0.0 ps
   eval ff: setup WNS 264.7 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
   eval slew 0 cap 0
   port registers ss: 166, insertion mean 299.5 ps, spread -10.9 to +19.7 ps
   port registers ff: 166, insertion mean 175.1 ps, spread -9.3 to +10.9 ps

So two rounds of the changed ECO took the clean build's final database from
setup -8.5 ps, 41 slew misses and a port register at +33.9 ps to setup
+4.2 ps, no slew miss and port registers within -10.9 to +19.7 ps, by the
flow's own timer. ``signoff`` has not judged this database: it is not the
output of the flow's rounds in order, and no final views were written from
it.

What was not exercised: a ``DRT-1231`` in an ECO route, and so the local
reroute after it; the three rounds in order from a first final database.
