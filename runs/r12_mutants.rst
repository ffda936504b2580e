Run 12: testbench gaps, mutants and coverage
============================================

Run 12 closes the testbench gaps that run 05 left open and measures mutants
and coverage again. Both measurements are ``signoff run signoff/topk.toml
--only design,bench,mutants,coverage -j 3``, before on commit ``09d5274`` and
after on commit ``e9de191``, with the same draw of mutants.

What was added
--------------

The register-file models now stop a run with an error when a word is read on
the edge that writes it. Before the check went in, a count in the models over
all ten runs found no such read, and with the check every run passes, so the
heap never reads a word on its write edge and the X that the models return
for it is never produced. The check starts once a model has seen 16 idle
cycles, because a netlist simulated from random flops can do such a read
before its reset acts.

``+test=state_reads`` is a new run. It reads STATUS in every ring cycle while
``test_mode`` toggles on each falling ring edge, so that the engine code
alternates between RESET and the code of the phase at every sample, and while
``test_mode`` is high for one ring cycle and for three, in IDLE and in DONE.
STATE must stay where it was in the first two cases and show RESET for a
while in the third. It then cuts DONE short with a core reset in each of the
first twelve core cycles after the last result beat, so that DONE reaches the
station's synchronizers for zero, one, two or three ring cycles. In every
sequence, STATE must follow BUSY, DONE, RESET and IDLE in that order, and no
value but the first and the last may stand for a single ring cycle. With the
two-equal-reads rule replaced by a single read, the run fails in its first
section, and in its first core reset case when a trial copy leaves the
``test_mode`` sections out:

.. code-block:: text

   BENCH FAIL test_mode toggled in IDLE: STATE RESET out of order at poll 4 (286.300 ns)
   BENCH FAIL core reset 0 core cycles after the result: STATE DONE for a single ring cycle, poll 13 (306.300 ns)

``+test=mbist`` now also drops ``test_mode`` for one core cycle at 45, 700
and 1,300 core cycles after Update-DR, all inside the March elements, and
requires DONE and ABORTED to stay 0. This catches the MBIST survivor of run
05, which sends the controller to its settle step instead of its finish step.
With ``test_mode`` back at 1 the settle step then ends the run and sets DONE
with a partial result:

.. code-block:: text

   BENCH FAIL MBIST_STATUS 0003 after test mode was low for one core cycle 45 core cycles into a run (70993.700 ns)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``09d5274``)
     - After (``e9de191``)
   * - Testbench runs
     - 10
     - 11
   * - Mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - Line coverage
     - 99.73% (748 of 750)
     - 99.73% (748 of 750)
   * - Branch coverage
     - 99.77% (429 of 430)
     - 99.77% (429 of 430)
   * - bench check
     - 98 s
     - 114 s
   * - The four checks at ``-j 3``
     - 290 s
     - 331 s

The new runs add about 0.1 s of simulation. The bench check's time is mostly
Verilator's build, and the 41 s more of the whole command come mostly from
the mutants check, which runs the eleven runs for each mutant. The uncovered
lines are still the spare-state default of the ring station's START
handshake, which no input reaches.

Survivors
---------

