Sawfly-TOPK plan
================

Sawfly-TOPK keeps the K best rows of a column scan for an ``ORDER BY ... LIMIT
K`` query and returns them, best first, when the query ends. One engine is one
flat ASAP7 block named ``topk``, clocked at 943 ps (1.06 GHz) at the slow
corner, with ten register-file macros and about 65,000 placed cells at
``BATCH`` 4 (run 04). The same name is used for the top module, the flow's
design and the sign-off level.

This plan is the specification of the inside of the block. What is seen at the
ports and registers is given in "Sawfly-TOPK interface", and you should read
that first. The findings of the plan review and the cases taken up later are
listed in "Sawfly-TOPK design review" (R1 to R12, S1 to S4), and this plan
cites them where they set a rule.

Data flow
---------

Rows arrive on the ingress stream, eight 64-bit entries a beat, and move west
to east through the units below. All units run on ``core_clk`` except the
ring station and the test access port.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Unit
     - Module
     - Function
   * - Ingress
     - ``topk_ingress``
     - Register slice on the west edge. Lane valid from TKEEP, key transform
   * - Prefilter
     - ``topk_prefilter``
     - Eight comparators against the threshold, then steering of each survivor onto its FIFO lane bank
   * - Survivor FIFO
     - ``topk_survivor_fifo``
     - Eight lane banks of eight entries. Takes up to eight entries a cycle, each on its own bank, and gives one batch
   * - Sorter
     - ``topk_bitonic_sorter``
     - Pipelined bitonic network of ``BATCH`` entries, best first
   * - Feeder
     - ``topk_feeder``
     - Holds two sorted batches and issues one entry to the heap every second cycle
   * - Heap
     - ``topk_heap``, ``topk_heap_level``, ``topk_heap_flops``, ``topk_heap_states``
     - Nine-level pipelined min-heap of up to 511 entries
   * - Threshold
     - ``topk_threshold_pipe``
     - Carries the root key and state to the prefilter in three cycles
   * - Drain
     - ``topk_drain``
     - Sorts the heap in place at the end of a query, then reads it out best first
   * - Egress
     - ``topk_egress``
     - Packs eight rows a beat, undoes the key transform, skid and output register on the east edge
   * - Query control
     - ``topk_query_ctrl``
     - Phases IDLE, INGEST, FLUSH, DRAIN and DONE, the START handshake and the engine code
   * - Ring station
     - ``topk_ring_station``
     - Register ring node on ``ring_clk``
   * - Test access port
     - ``topk_tap``
     - IEEE 1149.1 controller on ``tap_tck``, without boundary scan
   * - Memory BIST
     - ``topk_mbist``
     - March C- on all ten register files at speed on ``core_clk``
   * - Wrappers
     - ``topk_regfile_128x64``, ``topk_regfile_64x64``, ``topk_regfile_32x46``, ``topk_clock_gate``, ``topk_sync``, ``topk_reset_sync``
     - Register files with their BIST mux, clock gates, two-flop synchronizers and reset synchronizers

``BATCH`` is the only sizing parameter. It may be 4, 8 or 16, and it was set
once, to the size whose cell count is nearest the 50,000-cell estimate. The
first synthesis (run 01) gave the following:

.. list-table::
   :header-rows: 1

   * - ``BATCH``
     - Cells
     - Flip-flops
   * - 4
     - 64,698
     - 15,476
   * - 8
     - 75,716
     - 18,599
   * - 16
     - 108,703
     - 27,443

``BATCH`` is therefore 4, the default in ``rtl/topk.sv``. Even at 4 the block
is about 30% above the estimate, and run 01 gives the cells of each unit.
Heap throughput does not depend on ``BATCH``.

Entries and the key transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry holds the key in bits 63 to 32 and the row ID in bits 31 to 0, as in
"Sawfly-TOPK interface", Entries and order. The ingress slice replaces the key
by a transformed key, which is the key for a descending query and its bitwise
complement for an ascending one. A larger transformed key is always a better
row, so all comparators in the block have the same sense, and the egress
packer applies the same transform again to return the key as it entered.

Admission
~~~~~~~~~

The prefilter passes an entry when its lane is valid and, once the threshold
reads full, its transformed key is strictly greater than the threshold key.
The threshold lags the root by three cycles. The root only rises during a
query, so a stale threshold can only let extra entries through, and it can't
drop one that the heap would keep. All threshold stages are cleared to EMPTY at a
query start and at a core reset (R2).

Admission at the heap is exact. The feeder admits an entry when the root state
is not ROW or the entry's transformed key is strictly greater than the root's.
It decides one cycle after the heap has written the root, so the root it sees
is current. A batch arrives best first, so once one entry fails, the rest of
the batch fails too and is dropped. An equal key never displaces a kept row.

Steering into the FIFO
~~~~~~~~~~~~~~~~~~~~~~

The survivor FIFO is eight lane banks of eight entries, and entry p sits in
bank p mod 8. Survivors are not compacted toward lane 0. Instead, the
prefilter steers each one straight onto the bank where the FIFO will write it,
so the FIFO needs no 512-bit rotation crossbar. In the compare stage the
prefilter counts, for each surviving lane, the survivors in the lanes below
it. In the steering stage it adds that rank to the FIFO's write bank
(``write_bank``, the low three bits of the write pointer) and to the count of
the beat that the FIFO takes on the same edge, and drives the survivor onto
the resulting bank. Survivors therefore enter the FIFO in lane order, at
consecutive positions from the write pointer.

The FIFO reads a batch from a read pointer that stays a multiple of
``BATCH``, so each batch lane reads a fixed bank. A partial batch is taken in
FLUSH only when nothing is in flight, and the write pointer then moves to the
next batch boundary.

Heap
----

The heap is a complete binary tree of 511 slots, numbered 1 to 511 breadth
first. Level L holds slots 2^L to 2^(L+1) - 1, and the children of slot n are
2n (left) and 2n + 1 (right). Levels 0 to 4 (31 slots) are flip-flops, and
levels 5 to 8 are two-port register files. A register-file word holds one
sibling pair, left sibling in bits 63 to 0 and right in bits 127 to 64, at a
word address equal to the parent's index within its level.

.. list-table::
   :header-rows: 1

   * - Level
     - Slots
     - Words used
     - Macros
     - Word layout
   * - 5
     - 32
     - 16 of 32
     - 3 x ``fakeregfile_32x46``
     - 138 bits over three 46-bit macros, 128 used
   * - 6
     - 64
     - 32
     - 3 x ``fakeregfile_32x46``
     - 138 bits over three 46-bit macros, 128 used
   * - 7
     - 128
     - 64
     - 2 x ``fakeregfile_64x64``
     - Left sibling in one macro, right in the other
   * - 8
     - 256
     - 128
     - 2 x ``fakeregfile_128x64``
     - Left sibling in one macro, right in the other

The ten spare bits of a level 5 or 6 word are written as zero and never read.
Levels 1 to 4 in flip-flops use a registered read with the same timing as the
register files, so one forwarding scheme serves all levels. Level 0 is the
root, held in the level 0 write register.

Slot states
~~~~~~~~~~~

Each slot has a 2-bit state in flip-flops beside its level. The states compare
in this order:

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Compares
   * - EMPTY
     - 2'b00
     - Below every row
   * - ROW
     - 2'b01
     - By transformed key, unsigned
   * - VOID
     - 2'b10
     - Above every row

A slot whose position is greater than K compares as VOID by position, so the
active tree is exactly K slots and no operation moves into the rest. Between
two equal children the left one is chosen. A query start sets all states to
EMPTY in one cycle, and the register files are not cleared. EMPTY is the
smallest state, so the root stays EMPTY until K rows have been
admitted, and the heap is full when the root state is ROW.

The state store of a level is read with the same registered timing as its
pairs. From the early base address it fetches both candidate words and shows
the slots beyond K as VOID. It registers both words and, on its own, the
child choice of the stage two levels up, and picks the word after the
register. The choice comes from the child compare late in the cycle, and
registering the chosen word put that select and the register's enable logic
on the worst path of the design (run 07). After the register, the pick runs
beside the next register-file read, which takes longer.

Root replacement and sift-down
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A heap operation always replaces the root and sifts down. An insertion replaces
the root (EMPTY while the heap fills, else the K-th best row) with the new
entry. The operation moves down one level a cycle. In its cycle at level L,
stage L holds the carried entry, its node n and the sibling of n, and it does
the following:

1. It takes the children of n from level L + 1, read in the cycle before,
   through the write-forwarding mux.
2. It compares the carried entry with both children and the two children with
   each other, in parallel.
3. It loads the smallest of the three, with the sibling of n beside it, into
   the level's write register as one whole pair. The register file (or the
   flop level) takes the pair from that register on the next edge.
4. If a child was the smallest, it passes the carried entry to that child's
   slot, with the other child as its sibling. Otherwise the operation ends.
5. In the same cycle it issues the read of level L + 2 at the smaller child's
   word address, for stage L + 1.

The read-ahead address depends only on the child compare, not on the
three-way select, so it does not wait for the select. The read of level 1 is
issued with the operation's entry, one cycle before stage 0.

Register-file writes are whole pairs. A 64-bit sibling of level 5 or 6
spans two of the three macros, and the middle macro holds parts of both
siblings, so a masked write of one sibling would leave the other to the
macro's read-during-write behaviour (R4). Each operation therefore carries its
node's sibling, read with the pair by the stage above, and writes it back
beside the new node value.

