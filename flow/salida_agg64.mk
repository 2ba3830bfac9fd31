# DESIGN
# The 64-channel derivative: salida_agg at 64 channels and six bank pairs
# under a top of its own, so every instance name starts with u_agg.
export DESIGN_NAME    = salida_agg64
export DESIGN_JSON    = designs/salida_agg64.json
export BUILD          = build/salida_agg64
PICTURE_DIR           = doc/salida_agg64

# FLOORPLAN
# The outline is derived from the synthesized netlist, a 3:2 die at 45%
# utilization, until it is frozen at RTL freeze.
export DIE_WIDTH          = derive
export DIE_HEIGHT         = derive
# The field stands 150 um east of the keep-out. At 300 um the east rows
# within the cell reach held 373,000 um2 for 319,000 um2 of drain, block
# manager and repair; at 150 um they hold 524,000 um2.
export FIELD_KEEPOUT_GAP  = 150
# Read and write channels are sized to 65% of their tracks, near the 65 to
# 67% that release 1.3 planned and routed within 80%, and the top margin
# takes the rest of the core height, so the field stays near the clk_core pin.
export CHANNEL_TARGET     = 0.65
export READ_REGISTERS     = channel
export MACRO_EAST_MIRROR  = 1
export PIN_PLACEMENT      = sides
# Reach limits of the plan, until the clock budget gives its own.
export CLOCK_REACH_LIMIT  = 4200
export CELL_REACH         = 3400

# PLACEMENT
export SCAN_GROUP_CLOCK_PIN = u_agg.u_clocks.u_mux_ts.u_cell/X
