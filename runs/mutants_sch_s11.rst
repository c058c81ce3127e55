Top mutant survivors that the bench let through
===============================================

Five of the top's eleven survivors in ``runs/mutants_sch_s9.rst`` change an
output under the bench's traffic without failing a run. Each got a test
aimed at what it changes, and each test was checked against the mutant by
hand, since the mutant run of the whole top does not fit the machine (its
proof steps run out of memory, see ``signoff/pending``).

How the mutants were applied
----------------------------

The RTL was copied to a scratch folder outside the repository, and each
mutation was written into the copy behind a simulation switch
(``+mut=N``). The copy passes a port number down to the partition's units,
so each mutation acts only in the instance that the draw named (port 4's
prefetch for mutant 3, port 2's flow table for mutant 14, and so on), as in
the mutant run. The copy and the bench were built with Verilator under the
same options as ``signoff``'s bench, and all twelve runs were made with the
check's seed 1. With the switch at 0 every run passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - new test
     - result
   * - 3
     - port 4: the age count of bucket 22 never restarts, at a write-back or at reset
     - ``credit_stall``: age sweep of 128 buckets on every port
     - caught: ``age sweep: port 4 round 1 (buckets 12 to 23): 8 of 16 fillers and 0 probes granted``
   * - 100
     - port 1: cache entry 9 never marks its next-grant request taken
     - ``one_bucket``: frozen next grant in a full cache on every port
     - caught: the seven buckets at entries 9 to 15 get two grants where three were due, for example ``64`` and ``318`` (109 + 209 bytes)
   * - 14
     - port 2: a flow-state drain on bank 0 waits while the picker offers a bucket of its row without reading it, and goes ahead of a read of its row
     - none that catches it
     - survives: a drain waits a cycle more now and then, which reaches the pins only while the flow buffer sits at its mark
   * - 92
     - port 2: invalid cache entry 13 still sends next-grant requests
     - none that catches it
     - survives: the request carries a stale copy, whose result only a busy entry of the same bucket would take
   * - 105
     - port 5: the prefetch ignores the flow buffer's mark
     - none that catches it
     - survives: no grant trace of any run changed

The new tests
-------------

Age sweep (run ``credit_stall``). After the long stall every port has seen
four quarter crossings since the reset, so an age count that never restarts
reads 3. V is stopped. On each port, sixteen 64-byte fillers fill the cache
of the port with its credit spent, and twelve probes of 9,216 bytes behind
them are not admitted, so their records go to the tables with age 0. Credit
for one filler at a time lets the fillers leave one every other cycle while
the prefetch reads the probes back. A probe whose tag was floored would
stand at the head, where the credit cannot cover it, and the fillers stop.
Rounds of twelve probes go through 128 buckets of each port, each bucket
number on two ports (1,024 of the 4,096 age counts per run).

Frozen next grant (run ``one_bucket``). With the port's credit spent,
sixteen buckets of one 64-byte packet fill the cache, each with a next grant
of 0. A second packet to each (100 to 115 bytes) sets its next grant, and a
third (200 to 215 bytes) sent 60 cycles later must count towards the grant
after it. Each bucket must be granted exactly 64, then the second packet,
then the third. A cache that pops nothing starts one computation a cycle,
nearest the head first, so every entry's next grant is frozen long before
the third packet, wherever the entry stands.

What was tried for the other three
----------------------------------

The grant traces (cycle, port, bucket, size) of all twelve runs were
compared with and without each mutant. Mutant 105 changed none. Mutant 14
moved a few grants of port 2 by one cycle in ``line_rate``, and mutant 92
moved grants in ``even_buckets``, all within the timing that the bench's
checks allow because the specification does not fix it.

Mutant 14 can only reach the pins through the flow buffer's mark, where
``enq_ready`` falls: one entry that drains late is one entry less free. We
tried random flow-state bursts on port 2 with its grants held (refused
activations, return events to records in the tables, zero-length events),
24 sequences in all, with the buffer's free count watched in simulation. The
deepest reached exactly 8 free entries, the mark, without a missed cycle,
and the mutant did not lower it. A test for 14 needs a burst built on a cycle
model of the flow buffer, as ``backlog_burst`` was for the backlog buffer,
with the picker offering buckets of the drained rows.

A stale request from entry 13 (mutant 92) is only taken by an entry of the
same bucket that is waiting for its own result, so it needs a record that
changed after its copy was left in entry 13. We found no directed form of
that in the time.

Mutant 105 lets the prefetch read while the flow buffer is at its mark. The
mark exists so that displaced records cannot overrun the buffer, and the
prefetch reads only into free cache entries, so a test needs activations
already past the lookup that meet a cache which the prefetch filled in the
same cycles. That is open.

Bench time
----------

The two tests add 1,726 cycles to ``credit_stall`` (6,628 to 8,354) and 834
to ``one_bucket`` (2,588 to 3,422). The bench's times before and after are in
``runs/bench_workload_s11.rst``.