An operation enters at most every second cycle (the heap's ``op_ready`` rises
every other cycle). With back-to-back operations, stage L - 1 of the younger
one would need the value that stage L of the older one selects in the same
cycle, which would chain two compare-and-select paths in one cycle. With the
gap, the older operation is one level further down. On the edge that samples
the younger one's read of level L + 1, the older one's stage L + 1 loads its
new pair into the write register, and the register file is written from that
register one edge later. The read therefore returns the old word, and stage L
takes the registered write (word address, whole pair and both states) through
the forwarding mux whenever the word addresses match. No register file is
read on the edge that writes the same word, so its read-during-write result
is never needed.

Drain and read-out
~~~~~~~~~~~~~~~~~~

After the last input beat, the query control waits until the FIFO, prefilter,
sorter, feeder and heap have been empty on two cycles in a row, then starts
the drain. The drain is an in-place heapsort over the K active slots. For m
from K down to 2, a pop does the following:

1. It reads slot m, the last active slot.
2. It writes the popped root into slot m with state VOID, as a whole pair with
   the sibling kept.
3. It replaces the root with the old entry of slot m and sifts it down through
   the normal pipeline.

A pop may issue only once the operation ahead has passed the level of the last
active slot, because that sift-down can still move the slot's entry. The RTL
waits until the heap is idle, which meets this rule. Each pop takes the worst
row left, so after the pops slots 1 to K hold the rows best first in
breadth-first order. EMPTY slots, left when fewer than K rows arrived, pop
first and end at the highest positions. The read-out pass then sends slots 1
to N to egress, where N is the number of rows kept, and a query with no rows
sends one empty marker. This returns the rows in the query's order (R1).
The drain takes about 6 to 14 core cycles for each of the K slots, whatever
the number of rows, which is not a throughput target.

Pipeline and throughput
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Latency (core cycles)
     - Note
   * - Ingress
     - 1
     - ``s_axis_tready`` from a flip-flop
   * - Prefilter
     - 2
     - Compare stage, steering stage
   * - Survivor FIFO
     - 1 or more
     - Offers a batch once ``BATCH`` entries are held, or a partial batch in FLUSH
   * - Sorter
     - 4 at ``BATCH`` 4
     - Input register, then one compare-exchange layer a stage, log2(B)(log2(B) + 1)/2 layers (3 at 4, 6 at 8)
   * - Feeder
     - 1, then one entry every 2
     - Two batch slots, so batches follow with no gap cycle
   * - Heap
     - 1 + 9
     - Entry register, then one level a cycle
   * - Threshold pipe
     - 3
     - Root to the eight prefilter comparators
   * - Drain
     - About 12 a row
     - Pops, then read-out
   * - Egress
     - 2
     - Packer, then skid and output register

Ingress takes one beat (eight rows) a cycle, and the heap takes one admitted
entry every two cycles. Ingress therefore holds full rate while at most a
sixteenth of the rows survive the prefilter. At a sixteenth the heap
takes an operation every second cycle with nothing to spare, so the feeder
must issue back-to-back batches with no gap cycle. At ``BATCH`` 4 a batch is
ready every eight cycles at this rate.

The FIFO absorbs the burstiness of survivors. Its room flag is a flip-flop
that is set while the entries held plus those in flight (in the ingress
register and both prefilter stages) number at most 40 of 64, and
``s_axis_tready`` is registered from it. The 24 free entries keep three beats
in hand: the one taken in the cycle, and the two let through by the
registered room flag and the registered ``s_axis_tready``. In a test where
every row survives, the FIFO held at most 56 entries (run 05).

Virus workload
~~~~~~~~~~~~~~

The virus workload sets the power for the IR limit and measures the
throughput. It runs with K = 511, descending. It opens with 511 keys above
2^31, which fill the heap, and then sends random keys below 2^31 with every
sixteenth row a new maximum. From then on exactly a sixteenth of the rows
survive, and each admitted entry should sift to level 8.

The opening order is chosen with the reference model (S4). The sorter sends a
batch best first, so each later entry of a batch is smaller than the earlier
ones. With a rising opening, neighbouring ranks sit under one level 7 parent,
and a later entry whose path meets two earlier ones as children stops at level
7. The model sends the opening keys by bit-reversed rank instead, which
spreads neighbouring ranks over distant subtrees. The check sweeps the number
of rows that pass before the threshold reads full from 0 to 512, with 2,000
maxima each.

.. list-table::
   :header-rows: 1

   * - Opening order
     - New maxima that reach level 8 (``python3 model/topk_model.py virus``)
   * - Rising
     - 961,225 of 1,026,000 (93.69%)
   * - Bit-reversed rank
     - 1,026,000 of 1,026,000 (100%)

The command fails when any maximum stops above level 8. The bench reads the
opening keys from ``tests/cases/virus_opening.hex``, which the model writes.

The throughput window is 1,000 consecutive cycles that start once the opening
rows have been admitted and the survivor FIFO has settled (R3). The bench
opens it 600 cycles after the last opening beat. By then the heap has taken
the at most 80 rows that the FIFO and the front pipeline held (160 cycles),
and the rejected batches of the fill have left the FIFO. The virus run
prints ``FIGURE virus_rows_per_kcycle N``, the rows accepted in the window,
and the goal is 8,000. It also prints the window's start and end times as
figures (``virus_window_start_ns``, ``virus_window_end_ns``), and power and IR
take their activity from that window alone.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func, mbist
     - shift
     - Use
   * - ``core_clk``
     - 943 ps
     - 10 ns
     - Data path, heap, drain, MBIST
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - Ring station
   * - ``tap_tck``
     - 20 ns
     - 20 ns
     - Test access port

The three clocks are asynchronous to each other. Uncertainty is 28 ps for
setup and 8 ps for hold on all three clocks. Core and ring flip-flops have
synchronous resets only, because the ASAP7 scan flip-flops have no
asynchronous reset. Datapath registers are not reset. The TAP uses
``tap_trst_n`` as an asynchronous reset and is not scanned. Its held copies of
INJECT and MACRO have no reset (metal-only change 2).

Crossings
~~~~~~~~~

The signals that cross between clocks are listed here. A synchronizer is
always ``topk_sync`` (two flip-flops). Held data need no synchronizer because
a synchronized handshake qualifies them and they stay still for at least two
cycles of the capturing clock before they are used. In the constraints each
crossing path is bounded by ``set_max_delay -ignore_clock_latency`` at 943 ps,
the faster clock's period, and its hold check is dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Signal
     - Direction
     - Scheme
     - Rule
   * - START request
     - ring to core
     - Four-phase, synchronized in the core
     - The station raises it only while it reads IDLE or DONE and sees the acknowledge low. It withdraws it when it reads RESET. The core's synchronizer resets to 1, and the core accepts only after it has seen the request low
   * - START acknowledge
     - core to ring
     - Synchronized in the station
     - The station's synchronizer resets to 1, so the station can't raise a request over an old acknowledge
   * - Engine code
     - core to ring
     - Two synchronizers, two equal reads
     - RESET 2'b00, IDLE 2'b01, BUSY 2'b11, DONE 2'b10. A reset can move both bits at once, so the station takes a code only when it reads the same value on two ring cycles in a row (R6)
   * - CONFIG (K, DESC)
     - ring to core
     - Held data
     - Refused from the rise of the request until the acknowledge falls (R7). The core samples it when it accepts the request
   * - Result count
     - core to ring
     - Held data
     - Not reset. Changes only during a query that an accepted START began. The station copies it while it reads DONE (R5, R8)
   * - MBIST request, INJECT, MACRO
     - TAP to core
     - Four-phase, synchronized in the core
     - INJECT and MACRO load when the request rises and have no reset, so they hold until the next request, ``tap_trst_n`` included. The core accepts only while ``test_mode`` is 1, it is not in reset and it has seen the request low
   * - MBIST acknowledge, abort, done
     - core to TAP
     - Synchronized in the TAP
     - The core raises abort while it is in reset, before it has seen the request low, or when it meets a request with ``test_mode`` at 0, and holds it until the request falls. The TAP then withdraws its request and sets ABORTED (S1)
   * - MBIST FAIL, PASS
     - core to TAP
     - Held data
     - Not reset. Change only when a request is accepted and when a run ends. The TAP reports them only while its synchronized DONE is 1 (R8)

Two points of the START handshake are easy to miss. The engine code shows
BUSY while the core's acknowledge is high, and the station shows BUSY from the
request until the handshake has ended, so a poll right after a START can't
read the old DONE or the old count (R5). The core also shows RESET, after its
reset has ended, for as long as a request from before the reset is still high,
so the station always withdraws such a request, however short the reset was.

Resets
~~~~~~

Each domain has its own active-low reset. ``core_rst_n`` and ``ring_rst_n``
pass through ``topk_reset_sync``, two synchronizer flip-flops and one tree
register. Each core unit adds a leaf register, four registers in all. The ring station is the only ring unit and sits beside its
synchronizer, so it has no leaf register. The synchronizer can take an edge
one cycle late. Each core unit is therefore in reset within five edges of the
pin falling, and its output flip-flops are at their reset values within six.
The ring station leaves reset at most four ring edges after ``ring_rst_n``
rises. For the same reason, an internal reset lasts at least one cycle less
than the pin was held low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - What it must cover
   * - ``core_rst_n``
     - 40 ``core_clk``
     - Entry, the ring station reading RESET twice and withdrawing a pending START, and the withdrawal crossing back to the core
   * - ``ring_rst_n``
     - 8 ``ring_clk``
     - The fall of the request and of the core's acknowledge
   * - ``tap_trst_n``
     - 2 ``tap_tck``
     - The fall of the MBIST request and of the core's flags

The core minimum is derived as follows, with 943 ps core cycles and 5 ns ring
cycles:

1. The engine code flip-flop shows RESET at most six core edges after the pin
   falls, 5.7 ns.
2. The station may miss the change on the first ring edge, catches it on the
   next, passes it through the second synchronizer flip-flop, and reads it
   twice. It takes the code on the fourth ring edge after the missed one and
   drops the request on the fifth, 25 ns.
