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
        early flow-summary clean-flow cts global_route route final picture clock-report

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
	  --outputs $(FLOW_OUT)/4_global_place.odb $(FLOW_OUT)/4_global_place.def \
    $(FLOW_OUT)/scan_chains.txt -- \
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

# CLOCK TREE AND REPAIR
CTS_ENV   = $(FLOW_ENV) FLOORPLAN_DATA CTS_MAX_SKEW CTS_MAX_SLEW CTS_NDR CTS_CLUSTER_SIZE \
            CTS_CLUSTER_DIAMETER
ROUTE_ENV = $(FLOW_ENV) LIB_FAST SDC_SHIFT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
ROUTE_TCL = $(COMMON_TCL) flow/corners.tcl $(LIB_FAST) $(SDC_SHIFT)

cts: detail_place
	@$(STAGE) --name cts --stamp $(FLOW_OUT)/6_cts.sha256 --log $(LOGS)/6_cts.log \
	  --inputs flow/cts.tcl $(FLOW_OUT)/5_detail_place.odb $(FLOORPLAN_DATA) $(COMMON_TCL) \
	  --env $(CTS_ENV) \
	  --outputs $(FLOW_OUT)/6_cts.odb -- \
	  $(PNR_RUN) flow/cts.tcl
	@$(STAGE) --name cts_repair --stamp $(FLOW_OUT)/6_repair.sha256 --log $(LOGS)/6_repair.log \
	  --inputs flow/cts_repair.tcl $(FLOW_OUT)/6_cts.odb $(ROUTE_TCL) \
	  --env $(ROUTE_ENV) \
	  --outputs $(FLOW_OUT)/6_repair.odb -- \
	  $(PNR_RUN) flow/cts_repair.tcl
	@$(STAGE) --name shift_repair --stamp $(FLOW_OUT)/6_shift.sha256 --log $(LOGS)/6_shift.log \
	  --inputs flow/shift_repair.tcl $(FLOW_OUT)/6_repair.odb $(ROUTE_TCL) \
	  --env $(ROUTE_ENV) \
	  --outputs $(FLOW_OUT)/6_shift.odb -- \
	  $(PNR_RUN) flow/shift_repair.tcl
	@grep -E '^(worst|Design)' $(LOGS)/6_shift.log

# ROUTING
global_route: cts
	@$(STAGE) --name global_route --stamp $(FLOW_OUT)/7_global_route.sha256 \
	  --log $(LOGS)/7_global_route.log \
	  --inputs flow/global_route.tcl $(FLOW_OUT)/6_shift.odb $(ROUTE_TCL) \
	  --env $(ROUTE_ENV) ROUTE_LAYER_ADJUSTMENTS \
	  --outputs $(FLOW_OUT)/7_global_route.odb -- \
	  $(PNR_RUN) flow/global_route.tcl
	@grep -E '^(worst|Design)|GRT-9010' $(LOGS)/7_global_route.log

route: global_route
	@$(STAGE) --name detail_route --stamp $(FLOW_OUT)/8_detail_route.sha256 \
	  --log $(LOGS)/8_detail_route.log \
	  --inputs flow/detail_route.tcl $(FLOW_OUT)/7_global_route.odb $(ROUTE_TCL) \
	  --env $(ROUTE_ENV) \
	  --outputs $(FLOW_OUT)/8_detail_route.odb -- \
	  $(PNR_RUN) flow/detail_route.tcl
	@grep -E 'Number of violations' $(LOGS)/8_detail_route.log | tail -1
	@$(STAGE) --name eco --stamp $(FLOW_OUT)/8_eco.sha256 --log $(LOGS)/8_eco.log \
	  --inputs flow/eco.tcl $(FLOW_OUT)/8_detail_route.odb $(ROUTE_TCL) $(RCX_RULES_SLOW) $(RCX_RULES_FAST) \
	  --env $(ROUTE_ENV) RCX_RULES_SLOW RCX_RULES_FAST CTS_ROUTED_LEAF_SLEW \
	  --outputs $(FLOW_OUT)/8_eco.odb -- \
	  $(PNR_RUN) flow/eco.tcl
	@grep -E 'Number of violations' $(LOGS)/8_eco.log | tail -1

