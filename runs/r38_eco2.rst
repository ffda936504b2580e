Runs 38 to 41: metal-only change 2
==================================

Metal-only change 2 mends two faults that both grades share: the TAP's
``tap_trst_n`` cleared the held INJECT and MACRO of an MBIST request that the
core could still accept, and the signed-off IR drop rested on bumps denser
than a 50 um pitch allows. Run 38 rebuilt the three layouts that the change
starts from, run 39 measured the drop on one bump array of both rails, and
runs 40 and 41 made and signed off the change on release 1.3 and on the
1.12 GHz grade.

Run 38: rebuild of the starting layouts
---------------------------------------

The machine was new, with no build folder. A checkout of commit ``96aca97``,
with ``build`` a link to an empty folder under ``/var/cache``, ran ``make -j2
--output-sync=target released-views fast-views`` under ``/usr/bin/time -v``
(the flow phase of ``make signoff``). Other work ran beside it from 16:40 on:
the IR runs of run 39 and the first trials of the change's stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
   * - Wall time
     - 1 h 48 min 35 s, exit 0
   * - Largest process
     - 14.3 GB
   * - Release 1.2, ``6_final.odb``, DEF and netlist
     - equal to ``runs/release_1.2.md5``
   * - Release 1.3, the same three files
     - equal to ``runs/release_1.3.md5``
   * - 1.12 GHz grade, ``6_final.odb``
     - ``371484e6bbc316268746e72690b729ef``, run 35's

Run 39: the drop on one bump array
----------------------------------

An array of 50 um pitch holds twelve whole 16 um pads on the 197.64 x 131.76
um die, at (25 + 50i, 23.5 + 50j) um, for both rails together. Sign-off's
``power`` and ``ir`` checks (``--only power,ir``) ran on release 1.2's final
layout and on the grade's with feed points written by
``eco/eco2/power_sources.py`` for two ways of sharing the pads, the rails
alternating in x and y with VDD or VSS at the first pad. Release 1.3's layout
differs from release 1.2's only in the ring station's cluster.

.. list-table:: Sign-off drop at the virus power, fed from the array
   :header-rows: 1

   * - Layout, first pad
     - Power
     - VDD
     - VSS
   * - Release 1.2, VDD
     - 101.3 mW
     - 2.382% (16.7 mV) at ``clock_sram_1`` (155.574, 33.75)
     - 2.276% (15.9 mV) at ``heap.narrow[6].macro[1]`` (148.786, 103.776)
   * - Release 1.2, VSS
     - 101.3 mW
     - **2.432%** (17.0 mV) at ``heap.narrow[5].macro[1]`` (98.026, 104.544)
     - 2.325% (16.3 mV) at ``clock_sram_1`` (155.574, 34.02)
   * - 1.12 GHz grade, VDD
     - 106.2 mW
     - **2.438%** (17.1 mV) at ``heap.narrow[5].macro[1]`` (98.026, 104.544)
     - 2.363% (16.5 mV) at ``heap.narrow[6].macro[1]`` (148.786, 103.776)

With the denser map (twelve VDD bumps and six VSS bumps on a second grid)
the same layouts read 1.82% and 2.21% (release 1.2, run 26) and 1.90% and
2.11% (grade, run 35), so the array adds about 0.55 points on VDD and 0.07
to 0.25 points on VSS. VDD takes the first pad. The worst VDD point of the grade
is the middle register file of level 5, between the VDD bumps at (75, 73.5)
and (125, 123.5) um, 33 um from the nearer.

Three other ways of sharing the pads were estimated on the grade's layout
with ``scripts/ir_estimate.py``, each instance's power taken from the grade's
sign-off run above. The estimate of the alternating map reads 0.25 to 0.27
points below sign-off.

.. list-table:: Estimates on the grade's layout (not sign-off figures)
   :header-rows: 1

   * - Map
     - VDD
     - VSS
   * - Alternating, VDD first
     - 2.183%
     - 2.095%
   * - North row swapped, VDD at (25, 123.5) and (75, 123.5)
     - 3.341%
     - 1.945%
   * - Middle row swapped, VDD at (125, 73.5) and (175, 73.5)
     - 2.281%
     - 2.607%
   * - Seven VDD pads, (75, 123.5) moved to VDD
     - 2.148%
     - 2.853%

