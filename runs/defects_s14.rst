Four RTL defects and the layout round that carries them
=======================================================

Four defects of the frozen RTL were mended in one round, each with a test
that fails on the RTL before the mend and passes after it (review table, D1
to D4). The tests run inside existing bench runs, because the bench already
has the twelve runs that ``signoff`` allows: a ``+then=NAME`` plusarg runs a
second test in the same simulation after both resets.

Tests before and after
----------------------

Before: the RTL of commit e181f04 with the new testbench, ``signoff run
--only lock,design,bench`` at both levels (13 of 16 bench items at the top,
12 of 15 at the partition; the nine untouched runs and the first halves of
the carrying runs passed). After: commit b0c714f, ``make bench
SIGNOFF_CORES=3`` (``PASS bench 15 of 15`` at the partition, ``16 of 16`` at
the top; grant rate 1000 permille, idle latency 13 cycles).

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - before the mend
     - after
   * - D1 seed rotation
     - ``test=line_rate,then=seed_rotation``
     - ``128 of 128 pairs kept a shared bucket under new seeds, at most 12
       allowed (about 2 expected)``
     - 0 of 16 pairs share a bucket in each of the eight rounds
   * - D2 pool under steady returns
     - ``test=reg_saturation,then=pool_with_returns``
     - ``ports 0 1 2 3 4 5 6 7 made no grant in 200 cycles after taking a
       1,000-byte packet``; ``CREDIT of port 0 reads 1259, 200 cycles after
       a pool write of 100000 under returns in every cycle``
     - BENCH PASS
   * - D3 ring reset as data
     - ``make check-reset-data``
     - ``u_reg_bus.state[0,1,2] reads u_ring_rst_core (rst_sync) through
       D``, the same for ``ack`` and ``cancelled``, and four lines for
       ``u_ring_endpoint`` on the ring side's copies; ``RESET DATA FAIL: 7
       registers or cell inputs read an asynchronously asserting reset as
       data``
     - ``RESET DATA PASS: 4 rst_sync outputs and the reset pins of
       coho_sch, coho_port`` (57 s)
   * - D3, forced split
     - ``make check-reset-split``
     - ``register bus left in state 0 with ack 1 after the ring reset``;
       ``the CREDIT_POOL write was applied 2 times``; ``no answer to a read
       of ID``; ``SPLIT FAIL 10 errors``
     - ``SPLIT PASS``; the register bus reads the ring reset on a clock
       edge, so no split can be forced there and the rounds apply the reset
       whole
   * - D4 24-bit backlog
     - ``test=even_buckets,then=deep_backlog``
     - ``port 0 bucket 330 empty=1 but 16777216 bytes accepted by cycle
       6107 are not granted``; ``sent 1228725 of 18021300 bytes in 78
       grants``
     - BENCH PASS (both forms: ``gnt_ready`` held low, and credit given in
       parts of 8,000,000)

The forced-split bench proves nothing once the register bus reads a
synchronous copy; the structural check carries the guarantee. The
structural check accepts, besides a pure synchronizer stage, a reader whose
input is constant while the reset is asserted (a plain synchronous reset),
since ``core_rst_n`` is the design-wide synchronous reset.

Timing of the mended RTL
------------------------

A first partition run of the keyed hash and the 32-bit backlog (carry select
at bit 24, hash from the pin register, commit 6f71f10 with the SDC change,
8 threads) read after its clock tree::

   -23.1    24  u_backlog  u_backlog   u_backlog.g_macro[0].u_macro.u_macro/rdata_out[32] -> u_backlog.u_buffer.g_entry[15].entry_data[31]$_DFF_P_/D
   -18.3    20  u_tag      u_cache     u_tag.insert[109]$_DFF_P_/QN -> u_cache.g_entry[6].u_gate.u_icg/ENA
   WNS -23.1 ps
   cells 82473 (logic 69699, buffers 12422, ties 352), flops 8035, taps 2695, macros 6

The backlog path ran the macro's read data through a 14-bit carry chain,
then four OR levels for the top byte's carry and the select. At global route
the repair started from -53.7 ps on 1,738 endpoints, with the worst on the
keyed hash of the pin register through the lookup stage
(``u_prefetch.e2_age``, -6.5 ps after 2,100 iterations), and ended at +0.5
ps, against +25.1 ps in the last clean build. That run was stopped at its
detailed route.

