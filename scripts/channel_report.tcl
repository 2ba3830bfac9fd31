# DATABASE
if {[catch {ord::get_db_block} block] || $block eq "NULL" || $block eq ""} {
  source $::env(FLOW_DIR)/common.tcl
  load_stage $::env(CHANNEL_DB)
  set block [ord::get_db_block]
}
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set report_file [expr {[info exists ::env(CHANNEL_REPORT)] ? $::env(CHANNEL_REPORT) : "$::env(FLOW_REPORTS)/7_channels.rpt"}]
set edge_limit 0.80

# ROUTING LAYERS
# The horizontal signal layers carry every net across a channel edge, and
# the router keeps the share of each that its layer adjustment leaves.
set horizontal {}
foreach name {met1 met3} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    error "channel report: no layer $name"
  }
  if {[$layer getDirection] ne "HORIZONTAL"} {
    error "channel report: $name is not horizontal"
  }
  lappend horizontal $name $layer
}
if {![info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  error "channel report: ROUTE_LAYER_ADJUSTMENTS is not set"
}
array set adjustment $::env(ROUTE_LAYER_ADJUSTMENTS)
foreach {name layer} $horizontal {
  if {![info exists adjustment($name)]} {
    error "channel report: no layer adjustment for $name"
  }
}

# MACRO FIELD
set xs {}
set ys {}
set macro_height 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend xs [list [$box xMin] [$box xMax]]
  lappend ys [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $xs]
set rows [lsort -unique -integer -index 0 $ys]
if {[llength $columns] < 2 || [llength $rows] != 4} {
  error "channel report: expected a field of 2 or more columns and 4 rows, found [llength $columns] and [llength $rows]"
}
set core [$block getCoreArea]

# The edges of a two-column field keep the names of release 1.3; with three
# columns each gap is named by its number from the west.
set edges [list field_west [lindex $columns 0 0]]
set gap_count [expr {[llength $columns] - 1}]
for {set gap 0} {$gap < $gap_count} {incr gap} {
  set name [expr {$gap_count == 1 ? "gap" : "gap$gap"}]
  lappend edges ${name}_west [lindex $columns $gap 1] ${name}_east [lindex $columns [expr {$gap + 1}] 0]
}
lappend edges field_east [lindex $columns end 1]
set bounds [list [$core yMin]]
foreach row $rows {
  lappend bounds {*}$row
}
lappend bounds [$core yMax]
set channels {}
foreach name {margin_south read_south write read_north margin_north} {low high} $bounds {
  if {$high <= $low} {
    error "channel report: channel $name is missing ([expr {$low / double($unit)}] to [expr {$high / double($unit)}] um)"
  }
  lappend channels $name $low $high
}

# GCELL EDGES
# A channel edge is measured on the gcell boundary nearest to it, since
# guides and capacities are kept per gcell.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "channel report: the database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set boundaries {}
foreach {edge x} $edges {
  set best 1
  for {set index 1} {$index < [llength $grid_x]} {incr index} {
    if {abs([lindex $grid_x $index] - $x) < abs([lindex $grid_x $best] - $x)} {
      set best $index
    }
  }
  lappend boundaries $edge $best [lindex $grid_x $best]
}

# MET1 RAILS
# The rails take met1 tracks that the router's gcell capacity still counts,
# so the blocked share is measured on the track grid of each channel.
set rails {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met1"} {
        continue
      }
      lappend rails [list [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
    }
  }
}
set met1_layer [$tech findLayer met1]
set met1_tracks [[$block findTrackGrid $met1_layer] getGridY]
set clearance [expr {[$met1_layer getSpacing] + [$met1_layer getWidth] / 2}]
proc rail_share {tracks rails clearance low high x} {
  set near {}
  foreach rail $rails {
    lassign $rail bottom top left right
    if {$left <= $x && $right >= $x && $top + $clearance > $low && $bottom - $clearance < $high} {
      lappend near $rail
    }
  }
  set total 0
  set blocked 0
  foreach y $tracks {
    if {$y < $low || $y > $high} {
      continue
    }
    incr total
    foreach rail $near {
      lassign $rail bottom top left right
      if {$y > $bottom - $clearance && $y < $top + $clearance} {
        incr blocked
        break
      }
    }
  }
  if {$total == 0} {
    error "channel report: no met1 tracks between $low and $high"
  }
  return [expr {double($blocked) / $total}]
}

