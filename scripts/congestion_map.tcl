source $::env(FLOW_DIR)/common.tcl
load_stage $::env(CONGESTION_DB)

# ROUTER FIGURES
# The global router keeps its capacity and usage per gcell and layer in the
# database. Its usage includes the tracks lost to obstructions and to the
# layer adjustments, so a gcell under a macro shows as full.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion_map: $::env(CONGESTION_DB) holds no global route"
  exit 1
}
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [$grid getGridX]
set rows [$grid getGridY]
lappend columns [$die xMax]
lappend rows [$die yMax]

# The layer adjustments hold back a share of each layer's tracks, which the
# usage counts. That share is written apart, so that a report can set the
# wires against the real tracks.
if {![info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  puts "congestion_map: ROUTE_LAYER_ADJUSTMENTS is not set"
  exit 1
}
array set adjustment $::env(ROUTE_LAYER_ADJUSTMENTS)

set horizontal {}
set vertical {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  switch [$layer getDirection] {
    HORIZONTAL { lappend horizontal $layer }
    VERTICAL { lappend vertical $layer }
  }
}

# CSV
set out [open $::env(CONGESTION_CSV) w]
puts $out "column,row,x0,y0,x1,y1,h_demand,h_capacity,v_demand,v_capacity,h_reserve,v_reserve"
set total_capacity 0
set overflow 0
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
  set x0 [expr {[lindex $columns $column] / double($units)}]
  set x1 [expr {[lindex $columns [expr {$column + 1}]] / double($units)}]
  for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set y0 [expr {[lindex $rows $row] / double($units)}]
    set y1 [expr {[lindex $rows [expr {$row + 1}]] / double($units)}]
    set figures {}
    set reserves {}
    foreach layers [list $horizontal $vertical] {
      set demand 0
      set capacity 0
      set reserve 0
      foreach layer $layers {
        set usage [$grid getUsage $layer $column $row]
        set tracks [$grid getCapacity $layer $column $row]
        set demand [expr {$demand + $usage}]
        set capacity [expr {$capacity + $tracks}]
        set share [expr {[info exists adjustment([$layer getName])] ? $adjustment([$layer getName]) : 0}]
        set reserve [expr {$reserve + min($usage, ceil($share * $tracks))}]
      }
      lappend figures [expr {int($demand)}] [expr {int($capacity)}]
      lappend reserves [expr {int($reserve)}]
      set total_capacity [expr {$total_capacity + $capacity}]
      if {$demand > $capacity} {
        set overflow [expr {$overflow + $demand - $capacity}]
      }
    }
    puts $out [join [concat $column $row [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1] $figures $reserves] ,]
  }
}
close $out

if {$total_capacity == 0} {
  puts "congestion_map: the global route of $::env(CONGESTION_DB) has no capacity"
  exit 1
}
puts "congestion_map: [expr {[llength $columns] - 1}] x [expr {[llength $rows] - 1}] gcells,\
  overflow [expr {int($overflow)}] tracks, wrote $::env(CONGESTION_CSV)"
