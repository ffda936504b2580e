Release 1.2
===========

Release 1.2 of ``topk`` is commit ``2d0a34a``, built by run 26 (``make
signoff`` in a fresh clone of that commit with an empty build folder) and
judged by ``signoff run signoff/topk.toml --release`` on the same build, with
the locked testbench and limits beside the clone. Later commits change only
the records, the README and the documents.

Run 26's ``make signoff`` ended its sign-off run with SIGNOFF PASS (30
passed, lock among them; frozen, antenna, levels and record not applicable),
ran every project check with success and exited 0 after 7,184 s. The
``--release`` run on the same build gave SIGNOFF PASS (31 passed; frozen,
antenna and levels not applicable) in 2,113 s, with the locked testbench and
limits compared, all seven planted faults caught and the record passing.
Run 26's final database, DEF and netlist equal run 24b's bit for bit. The
run is recorded in "Run 26: release 1.2 build", and the work that led to it
in "Run 24: spare cells, heap clock branches and the post-route routing".

Changes from release 1.1
------------------------

- The base layers hold 103 clusters of spare cells (1,957 cells, 222.3 um2,
  2% of the expected final cell area), shared out over the regions of the
  data flow by their cell area and fixed at placement. Each cluster has 17
  gates and tie cells for an added enable, a changed compare bit or a changed
  constant, and two flip-flops clocked from the region's domain. Their inputs
  are tied low and their outputs open. ``views/topk_spares.tsv`` lists them,
  and sign-off compares it with each build.
- The core is sized with the spare cells. The die is 197.640 x 131.760 um
  (26,041.0 um2; release 1.1: 196.020 x 130.680 um), and the final layout is
  at 53.8%. The bump rows move up by 1 um, to 23.5 um (VDD) and 48.5 um
  (VSS) from the south edge, so integration must place the block at the new
  offset (integration guide, Bump grid).
- The post-route stage routes only the nets that its repair changed, in a
  fresh session after each stop on a blocked pin. 71,564 of 74,178 nets keep
  their wires from detailed routing, where release 1.1 routed the whole block
  again and lost setup there.
- The heap's stage logic has clock branches of its own, and each register
  file hangs on the tap of the write gate that captures its data.
- Hold repair puts its delay on the short branch of a register whose setup
  slack is under 60 ps, and each scan chain starts on a register near its
  scan input.
- Setup at SS is met by 15.4 ps (release 1.1: 8.4 ps), which meets the 15 ps
  aim, and hold at FF by 8.3 ps (6.6 ps).
- ``make base COMMIT=...`` rebuilds a release's final database in a build
  folder of its own and compares it with the release's checksums.

Hand-off views
--------------

``make views`` writes these files under ``build/topk/``, and ``make
manifest`` lists them. The sizes and SHA-256 sums are run 26's. The GDS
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
     - 124,881,478
     - ``bbc21192b0df7ea5e835a9f815ee3aa19f660892bcce46d183fcb39aab1b8925``
   * - ``views/topk.lef``
     - LEF abstract
     - 211,745
     - ``6d22546f896ca5b617ae0ed92c4733cf90e72c177f168e078a4ae522d0645915``
   * - ``views/topk.v``
     - Final netlist
     - 10,415,367
     - ``3c43f6977d53f937421f7a8d841a870f3f9488c4f2f4d441a7c6422bb97ad310``
   * - ``views/topk_slow.lib``
     - Liberty timing model, SS
     - 1,082,819
     - ``6044d1ba32ffdfcdbb3ae60476b876420864cd5eed4b482fe596c34266a83a31``
   * - ``views/topk_slow.spef``
     - Extracted parasitics, SS
     - 128,942,852
     - ``e12439c7e7259a2e43b3de83aab742631581efb044918f0a3ba973bd4cb0ecea``
   * - ``views/topk_fast.lib``
     - Liberty timing model, FF
     - 1,079,465
     - ``5204444e05507fe9d2f6a14d99a465e3b6d9879dac8c4f35a9dfe593a39390f4``
   * - ``views/topk_fast.spef``
     - Extracted parasitics, FF
     - 128,942,852
     - ``8eb1182bea783c8cd989bd414f7448dc6d88bc1bdec246360210f65db9cdeb9e``
   * - ``views/sdc/func.sdc``
     - Constraints, mode func
     - 595,832
     - ``b5ac7bc7bc5b9995e2cbf8653320461bd8aeadaf9a98723e60a27a92528a6199``
   * - ``views/sdc/shift.sdc``
     - Constraints, mode shift
     - 548,242
     - ``5e431b6de7fc6f5571da65d74047a5b2f5de196e15af92898d6e8709de6746f6``
   * - ``views/sdc/mbist.sdc``
     - Constraints, mode mbist
     - 595,833
     - ``b9fd1ecba58cdaf61b41557f730fa1f8d3a0db8a8637091041d7c132bb248569``
   * - ``views/topk_spares.tsv``
     - Spare cells and their places
     - 147,353
     - ``702e7e32829b986b1fa0fbefb36860ef2d12ffccb48ffc6cf267f6101cb71d6d``

The LEF abstract, both Liberty models and the spare list are also committed
in ``views/``, and sign-off's rebuilt check found them equal to run 26's.
The final database, DEF and netlist of run 26 equal run 24b's bit for bit,
and ``runs/release_1.2.md5`` gives their MD5 sums for ``make base``.

Open items
----------

Each row of ``signoff/pending`` with its figure and cause:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Register-file power
     - Each register file counts 7.87 mW at the virus workload, and the block
       101.3 mW (run 26)
     - The locked 2.0 mW is added to each register file's own Liberty power
       (5.87 mW) rather than standing for it. The requirements give 2.0 mW a
       register file, about 42 mW for the block. The IR drop passes at the
       higher figure

Weaknesses that are not sign-off misses:

- The post-route router also took up 83 neighbours of the 2,531 nets that it
  routed, so a metal-only fix must expect a few changed wires beyond its own
  nets.
- The spare flip-flops are not on a scan chain, so a register stage added
  with one is not scanned.
- The VSS drop rose to 2.21% against 2.4% (release 1.1: 1.73%), at a
  quadrant buffer of the heap's new clock branches beside the level 8
  register files. With the bumps shifted by half a pitch it is estimated at
  3.07%, so the block must sit on the bump grid as the integration guide
  gives.
- The cell count stays above the 50,000-cell estimate: 65,581 cells and
  1,957 spare cells at placement, 72,890 and 1,957 in the final layout.
- The register files' timing rests on their typical-only view with a 10%
  derate, so every figure through them is an estimate.

Not run
-------

- Releases 1.0 and 1.1 were not rebuilt for this release. A rebuild of
  release 1.1 with ``make base`` was started and was killed at its
  post-route stage (exit 137), when the machine ran short of memory with
  other runs beside it.
- No metal-only fix has been made on this base yet, so the ``frozen`` item
  has not judged one.
- No chip-level placement or timing run has read the LEF abstract or the
  Liberty models, and the Liberty models leave out OCV.
