Top mutant 14 caught by a flow-state burst
==========================================

Mutant 14 of the top's draw survived every bench run up to this change
(``runs/mutants_sch_s11.rst``)::

   14,all,survived,"rtl/port/flow_table.sv:117: u_port2.u_flow.g_bank[0].prefetch_read inverted in 'enqueue_here || prefetch_read', in the logic of u_port2.u_flow.drain_written"

Port 2's flow-state drain on bank 0 then waits whenever the picker offers a
bucket of its row, although the specification (Flow table) lets a drain wait
only for a read of its own row. The bench now catches it.

The test
--------

``flow_burst`` runs inside ``backlog_burst`` on all eight ports at once,
after the backlog bursts have drained. Each port's grants are held while 40
even buckets of class 4 fill its cache and the tables. Bucket 21 is not
admitted, so it is the one odd bucket in the tables and the picker's odd
offer rests on row 5. One lane then sends 32 one-packet events, one a cycle:
bucket 20 (bank 0, row 5) first and then buckets of bank 2. None is admitted,
so each one writes one flow-state word while nothing reads the tables, and
every event must be taken in the cycle after the one before, as
``backlog_burst`` already requires for the backlog buffer.

A first form that sent every event to bank 0 did not catch the mutant: the
lookup of a bank-0 event sets ``enqueue_here``, which masks the mutated term.

Results
-------

The mutant was applied by ``+signoff_mutant=14`` in ``signoff``'s own mutant
netlist of the frozen RTL (the top's ``--only mutants`` run of
``runs/mutants_sch_s12.rst``, whose select bit 14 was traced to the change
above), with the check's Verilator command and options::

   BENCH FAIL cycle 2965: flow burst: lane 2 alone feeding port 2 missed 16 cycles of 32 events

.. list-table::
   :header-rows: 1

   * - bench
     - mutant 14
     - no mutant (select 150)
     - ``backlog_burst`` cycles
   * - before
     - every run passes
     - every run passes
     - 4,884
   * - after
     - ``backlog_burst`` fails, 11 runs pass
     - every run passes
     - 5,242

Port 2's flow buffer never falls below 13 free entries without the mutant,
and to 4 with it (its mark is 8). The twelve runs simulate 72,329 cycles
against 71,971 before. Their wall time on the loaded machine (30.0 s on the
mutant netlist, 41.0 s on the RTL, with load about 8) varied by more than the
change from run to run. The bench's own figure comes from ``signoff``'s next
run.

Still open
----------

Mutant 105 (port 5's prefetch ignores the flow buffer's mark, control draw)
passes every run. The flow burst keeps the cache full, so the prefetch never
reads. A return-event form that would push the flow buffer past its mark
with room in the cache failed without the mutant, since the bench's
buffer-manager model returns only the unspent part of a grant. A test needs
grants larger than their packets, timed to reach table records one a cycle.
With this change the hand count on the mutant netlist is 25 of 30 (survivors
4, 5, 9, 10 and 11) and 18 of 20 in control. Not run: the top's mutants
check with its proof step.
