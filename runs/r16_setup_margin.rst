Runs 16 and 17: no fanout bound, a 20 ps setup margin and rebuffer chains
=========================================================================

Run 16 is ``make gds views`` of commit ``6fc366f`` in a worktree, at the
flow's thread counts. It drops the placement fanout bound, repairs setup to
20 ps in placement, the clock tree and global routing, and sizes the core with
a growth of 1.12: the 1.129 of runs 13 and 14 less the 1.3 points that the
bound added at placement (run 15). The die was 198.450 x 132.300 um
(26,254.9 um2). Run 17 is commit ``c0d4c02``, which adds the removal of
rebuffer chains, on the same placed database.

Placement
---------

Placement repair reached +17.3 ps at SS after legalization, with 67,831 cells
(run 15: -0.6 ps with 69,825). The worst path before repair was -90.3 ps
(run 15: -273.2 ps).

Rebuffer chains
---------------

In run 16 the clock-tree stage's setup repair ended at +16.4 ps, but the
stage's report read -25.7 ps on one path, from
``heap.stage[6].level.next_index[3]`` to the scan input of
``heap.stage[6].level.next_index[5]``. The repair had strung 45 single-load
``rebuffer`` cells, 850 ps at SS, onto that scan link, a side load of a
critical net. After hold repair and legalization the link missed setup, and
global route read -45.3 ps there before repair. Run 16 was stopped in global
route.

``remove_rebuffer_chains`` (``flow/repair_procs.tcl``) takes out every chain
of three or more single-load rebuffers after each setup repair. In run 17 it
removed one chain of 39 in the clock-tree stage and none elsewhere.

.. list-table::
   :header-rows: 1

   * - Stage (flow's timer)
     - Run 16 setup at SS
     - Run 17 setup at SS
     - Run 17 hold, worst corner
   * - Placement
     - +17.3 ps
     - +17.3 ps
     - -
   * - Clock tree
     - -25.7 ps
     - +14.3 ps
     - +4.2 ps
   * - Global route, before repair
     - -45.3 ps
     - -47.8 ps (TNS -3,505 ps; run 15: -60.9 ps, TNS -13,309 ps)
     - -8.3 ps
   * - Global route, after repair
     - stopped
     - -11.5 ps (TNS -58.7 ps)
     - +5.0 ps
   * - Detailed route
     - stopped
     - -4.3 ps
     - -18.3 ps at SS, -13.3 ps at FF

Global route had no overflow in either run.

Forwarding hit
--------------

Run 17's worst paths after global route all started at a level's
``next_index`` bits, that is the index of the level below, and ran through
the 7-bit compare with the write word of the level below that, the hit's
buffers, the pair mux, the compares and the select (-11.5 ps to
``heap.stage[7].level.write_data[17]``, with every cell on the path already
SLVT). The upper six bits of both words are register outputs one cycle
earlier, so commit ``a972ad3`` registers their match a cycle ahead and
leaves only bit 0 in the stage's cycle. Run 17 was stopped in the post-route
stage, and run 18 builds that commit.
