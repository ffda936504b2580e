Run 27: metal-only change 1
===========================

Run 27 built metal-only change 1 ("Sawfly-TOPK plan", Metal-only change 1)
on release 1.2's final database, in a build folder that held a copy of run
26's base stages. ``make eco1-base`` found the base's final database, DEF and
netlist equal to ``runs/release_1.2.md5``. The flow ran at six threads, eight
for routing. Runs 27a to 27d are the mapping and routing tries below, each on
the same base.

Cone comparison
---------------

``make eco1-diff`` synthesized the patched RTL with the base's script (93 s)
and compared the two synthesized netlists by 4,096 random values of every
register output and input port:

.. code-block:: text

   cone diff: 16322 endpoints in build/topk/1_synth.v
   cone diff: 16322 endpoints in build/topk_eco1/1_synth.v
   cone diff: register ring_station.err_addr$_SDFF_PP0_ differs (pins D[0])
   cone diff: register ring_station.ring_o_data[8]$_DFF_P_ differs (pins D[0])
   cone diff: register ring_station.ring_o_data[9]$_DFF_P_ differs (pins D[0])
   cone diff: 3 endpoints differ, wrote build/topk_eco1/reports/cone_diff.rpt

The same script on the base's netlist against itself found 0 endpoints, and
``map.tcl`` stops on any list but these three.

Mapping and routing tries
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Routing
     - Result
   * - 27a
     - The spare OR2 for bit 8, the freed AND2 of bit 8's count term moved to bit 9, bit 9's OAI22 rewired, and ``bad_addr``'s OA211 moved from the frame select to the write select. 8 pins, 1 spare cell, 10 nets
     - Release 1.2's post-route stage, guides on M1 to M3 (11 min, 13 shorts after the first pass, 0 after the second)
     - 10 nets rerouted, 0 neighbours, every other net's wires kept. Four of the ten nets (both COUNT outputs, the frame select and the address term) had M4 wires in the base, which rerouting removes, so M4 and V3 changed
   * - 27b
     - As 27c
     - ``ROUTING_LAYERS = M2-M3`` for the same stage
     - Stopped at once: ``[ERROR DRT-0415] Net core_clk already has routes.`` The clock trunk lies on M6 and M7, above the top layer so given
   * - 27c
     - Changed nets chosen among those that the base routes on M2 and M3 alone: spare AND2 after ``bad_addr``, spare OR2 for bit 8, spare AOI22 and inverter for bit 9, the AOI22's unused input tied to the cluster's TIEHI. 16 pins, 5 spare cells, 13 nets
     - As 27a (22 violations after the first pass, 0 after the second)
     - 13 nets rerouted, 0 neighbours. The router still took M4 for 11 short segments and 22 V3 cuts. ``signoff --only frozen`` on this layout counted the TIEHI as an added cell (``cells_added=1``), and layer M1 changed by the lower enclosures of the new V1 cuts
   * - 27d
     - As 27c, with the AOI22's unused input tied high by the cluster's second spare inverter, whose input is on the TIELO net
     - As 27a (35 violations after the first pass, 0 after the second, 12.5 min)
     - 13 nets rerouted, 0 neighbours, 74,170 of 74,183 nets kept their wires. Nine M4 segments and 18 V3 cuts, no base shape on M4 or above removed. The release candidate

Run 27b's error shows that the post-route stage's router reads its top layer
from ``ROUTING_LAYERS``, and it can't then take a clock trunk routed above
it. The stage is release 1.2's and stays as it is, so the change keeps the
guides on M1 to M3 and accepts the jogs on M4 ("Sawfly-TOPK plan",
Masks). Run 27a had rewired four nets with M4 wires in the base; run 27c
chose among the nets that the base routes on M2 and M3 alone, which keeps
every base wire on M4 and above.

Run 27d
-------

Timing on the post-route stage's own extraction, before and after:

.. code-block:: text

   eco: after, slow corner, setup 15.4 ps, hold 24.3 ps
   eco: after, fast corner, setup 248.5 ps, hold 9.2 ps
   wire diff: 74183 signal nets, 5 new, 13 routed again by the stage
   wire diff: wire length 532157.5 um before, 532199.6 um after
   wire diff: 13 nets with changed wires, 0 of them neighbours that the router also took up

