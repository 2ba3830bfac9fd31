set block [ord::get_db_block]
set db [ord::get_db]

# LEVEL SETTINGS
# A level's settings file can change these. Without them the tree is that
# of salida_agg.
proc tree_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc clock_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "clock tree: no master $name"
  }
  return $master
}

proc clock_load {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  set count [llength $loads]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Loads are cut in two along the longer side of their box, in proportion to
# the group counts on either side, until each part is one group. The counts
# come from the sink counts, so a small move of the placement changes which
# sink joins which group, never the number of groups.
proc split_groups {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc place_clock_cell {inst x y} {
  set dbu [$::block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set left [expr {round($x * $dbu - [$master getWidth] / 2)}]
  set bottom [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc move_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer at (x, y) that drives the loads, with a net of its own name. Its
# input is returned as a load of the level above.
proc add_clock_buffer {name master_name x y loads} {
  set inst [odb::dbInst_create $::block [clock_master $master_name] $name]
  place_clock_cell $inst $x $y
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  move_loads $loads $net
  lappend ::clock_cells $name
  return [list [$inst findITerm A] $x $y]
}

proc sinks_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} {
      lappend loads [clock_load $iterm]
    }
  }
  return $loads
}

# Groups are cut in two until each holds at most count loads within a box of
# at most span um (half perimeter), so that a leaf or tap drives a short net.
proc split_loads {loads count span} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] <= 1 || ([llength $loads] <= $count && $width + $height <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
    [split_loads [lrange $sorted $cut end] $count $span]]
}

# Leaves and taps are sized by the capacitance that they will drive, taken
# from the pins and a Steiner estimate of the wire, so that a small group is
# not much earlier than a full one.
proc clock_master_for {loads} {
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count [llength $loads]
  set wire [expr {max($width + $height, 0.75 * sqrt($count * max($width * $height, 1.0)))}]
  set load [expr {$wire * 2.15e-4 + $count * 0.003}]
  foreach {limit size} {0.025 2 0.05 4 0.10 8} {
    if {$load <= $limit} {
      return sky130_fd_sc_hd__clkbuf_$size
    }
  }
  return sky130_fd_sc_hd__clkbuf_16
}

proc leaf_master {group} {
  return [clock_master_for $group]
}

proc tap_master {group} {
  return [clock_master_for $group]
}

proc group_count {sinks size} {
  return [expr {max(1, int(ceil([llength $sinks] / double($size))))}]
}

# Leaf buffers over groups of sinks. The sinks are shared out by count
# first, so that a leaf drives about leaf_sinks registers, and a group wider
# than leaf_span is then cut again.
proc add_leaves {prefix sinks} {
  set inputs {}
  set index 0
  set groups {}
  foreach group [split_groups $sinks [group_count $sinks $::leaf_sinks]] {
    lappend groups {*}[split_loads $group $::leaf_sinks $::leaf_span]
  }
  foreach group $groups {
    lassign [centroid $group] x y
    lappend inputs [add_clock_buffer ${prefix}_$index [leaf_master $group] $x $y $group]
    incr index
  }
  return $inputs
}

# Taps over groups of leaf-level loads.
proc add_taps {prefix loads} {
  set inputs {}
  set index 0
  foreach group [split_loads $loads $::leaves_per_tap $::tap_span] {
    lassign [centroid $group] x y
    lappend inputs [add_clock_buffer ${prefix}_$index [tap_master $group] $x $y $group]
    incr index
  }
  return $inputs
}

proc channel_centre {name} {
  foreach channel $::fp_channels {
    lassign $channel channel_name bottom height
    if {$channel_name eq $name} {
      return [expr {$bottom + $height / 2}]
    }
  }
  error "clock tree: no channel $name"
}

# FLOORPLAN POINTS
# The field's branches stand in its column gaps, each point half the gap
# east of the column's east edge in whole um. The points of the first gap
# take the plain names, those of a further gap its number.
lassign $fp_macro_field field_west field_east
set macro_width [expr {[[clock_master $fp_macro_master] getWidth] / double([$block getDbUnitsPerMicron])}]
set columns [lsort -real -unique [lmap macro $fp_macros {lindex $macro 2}]]
set gaps {}
foreach column_x [lrange $columns 0 end-1] next_x [lrange $columns 1 end] {
  lappend gaps [expr {$column_x + $macro_width + floor(($next_x - $column_x - $macro_width) / 2)}]
}
if {[llength $gaps] == 0} {
  error "clock tree: the macro field has no column gap"
}
proc gap_suffix {index} {
  return [expr {$index == 0 ? "" : "_$index"}]
}
set corridor_x [expr {($fp_keepout_x + $fp_keepout_width + $field_west) / 2}]
set read_south_y [channel_centre "read 0-1"]
set write_y [channel_centre "write 1-2"]
set read_north_y [channel_centre "read 2-3"]
set core_top [expr {$fp_core_y + $fp_core_height}]
lassign $fp_clock_pin pin_x pin_y
foreach region $fp_pins {
  lassign $region group - from to
  if {$group eq "ingest"} {
    set ingest_from $from
    set ingest_to $to
  }
}
set west_left [expr {$fp_core_x + ($field_west - $fp_core_x) / 4}]
set west_right [expr {$fp_core_x + 3 * ($field_west - $fp_core_x) / 4}]
set west_low [expr {$ingest_from + 150.0}]
set west_high [expr {$ingest_to + 150.0}]
set west_middle_x [expr {($west_left + $west_right) / 2}]
set west_middle_y [expr {($west_low + $west_high) / 2}]

