Runs 30 to 35: the 1.12 GHz grade
=================================

The grade ``topk_fast`` is release 1.3's function at 893 ps in release 1.3's
die (``doc/plan.rst``, Speed grade 1.12 GHz). These runs took it from a timing
study of release 1.2's layout to a routed layout. Slack is the flow's own
timer at SS unless sign-off is named, and hold is at FF.

Run 30: timing study
--------------------

``make timing-study`` timed release 1.2's final database (run 29's build,
whose database equals ``runs/release_1.2.md5``) with its own extraction at
893 ps, one session a mode at SS.

.. code-block:: text

   worst slack max -34.6
   tns max -2515.2
   setup endpoints below 0 ps: 371

Func and mbist gave the same figures and the same 1,438 endpoints under
50 ps, and shift none. The classes below zero, from
``scripts/endpoint_classes.py``:

.. code-block:: text

   class                                                    endpoints  below 0  worst ps
   heap.stage[7].level.write_data                                 128       77     -34.6
   heap.stage[6].level.write_data                                 128       22     -21.5
   heap.flops[4].pairs.read_data                                   82        9     -20.0
   heap.stage[0].level.write_data                                  64       46     -18.4
   heap.stage[5].level.write_data                                 128       73     -17.5
   heap.stage[1].level.write_data                                 128       54     -16.2
   heap.stage[4].level.write_data                                 128       35     -15.8
   heap.stage[3].level.write_data                                 128       12     -14.4
   register file heap.level8[] raddr_in                             2        2     -13.1
   register file heap.narrow[].macro[] raddr_in                     6        3     -12.2
   heap.stage[2].level.write_data                                 128       30     -11.0

The worst path runs from ``heap.level8[1]``'s read data to stage 7's write
data: the register file's clock at 258.4 ps (late), 239.8 ps of read access,
664.7 ps of compare, select, forwarding mux and wires, against a capture
clock of 259.6 ps (early). The study also gives, for each heap register
group, the worst path in and out, which the plan's first skew table used.

Run 31: releases 1.2 and 1.3 rebuilt with the grade's rules
-----------------------------------------------------------

Before the grade's first long run, a fresh clone of commit ``8b24911`` (the
grade's variables in the Makefile, the settings and the shared constraints)
ran ``make gds views eco1-views`` from an empty build folder, beside runs 32
to 34. It ended with exit 0 after 7,498 s. The base's final database, DEF
and netlist equal ``runs/release_1.2.md5``, the changed layout's equal
``runs/release_1.3.md5`` (``make eco1-sums``), and the LEF abstracts,
Liberty models and spare lists of both equal the committed views byte for
byte. The stamps now also hash the shared constraints and the mode files,
so every stage ran afresh.

.. code-block:: text

   exit 0 after 7498 s
   eco1: the changed layout equals release 1.3 bit for bit

Later commits change ``flow/cts.tcl`` (skew as stage:ps pairs) and
``flow/pdn.tcl`` (M5 pairs over given x ranges). With their variables empty
both give the 1.06 GHz grade the commands it had. For ``pdn.tcl`` this was
seen on a copy of run 32's clock-tree database with its grid removed, where
the old and the new script wrote the same database. No build of the released
layouts has run with these two scripts yet; the release run does that from
an empty folder.

Run 32: useful skew (attempt 1)
-------------------------------

Release 1.3's RTL synthesized at 893 ps gave 65,707 cells and 10,640.1 um2
with the macros, and the floorplan planned 54.0% in release 1.3's die. The
placement repair started at -131.0 ps and stopped at -97.4 ps, and placement
ended at -89.4 ps (TNS -8,470.8 ps), with ideal clocks. The worst path left
``heap.level7[1]`` through a compare that synthesis at 893 ps had mapped as
a chain of four OR5 gates, 62 ps slower at placement than the same path of
release 1.3's placement timed at 893 ps (-26.9 ps).

The tree gave the write gates of stages 1 to 6 and the flop levels' read
gates 36 ps of added latency, and stage 7's 54 ps. After the tree's repair:

.. code-block:: text

   slack slow: setup WNS -19.4 ps, TNS -283.7 ps
   slack slow: hold WNS 19.8 ps, TNS 0.0 ps
   clock slow: 15630 sinks, insertion 398.1 ps, earliest 279.7 ps, mean 331.7 ps, skew 118.4 ps

The insertion delay and skew are over their 350 ps and 80 ps limits on
placement estimates, where release 1.3's tree read 350.1 ps and 70.0 ps, so
the skew was withdrawn and the run was stopped during global routing. A plan
review found the same limit by arithmetic (G1 in the design review): the
skewed registers arrive at 294 to 314 ps, late, against 251.9 ps for the
earliest pin, so at most about 20 ps fits. The IR estimate of this
clock-tree database read VSS 2.249% and VDD 1.898% after correction.

Run 33: RTL patch, first form
-----------------------------

The first form of ``grades/fast/rtl.patch`` or-ed the drain and the sibling
into each select term. Synthesis gave 10,901.8 um2 and the floorplan planned
55.2%, over the 55% budget, so the run was stopped at global placement and
the patch replaced by its present form.

Run 34: RTL patch, release 1.3's grid (attempt 2)
-------------------------------------------------

The present patch synthesized to 66,137 cells and 10,755.9 um2, and the
floorplan planned 54.5%. Timing met at placement, with no added skew:

.. code-block:: text

   worst slack max 21.0
   level7 worst from macros 22.8 to heap.stage[6].level.write_data[93]$_DFF_P_/D
   level8 worst from macros 30.4 to heap.stage[7].level.write_data[95]$_DFF_P_/D
   narrow worst from macros 21.0 to heap.stage[4].level.write_data[88]$_DFF_P_/D

