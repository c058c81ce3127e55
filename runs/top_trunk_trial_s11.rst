Top clock trunk trial: taps along the strip and the row channel
================================================================

The last clean build's top tree left three problems
(``runs/signoff_clean_s10.rst``, ``runs/top_cts_trial_s10.rst``). The tree
builder reached the east end of the strip only through long wires, so 25
leaves there came 110 to 213 ps late and 384 of their registers had no earlier
leaf within 60 um. It put the 208 clock gates on a tree of their own, ahead of
the registers, and the slot gates' enables from
``u_event_dist.gen_lane[7].u_lane.skid_read_index`` to port 6 failed setup at
SS by -10.7 ps: the gate's clock came at 505 ps, the lane register's at 821
ps. And the port registers spread beyond 30 ps of their mean on both clocks (4
``clk`` registers at SS and TT down to -44.5 ps, all behind clock gates; 2
``ring_clk`` output registers at every corner up to +72.8 ps).

The stage now draws the trunks itself (``flow/coho_sch/clock_trunk.tcl``,
commits f1eba23 and 3810132). This trial ran that stage, then the global route
stage, on a copy of the clean build's placement (``5_place.odb``) with the
clean build's final partition views, as ``flow/coho_sch.mk`` runs them
(``FLOW_CORNERS="ss ff"``, test pins free, 4 threads, nice 5), from an export
of the repository at commit 625f931 with the clock-tree files of 3810132, in a
folder of its own under ``/var/cache``. The global route stage of 625f931 ends
on a check that every input has a buffer at its pin, which the clean build's
placement (flow of 09e1d10) predates, so that one line was left out of the
trial's copy.

The trunks
----------

