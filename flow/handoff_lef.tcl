read_db $::env(FLOW_OUT)/final/$::env(DESIGN_NAME).odb

# ABSTRACT
# Every layer in use is blocked over the whole die here. The obstructions are
# cut back round the PLL keep-out afterwards.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)
