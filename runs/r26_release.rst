Run 26: release 1.2 build
=========================

Run 26 is ``make signoff`` in a fresh clone of commit ``2d0a34a`` beside the
locked testbench and limits, with an empty build folder, at the flow's six
threads (eight for routing and the post-route stage), followed by
``signoff run signoff/topk.toml --release -j 6`` on the same build. ``make signoff`` took 7,184 s: 78 minutes of flow stages, 24 minutes of
sign-off, then the project's checks.

.. code-block:: text

   SIGNOFF PASS topk: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS topk: 31 passed; not applicable: frozen, antenna, levels

The first line ends ``make signoff``'s sign-off run, with ``--record``,
which wrote ``runs/signoff.csv``; the second ends the ``--release`` run
(2,113 s), in which lock passed 3 of 3 items against the locked testbench
and limits, rebuilt 5 of 5 (the LEF abstract, both Liberty models, the spare
list and the bump feed points), faults 7 of 7 and record 18 of 18.

Repeatability
-------------

Run 26's final database, DEF and netlist equal run 24b's bit for bit (MD5),
and every stage's database up to the repaired database of the post-route
stage equals run 24's. Run 24b was built in a worktree from a copy of run
24's stages up to detailed routing, and run 26 from an empty build folder,
so the release commit alone rebuilds its final database.
``runs/release_1.2.md5`` holds the three sums for ``make base``.

Worst paths
-----------

The worst setup path at SS runs from the level 8 register file to a level 7
write register. Launch and capture share the tree down to the heap's tap
``clock_tap_se_heap_gate_1``, so common-path pessimism removal gives back
28.5 ps (run 23's worst path got 17.9 ps back):

.. code-block:: text

   Startpoint: heap.level8[1].regfile.macro
   Endpoint: heap.stage[7].level.write_data[31]$_DFF_P_
        0.1612 ^ clock_htree_se_heap_0/Y (BUFx16f_ASAP7_75t_SL)
        0.1939 ^ clock_tap_se_heap_gate_1/Y (BUFx16f_ASAP7_75t_SL)
        0.2542 ^ clock_sram_4/Y (BUFx8_ASAP7_75t_SL)
        0.4982 v heap.level8[1].regfile.macro/rdata_out[49] (fakeregfile_128x64)
        1.1629 ^ heap.stage[7].level.write_data[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        1.1084 ^ clock_tap_se_heap_gate_1/Y (BUFx16f_ASAP7_75t_SL)
        1.1328 ^ heap.stage[7].level.write_gate.u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        1.2026 ^ heap.stage[7].level.write_data[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       -0.0280    1.1746   clock uncertainty
        0.0285    1.2031   clock reconvergence pessimism
                  0.0154   slack (MET)

The worst hold path at FF is a ring input into its port register, set by the
port budget, and no longer a scan input (run 23: ``test_si[4]`` at +6.6 ps).
Every scan input now reaches a register within 25 um of its pin, but the
ring chain's (125.5 um):

.. code-block:: text

   Startpoint: ring_i_node[1] (input port clocked by ring_clk)
   Endpoint: ring_station.ring_o_node[1]$_DFF_P_
        0.0369 v input external delay
        0.0494 v hold9334/Y (BUFx2_ASAP7_75t_R)
        0.0649 v ring_station.ring_o_node[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        0.0566   data required time
                 0.0083   slack (MET)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (release 1.1)
     - Run 26 (release 1.2)
   * - Die
     - 196.020 x 130.680 um, 25,615.9 um2
     - 197.640 x 131.760 um, 26,041.0 um2
   * - Utilization, final (cell mix)
     - 53.87%
     - 53.81%
   * - Cells, final, spares apart
     - 73,003
     - 72,890 and 1,957 spare cells
   * - SLVT share
     - 14.69%
     - 13.75%
   * - Setup at SS (sign-off)
     - +8.4 ps
     - +15.4 ps
   * - Hold at FF (sign-off)
     - +6.6 ps
     - +8.3 ps
   * - Clock insertion and skew at SS (clock report)
     - 326.1 ps, 68.7 ps
     - 322.3 ps, 70.4 ps
   * - Clock pin slew at TT (sign-off)
     - 48.5 ps
     - 53.3 ps, at a spare flip-flop
   * - Static drop, VDD and VSS (sign-off)
     - 1.74%, 1.73%
     - 1.82%, 2.21%
   * - Drop with the bumps shifted by half a pitch (estimate)
     - 1.86%, 3.09%
     - 1.99%, 3.07%
   * - Virus power
     - 100.8 mW
     - 101.3 mW
   * - Wire length (sign-off)
     - 531,844 um
     - 532,320 um
   * - Nets whose wires the post-route stage changed
     - every signal net routed again
     - 2,614 of 74,178 (2,531 routed, 83 neighbours)
   * - Global-route overflow, routing violations
     - 0, 0
     - 0, 0

Project checks
--------------

Every check of ``make signoff`` passed, and make reported no error:

.. code-block:: text

   pass scan/spares: 206 spare flops kept off the chains, 0 driving a net
   check floorplan: passed
   scan flush: 15488 flops in 17 chains flushed on 6_final.v
   SCAN FLUSH PASS
   XCHECK PASS
   CLOCK REPORT PASS
   cell mix: utilization 13257.1 of 24636.7 um2, 53.81% (target 54%, from 53.5% to 54.5%)
   CELL MIX PASS
   ir record: signoff VSS 15.50 mV, 2.209% (limit 2.4%, pass) at clock_htree_se_heap_2, (155.844, 29.16) um in the voltage file
   IR RECORD DONE
   liberty check: slow, 3748 arcs, 0 failed
   liberty check: fast, 3748 arcs, 0 failed
   LIBERTY CHECK PASS

Not checked
-----------

- No metal-only fix was made on this base, so sign-off's ``frozen`` item has
  judged none.
- The spare cells' use in a fix (taking a gate off its tie net, routing it)
  was not tried.