Each lowers one rail only by raising the other past the limit, so the grade
stays at 2.44% on VDD with this grid. Run 41's voltage file shows where the
17.1 mV lie: the cells beside the register file read 8.4 to 9.8 mV of drop,
and its own supply pins 8.8 to 17.1 mV, so about half of the worst drop is
in the register file's own M5 to M7 grid and pins, and the rest in the mesh
and the spread from the bumps. The M8 and M9 straps are already 2.0 um
wide at 1.0 um spacing, the deck's widest and closest, so the mesh can't
carry more in metal alone. Moving the level 5 register files toward a VDD
bump or adding grid below M8 means a new run of the grade, which was not made.
The row stands in ``signoff/pending``.

Run 40: change 2 on release 1.3 (``topk_eco2``)
-----------------------------------------------

``make topk_eco2-views`` ran the change's stages on release 1.3's final
database (run 38's) at commit ``f9668c8`` and later:

.. code-block:: text

   reset: tap.mbist_inject$_DFFE_PN0P_/RESETN moved from net7191 to net5863
   reset: 464366 cells, none added, removed, resized or moved
   reset: 6 nets changed
   reset: net7191 path 152 shortened to (89037, 116487) to (89181, 116487)
   reset: net7191 keeps 330 of 349 paths, 19 led only to the freed pins
   eco route: 5 nets to route, every other wire kept
   eco: after, slow corner, setup 15.4 ps, hold 24.3 ps
   eco: after, fast corner, setup 248.5 ps, hold 9.2 ps
   wire diff: 6 nets with changed wires, 1 of them neighbours that the router also took up

The neighbour is the reset net itself, whose wires the reset stage cut.
``runs/eco2_change.png`` (and ``runs/fast_eco2_change.png`` for run 41) shows
the five flip-flops in red and the wires of the six changed nets near them in
yellow, drawn by ``eco/eco2/change_shapes.py`` and ``eco/eco1/change_image.py``
from the final GDS. The
routing took 456 s on 7 threads with no fault. Against release 1.3 the
reset net lost 9 V2 cuts, 6 M2 and 5 M3 shapes and gained one M2 shape, and
the tie nets gained M3, V2 and, on one net, an M4 segment with two V3 cuts.
So the change touches V2, M2, M3, V3 and M4 and keeps M1, V1 and every layer
from V4 up. The LEF abstract differs from release 1.3's in the ``VDD`` and
``VSS`` pins alone (``scripts/lef_compare.py``: 32 differences, pins 2 of
1,295). In the Liberty models only the arcs of ``tap_trst_n`` against
``tap_tck`` move by more than 0.04 ps, by up to 3.4 ps at SS, since the reset
net has five loads fewer (4.9 ps on the grade, run 41).

``signoff run signoff/topk_eco2.toml -j 7 --record`` at commit ``cf6143f``
ended with **SIGNOFF PASS** after 1,609 s: 30 passed; antenna, levels, faults
and record N/A (record wrote the level's first figures to
``runs/signoff.csv``).

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS topk_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 29)
     - ``topk_eco2`` (run 40)
   * - Setup at SS, hold at FF
     - +15.4 ps, +8.3 ps
     - +15.4 ps, +8.3 ps
   * - Virus power
     - 101.3 mW
     - 101.3 mW
   * - Drop, VDD
     - 1.82%, on the two-grid map
     - 2.382% (16.7 mV) at ``clock_sram_1``, on the array
   * - Drop, VSS
     - 2.21%, on the two-grid map
     - 2.276% (15.9 mV) at ``heap.narrow[6].macro[1]``, on the array
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 13
     - 0, 0, 0, 0; 6
   * - Mutants, control mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.8%
     - 99.7% (761 of 763), 99.8% (441 of 442)

The same configuration then ran with ``--release`` at commit ``705752d``
and ended with **SIGNOFF PASS** after 1,547 s: 31 passed, with lock 2 of 2,
rebuilt 5 of 5, frozen 18 of 18 and record 18 of 18 (every main figure
within 2% of the recorded ones), and antenna, levels and faults N/A.

