Partition, placement after the timing restructure
=================================================

Partition flow (``make port-place``, 4 threads) on the restructured partition
RTL with CACHE_DEPTH 16, the state of the partition sources just before commit
2c91b5a. Synthesis uses ABC and LVT, RVT and SLVT. Timing at SS with 5% OCV,
35 ps setup uncertainty and scan flops in, ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - first run (``port_place_v1``)
     - this run
   * - cells
     - 102,182
     - 69,564 placed (63,013 logic, 6,159 buffers, 392 ties), 7,522 flops
   * - WNS / TNS
     - -707.7 ps / -4,073 ns (global placement)
     - +0.7 ps / 0 (detailed placement)
   * - SLVT share
     - 16.7%
     - 10.4%
   * - utilization
     - 53.0% at the floorplan
     - 53.0% at the floorplan, 56.3% placed (19,407 um2 core)

The worst paths now sit in the cache's own loop and in the buffer free count
feeding the enqueue lookups, 22 to 26 cells deep::

   slack depth  from_unit  to_unit     startpoint -> endpoint
     0.7    24  u_cache    u_cache     u_cache.head_bucket[6] -> u_cache.entry[784]
     1.6    22  u_flow     u_cache     u_flow.clear_busy -> u_cache.writeback_backlog[17]
     1.9    24  u_flow     u_prefetch  u_flow.u_buffer.free_count[3] -> u_prefetch.e2_owned

What changed since the first run: owner-match bits and pending-write compares
a cycle ahead, the cache write-back through a register, enqueue bitmap lookups
a cycle ahead with corrections for the same cycle's edits, parallel-prefix
adders and carry-save products in the loops, window arithmetic on the quarter
bits only, CACHE_DEPTH 16 and ABC in synthesis.

Not checked in this run: hold (no clock tree yet), routing, and the size
check, which needs the logic cells under 72,000 (63,013 here).
