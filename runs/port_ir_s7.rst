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
   * - u
     - two sets at 2.7, offsets 1.0 and 1.9
     - none
     - 1.68% (flow bank 3)
     - 0.59%
   * - v
     - two sets at 2.7, offsets 1.0 and 1.6
     - none
     - 0.53%
     - 0.59%
   * - w
     - two sets at 2.7, offsets 1.0 and 2.05
     - none
     - 0.51%
     - 0.59%

Straps of 0.216 um at 2.7 and 1.62 um (trials c and d) read 1.78% and
1.58% on VDD; pitches of 1.8 and 2.16 um read 3.39% and 2.81%. Twenty-one
trials were run; the table keeps the ones that decided. Trials with M6
straps over the macros are left out: their copies kept the old grid's M6
supply pins, which joined the macro grid to the core grid, and in a real
build pdngen cut the core's M6 straps at the macros and left the register
files unconnected on VDD (PSM-0039).

Closer M5 straps lower the drop of most register files from about 5 mV to
about 3 mV, but at an even 1.35 um one macro, mostly flow bank 1, read 11
to 19 mV on one net in every trial. Trial b holds every shape of trial a and
more (checked by counting the shapes and vias of both nets over bank 1 and
its neighbours), yet bank 1 read 11.40 mV on VSS against 5.2 mV in trial a.
A grid that only gains metal cannot drop more, so the solver's reading of a
register file depends on where the straps fall over it, not only on how many
there are. We did not find out how it attaches the macro's current.

The flow keeps the routed M5 straps and adds a second set 1.05 um to their
right (trial w). Every register file then reads 2.6 to 3.6 mV on both nets,
and the worst point 0.59% on VSS. The macros stand where they stood in the
trials, since the floorplan fixes them, but trial u shows how sharply the
reading depends on the strap positions, so the new route's sign-off run
decides.
