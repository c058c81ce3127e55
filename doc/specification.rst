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
because no ASAP7 scan flop has an asynchronous reset. A flop without a reset
holds only data whose use a reset flop qualifies (a valid bit, a count or a
state), so after a reset of the minimum length the block behaves the same
from any start state. Each clock gate ORs its domain's synchronized reset
into its enable, so gated flops see the reset. The partition sees only
``clk``, a staged copy of the synchronized core reset and its test pins. The
only clock-domain crossing is the request and acknowledge handshake between
the ring endpoint and the core register bus, plus the two resets, each of
which is synchronized into the other domain.

A reset synchronizer's output falls as soon as its pin does, at any moment
of the clock, so flops that took it as data could see it on different edges.
Each domain therefore takes each reset from a register behind its
synchronizer, and every flop of the domain sees both edges of the reset on
the same clock edge. The core reset register also stages the partitions'
reset.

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
and the ring endpoint answers nothing for it. A request whose last beat
arrives while ``rst_n`` is low, or at the first ``ring_clk`` edge after it
rises, is dropped the same way, and one whose last beat arrives at the second
edge can be, because the ring side's copy of the core reset is released
through a two-flop synchronizer on ``ring_clk``. A later request goes to the
core once the ring side sees the acknowledge low. The ring side keeps
forwarding frames throughout.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset drops the request or response frame that the ring node is
handling and cancels the request to the core, while the node goes on
forwarding beats for other nodes (see the interface, Register ring). A core
access already started completes inside the core, and its response is
discarded. Traffic and scheduling go on untouched.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must stay low for at least 60 ns with both clocks running. The
figure covers the slowest chain that a reset must clear. For the core reset,
a ring request that was high at the reset must be cleared by the ring side
and seen low by the core before the core leaves reset: the core reset
reaches the ring side through its synchronizer and the reset register behind
it, the request flop clears within two ``ring_clk`` edges (up to 20 ns), and
the core's two-flop synchronizer needs three ``clk`` cycles to show it low.
The release then runs through the core's reset synchronizer (two cycles),
the top's core reset register and the partition's pin register (two cycles),
while the ring side leaves its copy of the core reset three ``ring_clk``
cycles after release. We allow five ``ring_clk`` periods (50 ns) for the
ring side and eight ``clk`` periods (9.4 ns) for the core chain, so 60 ns.
The ring reset has the same chain in the other direction and the same
minimum.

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
``C x W``, saturated at 2^18 - 1, which the limit on ``Q x W`` in the
interface's Register map keeps from acting.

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
* Return event: the port's credit grows by the returned bytes ``r``. For an
  idle bucket the event is an activation with ``B = r``. For an active bucket
  ``B`` grows by ``r`` and the pending grant becomes ``C = min(C + r, Q)``,
  while its tag ``F`` stays, because those bytes were charged to the tag
  when they were first granted. ``B - C`` is then unchanged unless ``C``
  reached ``Q``, so the next grant stands. In that case the bytes beyond
  count towards the grant after ``C'``, and a next grant of 0 is recomputed
  as for any arrival. A return that reaches the cache head holds its grant
  for one cycle, so the grant leaves with the returned bytes in it.

The return rule keeps a packet that did not fit from being split across
grants. Take a bucket with two 5,000-byte packets and ``Q`` = 9,216. Its
first grant is 9,216 and its next grant is frozen at 784. The buffer manager
sends one packet and returns 4,216. If the 784-byte grant is still waiting,
it grows to 5,000 and sends the second packet. Had only the next grant been
recomputed, the bucket would be granted 784 and 4,216 in turn, each smaller
than the packet, and would never send it. A bucket that went idle before a
return arrived is activated by it, and its pieces join as soon as one return
finds another piece waiting. The rule applies wherever the record is: in the
cache, in ``tag_update``, in the prefetch queue and in the tables.

A return can still miss the other piece. If each return reaches the
partition just after the other piece has been granted, the bucket is idle at
every return, and the two pieces (784 and 4,216 bytes for a 5,000-byte
packet) would circulate without ever meeting. To close this, a return event
that activates an idle bucket marks its record held. The mark travels with
the record through ``tag_update`` and the cache. A held record that reaches
the cache head is not granted until a return joins it or it has waited 32
cycles at the head. No other bucket of the port is granted meanwhile, so the
grant order stays. A return that joins the record clears the mark, and so
does its grant. A record written back to the tables (displaced or not
admitted) loses the mark.