A second run (commit 11697ab, 10 threads from global placement) moved the
whole hash ahead of the pin register, into a register of the bucket, and
split the backlog arithmetic at bit 14, the width of every operand it adds
to the backlog. The backlog paths then met after the clock tree (+0.4 ps),
but the port paths from ``enq_data`` through 12 levels of hash did not fit
the 470 ps that the partition keeps of each port path::

   -29.3    12  coho_port  u_enq       enq_data[12] -> u_enq.pin_bucket[2]$_DFF_P_/D
   -22.3    10  coho_port  u_enq       enq_data[25] -> u_enq.pin_bucket[3]$_DFF_P_/D
   -2.3     31  u_cache    u_cache     u_cache.head_bucket[7]$_DFFE_PP_/QN -> u_cache.entry[278]$_SDFF_PN0_/D
   WNS -29.3 ps
   cells 82041 (logic 70305, buffers 11384, ties 352), flops 8008, taps 2695, macros 6

That run was stopped after its clock tree. The hash is now split at its
nonlinear step (review table, T1): the substitution of key and seed, about
four levels, goes into a 32-bit register beside the pin register, and the
linear fold follows it, as deep as the fold and the seed-hash XOR of the RTL
before the keyed hash.

A third run (commit af748ed, 10 threads) met the port paths, but the backlog
path now missed by 71.8 ps after the clock tree (TNS -6.6 ns), and global
route began its repair at -86.2 ps and stood at -57.3 ps after 2,400
iterations, when the run was stopped::

   -71.8    23  u_backlog  u_backlog   u_backlog.g_macro[0].u_macro.u_macro/rdata_out[32] -> u_backlog.u_buffer.g_entry[15].entry_data[31]$_DFF_P_/D

The path starts at the macro's read data 131 ps after the flops' clock (365
against 234 ps of insertion) and 240 ps of clock-to-output later. Synthesis
had built the 14-bit carry as a chain of majority gates and then the upper
18 bits' increment as a further chain of five OR gates behind that carry,
because, seen from synthesis, the macro's outputs arrive with the flops'
and the path fits the period. The carry select written in the RTL is not
kept through that mapping. So the increment left the cycle (review table,
T1): the read cycle adds the length to the low 14 bits only, the pending
write holds the carry into bit 14 beside the upper bits as read, and the
increment is done on the drain to the macro and on a forward, which both
start from the buffer's registers. The layout round runs on that RTL
(commit efcfae6).

Mutants of the partition
------------------------

On the RTL of the keyed hash and the 32-bit backlog (before the timing
changes), ``make mutants-port`` drew a new set and read 25 of 30 (83.3%,
at least 85% needed) and 19 of 20 in control. Survivor 13 (bit 0 of the
propagate term in ``u_tag.beyond_quantum``) changes the second grant size
of a fresh record whose backlog lies between ``Q`` and ``2Q``. Records
read back by the prefetch are not fresh, so such a record only arises when
software lowers a class's quantum below a queued packet, which the
interface asks software not to do. The ``one_bucket`` run now ends with
that case (``Q`` = 1,000 with one 1,500-byte packet, and ``Q`` = 700 with
1,400 bytes), and the explicit grant list must read 1,000 then 500, and
700 then 700. With the mutant it fails (``conservation: port 0 bucket 277
granted 501 bytes with at most 500 queued``). The test lies outside the
interface's quantum rule, so it checks conservation and the grant-size rule
under a software error, not a case of normal operation.

On efcfae6 with that test (``make mutants-port BENCH_CORES=3``, 698 s)::

   PASS  mutants      2 of 2 items passed, 698 s
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Survivors: 11 (an extra read enable on backlog macro 0, whose data nothing
takes), 12 (backlog macro 1's write clock inverted, no change in a
zero-delay simulation), 16 (a carry term of the prefetch's add for a record
met in its read stage, which the prefetch's bank choice keeps from ever
happening: a probe counted 0 such meetings over all twelve runs at every
port) and 90 (a propagate term of the pop's credit compare, which a SAT
proof shows equivalent, ``runs/mutant90_s15.rst``).
