Top mutants with the proof step, tried again
============================================

``signoff run signoff/coho_sch.toml --only mutants`` (signoff 1.6d, RTL of
8ffc220, bench of 1483bfe) was started twice from the checkout of 0bed935,
beside the partition's synthesis and placement of the closure build (one to
ten threads of OpenROAD, under 3 GB), with its processes' OOM score set so
that they would be stopped first, and a watch on the machine's free memory.

.. list-table::
   :header-rows: 1

   * - run
     - what happened
   * - ``-j 4`` (17:29 UTC)
     - the two proof-step Yosys runs (``spread.json`` and ``proof.json``,
       each ``pmuxtree; memory_collect; memory_map; techmap ...``) ran side
       by side and grew to 19.0 and 18.6 GB in 7 minutes; stopped by hand
       with 7 GB of the machine left
   * - ``-j 1`` (17:40 UTC)
     - the spread step ran alone and finished: ``time: 1836.34s ...
       MEM: 31953.30 MB peak`` (opt_expr 585 s, techmap 564 s, memory_map
       427 s); the proof step started at 18:16 and was stopped at 18:18,
       in ``memory_map``, because the partition's detailed route of the
       closure build was about to start and needs 28 to 30 GB

So a single proof step fits the 48 GB machine when nothing else of size
runs, which the earlier attempts (two at once, or under a 20 or 30 GB
limit) did not show. The check was not run to its end, no survivor was tried
for equivalence, and the row in ``signoff/pending`` stays with these
figures; it no longer names the tool as the limit, since one proof step runs
here alone. ``make signoff`` now runs the top's ``signoff`` last, alone, at
``-j 1`` and with a 44 GB limit (``SIGNOFF_TOP_CORES``,
``SIGNOFF_TOP_MEMORY_KB`` in ``flow/checks.mk``).
