Partition mutant 90 is equivalent to the design
===============================================

Mutant 90 of the partition's draw survives every bench run. The partition's
mutants check on 103f6db, whose RTL is that of efcfae6 (``make
mutants-port BENCH_CORES=2``, 970 s), read the same verdict as before::

   PASS  mutants      2 of 2 items passed, 970 s
   90,control,survived,,"rtl/port/coho_port_pkg.sv:99: bit 15 of 'a ^ b' stuck at 1 in 'group_propagate[i] & group_propagate[i - span]', in the logic of u_cache.pop"

The earlier record places it in the cache's backlog compare, where it would
matter only with a backlog above 2^29 bytes. That is not where it sits, and
no stimulus can catch it.

Where the mutant sits
---------------------

``u_cache.pop`` is the partition's ``pop`` net, which ``grant_stage`` drives
and the cache reads. In the check's mutant netlist, select bit 90 is ORed
into bit 15 of ``allowance ^ ~24'(head_size)``, at the first input of the
span-1 propagate AND at ``i = 15``. That adder is the credit test of the
pop, ``fast_at_least(allowance, 24'(head_size))``. In the check's own
elaborated netlist the mutated AND reaches 11 cells of the same adder and
leaves it only through its carry out, into the AND that forms ``pop``.

Why no test catches it
----------------------

The second operand is ``~24'(head_size)``, and ``head_size`` has 14 bits, so
bits 14 to 23 of that operand are always 1. At bit 15 the propagate is then
``~allowance[15]`` and the generate is ``allowance[15]``. Holding the
propagate at 1 changes the group propagate only when ``allowance[15]`` is 1,
and then bit 15 generates. Every group that contains bit 15 and propagates
through all its other bits therefore already has a group generate of 1, so
no carry changes. The compare uses only the carry out, and its sum bits are
not built.

A Yosys SAT proof (``read_slang`` of the package, then ``sat -prove``) of
the package's ``fast_at_least(allowance, 24'(head_size))`` against a copy
with the one operand held at 1 covers all 2^38 inputs::

   SAT proof finished - no model found: SUCCESS!

The same proof with the operand held at 0 instead fails, as it must::

   SAT proof finished - model found: FAIL!
     \allowance             8192      2000    000000000010000000000000
     \head_size             8191      1fff              01111111111111

The check's own proof step did not decide this mutant within its time, so it
stays a survivor in every draw that holds it. The bar allows it (27 of 30 and
19 of 20 with the other survivors 11, 12 and 16).

Simulation
----------

On the mutants check's own netlist bench, the twelve runs with
``+signoff_mutant=90`` and with no mutant (select 150) all end in ``BENCH
PASS``, and their printed lines are the same apart from the simulator's
times. A hand copy of the mutant in a scratch RTL, with a probe counting the
cycles in which the held term differs from its true value, was not run: its
Verilator build put the whole bench in one compile unit, which passed 11 GB
and was stopped.

A bucket backlog above 2^29 bytes
---------------------------------

No test for this mutant was added, since none can catch it. A backlog above
2^29 bytes would need at least 32,770 events of 16,383 bytes, and a
partition takes one event per cycle, packets and returns alike. That is
32,770 cycles at port 0 before the bucket drains, against 89,761 cycles for
all twelve runs today (18.8 s on the mutant netlist). Bit 24 is the highest
backlog bit that the bench sets (``deep_backlog``, 18,021,300 bytes).

Bench
-----

The bench is unchanged. Both levels pass on 103f6db (``make bench-sch
SIGNOFF_CORES=1`` and ``make bench-port SIGNOFF_CORES=1``, one after the
other, machine load about 10).

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - check time
     - twelve runs, wall time
   * - top
     - ``PASS  bench        16 of 16 items passed, 681 s``
     - 681 s
     - 41.3 s
   * - partition
     - ``PASS  bench        15 of 15 items passed, 668 s``
     - 668 s
     - 33.4 s

Both print ``bench_grant_rate_permille=1000 bench_idle_latency_cycles=13``.
The top's runs took 41.3 s together on this loaded machine, just over the 40
s that ``signoff`` asks of all runs, so the bench has little room for a
test of 32,770 cycles or more.
