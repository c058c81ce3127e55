Coho-SCH integration notes
==========================

These notes are for the chip team that places four Coho-SCH blocks, one per
egress pipe, between the buffer manager, the egress MACs and the register
ring. Signals and registers are in the Coho-SCH interface document.

Bring-up
--------

After both resets are released, software writes the quanta, seeds and
weights it needs, then ``CREDIT_POOL`` of all eight ports. ``enq_ready``
rises once the 128-cycle macro clear has finished and the last pool has been
written. ``STATUS`` at 0x0003 shows both conditions.

Each class's quantum must be at least the largest packet the buffer manager
can queue, and ``Q x W`` must stay below 2^18 for every bucket. With the
reset quantum of 9,216 bytes that allows weights up to 28.

Resets with the buffer manager and the MACs
-------------------------------------------

A core reset flushes every queue record and all credit. The buffer manager's
queues for the block's 8 ports and the MACs' outstanding credit for them must
therefore be reset together with ``rst_n``, and software must write the
credit pools again. A ring reset alone leaves traffic untouched.

Each reset must be held low for at least 60 ns with ``clk`` and ``ring_clk``
both running (the specification derives the figure).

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

Clock latency at the ports
--------------------------

Port budgets count from the mean clock arrival at the port registers, so the
block's clock insertion delay cancels in its own sign-off. The chip's clock
plan must deliver ``clk`` to the buffer manager's and MACs' registers at the
same mean arrival as the block's port registers. The measured insertion
delay is given here once the clock tree has been built; the port registers
stay within 30 ps of their mean at every corner.

Pin order
---------

All three wide interfaces sit on the south edge in eight groups, port 0 at
the west. Group ``i`` holds enqueue lane ``i``, credit lane ``i`` and grant
lane ``i``. ``clk`` and ``rst_n`` are at the south centre, the ring on the
west edge and the test pins on the north edge. The exact order is generated
by the floorplan script and committed with the pin order list.
