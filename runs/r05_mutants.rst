Run 05: mutants and coverage
============================

``signoff run signoff/topk.toml --only lock,design,bench,mutants`` on the
committed RTL and testbench caught 27 of 30 drawn mutants and 17 of 20 in
control logic, above the bars of 26 and 14. Each survivor was then studied.
One got a better test, and five change nothing that the specification defines
at the ports. After the new tests the same draw gave 28 of 30 and 17 of 20,
and coverage over all ten runs was 99.73% of lines (742 of 744) and 99.77% of
branches (427 of 428).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Outcome
   * - ``topk_survivor_fifo.sv:111``, bit 3 of ``held + inflight_count`` stuck at 0
     - Caught. The room flag stays high at 41 to 47 entries and the FIFO
       overflows. ``+test=random_queries`` now sends two K = 511 queries in
       which every row survives, at full rate, and fails on the lost rows.
   * - ``topk_survivor_fifo.sv:53``, bit 2 of ``bank_lane[5]`` stuck at 0
     - Not reachable. It writes an extra entry 4 to 7 slots past the write
       pointer, which holds an unread entry only with 57 or more entries held.
       The room rule caps the FIFO at 56, the figure measured under the new
       pressure test, and any other slot it hits is rewritten before a batch
       reads it.
   * - ``topk_mbist.sv:114``, ``RUN_FINISH`` bit inverted
     - Not reachable. With ``test_mode`` falling in mid-run it adds one core
       cycle before the acknowledge falls. The TAP reads that through a
       two-flop synchronizer on a 20 ns clock, and a difference would need
       ``test_mode`` low for exactly one core cycle.
   * - ``topk_ring_station.sv:144``, two-equal-reads filter stuck at 1
     - Not reachable in RTL simulation. The acknowledge and the engine code
       change on one core edge, so in zero-delay simulation both code bits
       always settle in the same ring cycle. The filter guards against the
       two synchronizers resolving on different edges, which only a
       gate-level simulation with delays could show.
   * - ``topk_heap_states.sv:44``, level 8 states lose ``rst``
     - Not reachable. ``query_start`` clears the states exactly as the reset
       does, and after a core reset no operation or drain reads a level 8
       state before the next START clears them.
   * - ``topk_tap.sv:203``, ``start_write && !busy`` stuck at 1 in the logic of ``mbist_inject``
     - Not reachable. The core samples ``mbist_inject`` only when it accepts
       a request, while the TAP holds it, and the TAP stays in its release
       step for two TCK cycles after the request falls.

Two spare-state defaults are excluded from coverage with their reasons in
``signoff/topk.toml`` (``topk_query_ctrl`` and ``topk_tap``). The one branch
still uncovered is the spare-state default of the ring station's START
handshake. It can't be excluded by text, because the same text marks a
reachable branch of the same module.

These are weaknesses of the testbench that stay listed: the two-equal-reads
filter and the read-during-write X of the register files (Verilator is two
state) are not exercised by any run.

"Run 12: testbench gaps, mutants and coverage" closes both, catches the MBIST
survivor above with a one-cycle drop of ``test_mode``, and gives the reasons
for the four survivors that are left.