3. The request's fall passes the core's two-flop synchronizer in at most
   three core edges, 2.8 ns.

The sum is 33.5 ns, or 35.5 core cycles. The internal reset can be one cycle
shorter than the pin's, so the pin must be held for at least 37 cycles, and
the specified 40 leave three cycles of margin. A shorter reset is still safe
because of the RESET hold described above, but the engine then shows RESET
until the withdrawal arrives.

The ring minimum needs the request flip-flop to fall (one ring cycle) and the
core to see that and drop its acknowledge (four core cycles, 3.8 ns, less than
one ring cycle). That is two ring cycles inside the station, and three at the
pin. The station's acknowledge synchronizer restarts at 1 and its code filter
at RESET, so after any ring reset the station refuses a START for about four
ring cycles, until both have refilled. The specified 8 cycles leave five
cycles of margin. The station serves frames from the first ring cycle after
its internal reset falls.

``tap_trst_n`` clears the TAP at once, and the MBIST request falls with it.
A request that the core's synchronizer took just before the fall can still
be accepted, and the run then reads INJECT and MACRO, which the reset leaves
as they are.
The core sees the fall within three core cycles and a cycle later drops its
abort flag, and its acknowledge unless a run is still going, 3.8 ns in all. The TAP's flag synchronizers are not reset,
so they follow within three ``tap_tck`` edges. A new MBIST start needs an IR
scan and a DR scan from Test-Logic-Reset, at least 21 ``tap_tck`` cycles, so
the TAP can't act on a stale flag. Two cycles therefore cover the reset with
margin.

Ports during reset
~~~~~~~~~~~~~~~~~~

``s_axis_tready`` and ``m_axis_tvalid`` are driven from flip-flops on the
synchronized reset, not from the reset pin (S3). They fall at most six
``core_clk`` edges after ``core_rst_n`` falls, and a beat transferred in that
interval is discarded. ``m_axis_tready`` goes only into a flip-flop. While
``test_mode`` is 1, ``s_axis_tready`` is low because the query control never
opens ingest.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - What is timed
   * - ``func``
     - 0
     - 0
     - All functional paths. The BIST muxes are held functional by ``test_mode``
   * - ``shift``
     - 1
     - 1
     - Scan chains at 100 MHz on ``core_clk`` and ``ring_clk``
   * - ``mbist``
     - 1
     - 0
     - BIST controller to the register files at 943 ps

The constraints tell the modes apart by case analysis on the two pins alone.
``test_mode`` gates the MBIST start and the BIST mux select, so the TAP can
never take the register files during a query (R9).

While ``test_mode`` is 1 the engine code is RESET, so STATE reads RESET at the
ring, a START written then is refused with ERR_START, and a pending request is
withdrawn (S2). The query control also disarms a request that it meets in test
mode, so the request can't start a query if ``test_mode`` falls before the
station has withdrawn it.

