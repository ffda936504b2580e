IR drop record of topk_fast_eco2
================================

Each entry gives the worst static drop of each rail at the virus workload's power, as sign-off measured it, and an estimate with the bump grid shifted by half a pitch. The limit is 3% at 1.25 times that power.

6_final.odb, sign-off run of 2026-12-27 18:56 UTC, commit 4443688
-----------------------------------------------------------------

The power is the sign-off run's (106.23 mW at 0.7 V, SRAMs included). The estimates are OpenROAD's analyze_power_grid with the platform's layer resistances, fed at 16 um squares under the pads, and are not sign-off figures.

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
     - 17.10
     - 2.438
     - 3.047
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 104.544)
   * - VSS
     - sign-off
     - 16.50
     - 2.363
     - 2.953
     - ``heap.narrow[6].macro[1].regfile.macro``
     - (148.786, 103.776)
   * - VDD
     - estimate, design bumps
     - 15.28
     - 2.183
     - 2.729
     - ``heap.narrow[5].macro[1].regfile.macro``
     - (98.026, 104.544)
   * - VSS
     - estimate, design bumps
     - 14.67
     - 2.095
     - 2.619
     - ``heap.narrow[6].macro[1].regfile.macro``
     - (148.786, 103.776)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 22.94
     - 3.278
     - 4.097
     - ``heap.narrow[6].macro[2].regfile.macro``
     - (148.786, 121.344)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 23.37
     - 3.338
     - 4.173
     - ``clock_sram_1``
     - (155.574, 33.48)

Power by group, from the sign-off run's instances (the register files with their added figure):

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share (%)
   * - register files
     - 10
     - 81.92
     - 77.1
   * - clock tree and gates
     - 2,217
     - 9.60
     - 9.0
   * - registers
     - 15,765
     - 9.47
     - 8.9
   * - logic
     - 47,583
     - 3.15
     - 3.0
   * - repair buffers
     - 5,006
     - 1.75
     - 1.7
   * - hold buffers
     - 5,443
     - 0.34
     - 0.3
   * - fill and taps
     - 383,870
     - 0.00
     - 0.0
