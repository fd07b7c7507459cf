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
     - 272.5
     - 308.9
     - 36.4
   * - weight tables
     - 12
     - 303.0
     - 336.5
     - 33.5
   * - sampler macros
     - 3
     - 284.5
     - 303.4
     - 18.9
   * - flip-flops
     - 4807
     - 274.8
     - 345.9
     - 71.1
   * - all sinks
     - 4836
     - 272.5
     - 345.9
     - 73.5

4763 of 4807 flip-flops (99.1%) take their clock through at least one clock gate.
