# DESIGN
# The 64-channel derivative: salida_agg at 64 channels and six bank pairs
# under a top of its own, so every instance name starts with u_agg.
export DESIGN_NAME    = salida_agg64
export DESIGN_JSON    = designs/salida_agg64.json
export BUILD          = build/salida_agg64
PICTURE_DIR           = doc/salida_agg64

# SYNTHESIS
# The registers that synthesis builds for a tighter delay, under u_agg.
export SYNTH_TIGHT_REGISTERS = u_agg.u_timestamp.timestamp* u_agg.u_status.*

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
# Reach limits from the clock budget calibrated on run 032's routed
# arrivals (0.46 ns a millimetre at the drain, 0.52 in the field): the
# latest sink comes at 3.2 ns, 0.1 ns inside the plan's 3.3 ns, at 4.11 mm
# for registers and 4.21 mm for macro clock pins. The east rows end at
# 4.0 mm, where the drain and block manager fill them to a density of 0.34,
# below the 0.355 of salida_agg's east region; at 3.4 mm they filled 0.61.
export CLOCK_REACH_LIMIT  = 4200
export CELL_REACH         = 4000
# The minimum free count compares the block manager's free counts every
# cycle. Synthesis shares the inverted count bits between it and the
# counters, and from the west the worst setup path (+0.306 ns in run 032)
# took count bit 0 across the field and back through 15 buffers.
export EAST_UNITS         = u_min_free
# The top margin over the field keeps a band of rows as tall as the bottom
# margin. In run 032 its 346 um held 323 buffers, all but 12 within 50 um
# of the macros, among 10,176 taps.
export TOP_MARGIN_ROWS    = 65
# Row pieces that the macros and the cell reach leave under the tap
# distance take no tap and are removed (run 033).
export DROP_UNTAPPED_ROWS = 1

# PLACEMENT
export SCAN_GROUP_CLOCK_PIN = u_agg.u_clocks.u_mux_ts.u_cell/X
# Cell area over the free rows of the east region after detailed
# placement, at most that of salida_agg's east region in release 1.3.
EAST_DENSITY_LIMIT          = 0.355

# CLOCK TREE
# The drain stands east of the field, up to the cell reach. Its drivers
# stand at three points, at the mean heights of three parts of equal area
# of those rows, and take a branch of their own along the south margin,
# with a hop on the margin for each point. Its taps take six leaves, not
# eight.
export CTS_DRAIN_HEIGHT         = reach
export CTS_DRAIN_POINTS         = 3
export CTS_DRAIN_MARGIN         = 1
export CTS_DRAIN_PART_HOPS      = 1
export CTS_DRAIN_LEAVES_PER_TAP = 6
export CTS_ROOT_SETTLE          = 1
# The field's far east taps, read registers of pair 5 up to 4.1 mm from the
# pin, get a driver for every two taps: four over 1,070 um came at 3.08 ns.
export CTS_FIELD_TAPS_PER_DRIVER = 2
# The field's read registers near the pin came 0.45 ns before the latest
# sink, on leaves that no slower step keeps within the leaf bound, so the
# balance sizes the field's drivers too. The routed balance also slows the
# field's and the drain's drivers, ahead of their taps.
export CTS_BALANCE_FIELD_DRIVERS = 1
export CTS_ROUTED_DRIVERS       = field drain
# Over the lanes and records the extracted west hops and drivers carry 1.8
# to 2.1e-4 pF/um, against 1.4 to 1.7e-4 on the placement estimate, and the
# west came 0.2 to 0.3 ns later routed. A west part driver takes three taps,
# which halves its longest net of 1.2 mm.
export CTS_WEST_TAPS_PER_DRIVER = 3
# A record hop drives at most six drivers. With eight, a hop of the 22
# drivers came to 0.519 ns of slew at the drivers in a robustness copy's
# sign-off extraction (run 034), over the 0.5 ns limit.
export CTS_RECORD_HOP_DRIVERS   = 6
# A record driver takes eight taps. With twelve, the drivers of the widest
# records came to 0.47 ns of slew at their taps in the flow and 0.516 ns in
# sign-off's extraction, over the 0.5 ns limit.
export CTS_RECORD_TAPS_PER_DRIVER = 8
# Registers that repair and legalization move away from their leaf get a
# leaf near them in the field too, since read registers upsized in a full
# read channel were legalized into the east region.
export CTS_REATTACH_FIELD       = 1

# POST-ROUTE ECO
# Nets of paths within ECO_SETUP_KEEP of failing are repaired to a 5% slew
# margin, not the 10% of the others (flow/eco.tcl).
export ECO_KEPT_SLEW_MARGIN = 5
