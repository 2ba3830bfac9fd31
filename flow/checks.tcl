set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# An endpoint that the timer lists as unconstrained fails unless a setup
# bound reaches it. Resets and crossings carry set_max_delay with their hold
# check cut on purpose, and the timer lists those too.
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $reports/checks_setup.rpt
set setup_file [open $reports/checks_setup.rpt]
set setup_lines [split [read $setup_file] "\n"]
close $setup_file
set section ""
set unconstrained 0
foreach line $setup_lines {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $section]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      lappend failures "unconstrained endpoint $pin_name"
      incr unconstrained
    }
  } elseif {![string match "*missing set_*" $section]} {
    lappend failures "$section $pin_name"
  }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are unconnected"
}

# MACROS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $x0 $y0 $x1 $y1]
}

set check_file [open $reports/checks.rpt w]
puts $check_file "unconstrained endpoints $unconstrained"
puts $check_file "macros [llength $macros]"
puts $check_file "unconnected supply pins $unconnected"
foreach failure $failures {
  puts $check_file "FAIL $failure"
}
close $check_file
if {[llength $failures] > 0} {
  error "placement checks failed: [join $failures {; }]"
}
