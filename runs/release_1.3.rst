Release 1.3
===========

Release 1.3 of ``topk`` is commit ``83011b5``: release 1.2's layout with
metal-only change 1, which moves the ring station's ID version to 8'h02 and
lets a read of an unused ring address (5 to 15) return 0 without setting
ERR_ADDR. It is signed off as two levels, the base ``topk`` and the change
``topk_eco1``, each with SIGNOFF PASS in run 29 and in its ``--release`` run.
Later commits change only the records, the README and the documents.

Run 29 began as ``make signoff`` in a fresh clone of commit ``0e6187b`` with
an empty build folder. It rebuilt release 1.2's final database (equal to
``runs/release_1.2.md5``) and the change's database, and stopped after
5,459 s on a missing rule for the changed layout's spare list: commit
``55fdb53`` had dropped the rule, and the development build, which held the
file, did not show it. Commit ``83011b5`` restores the rule and splits
``make signoff`` into ``make clean`` and ``make signoff-build``. The clone
took that commit, and ``make signoff-build`` ran the rest in the same build
folder: every stage of both levels was up to date but the change's spare
list, change list, picture and views. So no single ``make signoff`` of commit
``83011b5`` from an empty folder has run. Its flow files and scripts differ
from ``0e6187b``'s only in that rule and that split, and its changed layout
equals ``runs/release_1.3.md5``, which runs 27d and 28 gave too.

.. code-block:: text

   SIGNOFF PASS topk: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS topk_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS topk: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS topk_eco1: 31 passed; not applicable: antenna, levels, faults

The first two lines end the sign-off runs of ``make signoff-build``, each
judged against its figures in ``runs/signoff.csv`` (record passed). The last
two end ``signoff run signoff/LEVEL.toml --release -j 6`` on the same build,
each with its own output folder: 2,130 s for ``topk`` (lock 3 of 3, rebuilt
5 of 5, faults 7 of 7, record 18 of 18) and 1,754 s for ``topk_eco1`` (lock 3
of 3, rebuilt 5 of 5, frozen 18 of 18, goals 7 of 7, record 18 of 18).

``make signoff-build`` exited 0 after 3,212 s: both sign-off runs ended
with SIGNOFF PASS, and every project check passed on both levels (scan
flush, four-state reset check, clock report, cell mix, IR record, Liberty
check with 0 of 3,748 arcs apart at each corner, floorplan check) and ``make
eco1-sums`` found the changed layout equal to ``runs/release_1.3.md5``. The
IR record of the change (``runs/ir_topk_eco1.rst``) says "with local
changes", because the base's record was being appended to ``runs/ir.rst``
beside it in the same clone.

Changes from release 1.2
------------------------

- The ring station's register map changes in two places ("Sawfly-TOPK
  interface", Register map). The ID version reads 8'h02, and a read of an
  unused address sets no flag. Writes to unused addresses still set ERR_ADDR.
- The change is made in metal on release 1.2's final database with five
  spare cells of the ring station's cluster (AND2, OR2, AOI22 and two
  inverters), 16 moved pins and one input tied high, and 13 rerouted nets.
  No cell is added, removed, resized or moved, and no other net's wires
  change.
- The masks M1 to M4 and V1 to V3 change; V4 to V9, M5 to M9 and Pad are
  release 1.2's ("Sawfly-TOPK plan", Masks).
- Setup, hold, IR drop and power are those of release 1.2. The Liberty
  models differ on the ring inputs' arcs, by up to 14.1 ps at SS.

Hand-off views
--------------

``make eco1-views`` writes these files under ``build/topk_eco1/``. The sizes
and SHA-256 sums are run 29's. The GDS carries its write time in its
headers, and each SPEF in its ``*DATE`` line, so their sums change with every
build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256
   * - ``6_final.gds``
     - GDS of the changed block, register files as empty cells
     - 124,891,500
     - ``410d29d8e6c9e96da08247c5596be852abea58699237402b5210d5ae9c778326``
   * - ``views/topk.lef``
     - LEF abstract, equal to release 1.2's
     - 211,745
     - ``6d22546f896ca5b617ae0ed92c4733cf90e72c177f168e078a4ae522d0645915``
   * - ``views/topk.v``
     - Final netlist
     - 10,415,597
     - ``4f6b40764e4f48d02c9600747196b3942dc691f91c0e5096a025dea93aa756b4``
   * - ``views/topk_slow.lib``
     - Liberty timing model, SS
     - 1,082,819
     - ``ff45c887c0efd08d69558dd9681e2d95117335d63e7b26703f0b205d2e736063``
   * - ``views/topk_slow.spef``
     - Extracted parasitics, SS
     - 128,958,931
     - ``3c316648f674271a1bd31616a46bb6f8bac1d335f7177d5b0ba362b9b589994f``
   * - ``views/topk_fast.lib``
     - Liberty timing model, FF
     - 1,079,463
     - ``75e881732a1150c7ba50b5e726d63eaddc9467cdfe2dff065e07de6cffc7e7ed``
   * - ``views/topk_fast.spef``
     - Extracted parasitics, FF
     - 128,958,931
     - ``7c3e5050b2562461192d676721b706e68980458d6b46cbeda61dd13be92a78bb``
   * - ``views/sdc/func.sdc``
     - Constraints, mode func
     - 595,832
     - ``c67aa2b55b3bec8218a93339aa72bf0e4fcf58de62d850039badcbca21444ca8``
   * - ``views/sdc/shift.sdc``
     - Constraints, mode shift
     - 548,242
     - ``512d42891821629dba793767557f88f91df9e94c8541bf098d9a5bb612ff8c06``
   * - ``views/sdc/mbist.sdc``
     - Constraints, mode mbist
     - 595,833
     - ``51dde828df0b8375441b52b32725319e6e3f2a09e3c6dc2f83dd0a00dd57542a``
   * - ``views/topk_spares.tsv``
     - Spare cells, with the five in use and the nets they drive
     - 151,471
     - ``365f36dd09f7750098f7c531a8ccdc86a8b47d2a8bc0a945cc2d5dae258c4221``

The LEF abstract, both Liberty models and the spare list are committed in
``views/eco1/``, and the change list in ``eco/eco1/changes.tsv``. Sign-off's
rebuilt check of ``topk_eco1`` found all five equal to run 29's. The final
database, DEF and netlist equal ``runs/release_1.3.md5``, checked by ``make
eco1-sums`` in run 29.

Release 1.2 stays the base. ``make`` rebuilds its final database from the
same commit, and ``runs/release_1.2.md5`` holds its sums.

Open items
----------

``signoff/pending`` holds one row, which no sign-off item reads:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure and cause
   * - ``limits:macro_mw``
     - The locked 2.0 mW is added by sign-off to each register file's own Liberty power, so the virus power reads 101.3 mW where the requirements give about 42 mW. The IR drop passes at the higher power. The locked limit misstates the requirements

Weaknesses
----------

- The change needs M4 and V3 for nine short jogs, which release 1.2's
  post-route router takes on M4, and the stage can't be limited to M3.
- The cluster's TIEHI and TIELO spares have no connection in the base, so
  sign-off's frozen netlist comparison counts one as added once it drives a
  net. The change ties its high input from a spare inverter instead.
- The patched model's tests are run by hand, not by make.
- The cell count stays above the 50,000-cell estimate, and the spare
  flip-flops are not scanned once used.
