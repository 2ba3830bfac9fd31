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
