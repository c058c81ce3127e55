Layout round of the mended RTL: partition ECO rounds
====================================================

The round of ``runs/layout_s14.rst`` went on in the same build folder (a
clone at 6db9677, whose flow and RTL are those of efcfae6), from the
partition's routed and extracted ``8_final.odb`` (-2.3 ps setup, +0.3 ps
hold). ``make port-final PORT_CORES=10`` ran the three ECO rounds.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - round
     - before it, on extracted wires
     - repair
     - reroute
   * - 1
     - setup -2.3 ps, hold +0.3 ps; 5 clock nets with a pin over 55 ps
     - 5 clock buffers, 182 hold buffers (177 endpoints), 1 slew buffer;
       418 nets
     - a pin without access point (``u_backlog.u_buffer.g_entry[5]``),
       406 nets in a session of their own, 37 minutes, 0 violations, peak
       29.0 GB
   * - 2
     - setup -1.2 ps, hold -9.7 ps; 1 clock net
     - 1 clock buffer, 35 hold buffers; 71 nets
     - a pin without access point (``u_cache.entry[1236]``), 294 nets in a
       session of their own, 0 violations
   * - 3
     - setup +3.6 ps, hold -4.0 ps; 1 clock net (the same leaf)
     - 1 clock buffer, 9 hold buffers; 20 nets
     - in the round, 0 violations
   * - 4 (no clock buffers)
     - setup +4.3 ps, hold -22.5 ps (TNS -49.8 ps) at FF
     - 10 hold buffers (6 endpoints); 16 nets
     - in the round, 0 violations after 56 minutes, peak 34.1 GB
   * - after round 4
     - setup +4.3 ps, hold +9.5 ps, no slew or capacitance violator
     -
     -

The hold misses after round 3 all end on scan inputs of one backlog
write-buffer entry::

   Startpoint: u_backlog.u_buffer.g_entry[8].entry_data[28]$_DFF_P_
   Endpoint: u_backlog.u_buffer.g_entry[4].entry_data[28]$_DFF_P_
                         166.7  166.7   clock network delay (propagated)
                         226.0  226.0   clock network delay (propagated)
                                -22.5   slack (VIOLATED)

Cause: each round put a BUFx8 ahead of the clock pins of a leaf that read
over 55 ps of slew at SS (the leaf of ``g_entry[4]``'s gated clock took one
in rounds 2 and 3). Once routed, such a buffer delays its pins by about
55 ps. The round's own hold repair timed the new buffer without wires, so
the next round repaired what it left, and after the last round nothing did.

Fix: a fourth round (``ECO_CLOCK_BUFFERS=0``) repairs on round 3's extracted
wires and inserts no clock buffer. The leaf's two pins still over 55 ps at
SS read 55.3 and 50.0 ps at TT, under sign-off's 60 ps. Rounds 1 to 3 run
as before, so their databases were kept (round 3's from the views folder,
since the interrupted make had removed ``9_eco.odb``) and dated as current.

After round 4 (``eco_final``, extracted, SS and FF)::

   WNS 4.3 ps
   hold WNS 9.5 ps, TNS 0.0 ps
   cells 82690 (logic 70251, buffers 12087, ties 352), flops 8059, taps 2695, macros 6
   SLVT 8489 of 82690 cells (10.3%)
   utilization 61.9% (cells and taps 10846 um2, macros 1685 um2, core 20241 um2)
   port registers ss: 174, insertion mean 308.4 ps, spread -10.0 to +18.1 ps
   port registers ff: 174, insertion mean 178.9 ps, spread -9.0 to +11.9 ps

The views (SS, FF and TT, each in a session of its own) were written from
it at 02:30, and the partition's ``signoff`` run and the top's flow from
its clock tree (``make top-final TOP_CORES=8``) started side by side.

The detailed route of every round is slow for the few nets it redoes (37
to 56 minutes, 29 to 34 GB): each of the router's passes took about ten
minutes at 10 threads, whether it had 2,000 or 14 violations left.

Partition sign-off
------------------

``signoff run signoff/coho_port.toml -j 6`` on the final views (02:31 to
03:10, beside the top's flow) passed every check but the record, whose
figures were those of the earlier RTL's build::

   FAIL  record       12 of 17 items passed, 0 s
           fail bench_accepted_events_permille: 816, recorded as 843 (within 16.9)
           fail cell_area_um2: 10768, recorded as 10221 (within 204)
           fail synth_cells: 78169, recorded as 74203 (within 1.48e+03)
           fail timed_endpoints: 33266, recorded as 31794 (within 636)
           fail wire_length_um: 6.435e+05, recorded as 5.8504e+05 (within 1.17e+04)
   SIGNOFF FAIL coho_port (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The mended RTL moved them: the 32-bit backlog and the keyed hash add cells,
endpoints and wire, and the chained bench runs accept a different share of
events. The same run with ``--record`` followed, to write the new figures
to ``runs/signoff.csv``.

The first run's figures::

   bench_grant_rate_permille=1000 bench_idle_latency_cycles=13 bench_accepted_events_permille=816
   synth_cells=78169 die_area_um2=20864 core_area_um2=20241 cell_area_um2=10768 wire_length_um=6.435e+05
   power_mw=55.004 period_ns=1.176 setup_slack_ns=0.004323 hold_slack_ns=0.009473 timed_endpoints=33266

Top
---

The top placed on the global-route views stopped at its clock tree::

   top: the final partition views differ from the placement's in lef.sha1; the top must be built again from synthesis

The partition's detailed route had left wires of 18 nets (macro read data
of ``u_backlog.g_macro[0]`` among them) in its west die margin, already in
``8_final.odb``, so the final abstract's obstructions start at x = 0.085 um
where the global-route views' start at 1.08 um. A top routed against the
older master could use that strip on M1 to M6 over the partition's wires.
The top's synthesis to placement take about 15 minutes, so the flow now
places the top on the final views by default, and ``make signoff`` runs the
two levels' flows one after the other. On the final views the top read:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other
   * - placement (02:55)
     - +4.8
     - not read
     -
   * - clock tree (03:03)
     - +3.2 (SS)
     - +11.2 (SS), +10.2 (FF)
     - 51,662 cells, 8,636 um2; clk port registers -10.9 to +15.9 ps at SS,
       ring_clk -5.6 to +2.3 ps

The run with ``--record`` (03:10 to 03:51, ``-j 6``, beside the top's
route) wrote the new figures to ``runs/signoff.csv``::

   SIGNOFF PASS coho_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A run without ``--record`` against the new figures has not been made.
