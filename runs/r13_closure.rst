Run 13: closure of the open sign-off items
==========================================

Run 13 is ``make signoff`` in a fresh clone of commit ``f3c0439`` with an
empty build folder, at the flow's six threads (eight for routing and the
repair stage). It is the first build with the spread H-tree, the leaf slew
bound, the scan order by leaf, the fanout bound and the post-route stage with
slew repair and a 10 ps hold margin. The flow took 76 minutes (run 11: 103),
28 of them in the repair stage (run 11: 51), and the sign-off run about 32
minutes.

Every sign-off item passed. The run still ended SIGNOFF FAIL, because the
pending list of that commit kept rows for the IR drop, the signal slew and the
clock slew, under which nothing failed any more:

.. code-block:: text

   PASS  rebuilt, size, structure, design, equiv, bench, crossings, coverage,
         lvs, grid, power, parasitics, placement, slack, corners, rtl, macros,
         gatesim, drc, mutants, routing, exceptions, sdc, goals, constrained
   FAIL  electrical  nothing fails under the pending row topk:electrical
   FAIL  ir          nothing fails under the pending row topk:ir
   FAIL  clocks      nothing fails under the pending row topk:clocks
   N/A   lock (no lock folder beside the clone), frozen, antenna, levels,
         faults, record
   SIGNOFF FAIL topk (not signed off): 25 passed; failed: ir, clocks, electrical

Commit ``4830863`` removes those rows. Run 14 rebuilds that commit.

Static IR drop
--------------

Sign-off's drop map of run 11 had its worst points on two ``BUFx16f`` quadrant
buffers that shared one rail at each quadrant's tap point, where the flow had
placed every quadrant and tap buffer of the quadrant. The rest of the block
dropped far less: half of VDD's pins were within 1.2 mV of the supply. The
tree stage now puts the quadrant buffers on a ring of 6 um radius around the
tap point and moves each tap buffer up to 12 um toward the mean point of its
sinks, at least 3 um from the others (``CLOCK_SPREAD_RADIUS``,
``CLOCK_SPREAD_GAP``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 11 (sign-off)
     - Run 13 (sign-off)
   * - VDD
     - 2.90%, 20.3 mV at ``clock_htree_ne_0`` (148.1, 100.2)
     - 1.85%, 13.0 mV at ``clock_sram_9`` (148.3, 97.5)
   * - VSS
     - 2.53%, 17.7 mV at ``clock_htree_se_0`` (150.8, 37.3)
     - 2.13%, 14.9 mV at ``clkbuf_3_5_0_heap.stage[7].level.next_clock`` (148.2, 29.7)

Both are at the sign-off power of 100.8 mW, against 2.4%. No strap was added
below M8. A trial layout with the spread tree but without the scan order gave
1.85% and 2.15% (``signoff run --only power,ir`` on that layout), so the
spread tree made the change and the smaller hold repair left it as it was.

Sign-off's power counts each register file at its Liberty power (5.87 mW at
the virus workload) plus the locked 2.0 mW, so the register files draw 78.7 of
the 100.8 mW. The requirements give 2.0 mW a register file, which would put
the block near 42 mW. The drop is therefore judged at more than twice the
specified power, and passes there. ``signoff/pending`` lists this as a row of
the project's own, since no sign-off item fails on it.

Signal slew
-----------

Run 11's only slew miss, 0.345 ns on the 75 loads of ``net4548``, traced back
to ``slot[0]`` of the drain (``heap.drain.slot[0]``), the select of the pair
half that the drain writes back. Global placement's timing repair gave it the
75 loads, and placement parasitics put its slew at 180 ps, so no repair step
flagged it. 522 nets of run 11 had more than 40 loads. Placement and
global-route repair now run ``repair_design`` under ``set_max_fanout 32``
with 20% slew and 10% capacitance margins, and the post-route stage runs
``repair_design`` on the extracted layout. For that, the stage estimates the
parasitics of changed nets from placement: run 11's trial, which left the
resizer to rebuild them from restored global routes, stopped with RSZ-0074.

In run 13 the placement repair split 451 nets over the fanout bound (2,337
buffers), the post-route stage found one slew miss and mended it with one
buffer, and sign-off's worst slew is 0.264 ns at SS against 0.32 ns, with the
worst capacitance at 16.4 fF against 23.0 fF.

The fanout bound costs setup on one kind of path: sign-off's worst setup path
at SS passes two 32-load fanout buffers (``fanout7653``, ``fanout13862``)
and is met by 0.4 ps.

Clock pin slew
--------------

Run 11's three misses were loads of ``clkbuf_leaf_0_egress.out_clk``, a
``BUFx8`` driving 20 egress registers spread over 117 um of the east strip.
After the tree is built, each leaf driver whose register clock pins see more
than 55 ps at the slow corner on placement estimates (``CLOCK_PIN_SLEW``) is
upsized, up to three rounds. In run 13 that leaf went from ``BUFx8`` to
``BUFx16f`` (71.8, 64.9 and 59.9 ps at the three sizes), and sign-off's worst
clock pin slew at TT fell from 60.75 ps to 54.4 ps, on the same register
(``egress.m_axis_tkeep[62]``).

Hold repair cells
-----------------

Run 11's post-route stage added 8,747 cells, all ``BUFx2`` hold buffers, and
its clock tree stage another 9,060. They were classified by the pin that each
chain of buffers protects:

.. list-table::
   :header-rows: 1

   * - Class
     - Post-route stage
     - Clock tree stage
   * - Scan shift, flop QN to SI
     - 7,459
     - 6,989
   * - Scan shift, ``test_si`` port to SI
     - 9
     - 1
   * - Functional D, flop to flop
     - 917
     - 762
   * - Functional D, input port to ingress register
     - 96
     - 828
   * - Register-file macro pins
     - 266
     - 480
   * - Crossings and output ports
     - 0
     - 0

Of the 7,149 scan links within 15 ps of a hold miss before the post-route
repair, 6,393 joined flops on different leaf buffers and different clock
gates, 695 on one gate, and 61 on one leaf. The QN to SI link has no logic, so
the derated 20 to 40 ps between a gated branch and its neighbour decided it.
Two changes follow from that:

- The chains are ordered again after the tree is built (``flow/scan_order.tcl``),
  leaf by leaf, with each chain's first and last flop and its length kept.
  Links on one leaf net rose from 2,060 to 12,749 of 15,424. The tree stage's
  hold misses fell from 6,877 to 2,808 and its hold buffers from 8,601 to
  4,132 (the same placed database, with and without the step).
- The post-route hold margin is 10 ps instead of 15: 6 ps for flat timing at
  the chip top, where hold inside a block reads 4 to 6 ps worse than alone,
  and 4 ps for routing the block again. Run 11's stage timer matched sign-off
  exactly, and its routing pass cost 6.4 ps (15 ps repaired, 8.6 ps left).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Hold buffers of the tree stage
     - 9,060
     - 4,132
   * - Cells added by the post-route stage
     - 8,747
     - 1,494
   * - Cells, cell area and utilization of the final layout
     - 86,340, 12,291.1 um2, 54.7%
     - 75,861, 11,644.6 um2, 52.2%
   * - Hold buffer power at the virus workload (sign-off instances)
     - 0.50 mW
     - see the IR record
   * - Hold at FF (sign-off)
     - +8.6 ps
     - +7.2 ps
   * - Post-route stage time
     - 51 minutes
     - 28 minutes

Run 13 kept 7.2 ps of hold at FF after routing, from 10 ps at repair, so the
routing pass cost 2.8 ps and the 6 ps left for the chip top holds.

Repeatability
-------------

Two builds of commit ``14e0d79`` (run 11 and a build beside it) had
bit-identical placed databases but different clock-tree databases. Writing a
DEF after each step of the tree stage, three runs from one placed database
were identical through the H-tree, the tree builder, the register-file
hookup, balancing and both repairs, and parted only at ``optimize_mirroring``,
the stage's last step: each run mirrored a different set of about 27,400
cells. The tool orders nets of equal length by their memory addresses, which
change with the history of the process. Run again on the saved database in a
fresh process, it mirrored the same cells every time, and adding empty nets
changed the set. The tree stage no longer mirrors. The port-register slices
were also sorted by the text of OpenROAD's object handles, which are memory
addresses; they are now sorted by instance name. Global route run twice from
one tree database gave identical databases (at six threads).

Run 13's clock tree stage gave the same log figures (hold misses, buffers,
scan order counts) as a separate run of the stage on the placed database of
another build of the same flow. Run 14 rebuilds the layout from a later
commit with the same flow inputs, and its databases are compared with run 13's
in its own record.

Post-route stage
----------------

The stage now repairs slew and capacitance, hold, setup and hold again inside
one incremental global route, legalizes only new and resized cells, and then
routes the whole block again along the new guides. Routing only the changed
nets, with the other wires kept, was tried on run 11's routed layout
(6,933 changed nets after 3,454 new cells):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 2457406 violations.
   Error: checkConnectivity break, net s_axis_tdata[501]

A trial on run 10's layout had stopped the same way, with over a million
shorts against the kept wires in the first pass. Why the router takes the
unchanged nets up again was not traced. The stage therefore still routes the
whole block, and its time saving comes from the smaller repair.

.. code-block:: text

   eco: before, slow corner, setup -2.6 ps, hold -3.8 ps
   eco: before, fast corner, setup 264.1 ps, hold -3.3 ps
   eco: 1494 cells added to 78325, 35 resized
   eco: after, slow corner, setup 0.4 ps, hold 9.6 ps
   eco: after, fast corner, setup 248.6 ps, hold 7.2 ps

The stage's setup repair only sizes and swaps cells, and it reached 0.4 ps of
its 15 ps setup margin. The stage's figures again equal sign-off's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Setup WNS at SS (sign-off)
     - +7.2 ps
     - +0.4 ps
   * - Hold WNS at FF (sign-off)
     - +8.6 ps
     - +7.2 ps
   * - Static IR drop, VDD and VSS (sign-off)
     - 2.90%, 2.53% at 101.0 mW
     - 1.85%, 2.13% at 100.8 mW
   * - Worst signal slew at SS (sign-off)
     - 0.345 ns
     - 0.264 ns
   * - Worst clock pin slew at TT (sign-off)
     - 60.75 ps
     - 54.4 ps
   * - Skew, mean insertion and port-register skew at SS (sign-off)
     - 53.8, 275.7 and 27.2 ps
     - 47.9, 278.2 and 18.7 ps
   * - Placed cells (sign-off)
     - 86,340
     - 75,861
   * - SLVT share (flow report)
     - 10.5%
     - 12.0%
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

What was not done: the flow's scan order and margins were not tried at other
values, and the port buffers of ``ring_o_data`` were not moved to their pins
(see the views record).
