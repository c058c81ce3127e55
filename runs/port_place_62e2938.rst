Partition, placement of commit 62e2938
======================================

``make port-place`` in a clean checkout of commit 62e2938 (4 threads, empty
build folder), so that the figures belong to committed sources. Same settings
as ``port_place_v4``. The CI gate ``make ci-place`` then passed on its global
placement in both modes, and ``check_withdrawn.sh`` found no reference to the
withdrawn macro in the netlist or the database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 72,159
   * - placed cells
     - 70,799 (64,269 logic, 6,138 buffers, 392 ties), 7,616 flops, 6 macros
   * - scan flops
     - 7,559 swapped
   * - core
     - 157.4 x 124.5 um from 53% (8,707 um2 of cells, 1,685 um2 of macros), 56.4% placed
   * - WNS / TNS at SS, 5% OCV, 35 ps
     - +1.2 ps / 0
   * - SLVT share
     - 10.6%
   * - run time
     - synthesis 17 min, floorplan to global placement 12 min, detailed placement 5 min

Worst paths::

   slack depth  from_unit  to_unit     startpoint -> endpoint
     1.2    24  u_backlog  u_prefetch  u_backlog.u_buffer.free_count[2] -> u_prefetch.e2_age[0]
     3.2    23  u_flow     u_prefetch  u_flow.u_buffer.free_count[4] -> u_prefetch.p1_age[0]
     3.7    23  u_backlog  u_backlog   u_backlog.g_macro[0].u_macro.u_macro/rdata_out[0] -> u_backlog.u_buffer.g_entry[7].entry_data[22]

The buffers' free counts still reach the age and owned lookups of the
enqueue in one cycle, and the backlog macro's read data reaches the buffer
entries through the forwarding compare. Both are met, with nothing to spare.
Hold is not timed (no clock tree yet), and nothing is routed.
