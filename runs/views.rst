Hand-off views from run 11
==========================

The views that chip integration receives with ``topk`` are built by ``make
views`` from the final database, ``build/topk/6_final.odb``. This record
covers the views built from run 11's layout (commit ``cb8298d``), with the
view scripts of this branch and the flow stages of run 11 taken as they were.
The flow was not run again.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File under ``build/topk/``
     - Contents
   * - ``6_final.gds``
     - Layout, streamed by the flow's ``gds`` stage
   * - ``views/topk.v``
     - Final netlist, without fill and tap cells
   * - ``views/topk.lef``
     - Abstract: outline, signal pins, VDD and VSS on M9 at the bumps, and M1 to M9 blocked over the outline
   * - ``views/topk_slow.lib``, ``views/topk_fast.lib``
     - Timing models at SS and FF, each from the SPEF of its own corner
   * - ``views/topk_slow.spef``, ``views/topk_fast.spef``
     - Parasitics extracted from the final layout, one file for each corner
   * - ``views/sdc/func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - Constraints of each mode with every value resolved
   * - ``views_manifest.tsv``
     - Size and SHA-256 of each file above, written by ``make manifest``

Every view stage is content-stamped like a flow stage, so a view is made
again only when the content of its inputs changes. ``views/topk.lef``,
``views/topk_slow.lib`` and ``views/topk_fast.lib`` are also committed under
``views/``, and sign-off's ``rebuilt`` check compares them with a fresh
build. After a new final layout, run ``make update-views`` to build the views
and copy the three files into ``views/``, then commit them.
Two builds from run 11's layout gave byte-identical LEF, Liberty and SDC
files, and the ``rebuilt`` check passed on the committed copies.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gives the outline, the 1,293
signal pins and an obstruction over the outline on every layer in use. Its
VDD and VSS pins are the whole length of every M9 strap. The chip connects
only at the bumps, so ``flow/abstract.py`` replaces them with one port for
each bump, made of the M9 straps of that net whose whole width lies under the
16 um pad. It then checks the abstract and fails on any miss.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11
   * - Outline
     - 201.69 x 134.46 um
   * - Signal pins, west (``s_axis_*``) and east (``m_axis_*``)
     - 579 and 579
   * - Signal pins, south (ring)
     - 92
   * - Signal pins, north (``core_clk`` and ``core_rst_n`` at the east end, TAP and scan in the west half)
     - 2 and 41
   * - VDD
     - 12 bumps, 33 M9 shapes
   * - VSS
     - 6 bumps, 16 M9 shapes
   * - Feed points of the IR check on a pin of their net
     - 264 of 264 (VDD), 128 of 128 (VSS)
   * - Obstructions
     - M1 to M9 over the whole outline

The pads at x = 75 um cover two whole VDD straps, not three as "Sawfly-TOPK
plan", Bumps and power, states, because the straps at x = 66 and 84 um only
touch the pad's edges.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session with
one corner, from the SPEF extracted in that session and from ``func.sdc``
without ``set_driving_cell``. A model has clock-to-output tables over the
output load, and setup and hold figures at each input.

Run 11's models (from ``make signoff``) read 13 to 39 ps slow on every
clock-to-output arc. The SDC's ``set_load`` of 15 fF (egress) and 5 fF
(ring and ``s_axis_tready``) was timed into the delay at the port, and the
model then adds its own load axis on top, so the load was counted twice. The
view stage now sets the output loads to zero and reads the SPEF again before
it writes the model. The setup and hold figures were right before and are
unchanged.

.. list-table:: Largest difference between the model and the layout's own timing (ps), run 11's layout
   :header-rows: 1

   * - Arc group
     - SS before
     - SS after
     - FF before
     - FF after
   * - Clock to ``m_axis_*`` outputs (15 fF)
     - +39.33
     - -1.81
     - +18.14
     - -1.37
   * - Clock to ``s_axis_tready`` (5 fF)
     - +13.26
     - -1.15
     - +6.16
     - -0.68
   * - Clock to ``ring_o_*`` (5 fF)
     - +13.46
     - -4.40
     - +6.35
     - -2.34
   * - Setup at ``s_axis_*`` and ``m_axis_tready``
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Hold at ``s_axis_*`` and ``m_axis_tready``
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Setup and hold at ``ring_i_*`` and ``ring_id``
     - 0.00
     - 0.00
     - 0.00
     - 0.00

With the fix, six ring output arcs at SS and seven at FF still differ by
more than 2 ps and 2%, all on ``ring_o_data[4]`` and ``[7]`` to ``[12]``:

.. code-block:: text

   liberty check: FAIL ring_o_data[9] clock_to_output ring_clk rise: model 166.5 ps, layout 170.9 ps, 4.4 ps apart
   liberty check: slow, 3748 arcs, 6 failed
   liberty check: FAIL ring_o_data[9] clock_to_output ring_clk rise: model 90.2 ps, layout 92.5 ps, 2.3 ps apart
   liberty check: fast, 3748 arcs, 7 failed

