# PLACEMENT REGIONS
# Global placement keeps every cell on the side of the macro field that the
# channel budget gives its unit (sides.txt, from flow/channels.py). Each
# channel record is a group of its own, so that its clock gate drives a
# short net. The regions are removed once the cells are placed, because the
# placer keeps cells that join no region out of every region, and the tree
# and repair buffers join none.
set dbu [$block getDbUnitsPerMicron]
set halo $fp_macro_halo
lassign $fp_macro_field field_west field_east
set core_right [expr {$fp_core_x + $fp_core_width}]
set core_top [expr {$fp_core_y + $fp_core_height}]
set west_edge [expr {$field_west - $halo}]
set east_edge [expr {$field_east + $halo}]

proc region_box {region box} {
  global dbu
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# SIDES
set region_boxes(west) [list \
  [list $fp_core_x [expr {$fp_keepout_height + 2.72}] $west_edge $core_top] \
  [list $fp_keepout_width $fp_core_y $west_edge [expr {$fp_keepout_height + 2.72}]]]
set region_boxes(east) [list [list $east_edge $fp_core_y $core_right $core_top]]
set channel_ids {margin_south read_south write read_north margin_north}
foreach channel $fp_channels id $channel_ids {
  lassign $channel channel_name channel_y channel_height
  set channel_bottom($id) [expr {$channel_y + ($id eq "margin_south" ? 0 : $halo)}]
  set channel_top($id) [expr {$channel_y + $channel_height - ($id eq "margin_north" ? 0 : $halo)}]
  set region_boxes($id) [list [list $west_edge $channel_bottom($id) $east_edge $channel_top($id)]]
}

# READ REGISTERS
# With READ_REGISTERS=channel each pair's read registers stand in the read
# channel that its read pins face, over the span of the two macros' dout1
# pins, so that the half-cycle path from the macro stays short.
set read_registers [expr {[info exists ::env(READ_REGISTERS)] ? $::env(READ_REGISTERS) : "east"}]
set prefix [block_prefix]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set local [string map {\\ ""} [string range [$inst getName] [string length $prefix] end]]
  if {![regexp {^u_pool\.g_pair\[(\d+)\]\.u_(low|high)\.u_macro$} $local -> pair half]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {dout1\[*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {[$box xMin] / double($dbu) - $halo}]
    set right [expr {[$box xMax] / double($dbu) + $halo}]
    if {[info exists pair_span($pair)]} {
      lassign $pair_span($pair) other_left other_right
      set left [expr {min($left, $other_left)}]
      set right [expr {max($right, $other_right)}]
    }
    set pair_span($pair) [list $left $right]
  }
}

# RECORD GROUPS
# Each record is a strip, and the 28 strips of a lane stand side by side in
# two rows, with the lane's pipeline in the streets around them. The strips
# of a row abut: with gaps of a few um between them, pipeline cells filled
# the gaps, and their nets took detours of up to 1.5 mm around the strips. Bit b of
# every record then sits at about the same height in its strip, so each net
# of the write-back bus and of the read multiplexer runs straight along a
# row. Square groups in a grid of seven by four left every such net a tree
# over the whole grid, and global routing overflowed across the west region.
set record_width 57.0
set record_height 170.0
set record_columns 14
set record_pitch_x $record_width
set record_row_offsets {0.0 400.0}
set record_origin(u_lane_even) [expr {$fp_keepout_height + 30.0}]
set record_origin(u_lane_odd) [expr {$record_origin(u_lane_even) + 800.0}]
foreach lane {u_lane_even u_lane_odd} {
  for {set index 0} {$index < 2 * $record_columns} {incr index} {
    set x [expr {$fp_core_x + 7.0 + ($index % $record_columns) * $record_pitch_x}]
    set y [expr {$record_origin($lane) + [lindex $record_row_offsets [expr {$index / $record_columns}]]}]
    set region_boxes(${lane}_record_$index) [list [list $x $y [expr {$x + $record_width}] \
      [expr {$y + $record_height}]]]
  }
}

# REGISTERS
# The AHB slave stands at the mouth of the write channel. Its control
# registers, the WEIGHT bus among them, reach the drain, and from the
# north-west corner by the AHB pins they ran through the north read channel.
# In a box of 150 by 170 um its nets took detours that the post-route
# repair could not mend.
set write_y [lindex [lindex $fp_channels 2] 1]
set write_height [lindex [lindex $fp_channels 2] 2]
set region_boxes(registers) [list [list [expr {$west_edge - 270.0}] [expr {$write_y - 40.0}] \
  [expr {$west_edge - 10.0}] [expr {$write_y + $write_height + 40.0}]]]

# MEMBERS
set sides_file [open $::env(FLOW_OUT)/sides.txt]
while {[gets $sides_file line] >= 0} {
  lassign $line name side unit
  if {$unit eq "u_regs"} {
    set side "registers"
  } elseif {$read_registers eq "channel" && [regexp {^u_pool\.read_q\[(\d+)\]$} $unit -> pair]} {
    if {![string match read_* $side] || ![info exists pair_span($pair)]} {
      error "regions: read register $name of pair $pair has side $side, not a read channel"
    }
    set side read_pair_$pair
    if {![info exists region_boxes($side)]} {
      lassign $pair_span($pair) left right
      set channel [lindex $line 1]
      set region_boxes($side) [list [list $left $channel_bottom($channel) $right $channel_top($channel)]]
    }
  }
  set side_of($name) $side
}
close $sides_file
array set members {}
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst isFixed]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set local [string range $name [string length [block_prefix]] end]
  if {$::env(RECORD_GROUPS) && [regexp {^(u_lane_\w+)\.u_state\.g_record\[(\d+)\]} $local -> lane index]} {
    lappend members(${lane}_record_$index) $inst
  } elseif {[info exists side_of($name)]} {
    lappend members($side_of($name)) $inst
  } else {
    lappend unplaced $name
  }
}
if {[llength $unplaced] > 0} {
  error "regions: [llength $unplaced] cells have no side, such as [lrange $unplaced 0 4]"
}

set regions_file [open $::env(FLOW_OUT)/regions.txt w]
foreach name [lsort [array names members]] {
  if {![info exists region_boxes($name)]} {
    error "regions: side $name has no region"
  }
  set region [odb::dbRegion_create $block $name]
  foreach box $region_boxes($name) {
    region_box $region $box
    puts $regions_file "$name [llength $members($name)] $box"
  }
  foreach inst $members($name) {
    $region addInst $inst
  }
}
close $regions_file
puts "regions: [array size members] regions"
