Coho-SCH integration notes
==========================

These notes are for the chip team that places four Coho-SCH blocks, one per
egress pipe, between the buffer manager, the egress MACs and the register
ring. Signals and registers are in the Coho-SCH interface document, and the
floorplan, clocks and sizes in the Coho-SCH specification.

The block is not signed off. The figures below come from the last clean
build, one ``make signoff`` of commit 09e1d10 recorded in the runs
``signoff_clean_s9`` (the partition) and ``signoff_clean_s10`` (the top, both
sign-off runs and the project's own checks). Its sign-off ended in SIGNOFF
OPEN for the partition and SIGNOFF FAIL for the top, and the README lists
what is open. The views of the hand-off are those of that build.

Bring-up
--------

After both resets are released, software writes the quanta, seeds and
weights it needs, then ``CREDIT_POOL`` of all eight ports. ``enq_ready``
rises once the 128-cycle macro clear has finished and the last pool has been
written. ``STATUS`` at 0x0003 shows both conditions.

Each class's quantum must be at least the largest packet the buffer manager
can queue, and ``Q x W`` must stay within the limit of the interface's
Register map for every bucket. With the reset quantum of 9,216 bytes that
allows weights up to 9. Each port's pool must be at least the largest
quantum of its classes, because a head whose grant exceeds all the credit
that the port can hold waits for ever.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - after release
   * - ``rst_n``
     - 60 ns, with ``clk`` and ``ring_clk`` both running
     - 128 cycles of macro clear, then ``enq_ready`` low until every
       ``CREDIT_POOL`` is written
   * - ``ring_rst_n``
     - 60 ns, with ``clk`` and ``ring_clk`` both running
     - the ring node takes frames again, traffic is untouched

The specification derives the 60 ns from the slowest chain that each reset
must clear (five ``ring_clk`` periods and eight ``clk`` periods). Both resets
assert asynchronously and are released through synchronizers inside the
block, so they have no port budget.

A core reset flushes every queue record and all credit. The buffer manager's
queues for the block's 8 ports and the MACs' outstanding credit for them must
therefore be reset together with ``rst_n``, and software must write the
credit pools again. A ring reset alone leaves traffic untouched.

Buffer manager duties
---------------------

* Apply the published hash with the same seeds and change the epoch bit on
  the same packet as the block. Change a seed only when no bucket of the old
  epoch holds packets.
* Send whole packets against each grant and return the unspent bytes with a
  return event (``ret`` = 1) naming the bucket. Without the return events the
  remainders hold credit that no MAC gives back and a port can stop.
* Hold ``enq_data`` while ``enq_ready`` is low, and take grants with
  ``gnt_ready``.

Register ring
-------------

The block is one node of the daisy chain. A request reaches it with hop count
0 when the master starts it with a hop count equal to the number of nodes
before it. The master must wait for each response before it sends the next
request.

Pin order
---------

All three wide interfaces sit on the south edge in eight groups, port 0 at
the west. Group ``i`` holds enqueue lane ``i``, credit lane ``i`` and grant
lane ``i``. The floorplan places the pins from the pin order list, a table of
position, edge, group and pin generated from the interface document, and the
hand-off checks the placed pins against it.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - order
   * - south
     - 938: eight groups of 117 (enqueue 66, credit 17, grant 34), and
       ``clk`` and ``rst_n``
     - west to east, ``clk`` and ``rst_n`` between groups 3 and 4
   * - west
     - 36: the ring, ``ring_clk`` and ``ring_rst_n``
     - south to north
   * - north
     - 154: ``scan_in[75:0]``, ``scan_out[75:0]``, ``scan_en``, ``test_mode``
     - west to east

Clocks at the port registers
----------------------------

The block's port budgets (470 ps on the buffer-manager interfaces, 590 ps on
the credit inputs, 4.5 ns on the ring) count from the mean clock arrival at
its port registers, so its clock insertion delay cancels in its own
sign-off. The chip's clock plan must therefore deliver ``clk`` to the buffer
manager's and the MACs' interface registers, and ``ring_clk`` to the
neighbouring ring nodes, with the same latency from the clock source as the
block's port registers. That is the arrival at the block's clock pin plus the
insertion below, at each corner. An offset between the two sides moves setup
margin across the interface, and hold on the 528 buffer-manager inputs is
timed with a minimum input delay of 0.

