Partition starting utilization after the RTL mends
==================================================

CI's placement step failed on the floorplan check at 6db9677::

   note: starting utilization 54.9%
   CHECK FAIL starting utilization 54.9% is outside 52.0% to 54.0%

The partition's core is fixed (159.840 x 126.630 um, die 162.000 x 128.790
um at the die-area limit), and the floorplan records the synthesized cells
and macros over that core. The layout round of efcfae6
(``runs/layout_s14.rst``) started at the same 54.9% (``IFP-0104 Effective
utilization: 0.549``).

Where the area went
-------------------

The flow's synthesis (OpenROAD-flow-scripts ``synth`` with the partition's
config, 2 threads) was run outside the build on the frozen RTL (8ffc220)
and on the current RTL, and the synthesized databases were measured in
OpenROAD over the fixed core:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells and macros (um2)
     - buffers among them
     - over the core
   * - 8ffc220 (frozen)
     - 10,676.6
     - 7,931 (583.6 um2)
     - 52.75%
   * - efcfae6 (current)
     - 11,108.0
     - 8,345 (612.2 um2)
     - 54.88%

The same synthesis with ``SYNTH_HIERARCHICAL=1`` gives the growth by unit
(its totals are 10,880.2 and 11,388.7 um2, since the kept hierarchy stops
some merging):

.. list-table::
   :header-rows: 1

   * - unit
     - 8ffc220 (um2)
     - efcfae6 (um2)
     - change
   * - u_cache (cand_cache)
     - 3,144.1
     - 3,391.7
     - +247.5
   * - u_backlog.u_buffer (write_buffer, 24 to 33 bits a pending write)
     - 780.0
     - 921.6
     - +141.7
   * - u_prefetch
     - 2,395.8
     - 2,447.5
     - +51.7
   * - u_backlog (backlog_table, excluding its buffer and macros)
     - 64.0
     - 102.5
     - +38.5
   * - u_enq (enq_path)
     - 353.1
     - 369.9
     - +16.8
   * - u_flow.u_buffer, u_tag, u_flow
     - 1,927.1
     - 1,939.5
     - +12.4

Nearly all of it is the 32-bit backlog of review row D4, held in the
cache's sixteen records, the prefetch's owner views and the backlog table's
pending writes (with the deferred carry of row T1), and the adders and
comparators that widen with it.

Two ideas measured and not taken
--------------------------------

- The synthesis's area script (``ABC_AREA=1``) maps the current RTL to
  11,371.4 um2, more than the speed script's 11,073.7 um2 (synthesis report
  areas), so it recovers nothing.
- Removing the synthesis's buffers before the measure (``remove_buffers``)
  leaves 10,495.7 um2, 51.86% of the core. The outline was sized with
  those buffers counted, so that figure would not compare with the 53% of
  the floorplan, and the flow keeps them.

Outcome
-------

The 53% target is missed by 1.9 points and stays open in the README. The
floorplan check keeps its band (52% to 54%); its finding is listed in
``flow/coho_port/listed_misses.txt`` with this reason, and the check passes
only when its findings are exactly the listed ones
(``scripts/checks/listed_misses.sh``; its bad inputs are three check logs in
``tests/cases``, and the bad partition's own check log). Recovering the area
would take a narrower form of the backlog in the cache and the pending
writes; that is not done.
