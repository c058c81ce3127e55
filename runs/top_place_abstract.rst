Top level, placement on the partition abstract
==============================================

Top flow (``make -f flow/coho_sch.mk top-report``, 3 threads, about 25 min)
on the top RTL of commit 02c050f and the flow scripts of commit 6081cef, with
the partition abstract written from the partition placement of
``port_place_v4`` (partition sources just before commit 2c91b5a). The abstract
comes from a placed partition with ideal clocks, so every figure on the
partition interface is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 688.2 x 304.8 um (2.26:1), derived from the 159.5 x 126.6 um partition
   * - channels, strip
     - 10.31 to 10.53 um, 30.2 um
   * - placed standard cells
     - 45,057 (17.8% of the area outside the partitions), no SLVT
   * - WNS / TNS at SS, 5% OCV, 35 ps, ideal clocks
     - -0.9 ps / -0.9 ps, one endpoint
   * - floorplan check (``scripts/check_floorplan_top.tcl``)
     - 11 of 11 pass; 6 of 11 fail on a damaged copy
   * - global-route probe
     - no overflow, M4 fullest at 24%

Worst endpoints: ``u_credit_acct.gen_port[4].u_credit.pool_total[19]`` -0.9
ps, ``u_reg_bus.read_data[30]`` +2.9 ps,
``u_event_dist.gen_port[3].u_arbiter.port_enq_event[28]`` +5.4 ps. An earlier
run of the same scripts gave -14.7 ps on the lane reach to port 7's arbiter.

Open. With global-route parasitics one buffer drives ``vtime[14]`` of four
partitions (110 fF, 1.9 ns slew), which placement repair does not see. Eight
slew violations remain. The top holds 12,472 scan flops, about 12,360 of them
on ``clk``: with eight top chains, one of them for the ring domain, the
1,500-flop limit allows 10,500, so the top needs at least ten chains or fewer
flops. The RTL fixes the paths call for are registering the pool write before
its adds, splitting the 32-bit statistics add, decoding the read mux's port a
cycle earlier and a repeater stage for the upper-row ports.