# The junction stands on the south read channel, where the branches to the
# drain, the macro field and the west region part, 185 um east of the pin or
# further east, so that the drain point is at most two hops beyond it. Each
# hop drives at most hop_length of wire, the 1.3 mm clkbuf_16 hop of the
# 2W rule that the clock budget takes (within the 0.5 ns transition limit).
set hop_length 1300.0
set drain_x [expr {$field_east + 150.0}]
set drain_y [expr {$write_y - 186.0}]

# With CTS_DRAIN_HEIGHT=reach the drain point stands at the mean height of
# the rows east of the field that lie within the cell reach, where the
# drain, its FIFO and the block manager are placed when the reach cuts the
# east region short. CTS_DRAIN_POINTS cuts those rows by height into parts
# of equal area, and each part gets a point at its own mean height.
set drain_points [tree_setting CTS_DRAIN_POINTS 1]
set drain_heights [list $drain_y]
if {[tree_setting CTS_DRAIN_HEIGHT write] eq "reach"} {
  set east_left [expr {$field_east + $fp_macro_halo}]
  set east_right [expr {$fp_core_x + $fp_core_width}]
  set tops {}
  for {set x $east_left} {$x < $east_right} {set x [expr {$x + 1.0}]} {
    set top [expr {min($core_top, $pin_x + $fp_cell_reach - $x)}]
    if {$top > $fp_core_y} {
      lappend tops $top
    }
  }
  if {[llength $tops] == 0} {
    error "clock tree: no row east of the field lies within the cell reach"
  }
  # Area and first moment of the rows between two heights
  proc east_rows {tops low high} {
    set area 0.0
    set moment 0.0
    foreach top $tops {
      set upper [expr {min($top, $high)}]
      if {$upper > $low} {
        set area [expr {$area + $upper - $low}]
        set moment [expr {$moment + ($upper * $upper - $low * $low) / 2}]
      }
    }
    return [list $area $moment]
  }
  lassign [east_rows $tops $fp_core_y $core_top] total moment
  set drain_y [expr {$moment / $total}]
  set drain_heights {}
  set low $fp_core_y
  for {set part 1} {$part <= $drain_points} {incr part} {
    set high $core_top
    if {$part < $drain_points} {
      set bottom $low
      for {set step 0} {$step < 40} {incr step} {
        set middle [expr {($bottom + $high) / 2}]
        if {[lindex [east_rows $tops $fp_core_y $middle] 0] < $total * $part / $drain_points} {
          set bottom $middle
        } else {
          set high $middle
        }
      }
    }
    lassign [east_rows $tops $low $high] area moment
    lappend drain_heights [expr {$moment / $area}]
    set low $high
  }
} elseif {$drain_points != 1} {
  error "clock tree: CTS_DRAIN_POINTS needs CTS_DRAIN_HEIGHT=reach"
}

# With CTS_DRAIN_MARGIN=1 the drain takes a branch of its own from a second
# root at the pin, along the south margin under the field's first row, with
# its hops at a third and two thirds of the way. With the drain points south
# of the south read channel, the way through the junction ran 400 um longer
# and put the latest drain register 0.13 ns later.
set drain_margin [tree_setting CTS_DRAIN_MARGIN 0]
if {$drain_margin} {
  set junction_x [expr {$pin_x + 185.0}]
} else {
  set junction_x [expr {max($pin_x + 185.0, $drain_x + abs($drain_y - $read_south_y) - 2 * $hop_length)}]
}
array set point [list \
  root         [list $pin_x [expr {$fp_core_y + 10.0}]] \
  junction     [list $junction_x $read_south_y] \
  east         [list [expr {$junction_x + ($drain_x - $junction_x + abs($drain_y - $read_south_y)) / 2.0}] \
                  $read_south_y] \
  west_hop     [list $corridor_x $west_middle_y] \
  west_0       [list $west_left $west_low] \
  west_1       [list $west_right $west_low] \
  west_2       [list $west_left $west_high] \
  west_3       [list $west_right $west_high] \
]

