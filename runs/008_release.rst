Run 008: release run and a second build from an empty folder
============================================================

Release 1.0 is commit 8cbaddb, whose README names it. Two runs were made for it.

Release run
-----------

``signoff run signoff/llc_tag.toml -j 10 --release`` on commit 8cbaddb, in the
clone that built the layout of run 007, with the views of ``make views`` in
build/views:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        36 of 36 items passed, 3375 s
   PASS  electrical   13 of 13 items passed, 3374 s
   PASS  clocks       10 of 10 items passed, 3946 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS llc_tag: 30 passed; not applicable: frozen, antenna, levels, faults

The run took 66 minutes at ``-j 10``. ``rebuilt`` compared the committed LEF and
the SS, TT and FF Liberty views in views/ with those that ``make views`` wrote, and
``record`` compared the run's figures with runs/signoff.csv of run 007. Of the 101
figures in the two runs' reports only the RTL simulation time differs, so every
figure in the README holds for the release run. Nothing was open.

Second build
------------

A second clone of 7065e00, with build/ a new, empty link, ran ``make final`` at the
pinned 8 threads while the release run went on. The stage scripts are those of
449111b, and the GDS rule is that of 294a1cb. Its databases were compared with
those of run 007:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, both builds
   * - 5_groute.odb
     - 4f621d40d393a5631cfd30c67dfc341822323d26c5ca9431819893f3ee706126
   * - 5_route.odb
     - 74068a48e37dda27e07ec5ec260445635374b78c46211cfd21e9e7003f61f022
   * - 6_fill.odb
     - efa84e5762e70c5edf1e072ffdedb374d96926ac7ba02ea18319e77da2c3a88a
   * - final.odb
     - 76f820e3544fe4d9f366e0f31be41916ffeef689a7cc71336517e8445b8c626b
   * - final.gds (164,429,910 bytes)
     - e9711241e78b52f361b41e2ded00797a011008389dca10784a0b7edcc2ea1b53

Every database and the GDS are equal byte for byte, and so is final.def. The SPEF
files differ only in their ``*DATE`` line. The second build took 91 minutes, with
the release run on the same machine. The clean rebuild at the pinned thread count
therefore reproduced the released GDS.
