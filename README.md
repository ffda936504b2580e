# Sawfly-TOPK

Sawfly-TOPK is a top-K selection engine for `ORDER BY ... LIMIT K` queries.
Rows stream in on a 512-bit AXI4-Stream, eight 64-bit entries (32-bit key,
32-bit row ID) a beat. A prefilter drops rows that can't beat the current
K-th best, a bitonic network sorts the survivors in batches, and a pipelined
min-heap of up to 511 entries keeps the best rows. At the end of the query a
drain sorts the heap in place and returns the K rows, best first, on a second
512-bit stream. K, the sort direction and START come over a daisy-chained
register ring on its own clock. One engine is one flat ASAP7 block, `topk`,
with ten register-file macros, memory BIST and an IEEE 1149.1 test access
port.

The block comes in two speed grades with the same function, outline, pins
and bump array, so the chip can place either in the same slot. The layouts
handed off are those of metal-only change 2:

| Grade | Level | `core_clk` at SS | Layout | Status |
|---|---|---|---|---|
| 1.06 GHz | `topk_eco2` | 943 ps | release 1.3's layout with metal-only change 2 | signed off, run 40 |
| 1.12 GHz | `topk_fast_eco2` | 893 ps | the grade's own layout (run 35) with metal-only change 2 | **not signed off on IR**: VDD drop 2.44% against 2.4% (run 41); every other item passed |

![GDS of runs 24b and 26, with the 103 spare cell clusters marked in red](runs/spares.png)

Metal-only change 2 (`doc/plan.rst`, Metal-only change 2) mends two faults
that both grades shared. A `tap_trst_n` just after an MBIST request with
INJECT could start a run without the injection, because the reset cleared
the request's INJECT and MACRO while the core could still accept it. The TAP
now keeps them through `tap_trst_n` (`eco/eco2/rtl.patch`). The signed-off IR
drop rested on six VSS bumps 25 um off the VDD grid, which a 50 um bump pitch
can't give. The block's supply pins and sign-off's feed points now lie on one
50 um array of twelve bumps that carries both rails, the rails alternating
(`doc/integration.rst`, Bump array). The grid itself is unchanged. The change is made on each grade's final database with no cell
added, removed, resized or moved: five reset pins move to the tie nets beside
them, the reset net's wires to them are cut, and the five tie nets are routed
again (`runs/eco2_change.png`).

`topk_eco2` ended its sign-off run with **SIGNOFF PASS** (30 passed, frozen
18 of 18), with a static drop of 2.382% on VDD and 2.276% on VSS from the
array. `topk_fast_eco2` ended with SIGNOFF OPEN: 29 items passed, and the
VDD drop reads 2.438% at the middle register file of level 5, 0.04 points
over the limit. The M8 and M9 mesh already has the deck's widest straps at
its closest spacing, the other ways of sharing the bumps put one rail higher
still (run 39), and moving the register files or adding grid below M8 needs
a new run of the grade, which has not been made. The item stands in
`signoff/pending`. Both runs were `--record` runs in this session's build
(`runs/r38_eco2.rst`), and `topk_eco2` then passed its `--release` run too
(31 passed: lock, rebuilt, frozen 18 of 18 and record 18 of 18). Neither was
part of a `make signoff` from an empty folder.

