SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

# LEVEL
# salida_agg builds under build/, the derivative salida_agg64 (make
# LEVEL=salida_agg64) under build/salida_agg64/ with the settings of
# flow/salida_agg64.mk over those of flow/config.mk.
LEVEL              ?= salida_agg
LEVELS              = salida_agg salida_agg64
export BUILD        = build
export FLOW_DIR     = flow
export FLOW_OUT     = $(BUILD)/flow
export FLOW_REPORTS = $(FLOW_OUT)/reports
export NUM_CORES   ?= 8

include flow/config.mk
LEVEL_CONFIG        = $(if $(filter salida_agg,$(LEVEL)),,flow/$(LEVEL).mk)
ifneq ($(LEVEL_CONFIG),)
include $(LEVEL_CONFIG)
endif
include tools/tools.mk

PYTHON     ?= python3
STAGE       = $(PYTHON) flow/stage.py
LOGS        = $(FLOW_OUT)/logs
RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FLOW_ENV    = NUM_CORES SDC_FUNC SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_SLEW_MARGIN CHANNEL_DENSITY RECORD_GROUPS \
              SCAN_CHAINS SCAN_GROUP_CLOCK_PIN DONT_USE_CELLS
COMMON_TCL  = flow/common.tcl flow/config.mk $(LEVEL_CONFIG) tools/tools.mk $(SDC_FUNC) $(SRAM_LIB) $(LIB_SLOW)

.PHONY: all views synth floorplan pdn global_place detail_place place ci-flow flow-checks first-pass channel-report \
        early flow-summary clean-flow cts global_route route final picture clock-report balance-check-case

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
	@env THREADS=$(NUM_CORES) DESIGN_JSON=$(DESIGN_JSON) DESIGN_ROOT=. \
	  SDC_FILE=$(SDC_FUNC) SDC_DIR=$(SYNTH_SDC_DIR) OUT_DIR=$(BUILD)/synth \
	  $(STAGE) --name synth --stamp $(BUILD)/synth/synth.sha256 --log $(LOGS)/1_synth.log \
	  --inputs $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FUNC) \
	    $(LIB_SLOW) $(SRAM_LIB) $(SRAM_LEF) \
	  --env NUM_CORES SDC_FUNC DONT_USE_CELLS SYNTH_CORE_UNCERTAINTY SYNTH_TIGHT_REGISTERS SYNTH_TIGHT_DELAY \
	  --outputs $(SYNTH_NETLIST) -- \
	  $(SYNTH_RUN)
	@grep -E '^(cells|registers|area|worst slack) ' $(LOGS)/1_synth.log || true

# FLOORPLAN
export FLOORPLAN_DATA = $(FLOW_OUT)/floorplan.tcl
FLOORPLAN_ENV  = DIE_WIDTH DIE_HEIGHT CLOCK_REACH_LIMIT CELL_REACH FIELD_KEEPOUT_GAP CHANNEL_TARGET READ_REGISTERS \
                 MACRO_EAST_MIRROR PIN_PLACEMENT EAST_UNITS

floorplan: synth
	@mkdir -p $(FLOW_OUT) $(FLOW_REPORTS) $(LOGS)
	@$(STAGE) --name outline --stamp $(FLOW_OUT)/outline.sha256 --log $(LOGS)/2_outline.log \
	  --inputs flow/floorplan.py flow/channels.py flow/config.mk $(LEVEL_CONFIG) $(SYNTH_NETLIST) $(LIB_SLOW) \
	    $(SRAM_LIB) $(SRAM_LEF) \
	  --env $(FLOORPLAN_ENV) \
	  --outputs $(FLOW_OUT)/floorplan.json $(FLOORPLAN_DATA) $(FLOW_OUT)/sides.txt -- \
	  $(PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --liberty $(LIB_SLOW) \
	    --liberty $(SRAM_LIB) --macro-lef $(SRAM_LEF) --macro $(MACRO_NAME) \
	    --json $(FLOW_OUT)/floorplan.json --tcl $(FLOORPLAN_DATA)
	@cat $(LOGS)/2_outline.log
	@$(STAGE) --name floorplan --stamp $(FLOW_OUT)/2_floorplan.sha256 --log $(LOGS)/2_floorplan.log \
	  --inputs flow/floorplan.tcl flow/pins.tcl flow/pin_sides.tcl flow/scan_swap.tcl flow/regions.tcl $(FLOW_OUT)/sides.txt $(FLOORPLAN_DATA) $(SYNTH_NETLIST) $(COMMON_TCL) \
	    $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) \
	  --env $(FLOW_ENV) PLACE_SITE TAP_CELL PIN_LAYER_HOR PIN_LAYER_VER READ_REGISTERS PIN_PLACEMENT TOP_MARGIN_ROWS DROP_UNTAPPED_ROWS \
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
CTS_ENV   = $(FLOW_ENV) FLOORPLAN_DATA SDC_SHIFT CTS_LEAF_TARGET CTS_ROUTED_TARGET CTS_FIRST_PASS \
            CTS_TREE_SLEW CTS_BALANCE_LEAF_SLEW \
            CTS_WEAK_LEAF_SLEW CTS_DRAIN_HEIGHT CTS_DRAIN_POINTS CTS_DRAIN_MARGIN CTS_DRAIN_LEAVES_PER_TAP \
            CTS_ROOT_SETTLE CTS_FIELD_TAPS_PER_DRIVER CTS_BALANCE_FIELD_DRIVERS CTS_RECORD_HOP_DRIVERS \
            CTS_WEST_TAPS_PER_DRIVER CTS_RECORD_TAPS_PER_DRIVER CTS_DRAIN_PART_HOPS