The wait is long enough because a return that finds its bucket idle means
that the buffer manager's head packet did not fit in it, so the rest of that
packet is in another grant that has already left the partition, or in an
event on its way. That grant left before the held piece's return reached the
lookup. A grant takes 2 cycles from the pop to the top's pins and an event 4
cycles from its acceptance at the top to the lookup, and the held piece needs
6 cycles from the lookup to the cache head before it waits 32 there. So the
other return joins the held piece whenever the buffer manager sends it within
32 cycles of taking the grant. A record that is alone at the head with
nothing else to return for it (its last grant sent packets and left nothing)
costs the port one wait of 32 cycles.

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
record read from the table is floored by its age. With age 0 its tag is
taken as it stands, because it was written in the current window. With age 1
or 2 it becomes the base if ``F - base`` is negative as a 20-bit signed
number, and with age 3 it becomes the base. The age bound holds because a
record written at base ``B0`` has a tag in ``[B0, B0 + 3 x 2^18)``. One
crossing later its distance from the base lies in ``[-2^18, 2^19)`` and two
crossings later in ``[-2^19, 2^18)``, both inside the signed range, and after
three it is below the base. At age 0 the distance can reach
``3 x 2^18 - 1``, which a signed test would read as negative.

A computed tag is clamped to ``base + 3 x 2^18 - 1``, which keeps the
window. A bucket's pending tag is at most ``Q x W`` above ``L``, because
``L`` has reached every granted tag, and a computation adds at most two more
quanta (the cache's step in the pop cycle adds ``C' x W + Q x W`` to the
popped tag). Under the limit on ``Q x W`` in the interface's Register map,
no computed tag therefore reaches the clamp while ``L`` is within the quarter
that the quarter register holds. In the cycle in which ``L`` enters a new
quarter, before the quarter register follows, a computed tag can be clamped
to the old window.

Grants and credit
~~~~~~~~~~~~~~~~~

Each port holds a credit allowance in bytes. The top adds ``CREDIT_POOL``
writes and MAC returns to it, and return events add to it inside the
partition. A grant leaves only when the cache head's ``C`` is covered by the
allowance, and the allowance then drops by ``C``. The head leaves only when
its next grant is settled (computed, or known to be empty) and it is not
held by the return rule above. Every cycle in which the head can leave and
the grant path is free, one grant leaves.

The partition takes credit from the top on a 16-bit input that it adds once
per cycle. The top therefore keeps pool writes and accepted MAC returns in
one 24-bit count per port, which saturates like the allowance, and sends up
to 65,535 bytes of it in every cycle, the older bytes first. A pool write
joins the count two cycles after the write completes at the register bus,
and a part reaches the allowance four cycles after it is sent. The count
never holds more than 2^24 - 1 bytes, so a pool write has been sent within
257 cycles of joining it, whatever the MAC returns meanwhile.

Bound: a ``CREDIT_POOL`` write is in the allowance at most 262 cycles after
it completes. For example, a pool of 100,000 bytes written while the count
is empty and the MAC returns 0 bytes in every cycle goes out as 65,535 and
34,465 bytes and is in the allowance 7 cycles after the write.

A popped head with bytes left goes straight back into the cache in the same
cycle, with ``F'`` and ``C'``. If the bytes beyond ``C'`` are at least a
quantum, the following next grant is ``Q`` with tag ``F' + Q x W``, and the
cache computes it in the same cycle. If there are none, the following next
grant is 0. Otherwise ``tag_update`` computes it. So one bucket alone with a
deep backlog is granted every cycle.

This step in the loop counts the bytes beyond ``C'`` from ``B`` as it stood
before the pop cycle. Bytes that an enqueue adds in the pop cycle are added
to ``B`` of the returning record but do not take part in the step, so a
following next grant of 0 found there is recomputed by ``tag_update``. The
step uses the ``Q x W`` that the entry carries, formed when the record last
passed ``tag_update``. A ``WEIGHT`` write that reaches the entry replaces it,
and after a ``QUANTUM`` write the entry's next step goes through
``tag_update`` instead.