The layouts that change 2 starts from stay buildable and keep their own
levels: release 1.2 (`topk`, commit `2d0a34a`), release 1.3 (`topk_eco1`,
commit `83011b5`) and the grade's layout (`topk_fast`). Their sign-off runs
(runs 29, 35 and 37) fed VSS from the second grid, so their IR figures do not
meet the requirement's 50 um pitch, and they are not for a new chip. Run 38
rebuilt all three from an empty folder on this machine, bit for bit
(`runs/release_1.2.md5`, `runs/release_1.3.md5`, and run 35's grade). No
single `make signoff` of the present commit from an empty folder has run; it
now builds five levels and signs them off two at a time.

The 1.12 GHz grade (`doc/plan.rst`, Speed grade 1.12 GHz) is release 1.3's
RTL with one patch of its own (`grades/fast/rtl.patch`). Each heap select
copy forms the pair write with the drain and the node's half of the pair as
early inputs, so the node passes one and-or gate to the write data in place
of two multiplexers. `make fast-patch-equiv` proves the patched heap level
equal to release 1.3's at every level, and release 1.3's testbench passes on
it unchanged. The grade is built by this Makefile's own rules with `GRADE=fast`
in `build/topk_fast` (`make fast`), in release 1.3's die (`DIE_ROWS`), with
three more M5 strap pairs across the level 8 channel (`PDN_M5_INFILL`), which
its clock-tree IR estimate called for.

Release 1.3 is release 1.2's layout with its first metal-only change. The
change moves the ring station's ID version to 8'h02 and lets a read of an
unused ring address (5 to 15) return 0 without setting ERR_ADDR
(`doc/interface.rst`, Register map). It is made on release 1.2's final
database with five spare cells of the ring station's cluster and 13 rewired
nets (`doc/integration.rst`, Metal-only change 1, and `runs/eco1_change.png`).
`rtl/`, `tb/` and the constraints' values are release 1.2's, and `make`
rebuilds its final database, which the first change's stage compares with
`runs/release_1.2.md5`. Each change's RTL, testbench and model edits are
patches in `eco/eco1/` and `eco/eco2/`, applied to copies in the build
folder, and their stages are the scripts beside them.

Two items stay open in `signoff/pending`: the grade's VDD drop above, and a
row of the project's own that no sign-off item reads: the locked
register-file power of 2.0 mW is added by sign-off to each register file's
own Liberty power, so the virus power reads about 101 mW where the
requirements give about 42 mW. Every drop in this README is judged at the
higher figure.

Weaknesses that are not sign-off misses:

- `topk_eco2` meets the IR limit by 0.018 points on VDD (2.382% against
  2.4%), at the SRAM clock buffer `clock_sram_1` in the south band.
- With six VDD bumps the register files put about 6 mW on the bump at
  (125, 123.5) um and 5.6 mW on the one at (125, 23.5) um, above the plan's
  earlier 5 mW guideline (R10, design review H3).
- On a chip array whose rails alternate in the same way, engines stacked
  150 um apart north to south need a 50 um shift east or west, or they get
  the rails the other way round, which reads 2.43% on VDD (H2).
- The test of `tap_trst_n` against a request accepts either outcome at every
  delay and requires both to appear in the sweep; it does not check at which
  delay the run becomes certain (H4). INJECT and MACRO are unknown from
  power-up until the first request, which matters only to a capture test
  that this block does not have.
- The change needs M4 and V3 for short jogs of one or two tie nets, and M1
  and V1 on the grade; change 1 needs M1 to M4 and V1 to V3.
- The spare TIEHI and TIELO cells have no connection in the base, and
  sign-off's frozen netlist comparison counts one as an added cell once it
  drives a net (run 27c). Change 1 takes its high tie from a spare inverter,
  and change 2 uses the tie cells that synthesis already placed.
- The Liberty model writer's order of a pin's timing groups is not fixed by
  the database and constraints (run 36); the view stage sorts them after it,
  and what picks the writer's order was not traced.
- The 1.12 GHz grade's last setup misses after routing were fixed by swapping
  72 cells to SLVT on the routed database (`flow/vt_swap.tcl`), after a second
  round of the post-route repair stopped in global routing (`GRT-0116`).
- The spare flip-flops are not on a scan chain, and the cell count stays
  above the 50,000-cell estimate.

## Targets and results

Measured figures name the run record in `runs/` that gave them. Figures of
the register files rest on their typical-only timing view with a 10% derate,
so they are estimates. The figures are those of the layouts handed off,
`topk_eco2` (run 40) and `topk_fast_eco2` (run 41), `runs/r38_eco2.rst`, or of
the start's layout where change 2 leaves it as it is.

| Target | Specification | 1.06 GHz grade, `topk_eco2` | Run | 1.12 GHz grade, `topk_fast_eco2` | Run |
|---|---|---|---|---|---|
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 943 ps and 893 ps, slack 0 or more | +15.4 ps (sign-off) | 40 | +14.2 ps at 893 ps (sign-off) | 41 |
| Hold at SS, TT and FF | slack 0 or more (6 ps kept for the chip top) | +8.3 ps at FF (sign-off) | 40 | +7.6 ps at FF (sign-off) | 41 |
| Clock skew, register-file clock pins included | 80 ps or less | 70.4 ps at SS (clock report) | 40 | 76.0 ps at SS (clock report) | 41 |
| Clock insertion delay | 350 ps or less | 322.3 ps at SS to the latest clock pin (clock report) | 40 | 332.4 ps at SS to the latest clock pin (clock report) | 41 |
| Port registers from the mean arrival | 30 ps (sign-off bar 47.15 ps) | 22.9 ps at SS (sign-off) | 40 | 19.7 ps at SS (sign-off, bar 44.65 ps) | 41 |
| Port budgets, ingress and egress | 380 ps and 470 ps, absolute | met (sign-off) | 40 | met (sign-off) | 41 |
| SLVT share of cells | 32% or less | 13.75% (cell mix) | 40 | 13.79% (cell mix) | 41 |
| Static IR drop per rail, 1.25 x virus power, from 16 um bumps on one 50 um array (`doc/integration.rst`, Bump array) | 3% (2.4% at 1.0 x) | 2.382% VDD, 2.276% VSS at 1.0 x, 101.3 mW (sign-off) | 40 | **2.438% VDD, over the limit**, 2.363% VSS at 1.0 x, 106.2 mW (sign-off) | 41 |
| Outline | 26,500 um2 or less, 3:2; the 1.12 GHz grade 26,030 to 26,050 um2 | 26,041.0 um2, 197.64 x 131.76 um (sign-off) | 40 | the same die and pins as `topk_eco2` (LEF compare) | 41 |
| Utilization, spare cells included | 54%; the 1.12 GHz grade 55% or less | 53.81% (cell mix) | 40 | 54.50% (cell mix) | 41 |
| Spare cells | about 2% of the cell area, every region | 103 clusters, 1,957 cells, 222.3 um2, 5 used by change 1 | 24b, 40 | 105 clusters, 1,995 cells, 226.6 um2 | 35, 41 |
| Ingress throughput, virus workload | 8,000 rows in 1,000 cycles | 8,000 (testbench) | 40 | 8,000 (testbench, 893 ns window) | 41 |
| Placed cells | about 50,000 | 72,890 and 1,957 spares in the final layout | 26, 40 | 74,019 and 1,995 spares in the final layout | 35, 41 |
| DRC, LVS, routing | clean | clean (sign-off) | 40 | clean (sign-off) | 41 |
| Liberty models against the layout | 2 ps or 2% | no arc apart, of 3,748 at each corner (Liberty check) | 40 | no arc apart, of 3,748 at each corner (Liberty check) | 41 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 17 of 20; 99.7% lines, 99.8% branches | 40 | 29 of 30, 17 of 20; 99.7% lines, 99.8% branches | 41 |
| Metal-only change 2: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (sign-off frozen) | 40 | 0, 0, 0, 0 (sign-off frozen) | 41 |
| Metal-only change 2: nets rerouted | 6, the five tie nets and the reset net | 6 (sign-off frozen) | 40 | 6 (sign-off frozen) | 41 |
| Metal-only change 2: layers kept | M8, M9 and the vias above M7 at least | V4 to V9, M5 to M9 and Pad (sign-off frozen), and M1 and V1 | 40 | V4 to V9, M5 to M9 and Pad (sign-off frozen) | 41 |
| Metal-only change 1 (release 1.3, inside `topk_eco2`): cells added, removed, resized, moved; nets; layers kept | 0; 13; M8, M9 and the vias above M7 | 0, 0, 0, 0; 13, no neighbour; V4 to V9, M5 to M9 and Pad (sign-off frozen) | 29 | - | - |

`BATCH` is 4. The first synthesis gave 64,698 cells at 4, 75,716 at 8 and
108,703 at 16, so 4 is the size nearest the 50,000-cell estimate, and even
there the block is about 30% larger than the estimate (run 01). With the
tree, hold buffers and repair, run 26's final layout holds 72,890 cells and
1,957 spare cells. Nothing was cut or padded to approach the estimate.

The core is sized from the synthesized area times a growth of 1.10, measured
on run 21, and 2% more for the spare cells. Run 26's final layout grew by
1.101 and ends at 53.8%. The
project's utilization check allows 54% plus or minus half a point, which the
row snap and the growth estimate account for (`scripts/cell_mix.py`).

The IR drop with the bump array shifted by half a pitch is an estimate, given
in `runs/ir_topk_eco2.rst` and `runs/ir_topk_fast_eco2.rst`, and not a
sign-off figure. Only six pads fit on the die then, and the estimate reads
3.15% on VDD and 3.63% on VSS for `topk_eco2`, so keep every engine on the
array's offset.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, streams, ring registers, TAP, MBIST, resets and where requests meet |
| [doc/plan.rst](doc/plan.rst) | The specification: heap algorithm, pipeline, clocking, modes, floorplan, bumps, clock tree, budgets, metal-only changes 1 and 2 and the 1.12 GHz grade |
| [doc/integration.rst](doc/integration.rst) | Outline, pins, layers, the bump array, power, clock insertion, port budgets, resets, test access, both metal-only changes and hand-off views for the chip |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [runs/r38_eco2.rst](runs/r38_eco2.rst) | Metal-only change 2: the rebuild of its starting layouts, the drop on the bump array, the change on both grades and their sign-off runs |
| [runs/ir_topk_eco2.rst](runs/ir_topk_eco2.rst), [runs/ir_topk_fast_eco2.rst](runs/ir_topk_fast_eco2.rst) | The IR record of both changed layouts, with the drop on the array shifted by half a pitch |
| [runs/r30_fast_grade.rst](runs/r30_fast_grade.rst) | The 1.12 GHz grade: the timing study, the rebuild of releases 1.2 and 1.3, the three attempts and the sign-off run |
| [runs/ir_topk_fast.rst](runs/ir_topk_fast.rst) | The 1.12 GHz grade's IR estimates at each grid and tree, the grid options and its sign-off IR |
| [runs/release_1.3.rst](runs/release_1.3.rst) | Release 1.3: metal-only change 1, the commit, the views and their checksums, open items |
| [runs/r27_eco1.rst](runs/r27_eco1.rst) | The change's mapping and routing tries, its tests in both directions and its first sign-off run |
| [runs/release_1.2.rst](runs/release_1.2.rst) | Release 1.2: the commit, the views and their checksums, open items |
| [runs/release_1.1.rst](runs/release_1.1.rst) | Release 1.1: the commit, the views and their checksums, open items |
| [runs/release_1.0.rst](runs/release_1.0.rst) | Release 1.0: the commit, the views and their checksums, open items |
| [runs/index.rst](runs/index.rst) | Table of flow runs and a record of each run that decided something |
| [signoff/pending](signoff/pending) | Every sign-off item that is not met yet, with its figure |

## Tools

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
- OpenROAD (`openroad`, `sta`), Yosys with `read_slang`, Verilator, Icarus
  Verilog and KLayout.
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, read at run
  time. No kit file is copied into this repository.

## Running the tests

`make ci` runs what CI runs, from the repository root with the installed
tools. `.ci/run` installs the packages it uses (with pytest for the model
tests) and then calls it. It stops at the first failure. It passed in
1,405 s in a fresh clone of commit `d4282be`, in 1,726 s in one of
`b46ff2e`, in 1,579 s in one of `5458010`, in 1,605 s in one of
`5c0a70b`, in 1,185 s in one of `2bc346e` and in 1,165 s in one of
`ce161eb`, the last two with change 2's steps, each with an empty HOME, at the flow's six threads, beside other runs (the
grade's routing, its `--release` run, run 36's checks, and the project's
checks on `topk_fast_eco2` for `2bc346e`).

| Step | Command | What it shows |
|---|---|---|
| Sources | `signoff run signoff/topk.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci` | The locked limits are unchanged, `design.json` matches the RTL, all eleven testbench runs pass, the testbench catches enough mutants, and coverage reaches 90% of lines and branches |
| Flow | `make gpl-check place` | Synthesis through global placement with no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply, then scan stitching, repair and detailed placement |
| Constraints | `signoff run signoff/topk.toml --early build/topk/3_place.odb` | The SDC of every mode meets the specification's clocks, port budgets, drivers and loads, and every exception has its reason |
| Metal-only change 1 | `make eco1-synth model-tests`, then `signoff run signoff/topk_eco1.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci-eco1` and `--early build/topk_eco1/1_synth.v` | The patched RTL, testbench and model apply, the model tests of both register maps pass (22 each), the patched testbench's twelve runs pass with enough mutants caught and coverage, and the SDC holds for the patched RTL's synthesized netlist. These run beside the base's placement |
| 1.12 GHz grade | `make fast-patch-equiv fast-gpl-check`, then `signoff run signoff/topk_fast.toml --only lock,design,bench --out build/signoff-ci-fast` and `--early build/topk_fast/3_2_spares.odb` | The grade's heap level equals release 1.3's at every level and a planted fault is caught, its flow runs through global placement with the checks above, release 1.3's testbench passes on its RTL, and its SDC holds on its placed database. The grade's mutants and coverage are left to `make signoff`, to keep CI near 25 minutes, because its RTL differs from the change's only in the proven heap level |
| Liberty order | `make check-lib-order check-lib-order-fault` | The committed Liberty models have each pin's timing groups in the order that `flow/lib_order.py` gives, a copy with `tap_trst_n`'s two groups swapped fails that check, and the reordered copy equals the committed model byte for byte |
| Metal-only change 2 | `make topk_eco2-synth topk_fast_eco2-src`, then `signoff run signoff/topk_eco2.toml --only lock,design,bench --out build/signoff-ci-eco2`, `signoff run signoff/topk_fast_eco2.toml --only lock,design --out build/signoff-ci-fast-eco2` and `--early build/topk_eco2/1_synth.v` | Both patches apply to both grades' sources, the change's twelve testbench runs pass (with the `tap_trst_n` sweep in `mbist_resets`), and the SDC holds for its synthesized netlist. Mutants and coverage of the change are left to `make signoff`, as for the grade |
| Floorplan | `make floorplan-check` | Utilization, the 3:2 outline, macro keep-outs and orientation, pin sides, signal layers up to M7, and the scan chains |

`make signoff` empties the build folders and builds every level from the
checkout: the base to GDS and its views, metal-only change 1 on that database
with its own views, and beside them the 1.12 GHz grade with its views, then
metal-only change 2 on release 1.3 and on the grade, side by side on 7
threads each. The base's routing runs on 8 threads and the grade's on 6, so
the two fit 15 cores; the machine's memory in use peaked at 28.3 GB in this
phase (run 36). It then runs `signoff run --release` on `topk`, `topk_eco1`,
`topk_fast`, `topk_eco2` and `topk_fast_eco2`, two at a time on 7 cores each
(each judged against its figures in `runs/signoff.csv` and by the release
bars, and each must end with SIGNOFF PASS, which `topk_fast_eco2` can't while
its drop stands open), checks that the changed layout of change 1 equals
`runs/release_1.3.md5`, and then runs the project's own checks on every
level, with the grades' LEF comparisons: the floorplan and scan check, the scan flush through every chain,
the four-state reset check, the clock report at each corner and mode, the
SLVT share and final utilization, the IR record, and the Liberty models
against the layout's own port timing. Run 36, the first with the grade, took
3 h 39 min (flow 2 h 27 min, three sign-off runs side by side 52 min, checks
20 min), and its sign-off runs, three side by side on 5 cores each, reached
44.7 GB of memory in use, which is why they now run two at a time: in run
37 that took 54 min and peaked at 37.9 GB.
It runs outside CI. What is not met yet is listed with its figure in
`signoff/pending`.

The sign-off run's faults check plants a `[[fault]]` of `signoff/topk.toml` in
a copy of the project for each of these scripts but the IR record, and for
two testbench checks, and fails unless each one fails there. The clock
report's fault is slow, so it is planted only with `--release`. Run 12 saw
all seven fail ("Run 12: testbench gaps, mutants and coverage", Faults), and
so did run 26's release run. The Liberty check has no planted fault, and
`make check-liberty-fault` shows it failing on a bad model.

Each of these scripts but the floorplan check reads one sign-off level,
named in `LEVEL` (`topk` when it is unset). Its inputs follow from the name:
the layout in `build/LEVEL/`, the sign-off run in `build/signoff/LEVEL/`, the
limits that `signoff/LEVEL.toml` includes, and the RTL and register-file models
that `signoff/LEVEL.toml` names. `make checks` runs them on the base, and
`make checks-eco1` runs them on the layout of metal-only change 1
(`topk_eco1`), and `make checks-fast` on the 1.12 GHz grade (`topk_fast`),
with `make check-lef` and its fault check `make check-lef-fault`. `make
checks-eco2` and `make checks-fast-eco2` run them on both layouts of
metal-only change 2, the second with its LEF compared with `topk_eco2`'s. You can run one of them on a level with, for example,
`make check-scan-flush LEVEL=topk_eco1`. The Liberty check writes its port
timing to `build/LEVEL/reports/`. A level other than the base keeps its other
outputs under `build/checks/LEVEL/` and appends its IR entries to
`runs/ir_LEVEL.rst`, so `runs/ir.rst` holds the base's figures only. The scan
chain, clock leaf and SLVT fault builders in `tests/faults/` damage the level
in `LEVEL` too.

`make base COMMIT=...` clones a release commit into `build/base-COMMIT/`,
runs its flow there to GDS and, with `SUMS=FILE`, fails unless the final
database, DEF and netlist equal the checksums in the file. A metal-only fix
starts from that database. `runs/release_1.2.md5` holds release 1.2's.

Build output goes to `build/`. Make it a link to a folder outside the
checkout if you want to keep results between checkouts.