ROUTE_ENV = $(FLOW_ENV) LIB_FAST SDC_SHIFT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN CTS_SINK_REACH \
            CTS_LEAF_SINKS_MAX CTS_REATTACH_FIELD REPAIR_SETUP_FLAGS
ROUTE_TCL = $(COMMON_TCL) flow/corners.tcl $(LIB_FAST) $(SDC_SHIFT)

# The clock tree is built twice. A first pass in its own folder routes and
# extracts the design once, and the tree of the second pass is balanced on
# that pass's routed leaf arrivals.
FIRST_PASS_FILES = $(if $(CTS_FIRST_PASS),$(CTS_FIRST_PASS)/clock_leaves.txt $(CTS_FIRST_PASS)/clock_arrivals.txt)

first-pass:
	@$(MAKE) --no-print-directory final FLOW_OUT=$(FIRST_PASS) CTS_FIRST_PASS=
	@$(STAGE) --name clock_arrivals --stamp $(FIRST_PASS)/clock_arrivals.sha256 \
	  --log $(FIRST_PASS)/logs/9_arrivals.log \
	  --inputs flow/clock_arrivals.tcl $(FIRST_PASS)/final/$(DESIGN_NAME).odb \
	    $(FIRST_PASS)/final/$(DESIGN_NAME).slow.spef $(COMMON_TCL) \
	  --env $(FLOW_ENV) DESIGN_NAME \
	  --outputs $(FIRST_PASS)/clock_arrivals.txt -- \
	  env FLOW_OUT=$(FIRST_PASS) $(PNR_RUN) flow/clock_arrivals.tcl

cts: detail_place $(if $(CTS_FIRST_PASS),first-pass)
	@$(STAGE) --name cts --stamp $(FLOW_OUT)/6_cts.sha256 --log $(LOGS)/6_cts.log \
	  --inputs flow/cts.tcl flow/clock_tree.tcl $(FLOW_OUT)/5_detail_place.odb $(FLOORPLAN_DATA) \
	    $(COMMON_TCL) $(SDC_SHIFT) $(FIRST_PASS_FILES) \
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
	  --inputs flow/global_route.tcl flow/modes.tcl $(FLOW_OUT)/6_shift.odb $(ROUTE_TCL) \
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
	  --inputs flow/eco.tcl flow/modes.tcl flow/routed_balance.tcl $(FLOW_OUT)/8_detail_route.odb $(ROUTE_TCL) \
	    $(RCX_RULES_SLOW) $(RCX_RULES_FAST) \
	  --env $(ROUTE_ENV) RCX_RULES_SLOW RCX_RULES_FAST CTS_ROUTED_LEAF_SLEW CTS_ROUTED_TAP_SLEW ECO_HOLD_MARGIN \
	    ECO_SETUP_KEEP CTS_ROUTED_SKEW_AIM CTS_ROUTED_GUARD CTS_ROUTED_DRIVERS ECO_SLEW_MARGIN ECO_KEPT_SLEW_MARGIN \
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
	@mkdir -p $(PICTURE_DIR)
	@$(STAGE) --name picture --stamp $(FLOW_OUT)/picture.sha256 --log $(LOGS)/picture.log \
	  --inputs flow/picture.py $(FINAL).gds $(KLAYOUT_LAYERS) \
	  --outputs $(PICTURE_DIR)/layout.png -- \
	  $(PYTHON) flow/picture.py --gds $(FINAL).gds --layers $(KLAYOUT_LAYERS) --out $(PICTURE_DIR)/layout.png

