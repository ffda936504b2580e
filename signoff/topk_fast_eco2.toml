# Sawfly-TOPK sign-off, metal-only change 2 on the 1.12 GHz grade

include = ["signoff/topk_fast.limits.toml", "signoff/topk_fast_eco2_power.toml"]
design = "eco/eco2/design_fast.json"

# A flat block of about 80,000 cells, so every tool gets three times its time-out
patience = 3

# The changed layout, and the patched RTL as synthesized at 893 ps for the equivalence proof
[files]
synth = "build/topk_fast_eco2/1_synth.v"
odb = "build/topk_fast_eco2/6_final.odb"
gds = "build/topk_fast_eco2/6_final.gds"

# The 1.12 GHz grade's final database, with only the changed nets' metal free to change
[frozen]
start = "build/topk_fast/6_final.odb"
keep = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change 2 moves the reset pins of the TAP's INJECT and MACRO registers to their own tie nets, so only those nets and the tap_trst_n net may differ, on M1 to M4 and the vias V1 to V3"

# No cell may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# Register files of the heap, with the testbench's models
[[macro]]
name = "fakeregfile_128x64"
model = ["build/topk_fast_eco2/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/topk_fast_eco2/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/topk_fast_eco2/src/tb/macros/fakeregfile_32x46.sv"]

# Modes, told apart by test_mode and test_se
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fast/mbist.sdc"]

# Functional ports keep their budgets during scan shift
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["ring_i_*", "ring_o_*", "ring_id*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan pins outside shift, where the SI arcs are still timed
[[timing.port]]
name = ["test_si*", "test_so*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Requests into the core, each held until its acknowledge returns
[[crossing]]
scheme = "synchroniser"
from = ["ring_station.handshake[0]", "tap.request[0]"]
reason = "START and MBIST requests are four-phase handshakes, each sampled by a two-flop synchronizer in the core"

# Acknowledges, engine state and MBIST flags out of the core
[[crossing]]
scheme = "synchroniser"
from = ["query_ctrl.start_ack", "query_ctrl.engine_code", "mbist.mbist_ack", "mbist.mbist_abort", "mbist.mbist_done"]
reason = "level flags sampled by two-flop synchronizers, and the ring station acts on the 2-bit engine code only after two equal reads"

# Words held stable while a synchronized flag selects them
[[crossing]]
scheme = "qualified"
from = ["ring_station.cfg_k", "ring_station.cfg_desc"]
reason = "CONFIG is held from the rise of the START request until its acknowledge falls, and the core samples it when it accepts the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["query_ctrl.count"]
reason = "the count is final before the engine code reads DONE, and the ring station copies it only on a DONE code read twice"

[[crossing]]
scheme = "qualified"
from = ["mbist.mbist_fail", "mbist.mbist_pass"]
reason = "the results hold once the done flag is set, and the TAP reports them only while its synchronized done is set and no request is in flight"

[[crossing]]
scheme = "qualified"
from = ["tap.mbist_inject", "tap.mbist_macro"]
reason = "INJECT and MACRO load when the MBIST request rises and have no reset, so they hold until the next request, and the controller takes them when it accepts the synchronized request"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each raw reset pin reaches only the first stage of its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
reason = "the TAP registers but INJECT and MACRO are cleared asynchronously, and TMS is held high while tap_trst_n rises, so each register holds its Test-Logic-Reset value whichever tap_tck edge first sees the release"

# Scan flops, their enable and the chain ports are added after synthesis
[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains after global placement"

# Case defaults for state codes that only a power-up state can hold
[[coverage.exclude]]
module = "topk_query_ctrl"
text = ["default: begin"]
reason = "the core reset and every phase step load one of the five phase codes, so no input leads to the three spare codes"

[[coverage.exclude]]
module = "topk_tap"
text = ["default: begin"]
reason = "tap_trst_n and every request step load IDLE, RAISED or RELEASE, so no input leads to the spare code 2'b11"

# Activity of the virus workload, over the testbench's own window
[power]
workload = "test=virus_workload"
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# Bump feed points under the bump array, written from the changed layout
[[rebuilt]]
committed = "signoff/topk_fast_eco2_power.toml"
built = "build/topk_fast_eco2/power_sources.toml"

# Hand-off abstract, timing models and spare list of the changed layout
[[rebuilt]]
committed = "views/fast_eco2/topk.lef"
built = "build/topk_fast_eco2/views/topk.lef"

[[rebuilt]]
committed = "views/fast_eco2/topk_slow.lib"
built = "build/topk_fast_eco2/views/topk_slow.lib"

[[rebuilt]]
committed = "views/fast_eco2/topk_fast.lib"
built = "build/topk_fast_eco2/views/topk_fast.lib"

[[rebuilt]]
committed = "views/fast_eco2/topk_spares.tsv"
built = "build/topk_fast_eco2/views/topk_spares.tsv"