if {$drain_points == 1} {
  set point(drain) [list $drain_x $drain_y]
} else {
  for {set part 0} {$part < $drain_points} {incr part} {
    set point(drain_$part) [list $drain_x [lindex $drain_heights $part]]
  }
}

# DRAIN ALONG THE SOUTH MARGIN
if {$drain_margin} {
  lassign [lindex $fp_channels 0] - margin_bottom margin_height
  set margin_y [expr {$margin_bottom + $margin_height / 2}]
  set root_y [expr {$fp_core_y + 10.0}]
  set drain_trunk [expr {$drain_x - $pin_x + abs($drain_y - $margin_y) + abs($margin_y - $root_y)}]
  set point(margin_hop) [list [expr {$pin_x + $drain_trunk / 3}] $margin_y]
  set point(margin_drain) [list [expr {min($drain_x, $pin_x + 2 * $drain_trunk / 3)}] $margin_y]

  # With CTS_DRAIN_PART_HOPS=1 each drain point gets its hop on the margin
  # at its own place, halfway along what is left after the shared hop, and
  # the shared hop stands a third of the way to the farthest point. With one
  # place for all, the hop to the north point of a tall east region drove
  # 1.37 mm, over the hop length.
  if {[tree_setting CTS_DRAIN_PART_HOPS 0] && $drain_points > 1} {
    set trunks {}
    foreach height $drain_heights {
      lappend trunks [expr {$drain_x - $pin_x + abs($height - $margin_y) + abs($margin_y - $root_y)}]
    }
    set shared [expr {[tcl::mathfunc::max {*}$trunks] / 3}]
    set point(margin_hop) [list [expr {$pin_x + $shared}] $margin_y]
    for {set part 0} {$part < $drain_points} {incr part} {
      set rest [expr {[lindex $trunks $part] - $shared}]
      set point(margin_drain_$part) [list [expr {min($drain_x, $pin_x + $shared + $rest / 2)}] $margin_y]
    }
  }

  # The east point then serves only the rows of the far gaps, so it stands
  # where the junction's segment to it and its own to the last gap's north
  # row are of equal length.
  set point(east) [list [expr {($junction_x + [lindex $gaps end] + $read_north_y - $read_south_y) / 2}] \
    $read_south_y]
}

proc manhattan {from to} {
  lassign $::point($from) from_x from_y
  lassign $::point($to) to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# A gap's row hops stand at its field hop point, which the junction feeds,
# or at the east point, whichever leaves the shorter longest segment from
# the junction to the gap's row points. A gap far east of the junction is
# then fed through the east hop.
set row_names {field_south field_middle field_north}
for {set index 0} {$index < [llength $gaps]} {incr index} {
  set gap_x [lindex $gaps $index]
  set suffix [gap_suffix $index]
  array set point [list \
    field_south$suffix  [list $gap_x $read_south_y] \
    field_middle$suffix [list $gap_x $write_y] \
    field_north$suffix  [list $gap_x $read_north_y] \
  ]
  set point(field_hop$suffix) [list $gap_x [expr {($read_south_y + $write_y) / 2 + 10.0}]]
  set longest {}
  foreach feed [list field_hop$suffix east] {
    set segment [manhattan junction $feed]
    foreach row $row_names {
      set segment [expr {max($segment, [manhattan $feed $row$suffix])}]
    }
    lappend longest $segment
  }
  set row_feed($index) field_hop$suffix
  if {[lindex $longest 1] < [lindex $longest 0]} {
    set row_feed($index) east
    unset point(field_hop$suffix)
    puts [format "clock tree: the rows of gap %d hang on the east hop, %.0f um longest segment against %.0f um" \
      $index {*}$longest]
  }
}
foreach name [lsort [array names point]] {
  puts [format "clock tree point %-12s %8.1f %8.1f" $name {*}$point($name)]
}

# SIZES
set leaf_sinks 24
set leaf_span 200.0
set gate_sinks 10
set record_span 180.0
set record_copy_span 400.0
set record_leaves 4
set divided_leaf_sinks 12
set leaves_per_tap 8
set drain_drivers 12
set taps_per_driver 6
set drain_taps_per_driver 6
set drivers_per_drain_hop 6
set record_drivers 12
set record_taps_per_driver [tree_setting CTS_RECORD_TAPS_PER_DRIVER 12]
set drivers_per_record_hop [tree_setting CTS_RECORD_HOP_DRIVERS 12]
set tap_span 600.0
set leaf_master sky130_fd_sc_hd__clkbuf_8
set tap_master sky130_fd_sc_hd__clkbuf_16
set hop_master sky130_fd_sc_hd__clkbuf_16
set ::clock_cells {}

# SINKS
set clock_net [$block findNet clk_core]
set sinks {}
set record_gates {}
set prefix [block_prefix]
set fab_gate [$block findInst ${prefix}u_clocks.u_gate_fab.u_cell]
set smp_gate [$block findInst ${prefix}u_clocks.u_gate_smp.u_cell]
set scan_mux [$block findInst ${prefix}u_clocks.u_mux_ts.u_cell]
foreach cell [list $fab_gate $smp_gate $scan_mux] {
  if {$cell eq "NULL"} {
    error "clock tree: no divider gate or scan clock mux under ${prefix}u_clocks"
  }
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$inst eq $fab_gate || $inst eq $smp_gate || $inst eq $scan_mux} {
    continue
  } elseif {[string match *sdlclkp* $master]} {
    lappend record_gates $inst
  } elseif {$pin in {CLK clk0 clk1}} {
    lappend sinks [clock_load $iterm]
  } else {
    error "clock tree: unexpected load [$inst getName]/$pin on clk_core"
  }
}
puts "clock tree: [llength $sinks] sinks and [llength $record_gates] record gates on clk_core"

