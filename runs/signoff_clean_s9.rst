make signoff from a clean checkout, third attempt
=================================================

The machine was new, with an empty ``build/``. A clean clone of 634d398
(later brought to ec8330f, whose changes touch no partition stage) ran
``make signoff PORT_CORES=12 TOP_CORES=8 SIGNOFF_CORES=6`` from 23:18. The
partition went from synthesis to its final views and abstract in 4 hours
53 minutes, and its sign-off and the top's flow then started side by side
at 04:11. The partition's figures up to the first final database equal
those of ``runs/signoff_clean_s7.rst`` to the digit (77,757 cells, 59.1%,
global route setup +6.6 ps and hold +10.0 ps, first final database -7.5 ps
and +5.0 ps), although that run used 8 threads.

Partition stages
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (WNS, TNS)
     - hold
     - slew misses
     - route
   * - first final database
     - -7.5 ps, -20.5 ps
     - +5.0 ps
     - 0
     - 58 minutes at 12 threads, 0 violations, 27.2 GB peak
   * - after ECO round 1
     - -1.3 ps
     - -7.1 ps
     - 19
     - 336 nets; ``DRT-1231`` at ``u_cache.entry[1712]``, so the whole block
       routed again from its guides in a session of its own (59 minutes,
       0 violations, 27.8 GB peak)
   * - after ECO round 2
     - -2.2 ps, -5.4 ps
     - +8.5 ps
     - 32
     - 87 nets; ``DRT-1231`` at ``u_tag.b2_stale``, routed again from the
       guides (59 minutes, 0 violations, 27.4 GB peak)
   * - after ECO round 3 (final)
     - -8.5 ps, -13.8 ps
     - +8.3 ps
     - 41 pins
     - 81 nets, incremental route clean in 29 minutes (31.2 GB peak)

The final database holds 77,953 cells at 59.2% utilization, 12.4% of them
SLVT. Its port registers spread from -11.3 to +33.9 ps about their mean
insertion (299.4 ps) at SS and from -9.7 to +30.1 ps at FF.

Why the rounds do not converge
------------------------------

Each route from the guides lays out every net again, so each round starts
from new wires and new misses, rather than from the few that it repaired.
The slew misses grow from 0 to 41 pins across the rounds, and are all of
one kind. The worst, 379 ps against 320 ps at ``_135662_/A2``, sits on
``net7603``, a BUFx24 that drives 96 gates of the prefetch's age compare
over 82.7 fF, with 229 ps in the wire to its farthest load. The same net is
on the worst setup path (from ``u_backlog.u_buffer.free_count[3]`` to
``u_prefetch.e2_age[0]``). The partition's ECO repairs slew with
``repair_design``, which times its edits without the extracted wires
(``EST-0027``), so it found one slew violation where the extracted timing
counts 32. The top's ECO has had a repair on the extracted wires since
803f0db (``runs/top_eco_s7.rst``); the partition's has not.

The next changes to the partition's ECO, not yet made:

- Repair slew on the extracted wires, as the top does, with the procedure
  moved to the common flow.
- After ``DRT-1231``, route in a session of its own again, but keep every
  wire except those of the changed nets and of the nets around the pin
  without access, so that a round changes only what it repaired.

Partition sign-off
------------------

``signoff run signoff/coho_port.toml -j 6`` on the final views ran 28
minutes beside the top's synthesis and placement::

   FAIL  electrical   7 of 13 items passed, 688 s
           fail slew/func/FF: 41 pins over; worst _135662_/A2 0.379 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed, 697 s
           fail setup/func/SS: -0.008512 ns (at least 0), u_backlog.u_buffer.free_count[3]$_SDFF_PN0_/QN to u_prefetch.e2_age[1]$_SDFFCE_PP0P_/D; 2 of 15846 endpoints miss
   FAIL  ir           2 of 3 items passed, 1593 s
           fail pending/*: nothing fails under the pending row coho_port:ir: remove the row
   SIGNOFF FAIL coho_port (not signed off): 25 passed; failed: ir, slack, electrical

=====================  ==================================  ==========================
figure                 this run                            ``port_s6_record``
=====================  ==================================  ==========================
static IR drop         0.508% (3.56 mV)                    0.804% (5.63 mV)
setup, hold            -8.5 ps (SS), +8.3 ps (FF)          +4.4 ps, +6.8 ps
slew misses            34 to 41 pins                       none
mutants caught         27 of 30, 19 of 20 in control       27 of 30, 19 of 20
port skew              31.6 ps (clocks passes)             21.1 ps
=====================  ==================================  ==========================

The second set of macro-grid straps closed the static IR drop on the real
build, so the ``coho_port:ir`` row is removed and rows for slack and
electrical take its place in ``signoff/pending``.

Open when this was written
--------------------------

- The top's flow started at 04:11 on the final partition views. It takes
  about 5 hours, so it and the top's sign-off and the checks were still to
  run when the working session ended. It stops with the session and goes on
  from its last finished stage when ``make signoff`` is started again on the
  same build folder.
- The partition's slack and slew need the ECO changes above, and every
  partition change also rebuilds the top.
