Runs 18 to 21: the forwarding match, the ring pins and the register-file clock
============================================================================

Runs 18 to 21 are ``make gds views`` in worktrees at the flow's thread counts.
Each was started from the first stage that its commit changed, on a copy of
the previous run's build folder, and stopped once a later change made it
obsolete.

.. list-table::
   :header-rows: 1
   :widths: 8 14 40 38

   * - Run
     - Commit
     - Change
     - Outcome
   * - 18
     - ``a972ad3``
     - The forwarding hit's upper word match registered a cycle early
     - Global route -38.9 ps after repair (TNS -1,296 ps), from the level 8 register file; stopped in detailed route
   * - 19
     - ``b3414ca``
     - Ring and test pins west of the register-file band
     - Placement +20.5 ps; stopped at the tree, and its placed database used by runs 20 and 21
   * - 20
     - ``3655bf4``
     - Register-file clock target 285 ps
     - Tree stage -19.5 ps, global route -105.4 ps before repair; stopped in global route
   * - 21
     - ``8f153a7``
     - Register-file clock buffers fed from the quadrant's register tap
     - Final layout: +9.5 ps setup at SS and +8.1 ps hold at FF (post-route stage's timer), but 52.9% utilization, since its core was sized with a growth of 1.12

Forwarding match
----------------

The synthesized design has 65,386 cells and 10,618.8 um2 (run 15's RTL:
66,574 cells, 10,739.3 um2), since the copies of ``write_valid`` and
``write_word`` give way to eight one-bit registers a level. The testbench
passes unchanged, with the same virus window (1,515.4 to 2,458.4 ns). On
commit ``a972ad3``, ``signoff run --only mutants,coverage`` caught 29 of 30
mutants and 17 of 20 control mutants, with 99.74% of lines and 99.77% of
branches. The four survivors lie on the same lines as run 12's.

Run 18's worst paths no longer started at a level's index. They started at a
register file instead: the level 8 register file, clocked at 324.7 ps, read
at 564.5 ps, and the compares, the select and the node multiplexer brought
the data to a level 7 write register at 1,213.6 ps, whose clock arrived 58 ps
earlier than the register file's.

Register-file clock
-------------------

The register files' 240 ps clock-to-output starts every heap stage path, and
the paths into a register file are short or start at another register file,
so run 20 gave their delay chains a target of 285 ps instead of 325 ps. Seven
of the ten still arrived at 313 to 335 ps, because their buffers hung two
levels above a leaf of the register tree and took no delay at all. Run 21
feeds each register file's buffer from its quadrant's register tap, and the
balancing delays it to the target:

.. list-table::
   :header-rows: 1

   * - Tree stage, SS (flow's timer)
     - Run 20
     - Run 21
   * - Register-file clock pins
     - 298.6 to 334.8 ps
     - 284.1 to 308.7 ps
   * - All clock pins, earliest to latest
     - 297.2 to 352.6 ps (55.5 ps)
     - 284.1 to 352.6 ps (68.6 ps)
   * - Setup after repair
     - -19.5 ps
     - +20.0 ps
   * - Global route, setup before and after repair
     - -105.4 ps, stopped
     - -45.2 ps, +15.8 ps
   * - Detailed route
     - -
     - +19.9 ps, hold -7.1 ps at FF
   * - Post-route stage, routed again
     - -
     - +9.5 ps, hold +8.1 ps at FF

The post-route stage only added hold buffers (1,595 cells), since setup was
above its 15 ps margin, and routing the whole block again then cost 10.4 ps
of setup. Run 21 grew the cells by 1.090 from the scan swap to global route
and 1.101 to the final layout, against the 1.12 that sized its core, so it
ended at 52.9%, outside the utilization check. Run 22 sizes the core with
1.10.

Ring pins
---------

The ring pins now span 47.8 to 92.0 um on the south edge and the test pins
3.0 to 92.0 um on the north edge, both west of the register-file band at
95 um, so every port buffer can stand at its pin. On run 21's final layout the
Liberty check passed on all 3,748 arcs at each corner.