proc quadrant {x y} {
  global west_middle_x west_middle_y
  return [expr {($x >= $west_middle_x) + 2 * ($y >= $west_middle_y)}]
}

proc region_of {x y} {
  global field_west field_east read_south_y write_y read_north_y
  if {$x < $field_west} {
    return west_[quadrant $x $y]
  }
  if {$x > $field_east} {
    return drain
  }
  if {$y < ($read_south_y + $write_y) / 2} {
    return field_south
  }
  if {$y < ($write_y + $read_north_y) / 2} {
    return field_middle
  }
  return field_north
}

# A clock cell that stands at the centre of the leaf buffers of its own
# registers: a divider gate, the scan clock mux, a record gate or a copy.
proc gate_leaves {cell output prefix sinks {per_leaf 0}} {
  if {$per_leaf > 0} {
    set inputs {}
    set index 0
    foreach group [split_groups $sinks [group_count $sinks $per_leaf]] {
      lassign [centroid $group] x y
      lappend inputs [add_clock_buffer ${prefix}_$index [leaf_master $group] $x $y $group]
      incr index
    }
  } else {
    set inputs [add_leaves $prefix $sinks]
  }
  move_loads $inputs [[$cell findITerm $output] getNet]
  lassign [centroid $inputs] x y
  place_clock_cell $cell $x $y
  return [list $x $y]
}

# PLAIN SINKS
array set tap_loads {}
array set leaf_loads {}
foreach sink $sinks {
  lappend region_sinks([region_of {*}[lrange $sink 1 2]]) $sink
}
foreach region [lsort [array names region_sinks]] {
  set leaf_loads($region) [add_leaves clock_leaf_$region $region_sinks($region)]
}

# RECORD GATES
# A record whose registers stand in their placement group keeps one gate at
# their centre, driving record_leaves leaf buffers. A record spread wider
# than record_span is copied instead, so that every copy drives the leaf
# buffers of at most gate_sinks registers from their centre. Gates and
# copies take the place of taps under the record drivers.
set copies 0
set grouped 0
foreach gate $record_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set gate_sinks_list [sinks_of $gate_net]
  set xs [lsort -real [lmap load $gate_sinks_list {lindex $load 1}]]
  set ys [lsort -real [lmap load $gate_sinks_list {lindex $load 2}]]
  set gate_name [string map {. _ \\ "" [ "" ] ""} [string range [$gate getName] [string length $prefix] end]]
  if {[lindex $xs end] - [lindex $xs 0] <= $record_span && [lindex $ys end] - [lindex $ys 0] <= $record_span} {
    set per_leaf [expr {int(ceil([llength $gate_sinks_list] / double($record_leaves)))}]
    lassign [gate_leaves $gate GCLK clock_leaf_record_${gate_name}_0 $gate_sinks_list $per_leaf] x y
    lappend leaf_loads(records_[quadrant $x $y]) [list [$gate findITerm CLK] $x $y]
    incr grouped
    continue
  }
  # A part of a spread record can straddle two clusters of its registers.
  # Such a part is cut again, since one leaf over 600 um of registers put
  # their clock pins at 157 ps at the typical corner.
  set groups {}
  foreach group [split_groups $gate_sinks_list [group_count $gate_sinks_list $gate_sinks]] {
    lappend groups {*}[split_loads $group $gate_sinks $record_copy_span]
  }
  set index 0
  foreach group $groups {
    set cell $gate
    if {$index > 0} {
      set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
      foreach pin {GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$cell getName]_net]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      move_loads $group $net
      lappend ::clock_cells [$cell getName]
      incr copies
    }
    lassign [gate_leaves $cell GCLK clock_leaf_record_${gate_name}_$index $group $gate_sinks] x y
    lappend leaf_loads(records_[quadrant $x $y]) [list [$cell findITerm CLK] $x $y]
    incr index
  }
}
puts "clock tree: $grouped grouped records"
puts "clock tree: $copies record gate copies"