Scan is inserted by the flow. After synthesis each ``DFFHQNx1_ASAP7_75t_L``
on ``core_clk`` or ``ring_clk`` becomes an ``SDFHx1_ASAP7_75t_L``, and after
global placement the flops are stitched by location into 16 chains on
``core_clk`` (``test_si[15:0]``, ``test_so[15:0]``) and one on ``ring_clk``
(``test_si[16]``, ``test_so[16]``). No chain mixes clocks. Each chain starts
on the ungated flop nearest its scan input, taken from any chain of its clock
in exchange for the receiving chain's flop nearest the donor, so that the
lengths stay equal and a scan input does not cross the die to its first flop
(run 23's worst hold at FF was ``test_si[4]`` through 17 fF of wire). Once
the clock tree is built, each chain is ordered again leaf by leaf, so that
flops on one leaf buffer follow each other, with the chain's last flop and
its length kept and the chain started on its own ungated flop nearest the
scan input. A QN to SI link has no logic, so a link between two leaves with
20 to 40 ps between their derated clocks needs hold buffers, and most links
then sit on one leaf (12,749 of 15,424 in run 13). With the
flip-flop count of run 01, a core chain holds about 960. The clock gates are
``ICGx1`` cells inside ``topk_clock_gate`` with SE tied to ``test_se``, so all
of them are open during shift. The TAP flops stay outside the chains.

Floorplan
---------

Core size
~~~~~~~~~

The outline is a 3:2 rectangle (width to height). The 54% utilization target
is that of the final layout, counting standard cells, spare cells, taps and
macros, so the core is sized from the synthesized netlist with an allowance
for the cells that are added later. The floorplan script sums the areas after
the scan swap, multiplies the cell area by a growth of 1.10 and then by 1.02
for the spare cells, adds the macros and the taps, and divides by 0.54.

The growth was measured on run 21, the first build with the present repair
margins and clock tree. Its cells grew from 10,244.5 um2 after the scan swap
to 10,369.9 um2 at placement (repair and port buffers), 11,135.6 um2 after
the clock-tree stage with its hold buffers and 11,163.7 um2 at global route,
a growth of 1.090. The post-route stage added about 0.9% in runs 13 and 15,
which gives 1.10. Release 1.0 used 1.16, measured before the scan order by
leaf and the smaller hold margin, and ended at 52.2%.

.. list-table::
   :header-rows: 1

   * - Content
     - Area (um2)
   * - Cells after synthesis and the scan swap, ``BATCH`` 4
     - 10,244.5
   * - The same, times the growth of 1.10
     - 11,268.9
   * - The same, with 2% of spare cells
     - 11,494.3
   * - 2 x 128x64 (8.36 x 33.6 um), 2 x 64x64 (8.36 x 28.0 um), 6 x 32x46 (6.08 x 16.8 um)
     - 1,642.8
   * - 4,584 taps of 0.029 um2, one each 25 um of row and one at each row end
     - 133.7
   * - Total for the final layout
     - 13,270.8

At 54% this needs 24,575 um2 of core. The die is 3:2 with a core margin of
2.16 um on each side (eight rows, forty sites), which keeps the core on the
row and site grid and gives the pins room for their first via, so the core
is 2.16 um wider than 1.5 times its height. That gives 471.4 rows of 0.27 um.
The script takes the even row count nearer the target, 472 rows, so the core
is 193.320 x 127.440 um (3,580 sites) and the planned utilization is 53.9%.
With 470 rows it would be 54.3%. The die is therefore 197.640 x 131.760 um
(26,041.0 um2), inside the outline goal of 26,500 um2. The tap estimate counts
the rows under the macros, which get no taps, so it is about 20 um2 high.
Release 1.1 had no spare cells and a die of 196.020 x 130.680 um.

Regions
~~~~~~~

Data flows west to east. The units are not fenced. The timing-driven placer
puts them, and the table gives where the data flow and the macros draw them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region (x from the west edge)
     - Contents
   * - 0 to 95 um
     - Ingress slice, key transform and prefilter comparators along the west edge in pin order, then the steering stage, survivor FIFO, sorter and feeder
   * - 95 to 150 um, north band
     - Level 5 and level 6 register files, with the stage 5 channel between them
   * - 95 to 178 um, south band
     - Level 7 and level 8 register files, each pair around its own channel (stages 6 and 7)
   * - 95 to 178 um, middle band
     - Heap levels 0 to 4, threshold pipe head, drain control
   * - East strip, 16 um
     - Egress packer and slice
   * - South, middle
     - Ring station, query control, crossings, MBIST controller

Pins are placed by the pin script. Ingress pins take the west edge and egress
pins the east edge on M4, lane 0 at the south, with the stream's handshake
pins between lanes 3 and 4. Each stream has 579 pins, spread 3 um clear of the
corners at about 0.22 um (four to five M4 tracks). The ring pins sit on M5 on
the south edge, centred at 45% of its length. The TAP and scan pins take the
west half of the north edge. ``core_clk`` (on M7) and ``core_rst_n`` sit at
the northeast corner.

Spare cells
~~~~~~~~~~~

The layout holds clusters of spare cells, so that a functional fix can be
made in the metal layers alone once the base layers are frozen. The spare
stage (``flow/spares.py``) adds them after global placement and scan
stitching, and ``flow/spare_list.py`` writes their names and places into
``views/topk_spares.tsv``.

Each cluster holds the 19 cells below, 2.158 um2 in all, chosen for the fixes
that this block could plausibly need. An enable is gated with an AND, OR,
NAND or NOR gate and an inverter. A compare bit is changed with an XOR or
XNOR gate, an AND-OR-invert or OR-AND-invert gate, or the majority gate that
forms a carry of a magnitude compare. A register stage takes the cluster's
two flip-flops. A constant, such as a bit of the ID register's version field,
is changed by moving its pin to the spare TIEHI or TIELO cell. The buffer
drives a long new connection.

.. list-table::
   :header-rows: 1

   * - Cells
     - Use
   * - 2 x ``INVx1``, 1 x ``BUFx2``
     - Inversion, drive
   * - 2 x ``NAND2x1``, 2 x ``NOR2x1``, 1 x ``AND2x2``, 1 x ``OR2x2``
     - Gating an enable
   * - 1 x ``XOR2x2``, 1 x ``XNOR2x1``, 1 x ``AOI22x1``, 1 x ``OAI22x1``, 1 x ``MAJx2``
     - Changing a compare bit
   * - 2 x ``DFFHQNx1``
     - Adding a register stage
   * - 1 x ``TIEHIx1``, 1 x ``TIELOx1``
     - Changing a constant
   * - 1 x ``TIELOx1``
     - Holds every input of the cluster low

All cells are LVT. The spare area is 2% of the expected final cell area,
which places a cluster within about 13 um of 95% of the registers, so a fix
adds only a short wire, and it keeps the die inside the outline goal. With
run 24's synthesis that is 222.3 um2 in 103 clusters (1,957 cells).

The stage shares the clusters out over the regions of the data flow in
proportion to each region's standard-cell area, at least one each. A region
is named by its registers, and every other cell joins the region of its
nearest register through the netlist. Within a region the clusters go to the
area-weighted centres of its cells, each moved onto the nearest of those
cells, so that none starts inside a register file or its halo. Each heap
level's clusters therefore lie beside its own registers or register files.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Cell area (um2)
     - Clusters
   * - prefilter
     - Ingress slice, prefilter, threshold pipe, survivor FIFO
     - 3,255.3
     - 33
   * - sort
     - Sorter and feeder
     - 1,150.0
     - 12
   * - heap0 to heap8
     - Each heap level's stage, registers or register-file wrapper and request registers, with the heap entry at level 0
     - 227.9, 400.9, 482.6, 682.0, 984.1, 276.7, 390.7, 433.6, 455.6
     - 2, 4, 5, 7, 10, 3, 4, 4, 4
   * - drain
     - Heap drain, egress, query control, core reset synchronizer
     - 1,255.2
     - 13
   * - ring
     - Ring station, ring reset synchronizer (``ring_clk``)
     - 53.0
     - 1
   * - test
     - TAP and MBIST controller
     - 79.8
     - 1

Every input of a cluster is tied to its own ``TIELOx1`` through the net
``spare_REGION_N_low``, and every output is left open. Cells are named
``spare_REGION_N_KIND_COPY`` (``spare_heap4_3_xor2_0``), so a later stage and
sign-off can find them. The placement stage fixes them (FIRM) where they
were legalized. The gates, tie cells and tie nets are do-not-touch, so no
repair resizes, buffers or removes them. The flip-flops are not, because a
do-not-touch clock sink stops the tree builder, and they have no timing path
for repair to work on. ``make views`` checks that every spare cell is still
where placement put it, with its inputs on its tie net and its outputs open.

The spare flip-flops are clocked from the start. Each cluster's two
flip-flops take ``core_clk``, the ring cluster's take ``ring_clk``, and the
test cluster has one on ``tap_tck`` and one on ``core_clk``. The tree builder
therefore balances them with the other registers of their leaf, and a fix
only connects D and QN. They are plain ``DFFHQNx1`` flip-flops and are not on
a scan chain, so that a fix can take one without cutting a chain. A register
stage added with a spare flip-flop is therefore not scanned, and the
floorplan and scan check counts the spare flip-flops apart.

In a metal-only change, the fix's gate inputs are taken off the tie net and
connected to the fix's nets, its output is connected, and only the changed
nets are routed. The post-route stage keeps the wires of every unchanged net
(see "Post-route stage" under "Clock tree").

Macros and channels
~~~~~~~~~~~~~~~~~~~

The register files have all their pins on one vertical edge (M4) and block M1
to M4. They stand upright, flush with the north or south core edge. The
macros of one level are kept together, because both siblings of a node feed
one compare, and a split between the bands pulled that compare far from both
macros (run 02). Each macro's pins face a logic channel. The channels are
named as in the macro script. The stage 5 channel, between levels 5 and 6,
serves stage 4, which reads level 5, and stage 5, which reads level 6. The
stage 6 and stage 7 channels serve the stages that read levels 7 and 8.

.. list-table::
   :header-rows: 1

   * - Level
     - Band
     - x (um)
     - Orientation
     - Pin edge
     - Channel
   * - 5, three macros stacked
     - North
     - 95
     - MY (FN)
     - East
     - Stage 5
   * - 6, three macros stacked
     - North
     - 150
     - R0 (N)
     - West
     - Stage 5
   * - 7, left sibling
     - South
     - 95
     - MY (FN)
     - East
     - Stage 6
   * - 7, right sibling
     - South
     - 120
     - R0 (N)
     - West
     - Stage 6
   * - 8, left sibling
     - South
     - 150
     - MY (FN)
     - East
     - Stage 7
   * - 8, right sibling
     - South
     - 175
     - R0 (N)
     - West
     - Stage 7

The script finds the macros by instance name. It places the west column at x
= 95 um and keeps a 16 um strip for egress east of the macros. The macros of
a pair stand 17 um apart, so the level 8 pair starts 16 + 2 x 8.36 + 17 um
west of the core's east edge, at x = 150 um, and level 6 shares that column.
Each macro's x is snapped to the site grid and its y to the M4 pitch, which
puts every pin on a track, and each macro has a 1 um halo.

A channel must take one vertical track for each pin that faces it, to leave
the pin edge. Vertical tracks are on M3, M5 and M7, 27.8 + 20.8 + 15.6 = 64 an
um, of which about half are free of power vias and cell pins. Each input pin
is also allowed five hold buffers. The hold buffer is ``BUFx2`` (0.073 um2),
since the ``xp`` cells are kept out of repair. The macro script fails on a
channel narrower than 14 um and prints each channel's hold allowance against
its capacity at 50% density.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width between halos
     - Signal pins
     - Width for tracks
     - Input pins
     - Hold allowance
     - Capacity at 50%
   * - Stage 5 (six 32x46)
     - 46.7 um
     - 912
     - 28.5 um
     - 636
     - 232 um2
     - 1,178 um2
   * - Stage 6 (two 64x64)
     - 15.0 um
     - 416
     - 13.0 um
     - 288
     - 105 um2
     - 210 um2
   * - Stage 7 (two 128x64)
     - 15.0 um
     - 420
     - 13.1 um
     - 292
     - 106 um2
     - 252 um2

The counts include the write masks and the clocks, as the macro script does.
The masks are tied high, because each write is a whole pair, so only 348, 156
and 160 of the inputs are driven by logic and the hold figures are an upper
bound. The tracks set the minimum width of the two narrow channels, and 15.0
um leaves about 2 um for the stage registers, the slot states and the BIST
wrappers.

Bumps and power
~~~~~~~~~~~~~~~

The block is fed from one array of 16 um bumps on a 50 um pitch, at (25 +
50i, 23.5 + 50j) um from the die's lower-left corner, wherever the whole pad
falls on the die. The rails alternate in both directions: a bump carries VDD
where i + j is even and VSS where it is odd, so each rail has six bumps and
the nearest bumps of one rail are 70.7 um apart. The integration notes place
each engine with its lower-left corner on the chip's bump array at this
offset. The rows would sit at the half pitch (25 um), but a third row there
needs a die 133 um tall, and the die handed off is 197.64 x 131.76 um. The
bump script (``flow/bumps.py``) therefore puts the rows as high as the die
allows, on a 0.5 um step, so the third row ends 0.26 um inside the north
edge.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - VDD
     - (25, 23.5), (125, 23.5), (75, 73.5), (175, 73.5), (25, 123.5), (125, 123.5)
   * - VSS
     - (75, 23.5), (175, 23.5), (25, 73.5), (125, 73.5), (75, 123.5), (175, 123.5)

The map is that of metal-only change 2, which moves the supply pins of the
LEF abstract and the sign-off feed points onto the array
(``flow/bump_map.py``) and leaves the grid as it is. The layouts that it
starts from (releases 1.2 and 1.3 and the 1.12 GHz grade) were signed off with
twelve VDD bumps on this array and six VSS bumps on a second grid offset by
25 um, which an array of 50 um pitch can't hold. With the rails the other way
round, VDD at (25, 23.5) um replaced by VSS, the VDD drop of release 1.2's
layout reads 2.43% against 2.4%, and with VDD first it reads 2.38% (run 39),
so VDD takes the first bump.

The register files lie between and beside the VDD bumps at x = 75, 125 and
175 um. Split between the two nearest VDD bumps by distance, their 20 mW
puts about 6 to 6.5 mW on the bump at (125, 123.5) um and 5.6 mW on the bump
at (125, 23.5) um (estimates), more than the 5 mW that R10 aimed at with the
denser VDD grid. The sign-off drop on each grade takes the place of that
guideline (runs 40 and 41).

The virus power was estimated vectorless on the placed design, with a
switching activity of 0.2 at the typical corner. Standard cells take about 40
mW and the ten register files 20 mW (2.0 mW each), so the virus power is about
60 mW at 1.0 x and 75 mW at 1.25 x, or 2.3 and 2.9 W/mm2 over the 26,041 um2
die. This is an estimate. The sign-off run gives the power from the activity
of the virus workload, 101.3 mW on the 1.06 GHz grade (run 26, 3.9 W/mm2),
because sign-off adds the locked 2.0 mW of each register file to its own
Liberty power (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use
   * - M1, M2
     - Cell pins and the followpin rails (0.018 um, one a row). Signals are routed on M2 to M7
   * - M3, M4
     - Signals. M4 carries the register-file pins and the stream pins
   * - M5
     - Signals, and a VDD and VSS pair of 0.12 um straps every 5.4 um that lift the rails to M8 through stacked vias (about 5% of the M5 tracks)
   * - M6, M7
     - Signals and the clock trunk. No core straps, because they would take tracks from the 512-bit buses
   * - M5 to M7 over each macro
     - Each register file has a grid of its own (M5 every 0.54 um, M6 and M7 every 1.6 um) from its M4 pins to M8, with a 2.5 um grid halo above and below. Signals cross the macros between these straps
   * - M8, M9
     - Power only, with the block's power pins on M9. Straps of 2.0 um with 1.0 um spacing, the widest and closest that the rules allow, so each net repeats every 6 um. VDD straps are centred at x = 6 + 6k um and VSS straps at x = 9 + 6k um from the die's corner, so a pad covers three whole straps of its own net at the VDD pads at x = 25, 125 and 175 um and the VSS pads at x = 75 um, and two at the others

The IR check is fed at points every 2 um along each M9 strap of the pad's net
whose whole width lies under the pad, and the flow fails if a pad has no such
strap.

The grid was sized on the drop along the main current path. In run 09, with
1.6 um straps every 10 um and M5 every 10.8 um, most of the drop sat in the M8
and M9 mesh, where a single strap under each pad took the whole bump current,
and in the register files' own grids. The wide mesh alone left the cells' rails
between M5 straps as the largest term, which the 5.4 um M5 pitch halved.

The static drop limit is 3% per rail at 1.25 times the virus power. Static
drop is linear in current, so at the virus power itself the limit is 3 / 1.25
= 2.4%, which is the figure that sign-off checks at its typical corner (0.7 V,
so 16.8 mV per rail). The IR record also gives the drop with the bump array
shifted by half a pitch, as an estimate.

Clock tree
----------

The clock pin sits on M7 at the northeast corner, where the chip's clock
spine ends. The trunk runs from the pin to a corner buffer just inside the
core, then down the east side and west along the middle, about 160 um of
wire, to the H-tree root buffer at the core centre. A buffer at the bend
would cost more delay than the wide upper-layer wire that it splits. The root
drives one buffer at the quarter point on each side, and each of these
drives the quadrant buffers at its two quadrant centres. Each quadrant buffer
drives at most six tap buffers, so every tap sits at the same depth however
many taps its quadrant has. Each quadrant has a tap buffer for its free
registers, its ingress slice and its egress slice, one for each group of up
to eight small clock gates, and one for each clock gate with more than 100
sinks. The tree builder moves each clock gate to the centre of its registers,
so a gate is counted in the quadrant, and grouped with the gates, nearest to
that centre. The quadrant buffers stand on a ring of 6 um radius around the
quadrant centre, and each tap buffer moves up to 12 um from it toward the
mean point of its sinks, at least 3 um from the others, so that no few rows
carry a quadrant's current (run 11 stacked them and read its worst static
drop there). The trunk, H-tree, quadrant and tap buffers are ``BUFx16f`` in
SLVT, placed by the flow and fixed, and the trunk and H-tree nets are routed on M6 and M7 at double
width and double spacing. Because the ingress and egress slices have taps of
their own, their port registers land near the mean arrival (R11).

The heap's stage logic has taps of its own. Its clock gates and the free
registers of its stages (``heap.stage``, ``heap.flops`` and the entry gate)
are sorted to the east quadrants by height alone and hang on quadrant buffers
of their own, with the free stage registers on one tap and neighbouring gates
on neighbouring taps. A heap stage path runs between the gates, registers and
register files of neighbouring levels. In run 23 its worst paths split their
launch and capture clocks at the H-tree root or a side buffer, so OCV on
about 185 ps of unshared tree cost about 46 ps, and common-path pessimism
removal gave back only 13 to 18 ps, where the nominal skew between the two
registers was a few ps. With the shared branch it gives back 20 to 27 ps.

The tree builder grows the leaves below every tap net and every gated net,
with SLVT ``BUFx4f``, ``BUFx8`` and ``BUFx12f`` in clusters of up to 20 sinks
within 40 um. Listing the gated nets gives each clock gate a tree of its own.
The register-file clock pins (``rclk`` and ``wclk`` of all ten macros) are
held off the clock while the tree is built, because the builder would
otherwise give them a macro tree of their own, clocked well before the
registers. Each macro then gets a ``BUFx8`` of its own at its clock pins, so
that it starts earlier than any leaf. Level L's register file starts the
stage path into level L - 1's write registers, so its buffer hangs on the tap
of that write gate, and the two share the tree down to it. A register file
without such a gate hangs on its quadrant's register tap. A leaf driver whose register
clock pins see more than 55 ps of slew at the slow corner on placement
estimates is upsized, which keeps every clock pin under the 60 ps allowed at
TT.

The builder balances each listed net alone, so branches with few sinks arrive
early. The flow delays each early branch, a tap net, a gated net or a
register file's buffer, by a chain of SLVT ``BUFx2`` (about 18 ps each)
ahead of its tap buffer, clock gate or macro buffer, toward a target of 325
ps, in up to three rounds. The register files aim at 285 ps instead, and the
heap's write and read gates, which capture the stage paths, at 335 ps. Their
clock-to-output (240 ps at SS with the derate) starts every heap stage path,
while every path into a register file is short or starts at another register
file, so clocking them ahead of the registers gives the stage paths the
difference. In run 18, with the register files at 325 to 335 ps, the worst
path after global route ran from the level 8 register file to a level 7 write
register at -38.9 ps. At the tree stage of run 21 this widened
the spread of all clock pins from 55.5 ps (run 20) to 68.6 ps, inside the
80 ps target. A port register of the ingress or egress slice
that still arrives more than 25 ps ahead of the slices' mean gets a ``BUFx2``
of its own ahead of its clock pin. Setup is then repaired at both corners
with a margin of 20 ps and hold with a margin of 5 ps, and both again on the
routed layout with its extracted parasitics. The post-route stage only sizes
and swaps cells for setup, toward 15 ps, so placement, the tree and global
routing keep 20 ps of setup margin for it. There the hold margin is 10 ps:
6 ps for flat timing at the chip top, where hold inside a block reads 4 to
6 ps worse than alone, and 4 ps for routing the changed nets after the repair.

Each hold repair first mends registers whose setup slack is under 60 ps on
their short branch. ``repair_timing -hold`` puts its buffer at the first
point of the hold path where it finds room, often the register's own D pin,
where it also delays the long path (run 23's worst setup path ended in a
38.5 ps hold buffer at ``heap.flops[2].pairs.read_data[38]``). The flow
follows the hold path back through the worst-hold input of each cell to the
first input whose own setup slack can take the delay, and puts up to three
``BUFx2`` there, before the tool mends the rest.

Post-route stage
~~~~~~~~~~~~~~~~

The post-route stage repairs the routed layout and then routes only the nets
that the repair changed: new nets, nets whose pins changed and the nets of
new, resized or moved cells. The other nets keep their wires, but for a few
neighbours that the router's repair takes up, so the stage changes little
more than a repair needs, as a metal-only fix must, and the timing of the
kept wires holds. In run 24 the stage's timer read +15.5 ps of setup at
SS after the repair, +15.4 ps with the changed nets routed alone, and +8.9
ps with the whole block routed again.

The stage runs in three sessions. The first extracts the routed layout,
repairs it and writes the repaired database with the list of changed nets.
Extraction runs in a session of its own, because it rewrites each routed wire
into one path per net, which the detailed router then misreads: with wires
kept from an extracting session the router's first pass reported 2,354,256
violations on run 23's layout. The second session removes the wires of the
changed nets and routes them. When the router stops on a pin that a kept
wire blocks (``DRT-1231``), that net joins the list and make starts the
routing again in a fresh session, because a second ``detailed_route`` in the
session that stopped left faults that its repair iterations never took up.
If faults remain, make routes the whole block instead. The third session
extracts and times the result, and ``flow/wire_diff.py`` then compares every
net's wire with the routed database. The router's repair also takes up some
neighbours of the routed nets, and the script lists them apart (83 in run
24b, against 2,531 nets routed and 71,564 kept).

Placement repair fixes slew and capacitance with margins of 20% and 10% but
sets no fanout bound. A bound of 32 split every wide select into chains of
weak buffers with 32 loads each, which cost up to 550 ps on the survivor
FIFO's read pointer before timing repair (run 15). The post-route stage
repairs slew and capacitance again on the extracted layout.

Clock buffers and clock gates are SLVT, and the flow swaps every ``ICGx1`` to
its SLVT twin. Flip-flops stay LVT or RVT, so the SLVT share stays under its
32% cap (R12). From the slow Liberty, a ``BUFx12f`` driving 46 fF from a 40 ps
slew takes 36 ps in SLVT, 44 ps in LVT and 57 ps in RVT, and an ``ICGx1``
driving 11.5 fF takes 62 ps in SLVT and 75 ps in LVT. The insertion delay is
budgeted by segment:

.. list-table::
   :header-rows: 1

   * - Segment
     - Path
     - Budget (ps)
   * - Trunk
     - Pin to core centre, about 160 um, corner and root buffers
     - 90
   * - H-tree
     - Centre to four quadrant centres, about 82 um each, side, quadrant and tap buffers
     - 80
   * - Leaf tree
     - Tap to the clock pins, the tree builder's levels
     - 110
   * - Gate
     - Clock gate on a gated branch, other branches delayed to match
     - 40
   * - Reserve
     -
     - 30
   * - Total
     -
     - 350

The targets at the slow corner are an insertion delay of 350 ps or less and a
skew of 80 ps or less, register-file clock pins included, with each port
register within 30 ps of the mean arrival. The project's clock report reads
them on the final layout with sign-off's extracted parasitics. Run 11 gave:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` on the final layout (run 11, clock report)
     - SS (ps)
     - FF (ps)
   * - Insertion delay, to the latest clock pin
     - 326.2
     - 223.8
   * - Skew
     - 57.3
     - 41.6
   * - Register-file clock pins
     - 294.8 to 310.3
     - 192.0 to 202.4
   * - Farthest port register from the mean arrival
     - 29.4
     - 16.0

Timing budgets
--------------

Each heap stage's compare and select must finish in one cycle. The path starts
at the register file's clock and ends at the write register of the level
above. The register files come with a typical view only, so they take a 10%
derate. The write register then drives the register file's write port through
the BIST mux in the next cycle, a short path.

.. list-table::
   :header-rows: 1

   * - Heap stage path, slow corner
     - ps
   * - Register-file clock to output, 218 ps typical plus 10%
     - 240
   * - Read data across the channel (estimate)
     - 10
   * - Write-forwarding mux
     - 30
   * - 32-bit compares, in parallel
     - 200
   * - Three-way select, pair mux and setup at the write register
     - 150
   * - Setup uncertainty
     - 28
   * - Total, against 943
     - 658

The forwarding hit selects all 132 bits of the pair, and the child select
drives the node and sibling multiplexers of a whole 64-bit entry. Run 14 spent
about 260 ps of the stage path in the buffer trees of these two nets, after a
7-bit compare of the level's index with the level below's write word. Two
changes take them off the stage path.

The upper six bits of both words are known a cycle early: the level below's
next write word comes from its own index or the drain's word, and the upper
index bits from the level above's index, all register outputs. Each level with
children therefore registers the match of those bits, with the level below's
next write valid, in four copies (``match_high``), and the lowest word bit in
four more (``word_low``). In the stage's own cycle only bit 0 of the index,
the child choice of the level above, is compared, and each copy of the hit
selects one 16-bit slice of both entries (the last copy also selects the
states).

The node and sibling multiplexers take their select from four copies of the
select logic (``topk_heap_select``), one for each 16-bit slice, which form it
again from the level's three compares.

Synthesis would merge equal copies, so the copied registers carry ``keep`` and
the select module is kept apart until mapping is done. The hit and the select
behave exactly as before in every cycle, so the ports and the pipeline are
unchanged.

The read-ahead path starts at the same register file and ends at the read
address of level L + 2. It does not wait for the three-way select.

.. list-table::
   :header-rows: 1

   * - Read-ahead path, slow corner
     - ps
   * - Register-file clock to output, with derate
     - 240
   * - Read data across the channel (estimate)
     - 10
   * - Write-forwarding mux
     - 30
   * - Child compare, left against right
     - 200
   * - Address select with the drain and BIST muxes (estimate)
     - 40
   * - Wire to the level L + 2 columns, up to about 100 um (estimate)
     - 40
   * - Register-file address setup, 50 ps plus 10%
     - 55
   * - Setup uncertainty
     - 28
   * - Total, against 943
     - 643

A new root must reach all eight prefilter comparators within three cycles.
The root register lies in the heap's part of the middle band, at most about
155 um east of the comparators, which are within 30 um of the west edge. The
three registers of the threshold pipe split that distance into four segments
of about 40 um at most, each with a full cycle (estimate), so none of them is
a tight path.

Metal-only change 1
-------------------

Release 1.2 is the base layout, and its base layers are frozen. The first
change after it is made in the metal layers alone, on release 1.2's final
database, and is signed off as its own level, ``topk_eco1``. It changes the
ring station's register map in two places ("Sawfly-TOPK interface", Register
map): a read of an unused address (5 to 15) sets no flag, and the ID version
reads 8'h02.