Four mutants survive. Each changes nothing that "Sawfly-TOPK interface"
defines at the ports, so no better test can catch it in an RTL simulation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Reason
   * - ``topk_survivor_fifo.sv:53``, bit 2 of ``bank_lane[5]`` stuck at 0 in the write compare
     - It writes an extra entry 4 to 7 slots past the write pointer, which
       holds an unread entry only with 57 or more entries held. The room rule
       caps the FIFO at 56, and ``+test=random_queries`` already holds it
       there for two whole queries.
   * - ``topk_ring_station.sv:144``, ``code_seen == code_last`` stuck at 1 in the end of the START handshake
     - The handshake then ends once the acknowledge has read low twice,
       without two equal code reads after it. In a zero-delay simulation the
       acknowledge and the code cross on the same ring edges, so the two
       reads already agree, except when ``test_mode`` moves the code during
       the handshake. A trial that toggles ``test_mode`` in every ring cycle
       from the acceptance of a START shows STATE RESET during the toggles
       with the mutant and BUSY without it. RESET is then a code read twice,
       which the interface allows. The case the comparison guards, STATE
       falling back to DONE from before the START, needs the acknowledge
       and the code bits to resolve on different ring edges, which only a
       gate-level simulation with delays can show.
   * - ``topk_heap_states.sv:47``, ``rst`` stuck at 0 in the clear of the level 8 states
     - A query start clears the states exactly as the reset does, and after a
       core reset no operation or drain reads a level 8 state before the next
       START clears them.
   * - ``topk_tap.sv:203``, ``start_write && !busy`` stuck at 1 in the logic of ``mbist_inject``
     - With the request idle, BUSY is only the synchronized acknowledge, which
       is high then only during a run that outlived a TAP reset. An Update-DR
       then changes ``mbist_inject`` without raising a request, and every
       request that the core accepts loads ``mbist_inject`` again when it is
       raised, so the changed value is never used.

Faults
------

Each of the project's own checks but the IR record, and each of the two new
testbench checks, has a ``[[fault]]`` in ``signoff/topk.toml``. The command
takes only whole checks after ``--only``, so the faults were tried with
``signoff run signoff/topk.toml --only faults -j 3``, which plants the six
that are not release-only in 201 s. The clock report's fault is
release-only, and ``--release`` refuses ``--only``, so it was tried in the
same way from a working copy of the configuration without ``release = true``
and with the other faults left out, which took 521 s. The checks ran on run
11's final database, netlist and hand-off extraction, and the floorplan check
on a database placed from commit ``e9de191``, because run 11's fails
scan/balance (see "Run 11: make signoff from a clean checkout"). Each clean
copy passed, and each fault failed as below. In the first trial the
turned-macro build itself stopped (ODB-0360, a FIRM macro can't be turned),
which counts as no catch, so the build now releases the macro first.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Fault
     - Check
     - Bad input
     - What failed
   * - ``regfile_same_edge_read``
     - bench
     - Level 7 also reads the word that it writes, on the same edge
     - ``word 0 read on the edge that writes it`` in ``+test=virus_workload``
   * - ``state_single_read``
     - bench
     - The ring station takes the engine code after a single read
     - ``STATE RESET out of order at poll 4`` in ``+test=state_reads``
   * - ``scan_chain_cut``
     - scan flush
     - The scan input of ``core_reset_sync.rst_out`` tied low in the final netlist
     - ``chain 14: after 943 flops the chain leads to 0 places``, 14 scan flops on no chain
   * - ``tvalid_without_reset``
     - four-state reset check
     - ``m_axis_tvalid`` without its reset
     - ``m_axis_tvalid is x at 37.760 ns`` in the RTL simulation
   * - ``slow_clock_leaf``
     - clock report
     - ``HB4xp67`` in place of the ``BUFx8`` leaf buffer of a sorter stage
     - Insertion 499.1 ps and skew 230.2 ps at SS, against 326.2 and 57.3 ps on the clean copy
   * - ``slvt_cells``
     - cell mix
     - 25,497 cells swapped to their SLVT twins
     - ``SLVT 34536 of 86340 cells, 40.00% (at most 32%)``
   * - ``turned_macro``
     - floorplan and scan check
     - ``heap.level7[0].regfile.macro`` turned to R180 in the placed database
     - ``FAIL macros/orientation: turned: ['heap.level7\\[0\\].regfile.macro R180']``

The IR record has no fault in the sign-off run, because its input is the
report of a finished sign-off run and a fault is planted while the run is
still going. Its record, "IR drop record", says how it is checked instead.

Not run
-------

The gatesim check, which runs the netlists from random flops, was not run
with the new models and runs. As a stand-in, the eleven runs passed on the
RTL from random flops (``+verilator+rand+reset+2``) with seeds 2 and 3, so
the check's idle-cycle start held there. The next ``make signoff`` will show
it on the netlists. No ``make signoff`` has run the faults check yet, and CI
was not run in a fresh clone.
