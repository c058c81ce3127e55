Top hold stage, final views and sign-off on the current RTL
===========================================================

The round of ``runs/layout_s16.rst`` went on in the same build folder. Its
hold stage (both corners loaded, the inputs' minimum delay 25 ps earlier) had
been stopped in its detailed route, so it was run again from the slew stage's
database with the commit's flow (``make top-final TOP_CORES=8``, 11:20 to
12:13).

Hold stage
----------

The repair was the same as in the stopped run::

   [INFO RSZ-0046] Found 624 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -44.074 | -15558.903 | u_event_dist.gen_lane[7].u_lane.in_event[41]$_DFF_P_/D
      final |       0 |      31 |            0 |    +0.1% |   5.006 |   0.000 | u_event_dist.gen_lane[4].u_lane.in_event[29]$_DFF_P_/D
   eco: 1774 new or resized cells for hold
   eco: 3514 nets routed again

The router stopped once on ``DRT-1231`` at
``u_event_dist.gen_lane[0].u_lane.in_event[18]`` and routed the 219 nets
around that pin in a session of its own (18 minutes, 9.5 GB peak), with 0
violations. The flow's final report (sign-off's form: fast and slow corner,
no input margin)::

   final ss: setup WNS 2.6 ps, TNS 0.0 ps, hold WNS 25.8 ps, TNS 0.0 ps
   final ff: setup WNS 307.2 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps
   port registers ss clk: 891, ... ports from -18.7 (...) to +20.1 (...), 0 beyond 30 ps
   port registers ff clk: 891, ... ports from -10.4 (...) to +22.7 (...), 0 beyond 30 ps
   cells 56266, 9000 um2, SLVT 0.0%

Top sign-off on the hold stage's result
---------------------------------------

``signoff run signoff/coho_sch.toml --only slack,clocks -j 2`` (12:42 to
13:21, ``build/signoff/top_timing_s17``): both passed, setup +8.7 ps and hold
+4.6 ps.

