Top level, clock tree on the placed partition view
==================================================

Clock tree stage of the top (``make -f flow/coho_sch.mk top-cts``, 4 threads),
on the top placement with the 76 scan ports and the new chain order, against
the partition views written from the partition's placement. Those views have
no clock tree inside: the clock pin carries the whole clock net (1,958 fF) and
452 ps of ``max_clock_tree_path``, so every figure on the partition boundary
is meaningless here. The flow leaves the paths through the partition pins out
of its repairs while ``build/coho_port/abstract/READY`` says ``placed, ideal
clock``. The stage took 41 minutes, 25 of them in hold repair.

First tree
----------

With the partitions on the clock net, the builder put them and the 208 clock
gates on one macro tree and padded every other branch to their insertion
delay::

   [INFO CTS-0011]  Clock net "clk" for macros has 216 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 4491 delay buffers
   cts before repair ss: setup WNS -14961.7 ps, TNS -38254817.1 ps

Chains of more than a hundred delay buffers reached the registers 11 ns after
the clock edge. A second ``clock_tree_synthesis -clk_nets`` for the partitions
alone stopped with ``[ERROR CTS-0065] Normalized values in the LUT should be in
the range [1, 1023``, and so did one for a net of flops, so the builder can't
be called twice in one session.

Fix
---

The partitions come off the clock net before the tree is built, and their
clock runs on a tree drawn in the stage script: a root at the ``clk`` pin, one
buffer for each half of the strip, one under each column and one leaf driver
for each partition, so all eight see four stages and the same wire. A chain of
buffers at the earlier root then brings the partitions' flops (pin arrival plus
the view's insertion delay) to the mean of the top's registers. It is held to
ten stages and is left out against a placed view.

The register tree alone still spread the port registers from -100 to +108 ps
around the mean at SS (508 of 892 beyond 30 ps), because gated and ungated
branches and the strip's length are balanced only coarsely. The 875 ungated
port registers now come off the clock net too and hang on a binary tree drawn
along the strip (32 leaf positions at equal spacing, five levels above them),
whose root gets the delay chain that puts its mean on the mean of all
registers.

The placement's repair had buffered ``scan_en`` as a ripple of about a hundred
buffers (4 ns to the last flop). Both sign-off modes hold ``scan_en`` and
``test_mode`` constant, so the flow leaves their own paths out of the repair and
keeps them free only so that the shift checks at the flops are repaired.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - final stage
   * - delay buffers from latency balancing
     - 4,491
     - 45
   * - setup WNS / TNS at SS before repair
     - -14,962 ps / -38,255 ns
     - -220.8 ps / -22.9 ns
   * - setup WNS / TNS at SS after repair
     - not reached
     - -93.8 ps / -1.10 ns
   * - hold WNS / TNS at SS after repair
     - not reached
     - -199.0 ps / -101.0 ns
   * - setup / hold WNS at FF after repair
     - not reached
     - +274.1 / -155.1 ps
   * - mean clock arrival, all clk registers (SS / FF)
     - 11 ns and more
     - 596.1 / 358.5 ps
   * - port registers beyond 30 ps of the mean (SS / FF)
     - 508 / 561 of 892
     - 50 / 36 of 892, from -12.8 to +89.2 ps at SS
   * - ring_clk port registers beyond 30 ps
     - 2 of 81
     - 2 of 81 (+39.8 ps)
   * - hold buffers
     - not reached
     - 8,548 (the 20% cap)
   * - placed standard cells
     - 45,057
     - 60,078, 9,267 um2

Open
----

Hold repair stopped at its cap of 20% new instances with 101 ns of hold TNS
left, and the 20 worst endpoints are all scan inputs. The chains were stitched by place before the
tree existed, so neighbours in a chain often sit on different branches (gated,
ungated, port tree) up to 280 ps apart. The stage script now restitches the
chains by clock leaf right after the tree (``restitch_by_clock_leaf``). A run of
the stage up to its repair gave hold TNS -77.6 ns at SS before repair, against
-187.7 ns without the restitch, with the same chain lengths (11 of 1,117 to
1,124 and one of 115). The full stage with the restitch has not been run. The worst setup
paths end on the enables of the event distributor's clock gates, whose clock
arrives about 300 ps before their flops' clock. The 50 port registers that
stay late are on gated branches or in the grant skid's control, which the port
tree does not take.
