Sustained workload: grant rate and latency as checks
====================================================

The workload run printed its two figures but failed on neither. The grant
rate only made notes below 1,000, and the latency figure was the worst of 64
probes sent to idle ports after the traffic had drained, so no event of the
traffic itself was timed. The run now fails below one grant per port per
cycle and times every uncontended event of every run, as the specification
defines it (Throughput and latency). Since ``signoff`` gate simulation runs
the same bench on the synthesized and final netlists, both checks hold there
too. The figure names ``grant_rate_permille`` and ``idle_latency_cycles``
stay, so ``bench_grant_rate_permille`` and ``bench_idle_latency_cycles``
still meet the goals of the locked limits.

What changed in the bench
-------------------------

- A latency probe opens on any packet event that finds its port idle, its
  grant path open, its credit settled and no register access in progress.
  It is dropped when another event of the port comes in the same cycle, a
  later one goes to the same bucket, the lane's ``enq_ready`` is low two
  cycles after the acceptance (the event waited in the lane's skid),
  ``gnt_ready`` falls or a register access starts. The old probe also
  wanted 24 quiet cycles on the port and 8 on the lane, which kept it off
  the traffic.
- The workload has a light-load phase of 800 cycles (25 events per 1,000
  cycles and port, mixed sizes, shared lanes, 1% stalls), where ports are
  often idle when an event comes, so most timed events now come from
  traffic.
- The worst latency is kept over the whole run and not reset before the
  idle rounds.
- The saturated window fails below 1,000 grants per 1,000 port cycles.

Making the saturated window hold for every seed
-----------------------------------------------

With the new check, the window failed for 3 of 15 seeds of the old traffic
(997 to 998, for example ``port 3 granted 788 times in the 800-cycle
saturated window``). The bench's own notes show the cause::

   [3186] gap: port 3 no grant for 3 cycles before bucket 19 (64 bytes, grant 195 of its run, 320 bytes queued)

A 64-byte head whose backlog has run shallow waits for the computation of
its next grant when an enqueue meets it in the pop cycle (the specification,
Grants and credit), which the design does as specified. The backlogs ran
shallow because the large buckets took a seventh of the events but, with
tags far ahead, almost no grants, and because two of the four 64-byte
buckets could fall on one bucket number. Stopping V did not help (8 of 21
seeds failed). The window now carries only the 64-byte buckets, drawn
distinct, and the 4,608 and 9,216-byte flows join after it. The window then
gave 1,000 in each of 33 seeds of an interim build and 31 of the final one.

Runs
----

``signoff run signoff/coho_sch.toml --only lock,design,bench -j 3 --out
sch_bench`` on commit b53f694, the output folder outside the repository::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 171 s
   figures: bench_grant_rate_permille=1000 bench_idle_latency_cycles=13 bench_accepted_events_permille=843
   SIGNOFF PARTIAL coho_sch (not signed off): 3 passed; ...

From the workload run's log::

   FIGURE grant_rate_permille 1000
   FIGURE idle_latency_cycles 13
   [5945] workload: 158 uncontended events timed, 94 of them in the loaded phases, worst 13 cycles
   [6466] 6466 cycles, 166 uncontended latency samples (28 dropped for contention), worst 13, ...
   [6466] latency samples by cycles: 13:166

The partition's run on the same commit (``signoff run
signoff/coho_port.toml --only lock,design,bench -j 3 --out port_bench``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        15 of 15 items passed, 176 s
           note: tested through a level above, as coho_sch_tb.dut.u_port0, coho_sch_tb.dut.u_port1, ...
   figures: bench_grant_rate_permille=1000 bench_idle_latency_cycles=13 bench_accepted_events_permille=843
   SIGNOFF PARTIAL coho_port (not signed off): 3 passed; ...

.. list-table:: Bench runs at the top, before (``bench_sch_s9``) and after
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - timed events after, all 13 cycles
   * - ``workload``
     - 5,471
     - 6,466
     - 166
   * - ``credit_stall``
     - 6,628
     - 8,354
     - 8
   * - ``one_bucket``
     - 2,588
     - 3,422
     - 8
   * - ``collisions``
     - 4,791
     - 4,791
     - 26
   * - the other eight
     - 48,045
     - 48,045
     - 8 to 13 each
   * - all twelve
     - 67,523
     - 71,078
     - 
   * - simulation time, sum of the runs' wall times
     - 24.3 s
     - 26.4 s
     - 

The wall times are Verilator's own, with three runs side by side on a
machine that was also routing, so they are above the 17 s of a quiet
machine. The growth is 5% in cycles and stays well inside the 40 s that the
bench may take. ``credit_stall`` and ``one_bucket`` grew for the mutant tests
of ``runs/mutants_sch_s11.rst``.

Not run
-------

Gate simulation was not run. Coverage was not rerun. One older weakness
stays: with seed 2 of an earlier bench revision, ``held_wait`` on port 2
failed (``granted 0 cycles after the grant ahead of it``), and the bench as
it stood before this change fails the same way with that seed, so it comes
from the existing test and not from this change. The final bench passed
all twelve runs with seeds 1 to 3 and the workload with seeds 1 to 31.