``signoff run signoff/coho_sch.toml -j 6 --record`` at bb59a40 (13:26 to
15:12, ``build/signoff/release_coho_sch``), with the watch of
``runs/layout_s16.rst`` on the mutants check's Yosys proof steps::

   SIGNOFF OPEN coho_sch (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - before the hold stage (``runs/layout_s16.rst``)
     - after it
   * - setup slack, func (SS, TT, FF)
     - +11.9, +205.8, +314.4 ps
     - +8.7, +205.4, +314.0 ps
   * - hold slack, both modes (SS, TT, FF)
     - -16.6, -14.6, -17.4 ps
     - +25.8, +11.8, +4.6 ps
   * - worst hold endpoint (FF)
     - input ``enq_data[489]`` to lane 7's ``in_event[41]``
     - lane 5's ``in_event[16]`` to a scan input of port 4's credit register
   * - port registers about their mean (SS, TT, FF)
     - 22.6 ps at the worst corner
     - 20.1, 20.9, 22.7 ps
   * - clock slew
     - 51.5 ps
     - 51.3 ps
   * - router and deck violations
     - 0 and 0
     - 0 and 0
   * - IR drop (VSS, VDD)
     - 1.159%
     - 1.193% (8.35 mV), 0.857%
   * - power (workload, TT)
     - 17.9 mW
     - 18.3 mW
   * - cells, cell area, wire
     - 39,959 logic cells, 8,871.6 um2, 680,250 um
     - 39,959 logic cells, 9,000.4 um2, 683,670 um

The mutants check ran without its proof steps (the watch stopped them) and
counted 25 of 30 caught and 18 of 20 in control, with the note that the
survivors were not tried for equivalence. A count without proofs can only be
lower than one with them, since a proof only replaces a survivor.

Top mutant 1
------------

Survivor 1 is a propagate term stuck at 1 in the Kogge-Stone adder that
settles a pending backlog write (``settle`` in the package, on port 1's
backlog write data). Tracing the mutated netlist gave the exact case: the
forced term is the group of pending-write bits 25 and 26 (backlog bits 24
and 25), and it changes the carry into backlog bit 28 when the deferred
carry and backlog bits 14 to 23 are set, bits 26 and 27 are set and bits 24
and 25 are not both set. Synthesis gives each half-word of the write data an
adder of its own, and the mutant sits in the upper half-word of macro 1
(bucket bits 1 and 0 both set). ``runs/layout_s16.rst`` read the case as
bits 27, 28 and 14 to 24, which was wrong.

The case needs three things that no run had: a bucket backlog of about
218,000,000 bytes, the bucket's record in the backlog table rather than the
candidate cache (an enqueue to a cached bucket adds in the cache), and a
pending write that drains with its carry still deferred. The new run
``backlog_carry`` (bb59a40, 4a62d54) gives all three at every port: 13,312
packets of 16,383 bytes to one bucket with a pool of 0 and ``VTIME_RATE`` 0
(the backlog stands at 0x0CFFCC00), 20 buckets of other classes with one
64-byte packet each, whose smaller tags displace the large bucket from the
cache, then three single packets 32 cycles apart, and a ``BACKLOG`` read.
The run takes about 17,500 cycles and follows ``backlog_burst`` as its
second run, since the bench allows 12.

Its first form chose an odd bucket at odd ports and an even one at even
ports, and the mutated bench still passed: port 1's bucket used the lower
half-word. A probe in a scratch copy of the bench showed the displacement,
the deferred update (``019ffcbff``) and the macro write (``0d000bff``) at the
right time, which led to the half-word adders. Bucket bits 1 and 0 are now
3 x p modulo 4 at port p, so ports 0 to 3, and again 4 to 7, use all four
half-words. On the mutated netlist of the earlier mutants run, built with
the new bench:

   BENCH FAIL cycle 21001: register: BACKLOG of port 1 bucket 427 after a carry into bit 24 at 95ab reads 1d008bfd, expected 0d008bfd

and the same build without the mutant passes.

``signoff run signoff/coho_sch.toml --only design,bench,coverage,gatesim -j 3``
at 4a62d54 (14:41 to 15:06, ``build/signoff/sim_sch_s17``): all four passed; the bench's 16
runs took 65 s together on the loaded machine (49 s in the whole run at
bb59a40, 34.4 s before the new run), over the 40 s that the bench asks for.

Whole runs with the new bench run
---------------------------------

``signoff run signoff/coho_sch.toml -j 6 --record`` at 4a62d54 (15:05 to
15:57, ``build/signoff/final_coho_sch``), with the watch: every check that
had ended passed, from lock to power, slack and the bench's 16 runs (59 s
together), except mutants::

   FAIL  mutants      2 of 3 items passed, 3062 s
           fail pending/*: nothing fails under the pending row coho_sch:mutants: remove the row

Both of the check's bars passed (survivor 1 caught by ``backlog_carry``,
``runs/1.log``: ``BENCH FAIL 1 errors``). The run had read
``signoff/pending`` at its start, before the row was removed, so the row
failed the check. The run was stopped there, since its layout checks would
repeat those of the run at bb59a40 on the same final views, and a whole run
was started again at b802d58 into the same folder, which emptied it: the
stopped run's counts and report were not kept.

Own checks
----------

On the final views after the hold stage (the partition's of
``runs/layout_s15.rst``, the top's of 12:13)::

   FLAT PASS
   PASS func ss setup WNS 2.6 TNS 0.0 hold WNS 23.9 TNS 0.0 ps
   PASS func ff setup WNS 307.2 TNS 0.0 hold WNS 4.6 TNS 0.0 ps
   PASS scan_shift ss setup WNS 762.5 TNS 0.0 hold WNS 27.2 TNS 0.0 ps
   PASS scan_shift ff setup WNS 974.6 TNS 0.0 hold WNS 4.6 TNS 0.0 ps
   SCAN PASS: coho_sch, 76 chains shift as traced

Flat timing (``make check-flat``, 15:17 to 16:13, both netlists with the
sign-off run's parasitics) met both modes at both corners. On the earlier
build scan_shift missed hold by 11.8 ps at SS, on the top's credit inputs,
and the hold stage's input margin covers that case now; the ``flat`` row
is removed from ``signoff/pending``.

``make check-targets`` (16:13 to 16:20)::

   TARGETS PASS: coho_port
   TARGETS PASS: coho_sch
   PASS slvt_whole       top and 8 partitions: 717786 cells, 9.5% SLVT, at most 25%
   PASS VDD  partition 0.51% + top 0.86% = 1.36%, at most 2.5%
   PASS VSS  partition 0.49% + top 1.19% = 1.68%, at most 2.5%
   TARGETS PASS

Not run on this build: the hand-off (``make handoff``), and the partition's
scan shift, four-state reset, reset-data, ring-reset split and withdrawn
checks, which passed on it before the top's hold stage
(``runs/layout_s16.rst``; the hold stage changes only the top).

The whole runs of this record ran at ``-j 6`` under a 44 GB limit a
process, with a watch (a shell loop outside the repository) that stopped
every Yosys process whose folder was the run's ``mutants/proofs``. The
check's two proof netlists (``read_json proof.json; ... memory_map``, about
32 GB each) would otherwise start side by side. ``make signoff`` runs the
top at one job with the same limit, where one such step fits.

Sign-off at both levels
-----------------------

``signoff run signoff/coho_sch.toml -j 6 --record`` at b802d58 (15:57 to
17:28, ``build/signoff/final_coho_sch``), with the watch::

   PASS  mutants      2 of 2 items passed, 3210 s
           note: survivors were not tried for equivalence: yosys exited with -15: ...
   PASS  slack        33 of 33 items passed, 2258 s
   SIGNOFF PASS coho_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants check caught 26 of 30 over all modules and 18 of 20 in control.
The survivors are 5, 9, 10 and 11 (analysed in ``runs/layout_s16.rst``) and
105 and 109 in control. The figures equal those of the run at bb59a40 in
the table above (``runs/signoff.csv`` did not change).

The partition's sign-off inputs include the top bench, which changed, so
it was run again: ``signoff run signoff/coho_port.toml -j 3`` at cbcce3d
(16:24 to 17:29, ``build/signoff/release_coho_port``, without ``--record``)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS coho_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off
--------

``make handoff RELEASE_TOP=build/signoff/final_coho_sch`` (17:30 to 17:35),
which first compares each level's sign-off inputs with the build::

   inputs: 37 of coho_port's sign-off inputs match (PASS)
   inputs: 41 of coho_sch's sign-off inputs match (PASS)
   PIN ORDER PASS: 1128 pins placed on their edges in the order of the pin order, 1128 signal pins in the design
   WITHDRAWN PASS: 47 files, none references fakeram_256x128
   HANDOFF PASS: 47 files and MANIFEST.txt in /work/hF/build/handoff

The run of the top at bb59a40 in ``build/signoff/release_coho_sch`` judged
the bench before its last change, so the hand-off names the run at b802d58.
