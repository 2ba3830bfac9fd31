# DESIGN
# The 64-channel derivative: salida_agg at 64 channels and six bank pairs
# under a top of its own, so every instance name starts with u_agg.
export DESIGN_NAME    = salida_agg64
export DESIGN_JSON    = designs/salida_agg64.json
export BUILD          = build/salida_agg64
PICTURE_DIR           = doc/salida_agg64

# FLOORPLAN
# Frozen at the derivative's RTL freeze: the 3:2 die that the floorplan
# script derived from the first synthesis for 45% utilization of the core
# less the keep-out (DIE_WIDTH = derive gave 45.0%).
export DIE_WIDTH          = 3882.0
export DIE_HEIGHT         = 2588.0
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
# The minimum free count compares the block manager's free counts every
# cycle. Synthesis shares the inverted count bits between it and the
# counters, and from the west the worst setup path (+0.306 ns in run 032)
# took count bit 0 across the field and back through 15 buffers.
export EAST_UNITS         = u_min_free

# PLACEMENT
export SCAN_GROUP_CLOCK_PIN = u_agg.u_clocks.u_mux_ts.u_cell/X

# CLOCK TREE
# The drain stands in the south-east corner, cut short by the cell reach.
# Its drivers stand at two points, at the mean heights of the south and
# north halves of those rows, and take a branch of their own along the south
# margin. Its taps take six leaves, not eight.
export CTS_DRAIN_HEIGHT         = reach
export CTS_DRAIN_POINTS         = 2
export CTS_DRAIN_MARGIN         = 1
export CTS_DRAIN_LEAVES_PER_TAP = 6
export CTS_ROOT_SETTLE          = 1
# The field's far east taps, read registers of pair 5 up to 4.1 mm from the
# pin, get a driver for every two taps: four over 1,070 um came at 3.08 ns.
export CTS_FIELD_TAPS_PER_DRIVER = 2
# The field's read registers near the pin came 0.45 ns before the latest
# sink, on leaves that no slower step keeps within the leaf bound, so the
# balance sizes the field's drivers too.
export CTS_BALANCE_FIELD_DRIVERS = 1
# 176 record taps take 15 drivers, which one hop drove with 0.44 ns of slew.
export CTS_RECORD_HOP_DRIVERS   = 8
