Run 22: closure at the 54% outline
==================================

Run 22 is ``make gds views`` of commit ``73470ab`` in a worktree, at the
flow's six threads (eight for routing and the repair stage). It is the first
layout with every change of this release: the heap copies and the forwarding
match a cycle early, no placement fanout bound with 20 ps of setup margin
before routing, the removal of rebuffer chains, the register files clocked
from their quadrant's tap at 285 ps, the ring and test pins west of the
register files, and the core sized with a growth of 1.10. Synthesis, the
floorplan and the pins were built in this run, and the stages from
placement on as well. The sign-off run on this build, ``signoff run
signoff/topk.toml -j 6`` after the worktree had moved to the release
candidate ``25de33e`` (which changes no flow input), passed every sign-off
item but ``record``. That item compares with ``runs/signoff.csv``, which
still held run 14's figures, and failed on the four figures of the smaller
outline (die, core and cell area, wire length), as expected. Run 23 rebuilt
the same layout from a clean checkout and recorded it.

The flow took 75.7 minutes from the floorplan to the views, 22.5 of them in detailed routing and 24.0
in the post-route stage.

Outline and area
----------------

The die is 196.020 x 130.680 um (25,615.9 um2) against the goal of 26,500
um2, and the final layout holds 73,003 cells of 11,293.0 um2 with 3,871 taps
and the ten register files, 53.9% of the core. The cells grew by 1.102 from
the scan swap to the final layout, against the 1.10 that sized the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 22
   * - Die
     - 201.690 x 134.460 um, 27,119.2 um2
     - 196.020 x 130.680 um, 25,615.9 um2
   * - Utilization, final
     - 52.2%
     - 53.9%
   * - Cells after the scan swap
     - 10,311.0 um2
     - 10,244.5 um2
   * - Cells at placement
     - 67,955, 10,689.2 um2
     - 65,779, 10,391.2 um2
   * - Cells, final
     - 75,861, 11,644.6 um2
     - 73,003, 11,293.0 um2
   * - Hold buffers added at the tree and global route
     - 4,132 and 83
     - 3,464 and 96
   * - Cells added by the post-route stage
     - 1,494
     - 1,393
   * - SLVT share, final
     - 12.0%
     - 14.7%
   * - Global-route overflow
     - 0
     - 0
   * - Wire after the post-route stage
     - 561,839 um
     - 531,844 um

Global route used 54.8% of M2, 51.1% of M3, 27.7% of M4, 23.8% of M5,
7.7% of M6 and 2.9% of M7, with no overflow. The congestion map
(``grt_congestion.png``, drawn from global route before repair) is hottest
over the prefilter's compaction near the west edge and around the level 7
and level 8 channels, at 80% to 90% of the capacity, and nowhere over it.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - Setup at SS
     - Hold
   * - Placement
     - +21.9 ps
     - -
   * - Clock tree
     - +19.9 ps
     - +4.8 ps
   * - Global route, before and after repair
     - -53.0 ps, +0.2 ps
     - -0.3 ps, +5.0 ps
   * - Detailed route
     - +9.1 ps
     - -0.2 ps at FF (one endpoint)
   * - Post-route stage, routed again
     - +8.4 ps
     - +7.7 ps at FF

The worst paths after global route ran from the level 8 register file to
level 7 write registers, and the post-route stage's sizing moved setup by
less than a picosecond there before it routed the block again. Sign-off
read the same setup slack, +8.4 ps at SS, on a path from a copy of the
forwarding match of level 0 through the compares to the read-ahead register
of level 2, and +6.6 ps of hold at FF.

Clock tree
----------

.. list-table:: Project's clock report on the final layout, mode func
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion delay to the latest clock pin
     - 326.1 ps
     - 218.5 ps
   * - Earliest clock pin, mean
     - 257.5 ps, 301.7 ps
     - 169.1 ps, 201.0 ps
   * - Skew over all clock pins
     - 68.7 ps
     - 49.4 ps
   * - Register-file clock pins
     - 257.5 to 277.1 ps
     - -
   * - Port register farthest from the mean
     - 19.7 ps
     - 14.1 ps

The register files are now the earliest clock pins, 24 to 44 ps ahead of the
registers' mean at SS, and the skew over all clock pins rose from 51.9 ps
(run 14) to 68.7 ps, inside the 80 ps target.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.0)
     - Run 22
   * - Setup at SS, TT and FF (func)
     - +0.4, +190.7, +247.5 ps
     - +8.4, +188.3, +248.4 ps
   * - Hold at SS, TT and FF (func)
     - +11.5, +11.0, +7.2 ps
     - +13.2, +10.3, +6.6 ps
   * - Static IR drop, VDD
     - 1.85% at ``clock_sram_9`` (148.3, 97.5)
     - 1.74% at ``heap.narrow[5].macro[1].regfile.macro`` (98.0, 103.4)
   * - Static IR drop, VSS
     - 2.13% at ``clkbuf_3_5_0_heap.stage[7].level.next_clock`` (148.2, 29.7)
     - 1.73% at ``clkbuf_0_heap.stage[8].level.write_clock`` (130.4, 21.1)
   * - Virus power
     - 100.8 mW
     - 100.8 mW
   * - Worst signal slew and capacitance
     - 0.264 ns, 16.4 fF
     - 0.278 ns at SS, 17.1 fF at FF (limits 0.32 ns, 23.04 fF)
   * - Clock-pin slew at TT
     - 54.4 ps
     - 48.5 ps (limit 60 ps)
   * - Port register farthest from the mean, SS
     - 18.7 ps
     - 18.2 ps (bar 47.15 ps)
   * - Mutants, control mutants
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Lines and branches covered
     - 99.73%, 99.77%
     - 99.74%, 99.77%

Cells by kind in the final layout, from the IR record's power groups:

.. list-table::
   :header-rows: 1

   * - Kind
     - Run 14
     - Run 22
   * - Register files
     - 10
     - 10
   * - Clock tree buffers and clock gates
     - 2,208
     - 2,225
   * - Registers
     - 15,491
     - 15,555
   * - Logic
     - 45,797
     - 45,353
   * - Repair buffers
     - 6,657
     - 4,918
   * - Hold buffers
     - 5,708
     - 4,952

The ``rtl`` item proved 15,707 of 15,739 registers' next states equal to the
RTL. The other 32 rest on 64 random runs of 20,000 cycles with no
difference: the ``word_low`` copies of level 0 and the ``write_word`` bits
of levels 1 to 7 above each level's word address, which stay zero for every
word that the level holds (run 14 left 28 such ``write_word`` bits to the
random runs).
