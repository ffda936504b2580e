# Sawfly-TOPK

Sawfly-TOPK is a top-K selection engine for `ORDER BY ... LIMIT K` queries.
Rows stream in on a 512-bit AXI4-Stream, eight 64-bit entries (32-bit key,
32-bit row ID) a beat. A prefilter drops rows that can't beat the current
K-th best, a bitonic network sorts the survivors in batches, and a pipelined
min-heap of up to 511 entries keeps the best rows. At the end of the query a
drain sorts the heap in place and returns the K rows, best first, on a second
512-bit stream. K, the sort direction and START come over a daisy-chained
register ring on its own clock. One engine is one flat ASAP7 block, `topk`,
at 943 ps (1.06 GHz) at the slow corner, with ten register-file macros,
memory BIST and an IEEE 1149.1 test access port.

![Routed layout of runs 22 and 23](runs/route.png)

The design is **signed off** by the `signoff` command. Release 1.1 is commit
`2ab0311`. Run 23, `make signoff` from a clean checkout of that commit, built
the block from RTL to GDS and the hand-off views, ended its sign-off run in
the modes `func`, `shift` and `mbist` at SS, TT and FF with SIGNOFF PASS, and
ran every project check with success, so `make signoff` exited 0.
`signoff run signoff/topk.toml --release` on the same build also gave
SIGNOFF PASS, with the locked testbench and limits compared (lock passed).
Setup is met by 8.4 ps at SS and hold by 6.6 ps at FF, and the static
IR drop is 1.74% on VDD and 1.73% on VSS against 2.4%. The release
notes are in `runs/release_1.1.rst`.

Release 1.0 is commit `4830863` (runs 13 and 14, `runs/release_1.0.rst`),
and it still builds from that commit. Release 1.1 changes the heap level's
forwarding hit and child select (copies for each 16-bit slice, and the upper
word match registered a cycle early), shrinks the outline to 54% of the final
layout (196.02 x 130.68 um), places the ring and test pins clear of the
register files, clocks the register files ahead of the registers and drops the
placement fanout bound. The project's Liberty check now passes on every port.

Two items stay open in `signoff/pending`, both rows of the project's own that
no sign-off item reads. The 15 ps setup margin that this release aimed at is
missed: setup is met by 8.4 ps, after three changes at its cause, and
the row gives what limits it. And the locked register-file power of 2.0 mW is
added by sign-off to each register file's own Liberty power, so the virus
power reads 100.8 mW where the requirements give about 42 mW; the IR drop
passes at the higher figure.

Weaknesses that are not sign-off misses: hold at FF is +6.6 ps, just above
the 6 ps kept for flat timing at the chip top; with the bumps shifted by half
a pitch, the VSS drop is estimated at 3.09%, so the block must sit on the
bump grid as `doc/integration.rst` gives; the register files are clocked
ahead of the registers, so the skew over all clock pins is 68.7 ps at SS
against the 80 ps target; and the cell count stays above the 50,000-cell
estimate.

The RTL changed after the release 1.0 freeze at commit `c5819ee` for run 14's
worst setup path, in commits `6fe738d` and `a972ad3` (finding T1 of
`doc/design_review.rst`). The testbench, locked for this release, passes
unchanged.

## Targets and results

