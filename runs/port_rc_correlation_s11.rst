Partition global-route parasitics against extraction
=====================================================

The clean build of ``runs/signoff_clean_s9.rst`` read setup +6.6 ps at SS
after global route, and -7.5 ps on its first final database once extracted.
Its ECO rounds then ended at -8.5 ps. We measured how well the estimate that
global route repairs on (``estimate_parasitics -global_routing`` with the
kit's ``setRC.tcl``) predicts the flow's extraction of the same routes, net by
net and endpoint by endpoint, to choose the settings of the next build.

What was run
------------

All on that build's databases, in a folder of our own under ``/var/cache``,
at nice 5 and 2 to 4 threads. ``7_2_route.odb`` was extracted with
``flow/common/extract.tcl`` (47 s, 0.45 GB), which gives the same
extraction as the first final database because fill adds no signal wire.
Then ``flow/coho_port/rc_correlation.tcl`` ran its three steps with the
flow's own set-up (``setup.tcl``, the functional SDC, SS loaded):

::

   CORRELATION_STEP=grt     openroad -threads 2 -exit flow/coho_port/rc_correlation.tcl   # 1:37, 1.6 GB
   CORRELATION_STEP=route   openroad -threads 2 -exit flow/coho_port/rc_correlation.tcl   # 2:00
   CORRELATION_STEP=compare tclsh flow/coho_port/rc_correlation.tcl                       # 16 s

with ``PORT_BUILD``, ``SPEF_DIR`` and ``CORRELATION_DIR`` set, and
``COHO_ROOT``, ``PLATFORM_DIR``, ``FLOW_SDC``, ``FLOW_CORNERS=ss`` and
``NUM_CORES`` as the flow sets them. The two timing steps reproduce the
build's own figures::

   grt: WNS 6.6 ps
   route: WNS -7.5 ps

Both databases hold the same 77,757 cells, so every endpoint and net has
the same name in both.

Nets
----

For each net, C is the total that the timer reads (to ground and coupled)
and R the sum of its resistors, from the estimate's SPEF and from the
extracted one. A ratio is extracted over estimated. A net goes under the
layer that holds most of its routed length (under "mostly" when that is 70%
or more of it). Nets under 2 um of wire are left out. "sum" is the ratio of
the group's totals.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - C ratio, median (p10 to p90)
     - R ratio, median (p10 to p90)
     - sum C
     - sum R
   * - all signal
     - 27,958
     - 0.91 (0.65 to 1.10)
     - 0.87 (0.67 to 1.01)
     - 0.97
     - 0.90
   * - clock
     - 906
     - 0.89 (0.73 to 1.04)
     - 0.82 (0.75 to 0.91)
     - 0.91
     - 0.83
   * - M2
     - 7,052
     - 0.85 (0.62 to 1.05)
     - 0.85 (0.67 to 1.02)
     - 0.88
     - 0.87
   * - M3
     - 12,406
     - 0.87 (0.62 to 1.06)
     - 0.84 (0.64 to 1.00)
     - 0.91
     - 0.88
   * - M4
     - 5,731
     - 1.00 (0.78 to 1.14)
     - 0.90 (0.74 to 1.04)
     - 1.02
     - 0.94
   * - M5
     - 1,683
     - 0.97 (0.74 to 1.16)
     - 0.91 (0.84 to 0.99)
     - 0.98
     - 0.93
   * - M6
     - 1,086
     - 1.10 (0.89 to 1.32)
     - 0.94 (0.86 to 1.01)
     - 1.10
     - 0.95
   * - mostly M2
     - 2,627
     - 0.86 (0.64 to 1.06)
     - 0.82 (0.64 to 1.04)
     - 0.86
     - 0.84
   * - mostly M3
     - 4,381
     - 0.88 (0.64 to 1.07)
     - 0.79 (0.62 to 0.96)
     - 0.88
     - 0.82
   * - mostly M6
     - 615
     - 1.09 (0.85 to 1.34)
     - 0.93 (0.85 to 0.98)
     - 1.11
     - 0.94
   * - fanout 1
     - 7,941
     - 0.92 (0.66 to 1.13)
     - 0.83 (0.65 to 1.00)
     - 0.99
     - 0.86
   * - fanout 2 to 4
     - 10,763
     - 0.86 (0.63 to 1.09)
     - 0.84 (0.68 to 1.00)
     - 0.96
     - 0.87
   * - fanout 5 to 16
     - 7,581
     - 0.93 (0.65 to 1.10)
     - 0.91 (0.72 to 1.02)
     - 0.96
     - 0.90
   * - fanout over 16
     - 1,673
     - 0.98 (0.84 to 1.10)
     - 0.96 (0.88 to 1.03)
     - 0.99
     - 0.96
   * - 2 to 10 um
     - 15,578
     - 0.83 (0.61 to 1.05)
     - 0.80 (0.65 to 0.98)
     - 0.84
     - 0.81
   * - 30 to 100 um
     - 4,867
     - 1.01 (0.85 to 1.15)
     - 0.95 (0.87 to 1.03)
     - 1.01
     - 0.95
   * - over 100 um
     - 530
     - 1.06 (0.94 to 1.20)
     - 0.98 (0.93 to 1.04)
     - 1.06
     - 0.98

The estimate is pessimistic on almost every group. It puts 3% more
capacitance and 11% more resistance on the signal nets than extraction
finds, and most on the short M2 and M3 nets. Only M6 and the nets over
100 um carry more capacitance once routed (6 to 10%). Each net's ratio
scatters widely, by about ±20% between the 10th and 90th percentiles.

Clock arrival at the 7,713 register and macro clock pins moves early by the
same amount almost everywhere, because the estimate overstates the tree's
wires (R 0.83, C 0.91)::

   clock pins 7713, arrival at the extracted route less global route: p50 -24.4 ps, p10 -30.6 ps, p90 -20.4 ps, range -35.2 to -15.1 ps

Endpoints
---------

The 200 worst setup endpoints of the extracted route (slack -7.5 to
+21.7 ps) were compared with the same endpoints at global route. Delta is
the change of slack, data the change of the path's delay from its launch
clock pin, and skew the change of capture less launch arrival. A path is
"high fanout" when a net on it drives 32 loads or more, "in unit" or "cross
unit" by the RTL units of its two registers, and "macro read" when it starts
at a register file's ``rdata_out``. No port path and no path into a register
file is among the worst 1,000 (slack up to +52.0 ps).

.. list-table::
   :header-rows: 1

   * - class
     - paths
     - delta, median
     - delta, p10
     - delta, worst
     - data, median
     - skew, median
   * - in unit
     - 141
     - -16.0
     - -19.2
     - -33.0
     - +15.2
     - -3.7
   * - cross unit
     - 30
     - +3.0
     - -8.7
     - -9.4
     - +7.3
     - +9.8
   * - high fanout
     - 12
     - -6.6
     - -16.8
     - -34.1
     - +38.7
     - +6.5
   * - macro read
     - 17
     - -1.8
     - -4.4
     - -6.3
     - +5.8
     - +1.7
   * - all
     - 200
     - -14.0
     - -18.3
     - -34.1
     - +12.0
     - -3.3

All figures are in ps. One endpoint of the 200 was not among the 1,000 worst
at global route. The worst of them, endpoint by endpoint:

::

   class             grt    route    delta     data     skew  endpoint
   in_unit          12.3     -7.5    -19.9     18.5     -1.9  u_cache.entry[1978]$_SDFF_PN0_/D
   high_fanout       6.6     -7.0    -13.6     12.9     -1.7  u_prefetch.e2_owned$_DFFE_PP_/D
   in_unit          12.5     -3.8    -16.3      8.9     -2.7  u_cache.entry[130]$_SDFF_PN0_/D
   in_unit          13.9     -1.1    -15.1     14.6     -1.1  u_cache.entry[658]$_SDFF_PN0_/D
   high_fanout      15.8     -1.0    -16.8     14.7     -2.6  u_prefetch.e2_age[1]$_SDFFCE_PP0P_/D
   in_unit          10.6     -0.1    -10.6     40.9     13.2  u_cache.g_entry[2].u_gate.u_icg/ENA
   in_unit          20.3      2.1    -18.2     16.6     -2.2  u_cache.entry[1625]$_DFFE_PP_/D

So the loss sits in the cache's insert paths (long chains of small gates
inside ``u_cache``), where the data path grows by 12 to 18 ps while the
clock moves early at both ends. Paths between units gain a little from the
earlier capture clock, and the register-file reads barely move. We also
compared, outside the script, the 26 endpoints whose worst path keeps the
same pins in both views: the wire delays along a path grow by 9.8 ps at the
median and the cell delays by 1.3 ps. The routed nets hold less R and C in
all, but more of it lies between the driver and each sink (pin access, via
stacks), and that is what a sink's delay sees.