# CLOCK MEASUREMENT
# The estimate targets run the same report on a layout that is not yet
# extracted, with its wires as the router estimates them: the tree stage's
# last layout on the placement estimate, which judges the tree before
# detailed routing, and the global routes.
.PHONY: clock-estimate clock-estimate-route
clock-report: final
	scripts/clock_report.sh $(BUILD)

clock-estimate: cts
	CLOCK_STAGE=6_shift CLOCK_ESTIMATE=placement PNR_RUN="$(PNR_RUN)" scripts/clock_report.sh $(BUILD)

clock-estimate-route: global_route
	CLOCK_STAGE=7_global_route CLOCK_ESTIMATE=global_routing PNR_RUN="$(PNR_RUN)" scripts/clock_report.sh $(BUILD)

# MACRO OUTPUT PATHS
# The slack from each SRAM's read data to its read register on the final
# layout, slow corner.
.PHONY: macro-paths
macro-paths: final
	$(PNR_RUN) scripts/macro_paths.tcl | tee $(FLOW_REPORTS)/9_macro_paths.rpt | grep '^macro path'

# WORST PATHS
# The worst setup endpoints in func at the slow corner with each path's time
# in logic, buffers and wire, its fanout and its length against the straight
# line from start to end. WORST_STAGE=7_global_route reads the global routes.
WORST_STAGE ?= final
WORST_COUNT ?= 10
WORST_DEF    = $(if $(filter final,$(WORST_STAGE)),$(FINAL).def,$(FLOW_OUT)/$(WORST_STAGE).def)
.PHONY: worst-paths
worst-paths: $(if $(filter final,$(WORST_STAGE)),final,global_route)
	WORST_STAGE=$(WORST_STAGE) WORST_COUNT=$(WORST_COUNT) $(PNR_RUN) scripts/worst_paths.tcl \
	  > $(FLOW_REPORTS)/worst_paths_$(WORST_STAGE).rpt
	$(PYTHON) scripts/path_breakdown.py --report $(FLOW_REPORTS)/worst_paths_$(WORST_STAGE).rpt \
	  --def $(WORST_DEF) --count $(WORST_COUNT) | tee $(FLOW_REPORTS)/worst_paths_$(WORST_STAGE).txt

# CHECKS
# The floorplan check reads the legalized placement. Global placement can
# leave a cell overlapping the keep-out's blockage (one near the south pins
# at 56 channels), which legalization moves out.
flow-checks:
	$(LOG_CHECK) $(LOGS)/2_floorplan.log $(LOGS)/4_global_place.log
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_OUT)/5_detail_place.def \
	  --plan $(FLOW_OUT)/floorplan.json --config flow/config.mk $(if $(LEVEL_CONFIG),--config $(LEVEL_CONFIG)) --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF)

ci-flow: detail_place
	@$(MAKE) --no-print-directory flow-checks

early: global_place
	signoff run signoff/$(DESIGN_NAME).toml --early $(FLOW_OUT)/4_global_place.def --out $(BUILD)/signoff/early \
	  -j $(NUM_CORES)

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
	EQUIV_DIR=$(BUILD)/equiv $(EQUIV_RUN) --ref-design $(DESIGN_JSON) $(FLOW_OUT)/4_global_place.v $(BUILD)/synth/stages

# BENCH, MODELS AND OWN CHECKS
.PHONY: bench bench-files sim model model-check xcheck scan-shift final-checks signoff

bench:
	signoff run signoff/$(DESIGN_NAME).toml --only design,bench --out $(BUILD)/signoff/bench -j $(NUM_CORES)

bench-files:
	@mkdir -p $(BUILD)/bench
	@$(PYTHON) scripts/bench_files.py --design $(DESIGN_JSON) --out $(BUILD)/bench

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

final-checks: channel-report region-report
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL).def \
	  --plan $(FLOW_OUT)/floorplan.json --config flow/config.mk $(if $(LEVEL_CONFIG),--config $(LEVEL_CONFIG)) --lef $(TECH_LEF) --lef $(SC_LEF) \
	  --lef $(SRAM_LEF)

