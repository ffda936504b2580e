# Flow settings by stage

# Design and kit
export DESIGN := topk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS := 6

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := L R SL
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

# Slow corner libraries, each threshold voltage
LIB_GROUPS = AO_$(1)VT_SS_nldm_211120.lib.gz INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
             OA_$(1)VT_SS_nldm_211120.lib.gz SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
             SEQ_$(1)VT_SS_nldm_220123.lib
export SLOW_LIBS := $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call LIB_GROUPS,$(vt)))) \
                    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Fast corner libraries for hold, with the register files' typical view in both corners
FAST_LIB_GROUPS = AO_$(1)VT_FF_nldm_211120.lib.gz INVBUF_$(1)VT_FF_nldm_220122.lib.gz \
                  OA_$(1)VT_FF_nldm_211120.lib.gz SIMPLE_$(1)VT_FF_nldm_211120.lib.gz \
                  SEQ_$(1)VT_FF_nldm_220123.lib
export FAST_LIBS := $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call FAST_LIB_GROUPS,$(vt)))) \
                    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and SLVT flip-flops would break the share cap.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_SL DHL*_SL DLL*_SL

# Synthesis
# BATCH is set in the RTL. Give BATCH=N on the command line only for a trial.
export BATCH ?=
export CLOCK_PERIOD := 943
export FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export FLOP_DONT_USE := DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQNx2* DFFLQNx3* DFFLQx4* DHL* DLL*
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD := 3.898
export UNITS := topk_ingress topk_prefilter topk_survivor_fifo topk_bitonic_sorter topk_feeder \
                topk_heap topk_drain topk_threshold_pipe topk_egress topk_query_ctrl \
                topk_ring_station topk_tap topk_mbist

# Floorplan
# UTILIZATION is the final layout's, so the core is sized for the synthesized cell
# area times AREA_GROWTH. Run 21, the first with the present repair and tree, grew
# the cells from 10,244.5 um2 after the scan swap to 10,369.9 um2 at placement,
# 11,135.6 um2 after the tree and 11,163.7 um2 at global route (1.090), and the
# post-route stage has added about 0.9% (runs 13 and 15), hence 1.10.
export UTILIZATION := 0.54
export AREA_GROWTH := 1.10
export ASPECT := 1.5
export CORE_MARGIN := 2.16
export BUMP_PITCH := 50
# 1 puts the LEF abstract's supply pins on one array of both rails (metal-only change 2)
export BUMP_ARRAY ?=
export TAP_CELL := TAPCELL_ASAP7_75t_L

# Pins
export PIN_LAYER_HORIZONTAL := M4
export PIN_LAYER_VERTICAL := M5

# Macros
export MACRO_WEST := 95
export PAIR_CHANNEL := 17
export EAST_STRIP := 16
export MACRO_HALO := 1.0
export CHANNEL_DENSITY := 0.5

# Taps
export TAP_DISTANCE := 25

# Power grid
export PDN_M5_PITCH := 5.4
export PDN_M5_INFILL :=

# Spare cells
# Clusters of spare gates, tie cells and registers take 2% of the expected final
# cell area, placed after global placement and counted in the core's size.
export SPARE_SHARE := 0.02

# Placement
export PLACE_DENSITY := 0.62

# Electrical repair, in percent of the Liberty limits
export SLEW_MARGIN := 20
export CAP_MARGIN := 10

# Setup repair margin of placement, the clock tree and global routing, in ps
# Sign-off reads the post-route stage's slack, and that stage only sizes cells, so
# the earlier stages keep 20 ps for routing and the tree to spend.
export SETUP_MARGIN := 20
export ROUTING_LAYERS := M2-M7
export SCAN_CHAINS_CORE := 16