# CAPACITY
# Gcells that reach into a macro count by the share of their height that
# lies in the channel.
set die_top [[$block getDieArea] yMax]
array set tracks {}
foreach {channel low high} $channels {
  foreach {edge column x} $boundaries {
    set blocked [rail_share $met1_tracks $rails $clearance $low $high $x]
    set sum 0.0
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
      set bottom [lindex $grid_y $row]
      set top [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$row + 1}]] : $die_top}]
      set overlap [expr {min($top, $high) - max($bottom, $low)}]
      if {$overlap <= 0} {
        continue
      }
      set share [expr {double($overlap) / ($top - $bottom)}]
      foreach {name layer} $horizontal {
        set capacity [expr {[$grid getCapacity $layer [expr {$column - 1}] $row] * (1.0 - $adjustment($name))}]
        if {$name eq "met1"} {
          set capacity [expr {$capacity * (1.0 - $blocked)}]
        }
        set sum [expr {$sum + $share * $capacity}]
      }
    }
    set tracks($channel,$edge) [expr {int(floor($sum))}]
    if {$tracks($channel,$edge) <= 0} {
      error "channel report: no router capacity at the $edge edge of channel $channel"
    }
  }
}

# CROSSING NETS
array set crossing {}
array set layer_guides {met1 0 met3 0}
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr guided
  array unset seen
  array unset ends
  foreach guide $guides {
    set layer [$guide getLayer]
    if {$layer eq "NULL" || $layer eq ""} {
      error "channel report: a guide of net [$net getName] has no layer"
    }
    set layer_name [$layer getName]
    if {[info exists layer_guides($layer_name)]} {
      incr layer_guides($layer_name)
    }
    set box [$guide getBox]
    set left [$box xMin]
    set right [$box xMax]
    set bottom [$box yMin]
    set top [$box yMax]
    foreach {edge column x} $boundaries {
      # A guide that spans the boundary crosses it, and so do two guides
      # of one layer and row that meet on it.
      if {$left < $x && $right > $x} {
        set crossed 1
      } elseif {$right == $x || $left == $x} {
        set side [expr {$right == $x ? "west" : "east"}]
        set other [expr {$right == $x ? "east" : "west"}]
        set key "$edge,$layer_name,$bottom"
        set ends($key,$side) 1
        set crossed [info exists ends($key,$other)]
      } else {
        set crossed 0
      }
      if {!$crossed} {
        continue
      }
      foreach {channel low high} $channels {
        if {$bottom < $high && $top > $low} {
          set seen($channel,$edge) 1
        }
      }
    }
  }
  foreach key [array names seen] {
    incr crossing($key)
  }
}
if {$guided == 0} {
  error "channel report: no net has global route guides"
}
foreach {name count} [array get layer_guides] {
  if {$count == 0} {
    error "channel report: no global route guide lies on $name"
  }
}

# TABLE
set lines [list [format "%-13s %-10s %9s %5s %6s %7s" channel edge x_um nets tracks percent]]
set over 0
foreach {channel low high} $channels {
  foreach {edge column x} $boundaries {
    set nets [expr {[info exists crossing($channel,$edge)] ? $crossing($channel,$edge) : 0}]
    set percent [expr {100.0 * $nets / $tracks($channel,$edge)}]
    set flag ""
    if {$percent > 100 * $edge_limit} {
      set flag "  over"
      incr over
    }
    lappend lines [format "%-13s %-10s %9.2f %5d %6d %6.1f%%%s" $channel $edge [expr {$x / double($unit)}] \
      $nets $tracks($channel,$edge) $percent $flag]
  }
}
lappend lines "nets with guides $guided, edges over [expr {round(100 * $edge_limit)}]%: $over"
set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