Patches and build
~~~~~~~~~~~~~~~~~

The base's ``rtl/``, ``tb/``, constraints and flow stay as they are, so
``make`` still rebuilds release 1.2's final database. The change's RTL,
testbench and model edits are patches in ``eco/eco1/``, which ``make eco1-src``
applies to a copy in ``build/topk_eco1/src``. Before the change's stages run,
``make`` compares the base's final database, DEF and netlist with
``runs/release_1.2.md5`` and stops on any difference.

The change's stages (``eco/eco1/rules.mk``) each save a database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Synthesis of the patched RTL
     - ``flow/synth.tcl``, the base's settings
     - ``1_synth.v``, the netlist that ``equiv`` compares with
   * - Cone comparison
     - ``eco/eco1/cone_diff.py``
     - The registers and outputs whose logic differs
   * - Mapping
     - ``eco/eco1/map.tcl``
     - ``1_map.odb``
   * - Tie-offs and guides
     - ``eco/eco1/tie.py``
     - ``2_tie.odb``
   * - Routing of the changed nets
     - ``flow/eco_route.tcl``, release 1.2's post-route stage
     - ``3_route.odb``
   * - Extraction and timing
     - ``flow/eco_time.tcl``, ``flow/wire_diff.py``
     - ``4_extract.spef``, the changed wires
   * - Final database
     - ``flow/final.tcl``
     - ``6_final.odb``, DEF, netlist, then GDS and views

