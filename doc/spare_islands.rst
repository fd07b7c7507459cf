Spare islands
=============

The spare islands of release 1.1, with the spares that the metal-only ECO of
release 1.2 uses, as ``make eco2-own-checks`` lists them from the 1.2 layout of
runs/011 (trial 9). Each island was placed with the cells that doc/eco1.rst
gives, and a position is the centre of its cells. "Used" counts the spares that 1.2 connects,
and "Left" those still free, whose inputs are on the island's tie net. The table
below is copied from ``build/eco2/checks/spare_islands.rst``, which
scripts/check_spare_distance.tcl writes.
.. Written by scripts/check_spare_distance.tcl from final.odb.

.. list-table:: Spare islands
   :header-rows: 1

   * - Island
     - X (um)
     - Y (um)
     - Used
     - Left
     - Area (um2)
   * - 01
     - 27.62
     - 6.74
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 02
     - 40.24
     - 5.46
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 03
     - 78.04
     - 14.91
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 04
     - 108.24
     - 16.68
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 05
     - 137.09
     - 16.31
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 06
     - 165.83
     - 16.60
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 07
     - 196.02
     - 16.61
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 08
     - 225.41
     - 16.63
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 09
     - 255.31
     - 16.53
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 10
     - 279.99
     - 16.70
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 11
     - 327.98
     - 13.81
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 12
     - 333.44
     - 16.63
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 13
     - 378.67
     - 17.00
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 14
     - 2.81
     - 54.85
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 15
     - 56.84
     - 43.09
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 16
     - 78.32
     - 49.81
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 17
     - 106.27
     - 45.50
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 18
     - 135.99
     - 45.15
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 19
     - 163.61
     - 44.42
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 20
     - 197.15
     - 45.50
     - inv 1, nand2 2, nor2 1
     - ao22 1, aoi22 1, buf 1, inv 1, nor2 1, oai22 1
     - 0.991
   * - 21
     - 224.10
     - 45.81
     - nand2 2, nor2 2
     - ao22 1, aoi22 1, buf 1, inv 2, oai22 1
     - 0.991
   * - 22
     - 255.13
     - 42.18
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 23
     - 281.56
     - 42.70
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 24
     - 315.94
     - 50.36
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 25
     - 334.38
     - 43.53
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 26
     - 379.58
     - 40.88
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 27
     - 17.08
     - 74.58
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 28
     - 46.63
     - 80.33
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 29
     - 76.85
     - 77.94
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 30
     - 106.43
     - 74.65
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 31
     - 136.21
     - 75.02
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 32
     - 166.13
     - 74.80
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 33
     - 195.70
     - 74.46
     - nand2 2
     - ao22 1, aoi22 1, buf 1, inv 2, nor2 2, oai22 1
     - 0.991
   * - 34
     - 225.43
     - 74.48
     - buf 1, nand2 1
     - ao22 1, aoi22 1, inv 2, nand2 1, nor2 2, oai22 1
     - 0.991
   * - 35
     - 255.12
     - 77.75
     - nand2 2
     - ao22 1, aoi22 1, buf 1, inv 2, nor2 2, oai22 1
     - 0.991
   * - 36
     - 285.03
     - 78.04
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 37
     - 314.85
     - 76.23
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 38
     - 344.55
     - 78.63
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 39
     - 374.47
     - 75.66
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 40
     - 404.14
     - 78.43
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 41
     - 26.55
     - 90.61
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 42
     - 46.78
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 43
     - 76.37
     - 91.93
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 44
     - 99.50
     - 102.86
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 45
     - 133.60
     - 92.03
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 46
     - 163.09
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 47
     - 202.45
     - 103.00
     - nand2 2
     - ao22 1, aoi22 1, buf 1, inv 2, nor2 2, oai22 1
     - 0.991
   * - 48
     - 218.53
     - 103.00
     - buf 1, nand2 2
     - ao22 1, aoi22 1, inv 2, nor2 2, oai22 1
     - 0.991
   * - 49
     - 255.16
     - 91.20
     - nand2 1
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 1, nor2 2, oai22 1
     - 0.991
   * - 50
     - 284.56
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 51
     - 314.59
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 52
     - 344.53
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 53
     - 373.97
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 54
     - 394.18
     - 93.75
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 55
     - 202.95
     - 120.46
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 56
     - 217.99
     - 120.60
     - nand2 1
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 1, nor2 2, oai22 1
     - 0.991
   * - 57
     - 277.56
     - 120.60
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - Total
     -
     -
     - buf 2, inv 1, nand2 15, nor2 3
     - ao22 57, aoi22 57, buf 55, inv 113, nand2 99, nor2 111, oai22 57
     - 56.512
