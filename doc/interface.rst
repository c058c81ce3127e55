Coho-SCH interface
==================

This page gives everything that is visible at the ports of ``coho_sch`` and of
its partition ``coho_port``: the signals, the bit fields of every word, the
register map, the ring frames and the outcome wherever two requests can meet
on one bucket, row, bank or register. Cycle counts are core clock (``clk``)
cycles unless a ring clock (``ring_clk``) cycle is named.

Top-level ports
---------------

Lane ``i`` (0 to 7) of each wide bus is ``enq_data[64i+63:64i]``,
``crd_data[16i+15:16i]`` and ``gnt_data[32i+31:32i]``. Lane ``i`` of the
credit and grant buses always belongs to port ``i``. An enqueue lane can carry
events for any port, since the event names its port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``enq_valid``
     - in
     - 8
     - ``clk``
     - event on lane ``i`` is valid
   * - ``enq_ready``
     - out
     - 8
     - ``clk``
     - lane ``i`` accepts an event in this cycle
   * - ``enq_data``
     - in
     - 512
     - ``clk``
     - eight 64-bit enqueue events
   * - ``crd_valid``
     - in
     - 8
     - ``clk``
     - credit return for port ``i`` is valid (no ready)
   * - ``crd_data``
     - in
     - 128
     - ``clk``
     - eight 16-bit byte counts
   * - ``gnt_valid``
     - out
     - 8
     - ``clk``
     - grant for port ``i`` is valid
   * - ``gnt_ready``
     - in
     - 8
     - ``clk``
     - the buffer manager takes port ``i``'s grant
   * - ``gnt_data``
     - out
     - 256
     - ``clk``
     - eight 32-bit grant words
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring beat is valid
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring beat to the next node is valid
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - ring beat to the next node
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during test: reset synchronizers are bypassed by ``rst_n`` and ``ring_rst_n``
   * - ``scan_in``
     - in
     - 76
     - ``clk``, ``ring_clk``
     - chain inputs: 0 to 10 the top's core-clock chains, 11 its ring-clock chain, ``12 + 8p + k`` chain ``k`` of port ``p``
   * - ``scan_out``
     - out
     - 76
     - ``clk``, ``ring_clk``
     - chain outputs, numbered as ``scan_in``

Every input is registered before use and every output comes from a register,
except ``rst_n``, ``ring_rst_n``, the clocks and the scan ports. In functional
mode ``scan_en`` and ``test_mode`` must be 0. Each ``scan_out`` pin is the
output of the last flop of its chain, so in functional mode it follows that
flop's state and its value is free.

Handshakes
----------

``enq_valid`` and ``enq_ready`` form a valid/ready pair: an event moves in each
cycle where both are high. ``enq_ready`` may fall with no warning. The buffer
manager may raise ``enq_valid`` without waiting for ``enq_ready`` and must hold
the event while ``enq_ready`` is low.

``gnt_valid`` and ``gnt_ready`` form the same pair in the other direction. A
grant is held unchanged while ``gnt_ready`` is low. Grants of one port leave in
the order the scheduler made them.

``crd_valid`` has no ready: every cycle with ``crd_valid[i]`` high adds the
byte count of lane ``i`` to port ``i``'s credit.

From the second ``clk`` edge after ``rst_n`` falls, while the core reset is
asserted, during the 128-cycle macro clear after it, and until all eight credit
pools have been written, every ``enq_ready`` is 0. ``gnt_valid[i]`` is 0 from
that edge until port ``i``'s pool has been written, because the port has no
credit before then. Credit returns of a port whose pool has not
been written since the reset are dropped.

Enqueue event
-------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [31:0]
     - ``key``
     - flow key, hashed into the bucket. For a return event, bits [8:0] are the bucket number and [31:9] are ignored
   * - [45:32]
     - ``length``
     - packet length in bytes, 1 to 16,383. For a return event, the unspent bytes of a grant
   * - [48:46]
     - ``class``
     - traffic class, 0 to 7. Ignored for a return event
   * - [51:49]
     - ``port``
     - egress port, 0 to 7
   * - [52]
     - ``epoch``
     - seed select: 0 hashes with ``SEED0``, 1 with ``SEED1``
   * - [53]
     - ``ret``
     - return event: the named bucket's backlog, its pending grant (up to its quantum) and the port's credit grow by ``length``
   * - [63:54]
     -
     - reserved, ignored

