Sawfly-TOPK interface
=====================

The ``topk`` block keeps the K best rows of one column scan and returns them,
best first, at the end of the query. You configure and start a query over the
register ring, stream the rows in on the ingress AXI4-Stream, and read the
result on the egress AXI4-Stream. This document gives everything that is seen
at the ports and in the registers, so that you can verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - Data path, heap, drain and MBIST clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - ``core_clk``
     - Eight entries, lane i in bits 64i+63 to 64i
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``core_clk``
     - Byte enables, lane i in bits 8i+7 to 8i
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of the query
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 512
     - ``core_clk``
     - Eight result rows, lane i in bits 64i+63 to 64i
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``core_clk``
     - 8'hFF for each lane that holds a row
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - Result beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - Last beat of the result
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - Result writer ready
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 5 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring station reset, active low
   * - ``ring_id``
     - in
     - 4
     - static
     - This engine's node number, strapped at the chip level
   * - ``ring_i_valid``, ``ring_o_valid``
     - in, out
     - 1
     - ``ring_clk``
     - Frame valid
   * - ``ring_i_write``, ``ring_o_write``
     - in, out
     - 1
     - ``ring_clk``
     - 1 for a write, 0 for a read
   * - ``ring_i_node``, ``ring_o_node``
     - in, out
     - 4
     - ``ring_clk``
     - Node addressed by the frame
   * - ``ring_i_addr``, ``ring_o_addr``
     - in, out
     - 4
     - ``ring_clk``
     - Register address
   * - ``ring_i_data``, ``ring_o_data``
     - in, out
     - 32
     - ``ring_clk``
     - Write data, or read data on the way back
   * - ``ring_i_ack``, ``ring_o_ack``
     - in, out
     - 1
     - ``ring_clk``
     - Set by the node that served the frame
   * - ``tap_tck``
     - in
     - 1
     -
     - Test access port clock, 20 ns
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - Test access port reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tap_tck``
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck``
     - Data out, changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan and MBIST modes
   * - ``test_se``
     - in
     - 1
     - static
     - Scan enable, 1 in scan shift
   * - ``test_si``
     - in
     - 17
     - see use
     - Scan inputs, bits 15 to 0 on ``core_clk``, bit 16 on ``ring_clk``
   * - ``test_so``
     - out
     - 17
     - see use
     - Scan outputs, as ``test_si``. Tied low in the RTL, driven by the chains in the netlist

The modes are told apart by the two test pins alone.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation. MBIST can't start
   * - ``shift``
     - 1
     - 1
     - Scan chains shift on ``core_clk`` and ``ring_clk``, every clock gate open
   * - ``mbist``
     - 1
     - 0
     - MBIST can run. The core refuses START and holds ``s_axis_tready`` low

Raise ``test_mode`` only while no query is ingesting or returning its result.

Entries and order
-----------------

An entry is 64 bits: an order-preserving key in bits 63 to 32 and a row ID in
bits 31 to 0. A descending query keeps the K rows with the largest keys and
returns them largest first. An ascending query keeps the K smallest and
returns them smallest first. Keys compare as unsigned 32-bit numbers.

A row with a key equal to that of a kept row never displaces it. When several
rows share the key at the K boundary, which of them are kept is not specified,
and rows with equal keys leave the block in an unspecified order. Every other
aspect of the result is exact: the set of keys returned, their order and the
pairing of each key with its row ID.

Ingress stream
--------------

A beat is transferred on a rising edge of ``core_clk`` where ``s_axis_tvalid``
and ``s_axis_tready`` are both high. A lane holds a row only when all eight of
its TKEEP bits are set. Lanes with any TKEEP bit clear are ignored, so rows may
sit in any lanes of any beat. A beat with TLAST set ends the query input, and
its own valid lanes belong to the query. A beat with TLAST and no valid lane
is legal, and a query whose only beat is such a beat has zero rows.

``s_axis_tready`` is high only while the engine is in its ingest phase, not in
reset and ``test_mode`` is 0, and the survivor FIFO has room. It is driven
from a flip-flop. It is low from the cycle after the TLAST beat is accepted
until the next query starts. In the virus workload of the plan, where a
sixteenth of rows survive the prefilter, ``s_axis_tready`` stays high and the
block takes eight rows a cycle. Full rate holds while at most one row in each
group of sixteen survives. Larger bursts of survivors can lower
``s_axis_tready`` for a few cycles.

