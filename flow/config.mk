# ============================================================================
# config.mk : lmb flow settings by stage
# ============================================================================

export DESIGN        := lmb
export PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
export NUM_THREADS   := 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
LIB_DIR              := $(PLATFORM_DIR)/lib/NLDM
export MACROS        := fakeram7_64x256 fakeregfile_128x64 fakeram_256x128
export VT_TAGS       := L R SL

export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS    := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Standard cell Liberty for one corner (SS, TT or FF) and one Vt
cell_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

export SS_LIBS       := $(foreach vt,LVT RVT SLVT,$(call cell_libs,SS,$(vt)))
export FF_LIBS       := $(foreach vt,LVT RVT SLVT,$(call cell_libs,FF,$(vt)))
# Fill goes in after routing. The kit's filler cells draw only their rails;
# its decap cells draw M1 inside, which can break spacing to routed wires,
# so the block carries no decap cells.
export FILL_CELLS    := $(foreach vt,$(VT_TAGS),$(foreach cell,FILLERxp5 FILLER,$(cell)_ASAP7_75t_$(vt)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT comes first: flops, ties and buffers are taken from it
export SYNTH_VT      := LVT RVT SLVT
export SYNTH_LIBS    := $(SS_LIBS)
export ABC_SCRIPT    := $(FLOW_HOME)/scripts/abc_speed.script
export ABC_PERIOD_PS := 1000
export ABC_DRIVER    := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF   := 3.9

# Flops without a scan twin, and the kit's weak and scan cells. Scan flops
# come in only by the swap after floorplan, so placement may size them.
NO_SCAN_TWIN         := DFFHQx4* DFFLQx4* DFFASRHQNx1*
# Cells whose pins the router reaches poorly. In run route-5's first
# detailed-route report, 16,272 of the 28,028 markers lay on M2, mostly
# end-of-line keep-outs inside cells; per instance these masters drew 0.4 to
# 2.3 markers (AO221x1 2.24, AO222x2 1.12, AO32x1 0.92, OA211x2 0.50),
# against 0.06 for NAND2x1 and 0.28 for the scan flop (the count is
# flow/trials/marker_masters.py on the routed database and its marker report).
# The x2 twins share the pin layout.
PIN_ACCESS_HARD      := AO33x2* AO221x1* AO221x2* AO222x2* AO32x1* AO32x2* OA33x2* \
                        OA222x2* OA211x2* OA22x2* OR5x1* OR5x2*
export DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(NO_SCAN_TWIN) $(PIN_ACCESS_HARD)
export PNR_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQN* DFFLQN* $(NO_SCAN_TWIN) $(PIN_ACCESS_HARD)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_WIDTH        := 371.52
export DIE_HEIGHT       := 94.50
export CORE_MARGIN      := 1.08
export SITE             := asap7sc7p5t
export PIN_BAND         := 5.0
export EDGE_CLEARANCE   := 10.0
export ROTATE_BELOW     := 92.0
export TAP_CELL         := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     := 25
export PIN_LAYER_H      := M4
export PIN_LAYER_V      := M5

# Macro groups, by master and instance name
export QUEUE0_MACROS    := *g_port_rf?0?.*
export QUEUE1_MACROS    := *g_port_rf?1?.*
export WRITE_MACROS     := *u_write_buffer.*
export REPLAY_MACROS    := *u_link_tx.*

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flops left without scan, as name patterns; none so far
export SCAN_KEEP        :=

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     := M2
export MAX_ROUTING_LAYER     := M7
# The clock range binds only the clock nets without a register load. With
# M6 (run clock-15-4) and M5 (clock-15-6) as their lowest layer, global
# route could not clear its overflow on M6 along the trunk row.
export MIN_CLK_ROUTING_LAYER := M4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The padded cells fill 62% of the free rows (GPL-0019). At a target of
# 0.70, run route-1 had 50 bins of 5 x 5 um over 80% cell area after repair.
export PLACE_DENSITY         := 0.65
export SETUP_SLACK_MARGIN_PS := 0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export CLOCK_RC_LAYER        := M5
export CTS_ROOT_BUF          := BUFx16f_ASAP7_75t_SL
export CTS_BUF_LIST          := BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE      := 20
export CTS_CLUSTER_DIAMETER  := 40
# Trunk levels: 3 gives 8 taps about 46 um apart; 0 leaves the whole tree
# to the tree builder
export CTS_TRUNK_LEVELS      := 3
export CTS_TRUNK_CLOCKS      := core_clk dfi_clk
export CTS_LOCAL_CLOCKS      := cfg_clk
export CTS_TRUNK_BUF         := BUFx24_ASAP7_75t_SL
export CTS_GATE_CELL         := ICGx3_ASAP7_75t_SL
export CTS_GATES_ON_TRUNK    := 1
export CTS_TAP_BUF           := BUFx16f_ASAP7_75t_SL
export CTS_LOCKUP_RAISE      := 2
# Local trees are delayed toward the 90th percentile of their means, each
# until it is within about half a delay cell of it
export CTS_BALANCE_PERCENTILE  := 90
export CTS_BALANCE_TOLERANCE_PS := 12
export CTS_DELAY_CELL        := BUFx4_ASAP7_75t_SL
# Each macro clock pin gets a buffer of its own beside it (clock_taps.tcl)
export CTS_MACRO_BUF         := BUFx24_ASAP7_75t_SL
# and its input moves up or down its leaf's ancestors until the pin's
# timed arrival is within this tolerance of its target (at most so many
# moves a pin), since the buffer costs more than the leaf stage it is
# estimated by (run route-14: 44 to 58 ps against about 30)
export CTS_MACRO_SETTLE_PS     := 10
export CTS_MACRO_SETTLE_ROUNDS := 3
# Run route-5 lost 12 ps of hold from global route to sign-off in func mode
# (-7.0 ps at FF). Shift mode ended at -15.6 ps (link_rx_data inputs), but
# its repair does not see func setup: at 25 ps (run route-7, first try) it
# put 4,525 buffers in, some on func paths into the queue RFs' read enables
# (a 122 ps HB4 on the worst, -144.5 ps at placement parasitics), and global
# route began at -233.6 ps. Route-5's 5 ps left run route-12 with -4.1 ps
# at FF on 7 endpoints after the ECO stage, behind cells already of the
# slowest flavour (scan_in[4] and dfi1_rddata port paths); 10 ps from then
# on (527 buffers in the hold stage on the new tree database, against 321
# at 5 ps in route-12). Route-13 still ended at -1.4 ps on a dfi1_rddata
# path, 11.4 ps below the margin: its capture register sat on the east
# trunk branch, whose root net the router took around the crowded middle
# row (24 ps later at FF than placement estimated). 15 ps from then on.
# Route-14 ended at -0.055 ps at FF on one synchronizer's first stage in
# shift mode (write_gray_q[0] into u_write_sync.stage1[0]), 15.1 ps below
# the shift margin. A 20 ps shift margin put 7,181 buffers in at the hold
# stage (929 at 15 ps), so the synchronizer first stages alone take 30 ps,
# with up to three delay cells each (shift_hold.tcl).
export HOLD_SLACK_MARGIN_PS  := 15
export SHIFT_HOLD_MARGIN_PS  := 15
export SHIFT_SYNC_HOLD_MARGIN_PS := 30
export SHIFT_SYNC_HOLD_CELL  := HB1xp67_ASAP7_75t_R
export HOLD_BUFFER_PERCENT   := 10
# Delay cells for hold repair, otherwise barred as weak cells
export HOLD_CELLS            := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M2 carries the cells' pin access. Run route-1 (0.25 on M2 and M3) left
# most of its first-pass markers on M2; 0.50 and 0.30 moved 28% of the M2
# demand upward and still routed its database with no overflow.
export GRT_LAYER_ADJUSTMENTS := M2 0.50 M3 0.30 M4 0.15 M5 0.15 M6 0.10 M7 0.10
# Slew and capacitance margins (percent) of the electrical repair at global
# route, for the detours of detailed routing
export GRT_SLEW_MARGIN       := 25
export GRT_CAP_MARGIN        := 20
# Repeaters on single-load steps still over the slew limit after repair
# (grt.tcl), at most this far apart
export GRT_STEP_CELL         := BUFx4f_ASAP7_75t_SL
export GRT_STEP_UM           := 40
# Loads a net may drive before the repair at global route splits it
# (flow/grt.tcl)
export GRT_MAX_FANOUT        := 64
# Detailed routing runs passes 0 to 8 at most (the router counts passes
# from 0 and stops after the one named here), on 14 threads. Run route-1's first pass
# took 72 minutes on 8 threads; route-8's took 44 minutes on 12 and left
# 23,884 markers, which one pass could not take below.
# Run route-11 (this flow at 4) ended pass 4 with 30 markers, 28 of them
# in one 1 um cluster among write FIFO 1's local clock roots, down from 75
# after pass 3; the router stops on its own once no marker is left.
export DROUTE_END_ITER       := 8
export ROUTE_THREADS         := 14
export ANTENNA_ROUNDS        := 3
# The ECO stage (flow/eco.tcl) repairs the routed database with its
# extracted parasitics: electrical repair, setup repair without gate cloning
# or pin swaps, and a delay cell ahead of each endpoint whose func hold slack
# (either corner) or shift hold slack (from flow/eco_shift.tcl) lies under
# the target; a repeater halves each wire of ECO_WIRE_SPLIT_PS or more on a
# path that still misses setup. Unchanged cells are locked and keep their
# wires; only the nets whose pins or cells changed are rerouted. A hold cell
# that would take the endpoint's setup slack under the setup margin is not
# put in.
# That mode (ECO_MODE reroute) did not converge: in run route-10 on
# route-9's routed database, the router's round took 37 minutes for its
# first pass over 700 touched nets, then stopped at the start of its third
# pass on a pin without an access point (DRT-1231), twice, and each retry
# began again at the first pass; the run was stopped after 3 hours
# (runs/route-10.rst).
# ECO_MODE vt makes threshold swaps only (flow/vt_swap.tcl): the kit draws
# the three flavours of a cell with the same outline and pins, so no wire
# changes, the extracted parasitics stay true and no reroute is needed.
# ECO_ENABLE 0 passes the routed database through.
export ECO_ENABLE            := 1
export ECO_MODE              := vt
# SLVT share (percent of the cells with flavours) that setup swaps stop at;
# the specification allows 28% of cells
export ECO_SLVT_MAX_PERCENT  := 25
# Cells the swaps leave alone: synchronizer stages (instance name patterns)
export ECO_VT_KEEP           := *u_*sync*stage* *_reset_sync.*
export ECO_HOLD_TARGET_PS    := 3
export ECO_SETUP_MARGIN_PS   := 5
export ECO_SLEW_MARGIN       := 10
export ECO_SLEW_LOADS        := 24
export ECO_WIRE_SPLIT_PS     := 40
export ECO_REPEATER          := BUFx12f_ASAP7_75t_SL
export ECO_HOLD_CELLS        := BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                                HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export CONGESTION_ITERATIONS := 30

# ----------------------------------------------------------------------------
# Settings that each stage depends on
# ----------------------------------------------------------------------------
KIT_SETTINGS       := TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS NUM_THREADS
CORNER_SETTINGS    := $(KIT_SETTINGS) FF_LIBS
SYNTH_SETTINGS     := SYNTH_VT SYNTH_LIBS MACRO_LIBS ABC_SCRIPT ABC_PERIOD_PS ABC_DRIVER \
                      ABC_LOAD_FF DONT_USE
FLOORPLAN_SETTINGS := $(KIT_SETTINGS) DIE_WIDTH DIE_HEIGHT CORE_MARGIN SITE PIN_BAND \
                      EDGE_CLEARANCE TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V \
                      QUEUE0_MACROS QUEUE1_MACROS WRITE_MACROS REPLAY_MACROS
SCAN_SETTINGS      := $(KIT_SETTINGS) SCAN_KEEP
PDN_SETTINGS       := $(KIT_SETTINGS)
PLACE_SETTINGS     := $(KIT_SETTINGS) PNR_DONT_USE PLACE_DENSITY SETUP_SLACK_MARGIN_PS \
                      MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
CTS_SETTINGS       := $(CORNER_SETTINGS) PNR_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                      MIN_CLK_ROUTING_LAYER CLOCK_RC_LAYER CTS_ROOT_BUF CTS_BUF_LIST CTS_CLUSTER_SIZE \
                      CTS_CLUSTER_DIAMETER CTS_TRUNK_LEVELS CTS_TRUNK_CLOCKS CTS_LOCAL_CLOCKS CTS_TRUNK_BUF \
                      CTS_GATE_CELL CTS_GATES_ON_TRUNK CTS_TAP_BUF CTS_LOCKUP_RAISE CTS_BALANCE_PERCENTILE CTS_BALANCE_TOLERANCE_PS CTS_DELAY_CELL CTS_MACRO_BUF CTS_MACRO_SETTLE_PS CTS_MACRO_SETTLE_ROUNDS HOLD_SLACK_MARGIN_PS SHIFT_HOLD_MARGIN_PS SHIFT_SYNC_HOLD_MARGIN_PS SHIFT_SYNC_HOLD_CELL HOLD_BUFFER_PERCENT HOLD_CELLS \
                      SETUP_SLACK_MARGIN_PS SCAN_CHAINS SCAN_NO_END
GRT_SETTINGS       := $(CTS_SETTINGS) GRT_LAYER_ADJUSTMENTS GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_STEP_CELL GRT_STEP_UM GRT_MAX_FANOUT CONGESTION_ITERATIONS
ROUTE_SETTINGS     := $(CORNER_SETTINGS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTE_THREADS \
                      DROUTE_END_ITER ANTENNA_ROUNDS FILL_CELLS
ECO_SETTINGS       := $(GRT_SETTINGS) $(ROUTE_SETTINGS) ECO_ENABLE ECO_MODE ECO_SLVT_MAX_PERCENT ECO_VT_KEEP ECO_HOLD_TARGET_PS ECO_SETUP_MARGIN_PS \
                      ECO_SLEW_MARGIN ECO_SLEW_LOADS ECO_WIRE_SPLIT_PS ECO_REPEATER ECO_HOLD_CELLS
FINAL_SETTINGS     := $(CORNER_SETTINGS)