# DIVIDED AND SCAN CLOCKS
# The divider gates and the scan clock mux stand at the centre of the leaves
# of their own registers, with a bank of taps beside them, so that each of
# them drives only the short net to its taps.
foreach {cell output input name} [list $fab_gate GCLK CLK fab $smp_gate GCLK CLK smp $scan_mux X A1 ts] {
  set cell_net [[$cell findITerm $output] getNet]
  set leaves [add_leaves clock_leaf_$name [sinks_of $cell_net]]
  lassign [centroid $leaves] x y
  set taps {}
  set index 0
  foreach group [split_groups $leaves [group_count $leaves $leaves_per_tap]] {
    lappend taps [add_clock_buffer clock_tap_${name}_$index $tap_master $x $y $group]
    incr index
  }
  move_loads $taps $cell_net
  place_clock_cell $cell $x $y
  set divider_load($name) [list [$cell findITerm $input] $x $y]
}

# TAPS
# CTS_DRAIN_LEAVES_PER_TAP gives the drain's taps fewer leaves where its
# sinks stand far from the pin, so that each tap is quicker.
set plain_leaves_per_tap $leaves_per_tap
foreach region [lsort [array names leaf_loads]] {
  if {$region eq "drain"} {
    set leaves_per_tap [tree_setting CTS_DRAIN_LEAVES_PER_TAP $plain_leaves_per_tap]
  }
  lappend tap_loads($region) {*}[add_taps clock_tap_$region $leaf_loads($region)]
  set leaves_per_tap $plain_leaves_per_tap
}
foreach region [lsort [array names tap_loads]] {
  puts "clock tree: region $region, [llength $tap_loads($region)] taps"
}

# REGION DRIVERS
# Each driver stands at its point and drives the taps of its region. The
# drain has drain_drivers side by side, each with its share of the taps, and
# the record drivers stand together at the west hop.
array set driver_loads {}
# Each part of the west region gets a driver for every taps_per_driver taps,
# all at its point, and they are numbered across the parts. One driver for
# the 16 taps of a part came to 0.66 ns of slew at the taps.
# CTS_WEST_TAPS_PER_DRIVER gives the west fewer taps a driver. Over the
# lanes and records the extracted clock nets carry a third more capacitance
# a micron than the placement estimate gives them.
set west_index 0
set west_taps_per_driver [tree_setting CTS_WEST_TAPS_PER_DRIVER $taps_per_driver]
foreach region {west_0 west_1 west_2 west_3} {
  set driver_loads($region) {}
  set count [expr {max(1, int(ceil([llength $tap_loads($region)] / double($west_taps_per_driver))))}]
  foreach group [split_groups $tap_loads($region) $count] {
    lappend driver_loads($region) [add_clock_buffer clock_region_west_$west_index $hop_master \
      {*}$point($region) $group]
    incr west_index
  }
}
# A field tap goes to the nearest column gap, and there to one of two
# drivers, for the taps west and east of the gap. With
# CTS_FIELD_TAPS_PER_DRIVER each side gets a driver for every so many of its
# taps, all at the gap's point.
set field_taps_per_driver [tree_setting CTS_FIELD_TAPS_PER_DRIVER 0]
set extra_driver [expr {2 * [llength $gaps]}]
foreach region {field_south field_middle field_north} {
  set parts [lrepeat [expr {2 * [llength $gaps]}] {}]
  foreach load $tap_loads($region) {
    set x [lindex $load 1]
    set nearest 0
    for {set index 1} {$index < [llength $gaps]} {incr index} {
      if {abs($x - [lindex $gaps $index]) < abs($x - [lindex $gaps $nearest])} {
        set nearest $index
      }
    }
    set part [expr {2 * $nearest + ($x >= [lindex $gaps $nearest])}]
    lset parts $part [concat [lindex $parts $part] [list $load]]
  }
  for {set part 0} {$part < [llength $parts]} {incr part} {
    set name $region[gap_suffix [expr {$part / 2}]]
    set taps [lindex $parts $part]
    if {[llength $taps] == 0} {
      continue
    }
    set count 1
    if {$field_taps_per_driver > 0} {
      set count [expr {int(ceil([llength $taps] / double($field_taps_per_driver)))}]
    }
    set driver $part
    foreach group [split_groups $taps $count] {
      lappend driver_loads($name) [add_clock_buffer clock_region_${region}_$driver $hop_master \
        {*}$point($name) $group]
      set driver $extra_driver
      incr extra_driver
    }
  }
}
set record_taps [concat $tap_loads(records_0) $tap_loads(records_1) $tap_loads(records_2) $tap_loads(records_3)]
set record_drivers [expr {max($record_drivers, int(ceil([llength $record_taps] / double($record_taps_per_driver))))}]
set record_groups [split_groups $record_taps $record_drivers]
set index 0
foreach group $record_groups {
  lappend driver_loads(records) [add_clock_buffer clock_region_records_$index $hop_master \
    {*}$point(west_hop) $group]
  incr index
}
# With several drain points a tap goes to the point nearest in height.
if {$drain_points == 1} {
  set drain_parts(drain) $tap_loads(drain)
} else {
  foreach load $tap_loads(drain) {
    set nearest 0
    for {set part 1} {$part < $drain_points} {incr part} {
      if {abs([lindex $load 2] - [lindex $drain_heights $part])
          < abs([lindex $load 2] - [lindex $drain_heights $nearest])} {
        set nearest $part
      }
    }
    lappend drain_parts(drain_$nearest) $load
  }
}
set index 0
foreach name [lsort [array names drain_parts]] {
  set count [expr {max(int(ceil($drain_drivers / double($drain_points))),
    int(ceil([llength $drain_parts($name)] / double($drain_taps_per_driver))))}]
  foreach group [split_groups $drain_parts($name) $count] {
    lappend driver_loads($name) [add_clock_buffer clock_region_drain_$index $hop_master {*}$point($name) \
      $group]
    incr index
  }
}
set driver_loads(registers) [list [add_clock_buffer clock_region_registers $hop_master \
  {*}$point(west_hop) [list $divider_load(fab)]]]