# FILL, EXTRACTION AND GDS
FINAL = $(FLOW_OUT)/final/$(DESIGN_NAME)

final: route
	@$(STAGE) --name final --stamp $(FLOW_OUT)/9_final.sha256 --log $(LOGS)/9_final.log \
	  --inputs flow/final.tcl $(FLOW_OUT)/8_eco.odb $(ROUTE_TCL) \
	    $(RCX_RULES_SLOW) $(RCX_RULES_FAST) \
	  --env $(ROUTE_ENV) FILL_CELLS TAP_CELL RCX_RULES_SLOW RCX_RULES_FAST DESIGN_NAME \
	  --outputs $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).slow.spef $(FINAL).fast.spef -- \
	  $(PNR_RUN) flow/final.tcl
	@$(STAGE) --name gds --stamp $(FLOW_OUT)/9_gds.sha256 --log $(LOGS)/9_gds.log \
	  --inputs flow/gds.py $(FINAL).def $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	    $(SC_GDS) $(SRAM_GDS) \
	  --outputs $(FINAL).gds -- \
	  $(PYTHON) flow/gds.py --def $(FINAL).def --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) \
	    --lef $(SC_LEF) --lef $(SRAM_LEF) --gds $(SC_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_NAME) --out $(FINAL).gds
	@$(STAGE) --name final_shift --stamp $(FLOW_OUT)/9_shift.sha256 --log $(LOGS)/9_shift.log \
	  --inputs flow/final_shift.tcl $(FINAL).odb $(FINAL).slow.spef $(FINAL).fast.spef $(ROUTE_TCL) \
	  --env $(ROUTE_ENV) DESIGN_NAME \
	  --outputs $(FLOW_REPORTS)/9_shift_slack.rpt -- \
	  $(PNR_RUN) flow/final_shift.tcl
	@grep -E '^(worst|Design)|check_drc' $(LOGS)/9_final.log
	@grep -E '^worst' $(LOGS)/9_shift.log

picture: final
	@$(STAGE) --name picture --stamp $(FLOW_OUT)/picture.sha256 --log $(LOGS)/picture.log \
	  --inputs flow/picture.py $(FINAL).gds $(KLAYOUT_LAYERS) \
	  --outputs doc/layout.png -- \
	  $(PYTHON) flow/picture.py --gds $(FINAL).gds --layers $(KLAYOUT_LAYERS) --out doc/layout.png

# CLOCK MEASUREMENT
clock-report: final
	scripts/clock_report.sh $(BUILD)

# CHECKS
# The floorplan check reads the legalized placement. Global placement can
# leave a cell overlapping the keep-out's blockage (one near the south pins
# at 56 channels), which legalization moves out.
flow-checks:
	$(LOG_CHECK) $(LOGS)/2_floorplan.log $(LOGS)/4_global_place.log
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_OUT)/5_detail_place.def \
	  --plan $(FLOW_OUT)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF)

ci-flow: detail_place
	@$(MAKE) --no-print-directory flow-checks

early: global_place
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_OUT)/4_global_place.def

