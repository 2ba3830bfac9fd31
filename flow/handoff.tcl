set_thread_count $::env(NUM_CORES)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set final $::env(FLOW_OUT)/final/$name

# One corner per session: with several corners loaded, the fast view would
# take the slow clock-to-output and hide hold misses at the chip level.
read_liberty $::env(HANDOFF_LIB)
read_liberty $::env(SRAM_LIB)
read_db $final.odb
read_sdc $::env(HANDOFF_SDC)
read_spef $final.$corner.spef

# TIMING VIEW
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