``equiv`` proved the changed netlist against the patched RTL's synthesized
one, in which INJECT and MACRO are flip-flops without reset, so a
``DFFASRHQNx1`` with both of its set and reset pins on a TIEHI net matched a
plain flip-flop. The project's checks on the level passed: scan flush (15,488
flops in 17 chains), four-state reset, clock report (322.3 ps insertion and
70.4 ps skew at SS), cell mix (53.81%, SLVT 13.75%), the IR record
(``runs/ir_topk_eco2.rst``) and the Liberty check.

Run 41: change 2 on the 1.12 GHz grade (``topk_fast_eco2``)
------------------------------------------------------------

The same stages on the grade's final database moved the same five pins,
removed 28 of the reset net's 290 paths (net7139) and routed the five tie nets
in 470 s with no fault. Against the grade, the reset net lost 13 V2 cuts, 8
M3 and 5 M2 shapes, and two tie nets took an M4 jog with two V3 cuts each and
new V1 cuts, so the change touches M1 to M4 and V1 to V3 on the grade and
keeps every layer from V4 up. The flow's timer read setup +14.2 ps at SS and hold +7.6 ps at FF. Its
LEF abstract equals ``topk_eco2``'s (``make checks-fast-eco2``), and so do
its feed points.

``signoff run signoff/topk_fast_eco2.toml -j 7 --record`` at commit
``82e5dad`` ended with **SIGNOFF OPEN** after 1,723 s: 29 passed, ``ir`` open under its row
in ``signoff/pending``, antenna, levels, faults and record N/A.

.. code-block:: text

   drop/VDD fail 2.4376 % (at most 2.4), 17.1 mV at heap.narrow[5].macro[1].regfile.macro (98.026, 104.544)
   drop/VSS pass 2.3627 % (at most 2.4), 16.5 mV at heap.narrow[6].macro[1].regfile.macro (148.786, 103.776)
   SIGNOFF OPEN topk_fast_eco2 (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

Setup is +14.2 ps at SS and hold +7.6 ps at FF, the power 106.2 mW, frozen 18
of 18 with 6 nets rerouted, mutants 29 of 30 and 17 of 20, coverage 99.7% of
lines (763 of 765) and 99.8% of branches (447 of 448). The drops equal run
39's, since the change moves no cell. The project's checks on the level
passed: scan flush, four-state reset, clock report (332.4 ps and 76.0 ps at
SS), cell mix (54.50%, SLVT 13.79%), the IR record, the Liberty check and the
LEF comparison with ``topk_eco2``'s abstract.

Testbench
---------

The change's testbench patch extends the ``mbist_resets`` run with a sweep of
``tap_trst_n`` from 0 to 4 ns after the request edge in 0.1 ns steps (41
trials), each after a run with INJECT on macro 6. Built with Verilator as
sign-off builds the bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - 16'h0101 (no run)
     - 16'h0041 (the run as requested)
     - 16'h0003 (a run without the injection)
     - Verdict
   * - Release 1.3's
     - 7
     - 18
     - 16
     - ``BENCH FAIL 16 of 41 trials gave a status other than 0101 or 0041``
   * - With ``eco/eco2/rtl.patch``
     - 7
     - 34
     - 0
     - ``BENCH PASS``

The wrong trials lie 0.4 to 2.7 ns after the edge. The core clock's phase
drifts from trial to trial, so each delay is tried at one phase only.

Open and not run
----------------

* ``topk_fast_eco2`` is not signed off on IR: 2.438% on VDD against 2.4%.
  Its remedy is a new run of the grade, not made.
* No ``make signoff`` of one commit from an empty folder has run since the
  change. Run 38 built the starts, and the change's stages and sign-off runs
  ran in that folder from a second checkout with the same build. Only
  ``topk_eco2`` has a ``--release`` run; ``topk_fast_eco2``'s can't pass
  while its drop stands open.
* ``topk_eco2`` meets the VDD limit by 0.018 points.
* The sweep of ``tap_trst_n`` accepts either outcome at every delay (design
  review H4). INJECT and MACRO are unknown from power-up until the first
  request.
* The other ways of sharing the pads were estimated, not signed off.