Every path through a moved input pin has over 2.1 ns of setup slack at SS
and 52 ps or more of hold slack at FF (``reports/changed_paths.rpt``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Spare OR2 A, B
     - 2,197.4, 2,167.3
     - 77.2, 86.7
   * - Bit 8 OA222 B1
     - 2,167.3
     - 77.2
   * - Spare AOI22 A1, B1, B2
     - 2,101.8, 2,237.0, 2,172.9
     - 52.0, 61.9, 57.9
   * - Spare inverter A, bit 9 AO22 B2
     - 2,101.8
     - 52.0
   * - Spare AND2 A, B, ERR_ADDR OA21 A2
     - 2,102.3, 2,121.5, 2,102.3
     - 70.9, 62.0, 62.0

``make eco1-cones`` then compared the changed layout's netlist with the
patched RTL's synthesized netlist and with release 1.2's final netlist:

.. code-block:: text

   eco1: the changed layout differs from the base at the patched registers alone, and agrees with the patched RTL

Sign-off of ``topk_eco1`` on run 27d (``signoff run signoff/topk_eco1.toml
-j 8 --record``, 1,221 s) passed 28 items and failed drc and lvs:

.. code-block:: text

   FAIL  lvs          4 of 7 items passed, 525 s
           fail shorts: 1 shorts: spare_ring_0_high to spare_ring_0_tiehi_0/H (the database has no metal on M1 at 79.677 4.401 um)

The GDS was run 27c's. The views were made by a second make in the change's
folder, to which the final database, DEF and netlist were given with ``-o``,
and make then does not remake the GDS, whose rule goes by date, on account
of them. The change's rules now stream the GDS and copy the netlist view
themselves. On the GDS streamed again, ``--only drc,lvs`` passed both (lvs 7
of 7, 122 s; drc 3 of 3, 478 s). The other items of the whole run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 137 s
   PASS  frozen       18 of 18 items passed, 249 s
   PASS  slack        63 of 63 items passed, 408 s
   PASS  gatesim      24 of 24 items passed, 1049 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... setup_slack_ns=0.015357 hold_slack_ns=0.008264 ... power_mw=101.28

With ``--record`` the run wrote the ``topk_eco1`` rows of
``runs/signoff.csv`` and left the ``topk`` rows as they were.

Before and after
----------------

Sign-off figures of release 1.2 (run 26) and of the change (run 27d):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Change
   * - Setup at SS, TT, FF, each mode (ps)
     - +15.4, +188.3, +244.5 (func, mbist); +4,783.7, +4,838.7, +4,870.0 (shift)
     - the same
   * - Hold at SS, TT, FF, each mode (ps)
     - +22.5, +15.6, +8.3
     - +22.5, +15.6, +8.3
   * - Worst hold path
     - ``ring_i_node[1]`` to ``ring_o_node[1]``
     - the same
   * - Static IR drop, VDD and VSS
     - 1.82%, 2.21% (``clock_htree_se_heap_2``)
     - 1.82%, 2.21%, the same place
   * - Virus power
     - 101.28 mW
     - 101.28 mW
   * - Wire length (sign-off)
     - 532,320 um
     - 532,364 um
   * - Spare cells used
     - none
     - 5: AND2x2, OR2x2, AOI22x1, 2 x INVx1, all of ``spare_ring_0``
   * - Nets rerouted (frozen)
     - none
     - 13, no neighbour
   * - Cells added, removed, resized, moved (frozen)
     - none
     - 0, 0, 0, 0
   * - Masks changed
     - none
     - M1 (V1 enclosures), V1, M2, V2, M3, V3, M4
   * - LEF abstract
     - ``views/topk.lef``
     - byte for byte the same

The IR drop did not move, so ``runs/ir.rst`` has no entry for the change;
the change's own IR record goes to ``runs/ir_topk_eco1.rst``.

Run 28: both levels from an empty build folder
-----------------------------------------------

Run 28 built release 1.2 in a fresh clone of commit ``b9b3079`` with an empty
build folder (``make gds views``, 4,702 s of stages). Its final database, DEF
and netlist equal ``runs/release_1.2.md5``. The clone then took commit
``f563b5e`` and ran ``make eco1-views`` on that base (``3_route`` 752 s). Its
changed layout equals run 27d's bit for bit, and ``runs/release_1.3.md5``
holds the sums:

.. code-block:: text

   09d7c5e23e1a159bc18dd86352c48a06  6_final.odb
   05f0bc745300db99d8763701e0ce6d8a  6_final.def
   89f99d39db425a18eb442d4755fd4fb7  6_final.v

Testbench and model
-------------------

The testbench patch moves the expectations that the change moves. ID must
read version 8'h02. In ``+test=ring_registers`` a read of each unused
address must leave STATUS clean, and the step that checks that write-1-to-
clear clears only the flags written sets ERR_ADDR with a write to address 9.
``+test=ring_reset`` set ERR_ADDR with a read of address 7 before checking
that a ring reset clears the flags, and that is a write now too.

``+test=unused_addresses`` is new. While a query takes a beat in every core
cycle (1,167 beats in 1,166 core cycles), it reads each address from 5 to 15
amid back-to-back ring frames (another node, writes of the same address to
another node and in an invalid frame, the read, STATUS in the next frame, a
read for another node, CONFIG, STATUS five frames later). ERR_K and
ERR_START are set before the sweep, so every STATUS read must show exactly
those two flags and STATE BUSY. It then writes each address and checks that
ERR_ADDR is set in the next frame, stays through a read and a write-1-to-
clear sent to another node, and is cleared alone by a write-1-to-clear of
ERR_ADDR. The query's result and COUNT are checked, the eleven addresses are
read back to back in DONE, and ID is checked field by field.

The reference model had no register map, so a model of release 1.2's map
(``RingStation``) was added with ten tests, and the model patch makes the
RTL patch's change. ``python3 -m pytest model`` passes its 22 tests on the
base model and on a copy of the patched model beside the repository's
``tests/``. In ``build/topk_eco1/src/model`` alone two tests fail
(``test_committed_cases_are_current``, ``test_case_words_decode``), because
the copy has no ``tests/cases``. No make target runs the model tests.

.. list-table::
   :header-rows: 1

   * - Check
     - ``topk`` (run 26)
     - ``topk_eco1`` (run 27d)
   * - Testbench runs
     - 11 of 11 pass
     - 12 of 12 pass
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20 (1 other proved equivalent)
   * - Lines, branches
     - 99.7%, 99.8%
     - 99.74%, 99.77%

The four survivors are the base's ("Run 12: testbench gaps, mutants and
coverage"). No mutant of the draw falls on the two changed lines, so three
mutants of the ERR_ADDR line were made by hand in a scratch copy and run
through the whole testbench. Each failed ``+test=unused_addresses``: other
nodes' writes counted (``STATUS 00000b03 before the sweep``), addresses 5 to
7 left out (``write of address 5 in mid-traffic, next frame: STATUS
00000303``), and a read of 15 flagged (``read of address 15 in mid-traffic,
next frame: STATUS 00000b03``).

Each testbench was also run on the other RTL, and each failed only at a
changed check (a run stops at its first failure):

.. code-block:: text

   base testbench, patched RTL
   run.test=ring_registers: BENCH FAIL ID reads 544b020a (96.300 ns)
   run.test=ring_reset: BENCH FAIL first ID reads after a ring reset return 544b020a (173.800 ns)

   base testbench with ID_VERSION 8'h02, patched RTL
   run.test=ring_registers: BENCH FAIL read of address 5: STATUS 00000001, error flags 00000800 expected (583.800 ns)

   patched testbench, base RTL
   run.test=ring_registers: BENCH FAIL ID reads 544b010a (96.300 ns)
   run.test=ring_reset: BENCH FAIL first ID reads after a ring reset return 544b010a (173.800 ns)
   run.test=unused_addresses: BENCH FAIL read of address 5 in mid-traffic, next frame: STATUS 00000b03, error flags 00000300 expected (343.800 ns)

Every other run passed in each case. The base model tests on the patched
model, and the patched tests on the base model, each fail exactly the ID,
the ID and COUNT write and the unused-address tests, and pass the other 19.

Own checks seen failing
-----------------------

- ``map.tcl`` stops unless the cone comparison lists exactly the three
  patched registers. The comparison of the base's synthesized netlist with
  itself lists none (run 27).
- ``make eco1-sums`` failed on a copy of ``runs/release_1.3.md5`` with one
  digit changed (``the changed layout differs from runs/release_1.3.md5``).
- ``signoff --only frozen`` failed on run 27c's layout at ``layer/M1``, which
  led to the frozen layers of the configuration.

Not run
-------

- The model tests of the patched copy are not run by make, as above.
- ``cone_diff.py`` is a random simulation of 4,096 values per free variable,
  not a proof. Sign-off's ``equiv`` is the proof of the changed netlist.
- The cluster's TIEHI cell is still unused, and any later change that uses a
  TIEHI or TIELO spare, which have no connection in the base, will meet the
  same count of an added cell in the frozen netlist comparison.
