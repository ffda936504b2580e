Sawfly-TOPK design review
=========================

The plan was reviewed before any design work (R1 to R12), and the second set
of cases (S1 to S4) was taken up later. T1 is a change made after release 1.0
for a timing fault that the layout showed. E1 to E3 come from the review of
metal-only change 1, made on its first mapping (one spare OR2, ten nets),
which run 27a routed. Each row gives the failing case, its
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
