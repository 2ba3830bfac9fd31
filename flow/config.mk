# DESIGN
export DESIGN_NAME    = salida_agg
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

export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                        sky130_fd_sc_hd__lpflow_*

# CONSTRAINTS
export SDC_FUNC      ?= constraints/func.sdc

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
export PLACE_DENSITY      = 0.55
export CHANNEL_DENSITY    = 40
export SCAN_CHAINS        = 8
export SCAN_GROUP_CLOCK_PIN = u_clocks.u_mux_ts.u_cell/X
