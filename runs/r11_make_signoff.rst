Run 11: make signoff from a clean checkout
==========================================

Run 11 is ``make signoff`` in a fresh clone of commit ``cb8298d`` with an
empty build folder, at the flow's six threads (eight for routing and the
repair stage). It rebuilt the design from RTL through the new grid, the
rebuilt tree, routing and the post-route repair stage to GDS and the
hand-off views, ran ``signoff run signoff/topk.toml --record`` in all three
modes at SS, TT and FF, and then the project's own checks. The flow took
about 103 minutes, 51 of them in the repair stage, and the sign-off run
2,078 s.

The RTL is the one of commit ``c5819ee``, and the run called for no RTL
change, so the RTL is frozen there (see the run table).

Sign-off
--------

.. code-block:: text

   PASS  rebuilt, size, structure, design, equiv, crossings, bench, coverage,
         lvs, placement, grid, power, parasitics, corners, gatesim, macros,
         mutants, routing, exceptions, constrained, sdc, goals
   FAIL  rtl, drc, slack   nothing fails under the pending row: remove the row
   FAIL  electrical  slew/func/SS: 42 pins over; worst _066316_/A1 0.3454 ns
                     (at most 0.32)
   OPEN  ir      drop/VDD: 2.9014 % (at most 2.4), 20.3 mV at clock_htree_ne_0
                 (148.068, 100.17)
                 drop/VSS: 2.5301 % (at most 2.4), 17.7 mV at clock_htree_se_0
                 (150.768, 37.26)
   OPEN  clocks  slew/func/TT: 60.75 ps (at most 60),
                 egress.m_axis_tkeep[62]$_SDFF_PP0_/CLK; 3 of 15491 pins over
   N/A   lock (no lock folder beside the clone), frozen, antenna (the kit has
         no antenna rules), levels, faults, record
   SIGNOFF FAIL topk (not signed off): 22 passed; failed: rtl, drc, slack,
         electrical; open: ir, clocks

Slack, rtl and drc failed only because the pending list still named them: all
their items pass. Setup is met by 7.2 ps at SS and hold by 8.6 ps at FF, in
every mode. The layout has no DRC marker, so the seven cut rows of the M5 to
M8 stacks and the register-file grid halo hold on a routed layout. The lock
comparison ran in the working tree instead (``signoff lock``), since the
clone had no lock folder beside it.

The slew misses are all loads of one net, ``net4548``, a placement repair
``BUFx10`` with 75 loads, after the repair stage routed the block again. The
stage repairs hold and setup but not slew. A trial of the stage with
``repair_design`` after the timing repair, on run 11's routed layout,
stopped there:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place2566/Y' and net 'net2566' at grid (130245, 88635): found route to 1
   pins, expec[ted more]

The resizer takes its parasitics from the restored global routes, a few of
which don't reach every pin. That step needs placement-estimated parasitics,
or the driver must be sized by script; neither has been tried yet. The clock slew misses are three
egress slice registers at 60.75 ps against 60 ps at TT.

The IR drop fell from 6.94% and 7.40% (run 09) to 2.90% and 2.53%, against
2.4%. The worst points are no longer the register files but the H-tree's
quadrant and tap buffers (``BUFx16f``), which the flow stacks at each
quadrant centre, so a few rows carry their whole current. The estimate on
run 09's layout had found the same places (``clock_sram_9`` and
``clock_tap_se_egress``) at 2.13% and 2.12%.

Repair stage
------------

.. code-block:: text

   eco: before, slow corner, setup -21.0 ps, hold -2.8 ps
   eco: before, 55 setup and 2 hold endpoints miss
   eco: 8747 cells added to 81551, 79 resized
   eco: after, slow corner, setup 7.2 ps, hold 16.7 ps
   eco: after, fast corner, setup 239.4 ps, hold 8.6 ps

The stage's timer gave exactly sign-off's worst setup and hold slack. Its
15 ps hold margin added 8,747 cells, nearly all hold buffers, and raised the
utilization from 52.1% to 54.7%.

Project's checks
----------------

The floorplan check failed one item: the core chains held 957 to 959 flops,
because a chain that took its end flop from a neighbour gave none back.
Commit ``512cde6`` gives one back, and CI on that commit passes the item
(958 to 959). The other checks passed:

.. code-block:: text

   SCAN FLUSH PASS   15424 flops in 17 chains flushed on 6_final.v
   XCHECK PASS       rtl and netlist: 2016 core, 380 ring and 95 tap samples,
                     0 unknown
   CLOCK REPORT PASS SS func: core_clk insertion 326.2 ps, skew 57.3 ps, port
                     registers within 29.4 ps (egress.m_axis_tdata[35])
                     FF func: 223.8, 41.6 and 16.0 ps
   CELL MIX PASS     SLVT 9039 of 86340 cells, 10.47%; utilization 54.70%;
                     width to height 1.5000
   IR RECORD DONE    estimate with the bumps shifted by 25 um: VDD 2.325%,
                     VSS 3.521%

The clock report reads no clock-pin slew limit in the SDC, so it only reports
slew; sign-off's own clock slew item is the one that failed at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - Setup WNS at SS (sign-off)
     - -18.0 ps, 19 endpoints
     - +7.2 ps
   * - Hold WNS at FF (sign-off)
     - -15.1 ps, 962 endpoints
     - +8.6 ps
   * - Clock insertion, skew, port registers from the mean at SS (clock report)
     - 390.3, 137.9 and 62.8 ps
     - 326.2, 57.3 and 29.4 ps
   * - Static IR drop, VDD and VSS at 101.0 mW (sign-off)
     - 6.94%, 7.40%
     - 2.90%, 2.53%
   * - DRC markers
     - 107
     - 0
   * - Cells, cell area, utilization
     - 82,782, 12,016.4 um2, 53.6%
     - 86,340, 12,291.1 um2, 54.7%
   * - SLVT share
     - 10.8%
     - 10.5%

Repeatability
-------------

A build of commit ``14e0d79`` in another fresh clone, started 20 minutes
before run 11 with the same stage inputs and thread counts, gave a
bit-identical placed database (``3_place.odb``) and the same tree figures at
the clock tree stage (362.5 ps of insertion, 64.6 ps of skew), but a
different clock-tree database, and global route then read -15.4 ps of setup
against run 11's -17.5 ps. The flow therefore does not repeat exactly from
the clock tree stage on, and figures after it can move by a few ps between
builds of the same commit. The cause has not been looked for.
