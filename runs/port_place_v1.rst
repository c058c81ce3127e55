Partition, first synthesis and global placement
===============================================

Run of the partition flow (``make port-global-place``) on the first complete
partition RTL, CACHE_DEPTH 24, ORFS synthesis with ``-noabc`` and an empty
adder map, LVT, RVT and SLVT allowed, 4 threads. Timing at SS with 5% OCV,
35 ps setup uncertainty, scan flops swapped in.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 102,182 (90,317 logic including 8,588 flops and 32 clock gates, 11,863 buffers) and 6 macros
   * - standard-cell area
     - 11,656 um2, plus 1,685 um2 of macros
   * - SLVT share
     - 16.7%
   * - core at 53%
     - 178.5 x 141.5 um
   * - WNS / TNS at global placement
     - -707.7 ps / -4,073 ns
   * - placement overflow
     - routability target not reached (weighted 1.166 after six passes)
   * - run time
     - synthesis 13 min, global placement 35 min

The worst paths all start at the backlog table's stage-2 bucket register::

   slack(ps) endpoints  start -> end
   -707.7  1032  u_backlog.e2_bucket[1] -> u_cache.entry[*]            depth 43
   -689.2  1048  u_backlog.e2_bucket[1] -> u_backlog.u_buffer.data[*]   depth 43
   -670.8  2278  u_backlog.e2_bucket[1] -> u_prefetch.age[*]
   -445.3    36  u_flow.clear_busy -> u_backlog macro wen_in
   -343.6  2300  u_cache.entry[*] -> u_cache.entry[*]   (insert/pop loop)

Cause. The backlog read data is looked up in the 16-entry pending-write buffer
by bucket and then feeds the enqueue add, the cache's in-place add, both
buffers, the age counts and ``tag_update`` in the same cycle, 43 cells deep.
The write drains reach the macros' write enables straight from the buffers'
free counts, across the partition. The cache's own insert and pop loop is 344
ps short without the precomputed compare vector.

Size. The partition is four times the estimate of 24,000 cells: the 512-bucket
bitmaps and age counts (2,048 flops), the 131-bit cache entries and the two
16-entry forwarding buffers were not in the estimate. With ``-noabc`` the
logic cells also exceed the size bar of 1.5 times the limit's 48,000.

Fix that followed. CACHE_DEPTH 16, the nearest in its range to the estimate;
the enqueue's owner operations act on a bucket match alone, without the 512:1
owned lookup in front; the cached backlog add is applied after the sort shift;
the stage-2 lookup is to be registered and the macro write ports registered at
the macros. Synthesis with ABC is being weighed against ``-noabc`` for size.
