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
     - survives: the request carries a stale copy, whose result only a busy entry of the same bucket would take (caught in the second round below)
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

Second round: 14, 92 and 105
----------------------------

This round took the mutants from ``signoff``'s own mutant netlist instead of
hand-written copies. The mutant run of the clean build (commit 09e1d10,
whose RTL is the frozen RTL, unchanged since) left ``mutated.v`` and
``mutants.csv`` in its mutants folder. The netlist holds all 150 candidate
changes behind one select, and ``+signoff_mutant=N`` turns on mutant ``N``.
The bench was built against that netlist with the check's own Verilator
command (its ``rtl15.sv`` in place of ``coho_sch.sv``) and run with the
check's options, ``+verilator+seed+1 +verilator+rand+reset+1``. With the
select at 150, which is no mutant, every run passes. The three lines of
``mutants.csv``:

.. code-block:: text

   14,all,survived,"rtl/port/flow_table.sv:117: u_port2.u_flow.g_bank[0].prefetch_read inverted in 'enqueue_here || prefetch_read', in the logic of u_port2.u_flow.drain_written"
   92,control,survived,"rtl/port/cand_cache.sv:137: u_port2.u_cache.g_entry[13].value[131] stuck at 1 in '!found && item.valid', in the logic of u_port2.u_cache.request_select"
   105,control,survived,"rtl/port/coho_port.sv:298: 'flow_free < 5'd8' stuck at 0, in the logic of u_port5.u_prefetch.pause"

Mutant 92 is caught
~~~~~~~~~~~~~~~~~~~

Bit 131 of a cache entry is its valid flag, so port 2's entry 13 asks for a
next-grant computation while it is empty. A pop that shrinks the cache
moves every entry up by one and fills the last with zeros, so after a few
such pops the empty entries at the tail hold bucket 0 with every field at 0,
and they are not busy. When such an entry reaches entry 13 and no valid
entry asks in the next cycle, entry 13 sends that record to
``tag_update``. Three cycles later the result for bucket 0 (a next grant of
0 bytes) is taken by whichever valid entry of bucket 0 is busy waiting for
its own result. That entry, with bytes beyond its grant, sees a next grant
of 0 and asks again, and its own result arrives while it is not busy and is
dropped. The head then waits for two computations where the specification
(Grants and credit) allows one: a head that keeps bytes queued beyond its
next grant is granted at least once in every 5 cycles.

The bad request hurts only if it goes out in the cycle in which bucket 0
leaves the head, so the test makes that cycle. In ``one_bucket``, with the port's
credit spent, three one-packet buckets and then bucket 0 enter the cache,
and bucket 0 takes a 64-byte packet every cycle. Credit for all of them lets
the three leave in three consecutive cycles, each a pop that shrinks the
cache, so the third brings a zeroed entry into entry 13 just before bucket 0
leaves. The test then checks every gap between two grants of bucket 0 while
it stays at the head (at least 12 gaps per port), on all eight ports.

With the bench of this record, ``one_bucket`` fails under mutant 92 and
passes without it:

.. code-block:: text

   +signoff_mutant=92:  BENCH FAIL cycle 2825: head after emptied entries: port 2 bucket 0 waited 8 cycles after its grant 1 with 2176 bytes queued, at most 5
   +signoff_mutant=150: [2825] head after emptied entries: port 0, 20 gaps of the head checked, longest 5
                        BENCH PASS

The other eleven runs pass under mutant 92, and all twelve pass with no
mutant, in the mutant netlist and in the RTL. Mutants 14 and 105 pass the
new test, as expected from the sections below.

Mutant 105: reasoning, no test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change leaves port 5's prefetch reading while the flow-state buffer has
fewer than 8 free entries, as long as the backlog buffer has 8 or more. It
changes nothing but ``issue`` in ``prefetch``, so its effects are the
records that the prefetch reads early. We worked through what that can
change at the pins. This is a reasoning result, not a proof, and the
mutant stays a survivor.

* A read is issued only with room in the cache, counting the records in
  ``tag_update``, the prefetch queue and the read in flight, so a prefetched
  record never displaces another. It is read with the same forwarding from
  both buffers as any read, so its data is right.
* Grant order, sizes and credit follow from the records in the cache, which
  are the same records with the same tags, only there earlier. The order
  rule covers only buckets held in the cache together, and the head rule
  (a head that can leave does leave) does not depend on what stands behind
  it. So grants can only leave earlier, which the specification allows.
* ``enq_ready`` follows the free counts and the skid, not the pause, so it
  moves only through the writes of the next point.
