Release 1.1
===========

Release 1.1 of ``topk`` is commit ``2ab0311``, built by run 23 (``make
signoff`` in a fresh clone of that commit with an empty build folder) and
judged by ``signoff run signoff/topk.toml --release`` on the same build, with
the locked testbench and limits beside the clone. Later commits change only
the records, the README and the documents.

Run 23's ``make signoff`` ended its sign-off run with SIGNOFF PASS (30
passed, lock among them; frozen, antenna, levels and record not applicable),
ran every project check with success and exited 0 after 2 hours 6 minutes.
The ``--release`` run on the same build gave SIGNOFF PASS (31 passed; frozen,
antenna and levels not applicable), with the locked testbench and limits
compared and all seven planted faults caught. Run 23 rebuilt run 22's layout
bit for bit. The run is recorded in "Run 23: release 1.1 build", and the
closure that led to it in "Run 22: closure at the 54% outline".

Changes from release 1.0
------------------------

- The heap level's forwarding hit and child select no longer drive a whole
  pair or entry. Each level registers the match of the upper six word bits a
  cycle early in four copies, and four copies of the select logic drive the
  node and sibling multiplexers, one 16-bit slice each (finding T1 of the
  design review). The ports and the cycle behaviour are unchanged, and the
  testbench, locked for this release, passes unchanged.
- The outline is sized from a growth of 1.10, measured on run 21, and the
  core height is solved for a 3:2 die. The die is 196.020 x 130.680 um
  (25,615.9 um2, 27,119.2 um2 in release 1.0), and the final layout is at
  53.9% (52.2%). The utilization check allows 54% plus or minus half a point.
- The bump rows move to 22.5 um (VDD) and 47.5 um (VSS) from the south edge,
  so that three VDD rows still fit the shorter die. Integration must place the
  block at the new offset (integration guide, Bump grid).
- The ring and test pins end west of the register files, so that every port
  buffer sits at its pin, and the Liberty check passes on every port.
- The register files are clocked about 40 ps ahead of the registers, from
  their quadrant's register tap. The skew over all clock pins is 68.7 ps at
  SS (51.9 ps in release 1.0), against 80 ps.
- The placement fanout bound is gone, placement, the tree and global routing
  repair setup to 20 ps, and chains of setup rebuffers are taken out after
  each repair.

Hand-off views
--------------

``make views`` writes these files under ``build/topk/``, and ``make
manifest`` lists them. The sizes and SHA-256 sums are run 23's. The GDS
carries its write time in its headers, and each SPEF in its ``*DATE`` line,
so their sums change with every build.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256
   * - ``6_final.gds``
     - GDS of the block, register files as empty cells
     - 123,422,726
     - ``ad7ecdefd88f75daeab41accae986b7249ee397a6fda481800a93bea18c30810``
   * - ``views/topk.lef``
     - LEF abstract
     - 211,719
     - ``ba1789ba2065588482e7b80785a21b4c75ff0d4115a5484fb37dcabfe924934c``
   * - ``views/topk.v``
     - Final netlist
     - 10,232,025
     - ``45b634088fe8d825fb41d0908ad32dc1fbacfa29490bc3ccb0693921d0ef3e42``
   * - ``views/topk_slow.lib``
     - Liberty timing model, SS
     - 1,082,903
     - ``9a0bd48f76d08ac8bb5ab26a872f5fce3c202e547eae6536f26df9aadce7f515``
   * - ``views/topk_slow.spef``
     - Extracted parasitics, SS
     - 127,625,627
     - ``6320fcc073cb706ba595ed8052bb68afeef901d78a627f809adf26b91cdadd98``
   * - ``views/topk_fast.lib``
     - Liberty timing model, FF
     - 1,079,747
     - ``d860ea60da64e2581b25fa9c65418105c316a859b13478d4f1722bcc056ef672``
   * - ``views/topk_fast.spef``
     - Extracted parasitics, FF
     - 127,625,627
     - ``bb280e6d33fa3c00b05daad52fa956409149a6140745a2bd853879cde6e1d001``
   * - ``views/sdc/func.sdc``
     - Constraints, mode func
     - 596,734
     - ``5afbb5b043f42fa12d9769575e09f81764564a0d3b1e3c0d889432593c0e8145``
   * - ``views/sdc/shift.sdc``
     - Constraints, mode shift
     - 570,564
     - ``cd559075714fe612c4c0edaef430c3a8246511820a0dbca688b1edbda89c0563``
   * - ``views/sdc/mbist.sdc``
     - Constraints, mode mbist
     - 596,735
     - ``71cb6d084a58b14afbfd4bd7b609385cc03f0c4d1fc9f226672b1a941d26e0b1``

The LEF abstract and both Liberty models are also committed in ``views/``,
and sign-off's rebuilt check found them equal to run 23's.

Open items
----------

Each row of ``signoff/pending`` with its figure and cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Setup margin
     - Setup is met by 8.4 ps at SS (runs 22 and 23), against the 15 ps that
       this release aimed at
     - The worst paths run from the register files and the level 0
       forwarding match through the compares and the select. Three changes
       went at the cause (heap copies, the forwarding match a cycle early,
       the register-file clock), and the post-route stage, which routes the
       whole block again after its repair, lost 10.4 ps in run 21
   * - Register-file power
     - Each register file counts 7.87 mW at the virus workload, and the block
       100.8 mW (runs 22 and 23)
     - The locked 2.0 mW is added to each register file's own Liberty power
       (5.87 mW) rather than standing for it. The requirements give 2.0 mW a
       register file, about 42 mW for the block. The IR drop passes at the
       higher figure

Weaknesses that are not sign-off misses:

- Hold at FF is +6.6 ps, just above the 6 ps kept for flat timing at the
  chip top.
- The skew over all clock pins is 68.7 ps at SS against 80 ps, because the
  register files are clocked ahead of the registers on purpose.
- The cell count stays above the 50,000-cell estimate: 65,779 cells at
  placement and 73,003 in the final layout.
- With the bumps shifted by half a pitch, the VSS drop is estimated at 3.09%
  at the virus power, so the block must sit on the bump grid as the
  integration guide gives.
- The register files' timing rests on their typical-only view with a 10%
  derate, so every figure through them is an estimate.
- The ``rtl`` item proves 15,707 of 15,739 registers' next states; the other
  32, bits that stay zero, rest on 64 random runs of 20,000 cycles.

Not run
-------

- No chip-level placement or timing run has read the LEF abstract or the
  Liberty models.
- The Liberty models leave out OCV, as ``write_timing_model`` does.
- The Liberty check has no planted fault in sign-off. Its bad input,
  ``make check-liberty-fault``, shows it failing (views record).