The model scales the output buffer's delay from the port's own pin
capacitance, without the wire between the buffer and the pin. These ports'
buffers sit farther from their pins (1.46 fF of wire on ``ring_o_data[9]``,
0.22 fF on ``ring_o_valid``), so the model reads low under the 5 fF load.
This miss stands in ``signoff/pending``. Moving these output buffers next to
their pins is a layout change for the next run.

Hand-off constraints
--------------------

``constraints/`` counts every port budget from the register nearest the mean
clock arrival, through a procedure of the sign-off installation that an
integrator does not have. For each mode, ``flow/handoff_sdc.tcl`` reads the
mode's constraints on the final layout with the SPEF of both corners, so the
reference register is the one nearest the mean at both, and writes them again
by ``write_sdc``. Each file is then read alone in a fresh OpenROAD session with
the kit's LEF and Liberty and ``views/topk.v``, and the stage fails on any
warning or error after ``read_sdc``. All three modes loaded cleanly on run
11's layout. The reference pins were
``heap.flops[3].pairs.word[2].pair[106]$_DFF_P_/CLK`` (``core_clk``),
``ring_station.count_held[1]$_SDFFE_PP0P_/CLK`` (``ring_clk``) and
``tap.dr[19]$_DFFE_PN0P_/CLK`` (``tap_tck``). A copy of ``func.sdc`` with an
unknown port and clock added was refused by the same test:

.. code-block:: text

   [WARNING STA-0366] port 'bogus' not found.
   [WARNING STA-0138] clock arg 'nosuch' clock not found.

``write_sdc`` drops comments, so the written reason of each exception is
found only in ``constraints/topk.sdc``.

Liberty check
-------------

``make check-liberty`` (one of ``make checks``) times every port of the
``s_axis``, ``m_axis`` and ring groups in an STA session on ``views/topk.v``
and the SPEF of each corner, with the SDC that the models are written from.
It then reads both models and fails on any arc that differs from that timing
by more than 2 ps or 2%, whichever is larger, or that one side has and the
other lacks. ``make check-liberty-fault`` runs the check on
``tests/cases/liberty_bad_arc.lib``, four pins of the SS model with the rise
delay of ``m_axis_tvalid`` moved up by 20 ps, against their timing in
``tests/cases/liberty_bad_arc.tsv``. It passes only if the check fails on that
arc alone:

.. code-block:: text

   liberty check: FAIL m_axis_tvalid clock_to_output core_clk rise: model 497.9 ps, layout 479.2 ps, 18.6 ps apart
   liberty check: slow, 12 arcs, 1 failed
   LIBERTY CHECK FAIL
   liberty check fault: caught

The Liberty check has no ``[[fault]]`` in the sign-off configuration. Sign-off
plants a fault only where the check passes on a clean copy, and on run 13's
layout the check fails on seven ``ring_o_data`` ports (``signoff/pending``),
so a planted fault would show nothing. The bad model in ``tests/cases`` and
``make check-liberty-fault`` stand in until the clean layout passes.

Release 1.1
-----------

Run 15 moved every port buffer to its pin, and the check still failed on
``ring_o_data[9]`` to ``[12]``, whose pins lay under the level 7 register
file: the legalizer put their buffers 5 to 8 um away beside it. From commit
``b3414ca`` the ring and test pins end 3 um west of the register files, and
the check passed on every arc of run 21, run 22 and run 23:

.. code-block:: text

   liberty check: slow, 3748 arcs, 0 failed
   liberty check: fast, 3748 arcs, 0 failed
   LIBERTY CHECK PASS

The committed LEF abstract and Liberty models now come from run 22's layout,
with the supply pins at the bump rows of the 130.68 um die (VDD from 22.5
um, VSS from 47.5 um), and run 23 rebuilt them identically. The check still
has no ``[[fault]]`` in the sign-off configuration: it took about 12 minutes
on run 22, and a planted fault would repeat it in every sign-off run.
``make check-liberty-fault`` shows it failing on a bad model.

Release 1.2
-----------

Run 26 rebuilt the views of run 24b's layout identically, and the Liberty
check passed at both corners:

.. code-block:: text

   liberty check: slow, 3748 arcs, 0 failed
   liberty check: fast, 3748 arcs, 0 failed
   LIBERTY CHECK PASS

The committed LEF abstract and Liberty models now come from run 24b's
layout, with the outline of 197.64 x 131.76 um and the supply pins at the
bump rows from 23.5 um (VDD) and 48.5 um (VSS). ``views/topk_spares.tsv`` is
new: ``flow/spare_list.py`` writes it from the final database at ``make
views``, after checking every spare cell against the list written at
placement, and sign-off's rebuilt check compares it with each build.

Not checked
-----------

- OCV. ``write_timing_model`` leaves out the SDC's derates, and the check
  does the same. At the top level the 5% derate applies to the model's delay
  arcs but not to its setup and hold figures, so these read optimistic under
  OCV by 5% of the data and clock paths inside the block. This gap was not
  measured.
- Hold at outputs. Each model has only the latest clock-to-output, so a hold
  check at the top level on the FF model uses the latest FF arrival.
- The clock ports' own arcs (``min_clock_tree_path`` and
  ``max_clock_tree_path``), the TAP and scan ports, and the reset inputs are
  not compared.
- The abstract was not read back into a placement tool, and the models were
  not used in a timing run of a top level.
