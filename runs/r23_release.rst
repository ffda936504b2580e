Run 23: release 1.1 build
=========================

Run 23 is ``make signoff`` in a fresh clone of commit ``2ab0311`` with an
empty build folder, at the flow's six threads (eight for routing and the
repair stage). The clone sat beside the locked testbench and limits, so that
sign-off compared them. ``signoff run signoff/topk.toml --release --out
build/signoff-release -j 6`` then judged the same build. The commit differs
from run 22's in no input of a layout stage: it adds the views of run 22,
the pending list, the IR record script's bump rows and documents.

Verdicts
--------

.. code-block:: text

   make signoff, signoff run --record:
   PASS  lock, rebuilt, size, structure, design, placement, crossings, grid,
         equiv, bench, coverage, lvs, parasitics, electrical, slack, corners,
         power, macros, rtl, ir, gatesim, routing, drc, mutants, exceptions,
         constrained, clocks, sdc, goals, faults
   N/A   frozen, antenna (the kit has no antenna rules), levels, record
         (16 figures written to runs/signoff.csv)
   SIGNOFF PASS topk: 30 passed; not applicable: frozen, antenna, levels, record

   signoff run --release:
   PASS  lock, rebuilt, size, structure, design, placement, crossings, grid,
         equiv, bench, coverage, lvs, parasitics, electrical, slack, corners,
         power, macros, rtl, ir, gatesim, routing, drc, mutants, exceptions,
         constrained, clocks, sdc, goals, faults, record
   N/A   frozen, antenna, levels
   SIGNOFF PASS topk: 31 passed; not applicable: frozen, antenna, levels

The lock item compared the locked testbench and limits (3 of 3 items) in
both runs. The release run took 2,388 s, planted the clock report's slow
fault as well, and all seven faults failed as they must. Its record item
compared the figures with the ``runs/signoff.csv`` that the first run had
written. Inside ``make signoff``, the project's own checks ran after its
sign-off run, beside the release run:

.. code-block:: text

   check floorplan: passed
   SCAN FLUSH PASS    15,488 flops in 17 chains
   XCHECK PASS        rtl and netlist
   CLOCK REPORT PASS  SS func: core_clk insertion 326.1 ps, skew 68.7 ps
   CELL MIX PASS      SLVT 10,724 of 73,003 cells, 14.69%; utilization 53.87%
   IR RECORD DONE     shifted bumps: VDD 1.861%, VSS 3.086% (estimate)
   LIBERTY CHECK PASS slow 0 of 3,748 arcs apart, fast 0 of 3,748

``make signoff`` exited 0 after 7,547 s (2 hours 6 minutes): 77 minutes of
flow and views, 34 minutes of sign-off and 14 minutes of checks.

Figures
-------

Every sign-off figure equals run 22's ("Run 22: closure at the 54% outline",
Sign-off figures): setup +8.4 ps at SS and hold +6.6 ps at FF, static IR
drop 1.74% on VDD and 1.73% on VSS at 100.8 mW, worst signal slew 0.278 ns
and capacitance 17.1 fF, clock-pin slew 48.5 ps at TT, mutants 29 of 30 and
17 of 20, and 99.74% of lines and 99.77% of branches covered. The ``rtl``
item again left 32 of 48,972 compare points to its random runs.

Repeatability
-------------

Every database of run 23 is bit-identical to run 22's, from synthesis through
placement, the clock tree, global and detailed routing, the post-route stage,
fill and the final database, DEF and netlist (``md5sum`` of each file), and so
are the LEF abstract and both Liberty models. The two GDS files have the same
length and differ in 1,170 bytes, all in the date fields of the library header
and of the 194 structure headers. The SPEF files differ in their ``*DATE``
line alone. Run 23's flow took 77.1 minutes, synthesis to views.

Worst paths
-----------

