Coho-SCH specification
======================

Coho-SCH is the egress credit scheduler of one pipe of a 32-port 400G router.
The buffer manager reports every packet it queues as an enqueue event, the
egress MACs return credit for the bytes they send, and the block answers with
grants: one stream per port, each grant naming a bucket of flows and a number
of bytes that the buffer manager may send from it. It runs at 850 MHz on
ASAP7 and is built as the top level ``coho_sch`` with eight copies of one
hardened partition ``coho_port``, one per port. Ports, bit fields and
registers are in the Coho-SCH interface document, and this document refers to
fields by their names there.

Two invariants hold at every grant:

* no bucket is granted without credit, so the bytes granted to a port never
  exceed the credit it has been given, and
* the grants of a port leave in nondecreasing finish-tag order among the
  buckets held in its candidate cache.

Throughput is one grant per port per cycle (850 M grants/s per port, against
595 M packets/s of 64-byte packets at 400G). From an enqueue at an idle port
with credit to its grant at the top pins takes at most 14 cycles.

Levels, clocks, resets and modes
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - top level
     - ``coho_sch``
     - event distribution, virtual time, credit accounting, grant collection, ring endpoint, register bus
   * - partition
     - ``coho_port``
     - one port's scheduler, placed as ``u_port0`` to ``u_port7``
   * - core clock
     - ``clk``
     - 1.176 ns (850 MHz) in ``func``, 10 ns in ``scan_shift``
   * - ring clock
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``, top level only
   * - core reset
     - ``rst_n``
     - active low, asserted asynchronously, released through a synchronizer
   * - ring reset
     - ``ring_rst_n``
     - the same for the ring domain
   * - modes
     - ``func``, ``scan_shift``
     - capture runs at the ``func`` clock

Every flop outside the reset synchronizers has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous reset. Each clock gate ORs its
domain's synchronized reset into its enable, so gated flops see the reset. The
partition sees only ``clk``, a staged copy of the synchronized core reset and
its test pins. The only clock-domain crossing is the request and acknowledge
handshake between the ring endpoint and the core register bus, plus the two
resets, each of which is synchronized into the other domain.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset flushes the scheduler. Configuration registers return to their
reset values, the credit pools, bitmaps, age counts, pipelines and caches
clear, and every row of every macro is written with its reset record (``F`` =
0, ``C`` = 0, ``W`` = 1, ``B`` = 0), which takes 128 cycles after the reset is
released. ``enq_ready`` is 0 on every lane during the reset, during the
clear, and until all eight ``CREDIT_POOL`` registers have been written. A
port grants nothing before its pool is written, and its credit returns are
dropped until then. No record of queued bytes or
outstanding credit survives, so the buffer manager's queues for these ports
and the MACs' credit must be reset with the block (see the integration notes).

On the ring side, a core reset cancels a request that is waiting for the core
and the ring endpoint answers nothing for it. The ring side keeps forwarding
frames. It starts no new core request until it sees the acknowledge low and
the core out of reset.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring node, drops a frame in progress and cancels the
request to the core. A core access already started completes inside the core,
and its response is discarded. Traffic and scheduling go on untouched.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 60 ns with both clocks running. The
figure covers the slowest chain that a reset must clear. For the core reset,
a ring request that was high at the reset must be cleared by the ring side
and seen low by the core before the core leaves reset: the core reset reaches
the ring side through an asynchronously asserting synchronizer, the request
flop clears on the next ``ring_clk`` edge (up to 10 ns), and the core's
two-flop synchronizer needs three ``clk`` cycles to show it low. The release
then runs through the core's reset synchronizer (two cycles), the top's
staging register and the partition's pin register (two cycles), while the
ring side leaves its copy of the core reset two ``ring_clk`` cycles after
release. We allow five ``ring_clk`` periods (50 ns) for the ring side and
eight ``clk`` periods (9.4 ns) for the core chain, so 60 ns. The ring reset
has the same chain in the other direction and the same minimum.

Scheduling
----------

Buckets and records
~~~~~~~~~~~~~~~~~~~

Each port hashes flows into 512 buckets, eight classes of 64. A bucket has a
byte backlog ``B`` (bytes queued and not yet granted), an inverse weight ``W``
(1 to 255), a finish tag ``F`` (20 bits) and, while it is active, a pending
grant of ``C`` bytes. A bucket is active while ``B`` is above 0. Each class
has a quantum ``Q`` of at most 16,383 bytes and at least the largest packet.

