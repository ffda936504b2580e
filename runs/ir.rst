IR drop record
==============

Each entry gives the worst static drop of each rail at the virus workload's power, as sign-off measured it, and an estimate with the bump grid shifted by half a pitch. The limit is 3% at 1.25 times that power.

``scripts/ir_record.py`` has no fault in the sign-off configuration. It reads
the report of a finished sign-off run, while the faults of a run are planted
before that run has written its report, in a build whose sign-off folder the
run emptied at its start, so no clean copy holds an input that it passes on.
Its bad input is kept in ``tests/cases/ir_record_without_ir``, the report of
a run that left the ir check out. With it the script stops before writing an
entry:

.. code-block:: text

   $ python3 scripts/ir_record.py --signoff tests/cases/ir_record_without_ir
   ir record: .../tests/cases/ir_record_without_ir/report.json has no ir check
   IR RECORD FAIL

Run 09, sign-off run of 2026-12-25 13:53 UTC
--------------------------------------------

The layout is run 09's, made before the via-stack change of the grid. The
grid has M1 and M2 rails, M5 straps every 10.8 um, the M8 and M9 mesh and
an M5 to M7 grid over each register file.

The power is the sign-off run's (101.01 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 48.60
     - 6.936
     - 8.670
     - ``heap.narrow[6].macro[1].regfile.macro``
     - (152.836, 107.232)
   * - VSS
     - sign-off
     - 51.80
     - 7.402
     - 9.253
     - ``heap.level8[1].regfile.macro``
     - (179.356, 18.72)
   * - VDD
     - estimate, design bumps
     - 43.05
     - 6.150
     - 7.687
     - ``heap.narrow[6].macro[1].regfile.macro``
     - (152.836, 107.232)
   * - VSS
     - estimate, design bumps
     - 42.01
     - 6.002
     - 7.502
     - ``heap.level8[1].regfile.macro``
     - (179.356, 18.72)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 33.99
     - 4.855
     - 6.069
     - ``heap.narrow[6].macro[2].regfile.macro``
     - (152.836, 124.032)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 48.55
     - 6.935
     - 8.669
     - ``heap.level7[1].regfile.macro``
     - (124.546, 16.08)

Grid change, estimate on run 09's layout
----------------------------------------

The committed grid (M8 and M9 straps of 2.0 um with 1.0 um spacing, M5 straps
every 5.4 um, register-file grids of M5 every 0.54 um and M6 and M7 every
1.6 um) was built on run 09's final layout with its signal wires removed and
solved with sign-off's resistance table, per-instance power (101.01 mW) and
feed-point rule. The same estimate on run 09's own grid gave 48.55 and
51.82 mV, against sign-off's 48.6 and 51.8 mV. These are estimates, not
sign-off figures, and the layout is not the one that will be signed off.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - estimate, design bumps
     - 14.89
     - 2.128
     - 2.660
     - ``clock_sram_9``
     - (148.34, 97.47)
   * - VSS
     - estimate, design bumps
     - 14.87
     - 2.124
     - 2.655
     - ``clock_tap_se_egress``
     - (150.77, 37.26)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 12.33
     - 1.761
     - 2.201
     - ``clock_sram_4``
     - (173.72, 33.75)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 24.17
     - 3.453
     - 4.316
     - ``clock_tap_se_gate_38``
     - (150.71, 37.26)

With the bumps shifted, the VSS bumps lie only at y = 75 and 125 um, so
nothing feeds VSS near the south band of register files. The mesh is at the
rules' widest and closest already, so only the bump map could improve that
case.

6_final.odb, sign-off run of 2026-12-25 19:04 UTC, commit cb8298d with local changes
------------------------------------------------------------------------------------

This is run 11 (make signoff). The local change is the runs/signoff.csv that the same run wrote with --record. The power is the sign-off run's (101.02 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 20.30
     - 2.901
     - 3.627
     - ``clock_htree_ne_0``
     - (148.068, 100.17)
   * - VSS
     - sign-off
     - 17.70
     - 2.530
     - 3.163
     - ``clock_htree_se_0``
     - (150.768, 37.26)
   * - VDD
     - estimate, design bumps
     - 19.74
     - 2.820
     - 3.524
     - ``clock_htree_ne_0``
     - (148.068, 100.17)
   * - VSS
     - estimate, design bumps
     - 16.50
     - 2.357
     - 2.946
     - ``clock_htree_se_0``
     - (150.768, 37.26)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 16.27
     - 2.325
     - 2.906
     - ``clock_htree_ne_0``
     - (148.068, 100.17)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 24.65
     - 3.521
     - 4.401
     - ``clock_htree_se_0``
     - (150.768, 37.26)