flow-summary:
	@cat $(LOGS)/*.time

clean-flow:
	rm -rf $(FLOW_OUT) $(BUILD)/synth $(BUILD)/views

# PLACED NETLIST FOR EQUIVALENCE
ci-equiv: global_place
	@$(STAGE) --name place_netlist --stamp $(FLOW_OUT)/4_netlist.sha256 --log $(LOGS)/4_netlist.log \
	  --inputs flow/write_netlist.tcl $(FLOW_OUT)/4_global_place.odb \
	  --env NETLIST_DB NETLIST_OUT \
	  --outputs $(FLOW_OUT)/4_global_place.v -- \
	  env NETLIST_DB=$(FLOW_OUT)/4_global_place.odb NETLIST_OUT=$(FLOW_OUT)/4_global_place.v \
	  $(PNR_RUN) flow/write_netlist.tcl
	EQUIV_DIR=$(BUILD)/equiv $(EQUIV_RUN) $(FLOW_OUT)/4_global_place.v $(BUILD)/synth/stages

# BENCH, MODELS AND OWN CHECKS
.PHONY: bench bench-files sim model model-check xcheck scan-shift final-checks signoff

bench:
	signoff run signoff/$(DESIGN_NAME).toml --only design,bench --out $(BUILD)/signoff/bench -j $(NUM_CORES)

bench-files:
	@mkdir -p $(BUILD)/bench
	@$(PYTHON) scripts/bench_files.py --design design.json --out $(BUILD)/bench

TEST ?= workload
sim: bench-files
	SIM_THREADS=$(NUM_CORES) tools/sim.sh $(BUILD)/bench/files.f salida_agg_tb +test=$(TEST) +period_ns=13.333

model:
	$(PYTHON) model/salida_model.py --self-test
	model/murphi/run.sh $(BUILD)/model

model-check: bench-files
	scripts/model_check.sh $(BUILD)/bench

xcheck:
	XCHECK_DIR=$(BUILD)/xcheck/rtl scripts/reset_xcheck.sh rtl
	XCHECK_DIR=$(BUILD)/xcheck/final scripts/reset_xcheck.sh $(FINAL).v

scan-shift:
	scripts/scan_shift.sh $(FINAL).v $(FLOW_OUT)/scan_chains.txt

final-checks:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL).def \
	  --plan $(FLOW_OUT)/floorplan.json --config flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF)

# SIGN-OFF
# Every own check runs even when an earlier one fails, and the target fails
# if any of them did. SIGNOFF_FLAGS passes --release or --record to both
# sign-off runs. Release 1.0 is signed off first, then the ECO of release
# 1.1, which is held to the release bars.
SIGNOFF_FLAGS     ?=
ECO_SIGNOFF_FLAGS ?= --release

signoff: final eco eco-synth
	@status=0; \
	scripts/clock_report.sh $(BUILD) || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	signoff run signoff/$(DESIGN_NAME)_eco1.toml -j $(NUM_CORES) $(ECO_SIGNOFF_FLAGS) \
	  $(filter-out $(ECO_SIGNOFF_FLAGS),$(SIGNOFF_FLAGS)) \
	  || status=1; \
	exit $$status

# HAND-OFF VIEWS
# handoff-views reads only the final files, so that it can run on a layout
# copied from elsewhere without the stages being redone. make handoff writes
# the views of release 1.1 from the ECO's database into build/handoff, and
# make handoff-1.0 those of release 1.0 into build/release-1.0/handoff.
HANDOFF        = $(BUILD)/handoff
HANDOFF_INPUTS = $(FINAL).odb $(FINAL).v $(FINAL).pg.v $(FINAL).gds $(FINAL).slow.spef \
                 $(FINAL).fast.spef $(FLOW_OUT)/floorplan.json
.PHONY: handoff handoff-views

handoff: eco
	@cp $(FLOW_OUT)/floorplan.json $(ECO_OUT)/floorplan.json
	@$(MAKE) --no-print-directory handoff-views FLOW_OUT=$(ECO_OUT) HANDOFF=$(HANDOFF)

handoff-1.0: final
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/release-1.0/handoff

handoff-views: $(HANDOFF_INPUTS)
	PNR_RUN="$(PNR_RUN)" HANDOFF=$(HANDOFF) PYTHON=$(PYTHON) scripts/handoff_views.sh

# ECO 1 (RELEASE 1.1)
# Release 1.0 stays as it is: its RTL, bench and scripts are not edited, so
# that the stages above rebuild its database. The patch applies to a copy of
# the sources under build/, and the ECO scripts edit the routed release 1.0
# database into the release 1.1 one.
export ECO_DIR   = eco
export ECO_OUT   = $(BUILD)/eco1
export ECO_START = $(FINAL).odb
ECO_SRC          = $(ECO_OUT)/src
ECO_LOGIC        = $(ECO_OUT)/logic
export ECO_CELLS = $(ECO_LOGIC)/eco1_logic.tcl
ECO_FINAL        = $(ECO_OUT)/final/$(DESIGN_NAME)
ECO_SOURCES      = design.json $(sort $(RTL_FILES) $(wildcard tb/* tests/cases/*))
ECO_ENV          = $(ROUTE_ENV) FILL_CELLS TAP_CELL RCX_RULES_SLOW RCX_RULES_FAST DESIGN_NAME \
                   ECO_DIR ECO_OUT ECO_START ECO_CELLS CTS_ROUTED_LEAF_SLEW
ECO_TCL          = $(ROUTE_TCL) $(RCX_RULES_SLOW) $(RCX_RULES_FAST) eco/eco1_repair.tcl
.PHONY: eco-src eco-synth eco-logic eco eco-changes eco-bench eco-checks eco-clock-report eco-picture \
        handoff-1.0

eco-src:
	@mkdir -p $(ECO_OUT) $(LOGS)
	@$(STAGE) --name eco_src --stamp $(ECO_OUT)/src.sha256 --log $(LOGS)/eco1_src.log \
	  --inputs eco/eco1.patch eco/apply_patch.sh $(ECO_SOURCES) \
	  --outputs $(ECO_SRC)/design.json -- \
	  eco/apply_patch.sh eco/eco1.patch $(ECO_SRC)

# The release 1.1 netlist from synthesis, which equivalence compares with
# the ECO's netlist.
eco-synth: eco-src views
	@mkdir -p $(ECO_OUT)/synth
	@env THREADS=$(NUM_CORES) DESIGN_JSON=$(ECO_SRC)/design.json DESIGN_ROOT=. \
	  SDC_FILE=$(SDC_FUNC) SDC_DIR=$(SYNTH_SDC_DIR) OUT_DIR=$(ECO_OUT)/synth \
	  $(STAGE) --name eco_synth --stamp $(ECO_OUT)/synth/synth.sha256 --log $(LOGS)/eco1_synth.log \
	  --inputs $(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) $(SYNTH_SCRIPT) tools/tools.mk \
	    $(SDC_FUNC) $(LIB_SLOW) $(SRAM_LIB) $(SRAM_LEF) \
	  --env NUM_CORES SDC_FUNC DONT_USE_CELLS \
	  --outputs $(ECO_OUT)/synth/$(DESIGN_NAME).v -- \
	  $(SYNTH_RUN)
	@grep -E '^(cells|registers|area|worst slack) ' $(LOGS)/eco1_synth.log || true

# The new logic alone, as cells for the ECO script.
eco-logic: eco-src views
	@mkdir -p $(ECO_LOGIC)
	@printf '{"top": "eco1_logic", "files": ["eco/eco1_logic.sv", "%s"]}\n' \
	  $(ECO_SRC)/rtl/agg_min_free.sv > $(ECO_LOGIC)/design.json.new
	@cmp -s $(ECO_LOGIC)/design.json.new $(ECO_LOGIC)/design.json || \
	  mv $(ECO_LOGIC)/design.json.new $(ECO_LOGIC)/design.json
	@rm -f $(ECO_LOGIC)/design.json.new
	@env THREADS=$(NUM_CORES) DESIGN_JSON=$(ECO_LOGIC)/design.json DESIGN_ROOT=. \
	  SDC_FILE=eco/eco1_logic.sdc SDC_DIR=$(SYNTH_SDC_DIR) OUT_DIR=$(ECO_LOGIC) \
	  $(STAGE) --name eco_logic --stamp $(ECO_LOGIC)/synth.sha256 --log $(LOGS)/eco1_logic.log \
	  --inputs $(ECO_LOGIC)/design.json eco/eco1_logic.sv eco/eco1_logic.sdc \
	    $(ECO_SRC)/rtl/agg_min_free.sv $(SYNTH_SCRIPT) tools/tools.mk $(LIB_SLOW) \
	  --env DONT_USE_CELLS \
	  --outputs $(ECO_LOGIC)/eco1_logic.v -- \
	  $(SYNTH_RUN)
	@$(PYTHON) eco/netlist_tcl.py --netlist $(ECO_LOGIC)/eco1_logic.v --top eco1_logic \
	  --prefix eco1_ --out $(ECO_CELLS)

eco: final eco-logic
	@mkdir -p $(ECO_OUT)/reports
	@$(STAGE) --name eco_edit --stamp $(ECO_OUT)/edit.sha256 --log $(LOGS)/eco1_edit.log \
	  --inputs eco/eco1.tcl $(ECO_START) $(ECO_CELLS) $(FLOW_OUT)/scan_chains.txt $(ECO_TCL) \
	  --env $(ECO_ENV) ECO_CHAINS_IN \
	  --outputs $(ECO_OUT)/eco1_func.odb $(ECO_OUT)/scan_chains.txt -- \
	  env ECO_CHAINS_IN=$(FLOW_OUT)/scan_chains.txt $(PNR_RUN) eco/eco1.tcl
	@grep -E '^eco' $(LOGS)/eco1_edit.log
	@$(STAGE) --name eco_shift --stamp $(ECO_OUT)/shift.sha256 --log $(LOGS)/eco1_shift.log \
	  --inputs eco/eco1_shift.tcl $(ECO_OUT)/eco1_func.odb $(ECO_TCL) \
	  --env $(ECO_ENV) \
	  --outputs $(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_FINAL).pg.v \
	    $(ECO_FINAL).slow.spef $(ECO_FINAL).fast.spef -- \
	  $(PNR_RUN) eco/eco1_shift.tcl
	@$(STAGE) --name eco_gds --stamp $(ECO_OUT)/gds.sha256 --log $(LOGS)/eco1_gds.log \
	  --inputs flow/gds.py $(ECO_FINAL).def $(KLAYOUT_TECH) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	    $(SC_GDS) $(SRAM_GDS) \
	  --outputs $(ECO_FINAL).gds -- \
	  $(PYTHON) flow/gds.py --def $(ECO_FINAL).def --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) \
	    --lef $(SC_LEF) --lef $(SRAM_LEF) --gds $(SC_GDS) --gds $(SRAM_GDS) \
	    --top $(DESIGN_NAME) --out $(ECO_FINAL).gds
	@$(STAGE) --name eco_report --stamp $(ECO_OUT)/report.sha256 --log $(LOGS)/eco1_report.log \
	  --inputs eco/eco1_report.tcl $(ECO_FINAL).odb $(ECO_FINAL).slow.spef $(ECO_FINAL).fast.spef \
	    $(ECO_TCL) \
	  --env $(ECO_ENV) \
	  --outputs $(ECO_OUT)/reports/eco1_final_slack.rpt -- \
	  $(PNR_RUN) eco/eco1_report.tcl
	@grep -E '^(eco round|shift:|func:|worst)' $(LOGS)/eco1_shift.log $(LOGS)/eco1_report.log || true
	@$(MAKE) --no-print-directory eco-changes

eco-changes:
	$(PYTHON) eco/eco_changes.py --start $(FINAL).def --end $(ECO_FINAL).def \
	  --fill $(FILL_CELLS) --out $(ECO_OUT)/reports/eco1_changes.txt

# OWN CHECKS OF THE ECO
# The clock report, floorplan check, reset check and scan shift of release
# 1.0, on the ECO's final files and chains.
eco-checks:
	@status=0; \
	scripts/clock_report.sh $(BUILD) scripts/clock_limits.tcl $(ECO_OUT)/reports/clock $(ECO_OUT)/final \
	  || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_FINAL).def --plan $(FLOW_OUT)/floorplan.json \
	  --config flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) --lef $(SRAM_LEF) || status=1; \
	XCHECK_DIR=$(ECO_OUT)/xcheck/final scripts/reset_xcheck.sh $(ECO_FINAL).v || status=1; \
	SCAN_DIR=$(ECO_OUT)/scan_shift scripts/scan_shift.sh $(ECO_FINAL).v $(ECO_OUT)/scan_chains.txt \
	  || status=1; \
	exit $$status

eco-clock-report: eco
	scripts/clock_report.sh $(BUILD) scripts/clock_limits.tcl $(ECO_OUT)/reports/clock $(ECO_OUT)/final

# The patched bench and design checks, as CI runs them.
eco-bench: eco-src
	signoff run signoff/$(DESIGN_NAME)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/eco1-bench \
	  -j $(NUM_CORES)

# Picture of the cells that the ECO added (green) or resized and moved
# (yellow), over li1.
eco-picture: eco
	$(PYTHON) eco/picture.py --gds $(ECO_FINAL).gds --layers $(KLAYOUT_LAYERS) --def $(ECO_FINAL).def \
	  --changes $(ECO_OUT)/reports/eco1_changes.txt --lef $(SC_LEF) --out doc/eco1_placement.png