The insertion was measured by the project's port register check
(``port_clocks`` in ``make check-targets``) on the final netlists and
extracted parasitics of the clean build in ``runs/signoff_clean_s13.rst``,
each level and corner in a timer run of its own, with the partitions timed by
their Liberty views. That build is of the RTL before review rows D1 to D4 and
T1, so the figures are estimates for the current RTL until its layout round
is measured the same way.

.. list-table::
   :header-rows: 1

   * - level and clock
     - port registers
     - insertion SS
     - insertion FF
     - insertion TT
     - spread about the mean, SS
     - mean of all registers, SS / FF / TT
   * - ``coho_sch``, ``clk``
     - 891
     - 624.6 ps
     - 387.0 ps
     - 474.4 ps
     - -21.9 to +22.5 ps
     - 618.7 / 379.0 / 466.8 ps (12,625 registers)
   * - ``coho_sch``, ``ring_clk``
     - 81
     - 183.1 ps
     - 114.8 ps
     - 140.0 ps
     - -8.7 to +1.8 ps
     - 182.5 / 115.1 / 139.9 ps (120 registers)
   * - ``coho_port``, ``clk``
     - 165
     - 300.4 ps
     - 175.6 ps
     - 220.5 ps
     - -10.8 to +16.9 ps
     - 303.1 / 176.7 / 222.0 ps (7,651 registers)

