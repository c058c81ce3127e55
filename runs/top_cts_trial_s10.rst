Top clock-tree trial: stepwise root balance, and the late east strip
=====================================================================

The clean ``make signoff`` of ``runs/signoff_clean_s10.rst`` built the top's
clock tree with hold left at -83.9 ps at SS and -130.6 ps at FF: the hold
repair stopped after one pass (``RSZ-0064``, 440 buffers), where the trial of
``runs/top_trial_s9.rst`` had put in 6,115 and met hold. This trial ran the
clock-tree stage again on the clean build's placement (``5_place.odb``, the
clean build's final partition views) with the flow of commit 60c8b0b, at 4
threads and nice 5, in a folder of its own under ``/var/cache``.

Root balance
------------

The stage puts a chain of BUFx4 at the root of whichever side is early, the
top's registers or the partitions' flops (pin arrival plus the view's
insertion). It used to size the chain at 22 ps a stage in one step. The first
stage also takes the registers' load off the partitions' branch, so the
partitions' pins came 78 ps earlier and 7 stages for a difference of
+146.1 ps left -64.9 ps. Since commit 60c8b0b the chain grows one stage at a
time, measured after each, and a stage that does not bring the two means
nearer goes again::

   cts: top registers 509.6 ps, partition pins 389.5 ps plus 266.2 ps inside, difference 146.1 ps
   cts: top registers 497.4 ps, partition pins 311.1 ps plus 266.2 ps inside, difference 80.0 ps
   cts: top registers 521.5 ps, partition pins 311.1 ps plus 266.2 ps inside, difference 55.8 ps
   cts: top registers 545.7 ps, partition pins 311.1 ps plus 266.2 ps inside, difference 31.7 ps
   cts: top registers 569.8 ps, partition pins 311.1 ps plus 266.2 ps inside, difference 7.5 ps
   cts: 4 delay stages at the registers' root, difference 7.5 ps

Hold after the repair did not change: -84.0 ps at SS and -130.6 ps at FF
(TNS -172.9 and -2,982.5 ps, against -1,155.9 and -6,291.4 ps in the clean
build), with setup +1.3 ps at SS. So the root balance was not the cause.

The late east strip
-------------------

The worst hold path at FF runs from a skid entry register of
``u_grant_collect.gen_port[6]`` (clock 304.6 ps) to that skid's
``port_gnt_ready`` scan input (clock 541.8 ps); the same skid's
``collect_data`` registers take the partition's grant data with their clock
at 560.9 ps against the partition pin's 186.4 ps. The capture clock passes
three buffers of the tree builder's long-wire repair, one of them a BUFx24 of
112.5 ps, and a BUFx8 leaf of 78.9 ps. Read on the trial's database at SS
(mean over the 12,625 registers of ``clk`` 575.0 ps), the latest leaves of the
register tree all lie at the east end of the strip::

   leaf                        sinks  mean - all   x (um)     y (um)
   clknet_leaf_87_clk_regs       7     +212.6     554-621    35-38
   clknet_leaf_89_clk_regs       9     +207.5     630-650    38
   clknet_leaf_88_clk_regs       5     +206.5     620-638    38
   clknet_leaf_86_clk_regs       6     +193.4     534-566    37-38
   clknet_leaf_90_clk_regs       5     +192.0     625-648    25-36
   clknet_leaf_92_clk_regs       2     +185.9     627-632    17-19
   (20 more leaves between +110 and +175 ps, x 457 to 652)

Every one is ungated. The tree builder's levels reach that corner of the strip
only through long wires, and the hold repair cannot pad 130 to 250 ps on
paths whose other end sits on an early leaf.

Late leaves moved
-----------------

Since commit 3f7dbdd the stage moves each register of the register tree that
comes more than 40 ps after the mean of all registers at SS onto the ungated
leaf within 60 um whose registers' mean lies nearest the mean (and at least
40 ps before the register), six at most to a leaf, before the root balance.
The second trial, on the same placement and views::

   cts late leaves: mean 509.6 ps at ss, 416 late sinks moved, 384 left without an earlier leaf within 60 um
   cts: 4 delay stages at the registers' root, difference 10.8 ps
   cts before repair ss: setup WNS -400.6 ps, TNS -12213.6 ps, hold WNS -134.8 ps, TNS -54850.5 ps
   cts before repair ff: setup WNS -96.4 ps, TNS -96.4 ps, hold WNS -124.4 ps, TNS -46743.3 ps
   [INFO RSZ-0032] Inserted 6739 hold buffers.
   cts ss: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
   cts ff: setup WNS 305.5 ps, TNS 0.0 ps, hold WNS 9.3 ps, TNS 0.0 ps
   port registers ss clk: 892, mean of all 12625 registers 571.3 ps, ports from -52.5 to +58.4, 5 beyond 30 ps
   port registers ff clk: 892, mean of all 12625 registers 343.8 ps, ports from -38.5 to +39.7, 3 beyond 30 ps
   cells 55404, 8978 um2, SLVT 0.0%

The hold repair now runs to its end, and 5 port registers at SS (317 before)
stand more than 30 ps from the mean of all registers. 384 late registers found
no earlier leaf within reach; a trunk of its own along the strip would serve
them.

What was not run: global route and the later stages on this trial's tree.
