Run 14: release build
=====================

Run 14 is ``make signoff`` in a fresh clone of commit ``4830863`` with an
empty build folder, at the flow's six threads (eight for routing and the
repair stage), followed by ``signoff run signoff/topk.toml --release --out
build/signoff-release -j 6`` on the same build. The commit differs from run
13's in the testbench, the sign-off faults, the view stages, the committed
views and the pending list, and in no input of a layout stage other than a
comment in the post-route stage.

Verdicts
--------

.. code-block:: text

   make signoff, signoff run --record:
   PASS  rebuilt, size, structure, placement, design, equiv, bench, coverage,
         crossings, lvs, grid, power, electrical, parasitics, corners, slack,
         rtl, macros, ir, drc, gatesim, mutants, routing, exceptions, clocks,
         constrained, sdc, goals, faults
   N/A   lock (no lock folder beside the clone), frozen, antenna (the kit has
         no antenna rules), levels, record
   SIGNOFF PASS topk: 29 passed; not applicable: lock, frozen, antenna, levels, record

   signoff run --release:
   SIGNOFF PASS topk: 30 passed; not applicable: lock, frozen, antenna, levels

The release run also planted the clock report's slow fault, and all seven
faults failed as they must. ``signoff lock`` in the working tree gives LOCK
PASS.

The project's own checks then ran on the same build. The Liberty check failed,
as in run 13, on the clock-to-output of ``ring_o_data[4]`` to ``[10]`` (listed
in ``signoff/pending``), so ``make signoff`` exited with an error:

.. code-block:: text

   check floorplan: passed
   SCAN FLUSH PASS   15424 flops in 17 chains
   XCHECK PASS       rtl and netlist
   CLOCK REPORT PASS SS func: core_clk insertion 329.1 ps, skew 51.9 ps
   CELL MIX PASS     SLVT 9124 of 75861 cells, 12.03%; utilization 52.18%
   IR RECORD DONE    shifted bumps: VDD 1.623%, VSS 3.096% (estimate)
   LIBERTY CHECK FAIL slow 11 of 3748 arcs, fast 10 of 3748, all ring_o_data
                     clock-to-output

Figures
-------

Every sign-off figure equals run 13's, except the mutants (29 of 30 with the
testbench of run 12, 28 of 30 in run 13) and the simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (sign-off)
   * - Setup WNS at SS
     - +0.4 ps
   * - Hold WNS at FF
     - +7.2 ps
   * - Static IR drop, VDD and VSS at 100.8 mW
     - 1.85%, 2.13% (at most 2.4%)
   * - Clock skew, mean insertion at SS, clock pin slew at TT
     - 47.9 ps, 278.2 ps, 54.4 ps
   * - Worst signal slew and capacitance at SS
     - 0.264 ns, 16.4 fF
   * - Placed cells, utilization, die
     - 75,861, 52.2%, 27,119.2 um2
   * - Mutants, control mutants, lines, branches
     - 29 of 30, 17 of 20, 99.73%, 99.77%
   * - DRC markers, router violations
     - 0, 0

Repeatability
-------------

Every database of run 14 is bit-identical to run 13's, from synthesis through
placement, the clock tree, global and detailed routing, the post-route stage,
fill and the final database, DEF and netlist (``md5sum`` of each file). The
two GDS files differ in 832 bytes, all inside the date fields of the library
and structure headers, which the writer fills with the time of writing. The
committed LEF and Liberty models, built from run 13's layout, equal run 14's
(sign-off's rebuilt check, and ``cmp``). The fix of run 13 (no mirroring in
the tree stage, slices sorted by name) therefore makes ``make signoff``
rebuild the signed-off layout exactly at the pinned thread counts.

Worst paths
-----------