Every port register lies within the specification's 30 ps of the mean at
every corner (the widest spread is the top's ``clk`` at SS). The chip's
clock plan should deliver ``clk`` to the neighbouring interface registers
with the insertion above, at each corner.

The partition row matters only to a user of the partition abstract. Inside
the block, the top's clock tree is balanced so that the partitions' port
registers and the top's registers meet, which flat timing across the
hierarchy checks.

Supply and IR drop
------------------

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add: 0.8% inside a partition, from its M6 supply pins, and 1.7% in
the top, from the bumps to the partition pins.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
   * - partition, from its M6 supply pins
     - 0.8%
     - 0.508% (3.56 mV)
     - 0.493% (3.45 mV)
     - ``signoff`` ir in ``signoff_clean_s10``
   * - top, from the bumps to the partition pins
     - 1.7%
     - 1.078% (7.54 mV)
     - 1.285% (9.00 mV)
     - ``signoff`` ir in ``signoff_clean_s10``
   * - both levels
     - 2.5%
     - 1.59%
     - 1.78%
     - ``ir_total`` of ``make check-targets``, on the same reports

The partition's analysis takes each register-file macro at 3 mW. The worst top drop is
at the root clock buffers beside the clock pin in the middle of the south
edge, and the worst partition drop at the flow-state register files.

The top's grid is fed at bumps on its M9 straps, and the chip's bump map must
put its supply bumps at these positions, or at more of them, for the top's
share to hold. Each rail has 112 bumps, one on every second M9 strap of its
net and every 43.2 um up the die.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um, from the die's lower left corner)
     - count
   * - VDD
     - x = 8.28 + 43.2 i, y = 21.6 + 43.2 j (i = 0 to 15, j = 0 to 6)
     - 112
   * - VSS
     - x = 26.68 + 43.2 i, y = 43.2 + 43.2 j (i = 0 to 15, j = 0 to 6)
     - 112

The sign-off analysis takes each bump's 16 um pad as three ideal sources
6 um apart along its strap, which is what the top's power configuration
lists, and the bump positions are written from the power grid by the flow's
bump script. Inside the top, M7 straps of 0.544 um at 10.8 um per net cross
the partitions' M6 straps, and the partition's analysis takes those 345
crossings per rail as its ideal sources.

Partition abstract
------------------

The partition ``coho_port`` is delivered with an abstract LEF and Liberty
views at SS, FF and TT, written from its final database and extracted
parasitics in the run ``signoff_clean_s9`` (``make port-final``). Each corner
is characterized in an OpenROAD run of its own, and the LEF is written once,
with the SS view, with the occupied layers bloated (M1 to M6), so the top
routes over a partition on M7 only.

The views are written without a driving cell on the inputs, because
``write_timing_model`` would fold its delay into every arc. A scalar setup or
hold constraint in a view does not follow the slew that the top brings to a
pin, and flat timing once found a pin at 696 ps whose view met setup by
106 ps while the real path missed by 23 ps. Each corner is therefore written
twice, once with a sharp edge at every input and once with 80 ps at every
data input. The merged view takes its setup and recovery tables from the
second and every other table from the first, and all 131 data inputs carry
``max_transition`` of 80 ps, so the top must drive every partition data pin
within 80 ps. The clock pin has no slew limit. Its clock tree path arcs give
the partition's own insertion (218 to 325 ps at SS), against which the top's
clock tree is balanced.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff/`` from the databases
that the release sign-off runs judged, after it has checked that every input
is the file that sign-off read and that the build's commit made it. It fails
on a missing input. It has not yet been run on the clean build of 09e1d10. ``MANIFEST.txt`` lists every file with its size,
SHA-256, source, commit and the run that made it, and states the sign-off
verdict of each level.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - made by
   * - GDS
     - ``coho_port/coho_port.gds``, ``coho_sch/coho_sch.gds``
     - ``make port-final``, ``make top-final``
   * - netlist, logic cells only
     - ``coho_port/coho_port.v``, ``coho_sch/coho_sch.v``
     - written from the final databases
   * - netlist with fill, decap and tap cells and supplies
     - ``coho_port/coho_port.pg.v``, ``coho_sch/coho_sch.pg.v``
     - written from the final databases
   * - SPEF per corner
     - ``LEVEL/LEVEL_SS.spef``, ``_FF``, ``_TT``
     - the release sign-off runs' extraction
   * - SDC per mode
     - ``LEVEL/LEVEL_func.sdc``, ``LEVEL/LEVEL_scan_shift.sdc``
     - the flows' mode constraints
   * - partition abstract
     - ``coho_port/coho_port.lef``, ``coho_port/coho_port_SS.lib``, ``_FF``,
       ``_TT``
     - ``make port-final`` (abstract)
   * - top abstract
     - ``coho_sch/coho_sch.lef``, ``coho_sch/coho_sch_SS.lib``, ``_FF``,
       ``_TT``
     - written from the final database and the release run's parasitics,
       with the same 80 ps limit at every data input
   * - pin order
     - ``coho_sch/pin_order.csv``, ``coho_sch/coho_sch_pins.csv``,
       ``coho_sch/pin_check.rpt``
     - the pin order list of the build's commit, and the placed pins checked
       against it
   * - timing reports
     - ``LEVEL/timing/MODE_SS_setup.rpt``, ``MODE_SS_hold.rpt``,
       ``MODE_FF_hold.rpt``, and ``flat/MODE_SS.rpt``, ``flat/MODE_FF.rpt``
     - the release sign-off runs, and ``make check-flat``
   * - IR reports
     - ``LEVEL/ir/LEVEL_VDD.rpt``, ``LEVEL/ir/LEVEL_VSS.rpt``
     - the release sign-off runs
   * - manifest
     - ``MANIFEST.txt``
     - ``make handoff``

``LEVEL`` is ``coho_port`` or ``coho_sch`` and ``MODE`` is ``func`` or
``scan_shift``. No file of the set may name the withdrawn 256x128 macro, and
``make handoff`` checks that last.