# CHANNEL CROSSINGS
# The nets that cross each channel edge on the global routes, against the
# router's tracks there. Every edge must stay within 80%.
channel-report: global_route
	env CHANNEL_DB=$(FLOW_OUT)/7_global_route.odb CHANNEL_REPORT=$(FLOW_REPORTS)/7_channels.rpt \
	  $(PNR_RUN) scripts/channel_report.tcl
	@grep -q 'edges over 80%: 0$$' $(FLOW_REPORTS)/7_channels.rpt || \
	  { echo "channel report: an edge is over 80% of its tracks"; exit 1; }

# EAST REGION
# Cell density of the east region on the placement and the wires of the
# global routes in it, against the real tracks of each gcell. It fails where
# a gcell carries more wires than it has tracks, or the density is over
# EAST_DENSITY_LIMIT where a level sets one.
.PHONY: region-report region-report-case
REGION_CSV    = $(FLOW_REPORTS)/7_congestion_map.csv
REGION_REPORT = $(PYTHON) scripts/region_report.py --plan $(FLOW_OUT)/floorplan.json --lef $(SC_LEF) --lef $(SRAM_LEF)

region-report: global_route
	env CONGESTION_DB=$(FLOW_OUT)/7_global_route.odb CONGESTION_CSV=$(REGION_CSV) $(PNR_RUN) scripts/congestion_map.tcl
	$(REGION_REPORT) --def $(FLOW_OUT)/5_detail_place.def \
	  $(if $(EAST_DENSITY_LIMIT),--density-limit $(EAST_DENSITY_LIMIT)) --out $(FLOW_REPORTS)/5_east_region.rpt
	$(REGION_REPORT) --def $(FLOW_OUT)/7_global_route.def --csv $(REGION_CSV) --out $(FLOW_REPORTS)/7_east_region.rpt

# The report must fail on a gcell of the east region whose wires are three
# over its tracks (tests/cases/regions/east_overflow.csv).
region-report-case: global_route
	@if $(REGION_REPORT) --def $(FLOW_OUT)/7_global_route.def --csv tests/cases/regions/east_overflow.csv \
	    > $(LOGS)/region_case.log 2>&1; then \
	  echo "region-report-case: the report passed a gcell over its tracks"; exit 1; \
	elif grep -q "gcells carry more horizontal wires than they have tracks" $(LOGS)/region_case.log; then \
	  grep "^horizontal\|^error" $(LOGS)/region_case.log; echo "region-report-case: the report failed as it must"; \
	else \
	  echo "region-report-case: the report stopped without its message, see $(LOGS)/region_case.log"; exit 1; \
	fi

# RELEASE 1.0 START
# The sign-off's frozen check compares the outline and pins of this layout
# with the final DEF of release 1.0, which is rebuilt from its commit in a
# copy under build/. Its stages are content-stamped like these, so a second
# call only checks them.
RELEASE_10_COMMIT = 261b8de65a7822e791fc00060c49ffa1aac851b3
RELEASE_10        = $(BUILD)/release-1.0
RELEASE_10_DEF    = $(RELEASE_10)/src/build/flow/final/$(DESIGN_NAME).def
.PHONY: release-1.0 pin-table

release-1.0:
	@mkdir -p $(RELEASE_10)
	@if [ ! -f $(RELEASE_10)/src/.commit ] || [ "$$(cat $(RELEASE_10)/src/.commit)" != $(RELEASE_10_COMMIT) ]; then \
	  rm -rf $(RELEASE_10)/src && mkdir -p $(RELEASE_10)/src && \
	  git archive $(RELEASE_10_COMMIT) | tar -x -C $(RELEASE_10)/src && \
	  echo $(RELEASE_10_COMMIT) > $(RELEASE_10)/src/.commit; \
	fi
	@$(MAKE) --no-print-directory -C $(RELEASE_10)/src final NUM_CORES=8 > $(RELEASE_10)/build.log 2>&1 || \
	  { tail -n 30 $(RELEASE_10)/build.log; exit 1; }
	@sha256sum $(RELEASE_10_DEF)

# PIN TABLE
# flow/pins.tcl holds the pin boxes of release 1.0's floorplan, which the
# floorplan stage draws again. This target writes it from the rebuilt
# release; it is committed with its generator.
pin-table: release-1.0
	$(PYTHON) flow/pin_table.py --def $(RELEASE_10)/src/build/flow/2_floorplan.def --skip clk_core \
	  --out flow/pins.tcl

# SIGN-OFF
# Every own check runs even when an earlier one fails, and the target fails
# if any of them did. SIGNOFF_FLAGS passes --release or --record to the
# sign-off run.
SIGNOFF_FLAGS ?=
.PHONY: signoff-level handoff-level

