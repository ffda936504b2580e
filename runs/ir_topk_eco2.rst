IR drop record of topk_eco2
===========================

Each entry gives the worst static drop of each rail at the virus workload's power, as sign-off measured it, and an estimate with the bump grid shifted by half a pitch. The limit is 3% at 1.25 times that power.

6_final.odb, sign-off run of 2026-12-27 18:48 UTC, commit c5bc9fa with local changes
------------------------------------------------------------------------------------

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
     - 16.70
     - 2.382
     - 2.978
     - ``clock_sram_1``
     - (155.574, 33.75)
   * - VSS
     - sign-off
     - 15.90
     - 2.276
     - 2.845
     - ``heap.narrow[6].macro[1].regfile.macro``
     - (148.786, 103.776)
   * - VDD
     - estimate, design bumps
     - 15.65
     - 2.236
     - 2.795
     - ``clock_sram_1``
     - (155.574, 33.75)
   * - VSS
     - estimate, design bumps
     - 14.12
     - 2.017
     - 2.521
     - ``heap.narrow[6].macro[1].regfile.macro``
     - (148.786, 103.776)
   * - VDD
     - estimate, bumps shifted 25 um in x and y
     - 22.02
     - 3.146
     - 3.933
     - ``heap.narrow[6].macro[2].regfile.macro``
     - (148.786, 121.344)
   * - VSS
     - estimate, bumps shifted 25 um in x and y
     - 25.40
     - 3.628
     - 4.535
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
