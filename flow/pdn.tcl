source $::env(FLOW_DIR)/common.tcl
load_stage $::env(FLOW_OUT)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The met5 straps are the block's supply pins. The keep-out carries a routing
# obstruction on every layer, which the grid stays clear of.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(PDN_MET4_WIDTH) \
  -pitch $::env(PDN_MET4_PITCH) -offset [expr {$::env(PDN_MET4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) \
  -pitch $::env(PDN_MET5_PITCH) -offset [expr {$::env(PDN_MET5_PITCH) / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros are found by query, and every one must be the SRAM of the
# settings. Each SRAM has its own met4 ring, which the met5 straps cross and
# join by via4.
set macro_count 0
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
if {$macro_masters ne [list $::env(MACRO_NAME)]} {
  error "power grid: macros of [join $macro_masters {, }], not only $::env(MACRO_NAME)"
}
puts "power grid: $macro_count macros of $macro_masters"
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
