Run 011: ECO 2, routing in checked rounds, and 1.0 to 1.2 from an empty folder
===============================================================================

Two things were run for release 1.2. A clone of commit a906831 built 1.0, 1.1
and 1.2 from an empty build folder with ``make eco2``, which shows the mended
make rules on the real flow. The stage's routing was then rebuilt to clear the
corner spacing misses of run 010, in nine trial layouts, each made with
``eco/eco2/eco2.tcl`` at 8 threads on the released 1.1 database (SHA-256
9489d668…). No whole sign-off was run on a new layout, so release 1.2 is still
not signed off.

1.0, 1.1 and 1.2 from an empty folder
-------------------------------------

``git clone`` of a906831, ``build`` linked to an empty folder, then ``make eco2``
(which builds 1.0 up to its final database, the 1.1 ECO on it, the 1.2 ECO on
that, the 1.1 GDS and the 1.2 netlist), at the default 8 threads, from 23:07 to
01:18, 2 hours and 11 minutes, with another stage trial beside it for most of
that time:

.. list-table::
   :header-rows: 1

   * - Result
     - SHA-256
     - Equal to
   * - 1.0 ``build/flow/final.odb``
     - 76f820e3…
     - the 1.0 database of the clean build of run 009
   * - 1.1 ``build/eco1/final.odb``
     - 9489d668…
     - release 1.1
   * - 1.1 ``build/eco1/final.gds``
     - e240ae69…
     - release 1.1
   * - 1.2 ``build/eco2/final.gds`` and ``final.def``
     - 887ccd68… and b771689b…
     - the layout of run 010, from the stage script of a906831

Each synthesis ran once: 1.0 (``base``), 1.1 and 1.2, three ``1_synth`` lines in
the log and no ``Must remake``. So the fault of run 009, a second synthesis of
1.0 reached through the ECO's rules, did not come back. ``make signoff`` from an
empty folder, which adds the three sign-offs and the own checks, was not run.

Routing in rounds
-----------------

Run 010 left 20 corner-to-corner spacing misses (M2 and M3, 20 nm) between new
wires and held ones, because the router checks no corner spacing against the
held special wiring. The stage now routes in rounds. Each round is an OpenROAD
session of its own (``eco/eco2/route_round.tcl``) on the same patched database
with the changed nets unrouted. After each round the router's own checker
(``check_drc``) runs over the routing region in another session, every net
regular again (``eco/eco2/check_route.tcl``), and each marker that names a
changed net gives the held net a keep-out at its corner for the next round.
Where the router cannot finish, the held nets that it names and that may move
(signal nets with every pin and wire inside the region on M4 and below) are
routed with the changed nets from the next round on. A last session writes
the database, DEF and SPEF (``eco/eco2/finish.tcl``). The trials, in order:

1. Both routes in one session. The second route gave the same 19 markers at
   the same places, and a check in the routing session found none at all (0 of
   63). Both read the router's copy of the design from the first route, in
   which the held nets were special: the log shows no ``Reading design`` before
   the second route. Each round and each check now has a session of its own.
2. Keep-out: the marker's box grown by 5 nm. Round 1 found 19 markers, round 2
   found 2, and in round 3 the router left a short against ``_08158_`` beside
   the output pin of ``spare_34_nand2_1``.
3. Keep-out: a square of 3 nm just outside the held corner. Round 2 gave the
   same 19 markers as round 1: the router checks neither corner spacing nor
   diagonal distance against special wiring.
4. Keep-out: a strip 2 nm thick on the held corner's edge that faces the new
   shape, 10 nm long along the stagger, so that a new corner nearer than 20 nm
   runs beside it closer than the 18 nm parallel spacing, which the router
   checks. Round 2 found 2 markers, both at a corner already kept out, and round
   3 stood at 3 violations after 53 passes.
5. Held nets within 0.3 um of a repeated marker, when movable, routed with the
   changed nets. Round 2 freed 22 nets, one a clock leaf that global routing
   guided on M5 (DRT-0155); with clock nets left held, round 3 found 20
   markers, 15 of them on freed nets, and freed 18 more. This did not converge
   and was stopped.
6. ``spare_34_nand2_1`` left out of the free spares (trial 7 shows why). The
   ways served nearest first then took other spares for ways 8, 10 and 11 and
   another buffer, and the router left 4 violations against ``net5561`` at the
   output of ``spare_49_nand2_2``.
7. Strips as in trial 4, and only the held nets that the router names in its
   last violations freed. Round 1 found 19 markers, round 2 found 2, and in
   round 3 the router left metal spacing against the strip of ``_08436_``,
   which has wire on M5 and M6 and so may not move; the stage stopped there.

