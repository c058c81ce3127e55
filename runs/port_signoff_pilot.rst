Partition sign-off on the first routed database
===============================================

``signoff run signoff/coho_port.toml -D build=build/pilot8 -j 4 --out
build/signoff/port_pilot8``, signoff 1.6d, on a copy of the final views of
``runs/port_route_s3.rst`` (before its ECO) and that run's synthesized
netlist. The layout is of the RTL of commit a146ea8, while the checks that
compare with the RTL read the tree of 8ffc220, so those comparisons fail by
construction. The run was started with the configuration of 35387ff; the
``structure`` and ``equiv`` tables were added afterwards (9399432) and both
checks were run again on their own (``--only structure,equiv``, out folder
``port_pilot8_se``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, design, size, placement, grid, crossings, parasitics, corners, macros, bench
     - pass
     -
   * - lvs
     - pass (7 of 7)
     - the kit has no LVS deck, so metal and vias were traced to the cells'
       pins; the register files are taken as their LEF pins
   * - structure
     - fail, then pass
     - 14 unread inputs (the port field and reserved bits of the event,
       ``test_mode``) and 8 constant grant bits had no ``[[allow]]`` entry
   * - equiv
     - fail, then pass
     - the scan ports had no ``[[inserted]]`` entry, so ``scan_en`` was free
       and every register differed
   * - slack
     - fail, 35 of 36
     - setup at SS -16.6 ps, 54 of 15,794 endpoints, -0.39 ns in all, the
       same figure as the flow's own final report. Hold passes at every corner
   * - electrical
     - fail, 1 of 13
     - slew at SS on 40 pins (worst 473 ps against 320 ps at
       ``vtime_pin[1]``, driven by its input buffer over a long wire), one
       capacitance miss on the same buffer
   * - rtl
     - fail
     - the layout is of older RTL; 330 registers of the current RTL have no
       partner
   * - exceptions, constrained, clocks, sdc, coverage
     - pass
     -
   * - routing, power, ir, drc, gatesim, mutants
     - not judged
     - the run was stopped after 56 minutes with these still running, since
       its 14 GB and the detailed route of the current RTL beside it left
       6 GB free

The input buffers are placed at the pins, and the pin registers sit far
inside the core next to the logic they feed. The ECO stage's repair_design
pass is meant for these, and the next placement can pull the pin registers
towards their pins.
