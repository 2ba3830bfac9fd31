# SYNTHESIS
SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_SDC_DIR  = /opt/signoff

# PLACE AND ROUTE
PNR            = laypnr
PNR_RUN        = $(PNR) -no_init -no_splash -threads $(NUM_CORES) -exit

# LOG CHECKS
LOG_CHECK      = $(PYTHON) tools/check_log.py

# EQUIVALENCE AND SIMULATION
EQUIV          = eqcheck
SIM            = poppy

# EQUIVALENCE RUN
EQUIV_WALL_S  ?= 1800
EQUIV_RUN      = EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh

# SETUP REPAIR BEFORE DETAILED ROUTING
# Before detailed routing laypnr's repair_timing sizes every cell together
# once any end is under its aim, which is the setup margin plus 1 to 1.5% of
# the period for the wires to come. -few_cells keeps it to the cells of the
# failing paths, as OpenROAD's repair_timing works. A level asks for it with
# REPAIR_FAILING_PATHS_ONLY = 1.
export REPAIR_SETUP_FLAGS = $(if $(filter 1,$(REPAIR_FAILING_PATHS_ONLY)),-few_cells)
