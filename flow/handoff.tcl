set_thread_count $::env(NUM_CORES)
set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set final $::env(FLOW_OUT)/final/$name

# One corner per session: with several corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the chip level.
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
read_db $final.odb
read_spef $final.$corner.spef

# The hand-off constraints propagate the clocks, so the view carries the
# latency of the routed tree.
read_sdc $::env(HANDOFF_SDC)

# TIMING VIEW
write_timing_model -library_name ${name}_$corner $::env(HANDOFF_DIR)/${name}_$corner.lib