Logic difference
~~~~~~~~~~~~~~~~

No tool computes the patch. ``cone_diff.py`` gives every register output,
register-file output and input port the same random values in the base's and
the patched synthesized netlists, carries them through each cell's Liberty
function, and compares the values at every register input and output port.
Three registers of the ring station differ, and nothing else:
``err_addr`` and ``ring_o_data[8]`` and ``ring_o_data[9]``. ``map.tcl`` stops
if that list is not the one it patches.

The mapping is chosen so that every net it changes is one that the base
routes on M2 and M3 alone, so no base wire on M4 or above is removed (see
Masks below). The cells it uses are those of the ring station's spare
cluster, and each changed net's pins lie within 8.0 by 2.9 um (the tie
stage's guide boxes, run 27d).

``bad_addr`` is an OA211 of the address terms and the frame select
(``serve``), and it feeds the ERR_ADDR flag's next-state OA21. The same
netlist already holds the write select (``serve && ring_i_write``) as an AND2
for the CONFIG, COMMAND and STATUS writes. The spare AND2 takes ``bad_addr``
and the write select, and feeds the OA21 in place of ``bad_addr``.

The read data of bits 8 and 9 go into AO22 cells whose second product is the
read select, which is 1 on a read frame at addresses 0, 1, 3 and 4. Bit 8's
data is an inverted OA222 whose B1 term is the product of COUNT bit 8
(inverted) and address bit 2. That product is 0 at address 0, which gives
the version its bit 8. The spare OR2 adds the inverted address bit 2 to it,
so the term is 1 at address 0 and unchanged at address 4. Bit 9's data is an
OAI22, and at address 0 it must now read 1. Within the four addresses of the
read select, address 0 is the only one at which the NOR2 of address bits 3
and 2 and the NAND2 of address bit 0 with that NOR2 are both 1. The spare
AOI22, used as an AOI21, and the spare inverter form the OR of bit 9's old
data with that product, and the result feeds the AO22. The AOI22's fourth
input is left unused, and the tie-off step ties it high. The high net comes
from the cluster's second spare inverter, whose input is already on the
TIELO net. The cluster's TIEHI would serve as well, but it has no connection
in the base, and sign-off's frozen netlist comparison then counts it as an
added cell once it drives a net (run 27).

.. list-table::
   :header-rows: 1

   * - Cell
     - Pin
     - Base net
     - Changed net
   * - Spare AND2 ``spare_ring_0_and2_0``
     - A, B, Y
     - Cluster TIELO, TIELO, open
     - ``bad_addr``, write select, ``eco1_bad_write``
   * - ERR_ADDR next-state OA21
     - A2
     - ``bad_addr``
     - ``eco1_bad_write``
   * - Spare OR2 ``spare_ring_0_or2_0``
     - A, B, Y
     - TIELO, TIELO, open
     - Bit 8's count term, inverted address bit 2, ``eco1_version_bit8``
   * - Bit 8's OA222
     - B1
     - Bit 8's count term
     - ``eco1_version_bit8``
   * - Spare AOI22 ``spare_ring_0_aoi22_0``
     - A1, A2, B1, B2, Y
     - TIELO on all four, open
     - Bit 9's old data, ``spare_ring_0_high``, NOR2 of address bits 3 and 2, NAND2 of address bit 0 and that NOR2, ``eco1_version_bit9_n``
   * - Spare inverter ``spare_ring_0_inv_0``
     - A, Y
     - TIELO, open
     - ``eco1_version_bit9_n``, ``eco1_version_bit9``
   * - Bit 9's AO22
     - B2
     - Bit 9's old data
     - ``eco1_version_bit9``
   * - Spare inverter ``spare_ring_0_inv_1``
     - A, Y
     - TIELO, open
     - TIELO, ``spare_ring_0_high``

The change moves 16 pins, ties one input off, uses five spare cells (AND2,
OR2, AOI22 and two inverters) and changes 13 nets: seven base nets, the
cluster's TIELO net, and five new ones. No base cell changes
function and none is left unread, so no base cell's inputs are tied off.
``tie.py`` checks every touched cell for that, fails on an open input
anywhere, and fails if the nets whose pins changed are not exactly the
edited ones.

After the final stage, ``eco1-cones`` compares the changed layout's netlist
with the base's final netlist and with the patched RTL's synthesized
netlist, by the same random simulation. Against the base exactly the three
registers above differ, and against the patched RTL nothing differs but the
spare flip-flops and the scan outputs, which synthesis does not hold.
Sign-off's ``equiv`` then proves the changed netlist against the patched
RTL's.

Masks
~~~~~

Every net that the change touches is one that the base routes on M2 and M3
alone, and each gets guides over its pins' bounding box on M1 to M3 only.
Release 1.2's post-route stage then routes those 13 nets with every other
wire kept, and no neighbour is taken up (run 27d). The router follows the
guides in its first pass, but its repair passes clear the shorts around the
ring station's crowded M2 and M3 with short jogs on M4: nine M4 segments and
18 V3 cuts in run 27d. The stage can't be held below M4, because with
``ROUTING_LAYERS`` at M2 to M3 the router stops on the clock trunk's wires
above that layer (``DRT-0415``, run 27b), and the stage is release 1.2's,
which stays as it is. M1 changes only by the lower enclosures of the new V1
cuts, which the frozen check counts as M1 shapes.

.. list-table::
   :header-rows: 1

   * - Layers
     - In the change
   * - M1
     - Enclosures of new V1 cuts
   * - V1, M2, V2, M3
     - The wires of the 13 changed nets
   * - V3, M4
     - Short jogs of the same nets
   * - V4 to V9, M5 to M9
     - Kept, with M8, M9 and the vias above M7 that carry the power grid

