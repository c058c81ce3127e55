Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - ``port_place_v1``
     - partition
     - global placement
     - -707.7
     - -4,073
     - not timed
     - routability target missed (1.166)
     - not run
     - 11,656 cells, 1,685 macros
   * - ``port_place_v4``
     - partition
     - detailed placement
     - +0.7
     - 0
     - not timed
     - not measured
     - not run
     - 9,247 cells and taps, 1,685 macros, 19,407 core
   * - ``port_place_62e2938``
     - partition
     - detailed placement
     - +1.2
     - 0
     - not timed
     - not measured
     - not run
     - 9,352 cells and taps, 1,685 macros, 19,586 core
   * - ``top_place_standin``
     - top (stand-in partition)
     - detailed placement
     - +3.9
     - 0
     - not timed
     - not measured
     - not run
     - 6,400 cells
   * - ``top_place_abstract``
     - top (partition abstract)
     - detailed placement
     - -0.9
     - -0.0009
     - not timed
     - none at global route (probe)
     - not run
     - 45,057 cells, die 209,760
   * - ``bench_f159cc0``
     - both
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
