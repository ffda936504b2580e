Sawfly-TOPK integration
=======================

The accelerator carries sixteen ``topk`` engines, one behind each column-scan
pipe. Each engine is one flat ASAP7 hard block with ten register-file macros,
its own power grid on M8 and M9 and its own clock tree, which starts at a pin
on the northeast corner where the chip's clock spine ends. You place it from
its LEF abstract, feed it from the chip's bump array and time it from its
Liberty views. What is seen at the ports and registers is specified in
"Sawfly-TOPK interface".

The block is handed off as the layouts of metal-only change 2 (see
Metal-only change 2 below): ``topk_eco2``, release 1.3 with the change, at
1.06 GHz, and ``topk_fast_eco2``, the 1.12 GHz grade with the change. Change
2 keeps the base layers, the clock tree and the signal pins of its starts, so
the figures of the clock tree, pins and outline in this guide still come from
run 26 ("Run 26: release 1.2 build"), ``make signoff`` from a clean checkout
of release 1.2, commit ``2d0a34a``, and those of power, IR drop and timing
from the change's sign-off runs 40 and 41 ("Runs 38 to 41: metal-only change
2"). Each table names its source. ``topk_eco2`` passed every sign-off item
(run 40), in its ``--release`` run as well. ``topk_fast_eco2`` passed every
item but its VDD drop, which Status lists.

Outline
-------

Place every engine unrotated (R0). The pin edges, the clock corner and the
bump alignment below are given, and were analysed, for that orientation
only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Source
   * - Die width
     - 197.640 um
     - LEF abstract
   * - Die height
     - 131.760 um
     - LEF abstract
   * - Die area
     - 26,041.0 um2
     - Sign-off
   * - Core, inside a margin of 2.16 um
     - 193.320 x 127.440 um
     - Sign-off
   * - Utilization of the core, spare cells included
     - 53.8%
     - Cell mix check

Pins
~~~~

Coordinates are from the block's lower-left corner.

.. list-table::
   :header-rows: 1
   :widths: 16 46 8 30

   * - Edge
     - Ports
     - Layer
     - Span in run 26's LEF abstract
   * - West
     - ``s_axis_*`` (579 pins, about 0.22 um apart), lane 0 at the south, handshake pins between lanes 3 and 4
     - M4
     - y = 2.99 to 128.75 um
   * - East
     - ``m_axis_*`` (579 pins), in the same order as the ingress
     - M4
     - y = 2.99 to 128.75 um
   * - South, west of the register files
     - ``ring_clk``, ``ring_rst_n``, ``ring_id``, ``ring_i_*``, ``ring_o_*``
     - M5
     - x = 47.82 to 91.98 um
   * - North, west of the register files
     - ``tap_*``, ``test_mode``, ``test_se``, ``test_si``, ``test_so``
     - M5
     - x = 2.99 to 91.98 um
   * - North, east corner
     - ``core_clk``
     - M7
     - x = 194.64 um
   * - North, east corner
     - ``core_rst_n``
     - M5
     - x = 193.64 um
   * - Under the bump pads
     - ``VDD`` (17 pieces) and ``VSS`` (14 pieces) of the 2.0 um straps, one for each whole strap that a pad covers, VDD straps centred at x = 6 + 6k um and VSS straps at x = 9 + 6k um
     - M9
     - 16 um long, centred on the bumps under Bump array, with the north row ending at y = 129.609 um

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Use in the block
     - Top level over the block
   * - M1, M2
     - Cell pins, followpin rails and signals on M2
     - Nothing
   * - M3 to M7
     - Signals, the stream pins on M4, power straps every 5.4 um on M5, the register files' own grids on M5 to M7, the clock trunk on M6 and M7
     - Nothing
   * - M8, M9
     - Power mesh, with the ``VDD`` and ``VSS`` pins on M9
     - Nothing
   * - V9, Pad
     - Not used
     - Bump pads at the positions below, landing on the M9 pins

The LEF abstract blocks M1 to M9 over the whole outline. Route chip signals
around the engines, in the space that the bump array leaves between them.

Bump array
----------