signoff:
	@status=0; \
	for level in $(LEVELS); do \
	  echo "=== sign-off of $$level"; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

signoff-level: final $(if $(filter salida_agg,$(LEVEL)),release-1.0)
	@status=0; \
	scripts/clock_report.sh $(BUILD) || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# HAND-OFF VIEWS
# handoff-views reads only the final files, so that it can run on a layout
# copied from elsewhere without the stages being redone.
HANDOFF        = $(BUILD)/handoff
HANDOFF_INPUTS = $(FINAL).odb $(FINAL).v $(FINAL).pg.v $(FINAL).gds $(FINAL).slow.spef \
                 $(FINAL).fast.spef $(FLOW_OUT)/floorplan.json
.PHONY: handoff handoff-views

handoff:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; \
	done

handoff-level: final
	@$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF)

handoff-views: $(HANDOFF_INPUTS)
	PNR_RUN="$(PNR_RUN)" HANDOFF=$(HANDOFF) PYTHON=$(PYTHON) scripts/handoff_views.sh
# PICTURES
# Both pictures read the saved layout only, so that they can be drawn from a
# build without its stages being checked again. Their captions name the
# commit, and a change to a picture itself does not count as a change.
CONGESTION_CSV ?= $(FLOW_REPORTS)/7_congestion_map.csv
PICTURE_LEFS    = --lef $(SC_LEF) --lef $(SRAM_LEF)
PICTURE_RUN     = $(DESIGN_NAME) at $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!*.png' || echo ' with changes')
.PHONY: pictures

pictures: $(FINAL).def $(FLOW_OUT)/7_global_route.odb $(FLOW_OUT)/floorplan.json
	@mkdir -p $(dir $(CONGESTION_CSV)) $(PICTURE_DIR)
	$(PYTHON) scripts/placement_picture.py --def $(FINAL).def --plan $(FLOW_OUT)/floorplan.json \
	  --regions $(FLOW_OUT)/regions.txt $(PICTURE_LEFS) --caption "$(PICTURE_RUN), final placement" \
	  --out $(PICTURE_DIR)/placement.png
	env CONGESTION_DB=$(FLOW_OUT)/7_global_route.odb CONGESTION_CSV=$(CONGESTION_CSV) \
	  $(PNR_RUN) scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_picture.py --csv $(CONGESTION_CSV) --plan $(FLOW_OUT)/floorplan.json \
	  --caption "$(PICTURE_RUN), global route" --out $(PICTURE_DIR)/congestion.png

# BALANCE CHECK CASE
# The routed balance check must stop on a late end put 0.3 ns early
# (tests/cases/clock/balance_overshoot.tcl); the target passes only if it
# does, with the check's own message.
balance-check-case: final
	@if $(PNR_RUN) tests/cases/clock/balance_overshoot.tcl > $(LOGS)/balance_case.log 2>&1; then \
	  echo "balance-check-case: the check passed a late end 0.3 ns early"; exit 1; \
	elif grep -q "routed balance check: [0-9]* clock cells end after the late end" $(LOGS)/balance_case.log; then \
	  grep "^routed balance check\|^balance case" $(LOGS)/balance_case.log | tail -3; \
	  echo "balance-check-case: the check failed as it must"; \
	else \
	  echo "balance-check-case: the case stopped without the check's message, see $(LOGS)/balance_case.log"; exit 1; \
	fi

# RELEASE 1.3 EQUIVALENCE
# salida_agg must differ from release 1.3 by the AHB read data repair alone.
# Its synthesized netlist is proved equal to the RTL of that release, taken
# afresh from its commit on every call and patched with the repair.
RELEASE_13_COMMIT = 033c7dfc6f4e92d5ec9aaed9905a3bb4bd128438
RELEASE_13        = $(BUILD)/release-1.3
RELEASE_13_PATCH  = tests/cases/release-1.3/read_data.patch
.PHONY: equiv-1.3

equiv-1.3: synth
	@test "$(DESIGN_NAME)" = salida_agg || { echo "equiv-1.3: release 1.3 holds salida_agg only"; exit 1; }
	@rm -rf $(RELEASE_13)/src && mkdir -p $(RELEASE_13)/src
	@git archive $(RELEASE_13_COMMIT) design.json rtl | tar -x -C $(RELEASE_13)/src
	patch -d $(RELEASE_13)/src -p1 --quiet < $(RELEASE_13_PATCH)
	EQUIV_DIR=$(RELEASE_13)/equiv $(EQUIV_RUN) --ref-root $(RELEASE_13)/src $(SYNTH_NETLIST)
