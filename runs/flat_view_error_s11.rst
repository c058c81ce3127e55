Partition views against flat timing: hold at the grant skid
==============================================================

``make check-flat`` on the clean build of ``runs/signoff_clean_s10.rst``
failed hold at FF in both modes on one path, partition 4's grant data into
the top's skid register::

   FLAT func ff setup WNS 318.9 TNS 0.0 hold WNS -7.2 TNS -37.1 ps
   FLAT scan_shift ff setup WNS 1013.8 TNS 0.0 hold WNS -7.2 TNS -37.1 ps
   u_grant_collect.gen_port[4].u_skid.collect_data[5]$_DFF_P_/D   500.21  493.04   -7.17 (VIOLATED)

The top's own sign-off passed hold at FF (+0.6 ps, on a lane skid counter).
On this path the top alone reads +19.96 ps, so the partition's FF view was
27.1 ps optimistic here, not 8 ps. We timed the same path piece by piece in
three ways, each in a session of its own at one corner with the clean
build's netlists and SPEF: the top alone (``8_final.v``, its SPEF, the
partition's Liberty view, ``flow/sdc/coho_sch.sdc``), flat as
``scripts/checks/flat_timing.tcl`` reads it (both netlists, every copy's
SPEF under its path), and the partition alone as the abstract stage reads it.
The probe scripts ran from a build folder of their own under
``/var/cache`` and are not part of the repository. A flat session took 14
minutes and 12 GB at one thread.

The path, piece by piece
------------------------

Both runs share the top's clock tree up to ``clkbuf_partitions_port4`` and
the whole capture side (clock 485.08 ps, hold 5.13 ps, uncertainty 10 ps).
All figures are derated early arrivals in ps at FF::

   top alone   u_port4/clk 220.43, u_port4/gnt_data[5] 471.36 (view arc 250.93), D 520.17, slack +19.96
   flat        launching flop CLK 357.12, output10054/Y 444.03, D 493.04, slack -7.17

The view's arc is 0.95 times its table at the pin's 1.01 fF (264.15 ps), so
the top applies its own derate once. Inside the partition alone, with the
derates set to 1, the latest arrival at ``gnt_data[5]`` is 260.50 ps as
the SDC leaves the session, 241.09 ps once the output is unloaded and the
SPEF read again, and the earliest is 231.41 ps for the same falling edge.

================================================  ==========  ==========================================
piece                                              view error  cause
================================================  ==========  ==========================================
set_load 5 fF kept in the port net's parasitics     +18.4      0.95 x (260.50 - 241.09)
late partition clock insertion (149.08 vs 143.48)    +5.3      write_timing_model keeps only late arrivals
late clock-to-output, inverter and pin buffer        +3.9      same, 0.95 x (9.68 - 5.60)
view's clk pin capacitance (late value) in the top   +1.7      clkbuf_partitions_port4 17.26 vs 15.58
clock slew at the partition's clk pin                -1.9      22 ps at the first buffer, view sharp
wires and the top's hold buffers                     -0.3
total                                               +27.1      +19.96 against -7.17
================================================  ==========  ==========================================

We checked the other suspects. The views carry no driving cell on
``clk`` (``WRITE_TIMING_VIEW=1``, slew 0 at the port in the writing
session). write_timing_model sets the SDC's derates aside, so the
clock-to-output arcs are nominal and the top's 0.95 applies once, which is
right for them. For the input checks it is not: their setup and hold values
time the partition's own paths at nominal delay, and the top derates no
check.

Cause
-----

Three faults of the view, in the abstract stage:

1. The port SDC's ``set_load 5`` is timed before write_timing_model runs,
   and the reduced parasitics of each port net keep it. The model subtracts
   the driver's delay at the pin's own load only, so every clock-to-output
   arc counted 5 fF on top of the load that the top adds: 19.4 ps at FF and
   43.9 ps at SS on ``gnt_data[5]``, late for hold and early for setup
   checks at the top.
2. write_timing_model writes the late arrival only. The kit's early pin
   capacitances (its capacitance ranges) make the partition's paths 8 to
   15 ps faster at FF and 16 to 29 ps at SS, which the top never sees.