# Clock tree
# Trunk, H-tree and tap buffers are placed by the flow. The tree builder grows the
# leaves below the taps and the clock gates with SLVT buffers.
export REPAIR_CORNERS := slow fast
export CLOCK_LAYERS := M4-M7
export CLOCK_WIRE_LAYER := M5
export CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
export CLOCK_GATE_TAP_SINKS := 100
export CLOCK_TAP_FANOUT := 6
export CLOCK_SPREAD_RADIUS := 12
export CLOCK_SPREAD_GAP := 3
export CLOCK_GATE_GROUP := 8
export CLOCK_PORT_WINDOW := 25
export CLOCK_SRAM_BUFFER := BUFx8_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CLOCK_BUFFERS := BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CLOCK_CLUSTER_SIZE := 20
export CLOCK_CLUSTER_DIAMETER := 40
export CLOCK_DELAY_BUFFER := BUFx2_ASAP7_75t_SL
export CLOCK_TARGET_LATENCY := 325
# Register files about 40 ps ahead of the registers, within the skew that the
# earliest registers already set (run 18)
export CLOCK_SRAM_LATENCY := 285
# The heap's write and read gates capture the stage paths, so they aim one delay
# buffer later than the other branches.
export CLOCK_HEAP_CAPTURE_LATENCY := 335
# A speed grade's useful skew, as stage:ps pairs for the heap stages' write gates
# and level:ps pairs for the flop levels' read gates, on top of the capture latency
export CLOCK_SKEW_WRITE_STAGES :=
export CLOCK_SKEW_READ_LEVELS :=
export CLOCK_DELAY_STEP := 18
# Register clock pin slew at the slow corner on placement estimates, for 60 ps at TT
export CLOCK_PIN_SLEW := 55
# Hold inside a block reads a few ps worse in flat timing at the top, hence the margin.
export HOLD_MARGIN := 5
# Hold paths into registers with less setup slack than this get their delay on the
# short branch, in BUFx2 steps of about 10 ps at the fast corner. A hold buffer
# costs up to 40 ps at the slow corner, so 60 ps covers every register it could
# bring under the 20 ps setup margin.
export HOLD_BRANCH_SLACK := 60
export HOLD_BUFFER := BUFx2_ASAP7_75t_R
export HOLD_BUFFER_STEP := 10

# Routing
# Routing stages run on more threads than placement.
export ROUTE_THREADS := 8
export TRUNK_LAYERS := M6-M7
# At a flat 0.25 the placed design used 43% of M2 and 52% of M3 against 18% of M4,
# 15% of M5 and under 8% above. Tighter M2 and M3 move 127,000 units of demand up
# to M4 and M5 with no overflow, leaving the crowded pin layers to the detailed router.
export LAYER_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.1 M7 0.1

# Post-route repair
# The hold margin is 6 ps for flat timing at the chip top, where hold inside a block
# reads 4 to 6 ps worse than alone, and 4 ps for routing the block again. The
# stage's own timer matched sign-off on run 11, and changed nets are now estimated
# from placement rather than left without wires. Run 11 repaired to 15 ps, which
# took 8,747 buffers, and kept 8.6 ps after routing.
export ECO_SETUP_MARGIN := 15
export ECO_HOLD_MARGIN := 10
export ECO_SLEW_MARGIN := 10
# A grade may swap the cells of its last setup misses to SLVT after routing, up to
# this slack in ps.
export ECO_VT_SWAP := 0
export VT_SWAP_MARGIN := 10

# Fill and GDS
# Fillers of each threshold voltage, since a row takes the implant of its neighbours.
export FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeregfile_.*

# Speed grades
# make GRADE=fast OUT=build/topk_fast builds the 1.12 GHz grade (plan, Speed grade
# 1.12 GHz) by the same rules and scripts; the top-level targets fast-* set both.
# Only the settings below differ from the 1.06 GHz grade. The grade's runs have
# their own pinned thread counts, so that the grade repeats bit for bit beside a
# rebuild of the 1.06 GHz grade on 15 cores.
export GRADE ?=
ifeq ($(GRADE),fast)
export CLOCK_PERIOD := 893
export SDC := constraints/fast/func.sdc
# Release 1.3's die, 197.64 x 131.76 um: 472 rows of 0.27 um and the margin
export DIE_ROWS := 472
export THREADS := 6
export ROUTE_THREADS := 6
# Capture-side useful skew, as stage:ps pairs (none: see the plan, Speed grade
# 1.12 GHz, Useful skew)
export CLOCK_SKEW_WRITE_STAGES :=
export CLOCK_SKEW_READ_LEVELS :=
# M5 pairs between the core pairs across the level 8 channel, beside the east
# edge of heap.level8[0], where the SRAM clock buffers and the register files draw
# from the same VSS straps (run 34's clock-tree estimate, 2.29% against 2.2%)
export PDN_M5_INFILL := 154.1 171.1
# The post-route stage left 5.6 ps on the drain level's fan-out to the stage
# write data, whose rebuffered net its repair had timed from placement, and a
# second repair round stops in global routing (GRT-0116, run 35)
export ECO_VT_SWAP := 1
endif
