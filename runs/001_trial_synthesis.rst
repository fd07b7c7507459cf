Run 001: trial synthesis and the choice of WAYS
===============================================

The first synthesis of the full RTL was run at ``WAYS`` = 12 with the flow's own
synthesis script (ORFS, slow corner, LVT, RVT and SLVT loaded, ABC mapping with an
empty adder map, clock gating ahead of flop mapping). Its statistics
(``synth_stat.txt``) give:

.. code-block:: text

       23957 4.98E+04 cells
        4531  1321.24   DFFHQNx1_ASAP7_75t_L
          33    8.661   ICGx1_ASAP7_75t_R

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Area (um2)
   * - LVT
     - 4,904
     - 1,354
   * - RVT
     - 15,672
     - 1,632
   * - SLVT
     - 3,360
     - 323
   * - All standard cells
     - 23,936
     - 3,309

The plan expected about 48,000 cells at 12 ways. A mapping of the RTL in Yosys
alone (``synth -flatten``, then ``dfflibmap`` and ``abc`` on RVT at the slow
corner) counted 25,960, 28,170 and 30,089 cells at 10, 12 and 14 ways, so every
way adds about 1,000 cells. The predictor takes about 6,500 of them.

``WAYS`` is set to 14, the value in the allowed range of 10 to 14 that comes
nearest to 48,000 cells. The design holds about half the planned cell count and
half the planned cell area (3,300 against 6,500 um2). Nothing was added to make up
the difference. At 14 ways the block has 23 macros, not 21.