Egress stream
-------------

After the last input beat, the engine drains the heap and sends the N kept
rows, where N is the smaller of K and the number of rows received. Rows are
packed from lane 0, eight to a beat, best first: the row in lane 0 of the
first beat is the best. Every beat but the last is full. The last beat has
TLAST set and TKEEP 8'hFF in each lane that holds a row and 0 in the others.
Lanes without a row carry zero data. A query with zero rows returns exactly
one beat, with TKEEP zero, TDATA zero and TLAST set. The row's key and row ID
leave exactly as they entered.

A beat is transferred where ``m_axis_tvalid`` and ``m_axis_tready`` are both
high. ``m_axis_tvalid`` and ``m_axis_tdata`` do not change while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. The result writer may
hold ``m_axis_tready`` low for any time. ``m_axis_tvalid`` is driven from a
flip-flop and ``m_axis_tready`` goes only into a flip-flop.

Register ring
-------------

The ring is a daisy chain of stations on ``ring_clk``. Every ring cycle, the
station registers the frame on ``ring_i_*`` and presents it on ``ring_o_*`` in
the next cycle, so each station adds one cycle. A frame whose ``ring_i_valid``
is 1 and whose ``ring_i_node`` equals ``ring_id`` is served by this station:
a write updates the register, a read replaces the data with the register's
value, and in both cases the frame leaves with ``ring_o_ack`` set. A write
leaves the data unchanged. Any other frame, valid or not, passes unchanged. A
refused write is still acknowledged. Refusals are reported by the error flags
in STATUS.

While the ring station is in reset, ``ring_o_valid`` is 0 and incoming frames
are dropped.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 14 8 68

   * - Address
     - Name
     - Access
     - Fields
   * - 0
     - ID
     - R
     - Bits 31 to 16 are 16'h544B, bits 15 to 8 are the version 8'h02, bits 3 to 0 are ``ring_id``, the others 0
   * - 1
     - CONFIG
     - RW
     - Bits 15 to 0 K, bit 16 DESC (1 for a descending query). Other bits read 0. Reset value K = 511, DESC = 1
   * - 2
     - COMMAND
     - W
     - Writing bit 0 as 1 requests START. Reads return 0
   * - 3
     - STATUS
     - R, W1C
     - Bits 1 to 0 STATE, bit 2 COUNT_VALID, bit 8 ERR_START, bit 9 ERR_K, bit 10 ERR_CONFIG, bit 11 ERR_ADDR. Other bits read 0. Writing 1 to an error bit clears it
   * - 4
     - COUNT
     - R
     - Bits 9 to 0 N, the number of rows kept by the last query. Other bits read 0. Meaningful only while COUNT_VALID is 1
   * - 5 to 15
     - none
     -
     - Reads return 0 and set no flag. Writes are ignored and set ERR_ADDR

Writes to ID and COUNT are ignored and set no flag. A read of an unused
address is acknowledged like any other read, so software that discovers the
ring can read every address of every node and find STATUS clean.

The map above is that of release 1.3 (metal-only change 1), which the
layouts handed off keep, since metal-only change 2 leaves the ring station as
it is. The base layout (release 1.2) differs in two places, and software
tells the two apart by the ID version:

.. list-table:: Register map differences between the layouts
   :header-rows: 1
   :widths: 24 38 38

   * - Register
     - Base layout, release 1.2
     - Changed layout, release 1.3
   * - ID bits 15 to 8, version
     - 8'h01
     - 8'h02
   * - Addresses 5 to 15, read
     - Returns 0 and sets ERR_ADDR
     - Returns 0 and sets no flag
   * - Addresses 5 to 15, write
     - Ignored, sets ERR_ADDR
     - Ignored, sets ERR_ADDR

STATE is the engine state as the ring station sees it:

.. list-table::
   :header-rows: 1

   * - STATE
     - Name
     - Meaning
   * - 2'b00
     - RESET
     - The core is in reset, or ``test_mode`` is 1
   * - 2'b01
     - IDLE
     - No query has run since the core reset
   * - 2'b11
     - BUSY
     - A START is pending, or the engine is ingesting, flushing or draining
   * - 2'b10
     - DONE
     - The last query has returned its result

