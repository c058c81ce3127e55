Partition sign-off on the frozen RTL
====================================

``signoff run signoff/coho_port.toml -j 6 --out build/signoff/port_s5`` was run
on the final views of ``runs/port_route_s5.rst`` (after the ECO), signoff 1.6d.
It took 27 minutes. The verdict was FAIL on ir and record. A second full run
with ``--record`` (``port_s5_record``), with the IR drop listed in
``signoff/pending``, wrote ``runs/signoff.csv`` and ended in SIGNOFF OPEN
(25 passed, open: mutants, ir).

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - lock, placement, size, structure, grid, crossings, design, equiv, lvs, macros
     - pass
     - 74,203 cells after synthesis, 66,270 of them logic
   * - electrical
     - pass
     - worst slew 282.8 ps against 320, worst load 14.5 fF against 23.0
   * - slack, corners
     - pass
     - setup +0.03 ps at SS (cache entry to cache entry), hold +6.9 ps at FF
   * - clocks
     - pass
     - port skew 22.3 ps at SS against signoff's 58.8, clock slew 48.4 ps at TT against 60
   * - bench, gatesim, coverage
     - pass
     - grant rate 1000 permille, idle latency 13 cycles, lines 98.6%, branches 96.8%
   * - exceptions, constrained, sdc
     - pass
     - 2 exceptions, no excepted endpoint
   * - routing, drc
     - pass
     - 0 router violations, 584,971 um of wire, 0 DRC violations
   * - power
     - pass
     - 55.3 mW, 46.2 mW of it in the macros
   * - ir
     - fail
     - 0.907% on VDD and 0.915% on VSS against 0.8%
   * - mutants
     - open
     - 25 of 30 against 26, control 19 of 20
   * - rtl
     - pass
     -

The DRC deck ran on 45 of the die's 221 windows, the sample that signoff draws
by default, and the register files were taken as their LEF pins, since they
have no layout.

IR drop
-------

The worst drop sits at the macro clock buffer in the channel between the west
backlog macro and the first flow bank, at the north edge::

   drop/VDD: 0.90743 % (at most 0.8), 6.35 mV at clkbuf_macro_2 (42.39, 124.47)
   drop/VSS: 0.915 % (at most 0.8), 6.41 mV at clkbuf_macro_2 (42.39, 124.74)

The partition is fed at its M6 straps (345 points of ``power.sources``). A
query of the database at that point finds the M6 straps at y = 120.6 and
126.0 um as everywhere else, so the cells there draw through the M1 and M2
rails between M5 straps 5.4 um apart. The planned fix is a denser M5 pitch in
the channels between the macros, which needs a new partition route. It was not
run in this revision.

Mutants
-------

The same five survivors as before (two in the backlog macros, one adder bit
of a grant above one quantum, two drain-choice terms of the backlog write
buffer). In a private trace of every partition pin over all 11 bench runs,
none of the five changed a pin in any cycle on any partition, while a caught
mutant changed 8,717 trace lines. The adder-bit survivor shows with a packet
larger than the quantum, which the specification rules out, so no test of it
was added.
