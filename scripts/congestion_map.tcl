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
puts $out "column,row,x0,y0,x1,y1,h_demand,h_capacity,v_demand,v_capacity"
set total_capacity 0
set overflow 0
for {set column 0} {$column < [llength $columns] - 1} {incr column} {
  set x0 [expr {[lindex $columns $column] / double($units)}]
  set x1 [expr {[lindex $columns [expr {$column + 1}]] / double($units)}]
  for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set y0 [expr {[lindex $rows $row] / double($units)}]
    set y1 [expr {[lindex $rows [expr {$row + 1}]] / double($units)}]
    set figures {}
    foreach layers [list $horizontal $vertical] {
      set demand 0
      set capacity 0
      foreach layer $layers {
        set demand [expr {$demand + [$grid getUsage $layer $column $row]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
      }
      lappend figures [expr {int($demand)}] [expr {int($capacity)}]
      set total_capacity [expr {$total_capacity + $capacity}]
      if {$demand > $capacity} {
        set overflow [expr {$overflow + $demand - $capacity}]
      }
    }
    puts $out [join [concat $column $row [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1] $figures] ,]
  }
}
close $out

if {$total_capacity == 0} {
  puts "congestion_map: the global route of $::env(CONGESTION_DB) has no capacity"
  exit 1
}
puts "congestion_map: [expr {[llength $columns] - 1}] x [expr {[llength $rows] - 1}] gcells,\
  overflow [expr {int($overflow)}] tracks, wrote $::env(CONGESTION_CSV)"
