Top level, first full sign-off run
==================================

``signoff run signoff/coho_sch.toml --record -j 10 --out build/signoff/top_s6``
was started on the final views of ``runs/top_eco_s6.rst`` (signoff 1.6d,
``patience = 12``), with the partition's views and GDS of
``runs/port_eco_s6.rst``. It ran under a 32 GB address-space limit for each
process, so that the mutant proof steps of the flattened top, which outgrow the
machine, stop on their own. Both were still stopped by the kernel's
out-of-memory killer at about 18 GB each, with the flat-timing check running
beside them.

Verdicts
--------

It took 61 minutes and ended in SIGNOFF FAIL: 23 passed; failed: slack,
clocks, electrical, exceptions; open: mutants. It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, structure, equiv, design, rtl, crossings, placement, grid, macros, lvs, corners, parasitics
     - pass
     - size counts the top's own cells, not those inside the partitions
   * - bench, gatesim, coverage
     - pass
     - 12 runs on the top's RTL with the partitions as RTL
   * - power
     - pass
     - the partitions count with what their Liberty states
   * - ir
     - pass
     - VDD 1.184% at ``clkbuf_ports``, VSS 1.408% at ``clkbuf_partitions`` (both beside the clock pin on the south edge), against 1.7%, fed at the 336 bump points of ``[power]``
   * - mutants
     - open (tool)
     - 18 of 30 caught; both proof steps stopped while mapping the partitions' memories, so no survivor was tried for equivalence
   * - slack
     - fail
     - functional setup -8.4 ps at SS on 8 endpoints (slot clock-gate enables); in scan_shift, hold -256 ps and removal -377 ps from ``ring_rst_n`` into the core domain
   * - drc, routing, goals
     - pass
     - 0 DRC violations on the sampled windows, every net routed
   * - clocks
     - fail
     - clock slew 185.8 ps at TT against 60 on 29 of 12,745 clock pins (grant skid ``collect_data`` registers of port 7); cause not traced
   * - exceptions
     - fail
     - 8 of 30 exceptions match no path in any mode, all in the scan-shift constraints' handshake section. The check read those constraints after the released-reset case analysis had been added to them during the run (its line numbers are the edited file's); whether that or scan_en removes the paths was not traced
   * - levels
     - n/a
     - "no macro is a hardened block with a gds and no netlist"
   * - electrical
     - fail
     - 54 pins over the 320 ps slew limit at SS (worst 455.7 ps); 43 ports meet logic with no buffer between (gnt_ready, scan_in and others)

The scan-shift misses come from the test-mode reset path: with ``test_mode``
at 1 every flop's reset follows ``rst_n`` or ``ring_rst_n`` directly, and
``ring_rst_n`` was timed on ``ring_clk`` into flops of ``clk``. The tester
holds both resets released during shift, so the scan-shift constraints now set
them to 1 by case analysis, with that reason written above it. They have not
been timed again.

Own checks on the same databases
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan-sch``
     - SCAN PASS, 76 chains shift as traced, longest 1,148 flops
   * - ``make check-scan-port``
     - SCAN PASS, 8 chains, longest 957 flops
   * - ``make check-flat`` (partition and top final netlists and SPEF, all eight copies)
     - func SS setup -15.5 ps (TNS -61.8 ps), func FF hold -7.6 ps (TNS -222.8 ps) at the partitions' pin registers ``enq_data_pin``, scan_shift SS hold -377.0 ps (the reset path above)
   * - ``make check-targets``
     - first run: both floorplan checks stopped on the routed databases (a wire method missing in Tcl), they counted fill cells toward utilization (96.9% and 81.5%), and the make rule passed on per-level PASS lines; all three fixed. Second run, with this run's and ``port_s6_record``'s reports: TARGETS FAIL on ir_total only, which refuses a partition run whose ir ended open; every floorplan, scan-chain, pin and SLVT target passes (utilization 59.2% and 17.7%)

Flat timing reads hold 7.6 ps short at the partitions' input registers where
the top alone, on the partitions' Liberty, read +0.2 ps. The top's ECO repairs
hold with a 5 ps margin, which is not enough at the partition pins.

Not run
-------

``make signoff`` from a clean checkout. The own check of both levels' IR drop
together refuses while the partition's ir is open; added (by hand from the two runs' reports, 0.804% + 1.184% = 1.99% on VDD
and 0.763% + 1.408% = 2.17% on VSS, against 2.5%).