6_final.odb, sign-off run of 2026-12-25 21:58 UTC, commit f3c0439 with local changes
------------------------------------------------------------------------------------

This is run 13 (make signoff of commit f3c0439), the first layout with the spread H-tree, the scan order by leaf and the smaller hold repair. The local change is the runs/signoff.csv that the same run wrote with --record. The power is the sign-off run's (100.84 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 13.00
     - 1.852
     - 2.315
     - ``clock_sram_9``
     - (148.338, 97.47)
   * - VSS
     - sign-off
     - 14.90
     - 2.133
     - 2.666
     - ``clkbuf_3_5_0_heap.stage[7].level.next_clock``
     - (148.176, 29.7)
   * - VDD
     - estimate, design bumps
     - 12.42
     - 1.774
     - 2.217
     - ``clock_sram_9``
     - (148.338, 97.47)
   * - VSS
     - estimate, design bumps
     - 13.60
     - 1.943
     - 2.429
     - ``clkbuf_3_5_0_heap.stage[7].level.next_clock``
     - (148.176, 29.7)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 11.36
     - 1.623
     - 2.029
     - ``clock_sram_4``
     - (173.718, 33.75)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 21.68
     - 3.096
     - 3.871
     - ``clkbuf_3_5_0_heap.stage[7].level.next_clock``
     - (148.176, 29.7)

The clock tree change between run 11 and run 13 moved the worst points off
the stacked quadrant buffers:

.. list-table::
   :header-rows: 1

   * - Rail
     - Before (run 11, stacked tree buffers)
     - After (run 13, spread tree buffers)
   * - VDD, sign-off
     - 2.901% at ``clock_htree_ne_0`` (148.068, 100.17)
     - 1.852% at ``clock_sram_9`` (148.338, 97.47)
   * - VSS, sign-off
     - 2.530% at ``clock_htree_se_0`` (150.768, 37.26)
     - 2.133% at ``clkbuf_3_5_0_heap.stage[7].level.next_clock`` (148.176, 29.7)
   * - VDD, bumps shifted by half a pitch
     - 2.325% at ``clock_htree_ne_0``
     - 1.623% at ``clock_sram_4`` (173.718, 33.75)
   * - VSS, bumps shifted by half a pitch
     - 3.521% at ``clock_htree_se_0``
     - 3.096% at ``clkbuf_3_5_0_heap.stage[7].level.next_clock``

With the bumps shifted, VSS at 1.25 times the power (3.87%) still exceeds
3%, because no VSS bump then lies near the south band of register files.

Power by group, from the sign-off runs' instances (each register file with
its added 2.0 mW; ``scripts/ir_record.py`` writes this table from run 14 on):

.. list-table::
   :header-rows: 1

   * - Group
     - Run 11 instances
     - Run 11 (mW)
     - Run 13 instances
     - Run 13 (mW)
   * - Register files
     - 10
     - 78.69
     - 10
     - 78.69
   * - Clock tree and gates
     - 2,239
     - 8.88
     - 2,208
     - 8.79
   * - Registers
     - 15,491
     - 8.60
     - 15,491
     - 8.54
   * - Other logic
     - 45,797
     - 2.38
     - 45,797
     - 2.36
   * - Repair buffers
     - 4,573
     - 1.97
     - 6,657
     - 2.12
   * - Hold buffers
     - 18,240
     - 0.50
     - 5,708
     - 0.33
   * - Total
     -
     - 101.02
     -
     - 100.84

The clock tree rebuild of run 10 (commit ``81b79cb``) has no entry of its
own: run 10 ran no sign-off IR check, and run 11 combines that tree with the
grid change and the post-route repair.

6_final.odb, sign-off run of 2026-12-25 23:49 UTC, commit 4830863 with local changes
------------------------------------------------------------------------------------