The layouts of metal-only change 2, ``topk_eco2`` and ``topk_fast_eco2``,
are fed from one array of 16 um bumps on a 50 um pitch that carries both
rails. Place each engine so that a chip bump lies 25 um east and 23.5 um
north of its lower-left corner. The rows sit 1.5 um below the half pitch
because the die is 131.76 um tall, so that the third row still falls on it.
Twelve bumps then fall on the block, and the rails alternate in x and y:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres from the lower-left corner (um)
     - Bumps
   * - VDD
     - (25, 23.5), (125, 23.5), (75, 73.5), (175, 73.5), (25, 123.5), (125, 123.5)
     - 6
   * - VSS
     - (75, 23.5), (175, 23.5), (25, 73.5), (125, 73.5), (75, 123.5), (175, 123.5)
     - 6

A bump carries VDD where its column and row numbers (i and j in 25 + 50i,
23.5 + 50j) add up to an even number. Each pad covers two or three whole M9
straps of its own net (three at the VDD pads at x = 25, 125 and 175 um and the
VSS pads at x = 75 um), and sign-off feeds the grid where a pad covers a
strap. These strap pieces are the ``VDD`` and ``VSS`` pins of the LEF
abstract.

On a chip array whose rails alternate in the same way, a neighbouring engine
must sit an even number of pitches away in x plus y, or it gets the rails the
other way round, which reads 2.43% on VDD (run 39). The closest steps are
then 200 um east to west (four pitches) and, north to south, 150 um with a
shift of 50 um east or west, or 200 um without one. A chip that gives each
engine's twelve bumps the map above, whatever the rails around them, can
step 150 um north to south without a shift. Between outlines that leaves
2.36 um east to west and 18.24 um north to south.

