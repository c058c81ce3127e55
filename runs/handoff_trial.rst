Hand-off trial and withdrawn-macro check on the clean build
===========================================================

We ran ``make handoff`` and ``make check-withdrawn`` on the last clean build,
made by ``make signoff`` from commit 09e1d10 (``runs/signoff_clean_s10.rst``),
to show that both find their inputs through the flows and fail on what is
missing. Both ran from a clean clone of 119816e, which holds the hand-off
rules of 97f95c0, at nice 5 and the highest out-of-memory score. The build
folder was only read::

   make handoff BUILD=<clean build> BUILD_COMMIT=09e1d10 HANDOFF_DIR=<trial folder> HANDOFF_CORES=4
   make check-withdrawn BUILD=<clean build> HANDOFF_DIR=<trial folder> WITHDRAWN_LOG=<log>

Neither level is signed off. The partition's release run ended in SIGNOFF
OPEN and the top's in SIGNOFF FAIL, so the hand-off comes from the best
routed databases, and its manifest says so.

Hand-off
--------

The hand-off first compares the SHA-256 of every input that the two release
sign-off runs recorded with the build's files and with commit 09e1d10. All
inputs matched: 37 for the partition and 41 for the top. It then wrote the set
in 4 minutes 16 seconds at 4 threads, with at most 2.46 GB in one process (the
top's timing views)::

   inputs: 37 of coho_port's sign-off inputs match (OPEN)
   inputs: 41 of coho_sch's sign-off inputs match (FAIL)
   coho_port netlists: 77959 cells, 126618 physical cells beside them
   coho_sch netlists: 59971 cells, 1194766 physical cells beside them
   top view SS: 761 data pins limited to 80 ps, tables that follow the slew: {hold_rising kept} 1354 setup_rising 1358
   top view: wrote coho_sch.lef
   PIN ORDER PASS: 1128 pins placed on their edges in the order of the pin order, 1128 signal pins in the design
   WITHDRAWN PASS: 47 files, none references fakeram_256x128
   HANDOFF PASS: 47 files and MANIFEST.txt in /var/cache/coho-sch/handoff-trial

From the manifest (1.4 GB in all, nothing of it committed)::

   Written by make handoff at 119816e on 2026-12-25T11:49Z, from the build of commit 09e1d10.
   coho_port: sign-off run release_coho_port gave SIGNOFF OPEN.
   coho_sch: sign-off run release_coho_sch gave SIGNOFF FAIL.
   The design is not signed off. These views come from the best routed databases.

   file                                  bytes  source                                              commit   run
   coho_port/coho_port.gds           118536796  build/coho_port/final/coho_port.gds                 09e1d10  make port-final
   coho_port/coho_port_func.sdc          83503  build/coho_port/final/coho_port_func.sdc            09e1d10  make port-final
   coho_port/coho_port_SS.spef       152326177  build/signoff/release_coho_port/parasitics/SS.spef  09e1d10  signoff release_coho_port (SIGNOFF OPEN)
   coho_port/coho_port.lef               31547  build/coho_port/abstract/coho_port.lef              09e1d10  make port-final (abstract)
   coho_sch/ir/coho_sch_VSS.rpt            628  build/signoff/release_coho_sch/ir/VSS.log           09e1d10  signoff release_coho_sch (SIGNOFF FAIL)
   flat/func_SS.rpt                      16416  build/checks/flat/func_ss.rpt                       09e1d10  make check-flat
   coho_sch/coho_sch.v                 8549861  build/coho_sch/8_final.odb                          119816e  make handoff (write_verilog)
   coho_sch/coho_sch.pg.v             86882131  build/coho_sch/8_final.odb                          119816e  make handoff (write_verilog -include_pwr_gnd)
   coho_sch/coho_sch_SS.lib             751694  build/coho_sch/8_final.odb                          119816e  make handoff (write_timing_model, SS, release_coho_sch parasitics)
   coho_sch/coho_sch.lef                175825  build/coho_sch/8_final.odb                          119816e  make handoff (write_abstract_lef)
   coho_sch/pin_order.csv                28950  doc/pin_order.csv                                   09e1d10  doc/pin_order.csv at the build's commit

The manifest also gives each file's SHA-256 (first 16 digits, left out
above). The partition's netlist without physical cells is byte for byte the
flow's own ``final/coho_port.v``. The top's LEF (698.112 x 319.410 um, 1,130
pins with the supplies) and its three Liberty views were read back into
OpenROAD, and every view has the same 1,142 pins and buses. An earlier
trial from the working tree wrote the same top views, with the same
checksums.

Withdrawn macro
---------------

``make check-withdrawn`` finds the files through the flows' make variables
and the ORFS makefile's own LEF sets (``print-TECH_LEF``, ``print-SC_LEF``,
``print-ADDITIONAL_LEFS`` of each level). On the clean build it read:

=======================================================  =====  =====
files                                                    items  files
=======================================================  =====  =====
netlists: synthesis, final, release layout, checks'         18     18
kit copy (``build/kit/asap7``), as one folder                1    195
stage LEF files and partition abstract (LEF, Liberty)        9      9
databases: ORFS synthesis and every stage of each level     29     29
DEF of each level's final database                           2      2
hand-off set                                                 1     48
=======================================================  =====  =====

Result lines, without the hand-off set (from the working tree before
97f95c0, with the same file lists) and then with it::

   WITHDRAWN PASS: 253 files, none references fakeram_256x128
   (59 lines ok, log .../withdrawn_clean.log)

   WITHDRAWN PASS: 301 files, none references fakeram_256x128
   (60 lines ok, log .../withdrawn_clean_handoff.log)

The logs have 60 and 61 lines. That is one ``ok`` line for each file or
folder and the result line. The clean build's own run of the older step in
``make check-targets`` wrote 41 lines.

Failing cases
-------------

The four new cases of ``make checks-cases`` were run with its own make
recipe lines, taken into a makefile that includes ``flow/checks.mk``. Each
case failed as intended:

======================================  ============================================================
case                                    result
======================================  ============================================================
planted netlist, gzip copy, database    ``WITHDRAWN FAIL: 3 of 3 files``. The database loaded the
                                        stock platform's LEF but places no instance of it, and shows
                                        only as ``master fakeram_256x128 in fakeram_256x128``
``check-withdrawn``, empty build        ``WITHDRAWN FAIL: 24 of 24 files``, each one missing
pin check, lane 3 valid and ready       ``gnt_valid[3] at 318.972 um, not after gnt_ready[3]``, then
swapped                                 ``PIN ORDER FAIL``. The unchanged order passes on the same database
``make handoff``, empty build           ``HANDOFF FAIL: 49 of 49 inputs missing or empty``, and no
                                        hand-off folder is left
======================================  ============================================================

What was not run or checked
---------------------------

- The whole of ``make checks-cases`` was not run. Its flat-timing case needs
  the top's final database in ``build/``, and our own build has none yet.
- ASAP7 has one set of extraction rules, so the SS, FF and TT parasitics of
  each level are the same file under three names.
- The partition's hold reports for ``scan_shift`` are byte for byte those of
  ``func`` at both corners, as the release run wrote them. We did not look
  into why.
- The top's views give the hold that the chip must meet at its pins, about
  480 ps at ``enq_data[0]`` at SS, because the top's clock reaches its port
  registers about 683 ps after the clock pin. No consumer has timed against
  these views yet.