The output Y of ``spare_34_nand2_1`` is an M1 bar at x 225.252 to 225.270 um.
Every M2 track over it is taken by held wires: ``_08158_`` runs through the
lowest; the M2 end of a VIA23 of ``_08436_`` stands 3 nm from the pin's via on
the middle one, so the tracks above and below it break corner spacing (the
markers of rounds 1 and 2 at (225.280, 74.376) and (225.280, 74.340)); and
``_08046_`` starts 8 nm from it on the highest.

8. Trial 7 with ``spare_34_nand2_1`` left out. As in trial 6, way 11 took
   ``spare_49_nand2_2``, and in round 1 the router left metal spacing and
   end-of-line keep-out against ``net5561`` at its output (M2, at (255.551,
   91.332)). The stage may not move ``net5561``, so it stopped there.
9. Trial 8 with ``spare_49_nand2_2`` left out too: the stage script of commit
   987a89e. Way 11 takes ``spare_56_nand2_1``, and the enable register's two
   buffers are ``spare_48_buf_1`` and ``spare_34_buf_1``. The route is clean in
   the third round. The stage took 24 minutes, from 02:58 to 03:22.

The stage of trial 9:

.. code-block:: text

   eco2: 21 spares used, 21 new nets, 50 nets to route
   eco2: routing region (168.8 12.1) to (276.0 124.5) um
   eco2: check found 0 markers, 0 on changed nets (.../reports/eco2_drc_1.rpt)
   eco2: check found 56 markers, 12 on changed nets (.../reports/eco2_check_1.rpt)
   eco2: check found 0 markers, 0 on changed nets (.../reports/eco2_drc_2.rpt)
   eco2: check found 46 markers, 2 on changed nets (.../reports/eco2_check_2.rpt)
   eco2: round 2: Corner Spacing on M2 at (197.704 74.610): _02084_ _19553_
   eco2: round 2: Corner Spacing on M3 at (246.474 78.701): net5250 eco2_dead_write_12
   eco2: check found 0 markers, 0 on changed nets (.../reports/eco2_drc_3.rpt)
   eco2: check found 44 markers, 0 on changed nets (.../reports/eco2_check_3.rpt)
   eco2: routing clean in round 3, 13 held nets with keep-outs, 0 held nets routed with the changed nets
   final: slow setup wns 40.7 ps tns 0.0 ps, hold wns 21.6 ps tns 0.0 ps
   final: fast setup wns 226.3 ps tns 0.0 ps, hold wns 8.1 ps tns 0.0 ps

The ``eco2_drc`` reports are the router's own, read for violations that it left;
the ``eco2_check`` reports are the router's checker run on the routed database
in a session of its own. The 44 markers left in the region name no changed net:
they lie between held wires, which the stage does not change. 51 nets are
rerouted: the 50 routed and ``net4737``, removed as in run 010.

Checks on trial 9
-----------------

``make eco2-own-checks`` on trial 9 passed every check but the idle power, which
could not run because the trial's folder had no ``design.json`` (``make eco2``
writes one there); with the patched ``design.json`` copied in, it passed. The
figures: utilization 53.03%, SLVT share 12.06%, hold buffers 5.44%, clock
insertion 337.6 ps and skew 64.1 ps, spare distance 19.98 um with 21 of 570
spares used (BUF 2, INV 1, NAND2 15, NOR2 3) and 57 islands holding a free spare,
masks M1, V1, M2, V2, M3, V3 and M4 changed, and 141 register changes.

A probe outside the project's checks, a KLayout deck of the M2 and M3 spacing
and corner rules (M2.S.1, M2.S.6, M3.S.1, M3.S.6) written for it and run on a
clip of the patch region (168 to 276 by 12 to 124 um), found the 19 corner misses
in the layout of run 010 and none in trial 9's.

``signoff run signoff/llc_tag_eco2.toml -D eco=build/eco2_dev -D
start=build/eco1_dev2 -j 11 --record`` on trial 9, with views/eco2 written from
it, started at 03:33. When this record was written, 26 checks had passed (lock,
rebuilt, size, structure, design, bench, coverage, equiv, crossings, rtl,
gatesim, frozen, mutants, placement, grid, electrical, parasitics, corners,
slack, exceptions, clocks, constrained, sdc, power, lvs and macros) and none had
failed; ``routing``, ``drc``, ``ir`` and ``goals`` were still running.

Not run
-------

- No finished whole sign-off of a layout from the new stage, no release run, and
  no ``make signoff`` from an empty folder.
- The routing check inside the stage is the router's own ``check_drc`` over the
  routing region; the kit's deck was not run on any trial.
