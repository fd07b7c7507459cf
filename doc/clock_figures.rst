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
     - 271.7
     - 317.7
     - 46.0
   * - weight tables
     - 12
     - 294.6
     - 313.5
     - 18.8
   * - sampler macros
     - 3
     - 274.0
     - 300.0
     - 26.0
   * - flip-flops
     - 5308
     - 292.6
     - 346.6
     - 53.9
   * - all sinks
     - 5337
     - 271.7
     - 346.6
     - 74.9

5259 of 5308 flip-flops (99.1%) take their clock through at least one clock gate.
