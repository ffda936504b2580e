Run 27: metal-only change 1
===========================

Run 27 built metal-only change 1 ("Sawfly-TOPK plan", Metal-only change 1)
on release 1.2's final database, in a build folder that held a copy of run
26's base stages. ``make eco1-base`` found the base's final database, DEF and
netlist equal to ``runs/release_1.2.md5``. The flow ran at six threads, eight
for routing. Runs 27a to 27d are the mapping and routing tries below, each on
the same base.

Cone comparison
---------------

``make eco1-diff`` synthesized the patched RTL with the base's script (93 s)
and compared the two synthesized netlists by 4,096 random values of every
register output and input port:

.. code-block:: text

   cone diff: 16322 endpoints in build/topk/1_synth.v
   cone diff: 16322 endpoints in build/topk_eco1/1_synth.v
   cone diff: register ring_station.err_addr$_SDFF_PP0_ differs (pins D[0])
   cone diff: register ring_station.ring_o_data[8]$_DFF_P_ differs (pins D[0])
   cone diff: register ring_station.ring_o_data[9]$_DFF_P_ differs (pins D[0])
   cone diff: 3 endpoints differ, wrote build/topk_eco1/reports/cone_diff.rpt

The same script on the base's netlist against itself found 0 endpoints, and
``map.tcl`` stops on any list but these three.

Mapping and routing tries
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Routing
     - Result
   * - 27a
     - The spare OR2 for bit 8, the freed AND2 of bit 8's count term moved to bit 9, bit 9's OAI22 rewired, and ``bad_addr``'s OA211 moved from the frame select to the write select. 8 pins, 1 spare cell, 10 nets
     - Release 1.2's post-route stage, guides on M1 to M3 (11 min, 13 shorts after the first pass, 0 after the second)
     - 10 nets rerouted, 0 neighbours, every other net's wires kept. Four of the ten nets (both COUNT outputs, the frame select and the address term) had M4 wires in the base, which rerouting removes, so M4 and V3 changed
   * - 27b
     - As 27c
     - ``ROUTING_LAYERS = M2-M3`` for the same stage
     - Stopped at once: ``[ERROR DRT-0415] Net core_clk already has routes.`` The clock trunk lies on M6 and M7, above the top layer so given
   * - 27c
     - Changed nets chosen among those that the base routes on M2 and M3 alone: spare AND2 after ``bad_addr``, spare OR2 for bit 8, spare AOI22 and inverter for bit 9, the AOI22's unused input tied to the cluster's TIEHI. 16 pins, 5 spare cells, 13 nets
     - As 27a (22 violations after the first pass, 0 after the second)
     - 13 nets rerouted, 0 neighbours. The router still took M4 for 11 short segments and 22 V3 cuts. ``signoff --only frozen`` on this layout counted the TIEHI as an added cell (``cells_added=1``), and layer M1 changed by the lower enclosures of the new V1 cuts
   * - 27d
     - As 27c, with the AOI22's unused input tied high by the cluster's second spare inverter, whose input is on the TIELO net
     - As 27a
     - See below