This is run 14, the release build. The local change is the runs/signoff.csv that the same run wrote with --record. Its layout is bit-identical to run 13's, and so are its figures. The power is the sign-off run's (100.84 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 13.00
     - 1.852
     - 2.315
     - ``clock_sram_9``
     - (148.338, 97.47)
   * - VSS
     - sign-off
     - 14.90
     - 2.133
     - 2.666
     - ``clkbuf_3_5_0_heap.stage[7].level.next_clock``
     - (148.176, 29.7)
   * - VDD
     - estimate, design bumps
     - 12.42
     - 1.774
     - 2.217
     - ``clock_sram_9``
     - (148.338, 97.47)
   * - VSS
     - estimate, design bumps
     - 13.60
     - 1.943
     - 2.429
     - ``clkbuf_3_5_0_heap.stage[7].level.next_clock``
     - (148.176, 29.7)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 11.36
     - 1.623
     - 2.029
     - ``clock_sram_4``
     - (173.718, 33.75)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 21.68
     - 3.096
     - 3.871
     - ``clkbuf_3_5_0_heap.stage[7].level.next_clock``
     - (148.176, 29.7)

Power by group, from the sign-off run's instances (the register files with their added figure):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share (%)
   * - register files
     - 10
     - 78.69
     - 78.0
   * - clock tree and gates
     - 2,208
     - 8.79
     - 8.7
   * - registers
     - 15,491
     - 8.54
     - 8.5
   * - logic
     - 45,797
     - 2.36
     - 2.3
   * - repair buffers
     - 6,657
     - 2.12
     - 2.1
   * - hold buffers
     - 5,708
     - 0.33
     - 0.3
   * - fill and taps
     - 420,682
     - 0.00
     - 0.0

6_final.odb, sign-off run of 2026-12-26 08:57 UTC, commit 2ab0311 with local changes
------------------------------------------------------------------------------------

The power is the sign-off run's (100.79 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

This is run 23, the release 1.1 build, with the outline of 196.02 x 130.68 um
and the bump rows moved to 22.5 um (VDD) and 47.5 um (VSS). The local change
is the runs/signoff.csv that the same run wrote with --record. The grid
itself (straps, pitches and vias) is the one of run 13. The drop against
release 1.0 (run 14), both at 100.8 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 14
     - Run 23
   * - VDD, sign-off
     - 1.852% at ``clock_sram_9`` (148.338, 97.47)
     - 1.741% at ``heap.narrow[5].macro[1].regfile.macro`` (98.026, 103.44)
   * - VSS, sign-off
     - 2.133% at ``clkbuf_3_5_0_heap.stage[7].level.next_clock`` (148.176, 29.7)
     - 1.735% at ``clkbuf_0_heap.stage[8].level.write_clock`` (130.356, 21.06)
   * - VDD, bumps shifted 25 um, estimate
     - 1.623%
     - 1.861%
   * - VSS, bumps shifted 25 um, estimate
     - 3.096%
     - 3.086%

VSS fell by 0.40 points and VDD by 0.11 points. The worst VDD point is now a
level 5 register file, and the worst VSS point the first clock buffer of the
level 8 write registers. What moved the drop between the two layouts was not
analysed. With the bumps shifted, VSS still misses 2.4%, so the block must
sit on the bump grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 12.20
     - 1.741
     - 2.177
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 103.44)
   * - VSS
     - sign-off
     - 12.10
     - 1.735
     - 2.168
     - ``clkbuf_0_heap.stage[8].level.write_clock``
     - (130.356, 21.06)
   * - VDD
     - estimate, design bumps
     - 10.86
     - 1.551
     - 1.939
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 103.44)
   * - VSS
     - estimate, design bumps
     - 11.13
     - 1.590
     - 1.988
     - ``clkbuf_0_heap.stage[8].level.write_clock``
     - (130.356, 21.06)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 13.03
     - 1.861
     - 2.326
     - ``clock_sram_5``
     - (142.668, 127.17)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 21.60
     - 3.086
     - 3.857
     - ``clkbuf_0_heap.stage[8].level.write_clock``
     - (130.356, 21.06)

Power by group, from the sign-off run's instances (the register files with their added figure):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share (%)
   * - register files
     - 10
     - 78.69
     - 78.1
   * - clock tree and gates
     - 2,225
     - 9.00
     - 8.9
   * - registers
     - 15,555
     - 8.63
     - 8.6
   * - logic
     - 45,353
     - 2.49
     - 2.5
   * - repair buffers
     - 4,918
     - 1.70
     - 1.7
   * - hold buffers
     - 4,952
     - 0.28
     - 0.3
   * - fill and taps
     - 382,443
     - 0.00
     - 0.0

6_final.odb, sign-off run of 2026-12-26 16:39 UTC, commit 2d0a34a with local changes
------------------------------------------------------------------------------------

The power is the sign-off run's (101.28 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