The engine's state crosses from ``core_clk`` as a 2-bit code through two-flop
synchronizers, and the station takes a new code only after reading it on two
ring cycles in a row. STATE therefore follows the core within about five ring
cycles. From the cycle in which a START request is raised until its
handshake with the core has completed, STATE reads BUSY whatever the code.

Configuration and start
~~~~~~~~~~~~~~~~~~~~~~~

A CONFIG write takes effect when all these hold, and is refused otherwise:

* K is from 1 to 511. Otherwise the write is refused and ERR_K is set.
* STATE is IDLE or DONE, and no START handshake is in flight. Otherwise the
  write is refused and ERR_CONFIG is set.

A refused CONFIG write leaves CONFIG unchanged. A START takes effect when
STATE is IDLE or DONE and no START handshake is in flight. Otherwise it is
refused and ERR_START is set. An accepted START raises a request to the core,
which samples CONFIG when it accepts the request, clears every heap slot and
the threshold, and opens ingress. COUNT_VALID falls when the START is
accepted and rises when the station reads DONE. A START is refused while
``test_mode`` is 1, because STATE then reads RESET.

The result count
~~~~~~~~~~~~~~~~

The core's count of kept rows changes only during a query that an accepted
START began, and is final when the core reaches DONE. It is not reset, so a
core reset leaves it in place, and only its valid flag falls. The station
copies it into COUNT when it reads DONE, and sets COUNT_VALID. COUNT_VALID
falls whenever STATE is not DONE.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on ``tap_tck``, with a 4-bit
instruction register and no boundary scan. ``tap_trst_n`` resets it
asynchronously to Test-Logic-Reset, which selects IDCODE. Capture-IR loads
4'b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 4'b0001
     - 32 bits, value 32'h1544_B001
   * - MBIST_CTRL
     - 4'b1000
     - 8 bits: bit 0 START, bit 1 INJECT, bits 5 to 2 MACRO. Captures its last update value, or 8'h00 after ``tap_trst_n``
   * - MBIST_STATUS
     - 4'b1001
     - 16 bits, read-only, described below
   * - BYPASS
     - 4'b1111 and every other code
     - 1 bit, captures 0

Data registers shift least significant bit first. An Update-DR of MBIST_CTRL
with START set requests an MBIST run, unless BUSY reads 1, in which case it is
ignored. The register still takes the value, and only the request is ignored.
INJECT and MACRO are held with the request, from its rise until the next
request, and ``tap_trst_n`` does not clear the held copy. In the layouts
before metal-only change 2 it did, so a run that the core had already taken
could start without the injection.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - DONE
     - The last run has finished and the result below is valid
   * - 1
     - PASS
     - DONE and no macro failed
   * - 11 to 2
     - FAIL
     - One bit for each macro that failed, valid while DONE is 1
   * - 12
     - BUSY
     - A request is in flight or a run is going on
   * - 13
     - ABORTED
     - The last request was withdrawn, because the core was in reset or in functional mode. Cleared by the next request

FAIL and PASS capture as 0 while DONE is 0.

Memory BIST
-----------

MBIST runs March C- on all ten register files in parallel on ``core_clk``:
write 0 everywhere, then ascending read 0 and write 1, ascending read 1 and
write 0, descending read 0 and write 1, descending read 1 and write 0, and a
final read 0. Each macro is tested over its full depth, data background all
zeros or all ones. A run takes 1,411 core cycles, because the elements of all
ten macros step through one 128-word address range together.

The core accepts an MBIST request only while ``test_mode`` is 1 and it is not
in reset. In functional mode, or from a core reset until the core sees the
request low, the core raises an abort flag to the TAP, and the TAP then
withdraws its request and sets ABORTED. So a core reset at any step of the
handshake, or a request that reaches the core while ``test_mode`` is 0, never
leaves the handshake stuck and never starts a run later.

If ``test_mode`` falls during a run, the run stops, DONE stays 0, BUSY falls
and ABORTED is not set. Run MBIST again once ``test_mode`` is back at 1. A
core reset during a run stops it. DONE and BUSY then read 0, and ABORTED may
read either value.

With INJECT set, bit 0 of every word that MBIST writes to macro MACRO is
inverted, so that macro fails and its FAIL bit is set. MACRO numbers the
macros as follows.

