Coho-SCH design review
======================

The plan was reviewed twice before design work by readers who had only the
requirements and the plan. The first review gave R1 to R12 and the second
gave S1 to S6. Rows D1 to D4 are defects found in the RTL after its freeze,
and T1 is a timing change that followed them. Each row keeps the failing case in short, its severity, the
fix now in the specification, the bench run, model or flow run that covers
it, and where that stands now. Bench runs are named by their plusargs
(``test=NAME``) in the top-level testbench. Rows M1 and up come from the
Murphi models (see the Coho-SCH models document).

The state is that of the last complete clean build, one ``make signoff`` of
commit 09e1d10 (runs ``signoff_clean_s9`` and ``signoff_clean_s10``), except
where a row names the later clean build of runs ``signoff_clean_s12`` and
``signoff_clean_s13``. In its
release sign-off runs all 12 bench runs passed at both levels, on the RTL and
on the synthesized and final netlists, and ``make check-xprop`` passed. The
models, unchanged since commit 8ffc220, were run again by ``make model``
outside CI. Both pass with every switch on (message model 794,592 states in
151 s, pipeline model 287,136 states in 90 s), and each
switch turned off gives the counterexample that the models document lists, at
the same length. Only R12 is open, and its misses stand in the pending list
of the sign-off configuration.

