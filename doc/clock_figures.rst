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
     - 278.4
     - 310.2
     - 31.8
   * - weight tables
     - 12
     - 295.1
     - 310.0
     - 15.0
   * - sampler macros
     - 3
     - 295.3
     - 356.8
     - 61.5
   * - flip-flops
     - 4807
     - 316.0
     - 414.5
     - 98.5
   * - all sinks
     - 4836
     - 278.4
     - 414.5
     - 136.2

4763 of 4807 flip-flops (99.1%) take their clock through at least one clock gate.
