Top level, placement with a stand-in partition view
===================================================

Top flow (``make top-report`` with ``PORT_VIEW_DIR`` at a stand-in, 3 threads)
on the top RTL of commit 02c050f. The partition abstract did not exist yet,
so a stand-in stood for it: a 120.1 x 95.0 um LEF with the planned pins on the
south edge and M6 supply stripes, and a Liberty that gives every input a
435 ps setup and every output a 435 ps clock-to-output at SS, so the top keeps
the 706 ps that the partition constraints leave it. Every figure here is an
estimate for the partition interface.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 41,828 (about 2,510 buffers), 12,482 flops
   * - placed standard cells
     - 44,752
   * - die
     - 530.5 x 241.4 um (2.20:1), strip 30.2 um, channels 10.4 um
   * - WNS / TNS at SS
     - +3.9 ps / 0 (before repair -140.4 ps)
   * - SLVT share
     - 0%

The worst endpoints after repair are the credit statistics adders, the
pool-load path from the register bus across the die, and the register read
mux; the lane slot to arbiter paths keep 23 ps.

Open: the real partition came out at 19,407 um2 of core, so this floorplan does
not hold it. The top must be placed again on the real abstract with a larger
outline.
