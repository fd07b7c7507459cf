Spare islands
=============

The spare islands of release 1.1, as ``make eco1-own-checks`` lists them from the
ECO layout (runs/009). Each holds the cells that doc/eco1.rst gives, and a
position is the centre of its cells. The table below is copied from
``build/eco1/checks/spare_islands.rst``, which scripts/check_spare_distance.tcl
writes.

.. Written by scripts/check_spare_distance.tcl from final.odb.

.. list-table:: Spare islands
   :header-rows: 1

   * - Island
     - X (um)
     - Y (um)
     - Cells
     - Area (um2)
   * - 01
     - 27.62
     - 6.74
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 02
     - 40.24
     - 5.46
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 03
     - 78.04
     - 14.91
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 04
     - 108.24
     - 16.68
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 05
     - 137.09
     - 16.31
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 06
     - 165.83
     - 16.60
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 07
     - 196.02
     - 16.61
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 08
     - 225.41
     - 16.63
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 09
     - 255.31
     - 16.53
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 10
     - 279.99
     - 16.70
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 11
     - 327.98
     - 13.81
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 12
     - 333.44
     - 16.63
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 13
     - 378.67
     - 17.00
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 14
     - 2.81
     - 54.85
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 15
     - 56.84
     - 43.09
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 16
     - 78.32
     - 49.81
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 17
     - 106.27
     - 45.50
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 18
     - 135.99
     - 45.15
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 19
     - 163.61
     - 44.42
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 20
     - 197.15
     - 45.50
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 21
     - 224.10
     - 45.81
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 22
     - 255.13
     - 42.18
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 23
     - 281.56
     - 42.70
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 24
     - 315.94
     - 50.36
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 25
     - 334.38
     - 43.53
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 26
     - 379.58
     - 40.88
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 27
     - 17.08
     - 74.58
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 28
     - 46.63
     - 80.33
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 29
     - 76.85
     - 77.94
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 30
     - 106.43
     - 74.65
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 31
     - 136.21
     - 75.02
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 32
     - 166.13
     - 74.80
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 33
     - 195.70
     - 74.46
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 34
     - 225.43
     - 74.48
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 35
     - 255.12
     - 77.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 36
     - 285.03
     - 78.04
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 37
     - 314.85
     - 76.23
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 38
     - 344.55
     - 78.63
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 39
     - 374.47
     - 75.66
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 40
     - 404.14
     - 78.43
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 41
     - 26.55
     - 90.61
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 42
     - 46.78
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 43
     - 76.37
     - 91.93
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 44
     - 99.50
     - 102.86
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 45
     - 133.60
     - 92.03
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 46
     - 163.09
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 47
     - 202.45
     - 103.00
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 48
     - 218.53
     - 103.00
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 49
     - 255.16
     - 91.20
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 50
     - 284.56
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 51
     - 314.59
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 52
     - 344.53
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 53
     - 373.97
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 54
     - 394.18
     - 93.75
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 55
     - 202.95
     - 120.46
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 56
     - 217.99
     - 120.60
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
   * - 57
     - 277.56
     - 120.60
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1, tielo 1
     - 0.991
