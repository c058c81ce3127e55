Coho-SCH models
===============

A bucket's record moves between the flow-state and backlog tables, a read in
flight, ``tag_update``, the candidate cache and the grant stage, and exactly
one of them may own it at a time. We check this handover with two Murphi
models. The message model follows the record from unit to unit with every step free
to interleave. The pipeline model steps the partition one clock edge at a time
with its tables, pending-write buffers and forwarding. Both are in
``model/murphi`` and run with ``make model`` (rumur, one thread), outside CI.

Each model keeps the bypasses and guards of the design as boolean constants.
They are all true in the design, and ``make model`` turns each one off alone
and requires the model to report its failure. The shortest counterexamples
are described below as bench cases.

Message model
-------------

Agents are the tables, the prefetch and activation reads, ``tag_update``, the
cache, the grant stage, the enqueue path and the register bus. A record
travels in a message, and every unit checks what it receives: a second copy
at the cache, a next-grant result that no entry waits for, a backlog update
for a row the table does not hold, or a read of a row whose record is owned
elsewhere is an error. After every step the model checks, for each bucket:

* ownership: an idle bucket has no owner, an active one has exactly one (the
  table counts when nothing else holds it), and the owned bit agrees;
* data: bytes enqueued equal bytes granted plus the backlog held by the
  owner, or by the table with any backlog update in flight;
* order: every tag computation starts with the last ``WEIGHT`` written, and a
  ``BACKLOG`` read returns bytes enqueued less bytes granted at that step;
* grants: no grant is of zero bytes or larger than the backlog, and a grant
  marked empty leaves no bytes queued.

Traffic may stop in any state, and from there every bucket must drain to idle
by the units' own steps (a rumur ``liveness`` property). This covers deadlock
and livelock. With the rule that settles an empty next grant taken out, the
property fails after 26 steps (173 s), so it does act.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - buckets
     - 3 (symmetric)
   * - cache entries
     - 2
   * - ``tag_update`` capacity
     - 2 messages, in order
   * - quantum, packet length
     - 1 byte
   * - backlog per bucket
     - 0 to 3 bytes
   * - weights
     - 1 and 2

Two buckets with a cache of two entries never displace anything, so no bucket
is ever active in the tables and the backlog read, add and write never runs.
The model therefore has three buckets. With one-byte quanta every grant is one
byte, and the frozen next grant is exercised in its empty case only.

