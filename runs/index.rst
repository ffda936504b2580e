Runs
====

Each row is one flow run that decided something. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps uncertainty, read by the
flow's own timer with the register files' typical view and its 10% derate, so
every figure here is an estimate until a sign-off run gives it. Hold is at the
fast corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - BATCH
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - 01 (trial synthesis)
     - 4, 8, 16
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,578.7 at 4
     - 64,698 at 4
   * - 02 (siblings split)
     - 8
     - placement
     - -133.9
     - -23,108
     - -
     - -
     - -
     - -
     - -
   * - 02 (macros by level)
     - 8
     - placement
     - -71.4
     - -2,297
     - -
     - -
     - -
     - -
     - -
   * - 03 (repair in placement)
     - 8
     - detailed placement
     - -8.6
     - -11.9
     - -
     - -
     - -
     - -
     - 76,168
   * - 04 (BATCH 4)
     - 4
     - detailed placement
     - +1.4
     - 0.0
     - -
     - -
     - -
     - 10,587.1
     - 65,447
   * - 07 (before, growth 1.10)
     - 4
     - global route
     - -47.7
     - -194.3
     - +0.1
     - 0
     - -
     - 11,801.6
     - 80,062
   * - 07 (state read change, growth 1.16)
     - 4
     - global route
     - -13.8
     - -81.9
     - -3.3
     - 0
     - -
     - 11,925.3
     - 81,532
   * - 08 (first routed, sign-off)
     - 4
     - final, whole sign-off run
     - -32.5
     - -111.5
     - -8.0
     - 0
     - 92
     - 11,801.6
     - 80,062
   * - 09 (second routed, sign-off)
     - 4
     - final, whole sign-off run
     - -18.0
     - -158.2
     - -15.1
     - 0
     - 107
     - 12,016.4
     - 82,782
   * - 10 (tree rebuilt, names kept)
     - 4
     - final, sign-off slack, clocks, drc, rtl
     - +1.6
     - 0
     - -3.6
     - 0
     - 23
     - 11,591.4
     - 76,831
   * - 11 (make signoff, clean checkout)
     - 4
     - final, whole sign-off run
     - +7.2
     - 0
     - +8.6
     - 0
     - 0
     - 12,291.1
     - 86,340
   * - 13 (closure, make signoff)
     - 4
     - final, whole sign-off run
     - +0.4
     - 0
     - +7.2
     - 0
     - 0
     - 11,644.6
     - 75,861
   * - 14 (release build, make signoff)
     - 4
     - final, whole sign-off run and release run
     - +0.4
     - 0
     - +7.2
     - 0
     - 0
     - 11,644.6
     - 75,861
   * - 15 (54% outline, heap copies, port buffers)
     - 4
     - final, no sign-off run
     - +6.5
     - 0
     - +7.4
     - 0
     - 0
     - 11,809.9
     - 77,652
   * - 16 (no fanout bound, 20 ps margin)
     - 4
     - global route, stopped
     - -25.7 at the tree
     - -
     - -
     - -
     - -
     - 11,402.1 at the tree
     - 73,811 at the tree
   * - 17 (rebuffer chains removed)
     - 4
     - detailed route, stopped
     - -4.3
     - -
     - -18.3 at SS
     - 0
     - 0
     - 11,438.7 at global route
     - 74,176 at global route
   * - 18 (forwarding match a cycle early)
     - 4
     - detailed route, stopped
     - -38.9 at global route
     - -1,296
     - +4.8 at global route
     - 0
     - -
     - 11,256.7 at global route
     - 72,426 at global route
   * - 20 (register-file clock target)
     - 4
     - global route, stopped
     - -19.5 at the tree
     - -158.5
     - +4.7 at the tree
     - -
     - -
     - 11,171.5 at the tree
     - 71,469 at the tree
   * - 21 (register-file clock from the tap)
     - 4
     - final, no sign-off run
     - +9.5
     - 0
     - +8.1
     - 0
     - 0
     - 11,280.0
     - 72,948
   * - 22 (closure at the 54% outline)
     - 4
     - final, whole sign-off run
     - +8.4
     - 0
     - +6.6
     - 0
     - 0
     - 11,293.0
     - 73,003
   * - 23 (release 1.1 build, make signoff)
     - 4
     - final, whole sign-off run and release run
     - +8.4
     - 0
     - +6.6
     - 0
     - 0
     - 11,293.0
     - 73,003
   * - 24 (spare cells, heap clock branches, whole block routed after the repair; 24a: changed nets routed in one session)
     - 4
     - views, sign-off run (24a: post-route stage stopped with 109 violations)
     - +8.9
     - 0
     - +8.0
     - 0
     - 0
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares
   * - 24b (changed nets routed in fresh sessions)
     - 4
     - views
     - +15.4
     - 0
     - +9.2
     - 0
     - 0
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares
   * - 25 (clean build of the first release 1.2 candidate)
     - 4
     - stopped at placement
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 26 (release 1.2 build, make signoff)
     - 4
     - final, whole sign-off run and release run
     - +15.4
     - 0
     - +8.3
     - 0
     - 0
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares
   * - 27d (metal-only change 1 on release 1.2)
     - 4
     - change routed, whole sign-off run of ``topk_eco1``
     - +15.4
     - 0
     - +9.2
     - 0
     - 0
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares, 5 in use
   * - 28 (release 1.2 rebuilt from an empty build, then the change)
     - 4
     - final of both levels
     - +15.4
     - 0
     - +9.2
     - 0
     - 0
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares, 5 in use
   * - 29 (release 1.3, make signoff and signoff-build, both levels)
     - 4
     - final of both levels, whole sign-off runs and release runs
     - +15.4
     - 0
     - +8.3
     - 0
     - 0
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares, 5 in use
   * - 30 (timing study of release 1.2's layout at 893 ps)
     - 4
     - final, timed at 893 ps
     - -34.6
     - -2,515.2
     - -
     - -
     - -
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares
   * - 31 (releases 1.2 and 1.3 rebuilt from an empty build at ``8b24911``)
     - 4
     - final of both released levels and views, equal to run 29's
     - +15.4
     - 0
     - -
     - 0
     - -
     - 11,278.5 and 222.3 of spares
     - 72,890 and 1,957 spares, 5 in use
   * - 32 (1.12 GHz grade, 36 and 54 ps of capture skew)
     - 4
     - clock tree, stopped in global routing
     - -19.4
     - -283.7
     - +19.8 at SS
     - -
     - -
     - 11,405.3 and 224.4 of spares
     - 74,163 and 1,976 spares
   * - 33 (1.12 GHz grade, first form of the RTL patch)
     - 4
     - floorplan, stopped in global placement
     - -
     - -
     - -
     - -
     - -
     - 10,901.8 with macros (synthesis)
     - -
   * - 34 (1.12 GHz grade, RTL patch, release 1.3's grid)
     - 4
     - clock tree
     - +21.0
     - 0
     - -1.5
     - -
     - -
     - 11,305.0 and 226.6 of spares
     - 72,214 and 1,995 spares
   * - 35 (1.12 GHz grade, RTL patch, M5 pairs across the level 8 channel)
     - 4
     - final, whole sign-off run of ``topk_fast``
     - +14.2
     - 0
     - +7.6
     - 0
     - 0
     - 11,444.3 and 226.6 of spares
     - 74,019 and 1,995 spares
   * - 36 (release 1.4's first release run, ``make signoff`` of ``24e4d86`` from an empty build)
     - 4
     - final of all three levels, equal to runs 29 and 35; sign-off failed on the Liberty models' group order
     - +15.4 and +14.2
     - 0
     - +8.3 and +7.6
     - 0
     - 0
     - 11,278.5 and 11,444.3 (topk, topk_fast), and 222.3 and 226.6 of spares
     - 72,890 and 74,019, and 1,957 and 1,995 spares
   * - 37 (views and ``--release`` sign-off of run 36's layouts at ``1bbfb60``)
     - 4
     - views remade, ``--release`` sign-off PASS on all three levels, every check passed
     - +15.4 and +14.2
     - 0
     - +8.3 and +7.6
     - 0
     - 0
     - 11,278.5 and 11,444.3 (topk, topk_fast), and 222.3 and 226.6 of spares
     - 72,890 and 74,019, and 1,957 and 1,995 spares
   * - 38 (rebuild of the three starting layouts at ``96aca97`` from an empty build, new machine)
     - 4
     - final of all three levels and their views, equal to runs 29 and 35
     - +15.4 and +14.2 (runs 29 and 35)
     - 0
     - +8.3 and +7.6 (runs 29 and 35)
     - 0
     - 0
     - 11,278.5 and 11,444.3 (topk, topk_fast), and 222.3 and 226.6 of spares
     - 72,890 and 74,019, and 1,957 and 1,995 spares
   * - 39 (sign-off power and IR of runs 38's layouts, fed from one bump array)
     - 4
     - no layout; VDD 2.382% (release 1.2) and 2.438% (grade) with VDD at the first pad
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 40 (metal-only change 2 on release 1.3, ``topk_eco2``)
     - 4
     - final, views, sign-off PASS, every check passed
     - +15.4
     - 0
     - +8.3
     - 0
     - 0
     - 11,278.5, and 222.3 of spares
     - 72,890, and 1,957 spares
   * - 41 (metal-only change 2 on the 1.12 GHz grade, ``topk_fast_eco2``)
     - 4
     - final, views, sign-off OPEN on the VDD drop (2.438%), every check passed
     - +14.2
     - 0
     - +7.6
     - 0
     - 0
     - 11,444.3, and 226.6 of spares
     - 74,019, and 1,995 spares

Each run has a record beside this table, named after its number
(``r01_batch.rst`` to ``r27_eco1.rst``); runs 16 and 17 share
``r16_setup_margin.rst``, and runs 18 to 21 share ``r18_stage_paths.rst``.
Runs 05, 06 and 12 made no layout, so they have no row, and run 19 was
stopped after placement (+20.5 ps), where runs 20 and 21 took over its placed
database. The IR record is ``ir.rst``, the hand-off views are recorded in
``views.rst``, and ``signoff.csv`` holds the figures of the last whole
sign-off run (run 26). Runs 24, 24a and 24b share ``r24_spares_tree.rst``,
and run 25 was stopped at placement when run 24b replaced its candidate.
Runs 27a to 27d and 28 share ``r27_eco1.rst``, run 29 is recorded in
``release_1.3.rst``, and the change's IR entries are in ``ir_topk_eco1.rst``.
Run 29's WNS and hold are sign-off's, at SS and FF. Runs 30 to 35 share
``r30_fast_grade.rst``, the 1.12 GHz grade's IR entries are in
``ir_topk_fast.rst``, and run 35's WNS and hold are sign-off's. Runs 36 and
37 are recorded in ``release_1.4.rst``; their WNS and hold are sign-off's, for
``topk`` and ``topk_fast``. Runs 38 to 41 share ``r38_eco2.rst``, the changed
layouts' IR entries are in ``ir_topk_eco2.rst`` and ``ir_topk_fast_eco2.rst``,
and runs 40 and 41's WNS and hold are sign-off's. Release 1.0 is described in ``release_1.0.rst``,
release 1.1 in ``release_1.1.rst``, release 1.2 in ``release_1.2.rst``,
release 1.3 in ``release_1.3.rst``, and the attempts at release 1.4 in
``release_1.4.rst``.

RTL freeze
----------

Release 1.0 froze the RTL at commit ``c5819ee``. Run 14's worst setup path
(+0.4 ps) was the reason for the two RTL changes of release 1.1, commits
``6fe738d`` and ``a972ad3`` (finding T1 of the design review), which change
no port and no cycle behaviour. The testbench was locked for this release and
passes unchanged. An RTL change from here on needs a reason from a report, a
review or a failing test.