set driver_loads(ingest) [list [add_clock_buffer clock_region_ingest $hop_master \
  {*}$point(west_hop) [list $divider_load(smp)]]]
set driver_loads(ts) [list [add_clock_buffer clock_region_ts $hop_master \
  {*}$point(west_hop) [list $divider_load(ts)]]]

# TRUNK
# Every hop drives one segment to the point where the next hops or the
# region drivers of its branch stand.
proc add_hop {name from loads} {
  return [add_clock_buffer $name $::hop_master {*}$::point($from) $loads]
}
for {set index 0} {$index < [llength $gaps]} {incr index} {
  set suffix [gap_suffix $index]
  set field_loads($index) {}
  foreach region $row_names {
    if {[info exists driver_loads($region$suffix)]} {
      lappend field_loads($index) [add_hop clock_hop_$region$suffix $row_feed($index) \
        $driver_loads($region$suffix)]
    }
  }
}
# Two hops run side by side from the junction to the west hop, one for the
# record drivers and one for the rest, since all 19 inputs on one segment
# came to 0.505 ns of slew on the routed layout.
set west_loads [concat $driver_loads(registers) $driver_loads(ingest) $driver_loads(ts)]
foreach region {west_0 west_1 west_2 west_3} {
  lappend west_loads [add_hop clock_hop_$region west_hop $driver_loads($region)]
}
# The drain drivers take hops side by side from the east point, or from the
# margin's second point, each for at most drivers_per_drain_hop of them,
# since one hop for all eight came to 0.44 ns of slew.
set drain_hops {}
set index 0
set drain_feed [expr {$drain_margin ? "margin_drain" : "east"}]
set least_hops [expr {$drain_points == 1 ? 2 : 1}]
foreach name [lsort [array names drain_parts]] {
  set drain_hop_count [expr {max($least_hops, int(ceil([llength $driver_loads($name)] / double($drivers_per_drain_hop))))}]
  set feed $drain_feed
  if {[info exists point(margin_$name)]} {
    set feed margin_$name
  }
  foreach part [split_groups $driver_loads($name) $drain_hop_count] {
    lappend drain_hops [add_hop clock_hop_drain_$index $feed $part]
    incr index
  }
}
set east_loads [expr {$drain_margin ? {} : $drain_hops}]
for {set index 0} {$index < [llength $gaps]} {incr index} {
  if {$row_feed($index) eq "east"} {
    lappend east_loads {*}$field_loads($index)
  }
}
set junction_loads {}
if {[llength $east_loads] > 0} {
  lappend junction_loads [add_hop clock_hop_east junction $east_loads]
}
for {set index 0} {$index < [llength $gaps]} {incr index} {
  if {$row_feed($index) ne "east" && [llength $field_loads($index)] > 0} {
    set suffix [gap_suffix $index]
    lappend junction_loads [add_hop clock_hop_field$suffix junction $field_loads($index)]
  }
}
lappend junction_loads [add_hop clock_hop_west junction $west_loads]
set record_hop_count [expr {int(ceil([llength $driver_loads(records)] / double($drivers_per_record_hop)))}]
if {$record_hop_count <= 1} {
  lappend junction_loads [add_hop clock_hop_records junction $driver_loads(records)]
} else {
  set index 0
  foreach part [split_groups $driver_loads(records) $record_hop_count] {
    lappend junction_loads [add_hop clock_hop_records_$index junction $part]
    incr index
  }
}
set root_load [add_hop clock_root root $junction_loads]
[lindex $root_load 0] connect $clock_net
if {$drain_margin} {
  set margin_load [add_hop clock_hop_margin margin_hop $drain_hops]
  set root_load [add_hop clock_root_drain root [list $margin_load]]
  [lindex $root_load 0] connect $clock_net
}