A root buffer at the clk pin (south centre, x = 348.1 um) feeds two binary
trunks of BUFx12. One runs along the middle of the strip (y = 20.8 um), the
other is fed up the middle channel and runs along the row channel between the
partition rows (y = 175.6 um), where about 400 registers stand. Both end in 16
tap positions at a pitch of 43.63 um (the die's width over 16), with a
repeater in every run longer than 100 um, so every branch of a level has the
same wire. A tap is built only where sinks are: 13 in the strip and 12 in the
channel. Each sink goes to the tap of its row nearest in x, and at each tap
one buffer feeds the ungated registers and one the clock gates. The port
registers get a second pair of trunks of the same shape from their own root
(``clkbuf_ports``, 15 taps), so that the flow's later stages can still move
them as a whole with the delay chain at that root. The tree builder then
builds only the leaves (``clock_tree_synthesis -clk_nets`` with the 52 tap
nets and the 208 nets behind the gates), and the trunks stay as drawn. Arrival
at the taps, ahead of the tap buffers::

   cts trunk taps clkbuf_trunk strip ss: 13 taps, 320.1 to 328.6 ps, skew 8.5 ps
   cts trunk taps clkbuf_trunk strip ff: 13 taps, 200.0 to 203.7 ps, skew 3.7 ps
   cts trunk taps clkbuf_trunk channel ss: 12 taps, 380.6 to 391.7 ps, skew 11.1 ps
   cts trunk taps clkbuf_trunk channel ff: 12 taps, 243.9 to 248.2 ps, skew 4.3 ps
   cts trunk taps clkbuf_ports strip ss: 13 taps, 318.6 to 330.1 ps, skew 11.5 ps
   cts trunk taps clkbuf_ports strip ff: 13 taps, 199.3 to 204.2 ps, skew 4.9 ps
   cts trunk taps clkbuf_ports channel ss: 2 taps, 363.1 to 363.8 ps, skew 0.7 ps
   cts trunk taps clkbuf_ports channel ff: 2 taps, 235.7 to 236.3 ps, skew 0.6 ps

Below the taps the groups differ in size (1 to 771 registers, or up to 43
gates with 2,097 flops), so the leaves differ in depth, and a gate's flops see
the gate and its own tree on top. Each row's root and then each group's
buffer get BUFx4 stages up to the latest group, at 24 ps a stage at SS (4 at
each port row's root, 202 in front of the groups). Insertion over the 52
groups, each the mean arrival at its flops::

   cts taps before balance ss: 52 groups, insertion 389.0 to 571.6 ps, spread 182.6 ps
   cts taps ss: 52 groups, insertion 560.6 to 584.3 ps, spread 23.7 ps
   cts taps ff: 52 groups, insertion 338.3 to 363.4 ps, spread 25.1 ps
   cts taps after repair ss: 52 groups, insertion 561.4 to 586.9 ps, spread 25.5 ps
   cts taps after repair ff: 52 groups, insertion 339.5 to 365.1 ps, spread 25.6 ps

Per group after the tree's repair (``reports/cts_taps_repaired.txt``), in ps::

   net                          sinks flops    SS     FF
   clktap_strip_2_registers        49    49   576.7  351.1
   clktap_strip_2_gates             8   192   576.8  349.1
   clktap_strip_3_registers        81    81   586.1  356.3
   clktap_strip_3_gates             8   192   577.9  349.4
   clktap_strip_4_registers       771   771   562.5  342.5
   clktap_strip_5_registers       276   276   571.4  347.4
   clktap_strip_5_gates            23   975   580.8  350.5
   clktap_strip_6_registers        94    94   570.7  346.9
   clktap_strip_6_gates            41  2097   586.8  354.0
   clktap_strip_7_registers       273   273   580.4  354.4
   clktap_strip_7_gates            24  1224   562.4  339.5
   clktap_strip_8_registers       219   219   569.2  345.9
   clktap_strip_8_gates            25  1281   563.8  341.6
   clktap_strip_9_registers        65    65   570.0  346.7
   clktap_strip_9_gates            43  1983   567.0  342.8
   clktap_strip_10_registers      441   441   574.4  348.3
   clktap_strip_10_gates            4   216   583.8  353.2
   clktap_strip_11_registers      121   121   570.4  348.7
   clktap_strip_11_gates            8   192   586.6  353.7
   clktap_strip_12_registers       12    12   576.2  349.9
   clktap_strip_13_registers        2     2   569.2  346.0
   clktap_strip_14_registers       31    31   576.2  350.2
   clktap_strip_14_gates           16   384   586.9  354.7
   clktap_channel_2_registers      17    17   576.3  359.1
   clktap_channel_3_registers       8     8   573.1  360.5
   clktap_channel_4_registers      42    42   582.3  365.1
   clktap_channel_5_registers      37    37   562.4  350.2
   clktap_channel_6_registers      59    59   566.8  352.8
   clktap_channel_7_registers      34    34   576.9  365.0
   clktap_channel_7_gates           7   168   570.9  357.8
   clktap_channel_8_registers      39    39   562.3  350.0
   clktap_channel_8_gates           1    24   574.1  356.4
   clktap_channel_9_registers      70    70   569.5  354.0
   clktap_channel_10_registers     13    13   583.1  362.1
   clktap_channel_11_registers     24    24   561.4  349.5
   clktap_channel_12_registers     17    17   577.9  359.5
   clktap_channel_14_registers     25    25   579.7  360.3
   clktap_strip_2_ports            60    60   580.6  352.4
   clktap_strip_3_ports            77    77   580.8  352.5
   clktap_strip_4_ports            45    45   582.6  353.7
   clktap_strip_5_ports           167   167   576.0  351.1
   clktap_strip_6_ports            56    56   580.0  351.7
   clktap_strip_7_ports            31    31   572.6  349.8
   clktap_strip_8_ports            59    59   573.6  350.6
   clktap_strip_9_ports            23    23   578.8  351.2
   clktap_strip_10_ports          155   155   576.3  349.9
   clktap_strip_11_ports           76    76   586.4  355.5
   clktap_strip_12_ports           53    53   580.4  351.9
   clktap_strip_13_ports           25    25   579.0  351.4
   clktap_strip_14_ports           48    48   576.8  349.9
   clktap_channel_2_ports           1     1   582.5  363.2
   clktap_channel_7_ports           1     1   561.4  357.5

Inside a group the registers stay within -8.2 and +14.6 ps of the group's
mean at SS (a probe over every register of the tree stage's database).
The partitions' own tree and its balance are unchanged: the partitions' flops
(311.1 ps at the pins plus 266.2 ps inside) came within 12.7 ps of the
registers' mean with no stage at the root, where the previous tree needed 4.

Clock gates
-----------

The placer had left the slot gates up to 50 um from their 51 flops (port 6's
slots). Each gate now moves to its flops' centroid before the tree (207 of 208
moved), and it hangs on its tap like a register. The gate's clock then leads
its flops only by the gate and the tree behind it, and the lane register that
drives its enable sits on a tap group balanced to those flops. On the global
route stage's database (placement estimate) the failing path of the clean
build, from ``u_event_dist.gen_lane[7].u_lane.skid_read_index`` to
``u_event_dist.gen_port[6].gen_slot[7].u_slot.gen_entry[1].u_gate.u_icg``,
launches at 611.7 ps and the gate's clock comes at 441.1 ps (late and early
derates), 171 ps apart where the clean build had 316 ps, and it meets setup at
SS by +60.4 ps, against -10.7 ps in the clean build's sign-off.

Port registers
--------------

The first version (f1eba23) kept the port registers on the tree drawn by
commit c37fb81, with drawn leaves, and it passed ``port_clocks`` on the
placement estimate. On the global routes the groups below the trunk came
out about 45 ps later than on the placement, the drawn port tree about 15 ps,
so the port registers behind clock gates (in the trunk's groups) stood up to
+46.6 ps from the port registers' mean, and 16 registers failed at SS and 11
at FF. Since 3810132 the port registers have trunks and leaves of the same
kind as the others, and their groups are balanced with them.

The ``ring_clk`` tree is drawn too: 120 registers in 6 clusters of at most 24,
a leaf buffer at each centroid, the 5 far leaves on a hub at the endpoint, and
the output registers' leaf by the pin padded to the others (5 stages). Its
leaves end within 8.6 ps at SS.

``scripts/checks/port_clocks.tcl`` ran as ``scripts/checks/targets.sh`` runs
it, one corner a session, on this trial's databases through a netlist and a
SPEF written from them, since the trial has no extraction: on the tree
stage's database with the placement estimate (clock wires as M5), and on the
global route stage's database with the estimate of a fresh global route::

   PASS port_clocks coho_sch ss clk: 889 port registers, insertion 578.5 ps, spread -18.1 to +12.7 ps (worst u_event_dist.gen_port[4].gen_slot[6].u_slot.gen_entry[1].stored_event[27]$_DFF_P_), 0 beyond 30 ps; mean of all 12625 registers 573.7 ps
   PASS port_clocks coho_sch ff clk: 889 port registers, insertion 351.6 ps, spread -13.3 to +9.5 ps (worst u_event_dist.gen_port[4].gen_slot[6].u_slot.gen_entry[1].stored_event[27]$_DFF_P_), 0 beyond 30 ps; mean of all 12625 registers 347.8 ps
   PASS port_clocks coho_sch tt clk: 889 port registers, insertion 434.9 ps, spread -15.5 to +9.1 ps (worst u_event_dist.gen_port[4].gen_slot[6].u_slot.gen_entry[1].stored_event[27]$_DFF_P_), 0 beyond 30 ps; mean of all 12625 registers 430.6 ps
   PASS port_clocks coho_sch ss ring_clk: 81 port registers, insertion 193.9 ps, spread -7.3 to +1.5 ps (worst u_ring_endpoint.request_data[16]$_DFFE_PP_), 0 beyond 30 ps; mean of all 120 registers 193.8 ps
   PASS port_clocks coho_sch ff ring_clk: 81 port registers, insertion 119.6 ps, spread -8.7 to +2.9 ps (worst u_ring_endpoint.ring_out_data[7]$_DFF_P_), 0 beyond 30 ps; mean of all 120 registers 120.2 ps
   PASS port_clocks coho_sch tt ring_clk: 81 port registers, insertion 146.8 ps, spread -6.1 to +2.3 ps (worst u_ring_endpoint.ring_out_data[7]$_DFF_P_), 0 beyond 30 ps; mean of all 120 registers 147.1 ps

   FAIL port_clocks coho_sch ss clk: 889 port registers, insertion 621.4 ps, spread -36.7 to +24.9 ps (worst u_grant_collect.gen_port[3].u_skid.read_index[1]$_SDFF_PN0_), 5 beyond 30 ps; mean of all 12625 registers 606.5 ps
   FAIL port_clocks coho_sch ff clk: 889 port registers, insertion 384.9 ps, spread -30.3 to +24.2 ps (worst u_event_dist.gen_port[4].gen_slot[6].u_slot.gen_entry[1].stored_event[27]$_DFF_P_), 1 beyond 30 ps; mean of all 12625 registers 371.9 ps
   FAIL port_clocks coho_sch tt clk: 889 port registers, insertion 471.8 ps, spread -32.8 to +24.4 ps (worst u_event_dist.gen_port[4].gen_slot[6].u_slot.gen_entry[1].stored_event[27]$_DFF_P_), 2 beyond 30 ps; mean of all 12625 registers 457.9 ps
   PASS port_clocks coho_sch ss ring_clk: 81 port registers, insertion 201.8 ps, spread -8.0 to +3.5 ps (worst u_ring_endpoint.ring_out_data[5]$_DFF_P_), 0 beyond 30 ps; mean of all 120 registers 202.1 ps
   PASS port_clocks coho_sch ff ring_clk: 81 port registers, insertion 125.2 ps, spread -12.9 to +4.8 ps (worst u_ring_endpoint.ring_out_data[5]$_DFF_P_), 0 beyond 30 ps; mean of all 120 registers 126.0 ps
   PASS port_clocks coho_sch tt ring_clk: 81 port registers, insertion 153.2 ps, spread -10.8 to +4.2 ps (worst u_ring_endpoint.ring_out_data[5]$_DFF_P_), 0 beyond 30 ps; mean of all 120 registers 153.9 ps

(889 port registers here against 892 in the clean build: the tree stage
stitches the scan chains again by clock leaf, and three chain ends are now
registers that were port registers already.) So the clk port registers hold
their 30 ps on the placement estimate and miss it by 5, 1 and 2 registers on
the routes, where their spread grows from 30.8 to 61.6 ps at SS. The tap
groups are balanced on the placement estimate only, and the global route
stage moves only the port registers' chain (no stage here) and port groups
more than 20 ps early (none here), so the groups that the routes delay more
than others, the grant skid of port 3 in the middle channel among them, stay
where the routes leave them. The ``ring_clk`` port registers pass at every
corner on both.

Global route
------------

The global route stage ran on the trial's tree in 19.5 minutes at 4 threads,
with no overflow (12.1% of the resources)::

   grt before repair ss: setup WNS -98.6 ps, TNS -4448.3 ps, hold WNS -23.5 ps, TNS -59.4 ps
   grt before repair ff: setup WNS 326.0 ps, TNS 0.0 ps, hold WNS -41.6 ps, TNS -3275.2 ps
   [INFO RSZ-0032] Inserted 1240 hold buffers.
   grt ss: setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 22.6 ps, TNS 0.0 ps
   grt ff: setup WNS 327.0 ps, TNS 0.0 ps, hold WNS 8.8 ps, TNS 0.0 ps
   cells 54745, 8952 um2, SLVT 0.0%

The slot-gate enables are still the closest endpoints after its repair
(``u_event_dist.gen_port[5].gen_slot[3].u_slot.gen_entry[1].u_gate.u_icg/ENA``
+1.0 ps at SS), now met by the repair rather than failed.

Before and after
----------------

The "before" column is the second trial of ``runs/top_cts_trial_s10.rst``
(same placement and views, late leaves moved) for the stage's own figures,
and the clean build's final database (extracted) for ``port_clocks``, which
was not run on that trial. Timing is the flow's, on the placement estimate
for the tree stage and on the global routes for the global route stage.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (this trial)
   * - late leaves of the register tree
     - 25 leaves +110 to +213 ps; 416 registers moved, 384 left
     - none: 52 tap groups within 23.7 ps at SS, 25.1 ps at FF
   * - skew between taps of a row (SS / FF)
     - no trunk
     - 8.5 to 11.5 / 3.7 to 4.9 ps
   * - delay stages at the root, registers against partitions
     - 4 (10.8 ps left)
     - none (12.7 ps)
   * - setup SS before the tree's repair (WNS, TNS)
     - -400.6 ps, -12,213.6 ps
     - -180.8 ps, -5,387.0 ps
   * - hold SS / FF before the tree's repair
     - -134.8 / -124.4 ps (TNS -54,850.5 / -46,743.3 ps)
     - -88.5 / -62.8 ps (TNS -35,717.2 / -30,495.6 ps)
   * - hold buffers of the tree's repair
     - 6,739
     - 4,461
   * - after the tree's repair: setup SS, hold SS / FF
     - +1.1 ps, +10.1 / +9.3 ps
     - +1.7 ps, +16.0 / +8.5 ps
   * - cells after the tree stage
     - 55,404, 8,978 um2
     - 53,534, 8,862 um2
   * - port registers about the mean of all registers, SS (flow's report)
     - -52.5 to +58.4 ps, 5 beyond 30 ps
     - -13.3 to +17.5 ps, none beyond
   * - ``port_clocks`` clk, beyond 30 ps at SS / FF / TT
     - 4 / 0 / 4 (down to -44.5 ps)
     - 0 / 0 / 0 (-18.1 to +12.7 ps at SS, tree stage)
   * - ``port_clocks`` ring_clk, beyond 30 ps at SS / FF / TT
     - 2 / 2 / 2 (up to +72.8 ps)
     - 0 / 0 / 0 (-7.3 to +1.5 ps at SS, tree stage)
   * - global route stage after its repair: setup SS, hold SS / FF
     - -155.0 ps, -56.6 / -100.3 ps (the clean build itself)
     - +1.0 ps, +22.6 / +8.8 ps, 1,240 hold buffers
   * - ``port_clocks`` clk on the global routes, beyond 30 ps at SS / FF / TT
     - not run
     - 5 / 1 / 2 (-36.7 to +24.9 ps at SS)

What was not run: detailed routing, the ECO rounds and ``signoff`` on this
tree, and extraction, so every figure of the trial rests on the placement or
global-route estimate, and the two columns' ``port_clocks`` figures come from
different stages and parasitics. The partition views are the clean build's.

Tap groups again on the global routes
-------------------------------------

Commit e0795ee had the global route stage balance the tap groups that hold
port registers a second time, on its first global routes: after the
electrical repair and inside its incremental route (edits straight after
``estimate_parasitics`` make the next repair stop with EST-0104), each group
whose port registers stood more than half a stage (12 ps) off their mean at SS
got a BUFx4 stage in front of its tap buffer, or lost one of its own chain.
We ran that stage, from an export of commit e0795ee with the one input-buffer
check line left out, on the tree stage's database of this trial, as
``flow/coho_sch.mk`` runs it (4 threads, nice 5). Unlike the run above, this
copy also buffers the inputs again at the start of the stage (commit
2f5f2d0). The stage ran without EST-0104 and its own figures looked right::

   grt port groups: clkbuf_tap_strip_6_gates 8 port registers +29.7 ps, -1 stages
   grt port groups: clkbuf_tap_strip_9_gates 4 port registers +28.6 ps, -1 stages
   grt port groups: clkbuf_tap_channel_7_ports 1 port registers -15.9 ps, +1 stages
   grt port groups ss: port registers 603.1 ps, 19 groups from -15.9 to +29.7 ps, 1 stages added, 2 removed, 0 short
   grt port groups balanced ss: port registers 602.8 ps, 19 groups from -10.9 to +11.2 ps, 0 stages added, 0 removed, 0 short
   [INFO RSZ-0032] Inserted 910 hold buffers.
   port skew ss: mean 612.4 ps, 14 delay buffers for 10 early groups
   grt ss: setup WNS 0.7 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps
   grt ff: setup WNS 318.3 ps, TNS 0.0 ps, hold WNS 0.7 ps, TNS 0.0 ps
   port registers ss clk: 889, mean of all 12625 registers 612.6 ps, ports from -20.8 to +26.6, 0 beyond 30 ps

``port_clocks`` on a fresh global route of the result, exported and checked
as above, says otherwise::

   FAIL port_clocks coho_sch ss clk: 889 port registers, insertion 651.2 ps, spread -73.1 to +37.4 ps (worst u_event_dist.gen_port[5].gen_slot[3].u_slot.gen_entry[0].stored_event[47]$_DFF_P_), 48 beyond 30 ps; mean of all 12625 registers 597.9 ps
   FAIL port_clocks coho_sch ff clk: 889 port registers, insertion 411.2 ps, spread -57.7 to +16.4 ps (worst u_event_dist.gen_port[5].gen_slot[3].u_slot.gen_entry[0].stored_event[47]$_DFF_P_), 17 beyond 30 ps; mean of all 12625 registers 366.7 ps
   FAIL port_clocks coho_sch tt clk: 889 port registers, insertion 499.7 ps, spread -64.0 to +23.6 ps (worst u_event_dist.gen_port[5].gen_slot[3].u_slot.gen_entry[0].stored_event[47]$_DFF_P_), 17 beyond 30 ps; mean of all 12625 registers 451.4 ps
   PASS port_clocks coho_sch ss ring_clk: 81 port registers, insertion 201.8 ps, spread -8.0 to +3.5 ps (worst u_ring_endpoint.ring_out_data[5]$_DFF_P_), 0 beyond 30 ps; mean of all 120 registers 202.1 ps

A probe with the check's own loading gave each group's port registers against
their mean at SS, on the exported routes of both runs (ps)::

   group                          port registers  without   with the balance
   clkbuf_tap_strip_6_gates              8          -3.6       -60.2
   clkbuf_tap_strip_9_gates              4          -6.4       -68.3
   clkbuf_tap_strip_7_gates              2         -35.5       -66.7
   clkbuf_tap_strip_4_registers          2         -34.0       -61.5
   clkbuf_tap_channel_9_registers        1         -23.0       -52.8
   clkbuf_tap_channel_7_ports            1         -36.7       -42.3
   clkbuf_tap_strip_5_ports            163         -14.2        +8.8 (up to +37.4)
   clkbuf_tap_strip_11_ports            76         +17.8        +9.2
   port registers' mean                           621.4       651.2

In absolute terms the three edits did what they were meant to (strip 6 gates
-26.8 ps, strip 9 gates -32.1 ps, channel 7 ports +24.2 ps), but the port
registers' mean came out 29.8 ps later, and the gated groups were already
about 30 ps further from it on these routes than on the stage's first global
routes (strip 6 gates +29.7 ps in the stage, -3.6 ps on the export of the run
without the balance). So a group that the stage's routes showed late was early
for the check, and taking its stage out made it worse. The 14 early-register
buffers of the stage's later step, placed against the mean of all registers
(612.4 ps), pushed part of strip 5's port group up to +37.4 ps. Why the port
trunk comes out later on a fresh global route than on the stage's incremental
routes was not found, so e0795ee was reverted (commit e4debe3) and the
balance waits for that cause, or for a check on the routes that the sign-off
itself reads.

.. list-table::
   :header-rows: 1

   * - figure
     - without (run above)
     - with the balance (e0795ee)
   * - tap groups with port registers, stage's first global routes, SS
     - not reported
     - -15.9 to +29.7 ps, then -10.9 to +11.2 ps
   * - global route stage after its repair: setup SS, hold SS / FF
     - +1.0 ps, +22.6 / +8.8 ps, 1,240 hold buffers
     - +0.7 ps, +9.3 / +0.7 ps, 910 hold buffers
   * - ``port_clocks`` clk, beyond 30 ps at SS / FF / TT
     - 5 / 1 / 2 (-36.7 to +24.9 ps at SS)
     - 48 / 17 / 17 (-73.1 to +37.4 ps at SS)
   * - ``port_clocks`` ring_clk, beyond 30 ps at SS / FF / TT
     - 0 / 0 / 0
     - 0 / 0 / 0

Not run: detailed routing and extraction of either result, so neither the
stage's routes nor the fresh global route is known to be the one that the
sign-off's extracted clock will follow.