The grant size ``C`` is ``min(B, Q)``, and the tag advance of a grant is
``C x W``, saturated at 2^18 - 1. Software keeps ``Q x W`` below 2^18, so the
saturation does not act in normal use.

Local virtual time
~~~~~~~~~~~~~~~~~~

The top keeps a global virtual time ``V`` that advances by ``VTIME_RATE``
every cycle. Each port keeps an offset, and its local time is ``L = V +
offset``. Whenever a grant with tag ``F`` leaves and ``F`` is ahead of ``L``,
the offset grows so that ``L`` equals ``F``. Local time therefore follows the
tags that the port is serving, and a backlogged port's tags never run away
from it, whatever rate is programmed and whichever buckets are active.

Tag rules
~~~~~~~~~

* Activation: an enqueue to an idle bucket makes it active with ``B`` =
  length, ``C = min(B, Q)`` and ``F = max(F_old, L) + C x W``, where
  ``F_old`` is the stored tag after the floor below.
* Next grant: after a grant of ``C``, a bucket with bytes left gets its next
  grant ``C' = min(B - C, Q)`` and ``F' = F + C' x W``.
* Frozen next grant: ``C'`` and ``F'`` are computed ahead, while the bucket
  waits in the cache, and they are frozen once their computation starts.
  Bytes that arrive later count towards the grant after ``C'``. A next grant
  of 0 bytes (nothing beyond ``C`` was queued) is recomputed when bytes
  arrive, so the head waits for at most one computation.
* Return event: the bucket's ``B`` and the port's credit both grow by the
  returned bytes. For an idle bucket it is an activation.

Tags are compared in a window that moves with local time. Let the quarter of
``L`` be ``L[19:18]`` and let the base be the start of that quarter less
2^18. Every live tag lies in ``[base, base + 3 x 2^18)``, so tags are
compared as ``(F - base) mod 2^20``, unsigned. The partition follows ``L``'s
quarter with a two-bit register that steps once per cycle. At each step (a
quarter crossing) the base moves up 2^18 and:

* every tag in the cache and the pipelines that is below the new base is
  raised to the base (the floor). This keeps the cache's order, because the
  raised tags were its smallest;
* the age count of every bucket advances, saturating at 3.

A record's age count returns to 0 when its record is written to the table. A
record read from the table is floored by its age: with age 3 its tag becomes
the base, otherwise it becomes the base if ``F - base`` is negative as a
20-bit signed number. The age bound holds because a record written at base
``B0`` has a tag in ``[B0, B0 + 3 x 2^18)``, so after two crossings its
distance from the base still fits the signed range, and after three it is
below the base.

A computed tag is clamped to ``base + 3 x 2^18 - 1``. The clamp keeps the
window, and it does not act while ``Q x W`` is below 2^18 and the local time
is within its quarter.

Grants and credit
~~~~~~~~~~~~~~~~~

Each port holds a credit allowance in bytes. The top adds ``CREDIT_POOL``
writes and MAC returns to it, and return events add to it inside the
partition. A grant leaves only when the cache head's ``C`` is covered by the
allowance, and the allowance then drops by ``C``. The head leaves only when
its next grant is settled (computed, or known to be empty). Every cycle in
which the head can leave and the grant path is free, one grant leaves.

A popped head with bytes left goes straight back into the cache in the same
cycle, with ``F'`` and ``C'``. If the bytes beyond ``C'`` are at least a
quantum, the following next grant is ``Q`` with tag ``F' + Q x W``, and the
cache computes it in the same cycle. Otherwise ``tag_update`` computes it.
So one bucket alone with a deep backlog is granted every cycle.

A head popped with no bytes left is emptied. Its grant carries ``empty`` =
1, its tag and weight go back to the table and the bucket becomes idle. An
enqueue that meets the head in the cycle it leaves adds its length before the
emptied test, so the bucket stays active (review finding R4).

Unspent bytes
~~~~~~~~~~~~~