Layer RC scaled to the nets
---------------------------

Scaling each layer's RC by its "sum" ratio above gives these lines, which
the compare step writes:

::

   set_layer_rc -layer M2 -resistance 4.0308e-02 -capacitance 1.6209e-01
   set_layer_rc -layer M3 -resistance 3.2088e-02 -capacitance 1.4056e-01
   set_layer_rc -layer M4 -resistance 1.9110e-02 -capacitance 1.9236e-01
   set_layer_rc -layer M5 -resistance 1.7932e-02 -capacitance 1.6854e-01
   set_layer_rc -layer M6 -resistance 1.1249e-02 -capacitance 1.9452e-01

We timed the same global routes with them (``LAYER_RC_FILE``). The estimate
then reads +20.6 ps, and the loss to extraction grows:

.. list-table::
   :header-rows: 1

   * - estimate
     - global route WNS
     - loss, median
     - loss, p95
     - loss, worst
   * - kit ``setRC.tcl``
     - +6.6 ps
     - 14.0 ps
     - 21.0 ps
     - 34.1 ps
   * - layers scaled to the nets
     - +20.6 ps
     - 25.9 ps
     - 36.3 ps
     - 44.4 ps

Matching the nets' totals takes the estimate further from the paths, so
per-layer scale factors are the wrong correction here. The kit's values
stay.

