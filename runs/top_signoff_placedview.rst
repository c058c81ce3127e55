Top level, partial sign-off on the clock tree database
=====================================================

The routed top did not exist yet, so ``signoff run`` was pointed at the clock
tree database of ``top_cts_placedview`` through a copy of
``signoff/coho_sch.toml`` in the build area whose only change is
``odb = "build/coho_sch/6_cts.odb"`` and no GDS. Two runs, one thread each.

Crossings
---------

``--only crossings --out build/signoff/top_crossings_draft``. The first run
failed with 91 crossings and no entry::

   fail unlisted/func: 91 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
   to u_ring_rst.stage2 (ring_clk), ring_rst_n (asynchronous) to u_ring_rst_core.stage2 (clk),
   rst_n (asynchronous) to u_core_rst.stage2 (clk) and 7 more.

The configuration now lists the request and acknowledge synchronizers, the
request fields and the read data as qualified by them, and both resets (in the
functional mode). The second run passed 7 of 7 items in 151 s.

Layout and structure
--------------------

``--only size,structure,placement,macros,grid,sdc,constrained,exceptions
--out build/signoff/top_cts_checks``:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - cause and fix
   * - size
     - pass
     - 41,824 synthesized cells
   * - placement, macros
     - pass
     -
   * - structure
     - fail
     - the 80 reserved enqueue bits ([63:54] of each lane) are unread and the 64 grant bits [31:24] are constant. Both are the interface's, and are now listed under ``[[allow]]``
   * - grid
     - fail
     - 25,328 supply pins of cells added by the repairs were on no net. Every stage from the clock tree on now runs ``global_connect`` before it writes
   * - sdc, constrained, exceptions
     - error
     - ``extraction found no routed net``: these need the routed database

Not run: every other check, which needs the final database and GDS
(``build/coho_sch/8_final.odb`` and ``8_final.gds``, not yet built). The IR
drop against the bumps of ``[power]`` and the port-register skew at sign-off's
corners are therefore not measured.
