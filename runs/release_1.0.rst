Release 1.0
===========

Release 1.0 of ``topk`` is commit ``4830863``, built by run 14 (``make
signoff`` in a fresh clone of that commit with an empty build folder) and
judged by ``signoff run signoff/topk.toml --release`` on the same build. Later
commits change only the records, the README and the documents.

Run 14's ``make signoff`` ended its sign-off run with SIGNOFF PASS (29
passed; lock, frozen, antenna, levels and record not applicable), and the
``--release`` run on the same build with SIGNOFF PASS (30 passed; lock,
frozen, antenna and levels not applicable). ``make signoff`` itself exits
with an error, because one of the project's own checks, the Liberty check,
fails on seven ports (below). Every other project check passed. The run is
recorded in "Run 14: release build", and the closure that led to it in "Run
13: closure of the open sign-off items".

Hand-off views
--------------

``make views`` writes these files under ``build/topk/``, and ``make
manifest`` lists them. The sizes and SHA-256 sums are run 14's. The GDS
carries its write time in its library and structure headers, and each SPEF
in its ``*DATE`` line, so their sums change with every build. Run 13's and
run 14's GDS differ in those date fields alone (832 bytes), their SPEFs in the
``*DATE`` line alone, and every other file below was identical in both.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256
   * - ``6_final.gds``
     - GDS of the block, register files as empty cells
     - 130,566,574
     - ``4172f7e2c729104654fbb5674f8584ed5aef722c98acf97c5ecc730523874eaf``
   * - ``views/topk.lef``
     - LEF abstract
     - 211,614
     - ``527d1ec956b8699e5308b2a72183b3a8387f332daeb0ed37e28dc45590678e27``
   * - ``views/topk.v``
     - Final netlist
     - 10,310,501
     - ``d23affa248c9f9818ddeb83965727b2acfda4ee6081f5a990dd14f7ef06612df``
   * - ``views/topk_slow.lib``
     - Liberty timing model, SS
     - 1,082,864
     - ``41f7fdf5a9f8ed9f3c3ab2d367757f930d685b048ea90ffcec0cc2071def2926``
   * - ``views/topk_slow.spef``
     - Extracted parasitics, SS
     - 135,395,472
     - ``a63b058740203d3eccc1421dfac1226c6273b853abdeee9c251ca4c148f214a0``
   * - ``views/topk_fast.lib``
     - Liberty timing model, FF
     - 1,079,694
     - ``7d7b289da0753a813c72bda4425a0b508463b37015b66c1e6eed596c50e91554``
   * - ``views/topk_fast.spef``
     - Extracted parasitics, FF
     - 135,395,472
     - ``86c9650ab5268905c4b075207eb97b583b3952ec5f4d58c1a9ad9435e0aed71a``
   * - ``views/sdc/func.sdc``
     - Constraints, mode func
     - 597,280
     - ``f0c737b8020a9794455b927795e86db27917eb9cb0a3dd423a9556aa3c70d93f``
   * - ``views/sdc/shift.sdc``
     - Constraints, mode shift
     - 566,350
     - ``245d8b70edaed974fc029a018f7ffcf4d6cc5ab450bc963871b78d4b664bd8e7``
   * - ``views/sdc/mbist.sdc``
     - Constraints, mode mbist
     - 597,281
     - ``42413813c02bd3152b1aa7e0282d169ad1a95bcf7001067027f1d25471ca224c``

The LEF abstract and both Liberty models are also committed in ``views/``,
and sign-off's rebuilt check found them equal to run 14's.

Open items
----------

Each row of ``signoff/pending`` with its figure and cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Liberty check
     - ``ring_o_data[4]`` to ``[10]``: the models' clock-to-output is 3.3 to
       4.6 ps under the layout's own timing at SS and 2.0 to 2.4 ps at FF,
       against 2 ps or 2% (runs 13 and 14)
     - The views record traces it to the output buffers of these ports,
       which sit about 5.5 um from their pins, and to the model leaving that
       wire out of its load axis. No trial has confirmed that cause
   * - Register-file power
     - Each register file counts 7.87 mW at the virus workload, and the block
       100.8 mW (runs 13 and 14)
     - The locked 2.0 mW is added to each register file's own Liberty power
       (5.87 mW) rather than standing for it. The requirements give 2.0 mW a
       register file, about 42 mW for the block. The IR drop passes at the
       higher figure

Weaknesses that are not sign-off misses:

- Setup is met by 0.4 ps at SS. The worst path runs through two 32-load
  fanout buffers that the placement fanout bound added.
- The cell count stays above the 50,000-cell estimate: 67,955 cells at
  placement and 75,861 in the final layout.
- With the bumps shifted by half a pitch, the VSS drop is estimated at 3.10%
  at the virus power, so the block must sit on the bump grid as the
  integration guide gives.
- The register files' timing rests on their typical-only view with a 10%
  derate, so every figure through them is an estimate.

Not run
-------

- No chip-level placement or timing run has read the LEF abstract or the
  Liberty models.
- The Liberty models leave out OCV, as ``write_timing_model`` does.
- The Liberty check has no planted fault in sign-off, since it fails on the
  clean layout (views record).
- The lock comparison reads N/A in a fresh clone, which has no lock folder
  beside it. ``signoff lock`` in the working tree gave LOCK PASS.
