.. Written by scripts/check_clock_tree.tcl from final.odb and final.spef
.. (func mode, slow corner, late arrivals with OCV derate).

.. list-table:: Clock tree
   :header-rows: 1

   * - Sinks
     - Count
     - Insertion min (ps)
     - Insertion max (ps)
     - Skew (ps)
   * - tag macros
     - 14
     - 275.1
     - 314.6
     - 39.5
   * - weight tables
     - 12
     - 297.5
     - 330.6
     - 33.1
   * - sampler macros
     - 3
     - 282.7
     - 293.1
     - 10.4
   * - flip-flops
     - 4807
     - 273.7
     - 336.8
     - 63.1
   * - all sinks
     - 4836
     - 273.7
     - 336.8
     - 63.1

4763 of 4807 flip-flops (99.1%) take their clock through at least one clock gate.
