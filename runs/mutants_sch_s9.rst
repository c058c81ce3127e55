Top mutants under a 20 GB limit, and the survivors
==================================================

``signoff run signoff/coho_sch.toml --only mutants -j 2`` ran on the frozen
RTL (commit 634d398) under ``ulimit -v 20971520``, in 17 minutes. The
benches caught 18 of 30 mutants of the whole draw and 15 of 20 in control
logic. Both proof steps, which would set aside mutants that change no
output, stopped while Yosys mapped the partitions' memories::

   5.2. Continuing TECHMAP pass.
   terminate called after throwing an instance of 'std::bad_alloc'

That is the third such attempt (35 GB without a limit, 28.5 GB under a
30 GB limit), so the check stays a ``tool:`` row in ``signoff/pending`` and
the figure is not a verdict. Every undetected mutant counts as a survivor.

Survivors
---------

Each of the 17 survivors was traced in the RTL and rerun in a rebuilt copy
of the mutant bench (``+signoff_mutant=N``, the check's own seeds), with the
outputs compared against the run without a mutant. The bench
(``tb/coho_sch_tb.sv``) gained four things:

- ``backlog_burst`` bursts on all eight ports, each on its own lane, and
  then sweeps a 0x1E800-byte backlog with 9,216-byte adds at 16 delays
  through the prefetch queue and each stage of the tag update (carry out of
  bit 16), checking every byte at the drain.
- The reset sweep starts a core reset alone 19 and 29 ns before a register
  write, and waits for the write's answer.
- ``credit_stall`` holds a record behind fifteen cached buckets on ports 1
  to 7, and checks its 32-cycle wait at the head and that its grant takes
  exactly the credit left.
- ``weights`` checks the age floors on ports 0 and 5.

========  ====================================================  ===========================================
mutant    change                                                result
========  ====================================================  ===========================================
0         port 6 backlog update also on activation              caught, ``backlog_burst``
24        ring copy of the core reset bypasses its synchronizer  caught, ``reset_core``
25        port 5 age count stuck (bucket 22)                    caught, ``weights``
27        port 2 cache entry 11 loses its held mark             caught, ``credit_stall``
28        port 5 stage-2 backlog carry from bit 13              caught, ``backlog_burst``
95        port 1 credit compare propagate group                 caught, ``credit_stall``
4         write buffer forwards an entry freed on the lookup    no output can change: the data equals the macro's
5         carry term in port 3's table sum                      no output can change: bits 18 and 19 are always 0
9         slot entry clock inverted                             no change in RTL simulation: the lane data is stable all cycle
10        port 1 ``executing`` also in PRODUCT                  no output can change: ``beat`` is 0 there
11        grant skid entry loses its reset enable               no output can change: the flop is read only after a push
109       propagate term in the cache's tag compare             no output can change: the term is constant 1
3         port 4 age of bucket 22 never restarts                survives: needs bucket 22 of port 4 fetched after 3 crossings
14        port 2 flow bank 0 drain blocked by the picker        survives: grant one cycle later, within the checks' tolerance
92        port 2 invalid cache entry 13 still requests          survives: grant one cycle later, within tolerance
100       port 1 ``request_select[9]`` stuck at 0               survives: order among equal tags and one cycle of timing
105       port 5 prefetch ignores the flow-buffer mark          survives: no run has a full flow buffer beside a free backlog buffer
========  ====================================================  ===========================================

The "no output can change" rows rest on reading the RTL; the equivalence
proofs that would decide them did not run. Mutants 3 and 105 need new
stimulus (a probe of one bucket's age, and a flow-table form of the
write-pressure test); 14, 92 and 100 change only timing or the order among
equal tags, which the bench's checks allow.

Bench time and results after the change (commit of this record, runs
``bench_sch_s9`` and ``bench_port_s9``, ``--only lock,design,bench -j 3``):
every run passes at both levels, 12 of 12, and the top's runs take 19.7 s
of simulation together against 40 s allowed. The twelve runs simulate
67,523 cycles, against 60,822 before.