Setup at SS in ``func`` (sign-off's ``setup.rpt``), with the clock networks
left out:

.. code-block:: text

   Startpoint: heap.stage[0].level.forward.copy[2].match_high$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: heap.flops[2].pairs.read_data[38]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...  clock network to the launching register
                       0.0409    0.0030    0.3120 ^ heap.stage[0].level.forward.copy[2].match_high$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        7    6.9818    0.0955    0.1054    0.4174 ^ heap.stage[0].level.forward.copy[2].match_high$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    2.6168    0.0293    0.0118    0.4292 v _057236_/Y (INVx3_ASAP7_75t_SL)
       17   15.1921    0.0720    0.0584    0.4876 v place4996/Y (BUFx2_ASAP7_75t_L)
        8    6.9842    0.0387    0.0540    0.5416 v _057452_/Y (AND2x2_ASAP7_75t_L)
        1    0.5397    0.0174    0.0521    0.5937 v _067850_/Y (OR3x1_ASAP7_75t_R)
        1    0.7237    0.0118    0.0320    0.6257 v _067851_/Y (AND2x2_ASAP7_75t_R)
        1    1.4184    0.0212    0.0403    0.6660 v _067853_/Y (AO222x2_ASAP7_75t_SL)
        1    0.9248    0.0195    0.0394    0.7054 v _067855_/Y (AO222x2_ASAP7_75t_SL)
        1    2.5370    0.0247    0.0299    0.7354 v _067871_/Y (AO21x1_ASAP7_75t_SL)
        1    2.6628    0.0329    0.0400    0.7754 v _067882_/Y (AND4x1_ASAP7_75t_R)
        2    2.7064    0.0318    0.0472    0.8225 v _067897_/Y (OR4x1_ASAP7_75t_SL)
        1    1.0887    0.0156    0.0309    0.8535 v _067904_/Y (AND5x1_ASAP7_75t_SL)
        4    5.8753    0.0638    0.0313    0.8848 ^ _067905_/Y (NOR2x1_ASAP7_75t_SL)
        5    3.4603    0.0251    0.0152    0.9000 v _067906_/Y (INVx3_ASAP7_75t_SL)
        2    2.7586    0.0419    0.0219    0.9218 ^ _067911_/Y (AOI21x1_ASAP7_75t_SL)
       37   38.7226    0.1091    0.0534    0.9753 ^ place2994/Y (BUFx5_ASAP7_75t_L)
       19   17.3864    0.0620    0.1158    1.0911 ^ place2993/Y (BUFx4f_ASAP7_75t_L)
        1    1.1556    0.0145    0.0273    1.1184 ^ _068108_/Y (AND2x2_ASAP7_75t_SL)
        1    0.5550    0.0377    0.0083    1.1267 v _068109_/Y (AOI21x1_ASAP7_75t_SL)
        1    0.6598    0.0115    0.0385    1.1652 v hold12198/Y (BUFx2_ASAP7_75t_R)
                       0.0115    0.0001    1.1653 v heap.flops[2].pairs.read_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1653   data arrival time
      ...  clock network to the capturing register
                       0.0107    0.0002    1.2036 ^ heap.flops[2].pairs.read_data[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0280    1.1756   clock uncertainty
                                 0.0179    1.1935   clock reconvergence pessimism
                                -0.0198    1.1737   library setup time
                                           1.1737   data required time
   -------------------------------------------------------------------------------------
                                           1.1737   data required time
                                          -1.1653   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0084   slack (MET)

Hold at FF in ``func`` (sign-off's ``hold.rpt``), with the clock networks left
out. The worst hold is a scan input timed in ``func`` from its port budget,
which counts from the register nearest the mean clock arrival:

.. code-block:: text

   Startpoint: test_si[4] (input port clocked by core_clk)
   Endpoint: heap.request[8].states.stored[55][3]$_SDFFCE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...  clock network to the launching register
                       0.0188    0.0027    0.1733 ^ prefilter.surv_entry[345]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.1733 v input external delay
        1    0.6547    0.0050    0.0010    0.1743 v test_si[4] (in)
        1   17.3847    0.0480    0.0175    0.1918 v input6810/Y (BUFx2_ASAP7_75t_L)
                       0.0782    0.0207    0.2126 v heap.request[8].states.stored[55][3]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.2126   data arrival time
      ...  clock network to the capturing register
                       0.0201    0.0046    0.1962 ^ heap.request[8].states.stored[55][3]$_SDFFCE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.2042   clock uncertainty
                                 0.0000    0.2042   clock reconvergence pessimism
                                 0.0018    0.2060   library hold time
                                           0.2060   data required time
   -------------------------------------------------------------------------------------
                                           0.2060   data required time
                                          -0.2126   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0066   slack (MET)