# CLK_TS FEED
# The scan clock mux now stands among the clk_ts registers, so the clk_ts
# pin reaches it through two repeaters.
set ts_net [[$scan_mux findITerm A0] getNet]
set ts_pin [$ts_net getBTerms]
set dbu [$block getDbUnitsPerMicron]
set ts_x [expr {[[$ts_pin getBBox] xMin] / double($dbu)}]
lassign [lrange [clock_load [$scan_mux findITerm A0]] 1 2] mux_x mux_y
set ts_load [clock_load [$scan_mux findITerm A0]]
set ts_load [add_clock_buffer clock_ts_hop_1 $leaf_master $ts_x [expr {2 * $mux_y / 3}] [list $ts_load]]
set ts_load [add_clock_buffer clock_ts_hop_0 $leaf_master $ts_x [expr {$mux_y / 3}] [list $ts_load]]
[lindex $ts_load 0] connect $ts_net

puts "clock tree: [llength $::clock_cells] cells added"


# ROOTS
# With CTS_ROOT_SETTLE=1 the roots go back to their point once the tree
# cells are first legalized, and are legalized again on their own. Among
# the 2,600 cells of the derivative's tree the first legalization pushed
# both roots 40 to 110 um off the pin, which put 0.07 ns of pin wire before
# every branch.
proc settle_roots {} {
  if {![tree_setting CTS_ROOT_SETTLE 0]} {
    return 0
  }
  foreach name [lsearch -all -inline -glob $::clock_cells clock_root*] {
    place_clock_cell [$::block findInst $name] {*}$::point(root)
  }
  return 1
}

# BALANCE
# Once the cells are legal and the wires estimated, the cells of one level
# take, one after the other, the slowest step of the ladder at which no
# leaf below them passes the target arrival and their own output slew stays
# within slew_bound. A cell whose leaves pass the target at its fastest step
# keeps that step. The slowest steps are clock delay buffers. Taps go first,
# then leaves. The region drivers keep their size: a driver slowed against
# the first sizes of the cells below it came out late once they were sized.
set balance_ladder {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}

proc leaf_pins_below {inst} {
  set pins {}
  set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set child [$iterm getInst]
    set name [$child getName]
    if {[string match clock_leaf_* $name]} {
      lappend pins [get_pins $name/X]
    } elseif {[$child findITerm GCLK] ne "NULL" || [string match clock_* $name]} {
      lappend pins {*}[leaf_pins_below $child]
    }
  }
  return $pins
}

# In func the scan clock mux passes clk_ts, and the timer passes no clock
# through it in shift. The leaves below it are therefore timed from A0 in
# func and moved by the difference of the arrivals at A1 and A0, which is
# where clk_core comes in shift.
# A leaf that a first pass has routed carries the difference between its
# extracted sink arrival there and its estimate, so the balance aims the
# routed arrival at the target.
proc latest_of {pins {through_mux 0}} {
  set latest 0.0
  foreach pin $pins {
    set correction 0.0
    set leaf [get_name [get_property $pin instance]]
    if {[info exists ::routed_correction($leaf)]} {
      set correction $::routed_correction($leaf)
    }
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $correction)}]
  }
  if {$through_mux} {
    set mux [block_prefix]u_clocks.u_mux_ts.u_cell
    set latest [expr {$latest + [get_property [get_pins $mux/A1] arrival_max_rise] \
      - [get_property [get_pins $mux/A0] arrival_max_rise]}]
  }
  return $latest
}

proc balance_level {names target slew_bound} {
  estimate_parasitics -placement
  set changed 0
  foreach name $names {
    set inst [$::block findInst $name]
    set start [[$inst getMaster] getName]
    if {[lsearch -exact $::balance_ladder $start] < 0} {
      continue
    }
    if {[string match clock_leaf_* $name]} {
      set leaves [list [get_pins $name/X]]
    } else {
      set leaves [leaf_pins_below $inst]
    }
    if {![info exists ::balance_start($name)]} {
      set ::balance_start($name) $start
    }
    set best [lindex $::balance_ladder 0]
    foreach master $::balance_ladder {
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell $name $master
      }
      # A leaf of size 2 is held to the tighter bound of the later clock cell
      # sizing, which would size it up again otherwise.
      set bound $slew_bound
      if {[string match clock_leaf_* $name] && $master eq "sky130_fd_sc_hd__clkbuf_2"} {
        set bound $::env(CTS_WEAK_LEAF_SLEW)
      }
      if {[latest_of $leaves [string match *_ts* $name]] > $target
          || [get_property [get_pins $name/X] slew_max] > $bound} {
        break
      }
      set best $master
    }
    if {[[$inst getMaster] getName] ne $best} {
      replace_cell $name $best
    }
    if {$best ne $start} {
      incr changed
    }
  }
  estimate_parasitics -placement
  puts "balance: $changed of [llength $names] cells resized"
}

