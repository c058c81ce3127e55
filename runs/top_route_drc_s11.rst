Top routing, port buffer and slew trials on the clean build
============================================================

The top's sign-off of ``runs/signoff_clean_s10.rst`` left three misses that
belong to routing and the ECO: one M3 corner spacing that the flow's router had
not reported, the port ``crd_valid[7]`` without an input buffer, and
``place12185/A`` at 359 ps against the 320 ps slew limit at SS. We looked for
the cause of each on copies of that build's databases (flow of 09e1d10), with
4 threads at nice 5 in a folder of our own under ``/var/cache``. No full-die
detailed route was run; routing was proven on a window cut out of the last ECO
round's database. The fixes are in the flow of the commit of this record.

M3 corner spacing
-----------------

Sign-off's marker lies between two route vias over the third cell row, far
from any port: a VIA23 of ``clknet_leaf_211_clk_regs`` at (311.445, 1.665) um
and one of ``net15360`` (a scan-enable buffer's net) at (311.481, 1.701) um,
on neighbouring M2 and M3 tracks. Their M3 enclosures are 18 nm apart in x and
8 nm in y, 19.7 nm corner to corner against the 20 nm of M3.S.6. The port pins
sit on M5 within 0.288 um of the edge, so pin access plays no part.

The router's technology LEF holds the rule: M3 has ``LEF58_CORNERSPACING
CONVEXCORNER ... SPACING 0.02``, which the router measures as the larger of
the two offsets (18 nm here), so it is stricter than the deck. The router's
own checker, ``drt::check_drc`` over a box around the point, finds the marker
on the last ECO round's database (``7_3_eco.odb``), on the fill and on the
final database, and not on round 2's. Round 3 had routed every net from its
guides and ended with::

   [INFO DRT-0199]   Number of violations = 0.

``drt::check_drc`` over the whole die of ``7_3_eco.odb`` (3 min 7 s, 6.7 GB)
found 373 markers: 327 within one net and 46 between two nets (41 corner
spacing, 18 on M3, 13 on M4, 10 on M2, and 5 end-of-line keep-outs), on 90
nets. The router's count covers only the tiles of its last passes. In a window
routed again over kept wires, it also left a corner spacing between two kept
nets (``_17276_`` and ``net11962`` at 309.22, 10.59 um) and reported 0,
since both nets are fixed to it then. The kit deck's M3.S.6 does not flag
that one, so the router's markers are the wider set.

So there is no pin spacing or rule to change. The fill stage now checks the
last route over the die with ``drt::check_drc``, takes the wires off the nets
of every marker between two nets, and routes them again over the other wires
with their neighbours fixed, up to three times, and fails if any such marker is
left. Markers within one net are counted in the log.

Proof on a window of 36 by 20 um around the marker, cut from ``7_3_eco.odb``
(instances, ports and supply shapes outside removed, nets that left the window
routed again in it, guides from a fresh global route of the window):

.. list-table::
   :header-rows: 1

   * - window
     - ``drt::check_drc``, two nets
     - kit deck M2.S.6 / M3.S.6 (298 to 326 by 1 to 16 um)
   * - wires of ``7_3_eco.odb``
     - 2 corner spacings (311.45, 1.68 and 309.22, 10.59)
     - 0 / 1, at (311.454, 1.678)
   * - the four nets of those markers routed again
     - 0 inside, 1 at the window's cut edge (327.5, 17.9)
     - 0 / 0

The fill stage's procedure itself ran on the window (3 min 22 s, 1.8 GB)::

   drc: 2 markers over the die, 0 within one net, 4 nets in markers between two
   drc: _17276_ clknet_leaf_211_clk_regs net11962 net15360 routed again over the other wires
   drc: 5 markers over the die, 4 within one net, 2 nets in markers between two
   drc: _03839_ _19508_ routed again over the other wires
   drc: 4 markers over the die, 4 within one net, 0 nets in markers between two

On the clean build it would route 90 nets again; that full-die run was not
made. It needs ``drt::check_drc`` (about 7 GB at 4 threads) and the router's
incremental run in the fill stage's session.

Input port buffers
------------------

Nothing in the flow buffered every input. The ECO's ``buffer_bare_ports``
took only inputs that reach a partition or several loads. Of the 681 inputs
other than the clocks with a load in the final database, 567 had a hold buffer
as their only load, 109 a long-wire buffer, 2 an ECO port buffer, and
``scan_en`` and ``test_mode`` several buffers. ``crd_valid[7]`` met hold and
kept an AND2 (``_68132_``) as its load.

The placement stage now takes the inputs from the constraints
(``all_inputs -no_clocks``), and every one with a load gets a BUFx4 at its
pin, unless its only load is already a buffer within 20 um. Setup repair runs
with the port buffers held (``set_dont_touch``), at placement and at global
route, where it had once removed two. The ECO buffers inputs by the same
query, and placement, global route, each ECO round and the final stage fail on
an input whose only load is not a buffer within 20 um of its pin.

.. list-table::
   :header-rows: 1

   * - database
     - inputs with a load
     - without a buffer within 20 um
   * - clean build, final
     - 681
     - 33 (the check fails): ``crd_valid[7]`` has none, ``scan_en`` and
       ``test_mode`` several, 30 a hold or wire buffer further away
   * - placement again from the clean build's ``4_scan.odb``
     - 681
     - 0; 525 buffered by the stage, the rest by global placement's wire
       buffers; furthest 8.7 um, mean 1.6 um
   * - clock tree on that placement
     - 681
     - 12 (``scan_in[0]`` to ``scan_in[11]``, see below)
   * - global route on that tree
     - 681
     - 0; 551 with a hold buffer between pin and port buffer, furthest
       9.6 um, mean 2.5 um

The placement trial took 7 min 44 s at 2.2 GB and ended at WNS +19.5 ps with
175,270 um2 (the clean build: +19.5 ps, 175,383 um2). The clock-tree stage
then took the buffers of ``scan_in[0]`` to ``scan_in[11]``
away: it stitches the top's chains again by clock leaf straight from the
``scan_in`` pins and removes the buffers left without a load. So the global
route stage buffers the inputs again by the same query before it starts; on
the trial's tree it buffered those 12. The clock tree and global route ran
with the committed flow of this record (their own files as at 119816e), 5 min
37 s and 57 min 37 s at 4 threads, 4.3 GB at most. Global route ended at
setup +0.1 ps at SS and hold -34.4 / -53.0 ps at SS / FF, with 59,481 cells
(the clean build, from another tree: -155.0 ps, -56.6 / -100.3 ps, 58,579).

The bad case ``tests/cases/bare_input_port.tcl`` fails the check on an input
into an AND2 and on one whose buffer is 28 um away, and passes with both
buffered at their pins. The reach is 20 um because hold repair puts its
buffers between the pin and the port buffer, up to 9.6 um from the pin in the
trial.

Slew at place12185/A
--------------------

``place12185/A`` is the load of ``net12186``: a BUFx2 (``place12186``) at
(519.0, 43.7) um that drives 130.4 um of M3 up the channel between the third
and fourth columns, on the way to ``u_port7/crd_bytes[10]``. Round 3 judged it
on round 2's wires (SPEF of ``7_3_2_eco.odb``) at 210.6 ps, under the repair's
90%, and then routed every net again. The wire stayed where it was, but its
neighbour tracks filled:

.. list-table::
   :header-rows: 1

   * - wires
     - R
     - C
     - slew at place12185/A (SS)
   * - round 2
     - 4,170 ohm
     - 17.0 fF
     - 210.6 ps
   * - round 3, final
     - 4,175 ohm
     - 26.8 fF
     - 359.4 ps

Of the 4,114 nets of 40 um or more, 99% changed capacitance by less than 9%
between the two routes, and ``net12186`` by 57%, the third most.

The ECO's slew repair now also judges each pin of a net with 50 um of wire or
more at full coupling: its slew times the net's capacitance with every wire at
the highest capacitance per um seen on long nets of the final extraction
(0.21 fF/um on M3), over the extracted capacitance. That must stay within the
limit. An INV or BUF driver is sized up for its far loads too (for 60% of the
limit there, since the wire's own share does not shrink), where a buffer half
way was inserted before. On round 2's database and wires, round 3's repair
then took 58 nets (44 drivers resized, 17 buffers) where it took 2, and sized
``place12186`` to BUFx4. Timed on the final extraction, the pin then reads:

.. list-table::
   :header-rows: 1

   * - ``place12186``
     - slew at place12185/A (SS, final wires)
   * - BUFx2 (clean build)
     - 359.4 ps
   * - BUFx3
     - 314.4 ps
   * - BUFx4 (the repair's choice)
     - 293.7 ps

Not run
-------

No ECO round, fill or final stage ran with these changes, so the port
buffers' timing after the ECO, the 58 nets' route and timing after repair and
the fill stage's reroute on the full die are unproven, and no ``signoff`` run
judged them. The trial's placement, tree and global route stop at global
route. The partition's ECO shares
the slew repair: full coupling stays off there, but its INV and BUF drivers of
far loads are now sized up instead of buffered.