So the change needs seven masks (M1 to M4 and V1 to V3) and keeps the other
twelve. The first try (run 27a), which rewired four nets that had M4 wires
in the base, changed the same seven, so choosing the nets did not save a
mask, but it kept every base wire on M4 and above.

Sign-off
~~~~~~~~

``signoff/topk_eco1.toml`` includes the locked ``signoff/topk_eco1.limits.toml``
(the limits of ``topk``), and judges the patched copy's design, bench,
coverage and mutants, gate simulation of the changed netlist, ``equiv`` with
the patched RTL's synthesized netlist as ``files.synth``, ``rtl``, timing in
every mode and corner, electrical rules, IR drop, DRC and LVS, and the
rebuilt views. Its ``[frozen]`` table starts from release 1.2's final
database and keeps the ports, clock tree, base layers, pins, pin order and
outline, and every layer from V4 up. Its goals hold cells added, removed,
resized and moved at 0, and the nets rerouted at 13, the nets that the
mapping changes, since the post-route stage may take up a neighbour but did
not here.

Speed grade 1.12 GHz
--------------------

The second grade, ``topk_fast``, runs ``core_clk`` at 893 ps at the slow
corner and drops into the same slot of the chip as release 1.3. Its function
is release 1.3's: the patched copy of metal-only change 1 (ID version 8'h02),
judged by that change's testbench. It is a new implementation from the RTL,
signed off as its own level.

Build
~~~~~

``make fast`` runs this Makefile's own rules a second time, with
``GRADE=fast`` and the build folder ``build/topk_fast``. ``flow/settings.mk``
then sets the few values that differ, and every script is the base's.

.. list-table::
   :header-rows: 1

   * - Setting
     - 1.06 GHz grade
     - 1.12 GHz grade
   * - ``CLOCK_PERIOD`` (synthesis)
     - 943
     - 893
   * - Mode files
     - ``constraints/func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - ``constraints/fast/``, which set ``topk_core_period`` to 893 and read the former
   * - Die
     - sized by ``UTILIZATION`` and ``AREA_GROWTH``
     - ``DIE_ROWS`` = 472, release 1.3's 197.64 x 131.76 um
   * - RTL
     - ``rtl/`` with ``eco/eco1/rtl.patch``
     - the same with ``grades/fast/rtl.patch`` (below), in ``build/topk_fast/src``
   * - Grid
     - M5 pairs every 5.4 um
     - the same, with three more pairs across the level 8 channel (``PDN_M5_INFILL``, below)
   * - After the post-route stage
     - nothing
     - SLVT swap of the last setup misses (``ECO_VT_SWAP``, below)
   * - Threads (placement, routing)
     - 6, 8
     - 6, 6

The shared constraints take the core period of func and mbist from
``topk_core_period`` and use 943 ps where a mode file leaves it unset, so the
1.06 GHz grade's constraints read as before. The port budgets are absolute
(380 ps ingress, 470 ps egress, 2.5 ns ring) and stay as they are, because the
egress budget is mostly the wire across the chip to the result writer.

Pins, bumps and macros follow from the die, so the same die gives the same
slot. ``make check-lef`` compares the grade's abstract with release 1.3's
and fails on any difference of size, pin name, order, layer or shape.

Timing study
~~~~~~~~~~~~

Before any layout of the grade, release 1.2's final database was timed at
893 ps in every mode at the slow corner, with its own extraction
(``make timing-study``, run 30). Func and mbist give the same figures, and
shift has no endpoint within 50 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Endpoints below 0
     - Endpoints below 50 ps
   * - func, mbist
     - -34.6
     - -2,515.2
     - 371
     - 1,438
   * - shift
     - +4,786.9
     - 0
     - 0
     - 0

The endpoint report lists 368 endpoints below zero in 15 classes (the timer
counts 371 violations). The write data of heap stages 0 to 7 holds 349 of
them. The rest are the read data of flop levels 4 and 2 (9 and 1), the read
addresses of levels 8 and 6 (5), and four registers of the heap request, the
feeder and stage 0.

The worst path runs from a level 8 register file to stage 7's write data:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - Clock at the register file's ``rclk`` (late)
     - 258.4
   * - Read access, ``rdata_out``
     - 239.8
   * - Compare, select, forwarding mux and wires
     - 664.7
   * - Data arrival
     - 1,162.9
   * - Period plus clock at the capture register (early)
     - 893.0 + 259.6
   * - Uncertainty, reconvergence credit, setup
     - -28.0, +28.5, -24.9
   * - Required
     - 1,128.2
   * - Slack
     - -34.6

On this path the capture clock, taken early, leads the register file's,
taken late, by only 1.2 ps, so the logic and the read access alone are
35.8 ps too long for the period.

Useful skew
~~~~~~~~~~~

The stage registers that a level's read feeds are captured through each
stage's write gate and each flop level's read gate, which already aim at
335 ps against 325 ps for the other branches. Delay buffers (18 ps a step)
ahead of those gates would move the capture later, and the time would come
from the paths that leave those registers for unskewed ones.

The clock limits leave almost no room for it. The clock report measures skew
over every clock pin, register files included, on late arrivals at SS. In
release 1.2 the register files are the earliest pins (251.9 ps) and the
latest is stage 8's write data (322.3 ps), so the spread is 70.4 ps against
80 ps. The skewed registers already arrive late, at 294 to 314 ps, because
the 260 ps of the path above is the early, derated capture time. A stage 1
to 4 register can take 17 ps more and a stage 7 register 21 ps before the
spread reaches 80 ps, while the stage 7 path needs 35 ps and the repair's
20 ps margin on top.

Run 32 gave the write gates of stages 1 to 6 and the read gates of the flop
levels 36 ps, and stage 7 54 ps. At the clock tree, on placement estimates,
the setup miss fell from -86.8 ps to -19.4 ps after repair, and the tree
reached 398.1 ps of insertion and 118.4 ps of skew, against 350 and 80 ps.
The grade therefore takes no added skew, and the capture gates keep the
1.06 GHz grade's 335 ps.

RTL patch
~~~~~~~~~

With skew capped by the clock limits and the read path's gates already SLVT,
the stage path is shortened in the RTL. The patch (``grades/fast/rtl.patch``)
changes only how the pair write is formed, and no register, port or cycle.

In release 1.3 each select copy (``topk_heap_select``) forms the node slice
from the compares, and the level then places the node beside its sibling by
the index bit and takes the drain pair over it. These are two multiplexer
levels after the node, across the copy's kept hierarchy, where synthesis
cannot merge them. The drain write, the index bit and the sibling all come
from registers, so in the patch each copy takes them as inputs and forms each
half of the pair write as the node under an early enable, or-ed with the
sibling or the drain slice formed a cycle ahead. The node then passes one
and-or gate on its way to the write data.

``make fast-patch-equiv`` proves the patched heap level equal to release
1.3's at each of the nine levels (Yosys ``equiv_make``, ``equiv_simple`` and
``equiv_induct``, registers paired by name), and fails on a planted fault
that puts the sibling in the wrong half. The release 1.3 testbench passes on
the patched RTL (17 of 17 items, 8,000 rows in 1,000 cycles).

A first form of the patch also or-ed the early terms into each of the three
select terms. It synthesized 261 um2 larger than the unpatched RTL and the
floorplan planned 55.2%, so it was replaced before placement (run 33). The
present form is 116 um2 larger and plans 54.5%.

Post-route stage
~~~~~~~~~~~~~~~~

The grade runs the 1.06 GHz grade's post-route repair and routing of the
changed nets, then one more stage on the routed database
(``flow/vt_swap.tcl``, ``ECO_VT_SWAP``). It swaps each RVT or LVT data cell on
a path with less than 10 ps of setup slack for its SLVT twin, which has the
same outline and pin shapes, so no wire changes. In run 35 the repair had
timed the rebuffered fan-out of the drain level from placement and left
5.6 ps after routing. A second round of the repair stopped in its global
route (``GRT-0116``), and the swap of 72 cells gave +14.2 ps with hold
unchanged.

Area
~~~~

The first synthesis at 893 ps, of release 1.3's RTL, gave 10,640.1 um2 with
the macros, 0.2% above the 1.06 GHz grade's 10,618.8 um2, and the floorplan
planned 54.0% of the core with run 26's growth of 1.10, 2% of spare cells, the
taps and 1,642.8 um2 of macros. With the RTL patch synthesis gives 10,755.9
um2 and the floorplan plans 54.5%, inside the 55% budget (13,550 um2). The
floorplan's tap estimate counts rows under the macros (4,632 taps against the
3,893 placed), so the plan reads about 0.1 point high. The cell-mix check holds the grade's final layout
to 55% and the other levels to 54% plus or minus half a point. Area comes
back first from upsizing off the critical paths, never from the die.

Power and IR drop
~~~~~~~~~~~~~~~~~

The register files' locked 2.0 mW each does not scale with the clock, and
their own Liberty power and the logic's do. Run 26's 101.3 mW is 20 mW
locked and 81.3 mW that scales, so the grade is estimated at
20 + 81.3 x 943/893, about 106 mW, with some added SLVT leakage. The worst
VSS point of run 26 is a clock buffer in the south heap band, whose current
scales fully, so 2.21% becomes about 2.33% against the 2.4% limit.

The grid is decided on the grade's database after the clock tree, before
routing. ``make ir-estimate`` takes each instance's power from release 1.3's
sign-off run, by name or else by cell master, scales the dynamic part by
943/893 and adds the locked register-file power. On release 1.3's own
clock-tree database it read 0.182 points (VDD) and 0.062 points (VSS) below
run 29's sign-off figures, and those offsets correct every grade estimate.
Straps are added at the floorplan if either rail reads above 2.2%.