3. Input setup and hold values miss the partition's 5% derates, up to
   12 ps of hold at FF and 23 ps at SS.

Fix
---

``flow/coho_port/abstract.tcl`` now unloads the outputs and reads the SPEF
again before it writes, gives each clock-to-output arc an early twin (a
second timing group with ``sdf_cond : "early"`` and the early arrivals,
measured in the same session, so the timer takes the earlier arc for hold
and the later for setup), derives every input setup and hold value again
from the partition's derated paths, and limits the clk pin's slew to 40 ps.
The late arcs and hold values are taken at that slew, the early arcs and
setup values at a sharp edge. The insertion that the top's tree balances
against (the clock tree path values) is unchanged. The stage's log reads::

   abstract: 132 pins limited to 80 ps (clk 40 ps), tables that follow the slew: ...
   abstract: 464 check values derated, 51 clock-to-output arcs with early twins 12.6 to 19.6 ps earlier   (FF)
   abstract: 464 check values derated, 51 clock-to-output arcs with early twins 24.4 to 36.1 ps earlier   (SS)

The stage takes about 3 minutes a corner at one thread (2 GB). We also ran
it on the global-placement database, as CI's early views do.

View error at every partition pin
---------------------------------

The error is the top alone's slack minus the flat slack at the same top-side
loads (outputs) or the same partition-side loads (inputs), the worst of the
eight copies. A positive error is optimistic. ``scan_in`` and ``scan_out``
connect straight to top ports, whose budgets count from the reference
register that ``at_mean_arrival`` picks. Flat timing picks a register inside
a partition (608.1 ps at SS against 617.7 ps in the top alone), which adds
about 10 ps to their hold error and 7 ps to their setup error at SS.

Build's views (hold error, setup error, worst pin of each class, ps):

==============  =====  ============  ============  ============  ============
pins            count  hold FF       setup FF      hold SS       setup SS
==============  =====  ============  ============  ============  ============
gnt_data        192    +26.1..+28.7  -21.2..-19.0  +49.6..+59.1  -43.1..-34.5
gnt_valid       8      +25.8..+27.1  -19.8..-19.4  +49.4..+55.5  -41.3..-35.7
enq_ready       8      +25.6..+26.7  -39.0..-19.4  +49.4..+49.8  -69.9..-37.7
reg_rsp_data    128    +27.1..+28.6  -20.6..-19.1  +51.0..+59.6  -42.3..-34.9
reg_rsp_valid   8      +27.6..+28.5  -38.8..-19.4  +52.8..+58.4  -41.5..-35.5
scan_out        64     +27.8..+34.0  -23.8..-22.5  +38.9..+57.7  -37.8..-27.9
enq_data        408    +1.5..+11.2   -8.7..+5.1    +5.3..+20.8   -4.0..+15.6
enq_valid       8      +3.9..+9.4    -47.1..+2.2   +6.8..+18.5   -73.5..+0.2
crd_bytes       128    +0.8..+10.2   -9.2..+3.8    +4.3..+20.7   -7.0..+8.0
crd_valid       8      +8.3..+10.5   -50.8..-7.1   +17.3..+21.3  -72.5..-64.7
gnt_ready       8      -39.4..+10.4  -57.7..-8.0   +12.6..+21.2  -86.9..-3.1
vtime           160    +2.4..+11.6   -8.7..+4.6    +6.3..+23.1   -6.6..+12.3
reg_req_data    128    +1.7..+11.5   -7.6..+6.7    +4.2..+21.6   -6.6..+12.7
reg_req_valid   8      +6.5..+10.4   -48.7..-5.3   +12.3..+20.2  -72.9..+6.8
rst_n           8      +4.5..+10.9   -5.9..+0.5    +8.3..+22.0   -4.9..+12.5
scan_in         64     +6.8..+10.0   -6.0..-0.1    +25.0..+30.6  -15.2..-5.8
==============  =====  ============  ============  ============  ============

Views written by the new stage from the same final database:

==============  =====  ============  ============  ============  ============
pins            count  hold FF       setup FF      hold SS       setup SS
==============  =====  ============  ============  ============  ============
gnt_data        192    -0.9..+0.4    -5.0..-3.4    -3.8..-1.0    -7.0..-4.1
gnt_valid       8      -0.9..-0.5    -4.0..-3.5    -3.8..-3.3    -4.8..-4.2
enq_ready       8      -0.8..-0.5    -3.9..-3.5    -3.7..-3.3    -5.0..-4.4
reg_rsp_data    128    -0.9..-0.1    -4.4..-3.5    -3.9..-2.3    -5.7..-4.1
reg_rsp_valid   8      -0.9..-0.6    -3.9..-3.5    -3.9..-3.3    -4.8..-4.1
scan_out        64     +0.3..+1.1    -7.2..-5.8    -13.4..-11.3  +2.5..+3.6
enq_data        408    -15.0..-5.2   -20.2..-7.1   -23.3..-6.8   -24.9..-5.7
enq_valid       8      -11.2..-5.8   -58.1..-8.9   -20.3..-8.6   -92.6..-18.8
crd_bytes       128    -14.6..-5.0   -20.0..-7.6   -22.4..-6.6   -25.3..-10.5
crd_valid       8      -7.6..-5.3    -62.6..-19.0  -11.3..-7.3   -92.3..-84.9
gnt_ready       8      -54.9..-5.3   -69.4..-19.7  -15.8..-7.2   -106.9..-23.1
vtime           160    -13.8..-4.4   -20.7..-8.1   -22.3..-5.2   -26.1..-7.2
reg_req_data    128    -13.4..-5.3   -18.6..-4.8   -22.9..-7.4   -26.2..-8.0
reg_req_valid   8      -9.6..-5.7    -60.8..-17.4  -16.2..-8.3   -93.1..-13.4
rst_n           8      -11.4..-5.0   -17.7..-11.3  -20.5..-6.8   -25.6..-7.1
scan_in         64     -7.6..-5.3    -17.6..-12.9  -0.5..+3.1    -32.5..-27.5
==============  =====  ============  ============  ============  ============

Every data pin is now within +0.4 ps of flat or pessimistic. The scan ports'
residue (+1.1 ps hold at FF, +3.1 ps hold and +3.6 ps setup at SS) is the
reference register above, not the view. On the new FF view the top alone
reads hold -7.68 ps at ``collect_data[5]``, against -7.17 ps flat, and 16
partition pins with negative hold, against 13 flat. The pessimism left at
the inputs (5 to 23 ps of hold) comes from the 40 ps clock slew and from
write_timing_model's worst margin over a pin's endpoints.

If the top is repaired on the build's views
--------------------------------------------

Until the partition's views are written again, the top's flow can hold the
measured error as margin. These lines, after the top's SDC in the flow only,
took every partition pin's hold error below zero at FF and SS in the top
alone against flat (outputs -5.9 ps and inputs -1.4 ps at worst)::

   # Partition view margins
   if {[llength [get_lib_cells -quiet */coho_port]]} {
     set_timing_derate -early 0.80 -cell_delay [get_lib_cells */coho_port]
     set_clock_uncertainty -setup 35 [get_pins u_port*/clk]
     set_clock_uncertainty -hold 42 [get_pins u_port*/clk]
   }

A hold uncertainty on a pin replaces the clock's setup uncertainty there as
well, so the setup line must stay (without it input setup read 35 ps better
than flat). Input setup on the build's views stays up to 15.6 ps optimistic
at SS, which ``-setup 51`` would cover. At FF the top alone then reads hold
-19.7 ps, against -7.2 ps flat.

What was not run
----------------

The top was not rebuilt on the new views, so no top hold repair, flat run
or ``signoff`` has judged them. Flat timing reads no view, so its figures
stand until the top changes. The TT view was written but not compared, and
scan_shift was not timed apart (its failing path is the same D pin). The
top's global-route views come from ``flow/coho_sch/partition_views.tcl``,
which this change does not touch and which keeps the first two faults.
