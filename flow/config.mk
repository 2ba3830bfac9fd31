# DESIGN
export DESIGN_NAME    = salida_agg
export DESIGN_JSON    = design.json
PICTURE_DIR           = doc
export PLATFORM       = sky130hd
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/$(PLATFORM)
export MACRO_NAME     = sky130_sram_2kbyte_1rw1r_32x512_8

# VIEWS
KIT_LIB_DIR           = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR              = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export TECH_LEF       = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF         = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_SLOW       = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST       = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIB_KIT          = $(SRAM_DIR)/lib/$(MACRO_NAME)_TT_1p8V_25C.lib
SRAM_LEF_KIT          = $(SRAM_DIR)/lef/$(MACRO_NAME).lef
export SRAM_LIB       = $(BUILD)/views/$(MACRO_NAME).lib
export SRAM_LEF       = $(BUILD)/views/$(MACRO_NAME).lef
export RC_FILE        = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_FILE    = $(PLATFORM_DIR)/make_tracks.tcl

# and2_0 beside o21ai_0 leaves an npc.2 notch, so it is kept out of
# synthesis and repair.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                        sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0

# CONSTRAINTS
export SDC_FUNC      ?= constraints/func.sdc

# SYNTHESIS
# clk_core is built for 0.667 ns (5% of its period, the plan's setup
# margin) more setup uncertainty than the constraints give. Built for the
# constraints alone, synthesis meets its estimate with a few tens of ps to
# spare: salida_agg64's build of 9e2962f ended at +0.289 ns in the flow,
# and salida_agg's build of 38f0122 at +0.017 ns, on the AXI ready input's
# path to the output FIFO's count.
export SYNTH_CORE_UNCERTAINTY = 1.067
# The timestamp's conversion and the status counters are built for 8.0 ns.
# Synthesis chained the conversion's six-level XOR tree into some 25 XOR
# gates and the counters' increments into 22 levels, which its estimate
# met, and placement then buffered their weak outputs for slew with 2.8 to
# 3.3 ns of buf_1 stages (salida_agg64, run 036).
export SYNTH_TIGHT_REGISTERS = u_timestamp.timestamp* u_status.*
export SYNTH_TIGHT_DELAY      = 8.0

# FLOORPLAN
export PLACE_SITE     = unithd
export TAP_CELL       = sky130_fd_sc_hd__tapvpwrvgnd_1
export PIN_LAYER_HOR  = met3
export PIN_LAYER_VER  = met2

# POWER GRID
export PDN_RAIL_WIDTH     = 0.48
export PDN_MET4_WIDTH     = 1.6
export PDN_MET4_PITCH     = 56.0
export PDN_MET5_WIDTH     = 1.6
export PDN_MET5_PITCH     = 40.8

# PLACEMENT
export SIGNAL_LAYERS      = met1-met4
export CLOCK_LAYERS       = met3-met4
export PLACE_DENSITY      = 0.45
export CHANNEL_DENSITY    = 25
# Channel records in placement groups of their own (flow/regions.tcl). Off:
# grouped, the west region overflowed at global routing and the detailed
# routes of the ECO did not close (run 024).
export RECORD_GROUPS      = 0
export SCAN_CHAINS        = 8
export SCAN_GROUP_CLOCK_PIN = u_clocks.u_mux_ts.u_cell/X

# CLOCK TREE
# Bounds of the clock cell sizing after the tree, at the slow corner on the
# placement estimate.
export CTS_TREE_SLEW        = 0.38
export CTS_LEAF_SLEW        = 0.30
export CTS_WEAK_LEAF_SLEW   = 0.16
# Bound of the leaf sizing in the post-route ECO, at the slow corner on the
# extracted wires: 0.25 ns there came to 143 ps at the typical corner, and
# the tree keeps 10 ps of the 150 ps limit for later ECOs.
export CTS_ROUTED_LEAF_SLEW = 0.22
# Distance from its leaf buffer beyond which a register that repair has
# moved is handed to the nearest leaf of its region.
export CTS_SINK_REACH       = 150
# Most sinks that such a move may give one leaf of about 24.
export CTS_LEAF_SINKS_MAX   = 32
# Bound of a tap's leaf inputs in the same ECO, below the 0.5 ns limit
# because sign-off's extraction read two field leaves 0.03 ns above the
# flow's.
export CTS_ROUTED_TAP_SLEW  = 0.40
# Leaf arrival that the scripted tree balances to, on the placement
# estimate at the slow corner, and the slew bound of the leaves in that
# balance.
export CTS_LEAF_TARGET       = 2.9
# A second pass of the tree, balanced on the routed leaf arrivals of a first
# pass (CTS_FIRST_PASS=$(FIRST_PASS)), aims them at CTS_ROUTED_TARGET at the
# slow corner. It is off: on the release floorplan it took clk_core skew
# from 0.562 to 0.548 ns and the clk_core to clk_fab crossing from 0.346 to
# 0.500 ns (run 025).
export FIRST_PASS            = $(BUILD)/first_pass
export CTS_FIRST_PASS       ?=
export CTS_ROUTED_TARGET     = 3.10
export CTS_BALANCE_LEAF_SLEW = 0.20
export SETUP_MARGIN         = 0.05
export HOLD_MARGIN          = 0.10
# Setup repair before detailed routing changes only the cells of the failing
# paths. Repair of the whole design sizes every cell together and moves
# registers along their paths. At salida_agg64 it sized 18,450 cells and
# added 10,861 buffers (1.0% of utilization), whose weaker drivers broke
# the slew limit once routed. At salida_agg it moved 255 block manager
# registers by up to 835 um, 48 of them into the south read channel, whose
# east edge then carried 299 nets on 230 tracks, and the post-route ECO's
# routing left 87 shorts there.
export REPAIR_FAILING_PATHS_ONLY = 1
# Hold margin of the repair after the post-route leaf sizing, which moves
# clock arrivals: with none, shift hold came to 16 ps on the flow's
# extraction.
export ECO_HOLD_MARGIN      = 0.05
# Setup slack that the post-route ECO keeps: endpoints that its design
# repair takes below the worst slack of the round's start, up to this, are
# repaired back to it.
export ECO_SETUP_KEEP       = 1.0
# Routed balance in the ECO (flow/routed_balance.tcl): the early branches
# are slowed at the tap level until their earliest sink is within
# CTS_ROUTED_SKEW_AIM of the late end, and no sink below a slowed cell comes
# within CTS_ROUTED_GUARD of the late end.
export CTS_ROUTED_SKEW_AIM  = 0.38
export CTS_ROUTED_GUARD     = 0.01
export SLEW_MARGIN          = 20
# Slew and load margin of design repair in the post-route ECO, which sees
# extracted wires: 20% there reworked nets within the limit and piled
# buffers onto the D pin of a status counter bit (run 030).
export ECO_SLEW_MARGIN      = 10
export PLACE_SLEW_MARGIN    = 30
export CAP_MARGIN           = 20
export SDC_SHIFT           ?= constraints/shift.sdc

# ROUTING
export ROUTE_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.15 met4 0.10

# FINISHING
RCX_DIR               = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_SLOW = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
export FILL_CELLS     = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
                        sky130_fd_sc_hd__fill_8
KLAYOUT_TECH          = $(PLATFORM_DIR)/$(PLATFORM).lyt
KLAYOUT_LAYERS        = $(PLATFORM_DIR)/$(PLATFORM).lyp
SC_GDS                = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS              = $(SRAM_DIR)/gds/$(MACRO_NAME).gds
