SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

export BUILD        = build
export FLOW_DIR     = flow
export FLOW_OUT     = $(BUILD)/flow
export FLOW_REPORTS = $(FLOW_OUT)/reports
export NUM_CORES   ?= 8

include flow/config.mk
include tools/tools.mk

PYTHON     ?= python3
STAGE       = $(PYTHON) flow/stage.py
LOGS        = $(FLOW_OUT)/logs
RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_ENV    = NUM_CORES SDC_FUNC SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY CHANNEL_DENSITY \
              SCAN_CHAINS SCAN_GROUP_CLOCK_PIN DONT_USE_CELLS
COMMON_TCL  = flow/common.tcl flow/config.mk tools/tools.mk $(SDC_FUNC) $(SRAM_LIB) $(LIB_SLOW)

.PHONY: all views synth floorplan pdn global_place detail_place place ci-flow flow-checks \
        early flow-summary clean-flow

all: place

# MACRO VIEWS
views:
	@mkdir -p $(BUILD)/views $(LOGS)
	@$(STAGE) --name views --stamp $(BUILD)/views/views.sha256 --log $(LOGS)/0_views.log \
	  --inputs flow/macro_views.py $(SRAM_LIB_KIT) $(SRAM_LEF_KIT) \
	  --outputs $(SRAM_LIB) $(SRAM_LEF) -- \
	  $(PYTHON) flow/macro_views.py --lib $(SRAM_LIB_KIT) --lef $(SRAM_LEF_KIT) \
	    --lib-out $(SRAM_LIB) --lef-out $(SRAM_LEF)

# SYNTHESIS
export SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v

synth: views
	@mkdir -p $(BUILD)/synth $(LOGS)
	@env THREADS=$(NUM_CORES) DESIGN_JSON=design.json DESIGN_ROOT=. \
	  SDC_FILE=$(SDC_FUNC) SDC_DIR=$(SYNTH_SDC_DIR) OUT_DIR=$(BUILD)/synth \
	  $(STAGE) --name synth --stamp $(BUILD)/synth/synth.sha256 --log $(LOGS)/1_synth.log \
	  --inputs design.json $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FUNC) \
	    $(LIB_SLOW) $(SRAM_LIB) $(SRAM_LEF) \
	  --env NUM_CORES SDC_FUNC DONT_USE_CELLS \
	  --outputs $(SYNTH_NETLIST) -- \
	  $(SYNTH_RUN)
	@grep -E '^(cells|registers|area|worst slack) ' $(LOGS)/1_synth.log || true

# FLOORPLAN
export FLOORPLAN_DATA = $(FLOW_OUT)/floorplan.tcl

floorplan: synth
	@mkdir -p $(FLOW_OUT) $(FLOW_REPORTS) $(LOGS)
	@$(STAGE) --name outline --stamp $(FLOW_OUT)/outline.sha256 --log $(LOGS)/2_outline.log \
	  --inputs flow/floorplan.py $(SYNTH_NETLIST) $(LIB_SLOW) $(SRAM_LIB) $(SRAM_LEF) \
	  --outputs $(FLOW_OUT)/floorplan.json $(FLOORPLAN_DATA) -- \
	  $(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --liberty $(LIB_SLOW) \
	    --liberty $(SRAM_LIB) --macro-lef $(SRAM_LEF) --macro $(MACRO_NAME) \
	    --json $(FLOW_OUT)/floorplan.json --tcl $(FLOORPLAN_DATA)
	@cat $(LOGS)/2_outline.log
	@$(STAGE) --name floorplan --stamp $(FLOW_OUT)/2_floorplan.sha256 --log $(LOGS)/2_floorplan.log \
	  --inputs flow/floorplan.tcl flow/scan_swap.tcl $(FLOORPLAN_DATA) $(SYNTH_NETLIST) $(COMMON_TCL) \
	    $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	  --env $(FLOW_ENV) PLACE_SITE TAP_CELL PIN_LAYER_HOR PIN_LAYER_VER \
	  --outputs $(FLOW_OUT)/2_floorplan.odb -- \
	  $(PNR_RUN) flow/floorplan.tcl

# POWER GRID
pdn: floorplan
	@$(STAGE) --name pdn --stamp $(FLOW_OUT)/3_pdn.sha256 --log $(LOGS)/3_pdn.log \
	  --inputs flow/pdn.tcl $(FLOW_OUT)/2_floorplan.odb $(COMMON_TCL) \
	  --env $(FLOW_ENV) PDN_RAIL_WIDTH PDN_MET4_WIDTH PDN_MET4_PITCH PDN_MET5_WIDTH PDN_MET5_PITCH \
	  --outputs $(FLOW_OUT)/3_pdn.odb -- \
	  $(PNR_RUN) flow/pdn.tcl

# GLOBAL PLACEMENT
global_place: pdn
	@$(STAGE) --name global_place --stamp $(FLOW_OUT)/4_global_place.sha256 \
	  --log $(LOGS)/4_global_place.log \
	  --inputs flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl \
	    $(FLOW_OUT)/3_pdn.odb $(COMMON_TCL) \
	  --env $(FLOW_ENV) \
	  --outputs $(FLOW_OUT)/4_global_place.odb $(FLOW_OUT)/4_global_place.def -- \
	  $(PNR_RUN) flow/global_place.tcl

# DETAILED PLACEMENT
detail_place: global_place
	@$(STAGE) --name detail_place --stamp $(FLOW_OUT)/5_detail_place.sha256 \
	  --log $(LOGS)/5_detail_place.log \
	  --inputs flow/detail_place.tcl $(FLOW_OUT)/4_global_place.odb $(COMMON_TCL) \
	  --env $(FLOW_ENV) \
	  --outputs $(FLOW_OUT)/5_detail_place.odb $(FLOW_OUT)/5_detail_place.def -- \
	  $(PNR_RUN) flow/detail_place.tcl

place: detail_place
	@cat $(FLOW_REPORTS)/5_detail_place_slack.rpt

# CHECKS
flow-checks:
	$(LOG_CHECK) $(LOGS)/2_floorplan.log $(LOGS)/4_global_place.log
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_OUT)/4_global_place.def \
	  --plan $(FLOW_OUT)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF)

ci-flow: global_place
	@$(MAKE) --no-print-directory flow-checks

early: global_place
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_OUT)/4_global_place.def

flow-summary:
	@cat $(LOGS)/*.time

clean-flow:
	rm -rf $(FLOW_OUT) $(BUILD)/synth $(BUILD)/views
