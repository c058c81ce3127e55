Top turnaround: each stage keyed to what it reads of the partition
===================================================================

Until commit fc4be29 every top stage hung on ``1_synth.odb``, whose
prerequisites were the partition's LEF and its SS and FF Liberty, judged by
date. The partition writes its views again at every pass (from its final
database, and once more after an ECO round that repaired something), so any
partition rerun restarted the top at synthesis, even when the views came out
the same. ORFS's own make did the same one level down: its synthesis reads
the SS Liberty (``ADDITIONAL_LIBS``), so any Liberty newer than the netlist
made it synthesize again.

Since fc4be29, ``scripts/port_interface.sh`` writes three files in
``build/coho_sch/port_interface``, each only when its content changes: the
partition's ports (cell, pin names, directions and bus ranges, read from the
SS Liberty that synthesis reads), a digest of the abstract LEF, and digests of
the SS, FF and TT Liberty with the kind of view (placed with an ideal clock,
or not). The netlist depends on the ports, synthesis's database on the LEF
(the partition's master enters the top's database there, and every later
stage takes it from the database), and the clock tree, global route, route,
ECO rounds, fill, final and the mode constraints on the Liberty. The ORFS
steps are called by their ``do-`` targets, so that the project's make alone
decides when the netlist is made. A first set of these files is dated as the
views it comes from, so an existing build is judged as it was before.

Dry runs
--------

We cloned fc4be29 into ``/var/cache/coho-sch/turnaround`` and linked its
``build`` to a copy of the clean build of ``runs/signoff_clean_s10.rst``
made with ``cp -al``. Every tracked file was dated 2000-01-01 through the
content records, so that only the partition views differed between cases.
For each case the views were put back to the clean build's, the three files
written from them, and the case's views then written as new files (never
the clean build's own), READY last, as the partition writes them. We then ran
``make -n --debug=why -o build/coho_port/9_eco.odb top-final`` and
``make -q`` on the same goal, with no flow stage run. The same cases on a
clone of 920f7fe give the column before.

For the column before, the Makefile's empty rule that makes the views hang
on the partition's READY was left out of the old clone. Under ``make -n`` an
empty rule counts as a change, while a real make reads the file's date again
after it, so with that rule every dry run of 920f7fe lists every stage, even
with nothing changed, and ``make -q`` always answers 1. The new rule for the
three files runs its recipe under ``make -n`` too (``+``), and make reads
their dates again after it, so the new rules give the same answers with the
Makefile as it stands.

.. list-table::
   :header-rows: 1

   * - case
     - views written
     - top stages that rerun before (920f7fe)
     - top stages that rerun after (fc4be29)
     - ``make -q`` after
   * - nothing written
     - none
     - none
     - none
     - 0
   * - (a) Liberty content
     - clk's ``max_clock_tree_path`` in SS, FF and TT (314.6, 201.7 and
       241.5 ps) set to 320.0 ps; LEF and READY written again unchanged
     - synthesis to final (16 targets), ORFS's synthesis too
     - clock tree to final (11 targets): ``liberty.sha1 changed``
     - 1
   * - (b) LEF content
     - pin ``vtime[19]`` moved 0.432 um; Liberty and READY written again
       unchanged
     - synthesis to final (16), ORFS's synthesis too
     - synthesis's database (``do-1_synth``) to final (16), no netlist:
       ``lef.sha1 changed``
     - 1
   * - (c) interface
     - ``vtime`` widened to 21 bits in the Liberty and a pin ``vtime[20]``
       added to the LEF
     - synthesis to final (16)
     - netlist, database and final (17): all three files changed
     - 1
   * - (d) dates only
     - LEF, SS, FF, TT and READY written again unchanged
     - synthesis to final (16), ORFS's synthesis too
     - none
     - 0
   * - READY only
     - READY written again (an ECO with nothing to repair)
     - none
     - none
     - 0

Some lines of the dry runs after the change::

   (a) port_interface: liberty.sha1 changed
       flow/coho_sch.mk:128: update target 'build/coho_sch/6_cts.odb' due to: build/coho_sch/port_interface/liberty.sha1
   (c) port_interface: ports.txt changed
       flow/coho_sch.mk:51: update target '.../1_2_yosys.v' due to: build/coho_sch/port_interface/ports.txt
   (d) flow/coho_sch.mk:32: update target 'build/coho_sch/port_interface/lef.sha1' due to: build/coho_port/abstract/coho_port.lef ...
       (nothing else; make -q top-final answers 0)

and before, for (d)::

   flow/coho_sch.mk:25: update target '.../1_synth.odb' due to: build/coho_port/abstract/coho_port.lef
       build/coho_port/abstract/coho_port_SS.lib build/coho_port/abstract/coho_port_FF.lib

The ``do-`` targets were tried on the ORFS example design ``gcd`` (asap7,
one thread): ``do-yosys-canonicalize``, ``do-yosys`` and ``do-1_synth`` from
an empty work folder gave the same ``1_2_yosys.v``, ``1_2_yosys.sdc`` and
``1_synth.sdc`` as ORFS's own ``synth`` target, byte for byte. They have not
yet run on the top.

What it gains
-------------

The stage dates of the clean build (``runs/signoff_clean_s9.rst`` and
``runs/signoff_clean_s10.rst``, 8 threads) give the top's synthesis 1 minute
(yosys 54 s, the database 5 s), the floorplan to placement 11 minutes
(04:12:22 to 04:23:14), the clock tree 5 minutes and global route to the
final views 3 hours 3 minutes. So a partition pass whose views come out the
same (d) now costs the top nothing instead of about 3 hours 20 minutes, a new
Liberty (a) about 12 minutes less than before, and a new LEF (b) about a
minute less. A new interface (c) costs what it did.

The message of fc4be29 gives 17 minutes for (a), which counts the clock tree
as well, and the clock tree reruns.

The views at hand show which case a partition pass makes. The views kept as
``views_s9_preeco`` in the main build folder (READY names ``8_final.odb``,
written at 01:00, beside the clean build's first final database of 00:55)
and the clean build's final views after three ECO rounds have the same LEF
and the same ports, and differ in the Liberty only, so an ECO pass of the
partition is case (a). The views that CI writes from the partition's
global placement (``abstract_early``) have the same ports as well, and their
LEF differs from the final one in 12 obstruction rectangles of the
threshold-voltage layers (right edge at 160.94 against 160.92 um).

Open
----

- No stage ran, so the new synthesis recipe (three ORFS calls in place of
  ``synth``) is first exercised by the next top build.
- The floorplan to placement load the SS Liberty for their repairs but do not
  rerun for a new one. The clock tree repairs on the new views, and the
  placement keeps what it repaired against the older ones.
- ``make top-netlist`` with partition views present now builds the partition
  first when its flow is out of date, since the netlist depends on the
  views' ports. Without views it still reads the partition's RTL as a black
  box.
- A dry run cannot tell whether a partition pass will change its views, so
  ``make -n`` of a top goal whose partition is out of date lists the
  partition's stages and no top stage.
