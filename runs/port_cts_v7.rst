Partition, clock tree on RTL v7
===============================

First runs of the partition's own clock tree stage (``make port-cts``, 8 threads)
on the placed v7 database (WNS +2.4 ps with ideal clocks). The tree is built
with BUFx12f and BUFx8 in LVT, with clock wires estimated as M5. Timing repair
after the tree runs at SS and FF in one session with a hold margin of 10 ps.

The first run hung each register file's two clock pins on the nearest leaf of
the ungated register tree. The backlog macro at the east end of the row found
its nearest ungated leaf 43 um away, because the flops around it are all behind
the write-buffer clock gates. Its clock pins saw 233 ps of slew and were clocked
160 ps after the flops they feed::

   417.8  417.8   clock network delay (propagated)
   233.2    0.0  417.8 ^ u_backlog.g_macro[1].u_macro.u_macro/rclk (fakeregfile_128x64)
   ...
   258.0 1434.0   clock network delay (propagated)   (endpoint flop)

The same run left ``scan_en`` on the port with 7,660 loads. Both modes hold it
constant, so placement repair never looked at the net, and global routing
warned about it (GRT-0281).

In the second run each macro gets a BUFx12f of its own in the channel beside
its clock pins, driven from the parent net of the nearest ungated leaf, so the
macro is clocked at leaf level with a short wire. The scan enable is repaired
with its case lifted before the tree (619 buffers).

.. list-table::
   :header-rows: 1

   * - figure
     - macros on a leaf net
     - macros on own buffers
   * - setup WNS after the tree, before repair (SS)
     - -163.2 ps (clock gate enables)
     - -163.1 ps
   * - hold WNS after the tree, before repair
     - -78.5 ps (macro write address)
     - -41.1 ps
   * - macro clock pin slew (SS)
     - up to 233 ps
     - 50 to 52 ps
   * - hold buffers inserted
     - 3,937
     - 3,269
   * - setup WNS / TNS after repair (SS)
     - +0.1 ps / 0
     - +0.2 ps / 0
   * - hold WNS after repair (FF / SS)
     - +9.3 / +18.1 ps
     - +9.9 / +18.4 ps
   * - port registers (167): mean insertion, spread (SS)
     - 293.4 ps, -16.2 to +18.9 ps
     - 294.0 ps, -16.7 to +18.3 ps
   * - port registers (167): mean insertion, spread (FF)
     - 171.0 ps, -12.3 to +7.8 ps
     - 171.6 ps, -13.0 to +9.3 ps
   * - cells, SLVT share
     - 74,594, 11.0%
     - 74,546, 11.0%
   * - utilization
     - 58.6%
     - 59.3% (scan enable tree included)
   * - run time
     - 17 minutes
     - 34 minutes (2 threads, beside another run)

Before repair the worst setup endpoints are the clock gate enables
(``u_backlog.u_buffer.g_entry[15].u_gate.u_icg/ENA``): the gates sit early in the
tree and their enables come from flops at full insertion. Repair closed them
with 114 resizes and 42 buffers. The 57 gates share a tree of their own above
the register tree (CTS-0011).

Not checked here: parasitics from routing, scan shift mode, and the clock pin
slew at the typical corner, which sign-off judges.
