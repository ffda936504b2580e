Run 15: the 54% outline, the heap copies and port buffers at their pins
=======================================================================

Run 15 is ``make gds views`` of commit ``f761df4`` in a worktree with an empty
build folder, at the flow's six threads (eight for routing and the repair
stage). It is the first layout with the outline sized from the measured
growth, the first heap change (copies of the forwarding registers and of the
child select, commit ``6fe738d``) and the port buffers moved to their pins.
It kept the placement fanout bound of 32 and the 5 ps setup margin of
release 1.0.

Outline
-------

Runs 13 and 14 grew the cells from 10,311.0 um2 after the scan swap to
11,644.6 um2 in the final layout, a growth of 1.129 against the 1.16 that
sized their core, so they ended at 52.2%:

.. list-table::
   :header-rows: 1

   * - Stage of run 14
     - Cell area (um2)
     - Growth from the scan swap
   * - After the scan swap
     - 10,311.0
     - 1.000
   * - Placement, with repair and port buffers
     - 10,689.2
     - 1.037
   * - Clock tree, with hold repair
     - 11,508.9
     - 1.116
   * - Global route repair
     - 11,535.0
     - 1.119
   * - Post-route stage, final
     - 11,644.6
     - 1.129

The floorplan also took a 3:2 core, where the die is 3:2, which put the row
count one step high. With a growth of 1.13 and the core solved for a 3:2 die,
the die was 199.260 x 132.840 um (26,470.7 um2). That outline routed: global
route had no overflow and detailed route ended with no violations after 20.5
minutes.

.. list-table:: Global route, before repair
   :header-rows: 1

   * - Layer
     - Run 14 usage
     - Run 15 usage
   * - M2
     - 53.5%
     - 55.5%
   * - M3
     - 49.7%
     - 50.6%
   * - M4
     - 29.1%
     - 29.9%
   * - M5
     - 24.0%
     - 23.5%
   * - M6, M7
     - 7.3%, 2.7%
     - 7.7%, 2.5%
   * - Overflow
     - 0
     - 0

The final layout held 77,652 cells of 11,809.9 um2, a growth of 1.138, and its
utilization was 54.2%. Detailed routing used 557,164 um of wire (run 14:
560,758 um).

Fanout bound
------------

At placement the worst path was -0.6 ps after repair to the 5 ps margin, from
``survivor_fifo.read_ptr[3]`` to the sorter. It spent 550 ps in a chain of
fanout buffers: ``BUFx2`` cells with 27 to 32 loads each, one behind the
other, which the fanout bound of 32 had built on the read pointer's select.
Three trials of the resize stage on run 15's scanned database separate the
bound from the margin:

.. list-table::
   :header-rows: 1

   * - Trial
     - Fanout bound
     - Setup margin
     - Worst slack before repair
     - After detailed placement
     - Cells
     - Cell area (um2)
   * - Run 15
     - 32
     - 5 ps
     - -273.2 ps
     - -0.6 ps
     - 69,825
     - 10,870.1
   * - B
     - none
     - 5 ps
     - -94.2 ps
     - +3.8 ps
     - 67,886
     - 10,614.6
   * - C
     - none
     - 20 ps
     - -94.2 ps
     - +18.8 ps
     - 67,920
     - 10,618.5
   * - D
     - 32
     - 20 ps
     - -273.2 ps
     - +17.8 ps
     - 69,858
     - 10,874.4

The bound added 2,324 buffers and about 180 ps to the worst path before
repair. It had been set for one net of run 11 whose routed slew broke the
limit, and the post-route stage now repairs routed slew itself, so the bound
was taken out and the placement stages repair to 20 ps (run 16).

Liberty check
-------------

The port buffers were moved to their pins, and the Liberty check still failed
on ``ring_o_data[9]`` to ``[12]``: 3.3 to 4.7 ps apart at SS and 2.0 to 2.5 ps
at FF, against 2 ps or 2% (6 arcs at each corner). Their pins lay at x = 97.7
to 99.6 um on the south edge, under the level 7 register file, so the
legalizer put their buffers 5 to 8 um away beside it. The model gives
``ring_o_data[9]`` a pin capacitance of 1.53 fF, and its rise table read at
5 fF plus that figure gives 159.1 ps against the layout's 159.7 ps, where the
check reads it at 5 fF (155.1 ps). The wire behind the pin is therefore left
out of the delay tables. Commit ``b3414ca`` ends the ring and test pins 3 um
west of the register-file band.

The abstract step stopped with ``VDD feed point (30.0, 117.0) lies on no
pin``, because the feed points had moved with the lower bump rows while the
abstract script still placed its pins at the old rows. Commit ``e84350b``
derives the bump grid in one place for both.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - Setup at SS
     - Hold at FF
   * - Placement
     - -0.6 ps
     - -
   * - Clock tree
     - +4.0 ps
     - +4.8 ps
   * - Global route, after repair
     - -1.8 ps
     - +5.0 ps
   * - Detailed route
     - -6.5 ps
     - +0.6 ps
   * - Post-route stage, routed again
     - +6.5 ps
     - +7.4 ps

Clock skew at SS was 48.6 ps and the latest insertion 321.9 ps (clock report
on the final layout). No sign-off run was made on this layout.