This is run 26, the release 1.2 build, with the outline of 197.64 x 131.76 um
for the spare cells and the bump rows moved to 23.5 um (VDD) and 48.5 um
(VSS). The local change is the runs/signoff.csv that the same run wrote with
--record. The grid itself is the one of run 13. The clock tree changed: the
heap's stage logic has quadrant buffers and taps of its own on the east
side, and each register file's clock buffer hangs on the tap of its capture
gate. The drop against release 1.1 (run 23):

.. list-table::
   :header-rows: 1

   * - Rail
     - Run 23
     - Run 26
   * - VDD, sign-off
     - 1.741% at ``heap.narrow[5].macro[1].regfile.macro`` (98.026, 103.44)
     - 1.821% at ``heap.narrow[5].macro[1].regfile.macro`` (98.026, 104.544)
   * - VSS, sign-off
     - 1.735% at ``clkbuf_0_heap.stage[8].level.write_clock`` (130.356, 21.06)
     - 2.209% at ``clock_htree_se_heap_2`` (155.844, 29.16)
   * - VDD, bumps shifted 25 um, estimate
     - 1.861%
     - 1.993%
   * - VSS, bumps shifted 25 um, estimate
     - 3.086%
     - 3.068%

VSS rose by 0.47 points. Its worst point is now one of the heap's new
quadrant buffers, beside the level 8 register files and their clock
buffers (``clock_sram_1`` is the worst point of both estimates), where the
new branches put several strong clock buffers in the south band. The drop
still passes 2.4%, with 0.19 points to spare. With the bumps shifted, VSS
misses 2.4% as before, so the block must sit on the bump grid.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 12.70
     - 1.821
     - 2.276
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 104.544)
   * - VSS
     - sign-off
     - 15.50
     - 2.209
     - 2.762
     - ``clock_htree_se_heap_2``
     - (155.844, 29.16)
   * - VDD
     - estimate, design bumps
     - 11.47
     - 1.639
     - 2.049
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 104.544)
   * - VSS
     - estimate, design bumps
     - 14.07
     - 2.010
     - 2.513
     - ``clock_sram_1``
     - (155.574, 34.02)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 13.95
     - 1.993
     - 2.491
     - ``clock_sram_1``
     - (155.574, 33.75)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 21.48
     - 3.068
     - 3.835
     - ``clock_sram_1``
     - (155.574, 34.02)

Power by group, from the sign-off run's instances (the register files with their added figure):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share (%)
   * - register files
     - 10
     - 78.69
     - 77.7
   * - clock tree and gates
     - 2,214
     - 9.25
     - 9.1
   * - registers
     - 15,761
     - 8.85
     - 8.7
   * - logic
     - 46,794
     - 2.49
     - 2.5
   * - repair buffers
     - 5,000
     - 1.71
     - 1.7
   * - hold buffers
     - 5,078
     - 0.29
     - 0.3
   * - fill and taps
     - 389,509
     - 0.00
     - 0.0

6_final.odb, sign-off run of 2026-12-26 21:51 UTC, commit 83011b5
-----------------------------------------------------------------

The power is the sign-off run's (101.28 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Source
     - Worst drop (mV)
     - Share of supply (%)
     - Share at 1.25 x (%)
     - Instance
     - Location (um)
   * - VDD
     - sign-off
     - 12.70
     - 1.821
     - 2.276
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 104.544)
   * - VSS
     - sign-off
     - 15.50
     - 2.209
     - 2.762
     - ``clock_htree_se_heap_2``
     - (155.844, 29.16)
   * - VDD
     - estimate, design bumps
     - 11.47
     - 1.639
     - 2.049
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 104.544)
   * - VSS
     - estimate, design bumps
     - 14.07
     - 2.010
     - 2.513
     - ``clock_sram_1``
     - (155.574, 34.02)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 13.95
     - 1.993
     - 2.491
     - ``clock_sram_1``
     - (155.574, 33.75)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 21.48
     - 3.068
     - 3.835
     - ``clock_sram_1``
     - (155.574, 34.02)

Power by group, from the sign-off run's instances (the register files with their added figure):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share (%)
   * - register files
     - 10
     - 78.69
     - 77.7
   * - clock tree and gates
     - 2,214
     - 9.25
     - 9.1
   * - registers
     - 15,761
     - 8.85
     - 8.7
   * - logic
     - 46,794
     - 2.49
     - 2.5
   * - repair buffers
     - 5,000
     - 1.71
     - 1.7
   * - hold buffers
     - 5,078
     - 0.29
     - 0.3
   * - fill and taps
     - 389,509
     - 0.00
     - 0.0