* The one way to a wrong output is an insert into a full flow buffer, which
  drops a write and trips the buffer's own assertion. Below 6 free entries
  the enqueue path stalls its lookup, so from there on only the cache and
  the records already past the lookup write entries. An emptied head writes
  one entry a cycle at most, and the buffer drains one a cycle. Each event
  past the lookup writes at most one entry (a displaced record, a record not
  admitted or a return's update of a table record), with or without the
  mutant. An early prefetched record can make such an activation displace
  the tail where it would have found room, but the unmutated design meets
  the same displacement whenever its cache is full, and the margin of 8
  entries is sized for it. A drain waits for a read of its own bucket only
  when the prefetch reads a record that was just written back, once for
  each such record.

So the mutant can move grants earlier while a port is past the flow
buffer's mark, which is contention, and it cannot make more writes than
the buffer's margin already covers. That matches the traces: no grant of any
run moved.

Mutant 14: reasoning, no test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change inverts ``prefetch_read`` in the hold-back of port 2's bank-0
drains. A bank-0 drain now waits when the picker offers a bucket of its row
without reading bank 0 (the row on ``read_address[0]`` is then
``p0_bucket[8:2]``), and goes ahead when the prefetch reads the same bucket
on the same edge. Only ``drain_written[0]`` changes, which drives the bank's
write enable and the buffer's drained flags.

* Going ahead of a read of the same bucket: the read's compare against the
  buffer is made against the entries as they stand after the edge, and a
  written entry is freed only one cycle after its write, so the read still
  matches the entry and takes the buffer's data. The macro's unknown read
  data is never selected.
* Waiting: while an entry waits, every read of its bucket matches it and
  takes its data, and when it drains the macro gets the same data. So the
  data that the partition reads is the same, and only the free count
  changes.
* The free count reaches the pins through ``enq_ready`` (fewer than 8
  free), the lookup stall (fewer than 6) and the prefetch's pause. The
  interface lets ``enq_ready`` fall at any time, and the specification
  counts the buffer's mark and the pause as contention, outside the latency
  bound.

This is again a reasoning result, not a proof, and one path stays open.
With no active bucket to offer, the picker rests on its last pick, so
``p0_bucket`` stands still and a bank-0 write of that row waits for as long
as the port offers nothing else. Write-backs take the lowest free entry, and
the drain takes the lowest entry that is not in flight and skips it only in
the next cycle, so such an entry at the bottom halves the drain rate. A full
cache of one-packet buckets that then leave one a cycle, with events behind
them, writes one entry a cycle against half a drain, and the 8 entries past
the mark may not cover the records already in the cache and the pipeline
when ``enq_ready`` falls. A write that finds no free entry is lost. Even
then, a lost write-back of an emptied bucket mostly changes nothing at the
pins: its tag is at or below local time, as the table's older tag is, so
the next activation starts from local time either way. Only a weight
written while the bucket was cached, or a stored tag older than the window,
would show. A test therefore needs the picker resting on a known bucket
(the last odd bucket it fetched, for example one that the full cache did not
admit), the bank-0 bucket of its row emptied first, then the full cache and
the stream, and a lost write that shows, such as weights written to the
cached buckets and checked by the order of their next activations. We did
not build it. In the first round the grant traces of port 2 moved by one
cycle in ``line_rate`` only.

The seed-2 failure of credit_stall
----------------------------------

``+test=credit_stall +seed=2 +verilator+seed+2`` failed with

.. code-block:: text

   BENCH FAIL cycle 6054: held wait: port 2 bucket 198, activated by a return, granted 0 cycles after the grant ahead of it, a held head waits 32

It is a bench fault. ``held_wait`` took the held bucket as granted as soon as
``bucket_grants`` for it was not 0, a count that runs over the whole run.
On port 2 the window readback of the same run had already granted its 32
random fillers and probe, and with seed 2 bucket 198 was one of them. A
copy of the bench that printed port 2's grants showed none between the
start of ``held_wait`` (cycle 6003) and the failure, so the count was old.
The test now compares with the count at its start. The same holds on port 1,
whose 48 buckets of the stall phase can be drawn again.

A second weakness of the same test was found on the way. The window
readback leaves its probe at weight 28, and if ``held_wait`` draws that
bucket as a filler, its tag sorts behind the held record, which then leaves
before it. That is the specification's behaviour, but the test expects the
held record last. The readback now sets the probe's weight back to 1.

With the fix, ``credit_stall`` passes with seed 2 and with seeds 1 and 3 to
12 (``+seed=N +verilator+seed+N``), and ``one_bucket`` with seeds 1 to 7.

Counts
------

The release mutant run of the clean build counted 23 of 30 caught in the
draw over all modules and 16 of 20 in control logic. With the bench of
commit b53f694 (mutants 3 and 100) and this one (92), the count by hand is:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
     - survivors
   * - all modules
     - 24 of 30
     - 26
     - 4, 5, 10, 11 (no output can change, by reading), 9 (no change in RTL simulation), both in ``runs/mutants_sch_s9.rst``, and 14
   * - control logic
     - 18 of 20
     - 14
     - 105, 109 (no output can change, by reading)

So the bar that is short is the draw over all modules, and catching 92 does
not move it. Of its six survivors, five wait for the proof step that does
not fit the machine, and 14 needs the test described above. These counts
are not a ``signoff`` verdict: the mutant check was not rerun.

Bench time of this round, from the RTL bench with seed 1, two runs side by
side on the loaded machine: ``credit_stall`` 8,354 to 8,473 cycles (the
weight write), ``one_bucket`` 3,422 to 4,196 cycles, and 17.9 s for all
twelve runs. ``signoff run signoff/coho_sch.toml --only lock,design,bench
-j 2`` on this bench passes lock, design and bench (16 of 16 bench items,
210 s on the loaded machine), with a grant rate of 1,000 permille and an
idle latency of 13 cycles, and ends in SIGNOFF PARTIAL, as every ``--only``
run does. The partition's run (``signoff/coho_port.toml``), whose bench is
the same file, passes lock, design and bench (15 of 15 items, 191 s) and
ends in SIGNOFF PARTIAL the same way.