Severity: high means lost or duplicated bytes, a broken invariant or a hang;
medium means a missed rate, latency or timing target; low means a margin.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 20 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - A bucket popped with bytes left is in ``tag_update`` and not cached.
       The prefetch reads its stale table copy and caches it a second time,
       so its bytes are granted twice.
     - high
     - owned bit per bucket, set when a record leaves the tables and cleared
       when its write-back enters a pending-write buffer. The prefetch takes
       only unowned buckets
     - Murphi message and pipeline models; ``test=workload`` and
       ``test=even_buckets`` with byte conservation
     - models pass, both runs pass
   * - R2
     - A head popped with bytes left returns four cycles later, after larger
       tags have left, and one bucket alone gets one grant in five cycles.
     - high
     - each entry carries its next tag and goes back in the pop cycle. The
       cache takes two inserts a cycle
     - order check on every run; ``test=one_bucket``
     - passes on every run
   * - R3
     - A write to a row on the edge where a read of that row is sampled
       escapes the pending-write compare and the read returns old bytes.
     - high
     - the write a macro took on the read's edge stays in the compare set
       for one cycle. This is done by holding back a drain whose row the
       waiting request or the prefetch reads, so the read forwards from the
       buffer. The macro model returns unknown data for a same-row read and
       write on one edge
     - pipeline model; ``test=collisions``
     - model and run pass
   * - R4
     - An enqueue meets the head in the cycle its grant empties it, and the
       bucket goes idle with bytes queued.
     - high
     - the lookup includes the record leaving the grant stage and the add
       comes before the emptied test
     - message model; ``test=collisions``
     - model and run pass
   * - R5
     - Lane FIFOs with head-of-line blocking accept 0.62 events per lane per
       cycle, below the 0.70 that 64-byte packets need.
     - medium
     - slots per lane and port with a round-robin arbiter per port (now two
       slots, see S3)
     - ``test=line_rate`` prints ``accepted_events_permille``
     - passes, 843 events per 1,000 lane-cycles against 700
   * - R6
     - During a long credit stall a new bucket's tag compares ahead of the
       waiting ones and a stale tag is picked by the max.
     - high
     - tag window with quarter floor and age counts. Cache tags are compared
       relative to the window base (see S2)
     - ``test=credit_stall``; pipeline model
     - run and model pass
   * - R7
     - A weight written to the table while the bucket is cached is lost at
       the cache's write-back.
     - medium
     - register accesses go through the ownership lookup and act on the
       owner's copy
     - message model with the register bus as an agent; ``test=weights``
     - model and run pass
   * - R8
     - A core reset alone strands queued bytes and credit.
     - high
     - a core reset flushes the scheduler, the integration notes require the
       buffer manager and MACs to reset with it, and the block waits for the
       credit pools
     - ``test=reset_core``, ``test=reset_both``
     - both pass
   * - R9
     - Gated flops miss the synchronous reset and keep valid cache entries.
     - high
     - every clock gate ORs the synchronized reset into its enable
     - ``test=reset_both`` from a random start; four-state Icarus check
     - both pass
   * - R10
     - A congested port starves the register bus, and a ring reset during an
       access lets a new request take the old acknowledge.
     - medium
     - one register slot per table in every 16 cycles. Each reset is
       synchronized into the other domain and cancels the handshake
     - ``test=reg_saturation``, ``test=reset_ring``
     - both pass
   * - R11
     - The ``enq_ready`` round trip overfills a small pending-write buffer.
     - high
     - 16 entries per table, ``enq_ready`` low below 8 free, prefetch paused
       at the same mark. An entry is freed one cycle after its macro write
       and the free count is registered, and the mark of 8 covers both
       cycles
     - ``test=even_buckets``; pipeline model
     - run and model pass. ``test=backlog_burst`` passes with no slack,
       since its bursts take the buffer to exactly 8 entries
   * - R12
     - With the top tree balanced to the partitions, hold on the
       buffer-manager inputs fails and port registers spread.
     - medium
     - port budgets count from the mean clock arrival at the port
       registers, which stay within 30 ps of their mean. Hold padding room
       in the strip
     - ``signoff`` slack and clocks at both levels, ``make check-flat``,
       ``port_clocks`` in ``make check-targets``
     - open. Partition closed in run ``signoff_clean_s12``: ``signoff``
       passes (setup +7.3 ps at SS, hold +4.9 ps at FF) and ``port_clocks``
       passes at SS, FF and TT (-10.8 to +16.9 ps at SS). Top, from run
       ``signoff_clean_s13``: ``signoff`` meets setup (+11.5 ps at SS) and
       hold at every corner (+2.6 ps at FF, +11.2 ps at SS), its port skew
       check passes (28.5 ps at SS), and ``port_clocks`` passes at every
       corner (``clk`` -21.9 to +22.5 ps, ``ring_clk`` -8.7 to +1.8 ps at
       SS). Flat timing misses hold at SS by 3.7 ps on top input ports of
       the credit accounting, which the top's own timing meets by 11.2 ps
   * - S1
     - Per-bucket remainders kept by the buffer manager hold credit that no
       MAC returns. With 24 buckets of 5,000-byte packets and Q = 9,216 a
       64 KB pool runs dry and the port hangs.
     - high
     - return events give unspent bytes back to the bucket and the credit.
       Q is at least the largest packet
     - ``test=collisions`` (remainder phase)
     - passes
   * - S2
     - Tags kept within 2^19 of V can still be 3 x 2^18 apart, so a modulo
       compare sorts a newer tag ahead of an older one after a long stall.
     - high
     - cache compares ``F - base`` unsigned, with the base moving at each
       quarter crossing of the local time
     - ``test=credit_stall`` (late activation phase)
     - passes
   * - S3
     - One slot per lane and port with a registered slot-free return lets a
       lane send to a port only every other cycle.
     - medium
     - two slots per lane and port
     - ``test=line_rate`` (one lane to one port)
     - passes
   * - S4
     - Steady small enqueues to the head keep restarting its next-tag
       computation, so the head and every bucket behind it wait.
     - medium
     - the next grant's size and tag are frozen when their computation
       starts. Later bytes count towards the grant after. The result of
       ``tag_update`` goes to the cache from its last stage, so a head fed
       this way is granted at least once in every 5 cycles
     - ``test=collisions`` (head-enqueue phase)
     - passes
   * - S5
     - With a global V the clamp cuts every backlogged tag to V + 2^18 and
       the weights stop acting.
     - high
     - each port's local time follows its granted tags, and the clamp and
       floor use local time
     - ``test=weights`` (4:1 share)
     - passes
   * - S6
     - A minimum core reset shorter than a ring period lets a cancelled
       register write run after the reset.
     - high
     - minimum reset of 60 ns with both clocks running, covering the ring
       side's clear and the core's synchronizer
     - ``test=reset_core``, ``test=reset_ring``
     - both pass
   * - M1
     - The prefetch reads a row before a backlog update of that bucket lands,
       and a byte is lost (message model, 14 steps, with the rule switched
       off).
     - high
     - the prefetch skips a bucket with a backlog update in flight
     - message model (``PREFETCH_AFTER_UPDATE``); ``test=even_buckets``
     - model and run pass
   * - M2
     - R3 holds for the flow-state table too: a bucket emptied in one cycle
       and activated by the next packet one cycle later reads its row on the
       edge its write-back drains (pipeline model, 8 edges).
     - high
     - the same-edge forward on both tables
     - pipeline model (``FORWARD_SAME_EDGE``); ``test=collisions``
     - model and run pass
   * - M3
     - The frozen next grant is sized before the return event of the grant
       ahead of it arrives, so it can be smaller than the head packet and
       the bucket stops (found by the bench, not the models).
     - high
     - a return event to an active bucket grows its pending grant by the
       returned bytes up to ``Q`` and keeps its tag, wherever the record is
       (specification, Tag rules). A bucket that went idle before its return
       arrives is activated by it, and its pieces join when one return
       finds another waiting
     - ``test=collisions`` (remainder phase and liveness check)
     - passes
   * - M4
     - Each return of a split packet reaches the partition just after the
       other piece was granted, so it finds the bucket idle and the two
       pieces (784 and 4,216 bytes) circulate without meeting (found by the
       bench, not the models).
     - high
     - a return that activates an idle bucket marks its record held. A held
       cache head waits up to 32 cycles for a return to join it, and the
       port's other grants wait with it (specification, Tag rules)
     - ``test=collisions`` (remainder phase and liveness check)
     - passes
   * - M5
     - A record written back since the last quarter crossing (age 0) can
       hold a tag more than 2^19 above the base. Read back, the signed test
       took it as below the base and floored it, so the bucket was granted
       ahead of smaller tags (found by a collisions sweep, 4,608-byte packets,
       seed 2).
     - high
     - the signed test applies at ages 1 and 2 only (specification, Tag
       rules)
     - ``test=credit_stall`` (a record displaced at age 0 more than 2^19
       above the base, read back, TAG and grant order), and the
       ``test=collisions`` sweep of packet sizes and seeds
     - both pass
   * - D1
     - Sixteen pairs of flow keys that share a bucket under ``SEED1`` still
       share it after eight random ``SEED1`` writes. The hash folded
       ``key ^ seed`` through XOR and rotations only, so a new seed moved
       every bucket by one constant.
     - medium
     - each nibble of ``key ^ seed`` passes a 4-bit substitution before the
       fold (interface, Enqueue event)
     - ``test=line_rate,then=seed_rotation``
     - failed on the earlier RTL (128 of 128 pair-rounds kept their bucket) and passes (run ``defects_s14``)
   * - D2
     - A MAC that holds ``crd_valid`` high in every cycle, with 0 bytes or a
       few, keeps a ``CREDIT_POOL`` write out of the allowance, so the port
       never grants at bring-up. The pool was sent only in cycles without
       an accepted return.
     - high
     - pool writes and returns join one count that sends up to 65,535 bytes
       a cycle, older bytes first, so a pool write reaches the allowance
       within 262 cycles (specification, Grants and credit)
     - ``test=reg_saturation,then=pool_with_returns``
     - failed on the earlier RTL (no grant in 200 cycles on any port) and passes (run ``defects_s14``)
   * - D3
     - A ring reset during a register access in ACKNOWLEDGE falls inside the
       aperture of some of ``reg_bus``'s flops and not others. ack stays
       high in IDLE, or the access runs again (a ``CREDIT_POOL`` write added
       twice). Every synchronizer output fed logic as data in the same way.
     - high
     - each domain takes every reset from a register behind its
       synchronizer
     - ``make check-reset-data`` (structural), ``make check-reset-split``
       (forced split at the register bus)
     - both failed on the earlier RTL and pass (run ``defects_s14``)
   * - D4
     - 1,100 events of 16,383 bytes to one bucket are granted as 1,244,084
       bytes, with empty set on the last grant. The backlog was 24 bits in
       the records, the cache and the table's half-words.
     - high
     - ``B`` is 32 bits wherever it is held, added or compared
       (specification, Records)
     - ``test=even_buckets,then=deep_backlog``
     - failed on the earlier RTL (16,777,216 bytes never granted) and passes (run ``defects_s14``)
   * - T1
     - With the keyed hash and the 32-bit backlog, the partition's global
       route read -53.7 ps before repair, worst on the hash of the pin
       register through the lookup stage, and the backlog's read, add and
       pending write missed by 23.1 ps after the clock tree.
     - medium
     - the hash's substitution of key and seed is done at the partition pins
       into a register beside the pin register, and its linear fold follows
       the register. The backlog arithmetic splits at bit 14, and the backlog
       table's pending writes keep the carry into bit 14 unadded until they
       drain or forward
     - ``signoff`` slack at the partition
     - see the README for the build that carries it