Setup at SS in ``func`` (sign-off's ``setup.rpt``), with the clock networks
left out:

.. code-block:: text

   Startpoint: heap.stage[1].level.write_valid$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: heap.stage[0].level.next_sibling[17]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...  clock network to the launching register
                       0.0387    0.0041    0.3073 ^ heap.stage[1].level.write_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    5.7067    0.0682    0.0952    0.4025 v heap.stage[1].level.write_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        2    2.4098    0.0337    0.0608    0.4633 v _069683_/Y (OR5x1_ASAP7_75t_SL)
       30   32.0887    0.0429    0.0413    0.5046 v place4421/Y (BUFx10_ASAP7_75t_L)
       32   33.7295    0.0649    0.0584    0.5631 v fanout7653/Y (BUFx5_ASAP7_75t_SL)
        1    0.6691    0.0319    0.0443    0.6073 ^ _069911_/Y (NAND2x1_ASAP7_75t_R)
        6    5.2703    0.0401    0.0410    0.6483 ^ _069912_/Y (OA21x2_ASAP7_75t_L)
        1    0.8067    0.0132    0.0458    0.6942 v _069913_/Y (XNOR2x2_ASAP7_75t_L)
        2    2.6477    0.0316    0.0445    0.7387 v _069921_/Y (OR3x1_ASAP7_75t_L)
        1    0.7375    0.0175    0.0372    0.7759 v _069945_/Y (OR4x1_ASAP7_75t_SL)
        1    5.9012    0.0505    0.0404    0.8162 v _069946_/Y (AO21x1_ASAP7_75t_SL)
        1    1.0624    0.0156    0.0332    0.8494 v _069986_/Y (AO21x1_ASAP7_75t_SL)
        6    6.8160    0.0766    0.0365    0.8859 ^ _069991_/Y (AOI21x1_ASAP7_75t_SL)
        2    1.7674    0.0252    0.0121    0.8980 v _075684_/Y (INVx2_ASAP7_75t_SL)
        5    8.5496    0.0184    0.0334    0.9313 v place2802/Y (BUFx10_ASAP7_75t_L)
       32   29.4826    0.0816    0.0549    0.9862 v fanout13862/Y (BUFx4_ASAP7_75t_L)
       32   32.9422    0.0622    0.0772    1.0634 v place2801/Y (BUFx6f_ASAP7_75t_L)
        1    0.6373    0.0151    0.0820    1.1454 v _075924_/Y (AND3x1_ASAP7_75t_R)
        1    0.8875    0.0174    0.0220    1.1674 v _075925_/Y (AO21x1_ASAP7_75t_SL)
                       0.0174    0.0001    1.1676 v heap.stage[0].level.next_sibling[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1676   data arrival time
      ...  clock network to the capturing register
                       0.0121    0.0013    1.1986 ^ heap.stage[0].level.next_sibling[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.1706   clock uncertainty
                                 0.0179    1.1886   clock reconvergence pessimism
                                -0.0206    1.1680   library setup time
                                           1.1680   data required time
   -------------------------------------------------------------------------------------
                                           1.1680   data required time
                                          -1.1676   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0004   slack (MET)

Hold at FF in ``func`` (sign-off's ``hold.rpt``), a scan link between two
flops of different leaves:

.. code-block:: text

   Startpoint: heap.stage[4].level.write_data[83]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: heap.flops[4].pairs.read_data[16]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...  clock network to the launching register
                       0.0086    0.0009    0.1762 ^ heap.stage[4].level.write_data[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    3.4745    0.0251    0.0348    0.2111 v heap.stage[4].level.write_data[83]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0251    0.0003    0.2113 v heap.flops[4].pairs.read_data[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2113   data arrival time
      ...  clock network to the capturing register
                       0.0182    0.0051    0.2011 ^ heap.flops[4].pairs.read_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2091   clock uncertainty
                                -0.0112    0.1979   clock reconvergence pessimism
                                 0.0062    0.2041   library hold time
                                           0.2041   data required time
   -------------------------------------------------------------------------------------
                                           0.2041   data required time
                                          -0.2113   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0072   slack (MET)