Left out: tags, local time, the tag window, floor and clamp, and the
finish-tag order of grants (the bench's order checker covers them), credit,
return events (an enqueue for ownership), quanta and seeds. Table accesses
are atomic here. Pending writes, bank conflicts and forwarding are in the
pipeline model. With no tags, the model picks the cache head and the tail to
displace freely, which allows more orders than the design has.

Pipeline model
--------------

One rule firing is one clock edge, with this cycle's event, credit for a pop,
the prefetch's offer, the choice between displacing the tail and not
admitting the new record, and a register-bus slot as inputs. Two buckets sit
on one flow-state bank and one backlog macro, in rows 0 and 1, so every read
and write meets on one macro. The stages follow the specification's latency
table:

#. Enqueue lookup over the cache CAM (including the head being popped),
   ``tag_update``, the read in flight and the active bit. A table-resident
   bucket starts a backlog read, an idle one an activation read. Reads are
   sampled on the edge that ends the cycle.
#. Macro output, compared with every pending write and with the write that
   the macro took on the sampling edge. A read and a write of one row on one
   edge give unknown data, as the macro model does.
#. Three ``tag_update`` stages, the last of which writes the cache. The
   specification's separate insert cycle is left out. This shortens the
   path by one cycle, and since events may arrive in any cycle it should
   hide no collision.
#. Pop with the enqueue's bytes added before the emptied test, the returning
   head, and displacement or rejection of a record meeting a full cache.

Writes enter a pending-write buffer on the edge that ends the cycle that made
them and drain in order, one per macro and edge, no earlier than the next
edge. The owned bit is set on the sampling edge and cleared on the edge where
the write-back enters the buffer. The partition drives ``enq_ready`` from the
free entries, and an event reaches the lookup only if ``enq_ready`` was high
two cycles earlier. The prefetch pauses at the same mark, yields both macros
to an enqueue that reads them, and reads only while the cache, counting
records in flight, has room. The register bus may take both write ports for
one cycle in every three, so the buffers can fill.

The flow-state word is reduced to a version that each write-back advances.
The model checks ownership and byte conservation after every edge, fails any
read that returns unknown data or an older version, fails a buffer overflow,
and has the same drain property as the message model.

.. list-table::
   :header-rows: 1

   * - parameter
     - model
     - design
   * - buckets
     - 2, on one bank and one backlog macro
     - 512
   * - cache entries
     - 1
     - 16 to 32
   * - ``tag_update`` stages
     - 3
     - 3
   * - pending-write buffer
     - 2 entries
     - 16
   * - ``enq_ready`` mark
     - low with no entry free
     - low with fewer than 8 free
   * - ``enq_ready`` round trip
     - 2 cycles
     - 4 events
   * - register write slot
     - at most 1 cycle in 3
     - 1 cycle in 16 at least
   * - backlog per bucket
     - 0 to 3 bytes, 1-byte quantum
     - 32 bits
   * - flow-state versions
     - 3
     - F, C and W

A cache of one entry is the smallest at which two buckets displace each
other. Left out: weights and register reads (message model), the next-grant
computation (with a 1-byte quantum the cache knows the next grant), tags, the
second flow-state bank and backlog macro, and the register bus's reads.

Run times
---------

Both models pass with every switch true. Figures are from ``make model`` on
one core of this machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
   * - message
     - 794,592
     - 5,884,542
     - 170 s
   * - pipeline
     - 287,136
     - 4,882,608
     - 92 s

Every ``cover`` point in both models is hit, among them the enqueue that meets
the head in its pop cycle, displacement, rejection, a ``WEIGHT`` write to each
kind of owner, a cancelled next grant, a read sampled on the edge of a write
to its row for each kind of read, and a full pending-write buffer.

Counterexamples
---------------

Each switch turned off gives the shortest failing trace below. Cycles count
clock edges in the pipeline model and steps in the message model. Each one is
a bench case.

.. list-table::
   :header-rows: 1

   * - model and switch
     - error
     - trace
   * - message, ``PICK_UNOWNED_ONLY`` (R1)
     - prefetch read a row whose record is owned elsewhere
     - 3 steps. A packet activates idle bucket A and its record enters
       ``tag_update``. A picker that checks only the cache CAM sees A active
       and uncached and reads its table row again.
   * - message, ``LOOKUP_GRANT_STAGE`` (R4)
     - grant marked empty while bytes are queued
     - 6 steps. Bucket A holds 1 byte with ``C`` = 1 at the head. The pop and
       a 1-byte enqueue to A fall in one cycle. The lookup misses the grant
       stage and sends the byte to the backlog table, and the emptied test
       makes A idle.
   * - message, ``REGISTER_LOOKUP`` (R7)
     - the record's weight is not the last one written
     - 2 steps. A packet activates A. While the read is in flight, ``WEIGHT``
       of A is written to the table, and the record in flight keeps the old
       weight and writes it back later.
   * - message, ``PREFETCH_AFTER_UPDATE``
     - backlog update reached a row whose bucket the table does not hold
     - 14 steps. A, B and C are activated, A and B are cached and C is not
       admitted (1 byte in the table). A packet to C starts a backlog read,
       add and write. B is popped empty, and the prefetch reads C's row
       before the write lands, so the byte misses the record.
   * - pipeline, ``FORWARD_SAME_EDGE`` (R3)
     - flow-state read returned unknown data
     - 8 edges. Edge 1: a packet activates idle bucket A (1 byte). Edges 2
       to 5: read data, ``tag_update``, cache insert. Edge 6: A is popped
       empty and its flow-state write-back enters the buffer. Edge 7: a new
       packet to A samples an activation read of the row as the buffer
       drains that write into it. Edge 8: the write has left the buffer and
       only the same-edge compare holds it.
   * - pipeline, ``ADD_BEFORE_EMPTIED_TEST`` (R4)
     - an idle bucket holds bytes
     - 6 edges. Edges 1 to 5 as above. Edge 6: A is popped with 1 byte while
       a packet to A meets it in the lookup, and the emptied test runs before
       the add.

For the bench, the R3 and R4 pipeline cases are one directed sequence: one
packet to an idle bucket, then a second packet to the same bucket with the
gap swept so that its lookup falls in the pop cycle and in each of the three
cycles after it. Every gap must give grants that add up to both packets, a
last grant with ``empty`` = 1, the right ``TAG`` and no unknown value at the
macro outputs. The R1, R7 and prefetch cases need a third bucket so that one record
is table-resident, and they are met under ``test=even_buckets`` and
``test=weights``.

Findings
--------

* The same-edge forward (R3) is needed in the flow-state table as well as in
  the backlog table. The shortest case is a bucket emptied and activated
  again by the next packet, which needs no contention at all.
* The prefetch must also skip a bucket with a backlog update in flight, as
  the specification states. Without it a byte is lost in 14 steps.
* At two buckets the pending-write buffers fill but never overflow, even with
  ``enq_ready`` held high (mark 0, 116 s, no error). Each write needs an event
  or a displacement, and two buckets cannot supply more than one a cycle for
  long. The 16-entry buffer and its mark of 8 therefore rest on the arithmetic
  of review finding R11 and on ``test=even_buckets``, not on these models.

Decisions the specification leaves open
---------------------------------------

The models take the choices below, and the RTL should take the same.

* A displaced or rejected record carries no next grant. A next grant still in
  ``tag_update`` for a displaced entry is cancelled by bucket, so its result
  never reaches a later copy. A result that finds no waiting entry is an
  error in the model.
* An enqueue that meets the head in its pop cycle when the head's next grant
  was settled empty keeps the bucket active with ``C`` = 0. The head goes back
  into the cache, ``tag_update`` computes ``C = min(B, Q)`` as for an
  activation and then its next grant, and the entry is not popped until both
  are settled.
* An empty next grant is recomputed when bytes arrive at a record in
  ``tag_update`` as well as in the cache.
* A record read by the prefetch keeps its stored ``C``. A stored ``C`` of 0
  is computed again as at activation.
* Two enqueues to one table-resident bucket in consecutive cycles each run
  their own read, add and write. The second read takes the first sum from the
  pending-write buffer, or from the same-edge compare when the two are two
  cycles apart.
* A register access to a bucket with a backlog update in flight waits until
  that write has entered the buffer.
* The emptied write-back clears the owned and active bits on the edge where it
  enters the buffer, so the next packet may activate the bucket on the next
  edge (the R3 flow-state case above).
* The prefetch yields both macros to an enqueue that reads either of them.
  With two buckets on one bank this is what keeps two reads off one macro.
* A buffer drains on the same edge as new writes enter it, and its capacity is
  counted after the drain.
* A register slot takes the macros' write ports as well as their read ports,
  so the pending writes do not drain in that cycle.