The LEF abstracts of the layouts before change 2 (releases 1.2 and 1.3 and
the grade's ``topk_fast``) put VSS on a second grid, 25 um east and north of
the VDD bumps. That map needs bumps 35.4 um apart and can't be built on a
50 um pitch, so those layouts are not for a new chip.

Off this alignment the drop changes. Only a shift of half a pitch (25 um in x
and y) has been analysed, as an estimate with OpenROAD's power-grid analysis
(the IR record, ``runs/ir_topk_eco2.rst`` and ``runs/ir_topk_fast_eco2.rst``).

.. list-table:: Worst static drop at the virus power on the array, run 40
   :header-rows: 1

   * - Rail
     - Aligned, sign-off
     - Aligned, estimate
     - Shifted 25 um, estimate
   * - VDD
     - 2.382% (16.70 mV)
     - 2.236% (15.65 mV)
     - 3.146% (22.02 mV)
   * - VSS
     - 2.276% (15.90 mV)
     - 2.017% (14.12 mV)
     - 3.628% (25.40 mV)

With the shift only six whole pads fall on the die, three for each rail, and
both rails miss the limit, so keep every engine on the array's offset.

Power and IR drop
-----------------

The limit is a static drop of 3% per rail at 1.25 times the virus power,
which is 2.4% at the virus power itself. Sign-off measures the power from
the testbench's virus workload over 1,000 core cycles at the typical corner
(0.7 V), and feeds the grid from the bump array.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``topk_eco2``, run 40
     - ``topk_fast_eco2``, run 41
     - Source
   * - Virus power, TT 0.7 V
     - 101.3 mW
     - 106.2 mW
     - Sign-off
   * - Virus power at 1.25 x
     - 126.6 mW
     - 132.8 mW
     - Scaled from sign-off
   * - Worst drop, VDD, at 1.0 x
     - 2.382% (16.7 mV)
     - 2.438% (17.1 mV), over the 2.4% limit
     - Sign-off
   * - Worst drop, VSS, at 1.0 x
     - 2.276% (15.9 mV)
     - 2.363% (16.5 mV)
     - Sign-off
   * - Worst drop, VDD, at 1.25 x
     - 2.98%
     - 3.05%
     - Scaled from sign-off
   * - Worst drop, VSS, at 1.25 x
     - 2.85%
     - 2.95%
     - Scaled from sign-off

Sign-off solves the block's grid with ideal supplies at the bump feed
points. The drop in the bumps, the package and any chip-level grid above the
block is not included and adds to the block's own drop, so the chip's IR
budget must be shared out between the chip and the block. ``topk_eco2``
leaves 0.018% of the supply on VDD and 0.12% on VSS for the chip at the virus
power, and ``topk_fast_eco2`` leaves nothing on VDD. The worst VDD point of
``topk_eco2`` is the SRAM clock buffer ``clock_sram_1`` at (155.574, 33.75)
um, and that of ``topk_fast_eco2`` the middle register file of level 5 at
(98.026, 104.544) um. The virus power counts each register file at more than
the requirements give it, as Status explains, so the block's own drops
above are pessimistic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func and mbist
     - Period in shift
   * - ``core_clk``
     - M7, north edge at the northeast corner
     - 943 ps
     - 10 ns
   * - ``ring_clk``
     - M5, south edge
     - 5 ns
     - 10 ns
   * - ``tap_tck``
     - M5, north edge at the northwest corner
     - 20 ns
     - 20 ns

The three clocks are asynchronous to each other. Only ``core_clk`` must be
balanced with the neighbours on the spine, and the targets are an insertion
delay of 350 ps or less and a skew of 80 ps or less at the slow corner. The
Liberty views carry the tree as clock-tree-path arcs on each clock pin.

The clock report gives the late rising arrival under the SDC's 5% derate.
Sign-off gives the midpoint of the early and late arrivals, which is also
the mean arrival that the port budgets count from. Sign-off's register
figures leave out the register-file clock pins. The clock report covers the slow
and fast corners only.

.. list-table:: ``core_clk`` tree, run 26 (ps)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Figure
     - SS
     - TT
     - FF
     - Source
   * - Insertion delay to the latest clock pin
     - 322.3
     -
     - 218.8
     - Clock report
   * - Earliest clock pin, a register file's
     - 251.9
     -
     - 168.4
     - Clock report
   * - Mean arrival
     - 299.5
     -
     - 200.2
     - Clock report
   * - Skew over all clock pins
     - 70.4
     -
     - 50.4
     - Clock report
   * - Register-file clock pins
     - 251.9 to 260.2
     -
     - 168.4 to 174.9
     - Clock report
   * - Port register farthest from the mean
     - 24.5
     -
     - 15.6
     - Clock report
   * - Mean arrival at the port registers
     - 277.0
     - 217.2
     - 186.1
     - Sign-off
   * - Port register farthest from that mean
     - 22.9
     - 15.7
     - 13.9
     - Sign-off
   * - Worst clock-pin slew, at a spare flip-flop
     -
     - 53.3 (limit 60)
     -
     - Sign-off

The register files are clocked about 40 ps ahead of the registers on
purpose, since their 240 ps clock-to-output starts the heap's stage paths,
and each shares its branch with the write registers that capture its data.
They are the earliest clock pins, and they set most of the skew. Balance the
spine to the mean arrival, not to the earliest pin.

.. list-table:: Mean arrival of the slow clocks' port registers, run 26, sign-off (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``ring_clk``
     - 66.6
     - 49.2
     - 40.2
   * - ``tap_tck``
     - 102.7
     - 73.8
     - 58.6

Port budgets
------------

A budget is the part of the cycle that the logic outside the block may take.
It counts from the clock edge at the mean arrival of the block's registers,
for inputs and outputs alike. Every minimum is 0, so the block meets hold
against a neighbour with no delay. The constraints drive every input with a
``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 14 16 18

   * - Interface
     - Ports
     - Clock
     - Budget outside
     - Load on outputs
   * - Ingress
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tvalid``, ``s_axis_tlast`` in, ``s_axis_tready`` out
     - ``core_clk``
     - 380 ps
     - 5 fF
   * - Egress
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tvalid``, ``m_axis_tlast`` out, ``m_axis_tready`` in
     - ``core_clk``
     - 470 ps
     - 15 fF
   * - Register ring
     - ``ring_i_*`` and ``ring_id`` in, ``ring_o_*`` out
     - ``ring_clk``
     - 2.5 ns
     - 5 fF
   * - Test access port
     - ``tap_tms``, ``tap_tdi`` in, ``tap_tdo`` out
     - ``tap_tck``
     - 5 ns
     - 5 fF
   * - Scan
     - ``test_si[15:0]``, ``test_so[15:0]``
     - ``core_clk``
     - 3 ns in shift, 470 ps in func and mbist
     - 5 fF
   * - Scan
     - ``test_si[16]``, ``test_so[16]``
     - ``ring_clk``
     - 3 ns in shift, 470 ps in func and mbist
     - 5 fF
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, ``tap_trst_n``
     - Own clock
     - One period of its own clock, no hold check
     -
   * - Mode pins
     - ``test_mode``, ``test_se``
     - None
     - Static in each mode
     -

``s_axis_tready`` and ``m_axis_tvalid`` are driven from flip-flops, and
``m_axis_tready`` goes only into a flip-flop. Strap ``ring_id`` to the
engine's node number on the ring.

Resets
------

Each clock domain has its own active-low reset, and you can assert the
three alone or together, in any order. Hold each one low for at least its
minimum, counted in cycles of its own clock while that clock runs. The
reset inputs are asynchronous, because ``core_rst_n`` and ``ring_rst_n`` end
on synchronizers and ``tap_trst_n`` clears the TAP directly.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Minimum length
     - After release
   * - ``core_rst_n``
     - 40 ``core_clk`` cycles
     - The engine is IDLE and ``s_axis_tready`` stays low until a START arrives over the ring
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - The ring station serves frames at most four ``ring_clk`` cycles after the pin rises
   * - ``tap_trst_n``
     - 2 ``tap_tck`` cycles, with ``tap_tms`` high while it rises
     - The TAP is in Test-Logic-Reset with IDCODE selected

At power-up, start all three clocks, hold all three resets for at least
their minimum and release them in any order, with ``test_mode`` and
``test_se`` at 0. ``s_axis_tready`` and ``m_axis_tvalid`` fall within six
``core_clk`` edges of ``core_rst_n`` falling, and a beat taken in that time
is discarded.

Test
----

The mode is set by the two test pins alone. Hold them steady within a mode.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation. MBIST can't start
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on ``core_clk`` and ``ring_clk``, with every clock gate open
   * - ``mbist``
     - 1
     - 0
     - MBIST at speed on ``core_clk``, controlled through the TAP. Ingress stays closed and START is refused

Scan chains
~~~~~~~~~~~

The flow stitches the chains by placement and orders them again by clock
leaf once the tree is built, so their order and lengths can change from one
build to the next. The TAP flip-flops are not scanned.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan in
     - Scan out
     - Clock
     - Flip-flops in run 26 (scan flush)
   * - 0 to 15
     - ``test_si[15:0]``
     - ``test_so[15:0]``
     - ``core_clk``
     - 963 each in chains 0 to 12, 962 each in chains 13 to 15
   * - 16
     - ``test_si[16]``
     - ``test_so[16]``
     - ``ring_clk``
     - 83
   * - All
     -
     -
     -
     - 15,488

A chain may invert between its scan input and output, and the netlist shows
which do. In run 26 chains 13, 14 and 15 do not invert, and every other
chain does. Each core chain starts on a flip-flop within 25 um of its scan
input, and the ring chain 125.5 um from ``test_si[16]``. The 206 spare
flip-flops are on no chain.

MBIST through the TAP
~~~~~~~~~~~~~~~~~~~~~

MBIST runs March C- on all ten register files in parallel, in 1,411
``core_clk`` cycles. Data registers shift least significant bit first, and
``tap_tdo`` changes on the falling edge of ``tap_tck``.

1. Set ``test_mode`` to 1 and ``test_se`` to 0, with ``core_clk`` running at
   943 ps and ``core_rst_n`` high.
2. Reset the TAP with ``tap_trst_n``. IDCODE then reads 32'h1544_B001.
3. Load the instruction MBIST_CTRL (4'b1000) and shift 8'h01 through the data
   register, which sets START. The run is requested at Update-DR.
4. Load MBIST_STATUS (4'b1001) and shift its 16 bits until DONE (bit 0) is 1
   and BUSY (bit 12) is 0.
5. Read PASS (bit 1). On a failure, bits 11 to 2 give one FAIL bit a macro,
   numbered as in "Sawfly-TOPK interface", Memory BIST. ABORTED (bit 13)
   means that the request was withdrawn because the core was in reset or
   ``test_mode`` was 0.
6. Return ``test_mode`` to 0 before the next query. MBIST overwrites the
   heap.

To check the failure path, set INJECT (bit 1) beside START in step 3 and put
a macro number in bits 5 to 2. That macro then fails and its FAIL bit is
set.

Estimates
---------

The register files come with a typical timing view only. The constraints
derate it by 10% each way (0.90 early, 1.10 late) at every corner. These
figures rest on that view, or on the register files' power model, and are
therefore estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Basis
   * - Setup and hold slack of every path that starts or ends at a register file, including the heap stages, and the register files' minimum period
     - Typical-only timing view with the 10% derate
   * - Register-file clock-pin arrivals, and the tree balanced to them
     - Pin loads from the typical view at every corner
   * - Virus power and both static drops
     - The register files' power from their Liberty and the specification's 2.0 mW a macro
   * - Drop with the bump array shifted
     - OpenROAD's power-grid analysis, not sign-off

Spare cells and metal-only changes
----------------------------------

The layout holds 103 clusters of spare cells in the base layers, 1,957 cells
in all, so that a functional fix can be made in metal alone. Each cluster has
two inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an
XNOR2, an AOI22, an OAI22, a majority gate, a TIEHI and a TIELO, and two
``DFFHQNx1`` flip-flops. The clusters follow the data flow: 33 in the
prefilter and survivor FIFO, 12 in the sorter and feeder, 43 along the heap
levels beside their registers and register files, 13 in the drain and
egress, one in the ring station and one at the TAP and MBIST controller.
``views/topk_spares.tsv`` lists every spare cell with its cluster and its
place, and "Sawfly-TOPK plan", section Spare cells, gives the reasons for the
mix.

Every spare input is tied low by its cluster's own ``TIELOx1``, and every
output is open. The flip-flops are already clocked: from ``core_clk``, from
``ring_clk`` in the ring station's cluster, and from ``tap_tck`` for one of
the test cluster's two. They sit on the leaf nets of the tree, balanced with
the registers around them, so a fix connects only D and QN. They are not on
a scan chain, so a register stage added with one is not scanned.

A metal-only fix starts from the release's final database, which ``make
base COMMIT=...`` rebuilds bit for bit in a folder of its own. It moves the
inputs of the chosen spare cells from the tie net to the fix's nets,
connects their outputs, and routes only the changed nets. The post-route
stage keeps the wires of every other net, and sign-off's ``frozen`` item
with the base layers kept then judges the result.

Metal-only change 1
-------------------

The layout handed off with release 1.3 is release 1.2's with its first
metal-only change ("Sawfly-TOPK plan", Metal-only change 1). The chip sees
two differences in the ring station's register map ("Sawfly-TOPK interface",
Register map): the ID version reads 8'h02 in place of 8'h01, and a read of an
unused address (5 to 15) returns 0 without setting ERR_ADDR. Writes to those
addresses still set it. Software can therefore tell the two layouts apart by
the ID version and discover the ring by reading every address of every node.

The base layers are release 1.2's, cell for cell and place for place, and so
are the outline, the pins, the power grid and the clock tree. The LEF
abstract is unchanged, byte for byte. The change uses five spare cells of the
ring station's cluster and rewires 13 nets there, so these masks change:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Change
   * - M1
     - The lower enclosures of new V1 cuts only
   * - V1, M2, V2, M3
     - The wires of the 13 changed nets
   * - V3, M4
     - Short jogs of the same nets, which release 1.2's post-route router takes on M4
   * - V4 to V9, M5 to M9, Pad
     - Unchanged

Timing at the ports changes only on the ring. The arcs of the ring inputs
whose paths now pass the spare gates (``ring_i_addr``, ``ring_i_write``,
``ring_i_valid``, ``ring_i_node`` and ``ring_id``) grow by up to 14.1 ps at SS
and 7.7 ps at FF, the most on ``ring_i_addr[2]``, against the 2.5 ns ring
budget. The other ring arcs and a few scan pins' arcs move by less than
1 ps, and no arc of the streams or the TAP moves. The Liberty models of the changed layout carry these
figures (run 27d).

Metal-only change 2
-------------------

The layouts handed off are those of the second metal-only change ("Sawfly-TOPK
plan", Metal-only change 2), made on release 1.3 (``topk_eco2``) and on the
1.12 GHz grade (``topk_fast_eco2``). The chip sees two differences:

* The TAP keeps INJECT and MACRO of an MBIST request through ``tap_trst_n``
  ("Sawfly-TOPK interface", Test access port), so a reset just after a request
  leaves either no run or the run as requested.
* The ``VDD`` and ``VSS`` pins of the LEF abstract lie under the twelve bumps
  of the array under Bump array, six for each rail.

The base layers, the outline, the signal pins, the grid and the clock tree are
those of the start. No cell is added, removed, resized or moved, and six nets
change: the five tie nets of the flip-flops' reset pins and the
``tap_trst_n`` net inside the TAP, whose wires to those pins are cut.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - Change
   * - V2, M2, M3
     - The five tie nets, and the cut ends of the reset net
   * - V3, M4
     - Short jogs of one tie net on release 1.3 and of two on the 1.12 GHz grade
   * - M1, V1
     - New V1 cuts of two tie nets on the 1.12 GHz grade, and their M1 enclosures. Unchanged on release 1.3
   * - V4 to V9, M5 to M9, Pad
     - Unchanged

The Liberty arcs of ``tap_trst_n`` against ``tap_tck`` move by up to 3.4 ps at
SS (4.9 ps on the 1.12 GHz grade), because the reset net has five loads fewer,
and no other arc moves by more than 0.04 ps (runs 40 and 41), against a
``tap_tck`` period of 20 ns.

Hand-off views
--------------

``make topk_eco2-views`` writes the views of the 1.06 GHz layout handed off
into ``build/topk_eco2/views/``, and ``make topk_fast_eco2-views`` those of
the 1.12 GHz layout into ``build/topk_fast_eco2/views/``. ``views/eco2/`` and
``views/fast_eco2/`` hold their committed LEF, Liberty models and spare
lists, and Speed grade 1.12 GHz below gives their SHA-256 sums. The views of
the starting layouts (``make views``, ``make eco1-views``, ``make
fast-views``) carry the supply pins of the old two-grid map.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``topk.gds``
     - The final layout with its standard cells. The ten register-file cells are empty, because the kit gives the register files as abstracts only, so their layout must be merged at chip assembly
   * - ``topk.v``
     - The final netlist, with the clock tree, scan chains and repair buffers, and without tap and fill cells
   * - ``topk.lef``
     - The LEF abstract: outline, signal pins, ``VDD`` and ``VSS`` pins on M9, and M1 to M9 blocked over the whole outline
   * - ``topk_slow.lib``
     - Liberty model at SS, 0.63 V, 100 C, in functional mode
   * - ``topk_fast.lib``
     - Liberty model at FF, 0.77 V, 0 C, in functional mode
   * - ``topk_slow.spef``, ``topk_fast.spef``
     - Parasitics of the final layout for each corner. The kit has one set of extraction rules, so the two hold the same values
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``, ``sdc/mbist.sdc``
     - One stand-alone SDC for each mode, with the clocks, case analysis, port budgets and exceptions of that mode, reading no other file
   * - ``topk_spares.tsv``
     - Every spare cell with its master, region, cluster, lower-left corner, orientation and clock net, checked against the placed database

Each Liberty model is written in an OpenROAD session of its own, from the
final layout, its extracted parasitics and the functional SDC with the
driving cells removed. A driving cell on the clock pin would otherwise be
counted into every arc of the model. The model writer's order of a pin's
timing groups is not fixed by its inputs: in run 36 it wrote ``tap_trst_n``'s
``setup_rising`` and ``setup_falling`` groups the other way round in five of
six models, with the same values. ``flow/lib_order.py`` therefore puts each
pin's groups in a fixed order after the writer, which leaves the models
committed before it byte for byte as they were ("Release 1.4").

The LEF abstracts, Liberty models and spare lists that go with this guide
were built from runs 40 and 41's changed layouts.

Speed grade 1.12 GHz
--------------------

The second grade runs ``core_clk`` at 893 ps (1.12 GHz) at the slow corner.
It has release 1.3's function, outline, pins and bump array, so either grade
drops into the same slot of the floorplan. ``make checks-fast-eco2``
compares the abstract of ``topk_fast_eco2`` with that of ``topk_eco2`` and
finds no difference of size, pin name, order, layer or shape; the two files
are the same byte for byte. Everything in this guide applies to both grades
except what the table gives.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - 1.06 GHz grade (``topk_eco2``)
     - 1.12 GHz grade (``topk_fast_eco2``)
   * - ``core_clk`` in func and mbist
     - 943 ps
     - 893 ps
   * - Clock insertion delay to the latest pin, SS and FF (clock report)
     - 322.3 and 218.8 ps (run 40)
     - 332.4 and 225.7 ps (run 41)
   * - Mean clock arrival of the port registers, SS (clock report)
     - 299.6 ps
     - 301.1 ps
   * - Skew over all clock pins, SS and FF (clock report)
     - 70.4 and 50.4 ps
     - 76.0 and 55.5 ps
   * - Register-file clock pins at SS (clock report)
     - 251.9 to 260.2 ps
     - 256.4 to 266.9 ps
   * - Virus power at TT (sign-off)
     - 101.3 mW (run 40)
     - 106.2 mW (run 41)
   * - Static IR drop at 1.0 x virus power, from the bump array (sign-off)
     - 2.382% VDD, 2.276% VSS
     - 2.438% VDD (over 2.4%), 2.363% VSS
   * - Setup at SS and hold at FF (sign-off)
     - +15.4 and +8.3 ps
     - +14.2 and +7.6 ps
   * - LEF abstract
     - SHA-256 ``fbf9f197...efa7ab9b``
     - the same file, byte for byte
   * - Liberty model at SS
     - SHA-256 ``59bf3a2d...da25fce9``
     - SHA-256 ``6cc038ad...7edac277``
   * - Liberty model at FF
     - SHA-256 ``eab15db0...06e396aa``
     - SHA-256 ``ca0da625...00698e59``

The port budgets are absolute in both grades (380 ps ingress, 470 ps
egress, 2.5 ns ring), so the chip's column decoder and result writer see the
same windows. ``shift``, ``ring_clk`` and ``tap_tck`` are unchanged.

The grade's layout is a new implementation from the RTL, with its own
netlist, clock tree, spare cells and masks. Its heap level forms the pair
write in fewer gates (``doc/plan.rst``, Speed grade 1.12 GHz, RTL patch), which
is proven equal to release 1.3's level and passes release 1.3's testbench
unchanged. Its grid has three more M5 pairs across the level 8 channel.
``make topk_fast_eco2-views`` writes the views of its layout with change 2
into ``build/topk_fast_eco2/views/``, with the same files as above, and
``views/fast_eco2/`` holds the committed LEF, Liberty models and spare list.

The grade's spine can be balanced to its own mean arrival, 1.5 ps later at
SS than the 1.06 GHz grade's, and its latest pin is 10.1 ps later. Its
register files stay the earliest pins, as in the 1.06 GHz grade.

Status
------

``topk_eco2`` passed every sign-off item (run 40) and every check of the
project's own. Two items remain open in the sign-off pending list:

.. list-table::
   :header-rows: 1
   :widths: 36 38 26

   * - Item
     - Figure
     - Target
   * - Static drop on VDD of ``topk_fast_eco2``, fed from the bump array
     - 2.438% (17.1 mV) at the middle register file of level 5 (run 41)
     - 2.4% at the virus power (3% at 1.25 x)
   * - Power of each register file in the virus power
     - 7.87 mW, its own Liberty power of 5.87 mW plus the locked 2.0 mW, so 101.3 mW for ``topk_eco2`` (run 40)
     - 2.0 mW, as the requirements state, which would put the block near 42 mW (estimate)

The 1.12 GHz grade is therefore not signed off on IR. Its M8 and M9 mesh
already has the deck's widest straps at the closest spacing, so the drop
can't be lowered in metal alone, and a new run of the grade with its level 5
register files nearer a VDD bump or more grid below M8 has not been made.

The power row means that the virus power, and both static drops with it,
overstate the block for chip planning. "Run 13: closure of the open sign-off
items", Static IR drop, gives the details.

Setup at SS is met by 15.4 ps and hold at FF by 8.3 ps on ``topk_eco2``, and
by 14.2 ps and 7.6 ps on ``topk_fast_eco2``. Hold stays within a few ps of
the 4 to 6 ps by which flat timing at the top read hold inside a block worse
than the block alone, so check hold in flat timing at the top.
