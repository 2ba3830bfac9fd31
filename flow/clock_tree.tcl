proc pin_point {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "no output net on [$inst getName]"
}

proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match *dlclkp* [$master getName]]} {
    return gate
  }
  return register
}

# A buffer at (x, y) whose input joins net; returns the net it drives.
proc add_clock_buffer {name master x y net} {
  set block [ord::get_db_block]
  place_inst -name $name -cell $master -location [list $x $y]
  set inst [$block findInst $name]
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_clock]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  lappend ::clock_cells $inst
  return $out
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Items are {x y payload}. Items share a group when they fall in one grid
# square; a square with more than limit items is cut into runs along x.
proc grid_groups {items grid limit} {
  set squares [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend squares [list [expr {int(floor($x / $grid))}] [expr {int(floor($y / $grid))}]] $item
  }
  set groups {}
  foreach key [lsort [dict keys $squares]] {
    set members [lsort -real -index 0 [dict get $squares $key]]
    set count [llength $members]
    set parts [expr {int(ceil($count / double($limit)))}]
    set size [expr {int(ceil($count / double($parts)))}]
    for {set start 0} {$start < $count} {incr start $size} {
      lappend groups [lrange $members $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

# Splits items into at most count groups by a few rounds of k-means, seeded
# with the items farthest from each other.
proc split_groups {items count} {
  set centres [list [lrange [lindex $items 0] 0 1]]
  while {[llength $centres] < $count} {
    set best -1.0
    foreach item $items {
      set nearest ""
      foreach centre $centres {
        set distance [expr {abs([lindex $item 0] - [lindex $centre 0]) + abs([lindex $item 1] - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $best} {
        set best $nearest
        set seed [lrange $item 0 1]
      }
    }
    lappend centres $seed
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat [llength $centres] {}]
    foreach item $items {
      set nearest ""
      set index 0
      for {set i 0} {$i < [llength $centres]} {incr i} {
        set centre [lindex $centres $i]
        set distance [expr {abs([lindex $item 0] - [lindex $centre 0]) + abs([lindex $item 1] - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set index $i
        }
      }
      lset groups $index [concat [lindex $groups $index] [list $item]]
    }
    set centres {}
    set kept {}
    foreach group $groups {
      if {[llength $group] > 0} {
        lappend centres [centroid $group]
        lappend kept $group
      }
    }
    set groups $kept
  }
  return $groups
}

# LEAVES
# Registers are grouped into leaf clusters, each driven by one leaf buffer at
# its centre. Clusters of fewer than CTS_LEAF_MIN registers are driven from
# the tap directly. Returns the loads that the taps must drive.
proc build_leaves {prefix sinks} {
  set items {}
  foreach iterm $sinks {
    lappend items [concat [pin_point $iterm] [list $iterm]]
  }
  set loads {}
  set index 0
  foreach group [grid_groups $items $::env(CTS_LEAF_GRID) $::env(CTS_LEAF_SINKS)] {
    if {[llength $group] < $::env(CTS_LEAF_MIN)} {
      lappend loads {*}$group
      continue
    }
    lassign [centroid $group] x y
    set name ${prefix}_leaf_$index
    incr index
    set net [add_clock_buffer $name $::env(CTS_LEAF_CELL) $x $y [[lindex $group 0 2] getNet]]
    move_loads [lmap item $group {lindex $item 2}] $net
    set inst [[ord::get_db_block] findInst $name]
    lappend loads [list $x $y [$inst findITerm A]]
  }
  return $loads
}

# A record clock gate is cloned for each cluster of about CTS_GATE_SINKS of
# its registers, and each copy stands at the centre of its cluster. The
# records' registers spread over the whole lane, so a single gate would drive
# a lane-wide net. Returns the copies' clock pins as tap loads.
proc clone_gate {prefix gate sinks} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm $sinks {
    lappend items [concat [pin_point $iterm] [list $iterm]]
  }
  set count [expr {int(ceil([llength $items] / double($::env(CTS_GATE_SINKS))))}]
  set loads {}
  set index 0
  foreach group [split_groups $items $count] {
    lassign [centroid $group] x y
    if {$index == 0} {
      set copy $gate
      place_inst -name [$gate getName] -location [list $x $y]
    } else {
      set name [$gate getName]_copy$index
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet]
      set out [odb::dbNet_create $block ${name}_clock]
      $out setSigType CLOCK
      [$copy findITerm GCLK] connect $out
      move_loads [lmap item $group {lindex $item 2}] $out
      place_inst -name $name -location [list $x $y]
      lappend ::clock_cells $copy
    }
    lappend loads [list $x $y [$copy findITerm CLK]]
    incr index
  }
  return $loads
}

# TRUNK
# Built from the loads upwards. At each level the loads are grouped on a grid
# that grows by CTS_GRID_GROWTH a level, at most CTS_GROUP_LOADS to a group,
# and each group gets a buffer at its centre. Once at most CTS_ROOT_LOADS
# buffers are left, each is joined to the root by repeaters a hop apart.
# Every sink thus sees the same number of levels, and the far ones only a
# repeater or two more.
proc build_trunk {prefix x y net loads} {
  set grid $::env(CTS_GRID)
  set limit $::env(CTS_TAP_LOADS)
  set level 0
  while {[llength $loads] > $::env(CTS_ROOT_LOADS)} {
    set next {}
    set index 0
    foreach group [grid_groups $loads $grid $limit] {
      lassign [centroid $group] group_x group_y
      set name ${prefix}_${level}_$index
      set group_net [add_clock_buffer $name $::env(CTS_TRUNK_CELL) $group_x $group_y $net]
      move_loads [lmap load $group {lindex $load 2}] $group_net
      if {$level == 0} {
        lappend ::tap_nets $group_net
      } else {
        lappend ::trunk_nets $group_net
      }
      lappend next [list $group_x $group_y [[[ord::get_db_block] findInst $name] findITerm A]]
      incr index
    }
    set loads $next
    set grid [expr {$grid * $::env(CTS_GRID_GROWTH)}]
    set limit $::env(CTS_GROUP_LOADS)
    incr level
  }
  set index 0
  foreach load $loads {
    lassign $load load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    set hops [expr {int(ceil($distance / double($::env(CTS_HOP)))) - 1}]
    set node_net $net
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set node_x [expr {$x + $hop * ($load_x - $x) / ($hops + 1)}]
      set node_y [expr {$y + $hop * ($load_y - $y) / ($hops + 1)}]
      set node_net [add_clock_buffer ${prefix}_hop_${index}_$hop $::env(CTS_TRUNK_CELL) $node_x $node_y $node_net]
      lappend ::trunk_nets $node_net
    }
    move_loads [list [lindex $load 2]] $node_net
    incr index
  }
  return $level
}

# TREE
# Leaves under every record gate, leaves under the root for the registers, a
# buffer of its own for each macro clock pin, taps over the leaves, and the
# trunk from the root to the taps.
proc build_clock_tree {prefix root_net root_x root_y sinks} {
  set tap_loads {}
  set registers {}
  foreach iterm $sinks {
    switch [sink_kind $iterm] {
      macro {
        lassign [pin_point $iterm] x y
        set name ${prefix}_macro_[llength $tap_loads]
        set net [add_clock_buffer $name $::env(CTS_MACRO_CELL) $x $y [$iterm getNet]]
        move_loads [list $iterm] $net
        set inst [[ord::get_db_block] findInst $name]
        lappend tap_loads [list $x $y [$inst findITerm A]]
      }
      gate {
        set gate [$iterm getInst]
        lappend tap_loads {*}[clone_gate ${prefix}_gate $gate [clock_sinks [output_net $gate]]]
      }
      default {
        lappend registers $iterm
      }
    }
  }
  lappend tap_loads {*}[build_leaves $prefix $registers]
  set before [llength $::tap_nets]
  build_trunk ${prefix}_trunk $root_x $root_y $root_net $tap_loads
  return [expr {[llength $::tap_nets] - $before}]
}
