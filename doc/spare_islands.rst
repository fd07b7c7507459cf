Spare islands
=============

The spare islands of release 1.3, as ``make own-checks`` lists them from the
layout of run 014. Detailed placement adds them in the free sites of each 30 um
tile of the core (``flow/spares.tcl``): per island one TIELO, two INVs (x1 and
x2), two NAND2, two NOR2, one AOI22, one OAI22, one AO22 and one BUF, all RVT. A
position is the centre of an island's cells. "Used" counts the spares that an ECO
connects, and "Left" those still free, whose inputs are on the island's tie net.
No spare is used in 1.3. The table below is copied from
``build/checks/spare_islands.rst``, which scripts/check_spare_distance.tcl writes.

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
     - 27.08
     - 4.26
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 02
     - 39.47
     - 5.53
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 03
     - 77.03
     - 15.92
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 04
     - 108.33
     - 16.61
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 05
     - 137.07
     - 16.63
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 06
     - 165.85
     - 16.43
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 07
     - 196.08
     - 16.61
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 08
     - 225.47
     - 16.61
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 09
     - 255.39
     - 16.60
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 10
     - 280.17
     - 16.53
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 11
     - 327.70
     - 12.33
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 12
     - 333.68
     - 16.65
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 13
     - 378.64
     - 16.56
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 14
     - 3.01
     - 54.99
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 15
     - 83.39
     - 45.42
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 16
     - 105.92
     - 45.49
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 17
     - 137.41
     - 46.77
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 18
     - 163.24
     - 46.03
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 19
     - 196.71
     - 45.50
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 20
     - 225.34
     - 45.45
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 21
     - 255.05
     - 43.88
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 22
     - 281.16
     - 41.10
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 23
     - 319.36
     - 50.40
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 24
     - 337.12
     - 40.83
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 25
     - 378.73
     - 38.16
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 26
     - 391.72
     - 58.21
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 27
     - 16.97
     - 74.58
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 28
     - 46.51
     - 83.49
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 29
     - 76.76
     - 75.59
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 30
     - 106.31
     - 74.85
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 31
     - 136.15
     - 74.85
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 32
     - 165.93
     - 74.46
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 33
     - 195.82
     - 74.56
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 34
     - 225.54
     - 74.61
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 35
     - 255.39
     - 74.97
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 36
     - 284.99
     - 75.39
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 37
     - 314.77
     - 78.85
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 38
     - 344.48
     - 77.55
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 39
     - 374.39
     - 75.19
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 40
     - 404.08
     - 78.44
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 41
     - 26.75
     - 90.59
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 42
     - 47.07
     - 94.64
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 43
     - 83.38
     - 102.73
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 44
     - 106.55
     - 91.69
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 45
     - 135.96
     - 91.08
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 46
     - 164.97
     - 91.79
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 47
     - 196.53
     - 91.47
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 48
     - 218.53
     - 102.19
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 49
     - 254.52
     - 91.44
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 50
     - 285.76
     - 91.96
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 51
     - 313.39
     - 91.17
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 52
     - 344.42
     - 92.11
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 53
     - 374.21
     - 91.94
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 54
     - 394.57
     - 90.59
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 55
     - 83.90
     - 120.58
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 56
     - 202.97
     - 120.58
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 57
     - 217.99
     - 120.60
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 58
     - 337.06
     - 118.44
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - 59
     - 381.55
     - 119.23
     - none
     - ao22 1, aoi22 1, buf 1, inv 2, nand2 2, nor2 2, oai22 1
     - 0.991
   * - Total
     -
     -
     - none
     - ao22 59, aoi22 59, buf 59, inv 118, nand2 118, nor2 118, oai22 59
     - 58.495