The grade's first clock-tree databases read VSS 2.249% (run 32) and 2.292%
(run 34), at the register-file clock buffers beside the north-east corner of
``heap.level8[0]``, which draw from the same VSS straps as the register
files. Of the grids compared on run 32's database, three more M5 pairs
across the level 8 channel (x 154.1 to 171.1 um) brought VSS to 1.940% for
36 more M5 tracks, all in that channel, and no strap over the 512-bit buses.
The grade takes that grid, and its clock-tree database read VDD 1.895% and
VSS 1.934% (run 35). ``runs/ir_topk_fast.rst`` records each grid and tree
with its worst drop and location. Those figures are on the two-grid map of
the layouts before metal-only change 2. On the bump array the grade's VDD
drop reads 2.438% at the middle register file of level 5 (run 41), which the
grid of this section does not meet.

SLVT
~~~~

Run 26 used SLVT for 13.8% of its cells, and the grade's first synthesis
15.9%, against the 32% cap. The repair may use SLVT wherever a report shows
a gain. SLVT flip-flops stay out, as in the 1.06 GHz grade, because an SLVT
capture flip-flop saves only about 3 ps of setup.

Clock targets
~~~~~~~~~~~~~

The tree is built to the 1.06 GHz grade's targets: register branches at
325 ps, register files at 285 ps and capture gates at 335 ps on placement
estimates. The limits stay as they are: 80 ps of
skew, 350 ps of insertion delay and 30 ps from the mean for port registers.

Metal-only change 2
-------------------

The second change is made in metal on the final database of each grade:
release 1.3 (``topk_eco1``) for the 1.06 GHz grade and the 1.12 GHz grade's
own layout (``topk_fast``). It is signed off as the levels ``topk_eco2`` and
``topk_fast_eco2``, which include the locked limits of ``topk_eco1`` and
``topk_fast``. It mends two faults that both grades share.

* The TAP cleared its held copies of INJECT and MACRO on ``tap_trst_n``. A
  request that the core's synchronizer had already taken could then start a
  run without the injection. The copies now have no reset
  (``eco/eco2/rtl.patch``), as Crossings describes.
* The supply pins and sign-off's feed points move to the bump array of
  Bumps and power. The grid stays as it is.

Patches and build
~~~~~~~~~~~~~~~~~

``eco/eco2/rtl.patch`` and ``eco/eco2/tb.patch`` apply to a copy of each
start's patched sources, in ``build/topk_eco2/src`` and
``build/topk_fast_eco2/src``. The testbench patch extends the
``mbist_resets`` run, since the bench holds twelve runs at most. After its
own steps, each of 41 trials ends a run with INJECT on macro 6, requests a
run with INJECT on macro 4, pulls ``tap_trst_n`` low 0 to 4 ns after the
``tap_tck`` edge that raises the request (in 0.1 ns steps), and 1,611 core
cycles later requires MBIST_STATUS 16'h0101 (no run) or 16'h0041 (the run as
requested). The sweep must give both. On release 1.3's RTL 16 of the 41
trials read 16'h0003, a run without the injection, and with the patch none
does.

The stages (``eco/eco2/rules.mk``, ``make topk_eco2`` and ``make
topk_fast_eco2``) each save a database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Synthesis of the patched RTL
     - ``flow/synth.tcl``, at the grade's period
     - ``1_synth.v``, the netlist that ``equiv`` compares with
   * - Reset pins
     - ``eco/eco2/reset.py``
     - ``1_reset.odb``
   * - Routing of the tie nets
     - ``flow/eco_route.tcl``, with every other wire kept
     - ``3_route.odb``
   * - Extraction and timing
     - ``flow/eco_time.tcl``, ``flow/wire_diff.py``
     - ``4_extract.spef``, the changed wires
   * - Final database
     - ``flow/final.tcl``
     - ``6_final.odb``, DEF, netlist, GDS
   * - Feed points and views
     - ``eco/eco2/power_sources.py``, the base's view rules with ``BUMP_ARRAY=1``
     - ``power_sources.toml``, LEF, Liberty, SDC, spare list

Reset pins
~~~~~~~~~~

The five flip-flops (``tap.mbist_inject`` and ``tap.mbist_macro[3:0]``) are
``DFFASRHQNx1`` with SETN held high by a TIEHI beside each. ``reset.py``
moves each RESETN pin from the buffered ``tap_trst_n`` net onto the TIEHI net
of the same flop, so no cell is added, removed, resized or moved. It then
cuts the reset net's wires to the five freed pins and keeps the rest of that
net, since routing the 62-pin net again would move its wires on M4 to M6. A
path of the net goes when it reaches no kept pin and its removal splits no
kept pin from the driver, and a straight wire that runs on from a freed pin
is shortened to its last contact with the kept wires. It removes 19 of the
net's 349 paths on release 1.3 and shortens one, and 28 of 290 on the
1.12 GHz grade. The five tie nets are then routed again with guides on M1 to
M4. The change touches V2, M2, M3, V3 and M4 on release 1.3, and also M1 and
V1 on the grade, where two tie nets get new V1 cuts, and keeps every layer
from V4 up on both. ``make checks-fast-eco2`` compares the grade's LEF
abstract with ``topk_eco2``'s, since both now carry the array's pins.

Sign-off
~~~~~~~~

Each level's ``[frozen]`` table starts from its start's final database and
keeps the ports, clock tree, base layers, pins, pin order and outline, and
every layer from V4 up. The goals hold cells added, removed, resized and
moved at 0, and the nets rerouted at 6, the five tie nets and the reset net.
The crossing reason of INJECT and MACRO says that they have no reset, and
the feed points are ``signoff/topk_eco2_power.toml`` and
``signoff/topk_fast_eco2_power.toml``, written from each changed layout.

Verification
------------

The reference model (``model/topk_model.py``) gives the expected result of a
query, checks a result against the tie rule of "Sawfly-TOPK interface",
Entries and order, and runs the exact heap, feeder and drain of this plan. It
also writes the directed cases and the virus opening into ``tests/cases/``,
and models the ring station's register map of the base layout, release 1.2
("Sawfly-TOPK interface", Register map). Run it as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Does
   * - ``python3 model/topk_model.py cases``
     - Writes ``tests/cases/directed.hex`` and ``tests/cases/virus_opening.hex``
   * - ``python3 model/topk_model.py virus``
     - Checks that all virus maxima reach level 8 (S4)
   * - ``python3 model/topk_model.py query --k K [--asc] KEY ...``
     - Prints the result of one query
   * - ``python3 -m pytest model``
     - Tests the model itself (22 tests)

The self-checking testbench (``tb/topk_tb.sv``) drives the top level from
this plan and "Sawfly-TOPK interface", and judges each result against a sort
of the rows sent or the model's cases. Each run but
``+test=resets_together`` starts with all three resets at their minimum
lengths, and a watchdog stops a run that hangs. The flag monitor
(``tb/topk_tb_monitor.sv``) runs in every run and checks ``s_axis_tready``
and ``m_axis_tvalid`` through each core reset (S3). The eleven runs are named
by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=virus_workload``
     - The virus workload with the model's opening, the throughput window and its figures, and the 511 largest keys at the end (R3, S4)
   * - ``+test=directed_cases``
     - The model's directed cases. Both directions, ties at the K boundary, N < K, zero rows, holes and partial TKEEP, and rows in the first cycles after START (R1, R2)
   * - ``+test=random_queries``
     - Random queries with stalls on both streams
   * - ``+test=ring_registers``
     - The register map, error flags and W1C, STATUS in every ring cycle after START, CONFIG during the handshake, and back-to-back queries (R5, R7)
   * - ``+test=mbist``
     - IDCODE and BYPASS, an MBIST pass and an injected fault in each macro, MBIST refused in functional mode, ``test_mode`` falling for a run's remainder or for one core cycle, START refused in test mode, and ``test_mode`` moved around a START (R9, S2)
   * - ``+test=core_reset_start``
     - A core reset at each core cycle of the START handshake, and CONFIG and START during a long core reset (R7)
   * - ``+test=core_reset_phases``
     - A core reset in every phase with STATUS read in every ring cycle, then a query below the old K-th best, and COUNT beside STATUS in DONE (R2, R6, R8, S3)
   * - ``+test=state_reads``
     - STATE in every ring cycle while ``test_mode`` toggles each ring cycle or is high for one and for three, in IDLE and DONE, and with a core reset in each of the first twelve core cycles after a result, so that DONE can be read once (R6)
   * - ``+test=ring_reset``
     - Access in the first ring cycles after a minimum ring reset, and a ring reset during streaming, during the drain and in each ring cycle of the START handshake
   * - ``+test=mbist_resets``
     - An MBIST request during a core reset, a core or TAP reset at each step of the MBIST handshake, captures after DONE, and IDCODE right after a minimum TAP reset (R8, S1)
   * - ``+test=resets_together``
     - Random inputs before any reset, all three resets together at their minimum and in each order during a query, then MBIST (S3)

The bench discards a beat taken in the first six edges of a core reset, as
"Sawfly-TOPK interface", Resets, allows. The register-file models in
``tb/macros`` return X for a read of a word that is written on the same edge,
and they stop the run with an error at such a read once they have seen 16
idle cycles, which every run reaches in its first reset. A design that read a
word on its write edge therefore fails every run in which it does so, whether
or not it uses the result (R4). The virus run also gives the activity for
power.

Sign-off is the installed ``signoff`` command with ``signoff/topk.toml``, which
includes the locked ``signoff/topk.limits.toml``. CI runs ``signoff run
signoff/topk.toml --only lock,design,bench``, the early check on the placed
design, and the flow through global placement. ``make signoff`` rebuilds from
a clean checkout to GDS and runs the whole command with the project's
scripts. Until that gives SIGNOFF PASS, each miss stands in
``signoff/pending`` with its figure.
