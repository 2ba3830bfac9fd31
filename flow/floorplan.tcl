source $::env(FLOW_DIR)/common.tcl
source $::env(FLOORPLAN_DATA)

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# OUTLINE
set core_right [expr {$fp_core_x + $fp_core_width}]
set core_top [expr {$fp_core_y + $fp_core_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $fp_die_width $fp_die_height] \
  -core_area [list $fp_core_x $fp_core_y $core_right $core_top]
source $::env(TRACKS_FILE)
set_layers

# KEEP-OUT
# Rows that reach into the keep-out are shortened to start at its east edge,
# so that neither taps nor rails are drawn there. The first row above it is
# shortened too, because its lower rail would straddle the keep-out edge.
set keepout_right [micron $fp_keepout_width]
set keepout_top [micron $fp_keepout_height]
set row_limit [expr {$keepout_top + [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lassign $origin row_x row_y
  if {$row_y >= $row_limit || $row_x >= $keepout_right} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set cut_sites [expr {($keepout_right - $row_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set sites [expr {[$row getSiteCount] - $cut_sites}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$row_x + $cut_sites * $spacing}] $row_y \
    $orient $direction $sites $spacing
}

# CELL REACH
# Rows end where their upper edge leaves the cell reach of the clk_core pin,
# so the north-east corner holds no standard cells and no clock sinks. Rows
# in the macro channels run on to the field's east edge, under a blockage
# that global placement sees and that is lifted after it, so that only
# repair buffers stand there, beside the pins of the north-east macro. Where
# the read registers stand in the read channels, those channels get no
# blockage: the registers stand beside their own macros' clock pins, which
# the clock reach limit holds.
lassign $fp_clock_pin clock_x clock_y
set field_east_edge [micron [lindex $fp_macro_field 1]]
set read_registers [expr {[info exists ::env(READ_REGISTERS)] ? $::env(READ_REGISTERS) : "east"}]
set beyond_reach {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set spacing [$row getSpacing]
  set row_top [expr {$row_y + [$site getHeight]}]
  set limit [expr {[micron [expr {$clock_x + $fp_cell_reach}]] - ($row_top - [micron $clock_y])}]
  foreach channel $fp_channels {
    lassign $channel channel_name channel_y channel_height
    if {$row_y >= [micron $channel_y] && $row_top <= [micron [expr {$channel_y + $channel_height}]]
        && $limit < $field_east_edge} {
      if {$read_registers ne "channel" || ![string match "read *" $channel_name]} {
        lappend beyond_reach [list $limit $row_y $field_east_edge $row_top]
      }
      set limit $field_east_edge
    }
  }
  set row_end [expr {$row_x + [$row getSiteCount] * $spacing}]
  if {$limit >= $row_end} {
    continue
  }
  set sites [expr {($limit - $row_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
}

# TOP MARGIN
# With TOP_MARGIN_ROWS the top margin keeps its rows over the field only in
# a band of that height above the macros, where the buffers of the north
# pins stand. Above it the rows held nothing but taps, which count in the
# utilization.
if {[info exists ::env(TOP_MARGIN_ROWS)] && $::env(TOP_MARGIN_ROWS) ne ""} {
  lassign [lindex $fp_channels end] - margin_y
  set band_top [micron [expr {$margin_y + $::env(TOP_MARGIN_ROWS)}]]
  set field_west_edge [micron [expr {[lindex $fp_macro_field 0] - $fp_macro_halo}]]
  set cut_rows 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set spacing [$row getSpacing]
    set row_end [expr {$row_x + [$row getSiteCount] * $spacing}]
    if {$row_y < $band_top || $row_end <= $field_west_edge} {
      continue
    }
    set site [$row getSite]
    set sites [expr {($field_west_edge - $row_x) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
    }
    incr cut_rows
  }
  puts "floorplan: $cut_rows top margin rows end at the field's west edge"
}

create_blockage -region [list 0 0 $fp_keepout_width $fp_keepout_height]
foreach box $beyond_reach {
  lassign $box left bottom right top
  odb::dbBlockage_create $block $left $bottom $right $top
}
puts "floorplan: [llength $beyond_reach] channel rows run beyond the cell reach, blocked for placement"

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 $keepout_right $keepout_top
  }
}

# MACROS
# Rows 0 and 2 face their read pins north and rows 1 and 3 south, so each
# read channel collects the read data of two rows.
set placed_macros 0
set prefix [block_prefix]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $fp_macro_master} {
    continue
  }
  set name [$inst getName]
  set local [string map {\\ ""} [string range $name [string length $prefix] end]]
  if {[string range $name 0 [expr {[string length $prefix] - 1}]] ne $prefix
      || ![regexp {^u_pool\.g_pair\[(\d+)\]\.u_(low|high)\.u_macro$} $local -> pair half]} {
    error "macro $name is not a bank pair half"
  }
  foreach slot $fp_macros {
    lassign $slot slot_pair slot_half x y orientation
    if {$slot_pair == $pair && $slot_half eq $half} {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      incr placed_macros
    }
  }
}
if {$placed_macros != [llength $fp_macros]} {
  error "placed $placed_macros of [llength $fp_macros] macros"
}

# ROWS AND TAPS
tapcell -distance $fp_tap_distance -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# With DROP_UNTAPPED_ROWS=1 a row piece that took no tap is removed. The
# macros and the cell reach leave pieces of 11 to 14 um at the field's east
# edge, under the tap distance, and cells placed there stood on a well with
# no tap.
if {[info exists ::env(DROP_UNTAPPED_ROWS)] && $::env(DROP_UNTAPPED_ROWS)} {
  set taps_by_y [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
      lassign [$inst getLocation] tap_x tap_y
      dict lappend taps_by_y $tap_y $tap_x
    }
  }
  set dropped 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
    set has_tap 0
    if {[dict exists $taps_by_y $row_y]} {
      foreach tap_x [dict get $taps_by_y $row_y] {
        if {$tap_x >= $row_x && $tap_x < $row_end} {
          set has_tap 1
          break
        }
      }
    }
    if {!$has_tap} {
      odb::dbRow_destroy $row
      incr dropped
    }
  }
  puts "floorplan: $dropped row pieces without a tap removed"
}

# CHANNELS
# Logic in the channels is held to a partial density, which leaves room for
# the read and write buses that cross the macro field there.
lassign $fp_macro_field field_west field_east
foreach channel $fp_channels {
  lassign $channel channel_name channel_y channel_height
  create_blockage -region [list $field_west $channel_y $field_east [expr {$channel_y + $channel_height}]] \
    -max_density $::env(CHANNEL_DENSITY)
}

# PINS
# clk_core is placed first, at the point that the clock reach counts from.
set pin_layer [$tech findLayer $::env(PIN_LAYER_VER)]
set pin_width [expr {[$pin_layer getWidth] / double([$block getDbUnitsPerMicron])}]
place_pin -pin_name clk_core -layer $::env(PIN_LAYER_VER) -location [list $clock_x $clock_y] \
  -pin_size [list $pin_width [expr {2 * $pin_width}]]

# salida_agg keeps the boxes of release 1.0 from flow/pins.tcl, so that the
# block stays a drop-in replacement, and every port must have its box there.
# A level without such a table places its pins by side (PIN_PLACEMENT=sides).
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) eq "sides"} {
  source $::env(FLOW_DIR)/pin_sides.tcl
} else {
  source $::env(FLOW_DIR)/pins.tcl
  set boxed {}
  foreach entry $fp_pin_boxes {
    lassign $entry name layer_name left bottom right top
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table names $name, which is no port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $left $bottom $right $top
    $bpin setPlacementStatus PLACED
    lappend boxed $name
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne "clk_core" && [$bterm getSigType] ni {POWER GROUND} && $name ni $boxed} {
      error "port $name has no box in the pin table"
    }
  }
}

# SCAN FLIP-FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# REGIONS
source $::env(FLOW_DIR)/regions.tcl

save_stage 2_floorplan