.. list-table::
   :header-rows: 1

   * - MACRO
     - Macro
     - Contents
   * - 0, 1
     - ``fakeregfile_128x64``
     - Level 8, left and right sibling
   * - 2, 3
     - ``fakeregfile_64x64``
     - Level 7, left and right sibling
   * - 4, 5, 6
     - ``fakeregfile_32x46``
     - Level 6, word bits 45 to 0, 91 to 46 and 137 to 92
   * - 7, 8, 9
     - ``fakeregfile_32x46``
     - Level 5, as level 6

MACRO 10 to 15 selects no macro, so the run passes.

The FAIL bits and PASS change only when an MBIST request is accepted (they
clear) and when a run ends. A core reset clears DONE and leaves them as they
are. MBIST overwrites the heap, so run a new query's START only after
``test_mode`` has returned to 0.

Resets
------

Each clock domain has its own reset, which you can assert alone or with the
others, in any order. A reset must be held for at least the minimum length
below, counted in cycles of its own clock while that clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles
     - Returns the engine to IDLE, drops ``s_axis_tready`` and ``m_axis_tvalid``, discards the query in progress, clears the count's and the MBIST result's valid flags, and shows STATE RESET to the ring
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Returns CONFIG to its reset value, clears the error flags, COUNT_VALID and any START request
   * - ``tap_trst_n``
     - 2 ``tap_tck`` cycles, with ``tap_tms`` high while it rises
     - Puts the TAP in Test-Logic-Reset, selects IDCODE, clears MBIST_CTRL and ABORTED, and withdraws any MBIST request

``core_rst_n`` and ``ring_rst_n`` pass through two-flop synchronizers and a
pipelined reset tree. ``s_axis_tready`` and ``m_axis_tvalid`` fall at most
six ``core_clk`` rising edges after ``core_rst_n`` falls, and stay low until
the reset has ended and the engine is ready. A beat transferred in those six
cycles is discarded. The first cycle after a reset ends in which a port may
accept a transfer is the first cycle in which its ready or valid output is
high. The ring station drops frames from at most four ``ring_clk`` edges after
``ring_rst_n`` falls. It serves frames from the first ring cycle after its
internal reset falls, at most four ``ring_clk`` cycles after ``ring_rst_n``
rises.

The core's minimum covers its synchronizer and reset tree and the time that
the ring station needs to read STATE RESET twice and withdraw a pending START.
While a request raised before its reset is still high, the core goes on
showing STATE RESET after the reset ends, so the station always withdraws it.
After its reset, the core accepts a START or MBIST request only once it has
seen that request low, so a request raised before the reset never starts a
query or run after it. A reset of one domain never produces a spurious or a
duplicated command in another. A ring reset during the START handshake either
leaves the START unaccepted or lets the query run with the CONFIG written
before the START, and STATE then shows which.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests on one resource
     - Outcome
   * - START and CONFIG written in back-to-back frames
     - Frames are served in ring order. A CONFIG write after an accepted START is refused until its handshake completes, so the query runs with the CONFIG seen before the START
   * - A STATUS write clearing an error flag, and the frame that sets it
     - One frame is served per ring cycle, so the two never meet. The flags set by a frame are visible to the next frame
   * - START, and a core reset
     - The reset wins. The ring station withdraws the request when it reads RESET, and the core does not accept it after its reset
   * - START request, and ``test_mode`` rising
     - The core takes the request only while ``test_mode`` is 0. STATE reads RESET while ``test_mode`` is 1, so the station withdraws a pending request
   * - MBIST request, and a core reset or ``test_mode`` at 0
     - The TAP withdraws the request and sets ABORTED
   * - MBIST request, and ``tap_trst_n``
     - The reset withdraws the request. If the core had already taken it, the run goes ahead with the requested INJECT and MACRO, and MBIST_STATUS gives its result once it ends. Otherwise no run starts and MBIST_STATUS keeps the last result
   * - An ingress beat and the end of a query
     - ``s_axis_tready`` is low outside the ingest phase, so no beat is taken before START or after TLAST
   * - Two rows with equal keys at the K boundary
     - Which is kept is not specified. A row already in the heap is never displaced by one with an equal key
   * - ``m_axis_tready`` low during a result
     - The result waits. The drain stalls, and nothing is lost
