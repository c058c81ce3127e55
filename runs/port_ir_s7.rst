Partition IR drop, macro-grid trials
=====================================

The sign-off run ``port_s6_record`` left the partition's static IR drop at
0.804% on VDD against the 0.8% limit, at the supply point of flow bank 0's
register file. Before a new route, the macro grid was drawn again in several
forms on a copy of that run's routed database (the same cells, power and feed
points), and each copy was solved with OpenROAD's ``analyze_power_grid`` as
the ir check sets it up: the instance powers of that run, and the 345 feed
points on M6 under the top's M7 straps. Every other part of the grid stayed
as it was.

.. list-table::
   :header-rows: 1

   * - trial
     - macro grid M5 straps (width, pitch, offset, um)
     - macro grid M6 straps
     - worst drop VDD
     - worst drop VSS
   * - a
     - 0.12, 2.7, 1.0 (as routed)
     - none
     - 0.80% (5.63 mV, flow bank 0)
     - 0.76% (5.34 mV)
   * - b
     - 0.12, 1.35, 1.0
     - none
     - 0.56% (3.91 mV)
     - 1.63% (11.40 mV, flow bank 1)
   * - e
     - 0.12, 2.7, 1.0
     - 0.288, pitch 2.7
     - 0.79% (5.54 mV)
     - 0.76% (5.29 mV)
   * - f
     - 0.12, 1.35, 0.5
     - none
     - 2.73% (19.10 mV, backlog macro 0)
     - 0.58%
   * - g
     - 0.12, 1.62, 1.0
     - none
     - 1.75%
     - 0.59%
   * - k
     - 0.12, 2.7, 1.0
     - 0.288, pitch 1.35
     - 0.78% (5.43 mV)
     - 0.75% (5.26 mV)
   * - n
     - 0.12, 1.35, 0.325
     - none
     - 1.78% (flow bank 1)
     - 0.56%
   * - q
     - 0.12, 1.35, 1.192
     - none
     - 1.71% (flow bank 1)
     - 0.59%

Straps of 0.216 um at 2.7 and 1.62 um (trials c and d) read 1.78% and
1.58% on VDD; pitches of 1.8 and 2.16 um read 3.39% and 2.81%. Eighteen trials
were run; the table keeps the ones that decided.

Closer M5 straps lower the drop of most register files from about 5 mV to
about 3 mV, but in every trial at 1.35 um one macro, mostly flow bank 1,
read 11 to 19 mV on one net. Trial b holds every shape of trial a and more
(checked by counting the shapes and vias of both nets over bank 1 and its
neighbours), yet bank 1 read 11.40 mV on VSS against 5.2 mV in trial a. A
grid that only gains metal cannot drop more, so the solver's reading of a
register file depends on where the straps fall over it, not only on how many
there are. We did not find out how it attaches the macro's current.

The flow therefore keeps the routed M5 straps and adds M6 straps 1.35 um
apart over the macros (trial k), which gains metal without moving any strap.
It leaves 0.02% of margin on the trial database; the new route decides.