When the bytes beyond ``C'`` are more than 0 and less than ``Q``, the
following next grant needs a multiply, which does not fit in the loop, so
``tag_update`` computes it and the returning entry cannot leave until it is
back. The request leaves the cache in the cycle after the pop, passes the
three stages of ``tag_update``, and the entry takes the result at the end of
the third stage. A bucket that stays at the head and keeps bytes queued
beyond its next grant is therefore granted at least once in every 5 cycles,
given credit and ``gnt_ready``, and one cycle later for each return event
that meets it at the head. For example, with ``Q`` = 256 and one 64-byte
enqueue per cycle to the head bucket, its grants leave every cycle while at
least ``Q`` bytes wait beyond the next grant, and the longest gap between
two of its grants is 4 cycles once the backlog has run down.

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
pool would be held and the port would stop. With the return events, every
granted byte comes back to the port's credit, from the MAC for the packets
sent or in the return event for the rest, so the port cannot stop while it
has backlog, given a pool of at least its largest quantum (see the
integration notes, Bring-up).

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
[63:42] zero. A backlog half-word holds ``B`` [31:0].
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
write. A return event to such a bucket also rewrites ``C`` in its flow-state
word.

A record that leaves the cache (an emptied head, a displaced tail or a record
not admitted) passes a write-back register and enters the pending-write
buffers one cycle later. The cache owns it until then, so its owned bit stays
set, and an enqueue or register access in that cycle acts on the copy in the
register as on a table record: an emptied record is idle and a displaced one
is active.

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

A pending write frees its buffer entry one cycle after its macro write, and
it forwards to reads in that cycle from the buffer. A write that took new data
for its bucket on either of those edges stays and drains again.

Each pending-write buffer holds 16 entries. The ``enq_ready`` round trip
through the partition and top registers lets four more events in after the
partition drops ``enq_ready``, and displacements continue meanwhile, so
``enq_ready`` falls while fewer than 8 entries are free and the prefetch
pauses at the same mark (R11).

Cache
~~~~~

The cache is sorted by relative tag, head first. Each entry holds the bucket,
``F``, ``C``, ``W``, ``Q x W``, ``B``, the next grant ``C'`` and ``F'``, and
flags for valid, next settled, next in computation and held. In one cycle it
pops the head, takes the returning head back and takes one new record from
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
     - partition input register, with the hash's substitution
   * - 5
     - hash fold and ownership lookup, macro address sampled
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

Throughput and latency
----------------------

The rebank keeps the two figures that were specified for the 256x128
architecture: one grant per port per cycle, and an enqueue reaches its grant
at the top in 14 cycles or fewer when nothing contends with it. The top's
bench measures both over the traffic of its sustained workload run and fails
when either is missed. Gate simulation repeats every bench run on the
synthesized and the final netlists, so the same two checks apply there.

The grant rate is counted over an 800-cycle window in which every port has a
deep backlog of 64-byte packets on four buckets, an open grant path and
credit for every grant. Latency is counted as in the latency table, from the
cycle in which the event is accepted at the top to the cycle in which its
bucket's grant is valid at the top. An enqueue event is without contention
when all of the following hold:

* its port is idle when the event is accepted: every byte sent to the port
  has been granted, the buffer manager has taken every grant, and no return
  event of the port is on its way;
* no other event of the port is accepted in the same cycle, and no later
  event goes to the same bucket before the grant. A later event to another
  bucket follows it through the pipeline and cannot pass it;
* its lane passes it straight to the port's slot. This shows at the pins as
  the lane's ``enq_ready`` still high two cycles after the acceptance. An
  event behind its lane's earlier event to a full slot of another port
  waits for that port;
* the port's allowance covers the largest grant with credit that reached
  the block at least 64 cycles earlier;
* ``gnt_ready`` of the port is high from the acceptance to the grant, and no
  grant of the port waited at the pins in the 64 cycles before;
* no register access is in progress.

Work of the port ahead of the event, a stalled grant path and a register
access are the contention that the requirement excludes. So are a full
pending-write buffer and the prefetch's pause, which only a busy port
reaches.

Where the rebank adds work
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow-state record of an enqueue now comes from one of four banks. In the
read cycle (cycle 6 of the latency table) the macro's data passes a four-way
bank mux, steered by the registered bucket bits [1:0], and then the select
between the macro and a pending write. The compare of the read against the
pending writes runs in the cycle before, beside the macro address, against
the buffer as it will stand after the edge. So the read cycle holds only the
two muxes after the macro's access, in place of the half-word select of a
256x128 word.