The buffer manager sends whole packets against each grant and returns what
is left with a return event. Without this, a bucket whose next packet does
not fit would hold the remainder as credit that no MAC ever returns. With
24 buckets each holding 4,216 bytes of a 9,216-byte grant, 101 KB of a 64 KB
pool would be held and the port would stop. Since ``Q`` is at least the
largest packet, every grant sends at least one packet, so every grant
returns credit and the port cannot stop while it has backlog.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``enq_path``
     - hash, ownership lookup, activation, return events and the backlog update of table-resident buckets
   * - ``flow_table``
     - flow-state table on four ``fakeregfile_128x64`` banks (bucket bits [1:0] pick the bank, [8:2] the row), read mux, pending-write buffer, forwarding
   * - ``backlog_table``
     - backlog table on two ``fakeregfile_128x64`` macros (bucket bit 0 picks the macro, bit 1 the 32-bit half of a masked word), pending-write buffer, forwarding
   * - ``prefetch``
     - active and owned bitmaps, age counts, picker of the next active bucket that nothing owns, record read for the cache
   * - ``tag_update``
     - three-stage pipeline for activation tags, records from the prefetch, and next grants of cached buckets
   * - ``cand_cache``
     - sorted cache of ``CACHE_DEPTH`` entries with pop, up to two inserts a cycle, a bucket CAM for enqueues and displacement of the tail
   * - ``grant_stage``
     - credit allowance, credit check, grant register and backpressure
   * - ``port_regs``
     - quanta, seeds, local time, register requests and record access through the ownership lookup
   * - ``sram_2p_128x64``
     - wrapper of the macro, with its own simulation model

Records
~~~~~~~

A flow-state word holds ``F`` [19:0], ``C`` [33:20] and ``W`` [41:34], with
[63:42] zero. A backlog half-word holds ``B`` [23:0] with [31:24] zero.
Tags in the table are absolute. Tags in the cache are held relative to the
base, so the floor at a crossing is a subtract-and-saturate on every entry.

Ownership
~~~~~~~~~

Exactly one place owns an active bucket's record at a time: the tables, a
read in flight, ``tag_update``, the cache, or the grant stage. The owned bit
of a bucket is set when its record leaves the tables (an activation or a
prefetch read) and cleared when its write-back enters a pending-write
buffer. The prefetch takes only active buckets that nothing owns and that
have no backlog update in flight. An enqueue or a register access that finds
the record owned acts on the owner's copy. An enqueue to an active bucket
that nothing owns updates ``B`` in the backlog table by a read, an add and a
write.

Memory traffic
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - operation
     - flow-state table
     - backlog table
   * - enqueue to an idle bucket (activation)
     - 1 read
     - none (``B`` was 0)
   * - enqueue to an active bucket in the table
     - none
     - 1 read, 1 write
   * - enqueue to a cached or in-flight bucket
     - none
     - none
   * - prefetch of an active uncached bucket
     - 1 read
     - 1 read
   * - bucket emptied by a grant
     - 1 write
     - none (active bit cleared)
   * - bucket displaced from a full cache, or not admitted
     - 1 write
     - 1 write
   * - register access to a table-resident record
     - 1 slot in 16 at least
     - 1 slot in 16 at least

The prefetch picks a bucket whose bit 0 differs from this cycle's enqueue, so
two reads never meet on one macro. Writes wait in a pending-write buffer per
table and drain to their macro's write port in order. Every read in flight is
compared with every pending write and with the write that its macro took on
the edge where the read was sampled, and the newer data is forwarded (R3).
The macro model returns unknown data for a read and a write of one row on one
edge, so a missed forward shows in simulation.

Each pending-write buffer holds 16 entries. The ``enq_ready`` round trip
through the partition and top registers lets four more events in after the
partition drops ``enq_ready``, and displacements continue meanwhile, so
``enq_ready`` falls while fewer than 8 entries are free and the prefetch
pauses at the same mark (R11).

Cache
~~~~~

The cache is sorted by relative tag, head first. Each entry holds the bucket,
``F``, ``C``, ``W``, ``Q x W``, ``B``, the next grant ``C'`` and ``F'``, and
flags for valid, next settled and next in computation. In one cycle it pops
the head, takes the returning head back and takes one new record from
``tag_update``. A new record that sorts after the tail of a full cache is not
admitted, and one that sorts before it displaces the tail. Both go back to
the tables as active, unowned buckets. The prefetch reads a new record only
while the cache, counting records in flight, has a free entry.

Latency
~~~~~~~

Latency runs from the cycle in which ``enq_valid`` and ``enq_ready`` are both
high at the top to the cycle in which ``gnt_valid`` for that bucket rises at
the top, for an idle port with credit.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - lane input register at the top
   * - 2
     - lane slot for the event's port
   * - 3
     - port arbitration into the top's register at the partition pins
   * - 4
     - partition input register
   * - 5
     - hash and ownership lookup, macro address sampled
   * - 6
     - macro read, bank mux, forward from pending writes
   * - 7 to 9
     - tag update
   * - 10
     - cache insert
   * - 11
     - pop and credit check into the grant register at the partition pins
   * - 12
     - grant collection register at the top
   * - 13
     - top output register