# FIRST PASS
# The first pass writes each leaf's estimate at the end of the tree stage,
# and its extracted sink arrivals after routing. The second pass reads both.
proc read_first_pass {folder} {
  foreach {kind file} {estimate clock_leaves.txt routed clock_arrivals.txt} {
    set path $folder/$file
    if {![file exists $path]} {
      error "clock tree: first pass has no $path"
    }
    set source [open $path]
    while {[gets $source line] >= 0} {
      lassign $line leaf value
      set first($kind,$leaf) $value
    }
    close $source
  }
  set count 0
  foreach key [array names first estimate,*] {
    set leaf [string range $key 9 end]
    if {[info exists first(routed,$leaf)]} {
      set ::routed_correction($leaf) [expr {$first(routed,$leaf) - $first($key)}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no leaf of the first pass in $folder matches"
  }
  puts "clock tree: $count leaves corrected from the first pass"
}

proc write_leaf_estimates {path} {
  estimate_parasitics -placement
  set target [open $path w]
  foreach name [lsearch -all -inline -glob $::clock_cells clock_leaf_*] {
    puts $target [format "%s %.4f" $name [get_property [get_pins $name/X] arrival_max_rise]]
  }
  close $target
}

# With CTS_BALANCE_FIELD_DRIVERS=1 the drivers of the field's rows are sized
# ahead of the taps. The field's read registers near the pin hang on leaves
# of 12 to 24 registers, which no slower step keeps within the leaf bound,
# so their delay can come only from above the taps.
proc balance_tree {target tree_slew leaf_slew} {
  set patterns {clock_tap_* clock_leaf_*}
  set bounds [list $tree_slew $leaf_slew]
  if {[tree_setting CTS_BALANCE_FIELD_DRIVERS 0]} {
    set patterns [linsert $patterns 0 clock_region_field_*]
    set bounds [linsert $bounds 0 $tree_slew]
  }
  foreach pattern $patterns bound $bounds {
    balance_level [lsearch -all -inline -glob $::clock_cells $pattern] $target $bound
  }
}

# BALANCE CHECK
# A cell that the balance made slower than it was built may not put a leaf
# after the target. The sizing of the leaves after their taps and the
# legalization after both move arrivals once a cell has been chosen, so a
# slowed cell whose leaves end after the target first steps back towards
# its built size, and check_balance then stops the stage on any cell left
# after the target.
proc balance_leaves {name} {
  if {[string match clock_leaf_* $name]} {
    return [list [get_pins $name/X]]
  }
  return [leaf_pins_below [$::block findInst $name]]
}

proc balance_late {} {
  estimate_parasitics -placement
  set late {}
  foreach name [lsort [array names ::balance_start]] {
    set inst [$::block findInst $name]
    set built [lsearch -exact $::balance_ladder $::balance_start($name)]
    set step [lsearch -exact $::balance_ladder [[$inst getMaster] getName]]
    if {$step > $built} {
      set latest [latest_of [balance_leaves $name] [string match *_ts* $name]]
      if {$latest > $::balance_target} {
        lappend late [list $name $step $built $latest]
      }
    }
  }
  return $late
}

proc settle_balance {target} {
  set ::balance_target $target
  set stepped 0
  foreach entry [balance_late] {
    lassign $entry name step built
    set leaves [balance_leaves $name]
    set through_mux [string match *_ts* $name]
    while {$step > $built && [latest_of $leaves $through_mux] > $target} {
      incr step -1
      replace_cell $name [lindex $::balance_ladder $step]
      incr stepped
    }
  }
  estimate_parasitics -placement
  puts "balance: $stepped steps back towards the built sizes"
}

proc check_balance {target} {
  set ::balance_target $target
  set late [balance_late]
  foreach entry $late {
    lassign $entry name step built latest
    puts [format "balance check: %s made %s puts a leaf at %.3f ns, after the target %.3f ns" $name \
      [lindex $::balance_ladder $step] $latest $target]
  }
  if {[llength $late] > 0} {
    error "balance check: [llength $late] cells made slower end after the target $target ns"
  }
  puts "balance check: no cell made slower ends after the target $target ns"
}
