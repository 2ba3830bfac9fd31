# DESIGN
# The 64-channel derivative: salida_agg at 64 channels and six bank pairs
# under a top of its own, so every instance name starts with u_agg.
export DESIGN_NAME    = salida_agg64
export DESIGN_JSON    = designs/salida_agg64.json
export BUILD          = build/salida_agg64
PICTURE_DIR           = doc/salida_agg64

# PLACEMENT
export SCAN_GROUP_CLOCK_PIN = u_agg.u_clocks.u_mux_ts.u_cell/X
