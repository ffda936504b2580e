Run 24: spare cells, heap clock branches and the post-route routing
====================================================================

Run 24 is ``make gds views`` in the main checkout, at the flow's six threads
(eight for routing and the post-route stage), of the commits from
``1dec195`` to ``ca53030``. It is the first layout with spare cells, with the
heap's stage logic on clock branches of its own, with hold delays on short
branches and with each scan chain starting near its scan input. Synthesis was
taken from run 23, since the RTL did not change, and every stage from the
floorplan on was built. The post-route stage ran three times on the same
routed database:

- Run 24a routed only the changed nets in one session and was stopped with
  109 faults left.
- Run 24 routed the whole block again. Its views went into the first release
  1.2 candidate (``ae136ca``), whose clean build (run 25) was stopped at
  placement when run 24b gave the better layout.
- Run 24b (commit ``1acab5f``, in a worktree with a copy of run 24's build)
  routed only the changed nets, each try in a fresh session. Its views are
  those of release 1.2.

Spare cells
-----------

The spare stage placed 103 clusters of 19 cells (1,957 cells, 222.3 um2) at
2% of the expected final cell area, shared out by region as "Sawfly-TOPK
plan", section Spare cells, gives. The floorplan sized the core with them,
which took the die from 196.020 x 130.680 um to 197.640 x 131.760 um
(26,041.0 um2, against the goal of 26,500 um2), and moved the bump rows from
22.5 um to 23.5 um (VDD) and from 47.5 um to 48.5 um (VSS).

.. code-block:: text

   spares: 222.8 um2 of spares at 2.0% of 11141.5 um2, 103 clusters of 2.158 um2
   spares: farthest register heap.stage\[7\].level.next_entry\[40\]$_DFF_P_ is 26.5 um from a cluster (Manhattan), 95% are within 13.5 um
   place: 1957 spare cells fixed
   spare list: every spare cell is where build/topk/spares_placed.tsv puts it

The first tree stage stopped when the scan reorder removed a spare buffer as
a buffer without loads (``ODB-0362``, do-not-touch instance). The reorder
now leaves cells named ``spare_*`` alone. Before the stage went into the
flow, sign-off's ``structure``, ``equiv``, ``rtl`` and ``size`` passed on run
23's final layout with the same spare clusters added by script. The spare
list and the floorplan check were shown failing on a copy of the placed
database with one spare gate moved and one spare flip-flop driving a net
(``spare list: 3 failures``, ``FAIL scan/spares``).

Clock tree and hold
-------------------

Run 23's worst setup paths launched and captured on branches that split at
the H-tree root or a side buffer, so OCV on about 185 ps of unshared tree
cost about 46 ps and common-path pessimism removal gave back only 13 to 18
ps, where the nominal skew between the two registers was a few ps. Level 2's
read-ahead registers looked early only under the early derate (260.6 ps
early, 307.7 ps late). The heap's gates and free stage registers now have
quadrant buffers and taps of their own on the east side, and each register
file hangs on the tap of the write gate that captures its data. On run 23's
placement this alone took global route from +0.2 ps to +4.5 ps.

Hold repair now puts its delay on the short branch of a register whose setup
slack is under 60 ps. In run 24 it placed 5 buffers at the tree stage and 5
in the post-route stage, all into level 2's read-ahead registers:

.. code-block:: text

   repair: heap.flops\[2\].pairs.read_data\[32\]$_DFF_P_, hold 9.1 ps, setup 52.7 ps, 1 buffers ahead of _068123_/B

Every core chain now starts 5.3 to 24.5 um from its scan input (114.8 to
139.9 um in run 23). The ring chain starts 125.5 um from ``test_si[16]``,
because its registers sit by the ring pins on the south edge.

Post-route stage
----------------

Routing only the changed nets had failed twice before, with millions of
violations. The cause was traced on run 23's layout: extraction, which the
stage ran in its own session, rewrites each routed wire into one path per
net, which the detailed router then reads with a segment on the wrong layer.
With wires kept from that session the first pass reported 2,354,256
violations. With the extraction in a session of its own it reported 1,090,
and the trial ended with 128 shorts and end-of-line faults between new and
kept wires that the router's repair iterations never took up (attempt 1).

Run 24a routed the 2,530 nets that the repair changed and, after a
``DRT-1231`` stop on a pin that a kept wire blocked (net ``_012583_``),
started ``detailed_route`` again in the same session. It ended with 109
violations. Attempt 2 removed the wires of both nets of every violation (159
nets) and routed them again, twice, and each time 109 violations remained,
77 shorts, 21 end-of-line keep-outs, 8 spacing faults, 2 end-of-line spacing
faults and one cut short, 94 of them on M2. The repair iterations took 0 s
each, so the router never worked on them.

.. code-block:: text

   eco: 2530 nets to route again
   [INFO DRT-0199]   Number of violations = 107.
   eco: _012583_ is routed again after DRT-1231 on survivor_fifo.g_slot\[31\].entry_q\[5\]$_DFF_P_/SI
   eco: round 1, 159 nets in violations routed again
   eco: round 2, 159 nets in violations routed again
   [INFO DRT-0199]   Number of violations = 109.

Run 24 then routed the whole block again and lost 6.6 ps of setup, from
+15.5 ps after the repair to +8.9 ps. Attempt 3 took the repaired database
(``5_3_eco_repaired.odb``, now written by the stage) into a fresh session,
removed the wires of the 2,530 changed nets and of ``_012583_``, and routed
them at six threads: the router went from 1,048 violations to 108, 100, 1
and 0 in five iterations. The 109 faults of attempt 2 therefore came from
running ``detailed_route`` a second time in the session whose first run had
stopped. The stage now routes in a session of its own and starts a fresh one
after each ``DRT-1231``, with the blocking net added (run 24b).

.. code-block:: text

   eco route: 2530 nets to route, every other wire kept
   eco route: _012583_ blocks survivor_fifo.g_slot\[31\].entry_q\[5\]$_DFF_P_/SI and is routed in the next try
   eco route: 2531 nets to route, every other wire kept
   [INFO DRT-0199]   Number of violations = 0.
   eco: after, slow corner, setup 15.4 ps, hold 24.2 ps
   eco: after, fast corner, setup 248.5 ps, hold 9.2 ps
   wire diff: 2614 nets with changed wires, 83 of them neighbours that the router also took up
   wire diff: 71564 nets kept their wires

The router's repair also took up 83 neighbours of the routed nets, which the
wire comparison now lists apart (its first version failed on them). Routing
the whole block had changed the wires of 33,116 nets.

Figures
-------

Setup is at SS and hold at FF, from the flow's own timer (the post-route
stage and the clock report use the extracted layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
   * - Die
     - 196.020 x 130.680 um, 25,615.9 um2
     - 197.640 x 131.760 um, 26,041.0 um2
   * - Cells at placement (spares apart)
     - 65,779, 10,391.2 um2
     - 65,581, 10,373.8 um2, and 1,957 spares of 222.3 um2
   * - Cells, final (spares apart)
     - 73,003, 11,293.0 um2
     - 72,890, 11,278.5 um2, and 1,957 spares
   * - Utilization, final
     - 53.9%
     - 53.8%
   * - SLVT share, final
     - 14.7%
     - 13.8%
   * - Setup after placement, tree, global route
     - +21.9, +19.9, +0.2 ps
     - +19.3, +19.7, +18.9 ps
   * - Hold after the tree and global route
     - +4.8, +5.0 ps
     - +4.9, +4.6 ps
   * - Post-route stage: setup before, after repair, after routing
     - +9.1, +12.7, +8.4 ps
     - +15.5, +15.5, +8.9 ps (24b: +15.4 ps after routing)
   * - Post-route stage: hold before, after repair, after routing
     - -0.2, +10.0, +7.7 ps
     - +0.7, +10.0, +8.0 ps (24b: +9.2 ps after routing)
   * - Hold buffers at the tree, global route, post-route stage
     - 3,464, 96, 1,013
     - 3,697, 113, 1,263 (and 10 on short branches)
   * - Clock insertion and skew at SS (clock report)
     - 326.1 ps, 68.7 ps
     - 322.9 ps, 70.9 ps
   * - Register-file clock pins at SS
     - 257.5 to 277.1 ps
     - 252.0 to 260.3 ps
   * - Clock insertion and skew at FF
     - 223.8 ps, 41.6 ps (run 11)
     - 218.7 ps, 50.2 ps
   * - Global-route overflow
     - 0
     - 0
   * - Nets routed again by the post-route stage
     - every signal net
     - every signal net (74,178), 33,116 with changed wires (24b: 2,531 routed, 2,614 with changed wires)
   * - Wire after the post-route stage
     - 531,844 um
     - 532,108 um (24b: 532,158 um)

The flow took about 70 minutes from the floorplan to the views, 20.8 of them
in detailed routing and 26.2 in the post-route stage. Run 24b's post-route
stage took 26.5 minutes, two routing tries included. A sign-off run on each
build matched the stage's timer: run 24 read +8.9 ps of setup at SS and +8.0
ps of hold at FF, with drc and lvs failing on a GDS left from run 23 (a
make fault, fixed since) and the SLVT planted fault stopping on a spare
cell (fixed since); run 24b passed every item, +15.4 ps and +8.3 ps. Run 26
rebuilt run 24b's layout from a clean checkout.