After the tree: setup +21.0 ps at SS, hold +15.8 ps at SS and -1.5 ps at FF
(repaired later in the flow), insertion 348.8 ps and skew 68.8 ps on
placement estimates, 53.9% utilization and 13.8% SLVT. The IR estimate of
this clock-tree database read VSS 2.292% (15.61 mV at ``clock_sram_1``,
155.6, 33.5 um) and VDD 1.895% after correction, over the 2.2% at which the
plan adds straps. The run was stopped before routing, and the grid was
changed at the floorplan (``runs/ir_topk_fast.rst``).

Run 35: RTL patch and M5 straps (attempt 3)
-------------------------------------------

Run 35 is run 34 with three more M5 pairs across the level 8 channel
(``PDN_M5_INFILL``, pairs from x 157.06 um), built from the grid stage. The
placement and the tree read as in run 34, and the tree's IR estimate fell to
VSS 1.934% and VDD 1.895%, so the grade was routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - placement
     - +21.0
     - 0
     - -
     - 50.7%
   * - clock tree
     - +21.0
     - 0
     - +15.8 at SS, -1.5 at FF
     - 53.9%
   * - global route
     - -9.4
     - -37.0
     - +5.0
     - 54.1%
   * - detailed route, extracted
     - -13.4
     - -
     - -1.1 at FF
     - 54.1%
   * - post-route repair, routed and extracted
     - -5.6
     - -
     - +7.6 at FF
     - 54.5%
   * - threshold swap
     - +14.2
     - -
     - +7.6 at FF
     - 54.5%

Global routing left no overflow, and detailed routing ended with no
violation. The post-route stage added 1,409 cells, changed 2,821 nets, and
routed them in three tries, since the router twice stopped on a pin that a
kept wire blocked (``DRT-1231``, 2,630 s in all). It left five endpoints
under zero, four of them on the fan-out of ``heap.drain_level[1]`` to the
stage write data: its repair had timed the rebuffered net from placement,
and after routing a 65 fF net with an 83 ps wire fed an RVT AND2 at 253 ps
of slew.

.. code-block:: text

   eco: after, slow corner, setup -5.6 ps, hold 26.2 ps
   eco: after, fast corner, setup 204.4 ps, hold 7.6 ps
   eco: after, 5 setup and 0 hold endpoints miss

A second round of the same repair on the first round's extraction stopped
in its incremental global route (``GRT-0116``). The last misses were then
fixed on the routed database by ``flow/vt_swap.tcl``, a stage that swaps
each RVT or LVT data cell on a path under 10 ps for its SLVT twin of the
same outline and pin shapes, so that no wire changes:

.. code-block:: text

   vt swap: round 1, 26 paths under 10 ps, 72 cells swapped
   vt swap: after, slow corner, setup 14.2 ps, hold 26.2 ps
   vt swap: after, fast corner, setup 204.4 ps, hold 7.6 ps

The final layout holds 74,019 cells and 1,995 spare cells (11,444.3 and
226.6 um2), 54.5% of the core, with 13.8% SLVT.

The views (``make fast-views``) and ``make fast-update-views`` followed, and
``signoff run signoff/topk_fast.toml --record`` on 12 cores gave:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        63 of 63 items passed, 371 s
   PASS  power        5 of 5 items passed, 533 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  clocks       33 of 33 items passed, 1137 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS topk_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (1.06 GHz grade)
     - Run 35 (1.12 GHz grade)
   * - Period of ``core_clk``
     - 943 ps
     - 893 ps
   * - Setup at SS, func and mbist (sign-off)
     - +15.4 ps
     - +14.2 ps
   * - Hold at FF (sign-off)
     - +8.3 ps
     - +7.6 ps
   * - Worst setup path
     - register file to stage write data
     - ``heap.drain_level[1]`` to ``heap.stage[7].level.write_data[99]``
   * - Insertion delay and skew at SS (clock report)
     - 322.3 and 70.4 ps
     - 332.4 and 76.0 ps
   * - Port registers from the mean at SS (sign-off)
     - 22.9 ps
     - 19.7 ps
   * - Virus power at TT (sign-off)
     - 101.3 mW
     - 106.2 mW
   * - IR drop at 1.0 x, VDD and VSS (sign-off)
     - 1.82% and 2.21%
     - 1.90% and 2.11%
   * - Cells and spare cells, final layout
     - 72,890 and 1,957
     - 74,019 and 1,995
   * - Utilization
     - 53.8%
     - 54.5%
   * - SLVT share
     - 13.8%
     - 13.8%
   * - Mutants, coverage (lines, branches)
     - 29 of 30, 17 of 20; 99.74%, 99.77%
     - 29 of 30, 17 of 20; 99.74%, 99.78%
   * - DRC, LVS
     - clean
     - clean

The grade's LEF abstract equals release 1.3's byte for byte (``make
check-lef``), and its Liberty models match its layout's port timing (0 of
3,748 arcs apart at each corner). ``runs/fast_grade.png`` is the grade's GDS
with its 105 spare clusters marked.

``signoff run signoff/topk_fast.toml --release`` on the same build, beside
CI, then gave SIGNOFF PASS (30 passed; lock 3 of 3, rebuilt 5 of 5, record 18
of 18 against the rows just written; 2,173 s).

Not run in this record: the release run, one ``make signoff`` of every level
from an empty build folder. Its first attempt, run 36, rebuilt the grade's
final database equal to run 35's and is recorded in ``release_1.4.rst``.