Measured figures name the run record in `runs/` that gave them. Figures of
the register files rest on their typical-only timing view with a 10% derate,
so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| `core_clk` setup at SS 0.63 V 100 C, 5% OCV | 943 ps, slack 0 or more (15 ps aimed at) | +8.4 ps (sign-off) | 22, 23 |
| Hold at SS, TT and FF | slack 0 or more (6 ps kept for the chip top) | +6.6 ps at FF (sign-off) | 22, 23 |
| Clock skew, register-file clock pins included | 80 ps or less | 68.7 ps at SS (clock report) | 22, 23 |
| Clock insertion delay | 350 ps or less | 326.1 ps at SS to the latest clock pin (clock report) | 22, 23 |
| Port registers from the mean arrival | 30 ps (sign-off bar 47.15 ps) | 18.2 ps at SS (sign-off) | 22, 23 |
| Clock pin slew at TT | 60 ps (sign-off) | 48.5 ps | 22, 23 |
| Signal slew and capacitance | 0.32 ns, 23.04 fF (sign-off) | 0.278 ns at SS, 17.1 fF at FF (sign-off) | 22, 23 |
| SLVT share of cells | 32% or less | 14.7% (cell mix) | 22, 23 |
| Static IR drop per rail, 1.25 x virus power | 3% (2.4% at 1.0 x) | 1.74% VDD, 1.73% VSS at 1.0 x, 100.8 mW (sign-off) | 22, 23 |
| Outline | 26,500 um2 or less, 3:2 | 25,615.9 um2, 196.02 x 130.68 um | 22, 23 |
| Utilization | 54% | 53.9% | 22, 23 |
| Ingress throughput, virus workload | 8,000 rows in 1,000 cycles | 8,000 (testbench) | 22, 23 |
| Placed cells | about 50,000 | 65,779 at placement, 73,003 in the final layout | 22, 23 |
| DRC, LVS, routing | clean | clean | 22, 23 |
| Liberty models against the layout | 2 ps or 2% | no arc apart, of 3,748 at each corner (Liberty check) | 22, 23 |
| Mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 17 of 20; 99.7% lines, 99.8% branches | 23 |

`BATCH` is 4. The first synthesis gave 64,698 cells at 4, 75,716 at 8 and
108,703 at 16, so 4 is the size nearest the 50,000-cell estimate, and even
there the block is about 30% larger than the estimate (run 01). With the
tree, hold buffers and repair, run 22 places 73,003 cells. Nothing was cut or
padded to approach the estimate.

The core is sized from the synthesized area times a growth of 1.10, measured
on run 21, and run 22's final layout grew by 1.102, so it ends at 53.9%. The
project's utilization check allows 54% plus or minus half a point, which the
row snap and the growth estimate account for (`scripts/cell_mix.py`).

The IR drop with the bump grid shifted by half a pitch is an estimate, given
in `runs/ir.rst` for each run, and not a sign-off figure.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, streams, ring registers, TAP, MBIST, resets and where requests meet |
| [doc/plan.rst](doc/plan.rst) | The specification: heap algorithm, pipeline, clocking, modes, floorplan, clock tree and budgets |
| [doc/integration.rst](doc/integration.rst) | Outline, pins, layers, bump alignment, power, clock insertion, port budgets, resets, test access and hand-off views for the chip |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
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
tools. `.ci/run` installs the packages it uses and then calls it. It stops at
the first failure. It passed in 1,111 s (about 19 minutes) in a fresh clone
of commit `2ab0311` with an empty HOME, at the flow's six threads.

| Step | Command | What it shows |
|---|---|---|
| Sources | `signoff run signoff/topk.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci` | The locked limits are unchanged, `design.json` matches the RTL, all eleven testbench runs pass, the testbench catches enough mutants, and coverage reaches 90% of lines and branches |
| Flow | `make gpl-check place` | Synthesis through global placement with no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply, then scan stitching, repair and detailed placement |
| Constraints | `signoff run signoff/topk.toml --early build/topk/3_place.odb` | The SDC of every mode meets the specification's clocks, port budgets, drivers and loads, and every exception has its reason |
| Floorplan | `make floorplan-check` | Utilization, the 3:2 outline, macro keep-outs and orientation, pin sides, signal layers up to M7, and the scan chains |

`make signoff` rebuilds the design from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/topk.toml --record` (which writes
`runs/signoff.csv`), and then the project's own checks: the floorplan and
scan check, the scan flush through every chain, the four-state reset check,
the clock report at each corner and mode, the SLVT share and final
utilization, the IR record, and the Liberty models against the layout's own
port timing. It took 2 hours 6 minutes in run 23 (flow 77 minutes, sign-off
34 minutes, then the checks), and exited 0, so it runs outside CI. What
is not met yet is listed with its figure in `signoff/pending`.

The sign-off run's faults check plants a `[[fault]]` of `signoff/topk.toml` in
a copy of the project for each of these scripts but the IR record, and for
two testbench checks, and fails unless each one fails there. The clock
report's fault is slow, so it is planted only with `--release`. Run 12 saw
all seven fail ("Run 12: testbench gaps, mutants and coverage", Faults), and
so did run 23's release run. The Liberty check has no planted fault, and
`make check-liberty-fault` shows it failing on a bad model.

Build output goes to `build/`. Make it a link to a folder outside the
checkout if you want to keep results between checkouts.