An event with ``length`` equal to 0 is accepted and has no effect.

The bucket of an ordinary event is ``{class, hash(key, seed)}``, nine bits,
where ``seed`` is ``SEED0`` or ``SEED1`` of the event's port and ``hash`` folds
32 bits to 6. Each nibble of ``key ^ seed`` first passes the substitution
``S`` = (C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2), listed for inputs 0
to F, giving ``x``. Then ``y = x ^ rotl(x, 7) ^ rotl(x, 19)`` and
``hash = y[5:0] ^ y[11:6] ^ y[17:12] ^ y[23:18] ^ y[29:24] ^ {4'b0, y[31:30]}``.
Because the seed enters ahead of the substitution, two keys that share a
bucket under one seed are parted by a new random seed with a probability
close to 63/64.
The buffer manager applies the same function, so both sides agree on the
bucket of every packet and change seeds on the same packet.

A return event gives back the part of a grant that the buffer manager did not
spend, because its next packet did not fit. The buffer manager sends one for
every grant that leaves unspent bytes, on any lane, after the grant. Its bytes
go back to the bucket's backlog and to the port's credit, so no credit is held
in remainders (see the specification, Scheduling).

Grant word
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [8:0]
     - ``bucket``
     - granted bucket, ``{class, hash}``
   * - [22:9]
     - ``bytes``
     - granted bytes, 1 to 16,383
   * - [23]
     - ``empty``
     - 1 when the grant leaves the bucket with no backlog
   * - [31:24]
     -
     - 0

The buffer manager sends whole packets from the bucket's queue until the next
packet does not fit in what is left of ``bytes``, and returns the rest with a
return event. The quantum of every class is at least the largest packet, so
a grant of a full quantum sends at least one packet. A smaller grant can
send none, and all of its bytes then come back in the return event.

Credit word
-----------

``crd_data`` lane ``i`` is the number of bytes that port ``i``'s MAC has sent
and frees, 0 to 65,535.

Partition ports
---------------

A partition ``coho_port`` serves one port. Every input except ``clk`` and the
test pins is registered at its pin inside the partition, and every output
comes from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``. The top drives it with its staged copy of the synchronized core reset
   * - ``enq_valid``
     - in
     - 1
     - enqueue event is valid
   * - ``enq_data``
     - in
     - 64
     - enqueue event, laid out as in Enqueue event. The top writes the partition's own number in ``port``
   * - ``enq_ready``
     - out
     - 1
     - low asks the sender to stop
   * - ``gnt_valid``
     - out
     - 1
     - grant is valid, for one cycle per grant
   * - ``gnt_data``
     - out
     - 32
     - grant word, laid out as in Grant word
   * - ``gnt_ready``
     - in
     - 1
     - low stops the grants
   * - ``crd_valid``
     - in
     - 1
     - credit is valid (no ready)
   * - ``crd_bytes``
     - in
     - 16
     - bytes added to the allowance, both MAC credit and ``CREDIT_POOL`` writes
   * - ``vtime``
     - in
     - 20
     - global virtual time ``V``
   * - ``reg_req_valid``
     - in
     - 1
     - register request beat is valid
   * - ``reg_req_data``
     - in
     - 16
     - register request beat
   * - ``reg_rsp_valid``
     - out
     - 1
     - register response beat is valid
   * - ``reg_rsp_data``
     - out
     - 16
     - register response beat
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 1 during test. The partition has no reset synchronizer, so no partition logic reads it
   * - ``scan_in``
     - in
     - 8
     - chain inputs, chain ``k`` on bit ``k``
   * - ``scan_out``
     - out
     - 8
     - chain outputs, free in functional mode as at the top

Events, grants and credit are pushes with a stop. Every cycle with
``enq_valid``, ``gnt_valid`` or ``crd_valid`` high is a transfer, whatever the
ready in the other direction shows, and nothing is held. After ``enq_ready``
falls the partition takes up to four more events until it rises again, and
the sender must stop there. A grant can still leave in the cycle in which
``gnt_ready`` falls and in the next, and none leaves after that while it
stays low.

Credit that arrives with ``crd_valid`` high in cycle ``n`` is in the
allowance for the credit check of cycle ``n + 3``, so a grant that needs it
has ``gnt_valid`` high in cycle ``n + 4`` at the earliest. The partition's
local time moves with ``vtime``, by its change from one cycle to the next
(see the specification, Local virtual time), and is loaded from ``vtime``
during a reset.

A register request is three beats with ``reg_req_valid`` high, which need not
be in consecutive cycles: the operation and offset (``[15:14]`` = 1 write, 2
read, ``[11:0]`` the offset in the partition register map), then data [31:16]
and data [15:0]. A read carries the two data beats too, and they are ignored.
A request with another operation code changes nothing and is answered like a
write. The response is two beats in consecutive cycles with
``reg_rsp_valid`` high, data [31:16] and then data [15:0], which hold the
data read or, for a write, the data written. Request beats that arrive
before the first response beat of the previous request are ignored.

The partition is in reset in every cycle that follows a cycle with ``rst_n``
low. Transfers at its pins while ``rst_n`` is low, and in the cycle in which it
rises, are dropped. ``gnt_valid`` and ``enq_ready`` can still be high in the
first cycle after ``rst_n`` falls. After the reset the partition clears its
macros for 128 cycles with ``enq_ready`` low.

Register ring
-------------

The ring is a daisy chain of 16-bit beats on ``ring_clk``. A frame is four
beats in consecutive cycles with ``ring_in_valid`` high. The ring master sends
a request and waits for its response before it sends the next request, so at
most one frame is in any node at a time.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - 0
     - [15:14]
     - type: 0 write request, 1 read request, 2 write response, 3 read response
   * - 0
     - [13:8]
     - hop count
   * - 0
     - [7:0]
     - tag, returned in the response
   * - 1
     - [15:0]
     - register address
   * - 2
     - [15:0]
     - data [31:16]
   * - 3
     - [15:0]
     - data [15:0]

A node that receives a request with hop count 0 takes it. Any other request
leaves on ``ring_out`` with the hop count one lower, one ``ring_clk`` cycle
after each beat arrived. Responses pass through unchanged. For a request it
takes, the node performs the access on the core side and then sends a response
frame with the same tag and address, hop count 0, and the read data (or the
written data for a write). A request that arrives while the node is still busy
with the previous one is dropped. A frame cut short by a ring reset is dropped.

Forwarding has no reset, so a beat that is not for this node leaves one cycle
after it arrived even while ``ring_rst_n`` is low. The node's own beats stop
with the reset: a response beat can still leave at the first and the second
``ring_clk`` edge after ``ring_rst_n`` falls, and none leaves from the third
edge on. ``ring_out_valid`` is therefore 0 from the third edge as long as
``ring_in_valid`` is 0 from the second, and in a ring whose nodes share the
reset the beats already on the ring move on as usual. A request for this node
whose last beat arrives while ``ring_rst_n`` is low, or at the first
``ring_clk`` edge after it rises, is dropped without a response, and one whose
last beat arrives at the second edge can be, depending on the edge at which
the reset synchronizer sees the release. The node's frame decoder has no
reset and finds the frame start again after any cycle without a beat, so it
sees a frame that starts in the first ``ring_clk`` cycle after the reset.

A read response leaves at most 40 ``ring_clk`` cycles after the request's last
beat when the port behind the register is under full traffic (see Register
access under load).

Register map
------------

Registers are 32 bits wide and addressed by word. Unused bits read 0 and
ignore writes. An unmapped address reads 0 and ignores writes. Reset values
are given in hexadecimal.

Top registers:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 434F4853
     - block identifier
   * - 0x0001
     - ``VTIME_RATE``
     - RW
     - 10
     - [8:0] virtual time advance per cycle, 0 to 511
   * - 0x0002
     - ``VTIME``
     - RO
     - 0
     - [19:0] global virtual time V
   * - 0x0003
     - ``STATUS``
     - RO
     - 0
     - [7:0] credit pool of port ``p`` written, [15:8] partition ``p`` has finished its macro clear
   * - 0x0010 + p
     - ``CREDIT_POOL``
     - RW
     - 0
     - [23:0] a write adds the value to port ``p``'s credit and marks the pool written. Reads give the sum of writes since reset, modulo 2^24. Software must keep the port's credit below 2^24 bytes, because the allowance saturates at 2^24 - 1 and the credit beyond is lost
   * - 0x0020 + p
     - ``CREDIT_RETURNED``
     - RO
     - 0
     - [31:0] bytes returned by port ``p``'s MAC since reset, wrapping
   * - 0x0030 + p
     - ``GRANT_COUNT``
     - RO
     - 0
     - [31:0] grants of port ``p`` taken by the buffer manager since reset, wrapping

Partition registers, at ``0x8000 + 0x1000 p + offset`` for port ``p``:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000 + c
     - ``QUANTUM``
     - RW
     - 2400
     - [13:0] quantum Q of class ``c`` in bytes, at least the largest packet
   * - 0x008
     - ``SEED0``
     - RW
     - 0
     - hash seed for epoch 0
   * - 0x009
     - ``SEED1``
     - RW
     - 9E3779B9
     - hash seed for epoch 1
   * - 0x00A
     - ``CREDIT``
     - RO
     - 0
     - [23:0] the port's credit allowance in bytes
   * - 0x00B
     - ``LOCAL_TIME``
     - RO
     - 0
     - [19:0] the port's local virtual time L
   * - 0x00C
     - ``STATUS``
     - RO
     - 1
     - [0] macro clear in progress
   * - 0x200 + b
     - ``WEIGHT``
     - RW
     - 1
     - [7:0] inverse weight W of bucket ``b``, 1 to 255. A write of 0 stores 1
   * - 0x400 + b
     - ``BACKLOG``
     - RO
     - 0
     - [31:0] bytes queued in bucket ``b`` and not yet granted
   * - 0x600 + b
     - ``TAG``
     - RO
     - 0
     - [19:0] finish tag F of bucket ``b``

Software must keep Q x W at or below 87,381 (a third of 2^18) for every
bucket, so that no computed tag reaches the top of the comparison window (see
the specification, Tag rules). The block saturates the product at
2^18 - 1.

Where requests meet
-------------------

The block takes at most one event per port per cycle, so two requests meet
only in the cases below. Each row gives the outcome that the testbench checks.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - enqueue to the bucket whose grant leaves in the same cycle (R4)
     - the enqueue's bytes are added before the emptied test. The grant's ``empty`` is 0 and the bucket stays active
   * - enqueue to a bucket whose next grant size is already computed
     - the next grant keeps its size and the new bytes count towards the grant after it
   * - return event to an active bucket whose grant sizes are already computed
     - the pending grant grows by the returned bytes up to the quantum and keeps its tag. The next grant keeps its size unless the pending grant reached the quantum (see the specification, Tag rules)
   * - return event to an idle bucket, and the return of the bucket's other grant
     - the first return activates the bucket, and its grant waits at the cache head until the second joins it, for at most 32 cycles. No other grant of the port leaves meanwhile (see the specification, Tag rules)
   * - two enqueues to one bucket in consecutive cycles, in any unit
     - both are counted, in arrival order
   * - enqueue and prefetch read of one bucket, or of one backlog row, in the same cycle
     - the prefetch reads only a bucket that nothing owns and whose bit 0 differs from the enqueue's, so they never meet on one row. Both proceed
   * - write to a table row on the edge where a read of that row is sampled (R3)
     - the read returns the written data
   * - ``WEIGHT`` write and a computation of the same bucket's tag in flight
     - the tag in flight keeps the old weight. Every tag computation that starts after the write completes uses the new weight
   * - ``BACKLOG`` or ``TAG`` read during traffic to the bucket
     - the value held by the bucket's owner in one cycle between the request and the response. The order against the traffic is free
   * - credit return and a grant of the same port in one cycle
     - the grant is checked against the allowance before the return. The return is added at the end of the cycle
   * - return event and a grant of the same port in one cycle
     - as for a credit return
   * - ``CREDIT_POOL`` write and a credit return of the same port
     - both are added. The older credit reaches the partition first, at up to 65,535 bytes a cycle, so the pool is in the credit within the bound that the specification gives (Grants and credit) whatever the MAC returns
   * - ``QUANTUM`` write and traffic of that class
     - grant sizes computed after the write completes use the new quantum. Sizes already computed stand
   * - ``SEED0`` or ``SEED1`` write and traffic with that epoch
     - events that reach the partition after the write completes hash with the new seed, and events already inside keep their bucket. The buffer manager changes epoch only once every bucket of the old epoch is empty, so the order is free
   * - ``VTIME_RATE`` write
     - takes effect in the cycle after the write completes

Register access under load
--------------------------

The register bus gets a slot on each table of a partition at least once every
16 cycles, and the prefetch gives it up. A read of ``WEIGHT``, ``BACKLOG`` or
``TAG`` under saturated traffic therefore completes within 16 + 12 core cycles
of reaching the partition.
