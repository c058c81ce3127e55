Bench on the restructured RTL
=============================

``signoff run signoff/coho_sch.toml --only bench -j 3`` on commit f159cc0.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``test=workload``
     - pass, ``grant_rate_permille`` 991, ``idle_latency_cycles`` 13
   * - ``test=line_rate``
     - pass, ``accepted_events_permille`` 850
   * - ``test=collisions``
     - fail
   * - the other eight runs
     - pass

The run before it, on commit 2c91b5a, failed nine runs with grants of 2,400
bytes: the reset quantum had been written as 2,400 decimal where the interface
gives 2400 hexadecimal (9,216). Commit f159cc0 fixed it.

``test=collisions`` fails in two of its phases::

   BENCH FAIL cycle 2838: frozen next grant: port 6 granted 342 times in 800 cycles while its head took an enqueue every cycle
   BENCH FAIL cycle 4278: liveness: port 2 bucket 59: 64 grants in a row sent no packet (last 4216 bytes, head packet 5000 bytes, 5784 bytes queued)

The second is a hole in the specification. A grant of 9,216 bytes that sends
one 5,000-byte packet returns 4,216 bytes, but the bucket's next grant was
frozen before that return arrived, from a backlog that did not yet hold the
returned bytes. It is 4,216 bytes, the 5,000-byte head packet does not fit,
the whole grant comes back, and the same happens again. A return event must
unfreeze the next grant so that it is sized with the returned bytes. The first
phase shows that the frozen next grant does not yet keep the head's rate when
it takes an enqueue every cycle.

The runs took 75 s together, against the 40 s that gate simulation and
mutants need.