The prefetch reads at most one bucket a cycle, always of the other parity
than the enqueue in the lookup stage, so the two reads never meet on one bank
or one backlog macro, and neither waits for the other. A pick whose bucket
is the one in the ownership stage is not issued. Every read in flight is
compared with the pending writes, and a drain that meets a read of its own
row waits a cycle while the read takes the data from the buffer. The compare
can cost the buffer a drain cycle, and it never costs the read one.

The latency bound holds because neither addition adds a stage to the path
of an uncontended event. Its read goes out in cycle 5, the bank mux and the
forward close in cycle 6, and the other stages are those of the latency
table, 13 cycles against the limit of 14. The rate holds because the grant
loop (the pop, the head's return with its next grant and the credit check)
runs in the cache and the grant stage and reads neither table. The tables
only refill the cache behind the head, and a head with a deep backlog
returns to the cache in the cycle it leaves.

Measured
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - specified
     - measured
   * - grants per 1,000 port cycles in the saturated window
     - 1,000
     - 1,000
   * - enqueue to grant without contention, worst over the workload run
     - at most 14 cycles
     - 13 cycles, over 158 events, 94 of them timed under mixed traffic

Both figures come from ``signoff run signoff/coho_sch.toml --only
lock,design,bench -j 3`` on commit b53f694, with its output in a build folder
of its own (``--out sch_bench``), recorded in the run ``bench_workload_s11``.
Every event that any of the twelve runs timed took exactly 13 cycles, and the
rate and the worst latency were the same over 31 seeds of the workload run
in RTL simulation. Gate simulation was not run for these figures.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``event_dist``
     - lane input registers and skid buffers, two slots per lane and port (128) at the port's column with a registered credit return to the lane, and a round-robin arbiter per port over its eight lanes
   * - ``vtime_gen``
     - ``V``, advanced every cycle by ``VTIME_RATE``, registered to the lower row and through a second register to the upper row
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

The register requests and responses of a partition, and its other ports, are
given in the interface document (Partition ports). The top has one request
per partition outstanding at a time.

The upper row (the odd ports) is reached through a second register between
the rows, for ``V`` and for the request beats, so its copy of ``V`` is one
cycle older than the lower row's and its register requests arrive a cycle
later. Each port's local time follows its own copy of ``V``, so the lag
shifts nothing but that port's local time, by one step of ``VTIME_RATE``. A
``CREDIT_POOL`` write is registered next to its port before it is added, so
the pool's written bit in ``STATUS`` rises a cycle after the write. The
32-bit statistics (``CREDIT_RETURNED``, ``GRANT_COUNT``) count in two 16-bit
halves with the carry a cycle behind, and a read adds any carry still on its
way, so it always returns the full count.

Test
----

The block has full scan. Synthesis maps every flop to a plain flop, and the
scan stage swaps each one for an ASAP7 scan flop, except the stages of the
synchronizers, which stay plain because their inputs are asynchronous. The
chains are stitched after placement from neighbouring flops, so they follow
the layout and not the RTL hierarchy. ASAP7 scan flops have only an inverted
output, so the data inverts at every stage of a chain.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - top scan ports
   * - top
     - 11
     - ``clk``
     - ``scan_in[10:0]``, ``scan_out[10:0]``
   * - top
     - 1
     - ``ring_clk``
     - ``scan_in[11]``, ``scan_out[11]``
   * - partition ``u_port<p>``
     - 8 (``k`` = 0 to 7)
     - ``clk``
     - ``scan_in[12 + 8p + k]``, ``scan_out[12 + 8p + k]``

A partition's chains leave at its own ``scan_in[k]`` and ``scan_out[k]``,
and the top wires them straight to its ports, so 76 chains leave the block.
Every chain holds at most 1,500 flops and the flops of one clock only, so no
chain needs a lockup latch. No chain ends on a synchronizer's first stage.

Every clock gate (``clk_gate``) takes ``scan_en`` as its test enable, so
every gated flop shifts. ``test_mode`` is held at 1 during test, and it
makes each reset synchronizer (``rst_sync``) pass ``rst_n`` and
``ring_rst_n`` straight through to the reset registers, which are ordinary
scan flops, so the tester controls both resets. The partition has no reset
synchronizer of its own, since its reset pin register takes the top's staged
reset and is an ordinary scan flop. Shift runs at 100 MHz on both clocks
with ``scan_en`` at 1, and capture runs at the ``func`` clock. In functional
mode ``scan_en`` and ``test_mode`` are 0.

Sizes
-----

The cache depth ``CACHE_DEPTH`` is the sizing parameter, 16 to 32, planned at
24. The early estimate was about 24,000 cells per partition and 14,000 at the
top, so 38,000 unique and 206,000 placed. The first synthesis came out three
times larger, and ``CACHE_DEPTH`` is set to 16, the end of the range nearest
the estimate. The grant rate holds at that depth (1,000 grants per 1,000 port
cycles in the sustained workload, ``signoff`` bench in ``signoff_clean_s10``).

The estimate left out four things that the units must hold:

* the active and owned bitmaps and the two-bit age counts of 512 buckets,
  2,048 flops in ``prefetch``, and the picker that searches them,
* the width of a cache entry, 140 bits (the bucket, ``F``, ``C``, ``W``,
  ``Q x W``, ``B``, the next grant's ``C`` and ``F``, and five flags), which
  every compare, shift and floor of the cache works on,
* the two pending-write buffers, 16 entries each, with a compare of every
  entry against two reads a cycle,
* the 128 distributor slots at the top, each holding a 51-bit event (the
  event without its reserved bits and port field).

The table gives the corrected size unit by unit. Its second column shows how
the main terms of each unit's state follow from the RTL parameters, and the
flop counts are those of the synthesized netlist of the current RTL (commit
efcfae6, run ``layout_s14``). The cell counts are those of the last complete
clean build, one ``make signoff`` of commit 09e1d10 in the runs
``signoff_clean_s9`` (partition) and ``signoff_clean_s10`` (top), after
synthesis and in the final database, before the changes of review rows D1
to D4 and T1. Synthesis flattens each level, so only
the flops keep their unit in their names. A logic cell is counted with the
unit of the nearest named cell through its signal nets. The final counts
include the timing repair and hold buffers, counted the same way, and the
clock tree on its own row.

.. list-table::
   :header-rows: 1

   * - unit
     - state, from the RTL parameters
     - flops
     - cells after synthesis
     - cells placed, final
   * - ``cand_cache``
     - ``CACHE_DEPTH`` = 16 entries of 140 bits (2,240, of which synthesis
       keeps 2,195), head and write-back registers 153
     - 2,348
     - 25,390
     - 26,521
   * - ``prefetch``
     - active and owned bitmaps 2 x 512, age counts 512 x 2, record queue
       3 x 83, picker 44
     - 2,341
     - 19,493
     - 19,519
   * - ``flow_table``
     - pending-write buffer 16 x (42-bit word + 9-bit bucket), entry flags 80,
       read and clear registers 26
     - 922
     - 7,691
     - 8,165
   * - ``backlog_table``
     - pending-write buffer 16 x (33-bit half-word + 9-bit bucket), entry
       flags 80, drain and read registers 34
     - 786
     - 6,818
     - 7,645
   * - ``tag_update``
     - two three-stage pipelines (new records and next grants), insert
       register 137
     - 781
     - 7,514
     - 6,940
   * - ``port_regs``
     - 8 quanta x 14, two 32-bit seeds, local time, request and response
     - 356
     - 3,486
     - 3,423
   * - ``enq_path``
     - 8-entry skid x (15 + 9 bits), substitution register 32, lookup
       stage 88
     - 312
     - 2,594
     - 2,637
   * - ``grant_stage``
     - allowance, credit income, grant register
     - 72
     - 506
     - 600
   * - pin registers
     - every input bit in use (84) and ``enq_ready``
     - 85
     - 693
     - 997
   * - clock tree, tie cells
     - 
     - 
     - 18
     - 1,506
   * - partition
     - 8,003 flops, 56 clock gates, 6 macros
     - 8,003
     - 74,203
     - 77,953
   * - ``event_dist``
     - 128 slots x 51 bits, lane input registers and skids 8 x 3 x 51,
       registers at the partition pins 8 x 51, counts, indices and flags 658
     - 8,817
     - 22,570
     - 30,404
   * - ``grant_collect``
     - 8 skids x 8 entries x 24 bits, collect and output registers
       2 x 8 x 24, ``GRANT_COUNT`` 8 x 32, levels, indices and flags 120
     - 2,296
     - 8,253
     - 10,509
   * - ``credit_acct``
     - per port three 24-bit pool and credit registers, 16-bit credit and return
       registers, ``CREDIT_RETURNED`` 32, flags 5 (8 x 141)
     - 1,128
     - 9,901
     - 12,714
   * - ``reg_bus``, ``ring_endpoint``, ``vtime_gen``, reset synchronizers
     - register bus and ring node, ``V`` and its two staged copies, a reset
       register behind each synchronizer
     - 507
     - 2,185
     - 3,827
   * - clock tree, tie cells
     - 
     - 
     - 77
     - 2,509
   * - top
     - 12,748 flops, 208 clock gates, 8 partitions
     - 12,748
     - 42,986
     - 59,963

The top grows most between synthesis and the final database, because 10,710
of its final cells are hold buffers, 9,300 of them in the strip.

.. list-table::
   :header-rows: 1

   * - cells
     - estimate
     - after synthesis
     - placed, final
   * - partition
     - 24,000
     - 74,203
     - 77,953
   * - top
     - 14,000
     - 42,986
     - 59,963
   * - unique (partition and top)
     - 38,000
     - 117,189
     - 137,916
   * - placed in all (8 partitions and the top)
     - 206,000
     - 636,610
     - 683,587

The sign-off size check counts the synthesized cells without buffers and tie
cells against 1.5 times the planned figure of the limits, 48,000 cells for
the partition and 28,000 for the top. The clean build passes it at both levels
with 66,270 and 40,424 cells.

Floorplan
---------

The top die is 698.112 x 319.410 um (0.223 mm2, 2.19 to 1). The eight
partitions stand in two rows of four above a strip of 40 um along the south
edge, with channels of 10.368 um between the columns and 10.530 um between the
rows. Each partition is 162.000 x 128.790 um, with a core of 159.840 x
126.630 um sized for 53% utilization at the first placement. The current
RTL's synthesized cells and macros (11,108 um2) fill 54.9% of that core,
since the 32-bit backlog widened the cache, the prefetch and the backlog
table's pending writes; the target of 53% is missed by 1.9 points.

The plan's strip was about 30 um. A 30 um strip left the global router with
12,260 of horizontal overflow after the clock tree, nearly all of it in the
strip, where the lane buses, the slots' gated clocks and the port register
tree share the horizontal tracks. The strip was made 10 um taller, which adds
a third to those tracks and keeps the outline near 2.2 to 1.

RTL freeze
----------

The RTL was frozen at commit 8ffc220. Later changes each have a reason from
a report or a failing test, and a row in the review table (D1 to D4, T1).
A change is made to both levels in one layout round.

Details settled in the implementation
-------------------------------------

The rules below were left open by the plan and are fixed here, because the
bench and the models depend on them.

Partition:

* Each pending-write buffer holds one entry per bucket, and a newer write to
  the same bucket replaces the older one. The flow buffer drains one write a
  cycle and the backlog buffer one per macro.
* A drain is held back for a cycle when its row is the row of the request
  waiting in the lookup stage (an event or a record access, whether or not it
  is taken in that cycle) or of the prefetch read on the same edge. The read
  forwards from the buffer. This gives the same outcome as keeping the last
  write in the compare set (R3), and the hold-back does not wait for the
  stall decision.
* The substitution of an event's key and seed is done at the partition
  pins, in the cycle it enters the pin register, with the seeds of that
  cycle, and registered beside it. The fold follows the register. An event that then waits in the skid keeps its bucket, so a ``SEED0`` or
  ``SEED1`` write applies to the events that reach the partition after the
  write completes.
* The lookup stage reads both tables for every event and ownership is
  decided one stage later.
* The backlog update of a table-resident bucket adds the length to the low
  14 bits of ``B`` in the cycle of the macro read. Its pending write holds
  the upper 18 bits as read and the carry into bit 14, and the carry is
  added when the write drains to the macro or is forwarded to a read.
* A register access to a record takes an enqueue slot. Events wait in an
  8-entry skid meanwhile.
* ``tag_update`` takes activations first, then restarts of emptied heads that
  met an enqueue, then prefetched records.
* Credit returns and return events are summed into a register and reach the
  allowance one cycle after they enter the grant stage, after the credit
  check of that cycle.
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

