Release 1.4
===========

Release 1.4 adds the 1.12 GHz grade ``topk_fast`` beside release 1.3's two
levels, ``topk`` and ``topk_eco1``. **It is not made yet.** Its release run is
one ``make signoff`` of one commit, from a clean checkout with an empty build
folder, that builds all three levels, ends each sign-off run with SIGNOFF PASS,
passes the project's checks on all three and the two released levels' sums, and
exits 0; then ``--release`` on each level. The first attempt, run 36, rebuilt
every layout bit for bit and passed every check but one: sign-off's rebuilt
check failed on all three levels, because the Liberty model writer put one
pin's two timing groups in another order than in the committed views. Commit
``5458010`` fixes the order, and run 37 showed the fix on run 36's build
folder. The release run was not made again: metal-only change 2 (runs 38 to
41, ``r38_eco2.rst``) changes the layouts handed off, on both grades.

Run 36: first release run (commit ``24e4d86``)
----------------------------------------------

A fresh clone of commit ``24e4d86``, with ``build`` a link to an empty folder
under ``/var/cache``, ran ``make signoff`` under ``/usr/bin/time -v``, with the
machine's memory in use sampled every 20 s (``free -m``). It started at 04:43:53
UTC, early in a session, with nothing else running.

.. code-block:: text

   SIGNOFF FAIL topk_fast (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL topk_eco1 (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults
   SIGNOFF FAIL topk (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
   eco1: the changed layout equals release 1.3 bit for bit
   make: *** [Makefile:416: signoff] Error 2
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:39:26
   Maximum resident set size (kbytes): 14330804

What it built and how it compared:

- **Release 1.2** (``topk``): the final database, DEF and netlist equal
  ``runs/release_1.2.md5``. This is the first rebuild of the released layout
  with the clock-tree and grid scripts of the grade's commits (``flow/cts.tcl``
  with skew as stage:ps pairs, ``flow/pdn.tcl`` with M5 pairs over given x
  ranges), whose empty variables give the 1.06 GHz grade its old commands.
  Its clock-tree, global-route, detailed-route and post-route databases also
  equal run 31's, made at commit ``8b24911`` (MD5 sums compared).
- **Release 1.3** (``topk_eco1``): ``make eco1-sums`` found the changed layout
  equal to ``runs/release_1.3.md5``.
- **The 1.12 GHz grade** (``topk_fast``): its clock-tree, global-route,
  detailed-route, post-route, SLVT-swap and final databases equal run 35's
  development build (MD5 sums compared; ``6_final.odb``
  ``371484e6bbc316268746e72690b729ef``). Its GDS differs only by its write time
  in the headers.
- **Sign-off runs**, three side by side on 5 cores each: every item but
  ``rebuilt`` passed on each level, including ``record`` (18 of 18 on each,
  against ``runs/signoff.csv``) and ``lock`` (3 of 3). ``rebuilt`` failed on
  five of the six Liberty models: ``views/topk_fast.lib`` (``topk``),
  ``views/eco1/topk_slow.lib`` (``topk_eco1``) and both models of the grade.
  In each, the only difference was the order of ``tap_trst_n``'s two timing
  groups against ``tap_tck`` (``setup_rising`` and ``setup_falling``), with
  the same values:

  .. code-block:: text

     fail views/fast/topk_slow.lib: 4 entries differ from build/topk_fast/views/topk_slow.lib:
       topk/tap_trst_n/timing/timing_type (setup_rising against setup_falling),
       topk/tap_trst_n/timing/rise_constraint/values (67.75886 against 16.54720), ...

- **Project checks**, all passed on all three levels: scan flush (17 chains,
  15,488 flops, 0 wrong), four-state reset check (RTL and netlist), clock
  report in every mode and corner (``topk`` and ``topk_eco1`` 70.4 ps skew and
  322.3 ps insertion at SS, as in run 26), cell mix (``topk_fast`` 54.50%,
  SLVT 13.79%), IR record, Liberty check (0 of 3,748 arcs apart at each
  corner), the LEF comparison (the grade's abstract equal to release 1.3's, and
  both planted faults caught), the floorplan check and ``eco1-sums``.
- ``make signoff`` exited 2, from the three failed sign-off runs alone.

Time and memory of run 36:

.. list-table::
   :header-rows: 1

   * - Phase
     - Wall time
     - Memory in use, highest 20 s sample
   * - Flow: release 1.2 and the change, beside the grade (``make -j2``, 8 and 6 routing threads)
     - 04:43:53 to about 07:11, 2 h 27 min
     - 28.3 GB (06:46:59 UTC)
   * - Sign-off runs, three side by side, 5 cores each
     - about 07:11 to 08:03, 52 min
     - 44.7 GB of 47 GB, 3.7 GB left (07:39:42 UTC)
   * - Project checks
     - 08:03 to 08:23, 20 min
     - 11.8 GB
   * - Whole run
     - 3 h 39 min 26 s
     - largest single process 14.3 GB

Stage times (``logs/times.txt``): the grade's post-route repair route took
3,308 s (2,630 s in run 35) and its detailed route 2,263 s; release 1.2's took
1,931 s and 1,598 s; the change's routing 956 s. The stages of each level add up
to 6,494 s (``topk``), 2,269 s (``topk_eco1``) and 8,874 s (``topk_fast``).

The sign-off phase came within 3.7 GB of the machine's memory. Each sign-off
run held about 8 GB in its own process and about 1.8 GB in each timing session
(``ps`` at 07:32 UTC). That is the out-of-memory risk that the release plan
has to avoid.

Cause and fix of the rebuilt failure
------------------------------------

OpenROAD's ``write_timing_model`` writes a pin's timing groups in an order
that the database and constraints alone don't fix. Three more sessions on run
35's grade database at the slow corner, in the development checkout, run side
by side while two of run 36's sign-off runs were finishing, wrote the
committed order each time. Run 36 wrote the other order in five of six models,
and run 37's view stages, in the same clone as run 36, wrote the same five
that way again. The rebuilt views of runs 26, 29, 31 and 35 had all matched the
committed ones. What picks the order (the checkout's path, the machine's load
or something else) was not traced. ``tap_trst_n`` is the only pin with two groups of
the same kind against one clock, so it is the only pin that moved.

Commit ``5458010`` adds ``flow/lib_order.py``, which the view stage runs after
the model writer: it sorts the timing groups inside each pin by related pin,
timing type, timing sense and text, and leaves every other line in place. The
types' order is the committed views' (clock-tree paths min before max, hold
before setup, rising before falling). A timing type or sense outside its
lists, or a line it can't place in the group structure, stops it with an
error. On run 36's five reordered models it gave the committed files byte
for byte, and the sixth was already in that order, so no committed view
changes. ``make check-lib-order`` checks the committed models, and ``make
check-lib-order-fault`` swaps ``tap_trst_n``'s groups in a copy, sees the check
fail on it, and sees the reordered copy equal the committed model. Both run in
``make ci`` (passed in 1,579 s on ``5458010``, fresh clone, empty HOME).

Commit ``1bbfb60`` changes the sign-off phase of ``make signoff`` for memory:
two levels at a time on 7 cores each (``SIGNOFF_JOBS``, ``SIGNOFF_THREADS``),
and the runs apply the release bars (``--release``), so that the release run's
sign-off runs are its ``--release`` runs and the phase is not run twice.

Run 37: the fix on run 36's build (commit ``1bbfb60``)
------------------------------------------------------

Run 37 took the clone of run 36 to commit ``1bbfb60`` (``5458010`` and the
sign-off phase change), restored the IR records that run 36's checks had
appended, and ran ``make signoff-build`` in run 36's build folder at 08:24 UTC,
under ``/usr/bin/time -v`` and the same memory sampling. Only what the
changed stamps named ran again: the six view stages (with ``flow/lib_order.py``
reordering ``tap_trst_n`` in the same five models as in run 36), the SDC stages
that read the rewritten SPEF, the sign-off runs and the checks. No layout stage
ran. So this is not the release run.

.. code-block:: text

   SIGNOFF PASS topk_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS topk: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS topk_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   eco1: the changed layout equals release 1.3 bit for bit
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:29:39
   Exit status: 0

- Each sign-off run applied the release bars (``--release``): ``lock`` 3 of 3,
  ``rebuilt`` 5 of 5 and ``record`` 18 of 18 on each level, ``faults`` 7 of 7
  on ``topk`` (665 s), ``frozen`` 18 of 18 on ``topk_eco1``. Every figure
  equals run 36's and the committed rows of ``runs/signoff.csv``.
- Sign-off phase, two at a time on 7 cores: ``topk`` and ``topk_eco1`` from
  08:40:17, ``topk_eco1`` done at 09:07:07 (27 min), ``topk`` at 09:17:39
  (37 min), then ``topk_fast`` from 09:07:24 to 09:34:16 (27 min): 54 min in
  all, against 52 min for three side by side in run 36. Memory in use peaked
  at 37.9 GB (08:42:46 UTC, 10.4 GB left), against 44.7 GB in run 36.
- Project checks, all passed on all three levels, 09:34 to 09:54 UTC: scan
  flush, four-state reset check, clock report in every mode and corner, cell
  mix, IR record, Liberty check (0 of 3,748 arcs apart at each corner, on the
  reordered models), the LEF comparison with both planted faults caught, the
  floorplan check and ``eco1-sums``. ``make signoff-build`` exited 0 after
  1 h 29 min 39 s.

The release run
---------------

Still to make: one ``make signoff`` of the release commit in a clean checkout
with an empty build folder, early in a session. From runs 36 and 37 it should
take about 3 h 45 min (flow 2 h 27 min, sign-off 54 min, checks 20 min) and
stay under 38 GB of memory in use. Its sign-off runs are its ``--release``
runs. Releases 1.2 and 1.3 stay as ``runs/release_1.2.md5`` and
``runs/release_1.3.md5`` give them; run 36 rebuilt both.

Open items
----------

``signoff/pending`` holds one row, which no sign-off item reads:
``limits:macro_mw``, the locked 2.0 mW added by sign-off to each register
file's own Liberty power, so that the virus power reads 101.3 mW (106.2 mW
for the grade) where the requirements give about 42 mW. The IR drop passes at
the higher power. The locked limit misstates the requirements.

Weaknesses
----------

- Release 1.4 is not made: no single ``make signoff`` of one commit from an
  empty folder has passed with the grade.
- What picks the Liberty writer's group order was not traced; the view stage
  sorts after it, and the order check reads only the committed models.
- The grade's post-route repair route took 3,308 s in run 36 against 2,630 s
  in run 35, on the same database with the same result; what the time varies
  with was not traced.
- Run 37's sign-off runs judged views remade on run 36's layouts, not a build
  from an empty folder.
