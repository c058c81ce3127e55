Partition sign-off after the ECO rounds
=======================================

``signoff run signoff/coho_port.toml --record -j 6 --out build/signoff/port_s6``
was run on the final views of ``runs/port_eco_s6.rst`` (signoff 1.6d, bench of
12 runs with ``test=backlog_burst``). It took 30 minutes and ended in FAIL on
one item only: ``signoff/pending`` still listed the mutants, which now pass.
With that row removed and the IR row brought up to date, a second full run
(``port_s6_record``, 35 minutes beside the top's ECO) wrote
``runs/signoff.csv`` and ended in SIGNOFF OPEN: 26 passed, open: ir. The table
gives the figures, which the two runs share.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, placement, size, structure, grid, crossings, design, equiv, lvs, macros
     - pass
     - 74,203 cells after synthesis, 66,270 of them logic; 78,020 placed
   * - slack, corners, electrical
     - pass
     - setup +4.4 ps at SS, hold +6.8 ps at FF
   * - clocks
     - pass
     - port skew 21.1 ps at SS against signoff's 58.8 (mean 304.7 ps), 15.3 ps at FF; clock slew 48.5 ps at TT against 60
   * - bench, gatesim, coverage
     - pass
     - 12 runs, grant rate 1000 permille, idle latency 13 cycles; lines 98.6%, branches 96.8%
   * - mutants
     - pass
     - 27 of 30 caught (90%, 4 more proved equivalent), control 19 of 20 (95%)
   * - exceptions, constrained, sdc
     - pass
     - 2 exceptions, no excepted endpoint
   * - routing, drc
     - pass
     - 0 router violations, 585,042 um of wire, 0 DRC violations on the sampled windows
   * - power
     - pass
     - 55.3 mW, 46.2 mW of it in the macros
   * - ir
     - open
     - VDD 0.804% (5.63 mV) against 0.8%, VSS 0.763%
   * - rtl
     - pass
     - compared with scan_en at 0

IR drop
-------

The buffer that failed before (0.907%) sits on a strap now and no longer
shows. The worst point is the supply point that sign-off gives flow bank 0's
register file, at its centre::

   drop/VDD: 0.80414 % (at most 0.8), 5.63 mV at u_flow.g_bank[0].u_bank.u_macro (50.08, 109.824)
   drop/VSS: 0.76257 % (at most 0.8), 5.34 mV at u_flow.g_bank[0].u_bank.u_macro (50.08, 109.44)

Only that node is over the limit. Banks 2 and 3 read 0.775% and 0.719%. The
register file draws its 3 mW through its M4 supply bars and the macro grid's
M5 straps, 0.12 um wide and 2.7 um apart. Wider or denser straps there would
lower it, but the grid is drawn before placement, so the fix needs a new
partition route. It was not run in this revision, and the item stays in
``signoff/pending``.

Mutants
-------

The new run ``test=backlog_burst`` catches the two drain-choice mutants of the
backlog write buffer (numbers 19 and 22), with 2 and 16 missed enqueue cycles.
It passes on the frozen RTL with no slack: its bursts take the pending-write
buffer to exactly 8 entries, where a ninth would lower ``enq_ready``. The
survivors are a backlog macro's read enable held on (reads whose data no stage
uses), a backlog macro's write clock inverted (the write lands half a cycle
early, and the hold-back logic keeps reads of that row off that edge), and
one adder bit of ``beyond_quantum``, which only a packet longer than the
quantum would reach.