Thirteen cycles leave one against the limit of 14. The plan had twelve: we
spent one on a register at the top's side of the partition pins, so every
partition port runs register to register.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``event_dist``
     - lane input registers and skid buffers, two slots per lane and port (128) at the port's column with a registered credit return to the lane, and a round-robin arbiter per port over its eight lanes
   * - ``vtime_gen``
     - ``V``, advanced every cycle by ``VTIME_RATE``, registered to every partition
   * - ``credit_acct``
     - MAC credit input registers, pool loading, statistics, and the credit path to each partition
   * - ``grant_collect``
     - per-port skid buffers, grant output registers and ``GRANT_COUNT``
   * - ``ring_endpoint``
     - ring node on ``ring_clk``, frame decode and forwarding, request and acknowledge handshake to the core
   * - ``reg_bus``
     - core-side register bus to the top's registers and a 16-bit request and response bus to each partition

A lane keeps a count of free slots for each port, two at reset. It sends an
event to a port only while that count is above 0, and a slot's release comes
back registered. With one slot the lane could send to a port only every other
cycle, which holds a port fed by one lane to 425 M events/s, below the 595 M
of 64-byte packets. Two slots cover the two-cycle loop (review case on the
distributor).

A partition register request is three beats on ``reg_req_data``: the
operation and offset (``[15:14]`` = 1 write, 2 read, ``[11:0]`` offset), then
data [31:16] and data [15:0]. The response is two beats on
``reg_rsp_data``: data [31:16] and data [15:0]. One request per partition is
outstanding at a time.

Sizes
-----

The cache depth ``CACHE_DEPTH`` is the sizing parameter, 16 to 32, planned at
24. It is set at the first synthesis to bring a partition nearest 24,000
cells (see the Coho-SCH implementation notes, Size).

Details settled in the implementation
-------------------------------------

The rules below were left open by the plan and are fixed here, because the
bench and the models depend on them.

Partition:

* Each pending-write buffer holds one entry per bucket, and a newer write to
  the same bucket replaces the older one. The flow buffer drains one write a
  cycle and the backlog buffer one per macro.
* A drain that would write the row that a read samples on the same edge is
  held back for a cycle, and the read forwards from the buffer. This gives the
  same outcome as keeping the last write in the compare set (R3).
* The lookup stage reads both tables for every event and ownership is
  decided one stage later.
* A register access to a record takes an enqueue slot. Events wait in an
  8-entry skid meanwhile.
* ``tag_update`` takes activations first, then restarts of emptied heads that
  met an enqueue, then prefetched records.
* A head that met an enqueue in its emptying cycle restarts with the popped
  tag plus ``C x W``, without the max against local time.
* A ``QUANTUM`` write marks every cached and in-flight record stale, so its
  next grant goes through ``tag_update`` with the new ``Q x W``.
* A new record sorts after equal tags, so a record equal to the tail of a full
  cache is not admitted.
* The picker splits each parity's 256 buckets into 16 groups of 16, visits the
  groups round-robin and takes the lowest candidate of a group.
* A register write is answered with the data written. ``TAG`` of a record in
  the tables returns the stored tag without the floor. A ``WEIGHT`` write to a
  record in the tables is a read, modify and write that leaves its age alone.
* A record written back on the edge of a quarter crossing restarts its age at
  1.
* A displaced entry's next-grant computation is cancelled by bucket.

Top:

* The top takes a partition's clear as finished once it has seen that
  partition's ``enq_ready`` high since the reset.
* ``gnt_ready`` drives the enable of the grant output register directly,
  because a registered ready would repeat a grant. It is the one top input
  that is not registered before use.
* The grant skid holds 8 grants and tells the partition to stop while fewer
  than 7 entries are free.
* The ring node forwards a beat from its pins through the hop-count decode into
  its output register in one ``ring_clk`` cycle. The frame decoder has no
  reset, so a frame that starts in the first ring cycle after ``ring_rst_n``
  rises is not lost in the synchronizer's release.
* ``CREDIT_RETURNED`` counts only returns that were added to the credit.

Open rule: a return event must unfreeze the bucket's next grant. A next grant
is frozen before the return of the grant ahead of it arrives, so it is sized
from a backlog that lacks the returned bytes and can be smaller than the head
packet. The buffer manager then sends nothing and returns the whole grant,
and the same repeats. The testbench shows it (run ``test=collisions``). The
RTL does not implement the rule yet.