Setup margin
------------

Repair at global route lifts an endpoint to its margin, and routing then
takes that endpoint's loss. Applied to the 200 endpoints above::

   setup loss over the 199 worst endpoints: p50 14.0 ps, p95 21.0 ps, worst 34.1 ps
   margin 10 ps: worst routed slack  -7.5 ps, 6 endpoints below zero
   margin 15 ps: worst routed slack  -4.9 ps, 4 endpoints below zero
   margin 20 ps: worst routed slack   0.1 ps, 0 endpoints below zero
   margin 25 ps: worst routed slack   5.1 ps, 0 endpoints below zero
   margin 30 ps: worst routed slack  10.1 ps, 0 endpoints below zero
   least margin with 5 ps left at every one of them: 25 ps
   repair_timing -setup -setup_margin 25

The 5 ps of headroom is for the ECO reroutes, which moved setup on this
build from -7.5 ps through -1.3 and -2.2 to -8.5 ps, by up to 6.3 ps a
round. The 34.1 ps loss
(``u_tag.b2_next_size[0]``) had 50.2 ps at global route and keeps 16.1 ps.

Both ``repair_timing -setup -setup_margin 10`` lines of
``flow/coho_port/global_route.tcl`` (after the electrical repair, and under
"Setup again on the new routes") take 25 instead, with the kit's layer RC
unchanged. With margin 10 the build's repair stopped at +6.6 ps, 3.4 ps
short, so the next build's global route should read about +20 ps or more.
Below that the model above predicts a miss once routed.

Not checked
-----------

The margin rests on one build's losses and on the assumption that repair
moves an endpoint's slack without changing its loss. A build with margin 25
has not been run, so its area, SLVT share and repair time are unknown. Only
SS was compared. Hold at FF, which the clock's earlier arrival also moves,
was not.
