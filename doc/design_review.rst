Sawfly-TOPK design review
=========================

The plan was reviewed before any design work (R1 to R12), and the second set
of cases (S1 to S4) was taken up later. T1 is a change made after release 1.0
for a timing fault that the layout showed. E1 to E3 come from the review of
metal-only change 1, made on its first mapping (one spare OR2, ten nets),
which run 27a routed. F1 to F5 are the faults found in the plan of the
1.12 GHz grade before its layout, and G1 to G8 come from the review of that
plan's first text, made after the timing study (run 30). H1 to H8 come from
the review of metal-only change 2, made on the plan's text after runs 39 to
41's layouts and before their sign-off runs ended. Each row gives the
failing case, its
severity, the fix now in "Sawfly-TOPK plan", and the test or run that covers
it. Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An ascending query with K = 3 over keys 7, 2, 9, 4 kept 2, 4, 7, and popping the min-heap sent 7, 4, 2, the reverse of the query's order.
     - High
     - The drain is an in-place heapsort (each pop moves the last active slot to the root and writes the popped row into the freed slot), then a read-out pass sends slots 1 to N best first.
     - ``+test=directed_cases``, ``+test=random_queries``, and the model test ``test_order_follows_query_direction``
   * - R2
     - The root state powered up as ROW with a high key, and for three cycles after START the threshold dropped every row of a short query below it. A core reset in mid-query did the same.
     - High
     - Every threshold stage is cleared to EMPTY at a query start and at a core reset.
     - ``+test=directed_cases`` (rows in the first cycles after START), ``+test=core_reset_phases`` (a query below the old K-th best after a core reset in each phase)
   * - R3
     - With K = 511 and random keys, rows kept surviving at rate K/n long after the heap was full, so the first 1,000 cycles took about 850 rows and the power window ran at a tenth of the virus rate.
     - High
     - The virus run opens with 511 keys above 2^31. The throughput and power windows start once they are admitted and the FIFO has settled.
     - ``+test=virus_workload``, which prints ``virus_rows_per_kcycle`` and the window times that the power check uses
   * - R4
     - A masked write of one sibling of a level 5 or 6 word, with a same-edge read of that word, left bits 64 to 91 of the other sibling to the middle macro's read-during-write output.
     - Medium
     - Every register-file write is a whole pair, each operation carries its node's sibling, and forwarding covers the whole word.
     - ``+test=virus_workload`` and ``+test=random_queries``, back-to-back operations down one path, and every run, whose macro models return X on a read of the word being written and stop the run at such a read
   * - R5
     - For two ring cycles after START the engine state still read DONE, and a poll then returned the previous query's count or a changing bus.
     - Medium
     - The station reports BUSY from the rise of the request until it has seen the code leave DONE or IDLE, and the core shows BUSY while its acknowledge is high.
     - ``+test=ring_registers`` (STATUS in every ring cycle after START, after a query with 7 rows kept)
   * - R6
     - Five query phases did not fit a 2-bit Gray code, so a core reset from INGEST moved both bits or forced the code shared with DONE, and the ring read a false DONE.
     - High
     - The code is RESET 00, IDLE 01, BUSY 11, DONE 10, and the station takes a code only after two equal reads.
     - ``+test=core_reset_phases``, and ``+test=state_reads`` (codes read once, from ``test_mode`` toggled each ring cycle and from DONE cut short by a core reset)
   * - R7
     - A START request stayed high through a core reset and was accepted again in the first cycle after it, so the query restarted with rows missing. A CONFIG write during a long core reset was sampled half-changed.
     - High
     - The station refuses START and CONFIG while it reads RESET or BUSY, withdraws a pending request when it reads RESET, and refuses CONFIG from the rise of the request until the acknowledge falls. The core accepts only after seeing the request low, and shows RESET until then.
     - ``+test=core_reset_start``, and ``+test=ring_registers`` (CONFIG 1 to 8 ring cycles after START)
   * - R8
     - A core reset cleared the MBIST done flag and result bits together while the TAP's synchronized done still read 1, so a capture in that window reported a pass. The result count had the same fault.
     - High
     - The count and the MBIST result bits are not reset. They change only when a START or an MBIST request is accepted, and a reset clears only their valid flags.
     - ``+test=mbist_resets`` (captures after MBIST done), ``+test=core_reset_phases`` (COUNT beside STATUS in DONE)
   * - R9
     - With func and mbist both at ``test_mode`` 0, a JTAG host could start MBIST during INGEST and overwrite levels 5 to 8, and the func constraints assumed a constant that the TAP could change.
     - High
     - mbist is ``test_mode`` 1 and ``test_se`` 0. ``test_mode`` gates the MBIST start and the BIST mux select, and while it is 1 the core refuses START and holds ``s_axis_tready`` low.
     - ``+test=mbist``
   * - R10
     - The bump map gave six VDD bumps against twelve VSS, and all ten register files (20 mW) drew from the two VDD bumps at x = 125 um, about 10 mW each, which scaled to about 3.3% against the 2.4% limit.
     - High
     - VSS bumps at (50 + 50i, 50 + 50j) um, the macros spread over at least two VDD bump columns with no bump feeding more than about 5 mW, an M5 to M7 grid over every macro, a vectorless virus power estimate on the placed design and an IR estimate with the bump grid shifted by half a pitch.
     - The macro script's SRAM power per bump, and the IR record at each grid or clock-tree change
   * - R11
     - The skew target did not cover the port registers, and the far-west ingress registers, the longest leaves, could arrive 60 ps late inside an 80 ps skew.
     - High
     - Every port register within 30 ps of the mean arrival, clock taps of their own for the ingress and egress slices, and every gated net listed and balanced.
     - The project's clock script at each corner on the final layout, and the sign-off clock check
   * - R12
     - An RVT tree from the northeast corner to the far-west leaves was estimated at about 380 ps against the 350 ps cap.
     - Medium
     - LVT or SLVT clock buffers and clock gate cells by name, flip-flops kept out of SLVT so that the share stays under 32%, and insertion budgeted by segment.
     - Insertion by segment in the clock-tree run record, and the project's SLVT share script
   * - S1
     - A core reset during an MBIST start left the TAP's request high. After the reset the core would not accept a request that it had not seen low, and the TAP waited for an acknowledge that never came, so MBIST could not be started again.
     - High
     - The core raises an abort flag while it is in reset, before it has seen the request low, or when it meets a request with ``test_mode`` at 0, and holds it until the request falls. The TAP then withdraws its request and sets ABORTED.
     - ``+test=mbist_resets`` (a core or TAP reset at each step of the MBIST handshake, each followed by a checked run)
   * - S2
     - A START written while ``test_mode`` was 1 either left the ring station waiting on a request that the core refused, or ran as a query once ``test_mode`` fell.
     - High
     - The engine code is RESET while ``test_mode`` is 1, so the station refuses the START and withdraws a pending one, and the core disarms a request met in test mode.
     - ``+test=mbist`` (START in test mode, ``test_mode`` raised a few core cycles after START, and falling with a START pending)
   * - S3
     - ``s_axis_tready`` and ``m_axis_tvalid`` followed the asynchronous reset pin through logic, so they could glitch, and a transfer could be taken while the logic behind the port was in reset.
     - Medium
     - Both are flip-flops on the synchronized reset. They fall at most six ``core_clk`` edges after ``core_rst_n`` falls, and a transfer in that interval is discarded.
     - The testbench's flag monitor, which runs in every run and fails if either flag is still high at the sixth ``core_clk`` edge of a core reset or changes away from a rising edge, with resets in mid-traffic on both streams in ``+test=core_reset_phases`` and ``+test=resets_together``
   * - S4
     - With the rising opening of the virus run, a later entry of a sorted batch could meet two earlier ones as children at level 7 and stop there, so not every survivor in the power window sifted to level 8.
     - Medium
     - The opening order is chosen with the model (keys by bit-reversed rank), and the model checks that every maximum reaches level 8.
     - ``python3 model/topk_model.py virus``, which fails on any maximum above level 8, and ``+test=virus_workload``
   * - T1
     - Run 14's worst setup path (+0.4 ps at SS) ran from ``heap.stage[1].level.write_valid`` to ``heap.stage[0].level.next_sibling[17]`` and spent about 260 ps in two buffer trees of 30 to 32 loads each, because the forwarding hit selected the whole 132-bit pair and the child select drove the whole 64-bit entry.
     - Medium
     - Each level with children registers the match of the upper six word bits a cycle early, from the neighbouring levels' next state, in four copies, so only bit 0 of the index is compared in the stage's cycle and each hit copy selects a 16-bit slice of both entries. Four copies of the select logic (``topk_heap_select``) drive the node and sibling multiplexers, one slice each. The ports and the cycle behaviour are unchanged.
     - Every testbench run, unchanged, with mutants (29 of 30, 17 of 20 control) and coverage (99.74% of lines, 99.77% of branches) at commit ``a972ad3``; sign-off's ``rtl``, ``equiv`` and ``gatesim`` items on the final layout of run 23 (the release build)
   * - E1
     - The first mapping rewired four nets that release 1.2 routes partly on M4 (inverted COUNT bits 8 and 9, the frame select and the address term, 12.2 um of M4 and nine V3 cuts). The post-route stage removes a changed net's whole wire, so M4 and V3 changed whatever the new wires used, and a trial route with guides on M1 to M3 still put one net on M4. The plan claimed that the change needed nothing above M3.
     - High
     - The mapping now changes only nets that the base routes on M2 and M3 (five spare cells, 13 nets), so no base wire on M4 or above is removed. The router still takes nine short M4 jogs, and limiting it to M2 and M3 stops on the clock trunk (``DRT-0415``), so the plan names M1 to M4 and V1 to V3 as changed and the frozen check keeps every layer from V4 up.
     - Sign-off's ``frozen`` item of ``topk_eco1`` (18 of 18 in run 27d), and the layer count in "Run 27: metal-only change 1"
   * - E2
     - The plan put the changed nets within 10 um of each other. In the first mapping inverted COUNT bit 8 spanned 12.8 um and the ERR_ADDR gate sat 18.4 um from ``count_held[8]``.
     - Low
     - The plan now gives the spans from the tie stage's guide report, at most 8.0 by 2.9 um in the present mapping.
     - ``make eco1-tie``, whose log gives each changed net's guide box
   * - E3
     - Two comments of the first mapping script said that the count term was 1 at address 0 and that the spare OR2 took the true COUNT bit. Wired as they said, a read of COUNT = 256 at address 4 would return bit 8 as 0.
     - Low
     - The script wires the inverted bit, and its comments now say that the term is 0 at address 0 and name the inverted bit.
     - An exhaustive table of the three changed next-state functions over their 24 inputs, from the cells' Liberty functions, against the patched RTL, for both mappings (no row differs); sign-off's ``equiv`` and ``rtl`` items of ``topk_eco1``
   * - F1
     - Release 1.2's layout timed at 893 ps missed by 34.6 ps on the path from a level 8 register file to stage 7's write data, whose gates were already SLVT, whose select was already formed once a slice, and whose register files were already the earliest clock pins. An SLVT capture flip-flop saves about 3 ps.
     - High
     - The plan's first fix was useful skew on the capture side, after a timing study. The study (run 30) and run 32 showed that the skew breaks the clock limits (G1), so the grade takes an RTL patch instead (``grades/fast/rtl.patch``): the pair write is formed in each select copy with the drain and the node's half as early qualifiers, one and-or gate after the node in place of two multiplexers.
     - ``make timing-study`` (run 30); ``make fast-patch-equiv`` (every level equal, a planted fault caught); the release 1.3 testbench on the patched RTL (17 of 17); placement +21.0 ps and the tree +21.0 ps at SS (run 34); sign-off of run 35, setup +14.2 ps at SS in func and mbist and hold +7.6 ps at FF
   * - F2
     - Release 1.2's layout uses 53.81% of the fixed die against a utilization check that failed above 54.5%, while synthesis at 893 ps, deeper repair and hold buffers all add area.
     - High
     - The grade's budget is 55% in the same die, checked at the first synthesis with a growth of 1.10. The cell-mix check holds the grade to 55% and the other levels to 54% plus or minus half a point.
     - Floorplan plans of 54.0% (run 32), 55.2% (run 33, the patch's first form, replaced) and 54.5% (runs 34, 35); the cell-mix check on run 35's final layout, 54.50% (at most 55%)
   * - F3
     - Scaling run 26's VSS drop of 2.21% by the power gave about 2.33% against 2.4%, but the same grid had read 2.13%, 1.74% and 2.21% on three layouts, and a strap added after sign-off would cost a reroute.
     - Medium
     - The grid is decided on the grade's clock-tree database by ``make ir-estimate``, corrected by its offset to sign-off measured on release 1.3's clock-tree database (VDD +0.182, VSS +0.062 points), with straps at the floorplan above 2.2%. Runs 32 and 34 read VSS 2.249% and 2.292%, so three M5 pairs were added across the level 8 channel (``PDN_M5_INFILL``).
     - ``runs/ir_topk_fast.rst`` (each grid and tree); run 35's clock-tree estimate (VDD 1.895%, VSS 1.934%) and sign-off IR (VDD 1.90%, VSS 2.11%)
   * - F4
     - Scaling the 470 ps egress budget with the period would pass an output that reaches the result writer 24 ps late, since the budget is mostly wire across the chip.
     - Medium
     - The port budgets stay absolute (380 ps ingress, 470 ps egress) in the grade's limits and constraints.
     - Sign-off's port budgets in func and mbist; run 35, met in func and mbist
   * - F5
     - The die was bounded only from above, so a smaller die or any pin order would have passed.
     - Low
     - The die is held between 26,030 and 26,050 um2, the grade takes release 1.3's row count (``DIE_ROWS``), and ``make check-lef`` compares the grade's abstract with release 1.3's: size, pin names, order, layers and shapes.
     - ``make check-lef`` (seen failing on a moved RECT and on two swapped pins, ``make check-lef-fault``); run 35's abstract equals release 1.3's byte for byte, and its die is 26,041.0 um2
   * - G1
     - The plan put the skewed registers at about 260 ps, inside a spread of 252 to 322 ps. The 260 ps is the early, derated capture time; on the clock report's late basis they arrive at 294 to 314 ps, so 36 and 54 ps of skew give about 367 ps of insertion and 115 ps of skew against 350 and 80 ps. At most about 20 ps fits.
     - High
     - The grade takes no added skew (G1 closes F1's first fix), and its RTL patch shortens the stage path instead.
     - Run 32's tree (398.1 ps and 118.4 ps on placement estimates); ``make check-clock-report`` on the grade; run 35's final layout, 76.0 ps of skew and 332.4 ps of insertion at SS
   * - G2
     - Delaying capture adds its amount to the hold requirement of every path into the skewed registers. About 1,000 of their 2,886 input pins would fall below the hold margin at FF, and the hold buffers would take 150 to 240 um2 of the 256 um2 left. The flop levels 1 to 3 needed no skew for setup.
     - High
     - Withdrawn with the skew.
     - Hold at FF and the cell mix on the final layout; run 35, hold +7.6 ps at FF and 54.50%
   * - G3
     - The study's table of paths out of the skewed registers counted every write register of stages 0 to 8 and every flop level's read data as skewed, so several out-going margins (stage 1 into stage 0, stage 7 into stage 6, stage 5 into level 6's read address) were read as larger than they are.
     - Medium
     - Moot without skew. The plan no longer uses that table, and the study's script keeps it only as a record of run 30.
     - ``make timing-study``
   * - G4
     - Each capture gate's delay depended on its own placement estimate in 18 ps steps, so a gate near a step boundary could get a whole step more or less than planned.
     - Medium
     - Moot without skew.
     - None needed
   * - G5
     - The read-address misses of levels 6 and 8 (-13.1 ps and better) were left to the repair with no lever named, and the plan's stage budget table was about 300 ps short of the measured stage path.
     - Medium
     - The patch shortens the write path, and the read-address paths met at placement (+21.0 ps worst from any register file in run 34). The 1.06 GHz grade's budget table stays as a record of the first plan, and the grade's section gives measured figures.
     - Run 34's placement; run 35's sign-off, no register-file read address under zero
   * - G6
     - The IR estimate already stood above the plan's own 2.2% threshold.
     - Medium
     - The straps were added at the floorplan and the grade rebuilt from there (F3).
     - ``runs/ir_topk_fast.rst``; run 35's sign-off IR
   * - G7
     - The skew would move the mean clock arrival by about 3.7 ps, on which the port budgets and the 30 ps port-register rule count.
     - Medium
     - Moot without skew.
     - ``make check-clock-report`` and sign-off's port timing on the grade; run 35, port registers 19.7 ps from the mean at SS (bar 44.65 ps)
   * - G8
     - Wrong figures in the first plan text: the 260 ps arrival, stage 1's margin out, the path arithmetic given for every stage, three single registers that were four, and the 470 ps scan budget described as half the period.
     - Low
     - The plan's grade section was rewritten after run 32. The scan budget stays 470 ps in both grades, as the limits give it. The constraint comment that calls it half the core period is left as it is, because any edit of the shared constraints rebuilds both grades.
     - Reading of ``doc/plan.rst``, Speed grade 1.12 GHz
   * - H1
     - The plan gave no drop on the bump array for the 1.12 GHz grade. Scaling release 1.2's 2.38% by 943/893, as the plan scales power, gives about 2.5% against 2.4%.
     - High
     - Sign-off's power and IR checks ran on both grades with the array's feed points before the change was accepted. The grade reads 2.44% on VDD at the middle register file of level 5, and metal alone can't lower it, so the row stands open in ``signoff/pending`` and the grade is not signed off on IR.
     - Run 39; run 41's sign-off
   * - H2
     - Engines stacked 150 um apart north to south on a chip array whose rails alternate get the rails the other way round in every second row, and that map reads 2.43% on VDD.
     - High
     - The integration notes give the steps that keep the rails (200 um east to west, 150 um north to south with a 50 um shift, or 200 um), or a chip map that repeats the engine's own.
     - "Sawfly-TOPK integration", Bump array; run 39
   * - H3
     - With six VDD bumps, the register files' 20 mW puts about 6 mW on the bump at (125, 123.5) um and 5.6 mW on the one at (125, 23.5) um, above R10's 5 mW.
     - Medium
     - R10's guideline gives way to the sign-off drop on each grade, and the plan names both bumps.
     - Runs 40 and 41's sign-off IR
   * - H4
     - The interface gives no bound in time for a request that meets ``tap_trst_n``, and the test accepts either status at every delay, so a layout that dropped requests at some delays where the run is due would pass as long as both outcomes appear somewhere in the sweep.
     - Low
     - Not fixed. The testbench requires both outcomes in the sweep and no third, and the interface gives the two outcomes. The delay at which the run is certain depends on the core clock's phase.
     - ``+test=mbist_resets`` (the sweep), listed as a weakness
   * - H5
     - The plan's vectorless power estimate gave 2.2 and 2.8 W/mm2, where 60 and 75 mW over the 26,041 um2 die are 2.3 and 2.9 W/mm2, and it did not say how far the sign-off power lies above it.
     - Low
     - Corrected, with run 26's sign-off power beside it.
     - Reading of the plan, Bumps and power
   * - H6
     - The layer table put the VDD straps at 24 + 6k um, which with k from 0 gives two VDD straps under the pads at x = 25 um where the plan counts three.
     - Low
     - The table gives 6 + 6k um for VDD and 9 + 6k um for VSS.
     - Reading of the plan; ``eco/eco2/power_sources.py`` counts the straps under every pad (three at the VDD pads at x = 25, 125 and 175 um)
   * - H7
     - ``make check-lef`` compares the grade's abstract with release 1.3's, whose supply pins change 2 moves.
     - Low
     - ``make checks-fast-eco2`` compares the changed grade's abstract with ``topk_eco2``'s.
     - ``make checks-fast-eco2``
   * - H8
     - The first text of the change gave the same reset-net result (19 of 349 paths) for both grades, whose layouts differ.
     - Low
     - Corrected from the grade's own log: 28 of 290 paths, and its masks.
     - Run 41's reset stage log
